Arowana-SPU integration notes
=============================

Arowana-SPU is delivered as one hardened block, ``spu_top``, with its eight
``spu_slice`` partitions placed inside it. The chip places the block, feeds it
power through bumps on M9, a core clock, an APB clock, two resets, 56 module
links (seven to each slice's stream) and the test controls, and takes eight
64-bit output links from its south edge. These notes say what the chip must
provide at each of these, and which hand-off file states it. Every figure
names the run that made it (``runs/``).

Outline and orientation
-----------------------

The block is 188.514 x 585.36 um (110,349 um2), placed in R0 with its long
side north to south. It routes signals on M2 to M7 and uses M8 and M9 for
power only. Its abstract obstructs M1 to M9 over the whole block, so the chip
routes no signal across it. The die edge is the block's boundary, with no
keep-out of its own; the pins sit on it.

Inside, the slices stand in two columns of four either side of a 40 um spine,
``u_slice0`` to ``u_slice3`` in R0 in the west column (slice 0 at the south)
and ``u_slice4`` to ``u_slice7`` mirrored in the east column. Each slice is
70.20 x 138.24 um. The floorplan notes give every position and size.

Pins
----

=================================  =====================================  ============
ports                              edge                                   layers
=================================  =====================================  ============
``in<N>_*``, N = 0 to 3            west, level with slice N's own pins    M4
``in<N>_*``, N = 4 to 7            east, level with slice N's own pins    M4
``out<N>_*``                       south, within the spine                M5, M7
``apb_*``, ``pclk``, ``presetn``,  north, within the spine                M5, M7
``rst_n``, ``scan_*``,
``test_mode``
``clk``                            west, at mid-height (292.67 um)        M4
=================================  =====================================  ============

The stream ports stand exactly level with their slice's pins, whose order is
frozen (budget notes, Pin order): ``in<N>_tdata`` in bus order from 23.05 um
to 113.77 um above the slice's south edge, then ``tlast``, ``tvalid``,
``tready`` and ``tuser``. The front end should bring each module link group
to its own slice's rows. The place of every pin, as edge, layer and offset
from the die's south or west edge, is listed in ``spu_top_pins.csv``, and the
slice's in ``spu_slice_pins.csv``, which ``make handoff`` holds to the slice's
committed pin order. Port functions and widths are in the interface notes.

Power
-----

The block has one supply, VDD at 0.7 V, and VSS. Both are pins on M9 only,
19 straps each, 1.6 um wide (2.4 um over the SRAM bands), on a 10 um pitch,
running the die's full height. The chip's bumps must land on them in the
pattern that the static drop was computed for:

- a 16 um pad every 50 um for each rail, in four columns at x = 19.5, 69.5,
  119.5 and 169.5 um;
- up each column VDD from y = 25 um and VSS from y = 50 um, alternating every
  25 um, so 48 VDD pads and 44 VSS pads.

With this pattern the static drop of the top is 1.13% of the supply, and
1.43% with the slice's own 0.30% added, against 3% (runs ``top_signoff_5``,
``flat_checks_3``). A sparser pattern must be checked again.

The sign-off's power at TT over the sustained run's activity, which moves 24
stubs per crossing through every slice, is 156.6 mW, SRAMs at 3 mW each
included. That is 224 mA on each rail at 0.7 V (run ``top_signoff_5``).

Clock
-----

``clk`` (1.12 GHz, period 892.8 ps) enters at the west edge at mid-height.
The block's tree runs from that pin to every flop and SRAM of both levels.
The chip must balance the front end and the output serializers to the same
root, taking the block's insertion delay from the pin:

======  ===============  ===============  ===============  ==========
corner  mean at the      earliest sink    latest sink      skew
        registers
======  ===============  ===============  ===============  ==========
SS      430.4 ps         435.2 ps         476.6 ps         41.3 ps
TT      306.4 ps
FF      236.7 ps         242.4 ps         277.3 ps         34.9 ps
======  ===============  ===============  ===============  ==========

The mean is the sign-off's mean arrival at the top's registers, the slices
taken through their timing views (run ``top_signoff_5``). The earliest and
latest sinks and the skew come from flat timing over every flop and SRAM
clock pin of both levels (run ``flat_checks_3``). The limits are 600 ps of
insertion and 100 ps of skew across the hierarchy.

The earliest and latest sinks in the table are late arrivals of the rising
edge, with the 5% late derate on every sink alike, and the skew is the latest
less the earliest. The 100 ps limit is held to this figure, because skew is the
difference between the times at which one clock edge reaches two sinks, and
only a figure that times every sink the same way measures that. The clock
report (``make clock-report``) also prints an arrival window with OCV
derates, 103.8 ps at SS in run ``release_2``: the latest late arrival less
the earliest early arrival. It is not a skew and has no limit. It puts the
early derate on one sink and the late derate on another over their whole
insertion, the trunk that every sink shares included, and it holds the gap
between a single pin's own early and late arrival. The derates between two
registers are judged in flat timing instead, whose setup and hold checks
derate the launch and capture clocks and remove the pessimism of their
common path.

``pclk`` (100 MHz) enters on the north edge and is asynchronous to ``clk``.
In scan shift both clocks run at 10 ns, in phase, from one tester clock.

Resets
------

Both resets are active low and are synchronized inside the block, so the chip
may assert and release them at any time:

=============  ====================  ==============================================
reset          minimum length        clears
=============  ====================  ==============================================
``rst_n``      8 ``clk`` cycles      slices, timebase, sequencer, links, register
                                     storage and the core half of the APB bridge
``presetn``    4 ``pclk`` cycles     the APB half of the bridge only
=============  ====================  ==============================================

``in<N>_tready`` stays low during the core reset and for 4 cycles after it,
from the third ``clk`` edge after the first that samples ``rst_n`` low to the
sixth after the first that samples it high (interface, Stream ready and
reset).
After a core reset every APB transfer waits, with ``apb_pready`` low, until
the bridge's core half has armed, 65 ``clk`` edges after the first edge that
samples ``rst_n`` high, and the APB half has seen it, up to three ``pclk``
cycles later. Only an access whose request was raised before the APB half
saw the reset, up to three ``pclk`` cycles after the reset reached the core
half, ends with ``apb_pslverr`` and changes nothing. The specification
(Resets) gives each reset alone and both together.

Registers
---------

The APB register map (identifier, read latency, status, routing table,
windows, error and missing-crossing counters, and from 1.1 the link enable)
is in the interface notes, Registers. After the core reset the read latency
is 8 slots, link n takes bank n and, in 1.1, every link is enabled. Windows must be written before the first crossing that they are to
serve, since each slice takes them at a hand-over: a write that lands by
edge H - 2 serves hand-over H (specification, Configuration timing).

Scan
----

The block has 36 scan chains between ``scan_in[35:0]`` and
``scan_out[35:0]`` on the north edge. Chains 0 to 31 run through the slices,
four a slice, and 32 to 35 through the top's own flops (chain 35 holds the
``pclk`` flops). Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` at
1; in functional operation both must be held at 0. The kit's scan flop has
only an inverted output, so data inverts at every scan flop of a chain. The
order of every chain is in ``spu_slice_scan_chains.txt`` and
``spu_top_scan_chains.txt``. Every chain was shifted through in simulation
on the routed netlists (``make scan-sim-slice scan-sim-top``, run
``flat_checks_3``). No ATPG patterns are delivered.

Timing views and corners
------------------------

Sign-off closed both levels at three corners of the kit, with 5% OCV derate
and 25 ps of setup and 8 ps of hold uncertainty:

======  ======================  ==========================================
corner  use                     views
======  ======================  ==========================================
SS      setup, 0.63 V, 100 C    ``spu_slice_ss.lib``, ``spu_top_ss.lib``
TT      power, 0.7 V            ``spu_slice_tt.lib``, ``spu_top_tt.lib``
FF      hold                    ``spu_slice_ff.lib``, ``spu_top_ff.lib``
======  ======================  ==========================================

Each timing model was written in a session with its corner alone, from the
sign-off run's extracted parasitics of that corner, and was held to the
sign-off timer's own timing of the netlist at its ports. The constraints are
delivered as plain SDC, one file for each mode and corner
(``spu_top_func_ss.sdc`` and so on, and the slice's), each of which reads
alone in a clean timer session with the netlist, Liberty and SPEF of its
corner and gives the sign-off slack. The port budgets in them count from the
mean clock arrival at the registers, as a ``set_input_delay`` or
``set_output_delay`` against ``clk`` with a ``-reference_pin`` on the clock
pin of the register nearest that mean. That register can differ between
corners, as it does in sign-off, which is why each corner has its own file.
An integration flow that wants one file per mode can take the SS one; its
port slack then differs from sign-off by a few ps at the other corners.

Slice budget set
----------------

The slice was closed to one budget set that holds in all eight positions and
both orientations. It is derived in the budget notes and was revised once
from flat timing, which changed no value. In ``func`` mode (892.8 ps), against
the mean clock arrival at the slice's registers:

========================================  =========  ============  ========
ports                                     direction  max (ps)      min (ps)
========================================  =========  ============  ========
``in_tdata in_tvalid in_tlast in_tuser``  in         460           0
``in_tready``                             out        460           0
``rst_n rd_valid rd_addr``                in         300           0
``cfg_window``                            in         400           0
``rd_data rd_slot_valid``                 out        400           0
``crossing_done crossing_number``         out        400           0
``status_valid status_flags``             out        400           0
``scan_en test_mode scan_in``             in         357.12        0
``scan_out``                              out        357.12        0
========================================  =========  ============  ========

In ``shift`` mode (10 ns), against the same reference:

========================================  =========  ============  ========
ports                                     direction  max (ps)      min (ps)
========================================  =========  ============  ========
every input but ``clk``                   in         4000          0
every output                              out        4000          0
========================================  =========  ============  ========

In both modes every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output drives 10 fF. ``constraints/spu_slice_func.sdc`` and
``spu_slice_shift.sdc`` state the set, and the hand-off's plain copies spell
it out. Flat timing over both
levels in all eight positions, at SS and FF in both modes, has no negative
slack on any path across a slice's boundary (run ``flat_checks_3``).

Hand-off files
--------------

``make signoff`` and then ``make handoff`` write the hand-off into
``build/handoff``, with a manifest of every file and its checksum:

=============================================  ==================================================
file                                           contents
=============================================  ==================================================
``spu_top.gds``, ``spu_slice.gds``             layouts; the top's holds the slices
``spu_top.lef``, ``spu_slice.lef``             abstracts: pins, obstructions by layer, supplies
``spu_*_{ss,tt,ff}.lib``                       timing models at each corner
``spu_top.v``, ``spu_slice.v``                 final netlists, fill and taps left out
``spu_*_{ss,tt,ff}.spef``                      the sign-off runs' parasitics by corner
``spu_*_{func,shift}_{ss,tt,ff}.sdc``          constraints by mode and corner, plain SDC
``spu_*_scan_chains.txt``                      the order of every scan chain
``spu_*_pins.csv``                             every signal pin's edge, layer and offset
``checks/*.rpt``                               the read-back checks of the views above
=============================================  ==================================================

Release 1.1 views
-----------------

Release 1.1 adds the link enable to the top (specification, Link enable). It
was made as an ECO on the routed 1.0 top, so the block keeps its outline, its
pins and its slices, and only the top's own logic and wiring changed.
``make handoff`` writes the 1.1 views into ``build/handoff/1.1``, with a
manifest of their own, after the 1.0 views in ``build/handoff``. The folder
holds the same file names as 1.0's and reads the same way.

Software sees one new register, LINK_ENABLE at 0x010 (interface notes,
Registers). It resets to 0xFF, so software that never writes it sees the links
of 1.0. The chip must take these files again:

===============================================  =============================================
file                                             change from 1.0
===============================================  =============================================
``spu_top.v``                                    the new register, one sampled enable flop in
                                                 each link and their gates
``spu_top_{ss,tt,ff}.lib``                       written again from the ECO's sign-off
                                                 parasitics; same ports and arcs, with the
                                                 figures of the changed logic
``spu_top_{ss,tt,ff}.spef``                      the ECO's own extraction
``spu_top_{func,shift}_{ss,tt,ff}.sdc``          the same constraints, written again on the
                                                 ECO's layout; the budgets count from the
                                                 register that the ECO's sign-off took at each
                                                 mode and corner
``spu_top_scan_chains.txt``                      the 16 new flops are on the top's ``clk``
                                                 chains, which are longer and in another order
``spu_top.gds``                                  the ECO's layout, with the slices merged
===============================================  =============================================

These did not change, and ``make handoff`` fails if they do:

- The outline (188.514 x 585.36 um) and every pin, supplies included. The
  1.1 abstract (``spu_top.lef``) is compared with 1.0's pin by pin (name,
  direction, layer, shape and place), and the 1.1 pin list is held to 1.0's.
  The chip's routing to the block and its bump pattern stand as they are.
- The slice's views. The 17 ``spu_slice*`` files in ``build/handoff/1.1``
  are copies of 1.0's, each checked against the 1.0 manifest, so a chip that
  holds the 1.0 slice views needs none of them again.
- The scan ports, and with them the 36 chains. Only the order within the
  top's own ``clk`` chains changed.

Release 1.2 views
-----------------

The figures of this section come from run ``release_4``, which built the 1.2
views of commit 32a9c3b.

Release 1.2 puts spare cells into both levels and, with them, makes one
change to the top in metal and vias alone (specification, Link status):
STATUS[15:8] shows each link's sampled enable while the timebase is aligned,
and ID reads 0x5350_0012, whose low byte names the release. ``make handoff``
writes the 1.2 views of both levels into ``build/handoff/1.2``, with a
manifest of their own, after the 1.0 and 1.1 views. The folder holds the
same file names as 1.0's, and two spare maps.

Software sees the new STATUS bits and the new ID (interface notes,
Registers). After a reset STATUS[15:8] reads 0 until the timebase aligns.
To stop link n, software clears bit n of LINK_ENABLE and polls STATUS until
bit 8+n reads 0: the link has then sent its last crossing whole.

Spare cells
~~~~~~~~~~~

Every cluster holds one each of INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1,
AND2x2, OR2x2, AOI21x1, OAI21x1 and AO22x1 (RVT), with a tie-high and a
tie-low cell that hold the gates' inputs. A cluster also holds an SDFHx1
where an ungated flop stands within 4 um; its clock pin is on that flop's
clock net, its D, SI and SE are tied low, and it is on no scan chain. Outputs
are open. Every instance name starts with ``spare_``.

=================  ==========================  ===============================
level              clusters                    where
=================  ==========================  ===============================
``spu_slice``      36, 21 with a flop;         a 13.5 um grid over the rows,
                   489 cells, 2.13%            clear of the SRAMs
``spu_top``        45, 10 with a flop;         a 37.26 um grid down the spine
                   595 cells, 2.35%            and along the three channels,
                                               12.42 um over the register
                                               block, the links and the
                                               crossbar; none over a slice
=================  ==========================  ===============================

A metal-only change maps each new gate onto the nearest free spare of its
function, moves the spare's inputs from its tie cells to the logic and routes
the changed nets again; no cell is added, removed or moved, and the fill stays.
``spu_top_spares.tsv`` and ``spu_slice_spares.tsv`` list every spare with its
type, place, cluster and state (free or used); for a spare flop also its clock
net, its neighbour and its clock arrival at SS and FF. ECO 2 used 31 spare
gates at the top, and 5 of the top's spare tie cells now hold inputs of those
gates or of the logic, so the top's map lists 36 spares as used; every spare
of the slice is free (run ``release_4``). ``make spare-coverage`` counts how
many gates of an earlier ECO the mix would have served (91 of ECO 1's 308
within 30 um; most of the rest are of functions outside the mix, which a
metal-only change builds from two or three spares).

What changed
~~~~~~~~~~~~

The chip must take these files again:

===============================================  =============================================
file                                             change from 1.1
===============================================  =============================================
``spu_slice.gds``, ``spu_slice.v``               the spare cells and their tie and clock wires
``spu_slice_{ss,tt,ff}.lib``                     written again; same pins and arcs as 1.0's;
                                                 setup and hold of ``cfg_window`` move by up to
                                                 3.8 ps at SS, 2.5 at TT and 1.8 at FF, clock
                                                 to output by up to 2.2 ps, and the clock tree
                                                 path by 0.35 ps at most (``checks/liberty.rpt``)
``spu_slice_{ss,tt,ff}.spef``,                   the spare slice's own extraction and
``spu_slice_{func,shift}_{ss,tt,ff}.sdc``        constraints
``spu_top.gds``, ``spu_top.v``                   the spares of the top, and ECO 2's wiring;
                                                 only metal and via layers differ from the
                                                 spare top's GDS (``checks/layers.rpt``)
``spu_top_{ss,tt,ff}.lib``, ``.spef``, ``.sdc``  written again on ECO 2's layout
===============================================  =============================================

These did not change, and ``make handoff`` fails if they do: both abstracts
(the slice's compared with 1.0's and the top's with 1.1's, pin by pin), both
pin lists, the outline, the scan ports and every chain's order (the slice's
from 1.0, the top's from 1.1).

Release 1.3 views
-----------------

Release 1.3 takes power out of both levels and keeps 1.2's function (ID aside),
pins, outlines, slice positions and port timing. The slice is the 1.2 slice
with the 1.3 clock gates put in as an ECO, every port path kept; the top is
the 1.2 block's layout changed in metal, with the 1.3 slice in its slots. Its
figures come from release run ``release_7`` of commit c0793d7, its sign-off,
own checks and ``make handoff``.
``make handoff`` writes the 1.3 views into ``build/handoff/1.3`` with the same
file names as 1.2's and the spare maps of both levels.

Power at TT on the sustained workload, as the sign-off counts it, each SRAM
with the specification's 3 mW and its model's clock-pin energy:

====================================  ============  ============
class, mW                             1.2           1.3
====================================  ============  ============
slice: SRAMs (two)                    12.31         8.33
slice: clock tree buffers             1.75          1.54
slice: clock gates                    0.05          0.07
slice: flop clock pins                2.97          2.22
slice: rest of the flops              0.47          0.51
slice: logic                          1.39          1.42
slice: leakage                        0.02          0.02
slice, total                          18.98         14.11
top's own cells                       5.12          5.12
block, eight slices and the top       156.98        117.98
====================================  ============  ============

The chip's power grid and bumps need no change: the block draws less, and the
summed static drop falls from 1.44% to 1.15% (VSS).

Software sees one change: ID reads 0x5350_0013. STATUS, LINK_ENABLE and every
other register read as in 1.2.

What a chip must redo to take 1.3 in place of 1.2:

- Nothing in the block's timing: the abstracts are equal to 1.2's pin by
  pin, the mean clock arrival at the block's registers is 1.2's at SS, TT
  and FF, and ``checks/liberty.rpt`` holds every port arc of the block
  within 0.77 ps of 1.2's at the three corners. Every difference is listed in
  ``checks/liberty_spu_top_*.txt``.
- Take the slice's chain order file with its new names
  (``spu_slice_scan_chains.txt``): every flop keeps its chain and its place
  in it, and the 730 queue flops carry the 1.3 names
  (``u_deskew.g_queue[E].data[B]`` for ``u_deskew.queue_data[E][B]``).
  The top's order is 1.2's.
- Take the new netlists, parasitics, constraints and GDS of both levels.

Nothing else changes: the outline, every pin and its shape, the supplies and
the slices' positions.

Release 1.4 views
-----------------

Release 1.4 is a compact derivative of 1.3. It keeps 1.3's function, but
for ID and two repairs (release notes 1.4, Repairs), and every port's name,
width and direction and every pin's edge, and both levels were laid out
afresh from the 1.4 RTL in at least 15% less area. It does not go into a chip in place of 1.3: the outline, every pin
position, the port timing, the scan chain order and the joins to the power
grid are new. ``make handoff-14`` writes its views into ``build/handoff/1.4``
with the same file names as 1.3's, the spare maps of both levels, and under
``checks/`` the comparisons of each view with 1.3's. The figures of this
section come from hand-off run ``handoff_14_4``, which read the sign-off
runs ``cp_slice_signoff_3`` and ``cp_top_signoff_1`` (both SIGNOFF PASS) on
the layouts before the repairs, and from the power breakdown of those runs,
``handoff_14_6``. The repaired layouts have their own figures in the release
notes 1.4, and their views come from release run ``release_9``, which lists
every pin of both levels as moved.

Software sees one change: ID reads 0x5350_0014. At the ports, a crossing
that no crossing follows is sent whole at any read latency, with the stubs
that 28 cycles of correlation give, and ``in<N>_tready`` falls one edge
earlier in a core reset (interface, Stream ready and reset).

Outline
~~~~~~~

=====================  ========================  ========================
                       1.3                       1.4
=====================  ========================  ========================
block                  188.514 x 585.36 um       178.578 x 521.64 um
                       (110,349 um2)             (93,153 um2)
slice                  70.20 x 138.24 um         65.232 x 126.36 um
                       (9,704 um2)               (8,243 um2)
channels between rows  10.80 um                  5.40 um
spine                  40.01 um                  40.01 um
=====================  ========================  ========================

The block is placed in R0 with its long side north to south, as 1.3's, and
its abstract obstructs M1 to M9 over the whole die. The slices stand in the
same order and orientation as in 1.3, at these origins (lower left corner of
the placed slice, in um from the block's):

=============================  ==========  ==================================
slices                         x           y
=============================  ==========  ==================================
``u_slice0`` to ``u_slice3``   4.05        0, 131.76, 263.52, 395.28 (R0)
``u_slice4`` to ``u_slice7``   109.296     0, 131.76, 263.52, 395.28 (MY)
=============================  ==========  ==================================

The slice height and one channel make 131.76 um, exactly 61 rows of the
2.16 um grid. The derivation is in the specification (Sizes).

Pins
~~~~

Every pin stays on the edge and layer that the table in Pins gives, and
every position is new. ``spu_top_pins.csv`` and ``spu_slice_pins.csv`` give
the edge, layer and offset of every signal pin of 1.4, and
``checks/abstract_spu_top.txt`` and ``checks/abstract_spu_slice.txt`` give
the shapes of every pin at 1.4 and at 1.3. Of the block's 1,321 pins, 1,320
moved (``out3_tdata[4]`` did not), and all 217 of the slice's.

The slice's pin order is derived again for the 126.36 um height and held to
``flow/spu_slice_compact/pin_order.csv``: ``in_tdata`` in bus order from
12.97 um to 97.64 um above the slice's south edge (1.3: 23.05 to 113.77 um),
then ``tlast``, ``tvalid``, ``tready`` and ``tuser``. At the block, each
stream port stands level with its slice's pin, so ``in<N>_tdata[0]`` is at
12.97, 144.73, 276.49 and 408.25 um above the block's south edge for slices
0 to 3 on the west edge, and for slices 4 to 7 on the east edge. ``clk`` enters the west
edge at 260.84 um (1.3: 292.67 um).

Clock
~~~~~

The mean clock arrival at the block's registers, from the sign-off reports,
with the slices taken through their timing views:

======  =============  =============  ==============  ==============
corner  ``clk``, 1.3   ``clk``, 1.4   ``pclk``, 1.3   ``pclk``, 1.4
======  =============  =============  ==============  ==============
SS      432.7 ps       422.7 ps       255.5 ps        258.9 ps
TT      308.3 ps       299.5 ps       180.7 ps        182.0 ps
FF      238.4 ps       230.3 ps       138.4 ps        138.6 ps
======  =============  =============  ==============  ==============

The 1.3 figures are those of ``spu_top_lp`` in run ``release_7`` and the
1.4 figures those of ``cp_top_signoff_1``. The ``clk`` registers see the
edge 8 to 10 ps earlier than in 1.3, and the ``pclk`` registers up to
3.4 ps later. The chip must balance the front end and the output
serializers to the 1.4 figures. Flat timing over both levels gives an
insertion of 478.4 ps and a skew of 44.9 ps at SS (run ``compact_checks_4``),
against the limits of 600 and 100 ps.

Power
~~~~~

Power at TT on the sustained workload, as the sign-off counts it, each SRAM
with the specification's 3 mW and its model's clock-pin energy, split by
class with ``scripts/power_breakdown.py`` from each sign-off run:

====================================  ============  ============
class, mW                             1.3           1.4
====================================  ============  ============
slice: SRAMs (two)                    8.33          8.33
slice: clock tree buffers             1.54          1.36
slice: clock gates                    0.07          0.07
slice: flop clock pins                2.22          2.05
slice: rest of the flops              0.51          0.53
slice: logic                          1.42          1.34
slice: leakage                        0.02          0.02
slice, total                          14.11         13.70
top's own cells                       5.12          5.06
block, eight slices and the top       117.98        114.70
====================================  ============  ============

The 1.3 figures come from the same breakdown of the ``release_7`` runs
``spu_slice_lp`` and ``spu_top_lp``. The slice's clock tree has 381 buffers
where 1.3's has 452, and draws 0.17 mW less; its flops' clock pins draw
0.17 mW less. The SRAMs, which the specification's 3 mW an SRAM sets, are
unchanged. The block draws 164 mA on each rail at 0.7 V.

Power grid
~~~~~~~~~~

The supplies are pins on M9 only, as at 1.3: 18 straps a rail (1.3: 19),
1.6 um wide and 2.4 um over the SRAM bands, on a 10 um pitch, from 1.7 um to
513.3 um above the south edge. The bump pattern for which the static drop
was computed is new:

- a 16 um pad every 50 um for each rail, in four columns at x = 14.289,
  64.289, 114.289 and 164.289 um (1.3: 19.5, 69.5, 119.5 and 169.5 um);
- up each column VDD from y = 25 um and VSS from y = 50 um, alternating every
  25 um, so 40 VDD pads and 40 VSS pads (1.3: 48 and 44).

With this pattern the static drop of the top is 0.95% of the supply
(run ``cp_top_signoff_1``; 1.3: 0.85%), and 1.23% with the slice's own
0.28% added (runs ``cp_slice_signoff_3`` and ``compact_checks_4``), against
3%. Each pad carries more current than in 1.3, so a sparser pattern must be
checked again.

What a chip must redo
~~~~~~~~~~~~~~~~~~~~~

A chip that holds 1.3 takes every file of ``build/handoff/1.4`` and redoes
the following:

- Abstract. The block's outline is 178.578 x 521.64 um. Pin names,
  directions and uses are 1.3's, which ``make handoff-14`` holds pin by pin
  (``checks/abstracts.rpt``).
- Pin positions. Every pin but one moved, so the routing to the block and
  the front end's module link groups follow the new rows.
- Port timing. The timing models, SDC, SPEF and netlists are new. The
  models have 1.3's pins and arcs, and every table of them differs from
  1.3's, each listed in ``checks/liberty_spu_top_{ss,tt,ff}.txt`` and
  ``checks/liberty_spu_slice_{ss,tt,ff}.txt``. At SS the
  largest change of a setup, hold or clock-to-output table is 282.8 ps on
  the APB inputs (``apb_pwdata[21]`` setup from ``pclk``), 131.6 ps on the
  links, 190.3 ps on the scan outputs and 61.5 ps on the streams, each at a
  corner of its table. The clock arrival above moves with them.
- Chain order. Every chain was stitched again for the new rows. The scan
  ports, the 36 chains, their clocks and the slice's chain lengths stay,
  the top's own ``clk`` chains hold 1,003 to 1,004 flops (1.3: 1,002 to
  1,006), and the order within every chain is new (``checks/chains.rpt``).
  Scan patterns must be generated again.
- Power grid joins. The bumps land on the new columns and rows above, 40 a
  rail.

Caveats
-------

- The SRAM (``fakeram_256x64``) has a typical timing view only, and every
  figure that rests on it is an estimate. In release 1.4 its delay arcs and
  its setup and hold checks carry a 10% derate at every corner. In releases
  1.0 to 1.3 only its delay arcs carry the derate, and its 50 ps setup and
  hold checks are used unchanged at SS and FF.
- The sign-off command ran its DRC deck on a sample of windows: 36 of the
  slice's 112 and 225 of the top's 1,121. Two more draws on the slice and one
  on the top passed too, so at most 108 and 450 windows have been checked
  (run ``drc_samples``). The router reports no violation over either whole
  die. The rest of the die is unchecked by the deck.
- The power of the SRAMs is the 3 mW each that the specification assumes, not
  a characterized figure.
- The three SPEF files of each level are one extraction, written once for
  each corner, because the kit's extraction rules have a single corner. The
  corners differ in their cell delays only.
- ``rd_data`` of a slice between reads is not observed by any test at the
  block's ports (verification notes).
