Release run 7 (release 1.3)
===========================

``make signoff`` and then ``make handoff`` from a clean checkout of commit
c0793d7, the release commit of 1.3, under /work with an empty build folder,
8 threads for the slices' layouts (4 for the tops and the ECOs, their own
setting) and 8 sign-off jobs. ``make signoff`` started at 05:53:38 and ended
at 09:44:24 (13,846 s, at most 9.4 GB in one process) and passed;
``make handoff`` ran from 09:44:24 to 10:49:17 (3,893 s) and passed, and
``make handoff-faults`` then took 668 s and caught all 16 planted faults.
The whole run took 5 h 07 min.

Release run 6, of commit d7d8dca, was started at 05:38 and stopped after 15
minutes, in the 1.0 slice's sign-off: that commit's 1.3 slice, with only its
SRAM gates made larger, still had a sink over the slice's insertion budget
(``slice_eco_7`` in the run record "Release 1.3 slice as an ECO of the 1.2
slice"). Release run 7 began on the commit that mends it.

The machine was not this run's alone. For its first 30 minutes, development
runs of 4 threads shared it (the two timing-only sign-off runs, the own
checks and the gate stage's planted inputs of that record), and from 07:16 to
07:44 a power-only sign-off run of the 1.3 slice (2 cores) and a CI run, both
at low priority. The durations below are therefore upper bounds.

Sign-off
--------

::

    SIGNOFF PASS spu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS spu_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_slice_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_top_lp: 31 passed; not applicable: antenna, rebuilt, faults

Every configuration passed every check with an empty ``signoff/pending``, and
``record`` passed at each: every figure lies within 2% of
``runs/signoff.csv`` (for slacks, 2% of the period). The 1.3 figures there
were written by ``slice_lp_signoff_6`` and ``top_lp_signoff_7``, of the
previous 1.3 slice; this run's slice reads 4.1 ps less hold slack and
0.01 mW more power than those. Short excerpts of the eight reports are in
the ``*_signoff.txt`` files beside this record.

==================================  ============  ============  ============
configuration                       end           setup (SS)    hold (FF)
==================================  ============  ============  ============
``spu_slice``                       06:13         +40.1 ps      +13.6 ps
``spu_top``                         06:50         +59.2 ps      +12.7 ps
``spu_top_eco1``                    07:26         +12.2 ps      +12.7 ps
``spu_slice_spare``                 07:45         +38.8 ps      +13.6 ps
``spu_top_spare``                   08:17         +12.2 ps      +12.6 ps
``spu_top_eco2``                    08:47         +12.2 ps      +12.6 ps
``spu_slice_lp``                    09:09         +38.9 ps      +10.6 ps
``spu_top_lp``                      09:43         +12.2 ps      +12.6 ps
==================================  ============  ============  ============

Each configuration took 18 to 37 minutes with its layout stages and the own
checks of the level before it. The longest checks, which the sign-off runs
side by side, were DRC (802 to 845 s at the slices, 1,759 to 2,046 s at the
tops) and the mutant draws (987 to 1,071 s and 1,586 to 1,757 s).

The 1.0 to 1.2 configurations gave the figures of ``release_4``: power
18.94 and 18.98 mW for the 1.0 and spare slices, 156.61, 156.64, 156.98 and
156.98 mW for the 1.0, ECO 1, spare and ECO 2 tops. ``make signoff`` then
compared their final layouts, GDS and netlists with the digests of
``release_4``: 18 files equal (``runs/release_4_layouts.sha256``).

1.3
---

=============================  ===================  ===================
figure                         slice                top
=============================  ===================  ===================
power (TT, sustained)          14.11 mW (goal       117.98 mW (goal
                               16.13; 1.2: 18.98)   133.43; 1.2: 156.98)
setup slack (SS)               +38.9 ps             +12.2 ps
hold slack (FF)                +10.6 ps             +12.6 ps
clock skew, port skew (SS)     29.4 ps, 19.0 ps     26.1 ps, 12.3 ps
cell area                      3,674.7 um2          3,179.1 um2
routed wire length             150,398 um           345,126 um
static drop                    0.30% (limit 1%)     0.85% (limit 2%)
frozen                         ports, pins, pin     the same, and clock
                               order and outline    tree and base layers
                               unchanged            unchanged
change against 1.2             1,811 cells added,   none added, removed,
                               1,352 removed, none  moved or resized; 3
                               moved or resized;    nets rerouted
                               3,128 nets rerouted
mutants, all and control       29/30, 18/20         29/30, 20/20
DRC windows run                36 of 112            225 of 1,121
=============================  ===================  ===================

The 1.3 stages in this run: the load-enable finder 9.2 s; the gate stage
63.2 s (two branch buffers, 113 cells added, 869 nets routed again); the
repair 7.0 s (968 hold buffers: 559 functional, 409 shift; flow setup
+31.4 ps, hold +11.1 ps); the slice's final stage 0.9 s and GDS 24.9 s; the
three views 2.7 to 2.9 s each; the top's edit 4.7 s. The proof of the 1.3
RTL against 1.2's was EQUIVALENT at both levels with the listed exceptions,
and the 1.3 top's netlist was proved equal to the 1.3 RTL. The layouts are
those of the development build ``slice_eco_11`` at 4 threads, byte for byte:
``runs/release_7_layouts.sha256`` holds their digests (``make
lp-layouts-record``).

Own checks
----------

Every own check passed on all four tops (``make signoff`` runs them after
each top's sign-off). On the 1.3 top, with the 1.3 slice in all eight
positions (``lp-checks: PASS``):

=======================================  =====================================
check                                    1.3 top
=======================================  =====================================
flat timing, func: setup SS, hold FF     +12.3 ps, +10.6 ps (the hold path is
                                         inside ``u_slice0``, a shift path
                                         from ``u_ingress.crossing_number[11]``
                                         into ``u_deskew.g_queue[2]``)
flat timing, shift: setup SS, hold FF    +430.0 ps, +10.6 ps
clock insertion (SS), skew SS and FF     481.4 ps, 56.0 ps, 35.6 ps
spare flops among the sinks              168 of the slices, 10 of the top
mean clock arrival at the port           equal to 1.2's (0.0 ps) for clk and
registers                                pclk at SS, TT and FF
summed static drop, VDD and VSS          1.01%, 1.15%
SLVT share                               5.8% of 216,703 cells
slice utilization                        54.9% (+0.08 points on the 1.2 slice)
scan shift                               36 chains through the top and the
                                         1.3 slices
four-state reset simulation              pass (1.3 netlists, ID 0x5350_0013)
slice clock report                       insertion 226.0 ps at SS (budget
                                         230 ps), skew 36.8 ps; 164.6 and
                                         131.6 ps at TT and FF
gate enables                             every new gate at least 194.4 ps of
                                         slack at SS (SRAM 0's gate)
=======================================  =====================================

Hand-off
--------

``make handoff`` checked that each sign-off run had read the layouts, views
and constraints in the build, wrote the 1.0 views (39 files in
``build/handoff``), the 1.1 views (40 in ``build/handoff/1.1``), the 1.2
views (45 in ``build/handoff/1.2``) and the 1.3 views (50 in
``build/handoff/1.3``), each with a manifest, and read each back. The 1.0 to
1.2 views came out as in ``release_4``. For 1.3:

- Both abstracts equal 1.2's pin by pin: the slice 70.200 x 138.240 um, 217
  pins with 267 shapes, the top 188.514 x 585.360 um, 1,321 pins with 1,357
  shapes, 0 differences. Both pin lists hold every pin in the pin order.
- The block's Liberty against 1.2's: 1,319 pins and 2,602 arcs in both,
  7,628 tables compared, no difference of pins or arcs; the largest port arc
  change is +0.77 ps at SS (``in0_tuser[0]`` setup), +0.52 ps at TT and
  +0.36 ps at FF, against the 5 ps limit. Every difference is listed in
  ``checks/liberty_spu_top_*.txt``.
- The slice's Liberty against 1.2's: 215 pins and 426 arcs in both, 1,216
  tables compared. Its ``in*`` arcs move by at most 0.46 ps (SS), its
  largest port arc by +5.43 ps at SS (``crossing_number[5]``, whose register
  also drives the queue's address; +3.15 ps at TT, +2.17 ps at FF), and its
  clock tree path by -6.48 ps (SS); the block's arcs above include these.
- The timing models against the sign-off timer: largest differences -0.60,
  -0.60 and -0.34 ps (slice, SS, TT, FF) and -1.10, -0.76 and -0.71 ps (top),
  limit 2 ps.
- Chain orders: every slice flop keeps its chain and its place; the 730
  queue flops carry their 1.3 names (151, 308 and 271 in chains 1 to 3). The
  top's order is 1.2's.
- Spare maps: the slice's 489 spares in 36 clusters are all free, and its
  spare flops' clock arrivals lie within 0.86 ps (SS) and 0.91 ps (FF) of
  their named neighbours; the top's 595 as in 1.2 (36 used).

``make handoff-faults`` caught all 16 planted faults, one more than in
``release_4``: a port arc of the 1.3 block moved by 5.62 ps is caught by the
Liberty comparison's limit.
