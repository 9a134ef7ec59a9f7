Arowana-SPU top floorplan
=========================

The top is a column of eight slices either side of a spine. The west column holds
``u_slice0`` to ``u_slice3`` in R0, slice 0 at the south. The east column holds
``u_slice4`` to ``u_slice7`` mirrored (MY), so that every slice turns its spine
edge, with its SRAMs and its read port, towards the spine. Row k is slice k and
slice k+4. A strip of standard-cell rows outside each column holds the buffers of
the stream ports. The spine holds all of the top's own logic.

.. image:: images/spu_top_placed.png
   :width: 300

The picture is drawn from the placed top by ``make top-image``.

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

With the slice's planned outline of 64.044 x 130.14 um:

=====================  =================================================  ==========
quantity               derivation                                         value
=====================  =================================================  ==========
west column at         4.0 rounded up to 75 sites                         4.050 um
spine                  108.108 - 68.094, rounded up to sites              40.014 um
east column at         4.050 + 64.044 + 40.0, rounded up                  108.108 um
die width              108.108 + 64.044 + 4.050                           176.202 um
row pitch              130.14 + 10.0, rounded up to 2.16 um               140.40 um
channel                140.40 - 130.14                                    10.26 um
die height             3 x 140.40 + 130.14                                551.34 um
=====================  =================================================  ==========

So the die is 176.202 x 551.34 um against about 176 x 550 um in the
specification; the 1.34 um of height is the rounding of the three channels to the
grid. Rows in the channels stop 0.27 um short of each slice, so that no supply rail
lies on a slice's edge.

Spine
-----

The spine carries eight 64-bit read buses south and one request bus north, so we lay
its logic out along that flow. We first place the registers in bands of the spine's
height by placement regions, found by instance name; the logic between them follows
by connectivity. From the south:

=================  ======================================  ============================
band               registers                               height
=================  ======================================  ============================
links              ``u_link*``, ``u_crossbar``             0 to 0.40 H, by the link pins
sequencer          ``u_sequencer``, ``u_timebase``,        0.40 H to 0.55 H
                   ``u_core_reset_sync``
row k              ``u_row<k>`` and the windows of         beside row k (row 0 above
                   slices k and k+4                        the sequencer band)
bridge             ``u_apb_bridge``, the core side of      top 0.30 H, by the APB pins
                   ``u_apb_regs``, ``u_apb_reset_sync``
=================  ======================================  ============================

The other settings and the counters of ``u_apb_regs`` are left to the placer, which
draws them towards the links and the sequencer that read them.

The regions hold through global placement, timing-driven placement included, and are
dropped before repair and legalization. The legalizer moves every cell that is not
in a region's group out of the region, and the regions cover the spine, so with
them in place it put the spine's logic into the strips and channels (worst setup
slack -1977 ps in that trial). Soft blockages over the strips and over the channels
across the slice columns keep the logic out of them during global placement; port
buffers, repeaters and the clock trunk may still go there.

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
``clk``                                  west, at mid-height (275.67 um)        M4
=======================================  =====================================  ============

The 528 link pins need two vertical layers: 40 um of spine gives 416 places on M5
and 312 on M7 at two tracks apart. Pins are placed once at the floorplan and again
after global placement, so that each link's pins face its own registers.

Power
-----

The grid runs from M1 to M9. M8 and M9 carry power only, and the top is fed from
bumps on M9.

=====  ===========  ===================  ====================================================
layer  width (um)   pitch per rail (um)  where
=====  ===========  ===================  ====================================================
M1 M2  0.018        0.54                 rails of the top's rows
M5     0.12         5.4                  spine, channels and strips
M6     0.288        row pitch / 26       spine, channels and strips; the pitch divides the
                    (5.4)                row pitch, so each channel gets whole straps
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
centre line plus and minus 25 and 75 um (13.1, 63.1, 113.1 and 163.1 um). Up each
column VDD and VSS alternate every 25 um, VDD from y = 25 um and VSS from y = 50 um,
so each rail has a pad every 50 um both across and up the die: 44 VDD and 40 VSS
pads.

The M9 straps are laid out from the pad columns: each column has VDD straps 2.5 um
to its west and 7.5 um to its east, and VSS straps 2.5 um to its east and 7.5 um to
its west, repeating every 10 um. So every pad covers two straps of its own rail,
one near its middle and one at its edge. The inner columns at 63.1 and 113.1 um
fall on the SRAM bands, which sit in their pads' footprints.

The sign-off takes each pad as three points on each M9 strap of its rail under the
pad, at the pad's middle and 6 um above and below it. The pdn stage writes the list
to ``build/spu_top/power_sources.toml`` and the pad centres to
``build/spu_top/bumps_VDD.csv`` and ``bumps_VSS.csv``.

The top's share of the static drop is 2% of the supply, 14 mV at 0.7 V.

Clock
-----

``clk`` enters the west edge at mid-height, in the channel between rows 1 and 2.
Two trunk cells are placed by hand, and the tree builder does the rest:

=======================  ===================================  ==============================
cell                     place                                drives
=======================  ===================================  ==============================
``clock_trunk_west``     channel between rows 1 and 2,        ``clock_trunk_centre``
                         halfway to the spine (44.1, 275.67)
``clock_trunk_centre``   spine centre (88.1, 275.67)          every sink of ``clk``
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
again on extracted wires.

The budget is 330 ps from ``clk`` to a slice pin and 230 ps inside the slice, 560 ps
of the 600 ps limit, with 100 ps of skew across both levels. The tree builder gets
60 ps of it (``-max_skew``), and the rest is left to the slice.

We first took the trunk further by hand, north and south over the channels to a tap at
the middle of each row, with each tap's tree built on its own. Clock gates then got
trees of their own that were not balanced against the taps, and registers behind
them came up to 337 ps late. So the trunk now stops at the centre.

Results
-------

These figures were taken with a stand-in abstract and timing view of the slice at
its planned outline (pins on its edges as planned, 230 ps of internal clock latency,
no power), with the top's netlist from synthesis. They are estimates until the slice's
own views are read; ``make top-route`` repeats them.

===================================  ==========  ===========  ===========
figure at SS, func mode              placed      clock tree   routed
===================================  ==========  ===========  ===========
worst setup slack                    -450 ps     -457 ps      -495 ps
total negative setup slack           -148 ns     -90 ns       -184 ns
worst hold slack                     (ideal)     15.4 ps      6.3 ps
cell area, taps and fill excluded    3501 um2    3919 um2     4350 um2
clock latency, top and slice regs                399-498 ps   413-582 ps
register skew, derates included                  100 ps       120 ps
router violations                                             0
run time on 4 threads                43 s        14 s         105 s
===================================  ==========  ===========  ===========

The netlist has 12,033 cells before placement.

The static drop was estimated by the router's own analysis, fed at the bump points,
with the top's own power and 14 mW in each slice (138 mW in all). It reads 8.6 mV on
VDD and 10.3 mV on VSS, 1.2% and 1.5% of 0.7 V against the top's 2%. The worst point
is a crowd of repeaters in the spine where it crosses the channel between rows 0 and
1, fed by rails between M5 straps. The slices' current enters evenly over their pins
in that estimate, so the SRAM bands are not weighted, and M8 and M9 were taken at
0.34 and 0.36 ohm a square where the sign-off takes 0.40.

The setup misses are paths that cross the spine or fan out to all eight links in one
cycle:

- ``u_timebase`` into ``u_sequencer`` and within ``u_timebase`` (the lead over all
  rows), and ``u_row<k>.number`` into ``u_timebase`` from the far rows;
- ``u_crossbar`` and ``u_sequencer`` into every ``u_link<n>``: a header bit and the
  link controls fan out to eight links, and the missing-header choice to 64 bits, so
  most of these paths are buffer trees (600 to 800 ps of buffers over 10 to 40 um);
- ``u_apb_regs`` settings into the links, 370 um from where the register storage
  settles between the bridge and the links;
- ``u_core_reset_sync`` to the row stages 350 um north;
- ``scan_in`` and ``scan_out`` of slices 0 and 4, 540 um from the north edge, at
  40% of the period in func mode.
