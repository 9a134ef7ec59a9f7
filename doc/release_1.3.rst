Arowana-SPU release 1.3
=======================

Release 1.3 takes 28% of the power off each slice and 27% off the block.
It is meant to go into a chip in place of 1.2, and does so in every respect
but the block's port timing arcs (below). Function, ports, pins, pin order,
outlines, slice positions, power pins and port timing are 1.2's, and ID reads
0x5350_0013. Both levels are laid out again from the 1.3 RTL by the released
scripts, with 1.3's own settings in ``flow/spu_slice_lp`` and
``flow/spu_top_lp``, and the spare stage of 1.2 after each. The sign-off
configurations are ``spu_slice_lp`` and ``spu_top_lp``: the locked limits of
each level with a goal on power, and a frozen table against the 1.2 layouts
that keeps ports, pins, pin order and outline with no exception.

The figures in these notes come from the development runs named in the run
record "Release 1.3 layouts and sign-off". The release run of 1.3, one
``make signoff`` of all eight configurations and ``make handoff`` from a clean
checkout, has not been made yet.

Power
-----

At TT on the sustained workload, as the sign-off counts it (each SRAM with
the requirements' 3 mW and its model's clock-pin energy):

==================================  ===========  ===========  ===========
level                               1.2          1.3          goal
==================================  ===========  ===========  ===========
slice (``spu_slice_lp``)            18.98 mW     13.67 mW     16.13 mW
block (``spu_top_lp``)              156.98 mW    114.36 mW    133.43 mW
==================================  ===========  ===========  ===========

Two RTL changes make the saving, each a patch in ``eco/1.3`` that cites the
power record's line:

- Each SRAM's clock is gated with its read or write in the cycle
  (``spu_sram_256x64``), so an idle SRAM sees no edge: 3.97 mW a slice. The
  SRAM's read data after a cycle without an access was never taken, and
  still is not.
- Each of the ten deskew write-queue entries is clocked through a gate on
  its existing load enable (``spu_deskew``), so its 73 flops see an edge only
  when the entry is loaded, about 3% of cycles: 1.03 mW a slice in the unit.

Both gates are the project's clock-gate wrapper with ``scan_en`` on the test
enable. The power record ("Power recovery") gives the breakdown of 1.2 and
1.3 by class and unit, with each gate's open ratio and each ungated group's
load ratio.

Sign-off
--------

==================  ===========  ===========  ==========  ============
configuration       checks       setup (SS)   hold (FF)   power (TT)
==================  ===========  ===========  ==========  ============
``spu_slice_lp``    29 passed    +45.4 ps     +13.8 ps    13.67 mW
``spu_top_lp``      30 passed    +64.0 ps     +12.9 ps    114.36 mW
==================  ===========  ===========  ==========  ============

Own checks on the 1.3 top with the 1.3 slice in all eight positions: flat
timing setup +45.3 ps at SS and hold +12.9 ps at FF in the functional mode,
+496.8 and +12.9 ps in shift; clock insertion 489.4 ps and skew 64.3 ps at SS,
with the spare flops among the sinks; the mean clock arrival at the block's
registers within 1.1 ps of 1.2's at SS, TT and FF for ``clk`` and within
1.5 ps for ``pclk``; summed drop 1.12% (VDD) and 1.20% (VSS); SLVT 4.2% of
209,808 cells; slice utilization 53.9%; all 36 chains shifted through; the
four-state reset simulation passes on the 1.3 netlists.

Hand-off
--------

``make handoff-13`` writes the 1.3 views of both levels into
``build/handoff/1.3`` and reads each back. Both abstracts equal 1.2's pin by
pin, and both pin lists are 1.2's. The models agree with the netlists within
1.3 ps and the plain constraints with the sign-off's slack within 0.05 ps.
Every scan chain has a new order. The slice's timing views move against
1.2's by up to 79.6 ps on a port arc at SS (``in_tready``), and the block's
fail the 5 ps limit on its port arcs (below). The spare maps list 492 free
spares in the slice and 557 at the top.

Function
--------

The 1.3 RTL is proved equal to 1.2's register by register
(``make lp-equivalence-rtl``), apart from ID and the two SRAM clock pins,
which are the listed exceptions. Every bench run passes on the 1.3 RTL in
both simulators and on both 1.3 netlists in the sign-off's gate-level runs.
The specification now states the edge at which STATUS[27:16] first reads the
aligned crossing (specification, Timebase and alignment), and the interface
notes state how often software can read STATUS at the specified APB clock
(interface notes, Access time).

Layout
------

- Slice: the released floorplan, pin order, power grid, placement, routing
  and ECO scripts. The clock tree script is 1.3's own, because each SRAM's
  clock now comes from its gate: the gate takes the place of 1.2's SRAM leaf
  buffer, on an ungated leaf next to the SRAM. 492 spares (2.19%).
- Top: the released scripts, and three stages of 1.3's own. A pin stage puts
  every signal pin back on its 1.2 shape, since the released floorplan places
  the north and south pins by the netlist. The APB bridge's registers and
  gates go back to their 1.2 places before the tree. After routing, a clock
  stage brings the mean clock arrivals back to 1.2's with a delay buffer at
  the ``clk`` root and the threshold flavours of both clocks' root buffers.
  557 spares (2.16%).

Open and known weaknesses
-------------------------

- The block's port arcs are not 1.2's. The hand-off's comparison of the 1.3
  block's timing views with 1.2's fails its 5 ps limit at every corner: at SS
  the ``apb_*`` arcs move by up to 183.6 ps, ``out*`` by 138.6 ps, ``scan*``
  by 96.1 ps and ``in*`` by 51.7 ps, and 4,520 of 5,188 port tables by more
  than 5 ps. The new layouts place the ports' registers and buffers anew, and
  holding the mean clock arrival does not hold the data paths. A chip must time the block's ports again with the 1.3
  views (integration notes, Release 1.3 views), so 1.3 is a drop-in for
  placement, pins, power and port budgets but not for the chip's port timing.
  ``make handoff`` fails on this check and writes no 1.3 manifest.
- The release run of 1.3 has not been made. The 1.3 figures come from
  development runs on the same commit's inputs, in a build that held release
  run ``release_4``'s layouts of 1.0 to 1.2.
- The scan chain order of both levels is new (the layouts are new).
- The SRAM saving rests on the SRAM model's clock-pin energy, which is the
  kit's typical-only model.
- What is open at 1.0 to 1.2 stays open.
