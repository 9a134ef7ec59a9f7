Slice sign-off, run 6
=====================

The slice rebuilt from synthesis on the revised deskew memory (18,681 cells
after synthesis), signed off whole with ``--record``. The machine was shared
with other jobs (load about 20), so the run took 1109 s on 8 threads, with at
most 4.6 GB in one process and 24.3 GB in use on the machine. Verdict:
SIGNOFF FAIL, 25 checks passed. Its excerpt is ``spu_slice_signoff.txt`` and
its figures are in ``signoff.csv``.

Every layout, timing, deck and logic check passed, and so did the bench and
coverage. The top's RTL (``spu_top.sv``) changed during the run; the slice's
own sources did not.

Failures
--------

::

    FAIL  gatesim   0 of 18 items passed
          fail synth/test=sustained: fails from seed3, ones: %Error: spu_link_out.sv:61: Assertion failed in spu_tb.dut.u_link2
          fail final/test=sustained: fails from seed3, ones: (the same, and in every other run)
    FAIL  mutants   fail all: 66.667 % (at least 85), 20 of 30 caught
                    fail control: 65 % (at least 70), 13 of 20 caught

- The gate-level failures are at time 0 and come from the top's output link,
  which the slice's bench instantiates. Its assertion that a current header
  has at most 12 stub words is guarded by ``core_rst_n``, the output of the
  core reset synchronizer, which starts at 1 from a random or all-ones state
  before the reset has reached it. Every run fails the same way on the
  synthesized and on the final netlist, and passes on the RTL, which starts
  from zeros. The fault is in the top's RTL, so it is reported and listed as
  pending, not mended here.
- Mutants passed in run 4, on the 8-candidate RTL and the bench of that
  time, and scored 20 of 30 and 13 of 20 here, on the 12-candidate RTL and a
  revised bench. The survivors lie in the
  correlator's match and capture logic, the unpacker's order check, the
  cluster buffers' write enables and the deskew memory's read slot logic.
  They call for bench runs that reach them and are listed as pending.

Own checks
----------

The clock report (``make slice-clock-report``) on the same layout:

=======  ==============  ==============  ========
corner   insertion min   insertion max   skew
=======  ==============  ==============  ========
SS       191.5 ps        224.3 ps        32.7 ps
TT       139.1 ps        163.9 ps        24.8 ps
FF       110.1 ps        130.8 ps        20.7 ps
=======  ==============  ==============  ========

The latest sink at every corner is the clock pin of SRAM 0, behind its own
buffer, 5.7 ps inside the slice's 230 ps budget at SS. The threshold report
(``make slice-vt-report``) counts 22,445 cells, 6.0% of them SLVT against the
32% limit. Both reports were seen to fail on a planted fault
(``make slice-report-faults``): a clock tree of ``BUFx2`` read 534.9 ps of
insertion, and a netlist swapped to SLVT failed the share.

=========================  ==========  ==========
figure                     run 5       run 6
=========================  ==========  ==========
cells after synthesis      18,871      18,681
setup slack (SS)           22.7 ps     27.1 ps
hold slack (FF)            11.9 ps     12.2 ps
clock slew at TT           n/a         30.1 ps
clock skew (sign-off)      n/a         14.1 ps
utilisation                n/a         54.0%
cell area                  3584.4 um2  3587.8 um2
power                      18.8 mW     18.9 mW
IR drop                    n/a         0.26%
=========================  ==========  ==========

Not checked here: the slice inside the top in flat timing, and the clock
insertion from the top's ``clk`` pin, which is the top's to report.
