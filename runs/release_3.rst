Release run 3 (release 1.1)
===========================

``make signoff`` and then ``make handoff`` from a clean checkout of commit
e371659, the release commit of 1.1, with an empty build folder, 8 threads for
the slice's layout (4 for the top and the ECO, their own setting) and 8
sign-off jobs. It started at 06:55 and ended at 08:29, 5,646 s in all:
4,466 s for ``make signoff`` and 1,180 s for ``make handoff``. Both passed.
Later commits change only documents and run records.

``make signoff`` rebuilt release 1.0 at both levels, signed both off and ran
the own checks of the 1.0 top, then ran the ECO's stages on the rebuilt 1.0
top, proved the ECO netlist equal to the patched RTL, signed off
``spu_top_eco1`` and ran the own checks on the ECO's top.

Sign-off
--------

::

    SIGNOFF PASS spu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS spu_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Every level passed every check with an empty ``signoff/pending``. ``record``
passed at each level: every figure lies within 2% of ``runs/signoff.csv``,
which runs ``slice_signoff_8``, ``top_signoff_5`` and ``eco_signoff_2``
wrote. The layouts came out the same as those runs' (the 1.0 top's final DEF
and the ECO's are the same bytes as those signed off before), so every figure
is the same. Short excerpts of the three reports are in
``spu_slice_signoff.txt``, ``spu_top_signoff.txt`` and
``spu_top_eco1_signoff.txt``.

=============================  ==============  ==============  ==============
figure                         slice           1.0 top         1.1 top (ECO)
=============================  ==============  ==============  ==============
setup slack (SS)               40.1 ps         59.2 ps         12.2 ps
hold slack (FF)                13.6 ps         12.7 ps         12.7 ps
cells after synthesis          18,375          11,695          11,811
cell area                      3,620.7 um2     3,104.2 um2     3,126.9 um2
routed wire length             148,980 um      332,514 um      341,643 um
power (TT)                     18.9 mW         156.6 mW        156.6 mW
frozen and ECO goals           not applicable  not applicable  pass (491
                                                               added, 257
                                                               removed, 0
                                                               moved, 1,435
                                                               nets)
mutants, all and control       29/30, 17/20    29/30, 20/20    29/30, 20/20
DRC windows run                36 of 112       225 of 1,121    225 of 1,121
=============================  ==============  ==============  ==============

Own checks
----------

Every own check passed on both tops. The 1.0 figures are those of run
``flat_checks_3`` and the 1.1 figures those of ``eco_checks_1``.

=====================================  ======================  ======================
check                                  1.0 top                 1.1 top (ECO)
=====================================  ======================  ======================
flat timing, func: setup SS, hold FF   +40.0 ps, +12.7 ps      +12.2 ps, +12.7 ps
flat timing, shift: setup SS, hold FF  +432.0 ps, +12.7 ps     +430.0 ps, +12.7 ps
clock insertion (SS), skew SS and FF   476.6 ps, 41.3, 34.9    481.1 ps, 44.8, 35.1
summed static drop, VSS and VDD        1.43%, 1.27%            1.43%, 1.27%
SLVT share                             6.0% of 208,290         6.0% of 208,524
scan shift                             36 chains, 37,398       36 chains, 37,414
                                       stages                  stages
four-state reset simulation            pass (RTL)              pass (ECO netlist)
=====================================  ======================  ======================

The slice's own checks (clock report, Vt report, utilization 54.3% without
taps, its four chains shifted through) passed with the figures of 1.0.

Hand-off
--------

``make handoff`` checked that each sign-off run had read the layouts, views
and constraints in the build, wrote the 1.0 views (39 files in
``build/handoff``) and the 1.1 views (40 files in ``build/handoff/1.1``),
each with a manifest, and read each back.

- The 1.0 views came out as in ``release_2``: models within 1.11 ps of the
  sign-off timer at every corner and plain SDC within 1.86 ps of sign-off
  slack.
- The 1.1 abstract loaded in a clean session of the layout tool (188.514 x
  585.360 um, 1,319 signal pins, 19 VDD and 19 VSS straps on M9) and matched
  1.0's pin by pin: 1,321 pins with 1,357 shapes, 0 differences. The 1.1 pin
  list holds 1,319 pins, none off the pin order.
- The 1.1 timing models, 2,594 arcs at each corner, against the sign-off
  timer on the ECO netlist and the ECO's sign-off SPEF: largest difference
  -1.10 ps at SS (``in6_tready``), -0.76 ps at TT, -0.71 ps at FF (limit
  2 ps).
- The 1.1 plain SDC files, each read alone: slack within 0.05 ps of the ECO
  sign-off's at every mode and corner.
- The slice's 17 files in ``build/handoff/1.1`` each equal their line of the
  1.0 manifest.

After the run, ``make handoff-faults`` ran in the same checkout on this
hand-off in 78 s and caught all 13 planted faults, the moved pin of the 1.1
abstract (``abstract_eco_pin_moved``) and a sign-off run of another layout
(``signoff_other_layout``) among them.

Unchecked
---------

The DRC deck ran on the command's sample of windows at each level, as for
1.0. The router reports no violation over either whole die.
