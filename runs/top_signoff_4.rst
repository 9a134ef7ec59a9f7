Top sign-off, run 4
===================

The top's whole run from the same clean checkout as slice run 8 (commit
4b3c729), after the slice passed. It took 1,404 s on 8 threads. Verdict:
SIGNOFF FAIL on one item of ``record``; all 29 other checks passed,
``levels`` among them.

::

    PASS  mutants      2 of 2 items passed, 1181 s
    PASS  drc          3 of 3 items passed, 1404 s
            note: the deck ran on 225 of the die's 1121 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: 0.05952, recorded as 0.009378 (within 0.0179)

The record check holds the main figures to those of the last recorded run
(``runs/signoff.csv``, run 3) within 2%, or 2% of the period for a slack. The
setup slack moved from 9.4 to 59.5 ps with the test controls held in
functional repair, as the trial of run record "Top with the test controls
held in the flow" foresaw. The fix is a run with ``--record``, which rewrites
the file from its figures, and the file committed.

=============================  ==============  ==============
figure                         run 3           run 4
=============================  ==============  ==============
setup slack (SS)               9.4 ps          59.5 ps
hold slack (FF)                12.3 ps         12.7 ps
clock skew                     29.8 ps         35.4 ps
cell area                      3,241 um2       3,187 um2
cells placed                   26,399          26,039
routed wire length             341,152 um      335,803 um
static drop                    1.13%           1.13%
power (TT, slices included)    157.0 mW        156.7 mW
mutants, all and control       29/30, 20/20    29/30, 20/20
router violations              0               0
=============================  ==============  ==============

The make run stopped on this verdict, so the project's own checks did not run
on these layouts. Before the top was run again, the slice's timing views were
rewritten under the timer settings that match the sign-off timer (tool notes,
Timing settings), which placed the top again; that is run 5.
Unchecked: the DRC deck ran on 225 of the top's 1,121 windows; the router
reports no violation over the whole die.
