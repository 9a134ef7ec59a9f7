Slice budgets and outline
=========================

The slice is hardened once and placed eight times, four in R0 in the west
column and four mirrored (MY) in the east column. Its stream pins always face
the port buffers in the outer strip and its other pins always face the spine,
so one set of port budgets serves every position and both orientations. This
note derives that set and the slice outline. We revise the budgets once, from
flat timing.

Port budgets
------------

Every slice port except the clock, the reset and the scan ports is registered
on the slice side. The budgets count from the mean clock arrival at the
registers, as the top's budgets do, so the clock insertion delay is not charged
to them. The slice side of each budget is the period (892.8 ps) less the
uncertainty (25 ps) and the outside delay.

The outside delay of each group is the sum of the terms below, in ps at SS.
Clock-to-output (110) and setup (32) are those of the kit's scan flops in the
placed slice. Wires with repeaters are taken at about 1 ps per um. The skew
term is the 100 ps limit across the hierarchy, since the top's registers are
balanced to the slices' internal registers and not to the slice clock pin.

========================================  =========  ======  ====  ====  ====  ======  =====  ===
ports                                     direction  source  wire  flop  skew  margin  max    min
========================================  =========  ======  ====  ====  ====  ======  =====  ===
``in_tdata in_tvalid in_tlast in_tuser``  in         400     35    0     0     25      460    0
``in_tready``                             out        400     35    0     0     25      460    0
``rst_n rd_valid rd_addr``                in         0       85    110   100   5       300    0
``cfg_window``                            in         0       150   110   100   40      400    0
``rd_data rd_slot_valid``                 out        0       85    32    100   183     400    0
``crossing_done crossing_number``         out        0       85    32    100   183     400    0
``status_valid status_flags``             out        0       150   32    100   118     400    0
``scan_en test_mode scan_in``             in                                           357.1  0
``scan_out``                              out                                          357.1  0
========================================  =========  ======  ====  ====  ====  ======  =====  ===

- The stream budgets start from the top's own 400 ps and add the port buffer
  in the 4 um strip and its wire to the slice edge (35 ps).
- The row stage sits in the spine at each row, at most 20 um across and 65 um
  along the slice's spine edge from any slice pin, so 85 um of wire in both
  columns. The register storage that drives the windows and counts the drop
  flags may serve two rows, so we allow 150 um.
- Outputs keep a large margin because they leave a port register on the slice
  side, which needs about 170 ps of the 468 ps left to it.
- Scan and test ports take 40% of the period, as every top port other than the
  streams, links and APB does. In shift mode every port takes 40% of 10 ns
  (4000 ps), and every minimum is 0.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF, in both modes.

Outline
-------

The outline is set from the scan netlist, so that standard cells and SRAMs
fill 54% of the core once the slice is routed. Repair, hold buffers and the
clock tree grow the scan netlist's cell area by 8 to 24% before routing; we
take 12%.

    core area = (scan cell area x 1.12 + SRAM area) / 0.54

The core is twice as tall as it is wide, rounded up to whole sites
(0.054 um) and rows (0.27 um), with a 1.08 um margin (four rows) to the die
edge for the pins. The outline follows the netlist until the RTL is frozen.
With the frozen netlist (18,375 cells after synthesis, 12 candidates), in run
``slice_signoff_7``:

===========================  =========================================
quantity                     value
===========================  =========================================
standard cells after scan    3,205.7 um2
SRAMs (2 x 16.72 x 42.0 um)  1,404.5 um2
core area needed             9,259 um2
core                         68.04 x 136.08 um (1,260 sites, 504 rows)
die                          70.20 x 138.24 um
utilization after placement  51.2%
utilization after routing    54.7% (sign-off, taps included)
===========================  =========================================

The growth from the scan netlist to routing came out at 13%, against the 12%
taken, so the routed figure lands 0.7 points over the 54% target.

This outline is now frozen. The floorplan builds the core of 1,260 sites by
504 rows as a fixed figure, and computes the area that the scan netlist needs
only to compare it: it stops if the need exceeds the 9,258.9 um2 of the frozen
core. The frozen netlist needs 9,249.8 um2, so an RTL change that adds more
than about 4 um2 of scan cells (about 0.1%) calls for a new outline, and with
it new views and a new top floorplan.

Pin order
---------

The slice's pins are frozen with its outline. The pin order is a list of
every signal pin with its edge (R0), layer and offset from the slice's south
edge. It is generated by ``scripts/pin_order.py`` from a short table of port
groups (``flow/spu_slice/pin_groups.csv``) into ``flow/spu_slice/pin_order.csv``,
which the slice floorplan places from and the top floorplan reads to put each
stream port level with its slice pin. Every pin is on M4, on an M4 track, at
least two tracks from its neighbours and clear of the 4.32 um corner keep-outs.

=====================================  ====  ==================  ==========
group, in bus order from south         edge  offsets (um)        pitch (um)
=====================================  ====  ==================  ==========
``in_tdata[0..63]``                    west  23.05 to 113.77     1.44
``in_tlast``, ``in_tvalid``,           west  116.17 to 123.37    0.48
``in_tready``, ``in_tuser[0..11]``
``scan_in[0]``, ``scan_out[0]``        east  4.57, 5.05
``rd_data[0..63]``                     east  27.37 to 66.68      0.624
``rd_slot_valid``                      east  67.69
``clk``                                east  69.13 (mid-height)
``rst_n``, ``scan_en``, ``test_mode``  east  70.57 to 71.53      0.48
``status_valid``, ``status_flags``     east  73.45 to 76.81      0.48
``scan_in[1]``, ``scan_out[1]``        east  78.73, 79.21
``scan_in[2]``, ``scan_out[2]``        east  103.69, 104.17
``cfg_window[0..27]``                  east  106.57 to 116.94    0.384
``rd_valid``, ``rd_addr[0..8]``        east  118.09 to 121.64    0.384
``crossing_done``,                     east  122.89 to 127.60    0.384
``crossing_number[0..11]``
``scan_in[3]``, ``scan_out[3]``        east  132.97, 133.45
=====================================  ====  ==================  ==========

The order follows the data flow. The stream word enters the outer edge spread
over the slice's height, level with the top's strip buffers. The read bus
leaves the spine edge between the read outputs of the two SRAMs (26 to 44 um
and 70 to 88 um), where the read register that selects between them sits,
and the row stage in the spine takes it in the same order. The read request,
the windows and the crossing number sit at the north end, beside the deskew
read address registers, the correlator's window registers and the ingress.
Scan chain k's two pins sit in or next to the quarter of the slice's height
that its flops fill. The mirrored slices keep the same offsets, because the
mirror is about the vertical axis.

The two SRAMs stand stacked against the spine (east) edge in R0, centred on
its height, so their pins face west into the logic. The stack starts on a
2.16 um grid, a multiple of the row height and of the M4 pitch, so that every
SRAM pin meets an M4 track. The SRAMs are 2.16 um apart, because a wire to
the lowest pin of the upper SRAM broke M4 spacing to the lower SRAM when they
abutted. Rows keep 2.16 um away from the SRAMs, and the SRAMs' own M5 straps
run at half the core pitch.

Scan
----

Every flop becomes the scan flop of the same drive and threshold before
placement. After global placement the flops are split by height into four
chains of equal length (``scan_in[3:0]`` to ``scan_out[3:0]``), each ordered
in a serpentine over 10.8 um columns. The scan flops drive QN only, so the
shifted data inverts at every stage. The chain order is written to
``build/spu_slice/scan_chains.txt`` for the shift simulation.

Revision from flat timing
-------------------------

The budget set was revised once, from the flat run over both levels with the
sign-off extractions of both (run record "Flat checks"). The worst slack of
the paths that cross the slice's boundary, over all eight positions, was:

=============  ===========  ============  ===========  ============
corner         setup in     setup out     hold in      hold out
=============  ===========  ============  ===========  ============
SS, func       140.0 ps     125.3 ps      75.2 ps      73.4 ps
FF, func       311.5 ps     318.9 ps      23.0 ps      43.8 ps
=============  ===========  ============  ===========  ============

The weakest positions are ``u_slice3`` and ``u_slice7`` (the north row) for
setup and ``u_slice4`` for hold. Every crossing path keeps at least 125 ps of
setup and 23 ps of hold margin, so the first set of budgets holds in all
eight positions and both orientations as derived. The revision therefore
changes no value: tightening the outputs by the margin seen would only move
slack from the top to the slice, which meets its own budgets with 27 ps to
spare. The set above is final, and later layouts are held to it.

Compact slice (1.4)
-------------------

The compact slice of release 1.4 stands in the same eight positions, with its
stream pins facing the strips and every other pin facing the spine, so one
budget set again serves all of them. Its first set is 1.3's, unchanged
(``signoff/spu_slice_compact.toml`` and the slice's functional SDC, which all
slices share). The terms behind it only shrink in the compact block: the
slice is 126.36 um tall instead of 138.24, so a row stage lies at most about
63 um along the spine edge from any slice pin, and the channels are 5.4 um,
so the register storage that serves two rows is closer too.

We revised the set once, from the flat run over both compact levels with the
compact slice's sign-off extraction and the compact top's (run
``cp_flat_1``, functional mode). The worst slack of the paths that cross the
slice's boundary, over all eight positions, was:

=============  ===========  ============  ===========  ============
corner         setup in     setup out     hold in      hold out
=============  ===========  ============  ===========  ============
SS, func       116.8 ps     143.8 ps      84.6 ps      77.1 ps
FF, func       306.2 ps     311.9 ps      29.5 ps      49.6 ps
=============  ===========  ============  ===========  ============

The weakest positions are ``u_slice3`` (the north row, in R0) for setup and
``u_slice4`` (the south row, mirrored) for hold, as in 1.0. Every crossing
path keeps at least 116.8 ps of setup and 29.5 ps of hold margin, in both
orientations, so the first set holds in all eight positions. The revision
changes no value, for the reason given at 1.0: a tighter output budget would
move slack from the top to the slice, which meets the set with 48.4 ps to
spare at SS. Both sets are therefore the table of "Port budgets" above.

================  ==================  ==================
ports             first set (1.3's)   revised set
================  ==================  ==================
stream in, out    460 ps              460 ps
row stage in      300 ps              300 ps
row stage out     400 ps              400 ps
windows in        400 ps              400 ps
status out        400 ps              400 ps
scan and test     40% of the period   40% of the period
================  ==================  ==================
