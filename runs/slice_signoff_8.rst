Slice sign-off, run 8
=====================

The slice's first whole run from a clean checkout (commit 4b3c729), inside
``make signoff``, on the layout with the test controls held in functional
repair, the frozen outline and pin order, and 25 ps of setup margin in repair
(run record "Test controls, interface freeze and slice setup margin"), and on
the bench with the directed cases of the mutant survivors. It took 642 s on 8
threads. Verdict: SIGNOFF PASS, 29 checks passed, with nothing pending.

::

    PASS  mutants      2 of 2 items passed, 642 s
            note: survivor 22 (all): rtl/spu_deskew.sv:194: u_deskew.rd_data[51] stuck at 1 ...
    PASS  drc          3 of 3 items passed, 492 s
            note: the deck ran on 36 of the die's 112 windows; --seed draws others
    SIGNOFF PASS spu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================  ==============  ==============
figure                         run 7           run 8
=============================  ==============  ==============
setup slack (SS)               29.6 ps         40.1 ps
hold slack (FF)                12.3 ps         13.6 ps
clock skew                     18.8 ps         19.2 ps
clock slew                     25.5 ps         30.8 ps
utilization                    54.7%           54.7%
cells after synthesis          18,375          18,375
cells placed                   22,852          22,907
routed wire length             149,067 um      148,980 um
static drop                    0.26%           0.30%
power (TT)                     19.0 mW         18.9 mW
mutants, all and control       25/30, 17/20    29/30, 17/20
router violations              0               0
=============================  ==============  ==============

The one survivor of the draw over all modules, ``rd_data[51]`` held at 1
between reads, breaks the read port's rule that ``rd_data`` holds its value
between reads, but no port of the top shows it, since the row stage loads the
read data only in the cycles in which a read returns. A monitor at the slice's
port caught it in a trial, which the sign-off's design check refuses as a
bench reaching inside the design. Three control survivors belong to the hold
of writes to the slot under read, which no port shows (verification notes,
What is not checked).

Unchecked: the DRC deck ran on 36 of the slice's 112 windows, the command's
sample. The router reports no violation over the whole slice.
