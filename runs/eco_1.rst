ECO 1 on the routed 1.0 top
===========================

ECO 1 adds LINK_ENABLE and a sampled enable in each output link (release
1.1). It runs as five stages on the top's 1.0 database as ``make`` rebuilds
it (``build/spu_top/8_final.odb``, the layout of ``release_2``), all at 4
threads: synthesis of the patched RTL, a target netlist, the edit, the repair
and the fill. The stage layout of this record is the one that
``eco_signoff_2`` signed off. Its final DEF is the same, byte for byte, when
the stages run again from an empty folder.

How the change is made
----------------------

- Synthesis of the patched RTL gives 11,811 cells against 1.0's 11,695 (the
  sign-off's count; 16 new flops among them).
- The router's netlist update pairs registers, blocks and ports by name and
  brings in only the gates that the routed database lacks. Fed the plain
  synthesis, it turned all 3,078 scan flops back into plain flops and removed
  the hold buffers of the chains (about 1,600 buffers). The target stage
  therefore gives every 1.0 flop its 1.0 master and its place in its 1.0
  chain, and stitches each new flop after the flop that it joins.
- The update then found 111 register, block and port inputs with another
  signal, brought in 308 cells and removed 257, and gave 952 nets other pins.
  It reuses some 1.0 gates of the read-back multiplexer for smaller functions
  and ties their spare inputs, which accounts for 24 of the new cells (tie
  cells).
- Clock leaves, named per flop and checked by tracing each leaf to the clock
  port: the eight sampled enables join the leaf of their link's ``tvalid``
  (``clknet_leaf_43_clock_trunk_centre_clk``, no gate above it), and the
  eight LINK_ENABLE bits join the leaves of ROUTE bits 0, 3, ..., 21 under
  ``u_apb_regs.u_settings_gate.u_icg``, whose enable now holds the new write.
- Placement: every 1.0 cell is locked, each new gate starts at the median of
  its nets' boxes and each new flop on the flop that it joins, and the
  legalizer moves new cells by at most 2.1 um. No 1.0 cell moves.
- Routing is incremental, on M2 to M7, after the update and again after the
  repair; the repair holds every 1.0 cell and every net that no new cell
  touches.

Trials while the stages were written
------------------------------------

Each trial ran the edit and repair stages from the same 1.0 database.

==========================================  ============  ==========  ===============
placement of the new gates                  setup before  buffers     setup after
                                            repair        added       repair (flow)
==========================================  ============  ==========  ===============
where the netlist update put them           -454.5 ps     277         -12.8 ps
on the registers that they feed             -585.1 ps     463         +11.4 ps
at the median of their nets' boxes          -528.4 ps     175         -4.0 ps
the same, repair aimed at 25 ps             -528.4 ps     175         +9.6 ps
==========================================  ============  ==========  ===============

The first placement left the new AND gate of each link's ``missing`` halfway
up the spine, between LINK_ENABLE and the link, with buffers on both sides.
Placing gates on their registers fixed the links but stretched the inputs of
the new read-back multiplexer, whose window and counter bits lie spread over
the register block (463 buffers, most on those bits). The median keeps both
short.

Size of the change
------------------

The goals were set from the netlist update's count on the patched synthesis,
before the first run of the scripted stages: about twice its 308 cells and
952 nets for added cells and rerouted nets, since repair buffers and their
nets come on top, its 257 removed cells with some room, and no 1.0 cell moved
or resized. Figures from the sign-off's frozen check (``eco_signoff_2``):

=============================  =============  ===========
figure                         goal           ECO 1
=============================  =============  ===========
cells added                    at most 600    491
cells removed                  at most 300    257
cells moved                    0              0
cells resized                  0              0
nets rerouted                  at most 2,000  1,435
=============================  =============  ===========

The 491 cells are 308 from the netlist update (16 flops, 24 tie cells, 268
gates), 175 repair buffers and 8 hold buffers. The 257 removed cells are the
old gates of the changed cones and the buffers of nets that they no longer
drive; they and the 16 new flops are the exceptions of the frozen table
(``signoff/spu_top_eco1.frozen.toml``, written by ``make eco-frozen``).
Ports, pins, pin order, outline and every other placed cell are unchanged.

Routing
-------

The router rerouted 1,435 nets: the 952 whose pins the update changed, the
nets of the repair buffers and the neighbours whose wires it had to move.
Each detailed route ended with no violation. In the edit stage it continued
323 nets from the parts of their wires that incremental global routing had
kept, and 349 in the repair stage. The wire grew from 332,514 um to
341,643 um (+2.7%), most of it in the LINK_ENABLE nets that run from the
register block to the links and in the read-back multiplexer's inputs. The
sign-off DRC deck ran on its sample of 225 windows and passed.

Timing
------

=============================  ==============  ==============
figure                         1.0 top         ECO 1
                               (release_2)     (eco_signoff_2)
=============================  ==============  ==============
setup slack, func SS           +59.2 ps        +12.2 ps
hold slack, func FF            +12.7 ps        +12.7 ps
hold slack, shift FF           +12.7 ps        +12.7 ps
cell area                      3,104.2 um2     3,126.9 um2
=============================  ==============  ==============

The worst setup path is new: ``u_apb_regs.link_enable[1]`` to the enable of
``u_link1``'s data gate. LINK_ENABLE sits behind the settings gate, whose
leaves are clocked about 170 ps after the links' data gates, and its net runs
the length of the spine to the link, where the clock gate wants 56 ps of
setup. The flow's repair reached +9.6 ps with the layout tool's own
extraction; the sign-off reads +12.2 ps. Hold is unchanged.

Equivalence
-----------

``make eco-equivalence`` proves the ECO's final netlist equal to the patched
RTL in functional mode (``scan_en`` at 0, scan outputs left out), with the
slices compared at their pins: the check ended EQUIVALENT in 5 s. The
sign-off's own ``equiv`` (against the patched synthesis) and ``rtl`` checks
passed as well.

Time
----

=================================================  ==============  ==============
stages                                             full top        ECO 1
=================================================  ==============  ==============
synthesis                                          2.0 s           2.7 s
layout (floorplan to fill, or target to fill)      78 s            25 s
GDS merge                                          48 s            48 s
=================================================  ==============  ==============

The ECO's layout takes a third of a full top rebuild. The picture
``doc/images/spu_top_eco1_south.png`` (``make eco-picture``) shows the spine's
south end with the 491 new cells and their wires highlighted. Both are short next to
the sign-off run (about 30 minutes at 8 jobs).

Unchecked: the DRC deck ran on a sample of windows, as for 1.0.
