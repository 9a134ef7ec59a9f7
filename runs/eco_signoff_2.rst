ECO sign-off, run 2
===================

The whole run of ``spu_top_eco1`` with ``--record``, on the layout of record
``eco_1`` and the slice GDS that ``release_2``'s slice run judged, 8 jobs,
about 1,870 s. Verdict: SIGNOFF PASS, 30 checks passed, nothing pending; ``record``
wrote the configuration's 16 figures to ``runs/signoff.csv``. The report's
lines are in ``spu_top_eco1_signoff.txt``.

::

    PASS  frozen       7 of 7 items passed, 106 s
            note: placement: frozen.except allows 257 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  power        4 of 4 items passed, 484 s
            note: each spu_slice counts with the 18.94 mW of its own run
    PASS  mutants      2 of 2 items passed, 1626 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS spu_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

=============================  ==============  ==============  ==============
figure                         1.0 top         ECO, run 1      ECO, run 2
                               (release_2)
=============================  ==============  ==============  ==============
verdict                        PASS            FAIL (levels)   PASS
setup slack (SS)               59.2 ps         12.2 ps         12.2 ps
hold slack (FF)                12.7 ps         12.7 ps         12.7 ps
cells after synthesis          11,695          11,811          11,811
cell area                      3,104.2 um2     3,126.9 um2     3,126.9 um2
routed wire length             332,514 um      341,643 um      341,643 um
power (TT, slices included)    156.6 mW        5.1 mW          156.6 mW
mutants, all and control       29/30, 20/20    29/30, 20/20    29/30, 20/20
bench and gate-level items     14, 20          16, 24          16, 24
router violations              0               0               0
=============================  ==============  ==============  ==============

The ECO costs 47 ps of setup slack at SS on its own path from LINK_ENABLE to
the links' data gates (record ``eco_1``); every other figure moves by under
3%. The mutant draw on the patched RTL caught the mutant that it drew in the
new logic, and its one survivor is the 1.0 survivor of ``spu_deskew``.

Unchecked: the DRC deck ran on 225 of the top's 1,121 windows, the command's
sample; the router reports no violation over the whole die.
