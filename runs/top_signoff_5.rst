Top sign-off, run 5
===================

The top's whole run with ``--record``, on the layout placed again from the
slice's timing views written under the timer settings that match the sign-off
timer (commit ae9971a; the slice is that of run 8, unchanged). The make run
built the views and the top from the layouts of run 4, and the sign-off ran
on 8 threads in 1,549 s. Verdict: SIGNOFF PASS, 29 checks passed, nothing
pending; ``record`` rewrote ``runs/signoff.csv`` from this run's figures.

::

    PASS  mutants      2 of 2 items passed, 1313 s
    PASS  drc          3 of 3 items passed, 1434 s
            note: the deck ran on 225 of the die's 1121 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS spu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The new views moved the slice's arcs by a few ps (the slice model's
``cfg_window`` hold arcs by up to 16 ps), enough to change the top's
placement.

=============================  ==============  ==============  ==============
figure                         run 3           run 4           run 5
=============================  ==============  ==============  ==============
setup slack (SS)               9.4 ps          59.5 ps         59.2 ps
hold slack (FF)                12.3 ps         12.7 ps         12.7 ps
clock skew                     29.8 ps         35.4 ps         20.4 ps
cell area                      3,241 um2       3,187 um2       3,104 um2
cells placed                   26,399          26,039          25,034
routed wire length             341,152 um      335,803 um      332,514 um
static drop                    1.13%           1.13%           1.13%
power (TT, slices included)    157.0 mW        156.7 mW        156.6 mW
mutants, all and control       29/30, 20/20    29/30, 20/20    29/30, 20/20
router violations              0               0               0
=============================  ==============  ==============  ==============

Unchecked: the DRC deck ran on 225 of the top's 1,121 windows, the command's
sample. The router reports no violation over the whole die.
