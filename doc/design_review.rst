Design review
=============

The plan was reviewed by reading before any design work, in two rounds. The
link enable of release 1.1 had one review of its own, by reading, and so did
the spare cells and the metal-only change of release 1.2, the power recovery
of release 1.3 and the compact derivative of release 1.4. Each row below is a
case that broke the plan, its severity, the fix now in the specification, and
the bench run or flow run that covers it. Bench runs are named by their
plusargs (``+test=NAME``); the runs are listed in the testbench's own notes
(Arowana-SPU verification, Runs).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The window pointer lagged one seed behind, so a sparse seed far up the
       strip saw only entries below its window and lost its partner; a view
       that started at the previous seed's window also gave a wrong bend
       (seed 130, view 100 to 128, partner 130).
     - high
     - The pointer runs one seed ahead and steps by the entries below the next
       seed's window; a full view of entries below costs a wait cycle.
     - ``findings`` run: sparse seeds among dense unmatched correlation
       clusters, the wrong-bend case; ``sustained`` for throughput
   * - 2
     - Records keyed on the module number alone left the pointer on an earlier
       module's entries, so only 11 of 24 stubs came out in the sustained case.
     - high
     - Entries carry the record number; each record's first correlation index
       is kept, and the pointer is loaded from it when the record changes.
     - ``sustained``; ``findings`` run (seedless record, record without
       correlation clusters, split record)
   * - 3
     - No deadline at the hand-over: wide windows or 32 seeds overran the slot
       and paired seeds with the next crossing's clusters.
     - high
     - The correlator stops at the hand-over and flags the seeds not reached;
       windows wider than twice the candidates are refused.
     - ``findings`` run: wide windows and 32 seeds, flag and counter checked
   * - 4
     - Stale entries beyond the current count still held an older crossing
       and could win with a wrong bend.
     - medium
     - The view is masked to the half's entry count latched at the hand-over.
     - ``findings`` run: a full crossing followed by a sparse one on the same
       strips
   * - 5
     - Slots were trusted on the 12-bit header number alone, so a silent
       slice's old crossings matched again after 4096 crossings, and unwritten
       words read unknown after power-up.
     - high
     - A valid flag per slot, cleared by the core reset and the first stub
       write, set by the header write, cleared by the header read.
     - ``silent`` run; four-state reset simulation; runs from a random start
   * - 6
     - The timebase restarted at 0 after a core reset in mid-traffic, so every
       crossing went out missing.
     - high
     - After the core reset the timebase aligns to the first completed
       crossing.
     - ``core_reset`` run: core reset alone in mid-traffic, access in the
       first cycle after it
   * - 7
     - A read latency of 2 read the header before it was written.
     - medium
     - L runs from 3 to 31, derived in the specification; 2 is refused.
     - ``sustained`` at L = 3 with no missing crossing; ``registers`` run
   * - 8
     - Configuration written in mid-crossing mixed two crossings.
     - medium
     - L is sampled at the slot start, a link's bank select at its header, the
       windows at the hand-over.
     - ``config`` run: writes of each kind in every cycle of a slot
   * - 9
     - A crossing ended only on ``in_tlast``, so a stream that resumed with a
       new number put old stubs under the new header.
     - medium
     - A change of ``in_tuser`` ends the crossing, flagged truncated.
     - ``findings`` run: a missing ``in_tlast``
   * - 10
     - Row-stage registers on the top's tap were clocked far earlier than the
       slice flops behind their own tree, 120 to 200 ps of skew.
     - high
     - The top's registers are balanced to the slices' internal registers
       through the slice clock pin's latency from its timing view.
     - flat insertion and skew script in all eight positions; flat timing
   * - 11
     - Port budgets counted from the clock pin left the output links 226 ps
       short.
     - high
     - Budgets count from the mean clock arrival at the registers, and port
       registers stay within the port skew window of that mean.
     - sign-off's ``sdc`` and ``clocks`` checks at the top; flat timing
   * - 12
     - The SRAM band's power density would take the top's drop to 2.4 to 2.9%
       against its 2%.
     - medium
     - Feed over 16 um bump-pad footprints on the M9 straps at a 50 um pitch,
       with denser straps over the SRAM band.
     - sign-off's ``ir`` check at both levels; own check that the two drops
       add to at most 3%

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - A one-word crossing right after a full one swapped the buffers after
       one cycle of correlation, and about 23 seeds of the full crossing were
       lost.
     - high
     - Each hand-over waits at least 28 cycles after the previous one;
       crossings arrive one a slot.
     - ``findings`` run: a full crossing followed by a one-word crossing
   * - 14
     - The timebase could align to a lagging slice, and a leading slice's data
       was then overwritten before it was read.
     - high
     - The timebase collects completions for two slots and aligns to the most
       advanced slice; the upper limit of L is derived.
     - ``timebase`` run: both completion orders with a skewed slice
   * - 15
     - The first seed of a record started at the record's first entry, not at
       its window, and could miss a nearer partner beyond the view.
     - high
     - A second pointer and view align the next record's first seed while the
       current record is compared; the cycle bound is recomputed.
     - ``findings`` run: correlation 10 to 100 with first seed 100
   * - 16
     - Other records' entries counted as below the window, so the pointer ran
       through them and waits exceeded four.
     - high
     - Only entries of the seed's own record count as below, so the pointer
       stops at the record's end.
     - ``findings`` run: seven records with a far seed each
   * - 17
     - After a core reset in mid-crossing, the rest of the crossing was sent
       as complete.
     - high
     - After a reset the ingress discards words up to the first crossing end.
     - ``core_reset`` run: reset in mid-crossing
   * - 18
     - Repeated records overflowed the record number and corrupted a good
       module's stubs.
     - medium
     - At most seven records are kept; further records are dropped and
       flagged.
     - ``findings`` run: two repeated records after seven good ones

Link enable, release 1.1
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - New flops put on the nearest clock-tree leaf land behind clock gates,
       which clock 577 of the 589 register-block flops and 64 of the 74 flops
       in each link. A link's sampled enable behind the data register's gate
       never loads 0 when LINK_ENABLE = 0xF7 is written, so from the next
       header link 3 sends stub words without their header, every slot.
       LINK_ENABLE behind a gate whose enable lacks its write ignores the
       write without ``apb_pslverr``. Behind the response gate the core reset
       does not set it, so ``out*_tvalid`` is unknown after reset.
     - medium
     - The ECO names each new flop's clock leaf: each link's sampled enable
       on the ungated clock of ``bank``, ``words`` and ``tvalid``, and
       LINK_ENABLE behind the settings gate, with its write in that gate's
       enable.
     - equivalence of the ECO netlist with the patched RTL (``make
       eco-equivalence`` and the sign-off's ``equiv`` and ``rtl``); bench runs
       on the ECO netlist in the sign-off's gate-level check: disable and
       re-enable in every cycle of a slot (``+test=enable_cycles``) and a
       write in the header cycle (``+test=enable_header``); the four-state
       reset simulation on the ECO netlist (``make eco-xsim``), which fails
       on two of this finding's placements planted in a copy of the netlist,
       the sampled enable behind the data gate and LINK_ENABLE on the
       response gate's leaf (``make eco-checks-faults``)
   * - E2
     - A core reset alone in mid-traffic restores LINK_ENABLE to 0xFF, so a
       disabled link sends missing headers and then crossings from slot C0+3
       (edges 75 to 129 after the reset ends), before software can write the
       register again (about edge 90 at the earliest).
     - low
     - Specified, no change of function: a core reset enables every link
       again, as it restores ROUTE.
     - core reset alone in mid-traffic with a link disabled
       (``+test=enable_reset``)

Spare cells and link status, release 1.2
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare flop put on the nearest ungated clock leaf lands on nets that
       feed clock gates or slice clock pins, which arrive 170 to 190 ps ahead
       of the flops. The spare flop is then clocked near 250 to 300 ps against
       481 ps for the latest flop, about 200 ps of skew against the 100 ps
       limit, and the flat clock check fails. A tied clock pin leaves a
       register without a clock, which the sign-off's constrained check
       refuses, and routing the tie nets alone leaves the clock pins open.
     - high
     - Each spare flop joins the clock net of a named ungated flop a few um
       away, traced to drive flops only. A cluster without such a neighbour
       has no flop. The spare flops' clock wires are routed and timed, and the
       spare slice's timing views are compared with 1.0's, not assumed equal.
     - flat clock report on ``spu_top_spare`` with the spare slice, with the
       spare flops among the sinks; the spare map's column of each spare
       flop's clock net and arrival; the spare slice's Liberty views against
       1.0's at SS, TT and FF (run record "Spare cells in the released
       layouts"; ``make spare-checks``, ``make handoff``)
   * - S2
     - STATUS[15:8] as the sampled enables alone reads 0x0000_FF00 after
       every core reset while no link sends, because the sampled enables
       reset to 1 and change only at a header, against STATUS's reset value
       of 0. Software that clears a bit and polls for 0 before the front end
       starts waits forever.
     - medium
     - Bit 8+n is link n's sampled enable ANDed with the timebase's aligned
       bit. The specification gives the value after each reset and the 8
       cycles between the alignment and the first header (Output links, Link
       status).
     - bench runs on the ECO 2 netlist: STATUS after power-up, STATUS polled
       back to back through a core reset alone with LINK_ENABLE = 0xF7, and the
       reset values of the ``status_register`` run (verification notes,
       Release 1.2; sign-off run ``eco2_signoff_1``)
   * - S3
     - The spare mix named a multiplexer, and the kit has no multiplexer
       cell, so the spare stage's cell lookup stops.
     - low
     - An AO22 takes its place. Every type of the mix is checked against the
       kit's cell list and the cells that ECO 1's netlist update used.
     - the spare stage's cell lookup against the kit; the spare map's count
       by type (run record "Spare cells in the released layouts")

Also checked by reading, and not a fault:

- The new read path adds no flop and no clock sink. It runs from each link's
  sampled enable, on the links' ungated clock, to the read data register
  behind the response gate. ECO 2's timing runs give its slack (run record
  "ECO 2 on the spare top, in metal only").
- The spares raise the slice's utilization by about half a point.
- ECO 2's frozen table holds as written only if the last stage of ECO 2 leaves
  the fill as it stands.

Power recovery, release 1.3
---------------------------

Release 1.3 is a drop-in for 1.2 with at least 15% less power at each level
(16.13 mW a slice and 133.43 mW for the block, against 18.98 and 156.98 mW in
run ``release_4``). The runs named below are those of release run
``release_7`` (run record "Release run 7"), the release run of 1.3 at commit
c0793d7, and development runs recorded in the run records "Release 1.3 slice
as an ECO of the 1.2 slice" and "Release 1.3 layouts and sign-off".

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The plan took the SRAMs as 6 mW of a slice's 18.98 mW and looked for
       the cut in the cells. The sign-off adds the requirements' 3 mW per SRAM
       to the clock-pin energy of the SRAM's timing view (1.345 pJ on every
       edge, with no enable condition, about 3.0 mW on an ungated clock), so
       the two SRAMs take about 12.3 mW and the cells about 6.7 mW. A cut of
       10% of the slice from the cells alone is 28% of them, while most large
       register groups are gated already. Each SRAM is accessed in about 13 of
       28 cycles, so about 1.6 mW of its clock energy goes into idle edges,
       and the plan had no lever on it.
     - high
     - The power breakdown starts from the SRAM share. Each SRAM's clock is
       gated with its read or write, the first lever (about 3.2 mW a slice
       by estimate), and the power recovery record states that this saving
       rests on the SRAM model's clock-pin energy. The goal is 15% at each
       level.
     - the sign-off of ``spu_slice_lp`` (14.11 mW) and ``spu_top_lp``
       (117.98 mW) in ``release_7``, with the bench on both 1.3 netlists in
       their gate-level runs; the power record "Power recovery"
       (SRAM clock pins by class, 1.2 against 1.3); bench runs ``lp_bench_2``
       and ``lp_bench_sim_1`` on the 1.3 RTL (verification notes, Release
       1.3)
   * - P2
     - Shortening the top's trunk moves the block's port timing. The
       integration notes tell the chip to balance to a mean arrival of
       430.4 ps at SS, 306.4 ps at TT and 236.7 ps at FF. A cut of 25 ps at
       SS (about 14 ps at FF) takes 25 ps off the chip's 400 ps input budget
       and 14 ps off the serializers' hold margin, so a chip closed on 1.2's
       views must be timed again, and 1.3 is no drop-in.
     - high
     - The trunk lever is dropped. The mean arrival at the ``in*``,
       ``out*`` and ``apb_*`` registers stays within 5 ps of 1.2's at SS, TT
       and FF (specification, Clock), and the Liberty comparison holds the
       block's port arcs to 5 ps of 1.2's.
     - the own checks of the 1.3 top in ``release_7``, whose top is the 1.2
       block's layout changed in metal and whose slice is the 1.2 slice with
       the 1.3 gates: the mean arrival equal to 1.2's for ``clk`` and
       ``pclk`` at SS, TT and FF. The Liberty comparison of the 1.3 block
       with 1.2's at three corners in that run's ``make handoff`` holds every
       port arc within 0.77 ps at SS, 0.52 ps at TT and 0.36 ps at FF. Layouts of either level made anew had moved the
       arcs by up to 209 ps (``handoff_13_2``), and a new slice alone the
       ``in*`` arcs by 39.3 ps (``handoff_13_3``)
   * - P3
     - The rule "enable a register output or one gate level from one" leaves
       out the two largest idle groups: the deskew write queue (about 730
       flops, loaded by ``push & (tail == entry)`` about ten levels deep) and
       the correlator's view registers (about 190 flops, whose natural
       enable comes from the pointer's priority encode). Release 1.2 already
       closes 128 cluster-buffer gates whose enables are five or six levels
       deep.
     - medium
     - Each new gate is judged by its enable's setup slack at SS, with the
       gate's advance in the tree counted. Only enables on the correlator's
       pointer path are left out. The write-queue entries are gated at their
       load enable (specification, Formatter and deskew memory).
     - the sign-off of ``spu_slice_lp`` in ``release_7`` (setup +38.9 ps at
       SS); the gate enable report of its own checks (worst new gate
       +194.4 ps at SS); flat timing +12.3 ps at SS
   * - P4
     - Signing off only the newest release leaves no sign-off report for the
       1.2 configurations, from which the hand-off writes their views. The
       1.2 Liberty for the comparison is then missing and the hand-off of
       1.0 to 1.2 stops. It also breaks the rule that ``make signoff``
       rebuilds and signs off every level, ECOs included.
     - medium
     - ``make signoff`` goes on signing off every configuration, 1.0 to 1.3,
       in one run.
     - release run ``release_7``: one ``make signoff`` of all eight
       configurations from a clean checkout (SIGNOFF PASS at each, in
       3 h 51 min), then the hand-off of all four releases
   * - P5
     - The plan read the headroom as the 100 ps skew limit against 1.2's
       45 ps. The port registers must stay within 44.6 ps (5% of the period)
       of the mean, and flat timing has +12.3 ps of setup at SS and +12.5 ps
       of hold at FF, so a tree spread to 90 ps fails the clocks check or
       turns hold negative, and the repair buffers then cost power.
     - low
     - The tree lever inside the slices is bounded by the port registers'
       window and the flat hold margin (specification, Clock).
     - the clocks checks of ``spu_slice_lp`` and ``spu_top_lp`` in
       ``release_7``; its own checks: flat hold +10.6 ps at FF and skew
       56.0 ps at SS in all eight positions, and the slice's insertion
       226.0 ps at SS against its 230 ps budget; the slice keeps 1.2's tree,
       and the gates hang on two branch buffers whose nets and sizes bring
       each queue entry's mean arrival back to 1.2's while every other sink
       keeps the budget

Also checked by reading, and not a fault:

- The goals are 1.2's figures less 15%, and the top's own power is
  156.98 - 8 x 18.98 = 5.12 mW.
- A register gated at its existing load enable keeps its next state. A
  register with a reset keeps its reset too, because its gate's enable takes
  the reset term, as the existing gates of such registers do. The write-queue
  entries and the SRAMs have no reset.
- With the test enable on ``scan_en``, scan shift is unchanged.
- Bank latency and throughput are untouched.
- The frozen keep list holds, and the reused pin and power-grid scripts keep
  the pins and the outline.
- Utilization, drop and the SLVT share can only improve.

Compact derivative, release 1.4
-------------------------------

Release 1.4 has the function of 1.3 (ID and the repairs below aside) in at
least 15% less area at each level: a slice die of at most 8,248 um2 and a
block of at most 93,796 um2. Its outline and pin positions are new, so it is not a drop-in for
1.3. The plan had one review, by reading. The runs named below are recorded
in the run record "Release 1.4 function and verification" and the floorplan
notes (Compact derivative), and the release run in "Release run 9".

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan kept every other target of 1.3 beside a slice near 64%. The
       specification puts the partition at 54%, and the floorplan check
       holds every placed slice to 46% to 56%. The compact core of about
       7,830 um2 at 54% leaves about 2,820 um2 for cells beside the SRAMs'
       1,404 um2, against about 3,590 um2 of cells when the 1.3 RTL is laid
       out. The compact slice would then fail the floorplan and utilization
       checks on every run, or the window would be widened for every
       release.
     - high
     - The derivative departs from 54% by design, and the README, the
       specification (Sizes) and the release notes say so. The compact
       slice is held to its own window around its own figure, set in its
       own configuration. Releases 1.0 to 1.3 keep 54% and their 46% to 56%
       window in every ``make signoff`` and CI run.
     - the floorplan and utilization checks of each configuration, with a
       placed compact slice held to the released window and a placed 1.0
       slice held to the compact window, each of which must fail
       (``make cp-check-floorplan-fault`` and ``make cp-checks-faults``,
       run ``compact_checks_5``: every case caught); the routed compact
       slice at 63.6% in its own window (``compact_checks_4``); the CI group
       "compact slice flow to global placement, floorplan check and its
       planted faults"; the README's targets table
   * - C2
     - The plan's 64 x 128 um slice is a die, but the flow sizes the core
       at its aspect inside a 1.08 um ring and rounds the row pitch up to
       the 2.16 um grid. With 1.3's cells laid out from the RTL the slice
       comes to 64.64 x 127.17 um and the block to 93,827 um2, over its goal;
       with 1.3's released cells the slice is 8,359 um2, over its goal.
     - high
     - The outline is frozen from both goals together: a core of 1,168
       sites by 460 rows, a slice die of 65.232 x 126.36 um (8,243 um2),
       5.4 um channels (61 grid steps a row) and a block of 178.58 x
       521.64 um (93,153 um2).
     - the ``die_area_um2`` goals of ``spu_slice_compact`` and
       ``spu_top_compact`` in their whole sign-off runs
       (``cp_slice_signoff_3``: 8,242.7 um2; ``cp_top_signoff_1``:
       93,153.4 um2; both SIGNOFF PASS); the
       derivation in the floorplan notes (Compact derivative), with run
       ``compact_measure_1`` on the 1.3 layouts of ``release_7``
   * - C3
     - Each top needs its slice's views and the top before it, and each
       layout waited for the sign-off before it. The chain of tops alone
       took about 190 minutes in ``release_7``, and with the hand-off after
       every sign-off (65 minutes, about 25 more for 1.4) the release run
       comes to about 4 h 39 min before any slowdown from a shared machine,
       over the 4 h 30 min goal.
     - medium
     - A layout waits only for the layouts and views it reads, each
       sign-off starts as soon as its own layout and views exist, and each
       release's views are written when its sign-off ends.
     - release run ``release_8`` of the restructured ``make signoff`` on
       the eight configurations of 1.0 to 1.3, with each configuration's
       start, end and peak memory: 3 h 11 min with every release's hand-off
       views, on a shared machine (run record "Release run 8"); the release
       run of 1.4, ``release_9``, with all ten: 2 h 32 min for ``make
       signoff`` and ``make handoff`` together on an otherwise idle machine
       (run record "Release run 9")
   * - C4
     - Choosing thread counts per chain to fit three chains into 15 cores
       runs released stages at thread counts that were never tried. The
       byte-for-byte comparison with ``release_7`` rests on fixed counts (8
       for the slices, 4 for the tops and ECOs) and would fail.
     - medium
     - The released layouts keep their thread counts. Only the sign-off
       job counts and the threads of 1.4's own stages are chosen.
     - ``make released-layouts-check`` against the digests of
       ``release_4`` and ``release_7`` in ``release_8``: 18 and 6 files
       equal, with the chains side by side; in ``release_9``, with the compact
       chain beside them: 18 and 6 files equal, and the 6 compact files
       equal to those of the development runs (``make cp-layouts-check``)
   * - C5
     - The area goals had been rounded up (8,250 and 93,800 um2), so a
       slice of 8,249.5 um2 or a block of 93,799 um2, 14.99% smaller than
       1.3's, would pass.
     - low
     - The goals are 8,248 and 93,796 um2, rounded down.
     - the locked limits of ``spu_slice_compact`` and ``spu_top_compact``,
       held by the ``lock`` check of every run of the two configurations
       (``cp_slice_bench_3`` and ``cp_top_bench_3``: 3 of 3 each)

Also checked by reading, and not a fault:

- The compact slice's west edge holds its 79 stream pins in about 98 of its
  118 usable um, and the spine's south edge keeps 528 link pins against 691
  places.
- The row stage's wires and the strip term keep one budget set for both
  orientations.
- The compact slice's tree is shorter than 1.3's (224 to 226 ps of its 230 ps
  budget in a 138 um slice).
- The block's drop rises to about 0.9% of its 2% with about 40 pads a rail.
- SLVT stays at 5.8% of 32%.
- The 1.3 RTL laid out afresh gave 13.67 mW a slice, under 14.11 mW.
- Three sign-offs side by side need about 32 GB of the machine's 48 GB.
- Bank latency and the shift budgets do not change.

Repairs of release 1.4
----------------------

Four findings against the delivered 1.4 RTL and constraints are repaired in
1.4 alone, in one new layout of both compact levels. Releases 1.0 to 1.3
keep their RTL and layouts, and their release notes list the first two as
faults. The runs are recorded in the run record "Release 1.4 repairs".

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - WINDOW[0] = 11 and LATENCY = 3, slice 0 alone, one crossing a slot
       in a pattern of 3, 3 and 30 two-cycle seeds and an empty slot. With
       no next crossing the correlator finished all 30 seeds, about 61
       cycles, so the header was queued after its read at B(C+3) + 4, and
       10 of 30 crossings went out as missing headers with their stubs
       lost.
     - high
     - The correlator stops in cycle 28 of every crossing, as a hand-over
       at 28-cycle spacing stops it, whether or not a crossing follows
       (specification, Correlator and Least read latency). The 30-seed
       crossing goes out whole with 13 stubs and flag 45.
     - ``+test=least_latency_end``, which fails on the unrepaired RTL (10
       of 30 crossings missing) and passes on the repaired one; the
       findings and mixed runs with their regenerated cases; the sign-off
       runs of both compact levels
   * - R2
     - Every slice offered a word in every cycle and ``rst_n`` low for 8
       edges: ``in<N>_tready`` was still high at edge F+3, the first at
       which the slice samples its reset low, so that word was taken and
       lost, and the port was low for 11 edges.
     - medium
     - The top closes each port with the slice's row reset, so the port
       is low from F+3 to R+6, 12 edges (interface, Stream ready and
       reset). A path from the slice's reset pin to its ready pin did not
       fit the slice's port budgets (a 300 ps input and a 460 ps output
       leave 70 ps after the reference register's clock derates; the
       layout needed 85 ps), so the slice's ready stays a register.
     - ``+test=ready_reset``, which fails on the unrepaired RTL and passes
       on the repaired one at every slice; the slice layout trials in the
       run record
   * - R3
     - The RTL had no invariant checks, so a word that finds the write
       queue full with its head blocked would be dropped without a flag.
     - medium
     - The assertions are back in the 1.4 RTL, each quiet until its module
       has seen a reset, through a variable with an initial value rather
       than a flop, and outside synthesis (specification, Formatter and
       deskew memory).
     - every bench run in both simulators with the assertions on; each
       assertion seen to fire on a planted fault in a copy of the RTL;
       both levels' synthesized netlists equal byte for byte with and
       without them. No run holds more than 8 of the queue's 10 entries
       (verification notes, What is not checked).
   * - R4
     - The SRAM's 50 ps setup and hold checks, from a typical view only,
       were used unchanged at SS and FF, since the constraints derated its
       delay arcs alone, and a derate on a renamed cell would have matched
       nothing without a message.
     - medium
     - 1.4's constraints derate the SRAM's setup and hold checks by 10% at
       every corner and stop when the SRAM's cell is not loaded. Releases
       1.0 to 1.3 keep their constraints, and their notes say that only
       the delay arcs are derated.
     - the sign-off runs of ``spu_slice_compact`` and ``spu_top_compact``
       and the flat timing of the compact levels, with the derated checks;
       the constraints read with no SRAM library, which stop the timer
