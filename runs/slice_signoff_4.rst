Slice sign-off, run 4
=====================

The third whole sign-off, on the layout with the 12 ps hold margin, and the
first with ``--record``. It took 638 s on 8 threads, with at most 4.2 GB in
one process. Verdict: SIGNOFF FAIL, 26 checks passed. The bench, coverage and
mutants passed for the first time. The bench and its stimulus files
had changed, and ``test=reset_min,seed=13`` no longer reported the write that
took effect after ending with ``apb_pslverr``. The APB bridge and register RTL
are as they were in runs 1 and 2, so we take the race found there as no longer
exercised rather than mended.

One item failed::

    FAIL  gatesim   fail final/test=findings: fails from seed2: BENCH FAIL edge 1793: link 3 word 0 of the slot
                    for crossing 201: got 1/0/201c608203000000, expected 1/0/2016a08203000000

Diagnosis
---------

The run is not a valid judgement of one design. The package of the RTL moved
from 8 to 12 correlation candidates six minutes into the run, and the bench's
stimulus and expected files under ``tests/cases/bench`` were written again
twelve minutes in, while gate simulation was running. The layout had been
built from the 8-candidate RTL. Rerun by hand after the run, both netlists
(synthesized and final) failed ``test=findings`` from every one of 12 random
starts with 27 errors each, which shows that the expected files no longer
belonged to these netlists, and not a fault of the final netlist.

The decoded header in the first error has 24 stubs with the stubs-dropped
flag where the new model expects 13 stubs, consistent with a change of the
correlator's candidate count.

Fix
---

The slice was rebuilt from synthesis on the 12-candidate RTL and signed off
again (run 5). The ``runs/signoff.csv`` row that this run recorded was
replaced by run 5's.

=========================  ==========  ==========
figure                     run 2       run 4
=========================  ==========  ==========
setup slack (SS)           25.0 ps     26.9 ps
hold slack (FF)            2.7 ps      8.5 ps
cell area                  3296.2 um2  3336.4 um2
power                      18.5 mW     18.5 mW
=========================  ==========  ==========
