Slice sign-off, run 5
=====================

The slice rebuilt from synthesis on the 12-candidate RTL (18,871 cells after
synthesis), signed off whole with ``--record``. It took 744 s on 8 threads,
with at most 4.5 GB in one process and 11.5 GB in use on the machine.
Verdict: SIGNOFF FAIL, 23 checks passed.

Every layout, timing, logic and deck check passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed   (16830 markers in 10 rules that stock blocks break too)
    PASS  lvs          7 of 7 items passed

The function checks failed::

    FAIL  bench     fail run/test=timebase: %Error: tests/cases/bench/timebase_setup.hex:514: $readmem file address
                    beyond bounds of array
                    fail run/test=config: BENCH FAIL edge 6204: link 5 word 0 of the slot for crossing a71:
                    got 1/0/a711001451000000, expected 1/0/a712801451000000
    ERROR coverage, mutants   the timebase run fails with no mutant on
    FAIL  gatesim   the same two runs, on both netlists

Diagnosis
---------

Again the sources moved under the run. Between its start and its end the
deskew memory's RTL was changed and committed (the first stub write clears the
slot flag again), as were the top's timebase, crossbar and top RTL, the
testbench, the reference model and every stimulus and expected file of the
bench. The layout was therefore built from a deskew memory that is no longer
the project's. The bench faults are those of a bench, model and RTL caught
between two versions, and say nothing about the layout.

Fix
---

The slice was rebuilt on the new deskew RTL and signed off again (run 6).

=========================  ==========  ==========
figure                     run 4       run 5
=========================  ==========  ==========
cells after synthesis      17,300      18,871
setup slack (SS)           26.9 ps     22.7 ps
hold slack (FF)            8.5 ps      11.9 ps
cell area                  3336.4 um2  3584.4 um2
core area                  8602 um2    9252 um2
power                      18.5 mW     18.8 mW
=========================  ==========  ==========
