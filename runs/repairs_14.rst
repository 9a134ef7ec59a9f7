Release 1.4 repairs
===================

Four findings against the delivered 1.4 RTL and constraints, repaired in
1.4 alone and laid out once more at both compact levels. The design review
(Repairs of release 1.4, rows R1 to R4) gives each failing case. All runs
below are development runs on the project's build folder, except where a
release run is named.

Faults and tests
----------------

Two tests were written from the failing cases into the 1.4 bench, as one
more run of both compact designs (``+test=least_latency_end+ready_reset``,
4,121 cycles, 0.4 s in Verilator). On the unrepaired 1.4 RTL both fail:

::

  BENCH FAIL edge 466: crossing 0a2 of slice 0 (30 seeds) went out missing on link 0
  least_latency_end: 41 headers on link 0, 30 crossings sent, 10 went out missing,
    0 of 10 long ones whole with 13 stubs and flag 45, 20 short ones whole
  BENCH FAIL edge 140: in0_tready 1 at edge F+3, at which slice 0 samples its reset low:
    the word offered there is taken
  ready_reset: in0_tready low at 11 edges, first at F+4 (R-4), high again at F+15 (R+7)

On the repaired RTL both pass, with every slice alike:

::

  least_latency_end: ... 0 went out missing, 10 of 10 long ones whole with 13 stubs
    and flag 45, 20 short ones whole
  ready_reset: in0_tready low at 12 edges, first at F+3 (R-5), high again at F+15 (R+7);
    0 words taken while slice 0 samples its reset low

``make cp-bench``: 13 of 13 runs pass in Verilator and in the four-state
simulator, with the RTL's assertions on. ``make cp-bench-cases``: the 1.4
generator writes the 28 case files, each equal to the patched copy's, and
with the 1.3 ID only ``link_access.hex`` differs.

Crossing bound
--------------

The correlator ended a crossing only at the next hand-over. With none
following, 30 two-cycle seeds ran about 61 cycles, and at L = 3 the header
was queued after its read at B(C+3) + 4. The correlator now counts the
crossing's cycles (5 bits) and stops in cycle 28 through a register, as a
hand-over at 28-cycle spacing does. The slice grows by 6 registers and 83
cells after synthesis (17,557 against 17,474). The model gives every
crossing the same 28 cycles, which changes three case files: in findings a
crossing of 32 one-cycle seeds followed by empty slots now stores 24 stubs
flagged not reached and dropped, and the crossing that fills the seed half
stores none. With the old case files the repaired RTL fails findings and
mixed.

Stream ready in reset
---------------------

The slice's ``in_tready`` is a register that the slice's reset clears one
edge late. The first repair gated it inside the slice (``ready & rst_n``).
That puts a path from the slice's ``rst_n`` pin (300 ps input budget) to its
``in_tready`` pin (460 ps output budget) on the far edge, which leaves
892.8 - 25 - 760 = 107.8 ps, less the reference register's early and late
clock arrivals (163.5 and 200.8 ps), about 70 ps. The compact slice laid out
with it:

=========================================  ================  =====================================
trial                                      setup after ECO   worst path
=========================================  ================  =====================================
gate in the slice, released pins           -14.6 ps          ``rst_n`` to ``in_tready``: port 7.2,
                                                             BUFx6f 24.0, AND2x4 30.4, BUFx12f
                                                             22.2 ps
gate in the slice, ``rst_n`` at 99.6 um    -42.2 ps          the same, with a BUFx2 port buffer of
beside ``in_tready``                                         62.9 ps on the long wire
gate at the top (kept)                     +35.9 ps (top)    row stage to ``in5_tready``: +42.1 ps
=========================================  ================  =====================================

The slice's budgets are revised only once, so the gate went to the top:
``in<N>_tready`` is the slice's ready and its row reset, and the slice's pins
are those of the 1.4 release. The pin trial was reverted.

Invariant checks
----------------

The assertions removed from the RTL are back, with two more (the
correlator's stop by cycle 28 and a formatter finish for a described
crossing). Each module's checks wait for a first reset through a variable
with an initial value and stand outside synthesis. Both levels synthesize
byte for byte as without them (slice 17,557 cells, top 11,887 in that
comparison). Each assertion fired on a fault planted in a copy of the RTL,
for example:

::

  %Error: spu_deskew.sv:232: Assertion failed in spu_tb.dut.u_slice6.u_deskew:
    deskew: push into a full queue without a head write            (DEPTH set to 7)
  ERROR: rtl/spu_nearest_select.sv: nearest select: more than one winner
  ERROR: rtl/spu_correlator.sv: correlator: compare past cycle 28  (stop taken out)
  ERROR: rtl/spu_unpacker.sv: unpacker: write into the read half

A slice started from a random state and reset after 40 cycles gave no
failure; with the guard's initial value set to 1, every seed failed before
the reset. No bench run holds more than 8 of the write queue's 10 entries,
so the last two are not exercised.

SRAM checks
-----------

1.4's slice constraints add ``set_timing_derate -late 1.10`` and
``-early 1.10 -cell_check`` on the SRAM. On a test design the timer then
gave a 55 ps setup and a 55 ps hold check for the SRAM's 50 ps; an early
derate of 0.90 would have made the hold check 45 ps. Read with no SRAM
library, the constraints stop the timer::

  stopped: constraints: no library cell fakeram_256x64 is loaded, so the SRAM derates would match nothing

Proof against 1.3
-----------------

``make cp-equivalence-rtl`` applies ``eco/1.4/repairs.patch`` to the 1.3
reference. The slice proves equal register by register (4,288 registers
paired, strict); its proof against 1.3 as released is not run, since the
repair adds registers. The top proves equal too (3,158 registers), and
against 1.3 as released it differs at ``in0_tready`` to ``in7_tready`` and
``u_apb_regs.read_data`` bits 0 to 2 alone. The planted ROUTE fault is found
at ``u_apb_regs.route[0]``.

Layouts
-------

Both levels laid out afresh from the repaired RTL with the new constraints,
by the 1.4 scripts unchanged otherwise:

=====================  ===========  ==========  ===========  =============
level, after ECO       setup        hold        cells        cell area
=====================  ===========  ==========  ===========  =============
slice, before          +37.4 ps     +13.7 ps    17,474       3,542.4 um2
slice, repaired        +42.5 ps     +14.7 ps    17,557       3,515.6 um2
top, repaired          +43.4 ps     +16.0 ps    11,841       3,102.9 um2
=====================  ===========  ==========  ===========  =============

("before" is the unrepaired RTL with the new constraints.)

Sign-off and own checks
-----------------------

Both whole sign-off runs at 8 jobs, with ``--record``, on these layouts:

=====================  ======================  ======================
figure                 ``cp_slice_signoff_4``  ``cp_top_signoff_3``
=====================  ======================  ======================
verdict                SIGNOFF PASS, 28        SIGNOFF PASS, 29
setup (SS)             +49.4 ps                +45.6 ps
hold (FF)              +13.5 ps                +16.0 ps
power (TT)             13.72 mW                114.74 mW
static drop            0.30% VSS, 0.25% VDD    0.95% VSS, 0.86% VDD
cells after synthesis  17,555                  11,833
mutants                29 of 30, 15 of 20      29 of 30, 20 of 20
coverage               634 of 634 lines,       lines 100%, branches
                       268 of 268 branches     99.5%
time, peak memory      816 s, 4.1 GB           1,370 s, 8.8 GB
=====================  ======================  ======================

The slice's run used the bench list before the repair tests joined it; the
top's first run (``cp_top_signoff_2``) failed ``design`` with 13 bench runs,
one more than the sign-off allows, as CI did (``ci_cp_3``). The two chains of
the link case now run as one entry, and the slice's lock, design and bench
pass with that list. The slice's control draw has three survivors beyond
1.3's: the write enables of seed-buffer entries 27 and 31 inverted, and bit 0
of the cycle count's reset value. The stop in cycle 28 leaves those entries
unread, and the count's reset value matters only before the first
hand-over, so we know no test that could tell them apart.

``make cp-checks`` (``compact_checks_6``): 11 of 11. Flat timing setup
+45.5 ps at SS and hold +13.6 ps at FF in the functional mode, +464.0 ps in
shift; insertion 482.0 ps and skew 47.2 ps at SS (44.9 ps at FF); summed
drop 1.11% VDD and 1.24% VSS; SLVT 6.4% of 206,041 cells; slice 63.3% in its
own window; channels 5.40 um; every chain shifted; the four-state reset run
passes. Against 1.3's slice the compact slice keeps every one of its 730
queue flops gated, with 3,061 hold buffers.

The hand-off's constraint step, run alone on the repaired slice, wrote the
slice's plain SDC with the SRAM's check derates from its 1.4 constraints and
matched the sign-off's setup and hold at SS, TT and FF in both modes.

What was not run here: the hand-off of both levels against 1.3's views
(``make handoff-14``), which needs the 1.3 release's views and runs in the
release run.
