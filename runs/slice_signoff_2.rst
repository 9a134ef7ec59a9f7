Slice sign-off, run 2
=====================

The second whole sign-off, after the SRAM clock buffers and the
``[[allow]]`` entry for the two unread inputs. The slice RTL had changed in
the meantime (17,300 cells after synthesis against 16,207), so the whole flow
ran again from synthesis. It took 561 s on 8 threads, with at most 4.2 GB in
one process and 12.5 GB in use on the machine. Verdict: SIGNOFF FAIL, 23
checks passed.

Clocks and structure now pass. The worst clock pin slew at TT is 32 ps in the
flow's own measure, against 60.2 ps before. The SRAMs' insertion delay at SS
dropped from 225 ps to below that of the latest flops (215.5 ps).

Remaining failures
------------------

::

    FAIL  bench        fail run/test=reset_min,seed=13: BENCH FAIL edge 2340: WINDOW[55] reads the written 4 after the
                       write (edges 2127 to 2183) ended with pslverr; core reset at edges 2122 to 2130
    ERROR coverage, mutants    the same run fails with no mutant on
    FAIL  gatesim      synth/test=reset_min,seed=13 and final/test=reset_min,seed=13
    ERROR record       runs/signoff.csv has no row for spu_slice

The bench fault is the APB bridge fault of run 1, unchanged.

Hold
----

Hold passed, but with 2.7 ps at FF on ``rd_addr[8]`` to
``u_deskew.read_address[8]``, where the flow had read 8.9 ps after the ECO
stage. Flat timing across both levels reads a few ps less than the block
alone, so we raised the flow's hold margin from 5 to 12 ps (run
``slice_hold12``).

=========================  ==========  ==========
figure                     run 1       run 2
=========================  ==========  ==========
setup slack (SS)           28.1 ps     25.0 ps
hold slack (FF)            10.5 ps     2.7 ps
clock slew at TT           60.2 ps     32.2 ps
cell area                  3175.9 um2  3296.2 um2
power                      18.2 mW     18.5 mW
=========================  ==========  ==========
