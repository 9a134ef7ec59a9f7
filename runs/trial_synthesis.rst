Trial synthesis and the candidate count
=======================================

The first synthesis of each level counted cells at full size, with the SS
libraries (RVT first, LVT and SLVT allowed), registers kept and the slice as a
black box at the top. The plan sets about 24,000 cells a slice and 14,000 at
the top, and lets the correlator compare 6 to 12 candidates a cycle.

========================  ==========  =========  ===========  ==========================
netlist                   candidates  cells      registers    area um2 (SRAMs included)
========================  ==========  =========  ===========  ==========================
``spu_slice``             8           16,209     4,036        3,967
``spu_slice``             12          17,876     4,128        4,183
``spu_top`` (own logic)   n/a         12,485     n/a          n/a
========================  ==========  =========  ===========  ==========================

The correlator alone grew from 8,564 to 10,212 cells between 8 and 12
candidates. Synthesis estimated the clock met at both sizes (0 and 2 ps to
spare by its layout estimate).

We set 12 candidates, the count nearest the planned size. The slice is still
about 25% under its plan of 24,000 cells: the plan's estimate came before the
RTL, and no logic was added to reach it. The top's 12,485 cells are 11% under
its 14,000.

The outline is derived from the scan netlist, so the smaller slice gives a
smaller core than the planned 64 x 130 um only where the utilization target
demands it; the budget notes give the figures.
