Arowana-SPU release 1.1
=======================

Release 1.1 adds one function to the block ``spu_top``, the link enable, and
keeps the block's outline, pins and slices. It was made as an ECO on the
routed 1.0 top, which ``make`` still rebuilds from the frozen sources, and
has a sign-off configuration of its own (``spu_top_eco1``) with the top's
limits. The slices and their views are those of release 1.0. Release 1.1 is
built by ``make signoff`` and ``make handoff`` from a clean checkout of the
release commit, as in run ``release_3``.

Function
--------

The register LINK_ENABLE (RW, byte address 0x010, reset 0xFF) enables output
link n with bit n. A disabled link sends nothing: ``out<N>_tvalid`` and
``out<N>_tlast`` stay low, ``out<N>_tdata`` stays zero and MISSING[n] does
not count. The enable is taken when a header reaches the link register, so a
link starts and stops only between crossings. With the register left at its
reset value the block behaves as release 1.0. The specification (Link
enable, Resets) and the interface notes (Registers) give the rules, each
marked as added in 1.1.

Contents
--------

``make handoff`` writes the 1.1 views into ``build/handoff/1.1`` and lists
every file with its size and checksum in the ``manifest.txt`` of that folder.
The integration notes (Release 1.1 views) say what changed for the chip.

=======================================  ==================================================
views                                    checked by
=======================================  ==================================================
GDS of the top, with the slices merged   the ECO sign-off's DRC (sampled) and LVS
LEF abstract of the top                  read back in a clean session of the layout tool,
                                         and every pin and the size compared with 1.0's
Liberty models at SS, TT and FF          every arc within 2 ps of the sign-off timer on
                                         the ECO netlist and the ECO sign-off SPEF
final netlist of the top                 equivalence with the patched RTL, and the
                                         testbench on the netlist
SPEF of the ECO sign-off run, by corner  written by the sign-off command
plain SDC by mode and corner             read alone in a clean timer session, slack within
                                         2 ps of the ECO sign-off's at every mode and corner
scan chain order of the top              shift simulation through every chain
pin list of the top                      held to 1.0's pin list
the slice's 17 files                     copies of 1.0's, equal to the 1.0 manifest
=======================================  ==================================================

Unchanged from 1.0
------------------

- The outline, 188.514 x 585.36 um, every pin, the power pins and the bump
  pattern that the static drop was computed for.
- The slice: its layout, netlist, abstract, timing models, parasitics,
  constraints, chain order and pin list.
- The number of scan chains and the scan ports. The 16 new flops are on the
  top's own ``clk`` chains.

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

- A miss of this release: ID reads 0x5350_0001 in both 1.0 and 1.1, so
  software cannot tell the two apart. Release 1.2 fixes it, with ID
  0x5350_0012.
- A core reset alone sets LINK_ENABLE back to 0xFF, as it does every other
  register, so a link that was disabled sends again from slot C0+3 until
  software writes the register. Software cannot keep a link quiet through a
  core reset.
- LINK_ENABLE is never refused, and its bits 31:8 are ignored on a write.
- The 1.1 SDC files count each port budget from the register that the ECO's
  sign-off took at that mode and corner. The 1.0 files count from the layout
  tool's own pick, which lay within 1.9 ps of the sign-off's port slack. On
  the ECO's layout that pick is a register whose early and late clock
  arrivals differ from the sign-off's by 4.7 ps, so the two releases' files
  may name different registers for the same budget.
- The caveats of 1.0 stand: DRC on the sign-off command's sample of windows,
  the SRAM's typical timing view and assumed 3 mW, the slice mutant that no
  port of the top shows, the SPEF of each corner from one extraction, and no
  ATPG patterns.

Release run
-----------

Release 1.1 is commit e371659. Run ``release_3`` built it from a clean
checkout: ``make signoff`` (1.0 at both levels, then the ECO) and ``make
handoff``, both passing.

=============================================  =======================================
figure                                         1.1 (run ``release_3``)
=============================================  =======================================
release commit                                 e371659
``make signoff`` and ``make handoff``          4,466 s and 1,180 s, both pass
sign-off verdicts                              PASS on ``spu_slice``, ``spu_top`` and
                                               ``spu_top_eco1``
setup slack (SS), hold slack (FF)              +12.2 ps, +12.7 ps
cells added and removed by the ECO             491 and 257; none moved or resized;
                                               1,435 nets rerouted
equivalence with the patched RTL               proved (``make eco-equivalence``, and
                                               the sign-off's ``equiv`` and ``rtl``)
testbench on the ECO netlist                   16 bench and 24 gate-level items pass
four-state reset simulation                    pass on the ECO netlist
scan shift through every chain                 36 chains, 37,414 stages
flat timing, clock insertion and skew          +12.2 ps (func SS), 481.1 ps, 44.8 ps
model arcs, largest difference (limit 2 ps)    -1.10 ps (SS), -0.76 (TT), -0.71 (FF)
plain SDC slack, largest difference            0.05 ps
abstract and pin list against 1.0              0 differences over 1,321 pins
hand-off faults caught                         13 of 13
=============================================  =======================================
