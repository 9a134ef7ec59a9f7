Slice sign-off, run 1
=====================

The first whole sign-off of the slice, on the final layout (``8_final.def``
and ``8_final.gds``) of the first flow with a final stage. It took 705 s on
8 threads, with at most 4.0 GB in one process and 11.9 GB in use on the
machine. Verdict: SIGNOFF FAIL, 21 checks passed.

Failures
--------

::

    FAIL  structure    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": in_tdata[56], test_mode
    FAIL  clocks       fail slew/func/TT: 60.171 ps (at most 60), u_deskew.rd_data[32]$_SDFFE_PP0P_/CLK; 2 of 4036 pins over
    FAIL  bench        fail run/test=reset_min,seed=13: BENCH FAIL edge 2340: WINDOW[55] reads the written 4 after the
                       write (edges 2127 to 2183) ended with pslverr; core reset at edges 2122 to 2130
    ERROR coverage, mutants    the same bench run fails with no mutant on
    FAIL  gatesim      the same run, on the synthesized and the final netlist
    ERROR record       runs/signoff.csv has no row for spu_slice

Diagnosis
---------

- Both unread inputs are unread by design. Bit 56 of the input word is
  reserved and ignored, and ``test_mode`` is kept on the slice so that the
  slices and the top share one test interface, while only the top's reset
  synchronizers read it. They are now listed under ``[[allow]]`` with that
  reason.
- The clock slew fault sat on one leaf net, ``clknet_leaf_61_clk``, a
  ``BUFx8_ASAP7_75t_L`` driving 39 read-data flops of the deskew memory. After
  the tree was built the flow hung SRAM 0's clock pin on the leaf net of its
  nearest flop, which was this one. With the extra pin and its wire the leaf's
  far flops saw 60.4 ps at TT in the flow's own measure (60.2 ps in sign-off),
  and every other flop on it 59 to 60 ps. The clock stage now
  gives each SRAM its own buffer, a twin of that leaf buffer fed from the same
  net, so that the SRAM stays balanced with its flops and the leaf keeps the
  load the tree builder sized it for.
- The bench fault is in the APB bridge of the top, not in the slice. A write
  whose setup phase falls in the core reset is taken by the core half once it
  re-arms, while the APB half, whose synchronizer saw ``core_ready`` drop
  during the 8-cycle reset, ends it as cut with ``apb_pslverr``. The register
  then holds a value whose write was reported as failed. The RTL and the bench
  belong to the top, so this is reported and listed as pending.

Figures
-------

=========================  ==========
figure                     run 1
=========================  ==========
setup slack (SS)           28.1 ps
hold slack (FF)            10.5 ps
clock slew at TT           60.2 ps
clock latency (SS, mean)   188.6 ps
clock skew                 27.4 ps
cell area                  3175.9 um2
utilisation                53.7%
power                      18.2 mW
IR drop                    0.34%
=========================  ==========

Mutants and coverage could not be judged, because the bench does not pass
with no mutant on.
