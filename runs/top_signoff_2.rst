Top sign-off, run 2
===================

The whole sign-off of the top after the GDS merge was mended (run record "Top
sign-off, run 1"). The top was rebuilt from the current RTL first; synthesis
gave the same netlist, and placement to GDS the same layout, in 130 s. The run
took 2067 s on 8 cores, 1835 s of it in the DRC windows (225 of the die's 1121),
with at most 9.6 GB in one process. Verdict: SIGNOFF FAIL, 26 checks passed.

::

    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    FAIL  design       fail macros: 1 macros of the RTL are missing from "macros": spu_slice
    FAIL  mutants      fail all: 66.667 % (at least 85), 20 of 30 caught (3 others proved equivalent)
    FAIL  levels       fail spu_slice: build/signoff/spu_slice/report.json says FAIL, but changed since: ...

=============================  ==============  ==============
figure                         limit           run 2
=============================  ==============  ==============
setup slack, func SS           0               7.8 ps
hold slack, func FF            0               13.4 ps
setup slack, shift SS          0               595 ps
port register skew, clk SS     44.6 ps         12.2 ps
clock slew at TT               60 ps           27.5 ps
static drop, VSS               2%              1.13% (7.9 mV)
static drop, VDD               2%              1.01% (7.07 mV)
router violations              0               0
power                                          156.7 mW, 151.3 in the slices
=============================  ==============  ==============

The worst setup path lies inside the timebase's lead pipeline
(``u_timebase.arrival_done[3]`` to ``u_timebase.lead[15]``), and the worst hold
path on the timebase's scan shift path. The worst drop points lie over the logic
of slices 0 and 4, in the bottom row, at 69 um up the die.

What failed:

- ``design``: the design file named ``fakeram_256x64`` alone under ``macros``
  when the run started. The committed design file now lists ``spu_slice`` too.
- ``mutants``: the top's draw spans every module, and the ten survivors lie in
  slice logic and in the row stage's ``flagged`` status. The control set passed
  (85%).
- ``levels``: the slice's own last run failed (gate-level runs and mutants), and
  its RTL changed after it (invariant assertions removed). The slice rebuilt from
  that RTL gives the same layout and views, so the top needs no new layout; the
  slice needs a passing run of its own.

Not checked here: flat timing across both levels, which sign-off leaves out, and
the scan shift simulation through the 36 chains.
