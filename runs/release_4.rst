Release run 4 (release 1.2)
===========================

``make signoff`` and then ``make handoff`` from a clean checkout of commit
32a9c3b, the release commit of 1.2, with an empty build folder, 8 threads for
the slice's layout (4 for the top and the ECOs, their own setting) and 8
sign-off jobs. It started at 14:02 and ended at 17:07, 11,044 s in all:
8,624 s for ``make signoff`` and 2,420 s for ``make handoff``. Both
passed. Later commits change only documents and run records.

A first attempt at the same commit was stopped after 40 minutes, once the
slice had passed: its checkout stood where the sign-off command finds no
locked limits to compare, so its lock check was not applicable. The run
recorded here compared the lock at every level.

``make signoff`` rebuilt release 1.0 at both levels, signed both off and ran
the own checks of the 1.0 top; ran ECO 1 on the rebuilt 1.0 top, proved its
netlist equal to the 1.1 patched RTL, signed off ``spu_top_eco1`` and ran the
own checks on it; then put the spare cells into the rebuilt 1.0 slice and the
ECO 1 top, signed off ``spu_slice_spare`` and ``spu_top_spare``, ran ECO 2 on
the spare top, proved its netlist equal to the 1.2 patched RTL, signed off
``spu_top_eco2``, and ran the own checks on both 1.2 tops.

Sign-off
--------

::

    SIGNOFF PASS spu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS spu_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS spu_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

Every configuration passed every check with an empty ``signoff/pending``.
``record`` passed at each: every figure lies within 2% of
``runs/signoff.csv``, which the development runs wrote (``slice_signoff_8``,
``top_signoff_5``, ``eco_signoff_2``, ``slice_spare_signoff_2``,
``top_spare_signoff_1`` and ``eco2_signoff_2``). Short excerpts of the six
reports are in the six ``*_signoff.txt`` files beside this record.

=============================  ===============  ===============  ===============
figure                         spare slice      spare top        1.2 top (ECO 2)
=============================  ===============  ===============  ===============
setup slack (SS)               38.8 ps          12.2 ps          12.2 ps
hold slack (FF)                13.6 ps          12.6 ps          12.6 ps
cell area                      3,667.2 um2      3,179.1 um2      3,179.1 um2
routed wire length             149,470 um       342,080 um       345,130 um
power (TT)                     18.98 mW         156.98 mW        156.98 mW
frozen                         pass, the 489    pass, the 595    pass, base
                               spares (21       spares (10       layers kept,
                               flops) excepted  flops) excepted  no exception
goals                          489 added, none  595 added, none  none added,
                               removed, moved   removed, moved   removed, moved
                               or resized; 117  or resized; 110  or resized; 86
                               nets rerouted    nets rerouted    nets rerouted
mutants, all and control       29/30, 17/20     29/30, 20/20     29/30, 20/20
DRC windows run                36 of 112        225 of 1,121     225 of 1,121
=============================  ===============  ===============  ===============

The 1.0 and 1.1 configurations gave the figures of ``release_3`` (slice
setup +40.1 ps, 1.0 top +59.2 ps, ECO 1 top +12.2 ps; hold +13.6, +12.7 and
+12.7 ps).

The stages of 1.2 in this run: the spare stage took 2.0 s on the slice and
3.3 s on the top; ECO 2's net search 10.0 s, its edit and routing 5.7 s, its
final stage 0.9 s and its GDS 39.2 s; its synthesis 2.9 s and the
equivalence proof 5.6 s (EQUIVALENT). The spare stage reported 489 cells in
36 clusters (21 with a flop, 46.50 um2, 2.13% of 22,907 placed cells) and
595 in 45 (10 with a flop, 52.20 um2, 2.35% of 25,268), no placed cell
moved; ECO 2 mapped 31 gates onto spares and touched 83 nets.

Own checks
----------

Every own check passed on both 1.2 tops, as on the 1.0 and 1.1 tops.

=====================================  ======================  ======================
check                                  spare top               1.2 top (ECO 2)
=====================================  ======================  ======================
flat timing, func: setup SS, hold FF   +12.2 ps, +12.5 ps      +12.3 ps, +12.5 ps
flat timing, shift: setup SS, hold FF  +430.0 ps, +12.5 ps     +430.0 ps, +12.5 ps
clock insertion (SS), skew SS and FF   481.1 ps, 44.8, 35.5    481.4 ps, 44.8, 35.4
spare flops among the sinks            168 of the slices, 10   the same
                                       of the top
summed static drop, VSS and VDD        1.44%, 1.27%            1.44%, 1.27%
SLVT share                             5.9% of 213,031         5.9% of 213,031
slice utilization                      54.8% (+0.50 points)    the same slice
scan shift                             36 chains, 37,414       36 chains, 37,414
                                       stages                  stages
four-state reset simulation            pass (spare netlist,    pass (ECO 2 netlist,
                                       1.1 settings)           1.2 settings)
=====================================  ======================  ======================

The spare slice's own checks (clock report at SS, TT and FF with its 21
spare flops among 4,305 sinks, skew 25.2 ps at SS; SLVT 5.8% of 23,396
cells; its four chains shifted through) passed.

Hand-off
--------

``make handoff`` checked that each sign-off run had read the layouts, views
and constraints in the build, wrote the 1.0 views (39 files in
``build/handoff``), the 1.1 views (40 files in ``build/handoff/1.1``) and the
1.2 views (45 files in ``build/handoff/1.2``), each with a manifest, and read
each back. The 1.0 and 1.1 views came out as in ``release_3``.

- The 1.2 slice abstract matched 1.0's pin by pin (70.200 x 138.240 um, 217
  pins with 267 shapes, 0 differences), and the 1.2 top abstract matched
  1.1's (188.514 x 585.360 um, 1,321 pins with 1,357 shapes, 0
  differences). Both pin lists hold every pin in the pin order; both chain
  orders equal their lines of the 1.0 and 1.1 manifests.
- The spare slice's Liberty against 1.0's: 215 pins and 426 arcs in both,
  1,216 tables compared, no difference of pins or arcs. The largest
  differences are setup and hold of ``cfg_window[12]`` (-3.84 and +3.50 ps
  at SS, -2.25 and +2.52 ps at TT, -1.77 and +1.63 ps at FF), clock to
  output up to +2.20 ps (SS), and the clock tree path up to +0.35 ps (FF).
  The area grows from 4,996.652 to 5,043.147 um2.
- The 1.2 timing models against the sign-off timer on the spare slice and on
  the ECO 2 top: largest differences -0.61, -0.59 and -0.34 ps (slice, SS,
  TT, FF) and -1.09, -0.76 and -0.72 ps (top), limit 2 ps. The plain SDC
  files, each read alone, gave the sign-off's slack within 0.05 ps.
- Spare maps: the slice's 489 spares in 36 clusters are all free; of the
  top's 595, 36 are used (the 31 gates of ECO 2 and 5 tie cells that now
  hold their or the logic's inputs). The spare flops' clock arrivals lie
  within 0.45 ps (SS) and 0.51 ps (FF) of their named neighbours.
- The layer comparison of the 1.2 top's GDS with the spare top's: of 49
  layers, 12 differ, M2 to M7 and V1 to V6, all metal or via; M1 holds the
  same geometry.

After the run, ``make handoff-faults`` ran in the same checkout on this
hand-off in 530 s and caught all 15 planted faults, among them two planted
changes to the base layers of the 1.2 top's GDS: a cell moved (caught on
Active) and a gate shape added (caught on Gate).
``make spare-checks-faults`` then ran in the same checkout in 69 s and
caught its five planted faults: a spare flop moved behind a clock gate, a
spare flop's clock pin left open in the slice's netlist and in its DEF, a
spare list naming a flop that is not there, and the four-state reset run
with 1.2's settings on the spare top's netlist, which still reads 1.1's ID.

Unchecked
---------

The DRC deck ran on the command's sample of windows at each level, as for
1.0 and 1.1. The router reports no violation over either whole die.
