Compact derivative (release 1.4)
================================

Measurements of the 1.3 layouts
-------------------------------

Run ``compact_measure_1`` read the routed 1.3 slice and top of release run
``release_7`` (``spu_slice_lp/8_final.def``, ``spu_top_lp/8_final.def`` and
the slice abstract ``spu_slice_lp/views/spu_slice.lef`` in that run's build
folder) before the compact outline was frozen::

    make compact-measure MEASURE_BUILD=<release_7 build folder>
    make compact-measure-faults MEASURE_BUILD=<release_7 build folder>

The measurements took 16 s on 2 threads, and the planted inputs 7 s. The
reports are ``build/measure/slice_density.rpt``, ``top_channels.rpt`` and
``top_routing.rpt``.

Slice
~~~~~

We divided the slice's core (68.04 x 136.08 um) into 8 columns by 16 rows
of 8.505 um and took the cell area in each bin over its free site area. The
SRAMs and their 2.16 um halo are left out of the free area, and taps, fill
and decaps out of the cell area. The whole core holds 3,674.7 um2 of cells
in 7,548.8 um2 of free sites (48.7%).

::

    density by bin, % (8 columns of 8.505 um west to east, 16 rows of 8.505 um, north at the top)
    row 15    5.2  26.4   5.6   4.0   0.0   2.1   0.0   0.0
    row 14   38.8  75.5  59.4  68.7  46.6  59.9  39.8   1.9
    ...
    row  1   47.5  72.7  72.3  72.5  72.7  51.4   0.6   1.5
    row  0    0.2  20.5  28.0  10.9   1.6   1.3   0.6   1.7

===================  ===============  ==========  ==========  =========
region               bins             cells um2   free um2    density
===================  ===============  ==========  ==========  =========
west stream band     column 0,        619.1       1,012.7     61.1%
                     rows 1 to 14
middle logic         columns 1 to 5,  2,910.6     4,892.4     59.5%
                     rows 1 to 14
SRAM band            columns 6 to 7,  35.2        197.0       17.9%
                     rows 2 to 13
south end            row 0            45.0        361.7       12.5%
north end            row 15           27.6        361.7       7.6%
south-west corner    row 0            0.1         72.3        0.2%
north-west corner    row 15           3.8         72.3        5.2%
south-east corner    rows 0 to 1      3.1         289.3       1.1%
north-east corner    rows 14 to 15    30.2        289.3       10.4%
===================  ===============  ==========  ==========  =========

The empty parts are the outer 8.5 um at each end and the SRAM band beyond
the SRAMs. Together the ends and the four corners have 1,447 um2 of free
sites and hold 110 um2 of cells. The compact core (63.072 x 124.2 um) is
1,425 um2 smaller than 1.3's, so the cut is about the area that 1.3 leaves
empty. The logic itself stands at 59.5% in the middle and 61.1% in the west
band, with bins up to 86.8%. With 1.3's cells in the compact core, the free
sites beside the same SRAM band (6,123 um2) would be 60.0% full, about
what 1.3's populated regions hold now. Four bins of 11% to 22% in rows 7 and 8
(columns 3 to 5) lie level with the gap between the SRAMs, where the
slice's clock pin enters.

Top channels and strips
~~~~~~~~~~~~~~~~~~~~~~~

The regions are drawn from the placed slices: each channel across the two
slice columns (70.2 x 10.8 um, 758.2 um2 a side), the two strips and the
spine. Cells are counted by their centre. The six channel sides hold nearly the same:

=========================  ==============  ===========
cells in one channel side  count           area (um2)
=========================  ==============  ===========
spare cells (``spare_*``)  26              2.2
tap cells                  40 or 60        1.2 or 1.7
fill and decaps            2,301 to 2,316  714 to 720
clock trunk                0 or 1          0 or 0.3
repeaters                  0               0
other logic                0               0
=========================  ==============  ===========

The west sides have 40 taps and the east sides 60. The one trunk cell is ``clock_trunk_west`` at (47.1, 292.7) um. The strips
hold 449 and 471 repeaters (38.6 um2 each side), taps and fill, and no
logic.

Power over each channel side (shapes, and the share of its area covered):
39 M1 and 39 M2 rails (6.5%), 26 M5 shapes (4.1%), 4 M6 straps (10.7%),
24 M7 shapes (18.6%), 3 M8 straps (30% to 37%) and 14 M9 shapes (36.5%).

No signal net crosses any channel. Each channel side carries 4 to 7 nets, at
most 18 um of wire on any layer, except channel 2 west, where the clock trunk
runs 69 um on M6 from ``clock_trunk_west`` towards the spine. The global
router's demand in a channel side is at most 1.2% of its free tracks on any
layer (M4 in channel 2 west, the same trunk).

Spine
~~~~~

We ran the global router on the routed top's placement, with the route
stage's layers (M2 to M7) and adjustments (M2 50%, M3 30%, M4 to M7 15%),
after removing the detailed wires in memory. The 1.0 top's build, from which
1.3's descends, keeps no guides and no congestion report, since no gcell
overflowed. Each gcell's usage in the database includes blockages and
adjustments, so a first pass with the signal nets left out gives what is lost
before routing, and the second pass gives the routes' demand on top of it.
The spine's demand (257,794 tracks on M3, 156,480 on M5) agrees with the
router's own total for the die (258,183 and 156,497). As a second view, we
summed the routed DEF's wire per layer in each region against its tracks
less the straps on that layer.

=====  ==========================  ==========================  ===============  =================
layer  global route, whole spine   global route, south         gcells 80% full  routed wire,
       (share of free tracks)      quarter (0 to 138 um)       (of 71,820)      whole spine
=====  ==========================  ==========================  ===============  =================
M2     4.4%                        10.7%                       591              3.2%
M3     34.8%                       41.8%                       2,305            20.1%
M4     7.3%                        14.4%                       136              4.9%
M5     24.6%                       31.4%                       312              23.6%
M6     4.1%                        10.0%                       48               2.1%
M7     24.9%                       31.2%                       409              15.4%
=====  ==========================  ==========================  ===============  =================

No gcell is over capacity. The vertical layers carry the read buses south,
so their use falls from the crossbar band to the north quarter (M3 20.4%,
M5 12.7%, M7 12.1%). The spine also holds 3,242 um2 of cells (taps
included, 13.8% of its area).

Outcome
~~~~~~~

The first outline stands. The compact core removes about the area that the
1.3 slice leaves empty at its ends and corners, and its logic would stand at
the density that 1.3's logic already has. The channels hold only spares,
taps, fill, straps and one trunk cell, and no route crosses them, so 5.4 um
is enough. The spine keeps 40 um: its vertical layers are 42% used in the
crossbar band, the 528 link pins need about 31 um of its south edge, and
the block meets its goal without narrowing it. The derivation is in the
floorplan notes, section "Compact derivative".

Planted inputs
~~~~~~~~~~~~~~

``make compact-measure-faults`` gives each measurement one spoiled input,
and all three fail with their finding::

    measure/no_components: caught, measure_slice_density: FAIL build/measure/cases/no_components.def: no COMPONENTS section
    measure/no_slices: caught, measure_top_channels: FAIL build/measure/cases/no_slices.def: no instance of spu_slice
    measure/missing_layout: caught, ... measure_top_routing: FAIL cannot read build/measure/cases/missing_layout.def

Not measured
~~~~~~~~~~~~

- The density is that of the 1.3 slice as released. A compact slice laid out
  from the 1.4 RTL places its cells afresh.
- The global route is a fresh route of the final placement, not the route
  stage's own guides, which were not kept.
- M1 wire is not counted against any capacity, since the cells' pins use it.
- Cells are sorted into kinds by name and master (clock, spare, tap, fill,
  repeater, logic).

Layouts
-------

Both compact levels were laid out once from the 1.4 RTL by the released
slice and top scripts, with 1.4's settings read after the released ones
(``flow/spu_slice_compact/settings.tcl``, ``flow/spu_top_compact/settings.tcl``)
and the spare stage of 1.2 after each (``make cp-top-gds``). The slice ran at
8 threads and the top at 4, in the development build, beside other runs at
lower priority. No setting needed a second attempt: the first layouts of
both levels route with no router violation and positive slack, so the runs
below are ``compact_slice_1`` and ``compact_top_1``. The slice stages took
1.5 s (global placement) to 17 s (detailed routing) each, the top's 1 s to
76 s, and the top's GDS merge 76 s.

The slice floorplan finds the 1.4 scan netlist (3,094.4 um2 of cells and
1,404.5 um2 of SRAM) needing 7,609.7 of the frozen 7,833.5 um2 core at the
compact slice's own 64% target::

    core: 1168 sites x 460 rows, 7833.5 um2, for 3094.4 um2 of scan cells and 1404.5 um2 of SRAM (7609.7 um2 needed)
    die: 178.578 x 521.640 um, slice 65.232 x 126.360 um, spine 40.014 um, channel 5.400 um

=============  =================  ==========  =========  ==========  ===========
level          stage              setup WNS   hold WNS   cell area   utilization
=============  =================  ==========  =========  ==========  ===========
slice          placed             +78.8 ps    +20.4 ps   3,209.8     58.9%
slice          clock tree         +44.3 ps    +12.0 ps   3,440.1     61.8%
slice          routed             +34.9 ps    +10.7 ps   3,472.5     62.3%
slice          after repair       +35.1 ps    +14.6 ps   3,532.9     63.0%
top            placed             +69.6 ps    +7.2 ps    2,880.9
top            clock tree         +42.7 ps    +9.9 ps    2,733.6
top            routed             +58.1 ps    +4.2 ps    2,981.5
top            after repair       +57.9 ps    +12.5 ps   3,083.0
=============  =================  ==========  =========  ==========  ===========

The figures are the flow's own, at SS for setup and FF for hold; cell area
in um2, SRAMs and slices excluded. Both routers end with no violation. The
slice's clock reaches its registers at 194.0 ps at SS (112.9 ps at FF),
against 1.3's 226.0 ps, and each SRAM's clock comes from its own RTL gate,
an ICGx5 hung on the leaf net of the nearest ungated flop
(``flow/spu_slice_compact/cts.tcl``). The spare stage put 428 spares in 31
clusters into the slice (1.93% of its placed cells; 25 clusters with a flop)
and 638 in 48 clusters into the top (2.55%; 14 with a flop), moving no
placed cell. The placed slice reads 58.9%, and the routed slice with spares
63.6% by the project's own count (64.0% with taps by the sign-off's).

Changing the compact slice's utilization window in its settings made every
slice stage run again; the final layout, netlist, GDS and views came out
byte for byte as before (run ``compact_slice_2``). A later change to a
comment of the slice's clock tree script made every stage from there on run
again at both levels, and both final layouts, netlists and GDS came out byte
for byte once more (``compact_top_2``), so the layouts repeat at their fixed
thread counts.

Against the 1.3 slice
---------------------

=============================  ================  ================
figure                         1.3 (release_7)   compact slice
=============================  ================  ================
die                            9,704.5 um2       8,242.7 um2
utilization, sign-off's        55.3%             64.0%
cell area                      3,674.7 um2       3,575.5 um2
routed wire length             150,398 um        141,125 um
hold buffers                   3,618             2,978
queue flops left ungated       123 of 730        0 of 730
clock latency, SS              195.5 ps          185.4 ps
clock skew, port skew (SS)     29.4, 19.0 ps     17.7, 6.8 ps
setup slack (SS)               +38.9 ps          +48.4 ps
hold slack (FF)                +10.6 ps          +13.8 ps
power (TT, sustained)          14.11 mW          13.70 mW
=============================  ================  ================

The compact slice's figures come from its sign-off run
``cp_slice_signoff_2``, 1.3's from release run ``release_7``. Hold buffers
and queue flops were counted in both final layouts by
``scripts/gated_flops.tcl`` (``make cp-gated-flops``): 1.3's 3,618 hold buffers are the 1.0 slice's
2,650 and the 968 of its ECO repair. In the compact slice every queue entry's
flops sit behind their own gate from synthesis on, so none stays ungated.
The script stops on a layout without the deskew queue rather than count
nothing: ``make cp-gated-flops-fault`` renames the queue flops in a copy of
the compact slice, and the count stops with "no deskew queue flop found".

Sign-off
--------

The first whole run of the compact slice (``cp_slice_signoff_1``) was
stopped once its bench failed: the 1.4 testbench still read its cases from
the 1.3 copy, whose ``link_access.hex`` holds 1.3's ID word::

    FAIL  bench        14 of 15 items passed, 1282 s
            fail run/test=enable_shared+...: BENCH FAIL edge 14846: access 4: 000 reads 53500014, expected 53500013

``eco/1.4/tb.patch`` now points the bench at the 1.4 copy. The second run
(``cp_slice_signoff_2``) passed every check but ``record``, since the
sign-off table had no row for the new configuration, so the third was made
with ``--record``. The top's partial run (``cp_top_partial_1``) read the
final top before the slice's report existed, and its ``ir`` check stopped
on that missing report; its timing, clocks, electrical, routing and grid
checks passed, and its parasitics served the flat run ``cp_flat_1`` for the
budget revision (budget notes, Compact slice).

::

    SIGNOFF PASS spu_slice_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS spu_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ====================  =====================
figure                         slice                 top
=============================  ====================  =====================
run, duration at 6 jobs        cp_slice_signoff_3,   cp_top_signoff_1,
                               1,583 s, 4.1 GB       2,479 s, 8.8 GB
die area (goal)                8,242.7 um2 (8,248)   93,153.4 um2 (93,796)
power at TT (goal)             13.70 mW (14.11)      114.70 mW (117.98)
setup slack (SS)               +48.4 ps              +66.1 ps
hold slack (FF)                +13.8 ps              +12.2 ps
clock skew, port skew (SS)     17.7 ps, 6.8 ps       37.5 ps, 23.0 ps
static drop                    0.28% (limit 1%)      0.95% (limit 2%)
mutants, all and control       29/30, 18/20          29/30, 20/20
cell area                      3,575.5 um2           3,139.8 um2
routed wire length             141,125 um            303,181 um
=============================  ====================  =====================

Both runs shared the machine with release run ``release_8`` and other
development runs, so their durations are upper bounds. The own checks of
the compact top (``make cp-checks``, run ``compact_checks_4``) then passed
11 of 11 on the same layouts: flat timing +48.4 ps setup at SS and +12.3 ps
hold at FF in both modes, insertion 478.4 ps and skew 44.9 ps at SS with
the spare flops among the sinks, summed drop 1.23% on VSS and 1.12% on VDD,
SLVT 4.3% of 206,025 cells, the slice at 63.6% in its own window, channels
of 5.40 um, scan shift through all 40 chains and the four-state reset run
(run record "Own checks of the compact levels (release 1.4)").
