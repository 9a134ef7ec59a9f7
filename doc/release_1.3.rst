Arowana-SPU release 1.3
=======================

Release 1.3 takes 26% of the power off each slice and 25% off the block,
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

Release 1.3 is commit c0793d7. The figures in these notes come from its
release run, ``release_7`` (run record "Release run 7"): one ``make signoff``
of all eight configurations and ``make handoff`` from a clean checkout of
that commit. The development runs that led to it are in the run records
"Release 1.3 slice as an ECO of the 1.2 slice" and "Release 1.3 layouts and
sign-off".

Power
-----

At TT on the sustained workload, as the sign-off counts it (each SRAM with
the requirements' 3 mW and its model's clock-pin energy):

==================================  ===========  ===========  ===========
level                               1.2          1.3          goal
==================================  ===========  ===========  ===========
slice (``spu_slice_lp``)            18.98 mW     14.11 mW     16.13 mW
block (``spu_top_lp``)              156.98 mW    117.98 mW    133.43 mW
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
``spu_slice_lp``    30 passed    +38.9 ps     +10.6 ps    14.11 mW
``spu_top_lp``      31 passed    +12.2 ps     +12.6 ps    117.98 mW
==================  ===========  ===========  ==========  ============

Both gave SIGNOFF PASS in release run ``release_7``, with the six
configurations of 1.0 to 1.2 (their layouts byte for byte those of
``release_4``). Every own check on the 1.3 top with the 1.3 slice in all
eight positions passed: flat timing setup +12.3 ps at SS and hold +10.6 ps at
FF in the functional mode, +430.0 and +10.6 ps in shift (1.2: +12.3 and
+12.5 ps); clock insertion 481.4 ps and skew 56.0 ps at SS (35.6 ps at FF),
with the spare flops among the sinks; the mean clock arrival at the block's
port registers equal to 1.2's at SS, TT and FF for both clocks; summed drop
1.01% (VDD) and 1.15% (VSS); SLVT 5.8% of 216,703 cells; all 36 chains
shifted through; the four-state reset simulation on the 1.3 netlists; every
new gate's enable has at least 194.4 ps of slack at SS; and the slice's own
clock report, whose latest sink arrives at 226.0 ps at SS against the
slice's insertion budget of 230 ps (1.2: 226.5 ps), with 36.8 ps of skew.
The lowest hold slack over both levels is now inside the slice: a shift path
from ``u_ingress.crossing_number[11]``, whose net is on a port's path and
so is held as in 1.2, into a flop of queue entry 2.

Hand-off
--------

``make handoff`` writes the 1.3 views of both levels into
``build/handoff/1.3`` and reads each back (release run ``release_7``; ``make
handoff-13`` alone on an existing 1.0 to 1.2 hand-off). Both abstracts equal
1.2's pin by pin, and both pin lists are 1.2's. The block's port arcs stay
within 0.77 ps of 1.2's at SS, 0.52 ps at TT and 0.36 ps at FF, inside the
5 ps limit. The slice's own views move against 1.2's by up to 5.43 ps at SS
(``crossing_number[5]``, whose register also drives the queue's address),
and its ``in*`` arcs by at most 0.46 ps. The chain order of both levels is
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
  buffer becomes its clock gate (ICGx5), in the same place. Each queue entry
  gets a gate (ICGx5) on its load enable, found in the 1.2 netlist, with a
  BUFx12f leaf buffer for each cluster of about 20 of its flops. The gates
  hang on two branch buffers, one for each half of the entries by height,
  each on the free tree net and of the size that bring its entries' mean
  clock arrival nearest 1.2's (within 4.8 ps, estimated), so long as every
  other sink below that net stays 4 ps inside the slice's insertion budget.
  No gate or branch hangs above a port register, and the flops on a leaf
  that also clocks a port register or a spare flop stay there. The gated
  flops take their data as the 1.3 RTL's registers do, through 63 shared
  inverters, and the 620 load multiplexers and buffers that then drive
  nothing go. A repair with every port path held adds 968 hold buffers. No
  cell of 1.2 moves or changes size: 1,811 cells are added and 1,352 removed.
  The 489 spares of 1.2 stay.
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

Known faults
------------

Two faults of the RTL are repaired in release 1.4 only, and stand in this
release:

- A crossing that no crossing follows can go out as a missing header, with
  its stubs lost, at a short read latency with two-cycle seeds (for example
  L = 3, WINDOW = 11 and 30 seeds, then an empty slot). With no next
  crossing the correlator finishes every seed, which can queue the header
  after its read. At L = 8, the reset value, that case is sent whole.
- ``in<N>_tready`` is high at the first ``clk`` edge at which slice N
  samples its reset low, so a word offered at that edge is taken and lost.

Open and known weaknesses
-------------------------

- The slice's hold repair added 968 hold buffers, most of them on paths
  into the gated queue flops and on the chains beside them.
- Flat hold at FF falls from 1.2's +12.5 ps to +10.6 ps, on a shift path
  inside the slice whose launching net is held with the ports' paths, so
  the repair cannot buffer it.
- 123 of the 730 queue flops stay ungated, on leaves that also clock port
  registers or spare flops.
- The project's own equivalence step stays inconclusive on the 1.3 slice's
  netlist (no difference found, no proof within its budget); the sign-off's
  proofs stand in its place.
- The SRAM saving rests on the SRAM model's clock-pin energy, which is the
  kit's typical-only model.
- What is open at 1.0 to 1.2 stays open.
