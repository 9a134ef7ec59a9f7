Top sign-off, run 3
===================

The top's whole run on the layout rebuilt from the frozen RTL (with the
deskew queue's head select) and the slice's views of run
``slice_signoff_7``, with the design file listing the slice as a macro and
the ten-run testbench. It took 1509 s on 8 threads, 1502 s of it for DRC
beside the other checks, with at most 9.7 GB in one process. Verdict:
SIGNOFF OPEN, 28 checks passed, ``levels`` open.

::

    PASS  design       14 of 14 items passed, 39 s
    PASS  slack        36 of 36 items passed, 86 s
    PASS  gatesim      20 of 20 items passed, 552 s
    PASS  mutants      2 of 2 items passed, 1278 s
    PASS  drc          3 of 3 items passed, 1502 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail spu_slice: build/signoff/spu_slice/report.json says OPEN

The design check, which failed in run 2 for the missing macro, passes; the
mutant draw passes (29 of 30 and 20 of 20 in the CI run of the same RTL and
bench); the only item open is the slice's own verdict, which is open on its
mutant draw.

==========================  ===============  ===============
figure                      run 2            run 3
==========================  ===============  ===============
setup slack (SS)            7.8 ps           9.4 ps
hold slack (FF)             13.4 ps          12.3 ps
mean clock latency (SS)     n/a              434 ps
clock skew (own registers)  n/a              29.8 ps
static drop                 1.13%            1.13%
power                       156.7 mW         157.0 mW
die                         188.9 x 585.9    188.5 x 585.4
checks passed               26               28
==========================  ===============  ===============

The DRC deck ran on a sample of the die's windows, as the command does for a
die                         of this size; the rest is unchecked.
