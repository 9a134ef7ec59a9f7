Arowana-SPU release 1.3
=======================

Release 1.3 takes 28% of the power off each slice and 27% off the block.
It is meant to go into a chip in place of 1.2, and does so in every respect
but the timing arcs of the block's ``in*`` ports (below). Function, ports,
pins, pin order, outlines, slice positions and power pins are 1.2's, and ID
reads 0x5350_0013. The slice is laid out again from the 1.3 RTL by the
released scripts, with 1.3's clock tree script in ``flow/spu_slice_lp``, and
the spare stage of 1.2 after it. The top is the 1.2 block's routed layout
changed in metal alone (``flow/spu_top_lp``), with the 1.3 slice in its eight
slots. The sign-off configurations are ``spu_slice_lp`` and ``spu_top_lp``:
the locked limits of each level with a goal on power, and a frozen table
against the 1.2 layouts that keeps ports, pins, pin order and outline with no
exception (at the top also the clock tree and the base layers).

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
block (``spu_top_lp``)              156.98 mW    114.45 mW    133.43 mW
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
``spu_top_lp``      30 passed    +12.2 ps     +10.3 ps    114.45 mW
==================  ===========  ===========  ==========  ============

The top's run (``top_lp_signoff_5``) passed every check but record, whose
figures were those of the top laid out before; ``top_lp_record_1`` renewed
them. Own checks on the 1.3 top with the 1.3 slice in all eight positions
(``lp_checks_5``): flat timing setup +12.3 ps at SS and hold +7.3 ps at FF in
the functional mode, +430.0 and +7.3 ps in shift; clock insertion 481.4 ps
and skew 53.1 ps at SS, with the spare flops among the sinks; the mean clock
arrival at the block's registers equal to 1.2's (0.0 ps) at SS, TT and FF for
both clocks; summed drop 1.12% (VDD) and 1.20% (VSS); SLVT 3.9% of 209,287
cells; slice utilization 53.9%; all 36 chains shifted through; the four-state
reset simulation passes on the 1.3 netlists.

Hand-off
--------

``make handoff-13`` writes the 1.3 views of both levels into
``build/handoff/1.3`` and reads each back (run ``handoff_13_3``). Both
abstracts equal 1.2's pin by pin, and both pin lists are 1.2's. The slice's
chains have a new order; the top's are 1.2's. The slice's timing views move
against 1.2's by up to 79.6 ps on a port arc at SS (``in_tready``). The
block's ``apb_*``, ``out*``, ``scan*`` and ``rst_n`` arcs stay within 0.3 ps
of 1.2's at SS, TT and FF; its ``in*`` arcs fail the 5 ps limit (below).
``make handoff`` writes every 1.3 view and the manifest before it fails on
that limit.

Function
--------

The 1.3 RTL is proved equal to 1.2's register by register
(``make lp-equivalence-rtl``), apart from ID and the two SRAM clock pins,
which are the listed exceptions, and the 1.3 top's netlist equal to the 1.3
RTL (``make lp-top-equivalence``). Every bench run passes on the 1.3 RTL in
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
- Top: the 1.2 block's routed layout (ECO 2's). Its own logic differs
  from 1.2's only in ID bit 0, which ECO 2 had taken from 1 to 0 with a
  spare NOR2 on the read data register's D pin; that gate's ID-read input
  moves to its cluster's tie-low, so the pin again takes 1.1's function,
  whose bit 0 is 1. One pin changes net and two nets are routed again; no
  cell is added, removed, moved or resized, and the clock tree and every
  port's wiring stand. The spare top's 595 spares stay, 31 of them used
  since ECO 2. A top laid out again from the 1.3 RTL signed off too
  (``top_lp_signoff_4``), but placed and sized its port paths anew and moved
  the block's port arcs by up to 209 ps.

Open and known weaknesses
-------------------------

- The block's ``in*`` port arcs are not 1.2's. The hand-off's comparison
  of the 1.3 block's timing views with 1.2's fails its 5 ps limit on them at
  every corner: up to 39.3 ps at SS, 23.7 ps at TT and 15.6 ps at FF, with
  1,706 of 5,188 port tables over 5 ps at SS. These ports enter the slice's
  ingress registers through the top's port buffers, and the 1.3 slice is laid
  out again. A chip must time its ``in*`` paths again with the 1.3 views
  (integration notes, Release 1.3 views). ``make handoff`` fails on this
  check, after writing every 1.3 view and the manifest. The item stands in
  ``signoff/pending``.
- The release run of 1.3 has not been made. The 1.3 figures come from
  development runs on the same commit's inputs, in a build that held release
  run ``release_4``'s layouts of 1.0 to 1.2.
- The slice's scan chain order is new (its layout is new); the top's is
  1.2's.
- Flat hold at FF is +7.3 ps, on an ``in*`` path into a slice's ingress
  register (1.2: +12.5 ps).
- The SRAM saving rests on the SRAM model's clock-pin energy, which is the
  kit's typical-only model.
- What is open at 1.0 to 1.2 stays open.
