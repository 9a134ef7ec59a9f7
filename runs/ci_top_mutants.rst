Top mutant draw in CI
=====================

The CI checks ran on a fresh clone of commit 5f75f81 with an empty home
folder, as ``bash .ci/run``: 5 passed, 0 failed, in 10 min 31 s. The top's
sign-off checks (lock, design, bench, coverage, mutants, on 8 cores) took
448 s, of which 446 s were the mutant draw.

::

    PASS  coverage     3 of 3 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 446 s
            note: survivor 24 (all): rtl/spu_deskew.sv:158: 'push_address[3:1] == 3'd0' stuck at 0 ...

The draw over all modules caught 29 of 30, the control draw 20 of 20; before
the tenth bench run the same draw caught 20 of 30 and 17 of 20. The survivor is
the queue-time clear of a header with no stubs, which shows at the links only
for a header read in the one cycle that the specification leaves open.

The slice flow through global placement, its flow checks and the equivalence
check took 23 s, the floorplan check's planted faults 4 s and the early
sign-off of both levels 113 s.
