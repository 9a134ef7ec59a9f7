Spare cells in the released layouts
===================================

Release 1.2 puts spare cells into the free sites of the released layouts as
``make`` rebuilds them: the 1.0 slice (``build/spu_slice``) becomes
``spu_slice_spare``, and the 1.1 top (``build/spu_top_eco1``) becomes
``spu_top_spare``, whose eight slices are the spare slice. One stage places
and routes the spares (``flow/spares/insert.tcl``, 4 threads at the top, 8 in
the slice), a second puts the fill back (``flow/spares/final.tcl``). Figures
are from the stage logs and the runs named below.

How the spares go in
--------------------

- One mix in every cluster, from the cell types of ECO 1's netlist update and
  repair, all RVT: INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1, AND2x2,
  OR2x2, AOI21x1, OAI21x1 and AO22x1 (in place of a multiplexer, which the
  kit lacks), with a TIEHIx1 and a TIELOx1. The stage looks every type up in
  the kit's cell list first and stops on a missing one.
- A cluster takes an SDFHx1 when an ungated flop stands within 4 um of its
  grid point. The spare flop's clock pin joins that flop's clock net, which
  must drive flop clock pins alone and reach the clock port through buffers
  and inverters alone. D, SI and SE go to the tie-low, QN stays open, and the
  flop is on no chain.
- Gate inputs go to the cluster's tie cells (NAND2, AND2 and AO22 to the
  tie-high, the rest to the tie-low), outputs stay open.
- Fill is taken out, every placed cell is locked, the spares are legalized
  into the nearest free sites, and the tie nets and the clock nets that
  gained a flop are routed incrementally. The base fill then returns wherever
  no spare overlaps it, and new fill closes the gaps.

Grids
-----

================  =====================================  =====================================
                  ``spu_slice_spare``                    ``spu_top_spare``
================  =====================================  =====================================
pitch             13.5 um through the core's centre      37.26 um (a quarter of the slice
                                                         pitch) through the spine's centre on
                                                         the first channel, so a line runs
                                                         along each channel and a column down
                                                         the spine
denser            none                                   12.42 um over the middle half of the
                                                         register block's, the links' and the
                                                         crossbar's cells, widened by 6.21 um
keep-out          2 um from the SRAMs                    1 um from the slices
clusters          36, 21 with a flop                     45, 10 with a flop
spare cells       489 (46.50 um2)                        595 (52.20 um2)
share             2.13% of 22,907 placed cells           2.35% of 25,268 placed cells
nets routed       93 (72 tie nets, 21 clock nets)        98 (90 tie nets, 8 clock nets)
fill              27,497 base cells back, 432 under      120,491 base cells back, 394 under
                  spares, 349 new                        spares, 357 new
stage time        2.3 s spares, 1.3 s fill, 20 s GDS     3.7 s spares, 1.4 s fill, 36 s GDS
================  =====================================  =====================================

A first grid at the top, at 37.26 um with half that pitch over the same
units, gave the register block one column of clusters, and ECO 2's gates at
the read data flops then had to come from clusters 16 to 44 um away (see the
ECO 2 record). The finer grid gives the register block two columns.


.. image:: ../doc/images/spu_top_spare.png
   :width: 190

The spare top (``make spare-picture``, drawn from the DEF of run
``release_4``, which is the same as this run's): free spare gates in green,
spare flops in blue, the slices grey. The clusters stand down the spine and
along the channels, closer together at the register block (upper middle),
the crossbar and the links (bottom).

By type
-------

==============  ===========  =====  ===  =============  =============
cell            area (um2)   slice  top  slice (um2)    top (um2)
==============  ===========  =====  ===  =============  =============
INVx1           0.0437       36     45   1.57           1.97
INVx2           0.0583       36     45   2.10           2.62
BUFx2           0.0729       36     45   2.62           3.28
BUFx4           0.1021       36     45   3.67           4.59
NAND2x1         0.0875       36     45   3.15           3.94
NOR2x1          0.0875       36     45   3.15           3.94
AND2x2          0.0875       36     45   3.15           3.94
OR2x2           0.0875       36     45   3.15           3.94
AOI21x1         0.1166       36     45   4.20           5.25
OAI21x1         0.1166       36     45   4.20           5.25
AO22x1          0.1312       36     45   4.72           5.90
TIEHIx1         0.0437       36     45   1.57           1.97
TIELOx1         0.0437       36     45   1.57           1.97
SDFHx1          0.3645       21     10   7.65           3.65
all                          489    595  46.50          52.20
==============  ===========  =====  ===  =============  =============

The sign-off's structure check passed on both spare levels with no new
``[[allow]]`` entry: it asked nothing of the spares' open outputs or of the
tie cells.

Before and after
----------------

Flat figures come from the own checks on each top with the slices in all
eight positions, on the sign-off runs' parasitics (``make spare-checks``);
1.1's from ``eco_checks_1``.

=====================================  ============  ============
figure                                 1.0 / 1.1     with spares
=====================================  ============  ============
slice setup / hold, sign-off (ps)      +40.1 / 13.6  +38.8 / 13.6
slice wire length (um)                 148,980       149,469
slice utilization, from the DEF        54.27%        54.78%
top setup / hold, sign-off (ps)        +12.2 / 12.7  +12.2 / 12.6
flat func SS setup / hold (ps)         +12.2 / 30.8  +12.2 / 30.7
flat func FF hold (ps)                 12.7          12.5
clock sinks, flat                      37,347        37,525
SS insertion max / skew (ps)           481.1 / 44.8  481.1 / 44.8
FF insertion max / skew (ps)           277.2 / 35.1  277.6 / 35.5
spare flops' SS insertion (ps)         -             slice 439.5 to 462.9, top 454.2 to 472.4
drop sum VDD / VSS                     1.27 / 1.43%  1.27 / 1.44%
SLVT share, both levels                6.0%          5.9%
=====================================  ============  ============

The 168 slice spare flops (21 in each of eight slices) and the 10 at the top
arrive inside the range of the flops around them, so insertion and skew do
not move. At the slice's own level its 21 spare flops arrive at 204.9 to
217.5 ps at SS. Setup of the slice moved from +40.1 to +38.8 ps at sign-off;
its worst path was not compared with 1.0's here.

Check of the mix
----------------

Had the spares been there for ECO 1, they would have served 91 of the 308
cells of its netlist update by function within 30 um (29.5%,
``make spare-coverage``): 40 of 45 inverters, 16 of 17 OR2, 6 of 6 NAND2, 4
of 9 AND2, 7 of 7 tie-low, 13 of 17 tie-high and 5 of 16 scan flops. The
other 191 are of functions outside the mix (92 OA332, 13 AND4, 13 AO221 and
more), which a metal-only ECO would have to build from two or three spare
gates each.

Sign-off
--------

- ``slice_spare_signoff_1``: SIGNOFF PASS, 29 checks, with ``--record``;
  frozen (ports, pins, pin order, outline, placement, clock tree, the spares
  as the only exception) and the goals pass: 489 cells added, none removed,
  moved or resized, and 117 nets rerouted (at most 504 and 220). The router
  moved 24 nets besides the 93 that gained spare pins.
- ``top_spare_signoff_1``: SIGNOFF PASS, 30 checks, with ``--record``; levels
  reads ``slice_spare_signoff_1``.
- ``slice_spare_signoff_2``: the slice again, after the GDS merge stopped
  writing time stamps (the slice's GDS had been streamed again after run 1,
  with the same layout and other bytes).

Not checked here: the DRC windows that the sign-off's sample left out, as
for 1.0 and 1.1.
