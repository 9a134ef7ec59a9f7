Arowana-SPU release 1.3
=======================

Release 1.3 takes 26% of the power off each slice and 26% off the block,
and goes into a chip in place of 1.2. Function, ports, pins, pin order,
outlines, slice positions, power pins and port timing are 1.2's, and ID reads
0x5350_0013. Both levels start from their routed 1.2 layouts. The slice takes
the 1.3 clock gates as an ECO, with every cell and wire between a port and
its first or last register kept as in 1.2 (``flow/spu_slice_lp``). The top is
the 1.2 block's layout changed in metal alone, with the 1.3 slice in its
eight slots (``flow/spu_top_lp``). The sign-off configurations are
``spu_slice_lp`` and ``spu_top_lp``: the locked limits of each level with a
goal on power, and a frozen table against the 1.2 layouts that keeps ports,
pins, pin order and outline with no exception (at the top also the clock tree
and the base layers).

The figures in these notes come from the development runs named in the run
records "Release 1.3 slice as an ECO of the 1.2 slice" and "Release 1.3
layouts and sign-off". The release run of 1.3, one ``make signoff`` of all
eight configurations and ``make handoff`` from a clean checkout, has not been
made: release run ``release_5`` was stopped before 1.3 (run record "Release
run 5").

Power
-----

At TT on the sustained workload, as the sign-off counts it (each SRAM with
the requirements' 3 mW and its model's clock-pin energy):

==================================  ===========  ===========  ===========
level                               1.2          1.3          goal
==================================  ===========  ===========  ===========
slice (``spu_slice_lp``)            18.98 mW     14.10 mW     16.13 mW
block (``spu_top_lp``)              156.98 mW    117.92 mW    133.43 mW
==================================  ===========  ===========  ===========

Two RTL changes make the saving, each a patch in ``eco/1.3`` that cites the
power record's line:

- Each SRAM's clock is gated with its read or write in the cycle
  (``spu_sram_256x64``), so an idle SRAM sees no edge. The SRAM's read data
  after a cycle without an access was never taken, and still is not.
- Each of the ten deskew write-queue entries is clocked through a gate on
  its existing load enable (``spu_deskew``), so its flops see an edge only
  when the entry is loaded, about 3% of cycles.

In the layout, both SRAM gates take the places of 1.2's SRAM leaf buffers.
607 of the 730 queue flops are gated; the 123 that share a clock leaf with a
port register or a spare flop keep that leaf and their load multiplexer, so
that the port register's clock does not move and the spare flop keeps its
neighbour. The re-laid slice of the earlier runs, with
all 730 gated, read 13.67 mW. The power record ("Power recovery") gives the
breakdown of 1.2 and 1.3 by class and unit, with each gate's open ratio and
each ungated group's load ratio.

Sign-off
--------

==================  ===========  ===========  ==========  ============
configuration       checks       setup (SS)   hold (FF)   power (TT)
==================  ===========  ===========  ==========  ============
``spu_slice_lp``    29 passed    +38.8 ps     +14.7 ps    14.10 mW
``spu_top_lp``      30 passed    +12.2 ps     +12.6 ps    117.92 mW
==================  ===========  ===========  ==========  ============

Runs ``slice_lp_signoff_6`` and ``top_lp_signoff_7`` gave SIGNOFF PASS. Own
checks on the 1.3 top with the 1.3 slice in all eight positions
(``lp_checks_7``): flat timing setup +12.3 ps at SS and hold +12.5 ps at FF in
the functional mode, +430.0 and +12.5 ps in shift, as in 1.2; clock insertion
481.4 ps and skew 56.0 ps at SS (39.2 ps at FF), with the spare flops among
the sinks; the mean clock arrival at the block's registers equal to 1.2's at
SS, TT and FF for both clocks; summed drop 1.01% (VDD) and 1.15% (VSS); SLVT
5.8% of 217,095 cells; all 36 chains shifted through; the four-state reset
simulation passes on the 1.3 netlists; every new gate's enable has at least
169.4 ps of slack at SS. One check fails: the slice's clock report, whose
latest sink, SRAM 0 behind its new gate, arrives at 235.1 ps at SS against
the slice's own insertion budget of 230 ps (1.2: 226.5 ps), since the
ICGx3 that took the place of the SRAM's BUFx8 leaf buffer is slower.

Hand-off
--------

``make handoff-13`` writes the 1.3 views of both levels into
``build/handoff/1.3`` and reads each back (run ``handoff_13_4``). Both
abstracts equal 1.2's pin by pin, and both pin lists are 1.2's. The block's
port arcs stay within 0.90 ps of 1.2's at SS, TT and FF, inside the 5 ps limit.
The slice's own views, as the layout tool writes them, move against 1.2's by
up to 6.1 ps (``crossing_number[2]``, whose register also drives the queue's
address), and its ``in*`` arcs by at most 0.56 ps (``make lp-slice-arcs``). The chain order of both levels is
1.2's; in the slice the 730 queue flops carry their 1.3 names.

Function
--------

The 1.3 RTL is proved equal to 1.2's register by register
(``make lp-equivalence-rtl``), apart from ID and the two SRAM clock pins,
which are the listed exceptions. The sign-off's ``equiv`` and ``rtl`` checks
prove the 1.3 slice's netlist equal to the synthesized 1.3 netlist and to the
1.3 RTL, and ``make lp-top-equivalence`` the 1.3 top's netlist equal to the
1.3 RTL. Every bench run passes on the 1.3 RTL in both simulators and on both
1.3 netlists in the sign-off's gate-level runs. The specification states the
edge at which STATUS[27:16] first reads the aligned crossing (specification,
Timebase and alignment), and the interface notes state how often software
can read STATUS at the specified APB clock (interface notes, Access time).

Layout
------

- Slice: the 1.2 slice with spares, every cell locked. Each SRAM's own leaf
  buffer becomes its clock gate (ICGx3), in the same place. Each queue entry
  gets a gate (ICGx5) on its load enable, found in the 1.2 netlist, with a
  BUFx12f leaf buffer for each cluster of about 20 of its flops, hung on the
  free tree net that brings the entry's mean clock arrival back to 1.2's;
  no gate hangs above a port register, and the flops on a leaf that also
  clocks a port register or a spare flop stay there. The gated flops take their data as
  the 1.3 RTL's registers do, through 63 shared inverters, and the 620 load
  multiplexers and buffers that then drive nothing go. A repair with every
  port path held adds 1,019 hold buffers. No cell of 1.2 moves or changes
  size: 1,860 cells are added and 1,352 removed. The 492 spares of 1.2 stay.
- Top: the 1.2 block's routed layout (ECO 2's). Its own logic differs from
  1.2's only in ID bit 0, which ECO 2 had taken from 1 to 0 with a spare NOR2
  on the read data register's D pin; that gate's ID-read input moves to its
  cluster's tie-low, so the pin again takes 1.1's function, whose bit 0 is 1.
  One pin changes net; no cell is added, removed, moved or resized, and the
  clock tree and every port's wiring stand. The spare top's 595 spares stay,
  31 of them used since ECO 2.
- Both levels were first laid out again from the 1.3 RTL. Those layouts
  signed off too (``slice_lp_signoff_4``, ``top_lp_signoff_4``), but placed
  and sized the port paths anew, and moved the block's port arcs by up to
  209 ps; with the top changed in metal and the slice laid out again, the
  ``in*`` arcs still moved by 39.3 ps.

Open and known weaknesses
-------------------------

- The release run of 1.3 has not been made (above).
- The slice's own clock report fails its insertion budget: SRAM 0 at
  235.1 ps at SS against 230 ps (above).
- The slice's hold repair added 1,019 hold buffers, most of them on paths
  into the gated queue flops and on the chains beside them.
- The project's own equivalence step stays inconclusive on the 1.3 slice's
  netlist (no difference found, no proof within its budget); the sign-off's
  proofs stand in its place.
- The SRAM saving rests on the SRAM model's clock-pin energy, which is the
  kit's typical-only model.
- What is open at 1.0 to 1.2 stays open.
