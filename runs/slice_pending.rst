Slice gate simulation with the pending list
===========================================

A run of ``--only gatesim`` on the layout of run 6, once the four rows of
``signoff/pending`` were written. It took 280 s on a shared machine, with at most 1.5 GB in one process.
Verdict: SIGNOFF PARTIAL, with gatesim open::

    fail final/test=sustained: fails from seed3, ones: %Error: spu_link_out.sv:61: Assertion failed in
         spu_tb.dut.u_link2: 'assert' failed. [open: the same spu_link_out assertion fails at time 0 ...]

All 18 items fail as in run 6 and each is covered by a row, so the rows for
gatesim name real failures. The mutant rows rest on run 6 alone, since mutants
take about 10 minutes and were not run again.

A further whole run to show SIGNOFF OPEN was not made: the top's whole
sign-off held the machine from 19:30, and only one runs at a time.
