Arowana-SPU release 1.0
=======================

Release 1.0 is the first hand-off of Arowana-SPU to chip integration: the
block ``spu_top`` with its eight ``spu_slice`` partitions, signed off at both
levels, at commit e63d9fd. It is built by ``make signoff`` and
``make handoff`` from a clean checkout of that commit, as in run
``release_2`` (55 minutes, both passing).

Contents
--------

``make handoff`` writes the hand-off into ``build/handoff`` and lists every
file with its size and checksum in ``manifest.txt``. The integration notes
describe each file and how the chip uses it.

=======================================  ==================================================
views                                    checked by
=======================================  ==================================================
GDS of the slice and of the top, the     the sign-off command's DRC (sampled) and LVS at
top's with the slices merged             both levels
LEF abstracts of both levels             read back by the layout tool in a clean session,
                                         pins and die held to the netlist and layout
Liberty models at SS, TT and FF          every arc within 2 ps of the sign-off timer on
                                         the netlist and the sign-off SPEF
final netlists                           sign-off's equivalence and gate-level runs
SPEF of both sign-off runs, by corner    written by the sign-off command
plain SDC by mode and corner             read alone in a clean timer session, slack within
                                         2 ps of sign-off's at every mode and corner
scan chain order of both levels          shift simulation through all 40 chains
pin lists of both levels                 the slice's held to its committed pin order
=======================================  ==================================================

Runs behind it
--------------

- ``release_2``: ``make signoff`` and ``make handoff`` from a clean checkout
  of the release commit, with its verdicts and duration. ``release_1`` was
  the same run on the commit before, repeated for a wrong header line in the
  plain SDC files.
- ``slice_signoff_8``, ``top_signoff_5`` and ``flat_checks_3``: the runs on
  the same layouts from which the sign-off record was written.
- The run record "Test controls, interface freeze and slice setup margin"
  gives the flow changes of this release and their effect.

Closed
------

- Both levels pass every check of the sign-off command, with nothing
  pending: function, coverage and mutants, equivalence, crossings, setup and
  hold in both modes at SS, TT and FF, port budgets, slew, capacitance and
  fanout, placement and routing, the power grid and static drop, DRC and LVS.
- Flat timing over both levels in both modes at SS and FF, clock insertion
  and skew in all eight slice positions, the summed static drop, the SLVT
  share, utilization, the scan shift and the four-state reset simulation.
- The slice's outline, pin order and budget set are frozen.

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

- DRC ran on the sign-off command's sample of windows, 36 of the slice's 112
  and 225 of the top's 1,121. Two more draws on the slice and one on the top
  passed too (run ``drc_samples``), so at most 108 and 450 windows have been
  checked. The router found no violation over either whole die; the rest is
  not checked by the deck.
- The SRAM has a typical timing view only, so figures that rest on it are
  estimates, and its power is the specification's 3 mW. Its delay arcs carry
  a 10% derate at every corner, but its setup and hold checks (50 ps,
  typical) carry none.
- The top's sign-off reads the slice through timing views written with the
  layout tool's own extraction, not the sign-off parasitics; flat timing with
  the sign-off parasitics of both levels confirms the margins.
- One mutant of the slice's draw survives (``rd_data`` held at 1 between
  reads), since no port of the top shows ``rd_data`` outside a read, and
  three of its control draw (the hold of writes to the slot under read). A
  testbench of the slice alone would be needed to see them.
- The slice has 18,375 cells after synthesis, 25% under the estimate of
  24,000, and both outlines are larger than planned (slice 70.2 x 138.2 um,
  top 188.5 x 585.4 um).
- The plain SDC comes as one file for each corner, because the port budgets
  count from the register nearest the mean clock arrival, which moves with
  the corner.
- No ATPG patterns are delivered; the scan chains are checked by shift
  simulation only.
