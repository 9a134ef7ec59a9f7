Slice sign-off, run 7
=====================

The slice's whole run after RTL freeze, on the layout rebuilt from the RTL in
which the deskew memory selects its queue head by compare and no invariant
assertion remains, with the ten-run testbench. It took 801 s on 8 threads,
with at most 4.5 GB in one process. Verdict: SIGNOFF OPEN, 26 checks passed,
mutants open.

::

    PASS  gatesim      20 of 20 items passed, 668 s
    PASS  slack        36 of 36 items passed, 93 s
    PASS  drc          3 of 3 items passed, 578 s
            fail all: 83.333 % (at least 85), 25 of 30 caught

The gate-level runs, which failed in run 6 on the link's assertion at time 0,
now pass from every start. The mutant draw rose from 20 of 30 and 13 of 20
(run 6) to 25 of 30 and a passing control draw, with the tenth bench run.

=========================  =============  =============
figure                     run 6          run 7
=========================  =============  =============
setup slack (SS)           27.1 ps        29.6 ps
hold slack (FF)            12.2 ps        12.3 ps
clock skew                 14.1 ps        18.8 ps
clock slew (TT)            30.1 ps        25.5 ps
utilization                54.0%          54.7%
cells after synthesis      18,681         18,375
static drop                0.26%          0.26%
power                      18.9 mW        19.0 mW
mutants, all and control   20/30, 13/20   25/30, 17/20
=========================  =============  =============

Still open: five survivors of the draw over all modules (an order error
between correlation clusters of one word, an entry of another record in the
view, a stale entry at index 25, an address plus window reaching 1024, and a
read data bit stuck while no read is issued), and three control survivors in
the hold on writes to the slot under read, which no port shows because the
reads of a slot keep its SRAM busy anyway.
