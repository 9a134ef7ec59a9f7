Release 1.3 layouts and sign-off
================================

This record follows 1.3 from its first layouts. The slice was first laid out
again from the 1.3 RTL by the released scripts, with the spare stage of 1.2
after it; from commit 518760b it is made as an ECO of the routed 1.2 slice
instead (run record "Release 1.3 slice as an ECO of the 1.2 slice"), and the
slice figures below are those of the re-laid slice. The top changes the 1.2
block's routed layout in metal alone, with the 1.3 slice in its eight
slots. They are signed off as ``spu_slice_lp`` and ``spu_top_lp``. The top
was first laid out again as well (``top_lp_signoff_1`` to ``4``, below); that
layout signed off, but its port arcs moved far from 1.2's. The RTL changes are the two levers that
the power record ("Power recovery") puts first: each SRAM's clock gated with
its read or write, and each deskew write-queue entry clocked through a gate on
its existing load enable. The runs below were made in a development build
that held release run ``release_4``'s layouts of 1.0 to 1.2, at 8 threads.
They are not the release run of 1.3.

Levers and what each gained
---------------------------

Both levers went into the first 1.3 layout together, since a slice layout
takes about two minutes here and the power figure needs the sign-off's
simulated activity. Their gains are told apart by class and unit in the
breakdown of the run that measured them (``slice_lp_signoff_4``, read by
``make power-breakdown-13``):

=================================  =========  =========  =========  =======================
slice, mW at TT                    1.2        1.3        change     lever
=================================  =========  =========  =========  =======================
SRAM clock pins                    6.031      2.059      -3.972     SRAM clock gates
SRAM, added 3 mW each              6.000      6.000      0
deskew write queue (unit)          1.286      0.254      -1.032     queue entry gates
flop clock pins (all units)        2.974      2.051      -0.923     mostly the queue
clock tree buffers (all units)     1.754      1.327      -0.427     both
slice total (sign-off)             18.983     13.666     -5.317     -28.0%
=================================  =========  =========  =========  =======================

The SRAM saving rests on the SRAM model's clock-pin energy (1.345 pJ on
every edge, whatever the enable). Each SRAM's clock now runs in 34% of the
cycles of the sustained run, its accesses, where the plan had assumed 13 of
28. The block's figure is the eight slices' plus the top's own, which stays
at 1.2's 5.12 mW: 114.45 mW against 156.98 (-27.1%). The goals are 16.13 and
133.43 mW, so the later levers of the plan (sizing and threshold recovery
after routing, held data operands) were not used. The correlator's view
registers stay ungated: their enable comes from the pointer's priority
encode, which the plan leaves alone.

Each new gate's enable was judged by its setup slack at SS with the gate's
tree advance counted (``make lp-gate-enables``, on the sign-off run's
parasitics). The ten queue gates clock 73 flops each and run 102 to 104 ps
ahead of them; their enables have 84.7 to 113.2 ps of slack. The two SRAM
gates run 67 to 68 ps ahead of their SRAM and have 138.2 and 193.1 ps.

Slice attempts
--------------

=======================  =============================================================
run                      result and fix
=======================  =============================================================
first layout             The SRAM gate took the place of 1.2's SRAM leaf buffer, on the
                         input net of the nearest flop's leaf buffer; for SRAM 1 that
                         leaf lay behind a cluster-buffer gate, so the SRAM would have
                         been gated twice (seen in the clock tree log). The 1.3 clock
                         tree script now takes only leaves that reach the clock port
                         through buffers alone.
``slice_lp_signoff_1``   rtl check: the queue, written per entry from ten processes,
                         was read as a memory with ten write clocks that no library
                         maps (``$mem_v2``). Each entry now holds its own registers.
                         The bench failed on the ID in a case file that the 1.3 model
                         had not written again. Stopped.
``slice_lp_signoff_2``   the bench still read its cases from 1.2's patched copy,
                         whose path the bench names; 25 checks passed, power
                         13.67 mW, setup +45.4 ps, hold +13.8 ps
``slice_lp_signoff_3``   stopped when the bench's case path was mended
``slice_lp_signoff_4``   SIGNOFF PASS, 29 checks, in 987 s and 4.5 GB at most
=======================  =============================================================

Top attempts
------------

=======================  =============================================================
run                      result and fix
=======================  =============================================================
``top_lp_signoff_1``     frozen: 655 pins had moved. The released floorplan places the
                         north and south pins by the netlist. A pin stage of 1.3's own
                         now puts every signal pin back on its 1.2 shape
                         (``flow/spu_top_lp/pins.csv``, listed from the 1.2 top).
``top_lp_signoff_2``     SIGNOFF PASS, 114.42 mW, but the port-register means missed
                         1.2's: clk +4.8, +3.2, +1.7 ps and pclk -0.4, +7.4, +10.6 ps at
                         SS, TT, FF. The APB bridge had been placed 70 um further down
                         the spine than in 1.2, and its tree was longer.
``top_lp_clocks_1``      clocks only, with the bridge's registers and gates put back on
                         their 1.2 places before the tree: pclk +9.2, +6.3, +4.7 ps,
                         and clk -14.2, -11.5, -10.1 ps from a tree built on the
                         changed placement
``top_lp_clocks_2``      clocks only, after the clock stage (below): clk -4.7, -3.4,
                         -3.1 ps and pclk -2.4, -0.9, +0.2 ps
``top_lp_signoff_3``     SIGNOFF PASS, 30 checks, 114.43 mW, in 1,802 s and 9.5 GB at
                         most. The hand-off's comparison (``handoff_13_1``) then found
                         the block's port arcs far from 1.2's, the APB ones by up to
                         433.5 ps: the bridge's registers stood at their 1.2 places
                         and their logic where placement had left it, 70 um away. The
                         rest is now placed again incrementally around the moved
                         registers, and the clock stage can put a root delay on pclk
                         as on clk.
``top_lp_signoff_4``     SIGNOFF PASS, 30 checks, 114.36 mW, setup +64.0 ps, hold
                         +12.9 ps, in 1,764 s and 9.5 GB at most; means within 1.5 ps
                         of 1.2's. The hand-off's comparison (``handoff_13_2``) still
                         found the block's port arcs up to 209 ps from 1.2's: the
                         output ports' drivers, for one, were BUFx3 slew buffers
                         where 1.2 has BUFx4, and every port path was placed anew.
``top_lp_signoff_5``     The top's own logic differs from 1.2's only in ID, so the top
                         is now ECO 2's routed top changed in metal: the input of ECO
                         2's gate ``id_0`` that took ID bit 0 to 0 moves to its
                         cluster's tie-low, and NOR2(0, X) is 1.1's function of the
                         pin, whose ID bit 0 is 1 (``flow/spu_top_lp/edit.tcl``,
                         5.9 s). No cell is added, moved or resized; the pin's two
                         nets are routed again, and the sign-off counts 3 nets
                         rerouted (goal: at most 8). 30 checks pass (setup +12.2 ps, hold +10.3 ps,
                         114.45 mW, frozen with clock tree and base layers kept) in
                         1,979 s; record failed, since runs/signoff.csv held the
                         re-laid top's setup slack and wire length.
``top_lp_record_1``      the slack and routing checks alone with ``--record`` on the
                         same layout, in 329 s: the recorded figures are renewed
=======================  =============================================================

The re-laid top had three stages of its own: a pin stage that put every
signal pin back on its 1.2 shape, the APB bridge's registers and gates put
back on their 1.2 places before the tree, and a clock stage after routing
that brought the mean clock arrivals back to 1.2's (a root delay buffer and
the root buffers' threshold flavours). They held pins and means, but not the
port paths, and are removed with that layout. The 1.3 top's netlist is
proved equal to the 1.3 RTL (``make lp-top-equivalence``, 5.6 s); the 1.2
netlist against the same RTL is caught with a difference at
``apb_prdata[0]`` (``make lp-top-equivalence-fault``).

Timing and clock, 1.2 and 1.3
-----------------------------

=========================================  =======================  =======================
figure                                     1.2 (run ``release_4``)  1.3
=========================================  =======================  =======================
slice setup at SS, hold at FF              +38.8 ps, +13.6 ps       +45.4 ps, +13.8 ps
top setup at SS, hold at FF                +12.2 ps, +12.6 ps       +12.2 ps, +10.3 ps
slice tree at SS (insertion, skew)         201.3 to 226.5, 25.2 ps  191.9 to 224.3, 32.4 ps
slice tree at FF                           117.1 to 131.5, 14.4 ps  109.5 to 128.3, 18.8 ps
clk mean at the top's registers            432.7, 308.3, 238.4 ps   432.7, 308.3, 238.4 ps
pclk mean                                  255.5, 180.7, 138.4 ps   255.5, 180.7, 138.4 ps
flat insertion and skew at SS              481.4 ps, 44.8 ps        481.4 ps, 53.1 ps
flat insertion and skew at FF              277.4 ps, 35.4 ps        274.5 ps, 34.1 ps
slice cells, synthesized and placed        18,375 and 23,396        17,472 and 22,928
slice utilization (sign-off, with taps)    55.2%                    54.4%
static drop, slice and top                 0.30%, 1.14%             0.38%, 0.82%
=========================================  =======================  =======================

The slice's tree kept its settings. Its earliest flops arrive 9 ps sooner
and the SRAMs, now behind their gates, stay the latest sinks, so the slice's
spread grew by 7 ps at SS. The top's tree is 1.2's, so the flat skew grew
to 53.1 ps at SS (64.3 ps on the re-laid top), under the 100 ps limit, with
the port registers inside the sign-off's 44.6 ps window. Flat hold at FF
fell to +7.3 ps, on an ``in*`` port into slice 7's ingress register: the
1.3 slice's input paths are not 1.2's (see the hand-off below).
The slice's drop rose from 0.30% to 0.38% while its power fell. The cause
was not looked into; the figure stays under the 1% limit, and the summed drop
is in the own checks below.

Spares: the 1.3 slice holds 492 (36 clusters, 24 with a flop, 2.19%); the
1.3 top keeps the spare top's 595 (45 clusters, 10 with a flop), of which
ECO 2 took 31 and 1.3 moves one input of one of those.

Own checks on the 1.3 top
-------------------------

``make lp-checks`` (run ``lp_checks_5``, on the parasitics of
``slice_lp_signoff_4`` and ``top_lp_signoff_5``) passes every check:

=================================  ==============================================================
check                              1.3 result
=================================  ==============================================================
flat timing, func                  setup +12.3 ps at SS, hold +7.3 ps at FF (1.2: +12.3, +12.5)
flat timing, shift                 setup +430.0 ps at SS, hold +7.3 ps at FF
clock report, flat                 insertion 481.4 ps, skew 53.1 ps at SS; 34.1 ps at FF; 192 slice
                                   and 10 top spare flops among the 37,549 clk sinks
port register arrival              clk and pclk +0.0 ps at SS, TT and FF (at most 5)
summed drop                        1.12% VDD, 1.20% VSS (at most 3%)
SLVT share                         3.9% of 209,287 cells (at most 32%)
utilization                        slice 53.9%, sign-off's with taps 54.4% (1.2: 54.78%, 55.2%)
scan shift                         all 36 chains through the top and the 1.3 slices
four-state reset                   passes on the 1.3 netlists, ID 0x5350_0013
gate enables                       worst new gate +84.7 ps at SS
=================================  ==============================================================

``make lp-checks-faults`` catches all five of its planted faults: a mean moved
by 11 ps, a missing mean, the 1.2 top's netlist under the 1.3 reset run, gates
that are not in the layout, and a spare list that puts a spare flop on a
clock net that is not in the layout.

Hand-off
--------

``make handoff-13`` on ``slice_lp_signoff_4`` and ``top_lp_signoff_5`` (run
``handoff_13_3``, 4 threads, 1,062 s) writes and reads back both levels'
views. Both abstracts equal 1.2's pin by pin, the models agree with the
netlists and the plain constraints with the sign-off, the slice's chains
have a new order and the top's are 1.2's. The block's port arcs against
1.2's, largest difference and tables over 5 ps (of 5,188 port tables):

=========  ===========  ===========  ===========  ===========  ==================
corner     ``apb_*``    ``out*``     ``scan*``    ``in*``      tables over 5 ps
=========  ===========  ===========  ===========  ===========  ==================
SS         0.3 ps       0.0 ps       0.0 ps       39.3 ps      1,706
TT         0.2 ps       0.0 ps       0.0 ps       23.7 ps      1,501
FF         0.1 ps       0.0 ps       0.0 ps       15.6 ps      1,148
=========  ===========  ===========  ===========  ===========  ==================

Every table over 5 ps is on an ``in*`` port: the streams' data, user, last
and valid setup and hold arcs and the ``in*_tready`` outputs. These ports run
through the top's port buffers straight into the slice's ingress registers
(and ``tready`` out of the slice), so their arcs are the 1.3 slice's, which
is laid out again: its own views move by up to 54.3 ps on ``in_tdata`` at
SS. The clock tree path of ``clk`` moves by 12.3 ps at SS (the slices'
clock pins load the top's tree differently). On the re-laid top
(``handoff_13_2``) the same columns at SS read 183.6, 138.6, 96.1 and
51.7 ps, with 4,520 tables over 5 ps.

What was not done or not checked
--------------------------------

- The levers were not judged one at a time at placement; both went into one
  layout and are separated by class and unit afterwards.
- The block's ``in*`` port arcs are not held to 1.2's (above); P2 of the
  design review stays open for them. Holding them needs the slice's
  ingress registers, their input paths and their clock leaves as in 1.2,
  for instance a 1.3 slice made from the 1.2 slice's layout by a placement
  ECO that adds the twelve gates, rather than a new layout.
- These runs are not the release run. ``make signoff`` of all eight
  configurations from a clean checkout has not been run for 1.3.
