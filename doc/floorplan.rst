Arowana-SPU top floorplan
=========================

The top is a column of eight slices either side of a spine. The west column holds
``u_slice0`` to ``u_slice3`` in R0, slice 0 at the south. The east column holds
``u_slice4`` to ``u_slice7`` mirrored (MY), so that every slice turns its spine
edge, with its SRAMs and its read port, towards the spine. Row k is slice k and
slice k+4. A strip of standard-cell rows outside each column holds the buffers of
the stream ports. The spine holds all of the top's own logic.

.. image:: images/spu_top.png
   :width: 300

The picture is drawn from the routed top by ``make top-picture`` (``make top-image``
draws the placed top).

Sizes
-----

All sizes follow from the slice's outline (W x H, from its abstract) and from four
settings in ``flow/spu_top/setup.tcl``: a strip of 4 um, a spine of 40 um, a channel
of 10 um and a vertical grid of 2.16 um for the slices. Every edge is rounded up to
the site (0.054 um) across and to the grid up the die.

- The vertical grid is 2.16 um because it is a whole number both of rows (8 x 0.27 um)
  and of M4 tracks (45 x 0.048 um). The slice's pins are on M4 at its own track
  offsets, so a slice placed on this grid has every pin on a track of the top.
- The row pitch is H + 10 um rounded up to the grid. The channel is what is left
  over, and must stay at or under 12 um; the floorplan stops otherwise.
- The die is 2 strips, 2 slices and the spine across, and three row pitches and one
  slice up.

With the slice's outline from its own layout (run ``slice_signoff_7``),
70.20 x 138.24 um:

=====================  =================================================  ==========
quantity               derivation                                         value
=====================  =================================================  ==========
west column at         4.0 rounded up to 75 sites                         4.050 um
spine                  114.264 - 74.250                                   40.014 um
east column at         4.050 + 70.20 + 40.0, rounded up to sites          114.264 um
die width              114.264 + 70.20 + 4.0, rounded up to sites         188.514 um
row pitch              138.24 + 10.0, rounded up to 2.16 um               149.04 um
channel                149.04 - 138.24                                    10.80 um
die height             3 x 149.04 + 138.24                                585.36 um
=====================  =================================================  ==========

So the die is 188.514 x 585.36 um, against about 176 x 550 um in the
specification. The difference is the slice, which came out 6.2 um wider and
8.2 um taller than its planned 64 x 130 um; strips, spine and channels are as
planned. Rows in the channels stop 0.27 um short of each slice, so that no
supply rail lies on a slice's edge. The bottom row of slices sits on the die's
south edge and the top row on its north edge.

Spine
-----

The spine carries eight 64-bit read buses south and one request bus north. Its
logic is placed by connectivity alone: the link pins on the south edge draw the
links and the crossbar south, the APB pins draw the bridge north, and each row
stage goes to the clock and read-port pins of its two slices. Soft blockages
over the strips and over the channels across the slice columns keep the logic
out of them during global placement; port buffers, repeaters and the clock
trunk may still go there.

We first held the registers in bands of the spine's height by placement regions
(links, sequencer, one band a row, bridge). With the slice's own views the
regions covered the whole spine, so the placer left every cell outside their
groups only the spine's share of the channels, 1,228 um2 for 1,015 um2 of
logic, and repair then tripled the cell area (worst setup slack -5.4 ns). The
regions were dropped (run record "Top placement with spine regions").

The eight read buses run south on M5 and M3 through the whole spine and meet
the crossbar between about 50 and 110 um above the south edge, where the
crossbar and the links form the densest logic of the spine.

.. image:: images/spu_top_south.png
   :width: 200

The picture shows the spine's south end from 0 to 160 um (``make
top-south-picture``). On the final layout global routing reports no gcell
over capacity, and detailed routing ends with no violation. In one trial of
the interface freeze a single gcell beside the crossbar, at (92.3, 53.0) um,
was over by one track (run record "Test controls, interface freeze and slice
setup margin").

Pins
----

=======================================  =====================================  ============
ports                                    edge                                   layers
=======================================  =====================================  ============
``in<N>_*``, N = 0 to 3                  west, within slice N's height          M4
``in<N>_*``, N = 4 to 7                  east, within slice N's height          M4
``out<N>_*``                             south, within the spine                M5, M7
``apb_*``, ``scan_*``, ``test_mode``,    north, within the spine                M5, M7
``pclk``, ``presetn``, ``rst_n``
``clk``                                  west, at mid-height (292.67 um)        M4
=======================================  =====================================  ============

Each stream port stands on the die edge exactly level with its slice pin, at the
offset that the slice's pin order gives (budget notes, Pin order), so the strip's
port buffer sits on a straight M4 wire between them.

The 528 link pins need two vertical layers. The north and south pins keep 1 um
clear of the slice corners, since the top and bottom rows of slices reach the
die's edges and a pin beside a slice corner broke the M4 and M6 spacing to it.
That leaves 38 um of spine, about 395 places on M5 and 296 on M7 at two tracks
apart. Pins are placed once at the floorplan and again after global placement, so
that each link's pins face its own registers.

Power
-----

The grid runs from M1 to M9. M8 and M9 carry power only, and the top is fed from
bumps on M9.

=====  ===========  ===================  ====================================================
layer  width (um)   pitch per rail (um)  where
=====  ===========  ===================  ====================================================
M1 M2  0.018        0.54                 rails of the top's rows
M5     0.12         5.4                  spine, channels and strips
M6     0.288        row pitch / 28       spine, channels and strips; the pitch divides the
                    (5.323)              row pitch, so each channel gets whole straps
M7     0.544        10.8                 over the slices' logic
M7     0.544        2.7                  over the SRAM bands, the 20 um of each slice at
                                         the spine edge
M7     0.544        20                   spine, two pairs
M7     0.544        one pair             each strip
M8     1.6          10                   the whole die
M9     1.6, 2.4     10                   the whole die, 2.4 um over the SRAM bands
=====  ===========  ===================  ====================================================

The slices' power pins are their M6 straps. M7 crosses them, and a macro grid on the
slices puts V6 arrays wherever an M7 strap meets a pin of its own net. M8 then joins
the M7 straps, and M9 the M8 straps. Via arrays use cut pitches of 0.078 um (V6 and
V7) and 0.114 um (V8), wide enough for the deck's cut spacing.

The SRAM bands draw about twice the current density of the slice logic. They get
four times the M7 straps, so four times the V6 arrays into the slice pins there, and
half as wide again M9 straps.

Bumps
~~~~~

Each rail has a 16 um pad every 50 um. The pads stand in four columns, at the die's
centre line plus and minus 25 and 75 um (19.5, 69.5, 119.5 and 169.5 um). Up each
column VDD and VSS alternate every 25 um, VDD from y = 25 um and VSS from y = 50 um,
so each rail has a pad every 50 um both across and up the die: 48 VDD and 44 VSS
pads.

The M9 straps are laid out from the pad columns: each column has VDD straps 2.5 um
to its west and 7.5 um to its east, and VSS straps 2.5 um to its east and 7.5 um to
its west, repeating every 10 um. So every pad covers two straps of its own rail,
one near its middle and one at its edge.

The sign-off takes each pad as three points on each M9 strap of its rail under the
pad, at the pad's middle and 6 um above and below it: 288 points on VDD and 264
on VSS. The pdn stage writes the list to ``build/spu_top/power_sources.toml`` and
the pad centres to ``build/spu_top/bumps_VDD.csv`` and ``bumps_VSS.csv``;
``make top-power-sources`` copies the list into the sign-off configuration.

The top's share of the static drop is 2% of the supply, 14 mV at 0.7 V.

Clock
-----

``clk`` enters the west edge at mid-height, in the channel between rows 1 and 2.
Two trunk cells are placed by hand, and the tree builder does the rest:

=======================  ===================================  ==============================
cell                     place                                drives
=======================  ===================================  ==============================
``clock_trunk_west``     channel between rows 1 and 2,        ``clock_trunk_centre``
                         halfway to the spine (47.2, 292.95)
``clock_trunk_centre``   spine centre (94.5, 292.95)          every sink of ``clk``
=======================  ===================================  ==============================

All sinks of the clock pin are moved to the centre's net before the tree is built,
and both trunk cells and the net between them are kept from the tree builder. The
tree below the centre runs north and south in the spine to each row, where it feeds
both slices' clock pins (mid-height on the spine edge) and the row stage. The tree
builder only adds a root buffer at the pin.

The tree balances the top's registers to the slices' own registers: each slice
clock pin counts with the latency of the slice's tree from its timing view (its
``max_clock_tree_path`` and ``min_clock_tree_path``), so a register of the top is
clocked with the registers inside the slice, not with the slice's pin. Clock gates
are balanced inside the same tree. After detailed routing the tree is evened out
again on extracted wires. From the tree on, repair works at SS and FF together,
each corner with the slice's timing view of that corner, so hold is mended at FF.

The budget is 330 ps from ``clk`` to a slice pin and 230 ps inside the slice, 560 ps
of the 600 ps limit, with 100 ps of skew across both levels. The tree builder gets
60 ps of it (``-max_skew``), and the rest is left to the slice.

We first took the trunk further by hand, north and south over the channels to a tap at
the middle of each row, with each tap's tree built on its own. Clock gates then got
trees of their own that were not balanced against the taps, and registers behind
them came up to 337 ps late. So the trunk now stops at the centre.

Scan
----

The top's own flops form chains 32 to 35, stitched after global placement. Chains 32 to 34 take the ``clk`` flops, about a thousand each, and
chain 35 the 83 ``pclk`` flops of the APB half of the bridge and its reset
synchronizer, so no chain crosses between the clocks. Within a clock the flops
are shared out by height and ordered in a serpentine over columns of 10.8 um.
No chain ends on a synchronizer's first stage, whose output would otherwise
reach a scan port. The 64 port stages (``scan_in_stage``, ``scan_out_stage``)
stay plain flops outside every chain, because they stand in series with the
slice chains. The chain order is written to ``build/spu_top/scan_chains.txt``,
and the place stage traces every chain from port to port. The ports of
chain 35 are timed against ``pclk`` in both modes.

``scan_en`` reaches 3,136 scan flop and clock gate enables and the eight slices
through a buffer tree that repair builds, 355 buffers at most 25 deep (layout
of run ``top_signoff_5``). Functional repair holds ``scan_en`` at 0, as the
functional constraints do, so the tree is built for slew and for hold in shift
mode only.

Results
-------

Figures from the routed top with the slice's own views, after the ECO stage,
in the flow's own estimate at SS and FF (layout of run ``top_signoff_5``):

===================================  ==========  ===========  ==========  ==========
figure                               placed      clock tree   routed      ECO
===================================  ==========  ===========  ==========  ==========
worst setup slack                    61.0 ps     38.9 ps      48.7 ps     48.6 ps
total negative setup slack           0           0            0           0
worst hold slack                     (ideal)     10.0 ps      11.0 ps     12.8 ps
cell area, taps and fill excluded    2866 um2    2706 um2     3031 um2    3104 um2
router violations                                             0           0
run time on 4 threads                13 s        11 s         25 s        8 s
===================================  ==========  ===========  ==========  ==========

The netlist has 11,695 cells after synthesis and 25,034 in the final layout, of
which 6,344 are timing repair buffers, 3,510 slew repair buffers, 2,313 hold
buffers and 746 port buffers. Sign-off's timing of the final layout (the slice
by its timing views) gives 59.2 ps of setup slack and 12.7 ps of hold slack.

Flat timing over both netlists and the sign-off parasitics (run
``flat_checks_3``) gives the clock's insertion from the ``clk`` pin to every
flop and SRAM clock pin of both levels:

======  ==============  ==============  ==========
corner  earliest sink   latest sink     skew
======  ==============  ==============  ==========
SS      435.2 ps        476.6 ps        41.3 ps
FF      242.4 ps        277.3 ps        34.9 ps
======  ==============  ==============  ==========

So the insertion delay is at most 477 ps against 600 ps, and the skew across
both levels 41 ps against 100 ps.

The router's own drop analysis, fed at the bump points, reads the top's share
only. Sign-off, with the slices at the power of their own run, reads 1.01% on
VDD and 1.13% on VSS of 0.7 V against the top's 2% (run ``top_signoff_5``).

Compact derivative
------------------

Release 1.4 (configurations ``spu_slice_compact`` and ``spu_top_compact``)
keeps 1.3's function (but for its repairs, release notes 1.4), ports and
floorplan structure in at least 15% less area
at each level: a slice die of at most 8,248 um2 and a block die of at most
93,796 um2, against 1.3's 9,704.4 and 110,348.6 um2. Both goals are met by
one outline, frozen before the first compact layout.

We first measured what the routed 1.3 layouts leave unused (run record
"Compact derivative (release 1.4)", section "Measurements of the 1.3
layouts": run ``compact_measure_1`` on the layouts of run ``release_7``):

- The 1.3 slice holds 3,674.7 um2 of cells in 7,548.8 um2 of free sites
  (48.7%), but its outer 8.5 um at each end and the SRAM band beyond the
  SRAMs stand at 0.2% to 12.5%. These ends and corners have 1,447 um2 of
  free sites, about what the compact core gives up, and hold 110 um2 of
  cells. The logic between them stands at 59.5% to 61.1%.
- Each channel holds 26 spare cells and about 40 to 60 taps a side, fill,
  the power straps and, between rows 1 and 2, the west trunk cell of the
  clock. No signal net crosses a channel, and the router's demand there is
  at most 1.2% of the free tracks.
- The global router uses 34.8% of the spine's free M3 tracks, 24.6% of M5
  and 24.9% of M7, and 41.8%, 31.4% and 31.2% in the crossbar's quarter at
  the south end. No gcell is over capacity.

So the channels can be narrowed to what the row grid gives, and the slice can
lose its empty ends without raising the density that its logic already has.

Slice
~~~~~

The slice keeps 1.3's structure: the core sits inside a ring of 1.08 um (four
rows of 0.27 um), on the 0.054 um site. The core is sized in whole sites and
rows, close to the 1:2 aspect and small enough that the block's height, which
grows in steps of the 2.16 um grid, still meets the block's goal.

==================  ========================================  ===============
quantity            derivation                                value
==================  ========================================  ===============
core width          1,168 sites x 0.054 um                    63.072 um
core height         460 rows x 0.27 um                        124.2 um
core area           63.072 x 124.2                            7,833.5 um2
core aspect         124.2 / 63.072                            1.97
die width           63.072 + 2 x 1.08                         65.232 um
die height          124.2 + 2 x 1.08                          126.36 um
die area            65.232 x 126.36                           8,242.7 um2
against 1.3         8,242.7 / 9,704.4                         0.849
==================  ========================================  ===============

The die is 15.1% smaller than 1.3's and 5.3 um2 under its goal.

Top
~~~

The top's sizes follow from the slice's outline by the rules of the Sizes
section, with 1.3's 4 um strips and 40 um spine and a channel setting of
5.4 um in place of 10 um:

=====================  =================================================  ==========
quantity               derivation                                         value
=====================  =================================================  ==========
west column at         4.0 rounded up to 75 sites                         4.050 um
east column at         4.050 + 65.232 + 40.0, rounded up to sites         109.296 um
spine                  109.296 - 69.282                                   40.014 um
die width              109.296 + 65.232 + 4.0, rounded up to sites        178.578 um
row pitch              126.36 + 5.4 = 131.76, 61 steps of 2.16 um         131.76 um
channel                131.76 - 126.36                                    5.40 um
die height             3 x 131.76 + 126.36                                521.64 um
die area               178.578 x 521.64                                   93,153.4 um2
=====================  =================================================  ==========

The block is 15.6% smaller than 1.3's and 643 um2 under its goal. The slice
height plus 5.4 um is a whole number of grid steps, so the channel is
exactly its setting. A slice one row taller would push the row pitch to the
next step (133.92 um) and the block to 94,359 um2, over the goal, and the
floorplan stops if a netlist needs more than this core.

The spine stays 40 um. Its vertical layers are most used in the crossbar's
quarter, and the 528 link pins on its south edge need about 31 um at two
tracks apart on M5 and M7, so narrowing it would save little and take the
crossbar's margin.

Utilization
~~~~~~~~~~~

The specification puts the partition at 54%, and releases 1.0 to 1.3 keep it,
held by the floorplan check to 46% to 56%. The compact slice departs from that
figure by design. 1.3's cells (3,674.7 um2) and its two SRAMs (1,404.5 um2)
fill 64.8% of the compact core, and the 1.3 RTL laid out afresh (about
3,590 um2 of cells) 63.8%. At 54% this core would leave only 2,826 um2 for
cells beside the SRAMs. The compact slice is therefore held to its own window
around its own figure, set in its own configuration, and no window of 1.0 to
1.3 is widened. Beside the SRAM band (the SRAMs with their 2.16 um halo,
1,710 um2) the free sites come to 6,123 um2, and 1.3's cells would fill 60.0%
of them.

The compact slice laid out from the 1.4 RTL reads 58.9% placed and 63.6%
routed with its spares (run ``compact_slice_1``), so its window is 56% to 66%
when placed, 8 points below and 2 above its 64% target as the released
window stands about 54%.

Pins
~~~~

The compact slice's pin order is generated from its own port groups
(``flow/spu_slice_compact/pin_groups.csv``, by ``make cp-pin-order``) for
the 126.36 um height, with the 4.32 um corner keep-outs of 1.0. The SRAM
stack is centred on the core on the 2.16 um grid, 6.48 um lower than in 1.0,
and the spine-edge groups move down with it.

=====================================  ====  ==========================  ==========
group, in bus order from south         edge  offsets (um)                pitch (um)
=====================================  ====  ==========================  ==========
``in_tdata[0..63]``                    west  12.97 to 97.64              1.344
``in_tlast``, ``in_tvalid``,           west  99.85 to 107.05             0.48
``in_tready``, ``in_tuser[0..11]``
``scan_in[0]``, ``scan_out[0]``        east  4.57, 5.05
``rd_data[0..63]``                     east  20.89 to 60.20              0.624
``rd_slot_valid``, ``clk``             east  61.21, 62.65 (mid-height)
``rst_n``, ``scan_en``, ``test_mode``  east  64.09 to 65.05              0.48
``status_valid``, ``status_flags``     east  66.97 to 70.33              0.48
``scan_in[1..2]``, ``scan_out[1..2]``  east  72.25, 72.73, 97.21, 97.69
``cfg_window[0..27]``                  east  100.09 to 110.46            0.384
``rd_valid``, ``rd_addr[0..8]``        east  111.61 to 115.17            0.384
``crossing_done``,                     east  116.41 to 121.12            0.384
``crossing_number[0..11]``
``scan_in[3]``, ``scan_out[3]``        east  121.45, 121.93
=====================================  ====  ==========================  ==========

The streams spread over 94 um of the west edge at a wider pitch than 1.0's,
since the compact slice has 12 um less height. The read bus leaves between
the SRAMs' read outputs (19.5 to 37.7 um and 63.6 to 81.8 um), and the last
chain's pins stand just above the crossing report, inside the keep-out. The
top places each stream port level with its slice pin from the same file.
