Release run 1
=============

``make signoff`` and then ``make handoff`` from a clean checkout of commit
f232e48, the release commit of 1.0, with an empty build folder, 8 threads for
the layout of the slice (4 for the top, its own setting) and 8 sign-off jobs.
It started at 00:14 and ended at 01:08, 3,198 s in all: 2,422 s for
``make signoff`` and 776 s for ``make handoff``. Both passed. Later commits
change only documents, pictures and run records.

Sign-off
--------

::

    SIGNOFF PASS spu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS spu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels passed every check with an empty ``signoff/pending``, ``record``
among them: each figure lies within 2% of ``runs/signoff.csv``, which runs
``slice_signoff_8`` (slice) and ``top_signoff_5`` (top) wrote. The layouts
came out the same as those runs' (same slack, area, wire length and power to
the last digit), since every stage runs at a fixed thread count. Short
excerpts of both reports are in ``spu_slice_signoff.txt`` and
``spu_top_signoff.txt``.

=============================  ==============  ==============
figure                         slice           top
=============================  ==============  ==============
setup slack (SS)               40.1 ps         59.2 ps
hold slack (FF)                13.6 ps         12.7 ps
cells after synthesis          18,375          11,695
cells placed                   22,907          25,034
cell area                      3,620.7 um2     3,104.2 um2
routed wire length             148,980 um      332,514 um
static drop                    0.30%           1.13%
power (TT)                     18.9 mW         156.6 mW
mutants, all and control       29/30, 17/20    29/30, 20/20
router violations              0               0
DRC windows run                36 of 112       225 of 1,121
=============================  ==============  ==============

Own checks
----------

Every own check passed, with the figures of run ``flat_checks_3``: flat
timing func +40.0 ps setup at SS and +12.7 ps hold at FF, shift +432.0 and
+12.7 ps; clock insertion at most 476.6 ps and skew 41.3 ps at SS (34.9 ps at
FF); summed drop 1.43% on VSS and 1.27% on VDD; SLVT 6.0% of 208,290 cells;
slice utilization 54.3% without taps; every bit of all 40 scan chains shifted
through; the four-state reset simulation with no control output unknown.

Hand-off
--------

``make handoff`` checked that both sign-off runs had read the layouts, views
and constraints in the build, then wrote 39 files (362 MB) with their
manifest and read each back:

- The abstracts loaded in a clean session of the layout tool: the slice
  70.200 x 138.240 um with 215 signal pins and supplies on M6, the top
  188.514 x 585.360 um with 1,319 signal pins and 19 VDD and 19 VSS straps on
  M9.
- The timing models at SS, TT and FF against the sign-off timer on the
  netlist and the sign-off SPEF, largest difference over all arcs (limit
  2 ps):

  ======  ==============================  ==============================
  corner  slice (422 arcs)                top (2,594 arcs)
  ======  ==============================  ==============================
  SS      -0.61 ps (``scan_out[3]``)      -1.11 ps (``in6_tready``)
  TT      -0.59 ps (``scan_out[3]``)      -0.77 ps (``apb_prdata[7]``)
  FF      -0.33 ps (``crossing_number``)  -0.73 ps (``out1_tdata[16]``)
  ======  ==============================  ==============================

- Each plain SDC, one for each level, mode and corner, read without a
  warning in a clean timer session with the netlist, Liberty and SPEF of its
  corner. Setup and hold slack, inside and at the ports, lay within -1.24 to
  +1.86 ps of the sign-off's in all 48 comparisons (limit 2 ps); the largest
  is the top's functional output setup at SS.
- The slice's pins matched its committed pin order, all 215.

``make handoff-faults`` then caught all 11 planted faults on this hand-off.

Not checked: the DRC deck's other windows (76 of the slice's 112 and 896 of
the top's 1,121), and SRAM timing beyond its typical view.

The plain SDC files of this run said in their header that the budgets count
from the mean clock arrival over all three corners, although each file holds
one corner. The header was corrected and the release run repeated as release
run 2, on commit e63d9fd.
