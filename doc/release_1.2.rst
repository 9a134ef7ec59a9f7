Arowana-SPU release 1.2
=======================

Release 1.2 puts spare cells into both levels of the block and proves them
with one small change at the top, made in metal and vias alone (ECO 2). The
block keeps its outline, pins, scan chains and every placed cell of 1.1. It
has three sign-off configurations of its own, each with the locked limits of
its level: ``spu_slice_spare`` (the 1.0 slice with spares),
``spu_top_spare`` (the 1.1 top with spares, whose slices are the spare
slice) and ``spu_top_eco2`` (ECO 2 on the spare top). Releases 1.0 and 1.1
are rebuilt and signed off unchanged by the same ``make signoff``.

Release 1.2 is commit 32a9c3b. Every figure in these notes comes from run
``release_4``: ``make signoff`` and then ``make handoff`` from a clean
checkout of that commit, in which all six configurations gave SIGNOFF PASS
and every check of the project's own passed on both 1.2 tops.

Sign-off
--------

===================  ===========  ===========  ==========  ==========
configuration        checks       setup (SS)   hold (FF)   goals
===================  ===========  ===========  ==========  ==========
``spu_slice_spare``  30 passed    +38.8 ps     +13.6 ps    pass
``spu_top_spare``    31 passed    +12.2 ps     +12.6 ps    pass
``spu_top_eco2``     31 passed    +12.2 ps     +12.6 ps    pass
===================  ===========  ===========  ==========  ==========

Flat timing over both levels of the 1.2 top: setup +12.3 ps at SS, hold
+12.5 ps at FF in the functional mode; clock insertion 481.4 ps and skew
44.8 ps at SS with the 178 spare flops among the 37,525 sinks; summed drop
1.44% (VSS) and 1.27% (VDD); SLVT 5.9% of 213,031 cells; all 36 chains
shifted through; the four-state reset simulation passes on the ECO 2
netlist.

Function
--------

- STATUS[15:8] (read-only): bit 8+n is the enable that link n sampled at its
  last header, ANDed with the timebase's aligned bit STATUS[0]. It reads 0
  after a reset until the timebase aligns, 0xFF for the 8 cycles between the
  alignment and the first header, and then the sampled enables. Software that
  clears a LINK_ENABLE bit polls STATUS until bit 8+n reads 0; the link has
  then stopped at a crossing boundary.
- ID reads 0x5350_0012; its low byte names the release. Releases 1.0 and 1.1
  read 0x5350_0001.

The specification (Output links, Link status; Resets) and the interface
notes (Registers) give the rules, each marked as added in 1.2.

Spare cells
-----------

=================  ======================================  ====================================
                   slice (``spu_slice_spare``)             top (``spu_top_spare``)
=================  ======================================  ====================================
clusters           36 on a 13.5 um grid                    45 on a 37.26 um grid down the spine
                                                           and along the channels, 12.42 um over
                                                           the register block, links and crossbar
cells              489 (2.13% of the placed cells)         595 (2.35%)
spare flops        21                                      10
=================  ======================================  ====================================

Each cluster holds INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2,
AOI21x1, OAI21x1 and AO22x1 with a tie-high and a tie-low, and an SDFHx1
where an ungated flop stands within 4 um, clocked from that flop's net. The
integration notes (Release 1.2 views, Spare cells) say how a metal-only change
uses them.

ECO 2
-----

ECO 2 maps 31 gates onto free spares of the spare top (16 of them buffers
that carry the links' enables 300 um to the register block), taps the read
decode's existing nets, replaces the eight inverters in front of the changed
read data flops by the new gates, and routes 83 nets again on M2 to M7. No
cell is added, removed, moved or resized, and the fill stands; the 1.2 top's
GDS differs from the spare top's on metal and via layers only. The ECO 2
netlist is proved equal to the 1.2 RTL. The run record "ECO 2 on the spare
top, in metal only" gives the mapping and the trials that led to it.

Contents
--------

``make handoff`` writes the 1.2 views of both levels into ``build/handoff/1.2``
(45 files with its manifest) and reads each back: the slice's GDS, LEF
(compared with 1.0's pin by pin, no difference), Liberty at SS, TT and FF
(compared with 1.0's arc by arc: same pins and arcs, setup and hold of
``cfg_window`` up to 3.8 ps apart at SS), netlist, SPEF, plain SDC, pin list
and chain order; the top's merged GDS, LEF (compared with 1.1's), Liberty,
netlist, SPEF, plain SDC, pin list and chain order; the spare map of each
level; and the layer comparison of the top's GDS with the spare top's, in
which only M2 to M7 and V1 to V6 differ.

Known faults
------------

Two faults of the RTL are repaired in release 1.4 only, and stand in this
release:

- A crossing that no crossing follows can go out as a missing header, with
  its stubs lost, at a short read latency with two-cycle seeds (for example
  L = 3, WINDOW = 11 and 30 seeds, then an empty slot). With no next
  crossing the correlator finishes every seed, which can queue the header
  after its read. At L = 8, the reset value, that case is sent whole.
- ``in<N>_tready`` is high at the first ``clk`` edge at which slice N
  samples its reset low, so a word offered at that edge is taken and lost.

Open and known weaknesses
-------------------------

- The patch that the mapping places is written per flop from the RTL's
  difference (``flow/spu_top_eco2/patch.tcl``), not derived by a tool from
  the synthesized 1.2 netlist; the equivalence step proves the result.
- The spare mix would have served 91 of ECO 1's 308 netlist-update cells by
  function within 30 um; the other functions need two or three spares each.
- Polling STATUS every slot cannot be done at the specified APB clock: a read
  takes about two slots (verification notes, Release 1.2).
- What is open at 1.0 and 1.1 stays open: the DRC deck's sample of windows,
  the SRAM's typical-only timing, the slice's mutant survivors, and the ECO 1
  path from LINK_ENABLE to the links' data gates with the least setup slack
  of the top.
