Arowana-SPU verification
========================

The top-level testbench ``tb/spu_tb.sv`` drives the ports of ``spu_top`` and
checks every output link word against the Python reference model. It sees only
the ports. The stimulus and the expected crossing contents come from
``model/gen_cases.py``, which builds each case from ``model/spu_model.py`` and
writes it to ``tests/cases/bench/``. The generated files are committed with the
generator and are rebuilt with ``make bench-cases``.

How the bench checks
--------------------

Each case file holds the input words of every slice, with the cycle at which
each is offered, and the stored contents (header without its number, stub
words) of every crossing that the model completes. The bench itself follows
the parts that depend on its own timing:

- the ingress rules (discard after a reset, crossing ends, truncation), which
  give the completion edge and number of every crossing;
- the timebase alignment to the first completion and the largest lead among
  the completions that reach the row stage by edge B(C0+2) + 22;
- the slot valid flags of every bank, the sequencer's reads and the links'
  routing, so each link slot has one expected word sequence or a short list of
  allowed ones;
- the configuration writes, whose effect may land anywhere between the setup
  phase and the end of the transfer, so both the old and the new setting are
  allowed for a crossing in flight. For the window under test the last four
  writes are kept, and a crossing may take the new value only if the write
  can land by its own hand-over. A write lands no earlier than 8 cycles after
  its setup phase starts (the pclk edge that samples it, the two request
  flops and the register);
- the ERRORS and MISSING counters, read back through APB.

A link word must match one allowed sequence in ``tvalid``, ``tlast`` and
``tdata``. Outside a crossing's words ``tvalid`` and ``tlast`` must be low and
``tdata`` zero, in idle cycles too.

Reads that meet writes
~~~~~~~~~~~~~~~~~~~~~~

The bench keeps two crossings per slot: the newest one that completed, and the
one before it. We take the bounds below from the specification (Correlator,
Formatter and deskew memory, Sequencer), counting from the crossing's own
hand-over H and the hand-over that ends its correlation:

- no word of the crossing enters the write queue before edge H + 5;
- its header is in the SRAM by the next hand-over plus 27 cycles (at most
  H + 72 + 27 when no crossing follows);
- the header read of slot T reaches the SRAM at edge B(T) + 4;
- a crossing without seeds has queued its header, and so cleared its slot's
  flag, by H + 7.

A read before the first bound finds the previous crossing, one after the
second finds the newest, and one between them may give the previous crossing,
the newest or a missing header. The bench allows exactly those, and then takes
the slot's state from what the link sent: a missing header or the previous
crossing means that the newest header is written after the read, so its slot
reads as valid later. The count of such reads is printed at the end of each
run. Everything else is a single expected sequence.

Runs
----

The ten runs are listed in ``tb/bench.mk`` and in ``design.json``. Each ends
with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog ends a run that hangs.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - run
     - case
     - covers
   * - ``+test=sustained``
     - sustained
     - 24 matched seeds a crossing on every slice at L = 3, every bank routed
       to every link in turn, a refused write of L = 2; bank latency and
       stubs a crossing are measured here
   * - ``+test=findings``
     - findings
     - pointer lag among dense unmatched clusters (at 8 and at 12 candidates),
       wrong bend, two full look-ahead steps before a 24-seed crossing, a
       record's first seed waiting for the look-ahead pointer, a seed waiting
       two cycles, the look-ahead pointer's first step, a far seed in each of
       seven records,
       one- and two-cycle windows from 0 to 11 (W = 5 and W = 6 on either
       side of the limit), records keyed by arrival, seedless and
       clusterless records, a split record, wide windows with 32 seeds
       (seeds-not-reached and stubs-dropped flags, ERRORS counter), stale
       entries after a full crossing, order errors in both layers, 34 seeds
       (cluster overflow), record flags,
       ingress cases (missing ``tlast``, idle words, 28-word crossing,
       spaced words); after the random traffic, the directed cases of the
       mutant survivors below (slots 24 to 26)
   * - ``+test=timebase``
     - timebase
     - nine phases, each after a core reset: alignment with both completion
       orders, a slice 6 slots behind at L = 9 and one 28 slots behind at
       L = 31 with numbers wrapping, leads seen at the last counted cycle of
       the collection (B(C0+2) + 22) and one cycle after it; then the deskew
       protocol cases below
   * - ``+test=config``
     - config
     - writes of L, the routing table and a window (2 and 8, so one- and
       two-cycle) in every cycle of a slot during traffic; MISSING counters
       cleared under traffic
   * - ``+test=silent``
     - silent
     - slice 7 stops after 40 crossings while the others run for 4,256 slots,
       so its old slots never match again
   * - ``+test=registers``
     - registers
     - reset values, unmapped addresses, writes to read-only registers,
       refused L (0 to 2) and refused windows (12 to 15, with 11 accepted),
       unlisted bits, byte addresses, ERRORS and MISSING under traffic
   * - ``+test=mixed``
     - mixed
     - nine phases, each after a core reset. In phases 0 to 7 every slice
       gets random traffic of every kind, with random windows, latency and
       routing: full halves in both layers, dense and out-of-order
       correlation clusters (ties, bends from -11 to +11, the nearest entry
       at any place of the view), long runs below the first seed for the
       look-ahead pointer, order and record errors, empty and split
       crossings, and a slot left empty after a full crossing so that its
       last seeds are compared. Unused slots, the reserved bit, slot counts
       above 4 and the inputs while ``tvalid`` is low are random. Phase n
       rewrites one window of slice n a few cycles before its hand-overs.
       Phase 8 makes every slice jump 26 crossings ahead and then send
       crossings without seeds, whose headers meet the reads of the lap
       before. ERRORS and MISSING are read after every phase
   * - ``+test=core_reset +seed=11``
     - reset
     - core reset alone in mid-traffic and in mid-crossing, with the first
       access after each reset
   * - ``+test=apb_reset +seed=12``
     - reset
     - APB reset alone during window writes and during a held access phase
   * - ``+test=reset_min +seed=13``
     - reset
     - both resets at their least length, alone and together, in each of 72
       cycles of a write transfer; a write ended with ``apb_pslverr`` by the
       core reset must leave the register at its reset value

The design review (Arowana-SPU design review) names its covering runs by
subject. They are parts of the runs above:

======================================================  ==========================
design review                                           run
======================================================  ==========================
``correlator``, ``wide``, ``records``, ``handover``     ``+test=findings``
``align``                                               ``+test=timebase``
``reset_core``                                          ``+test=core_reset``
``sustained``, ``config``, ``registers``, ``silent``    the runs of the same name
======================================================  ==========================

Deskew protocol cases
~~~~~~~~~~~~~~~~~~~~~

The counterexamples of the deskew memory model (Arowana-SPU deskew memory
model, Counterexamples) are phases 5 to 8 of the timebase run, all at L = 8.

- Late empty crossings. Slice 7 runs 7 slots behind with crossings of no
  clusters, whose end moves one cycle a slot. Each slot still holds the
  unread header of the lap before when the next header read comes, and the
  read meets the new header write in a few slots of each sweep. The link must
  send the crossing as missing, or as complete only when its header was
  already written.
- A slice ahead of the timebase. Slice 0 jumps from crossing X to X + 26 (phase
  6) and X + 27 (phase 7). Crossing X ends early in slot X + 1, so these are
  leads of 32 - L and 33 - L slots at completion. Slice 0 then sends every
  other slot, with the end moved by 5 cycles each time, so that its stub
  writes sweep the 13 reads of the slot. A link word sequence that mixes two
  crossings matches no allowed sequence.
- Write queue worst case. On every slice, crossing A (32 seeds, one partner
  at the 27th) is cut by the hand-over of crossing B (13 matched seeds) 28
  cycles later, over all 28 phases of B's hand-over against the slot's reads.
  The generator checks that A stores one stub with the seeds-not-reached
  flag. The RTL carries no assertions, so a lost word shows only at the
  links, as a wrong crossing.

Figures
-------

The sustained run prints the figures of the requirements:

====================================  ======  ==========================
figure                                value   limit
====================================  ======  ==========================
``FIGURE stubs_per_crossing``         24      24
``FIGURE bank_latency_cycles``        7       10
``FIGURE bank_latency_spread``        0       0
====================================  ======  ==========================

Every run also prints one summary line (cycles, slots read, complete and
missing headers, link checks, crossings cut by a reset) and the number of
reads that met their crossing's writes. The timebase run prints its errors by
phase. ``reset_min`` prints how many writes the core reset ended with
``apb_pslverr``, and fails if there were none.

Results
-------

All runs pass on the RTL with 12 candidates, in Verilator (``make bench``) and
in the four-state simulator (``make bench-sim``). Times are the Verilator
runs on one thread, after a build of about 50 s.

===========================  ===========  =======================
run                          Verilator    four-state simulator
===========================  ===========  =======================
``sustained``                0.2 s        pass
``findings``                 0.2 s        pass
``timebase``                 1.6 s        pass
``config``                   0.8 s        pass
``silent``                   9.5 s        pass
``registers``                3.0 s        pass
``core_reset +seed=11``      0.6 s        pass
``apb_reset +seed=12``       0.3 s        pass
``reset_min +seed=13``       4.4 s        pass
``mixed``                    3.9 s        pass
total                        24.5 s
===========================  ===========  =======================

The sign-off's coverage over all runs is 100% of lines (915 of 915) and 99.5%
of branches (388 of 390). The two branches left are:

- the saturation of the 16-bit ERRORS and MISSING counters
  (``spu_apb_regs``), which needs 65,535 events, about 1.8 million cycles of
  missing crossings on one link;
- the reset bypass in ``test_mode`` (``spu_reset_sync``), which belongs to
  scan shift and is held at 0 in ``func``.

Mutant survivors
----------------

The slice's draw in sign-off run 7 caught 25 of 30 mutants over all modules
(26 needed) and 17 of 20 in control logic. Four of the five survivors over
all modules now have directed cases in the findings run, in slots 24 to 26
after its random traffic. Each case was first run against a copy of the RTL
with its mutant written in by hand. The findings run fails there and passes
on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - survivor
     - case
     - specification rule
   * - ``spu_correlator``: bit 10 of address plus window lost in the main
       pointer's below test of entry 28
     - Slice 7, slot 25. One record of 32 entries at W = 11 with seeds 980,
       1016 and 1022. The step for 1016 passes the 11 entries below its
       window (970 to 990) and must stop at entry 28 (1014, bend -2).
       The mutant takes 1014 + 11 = 1025 as 1, so the entry counts as below
       and the seed pairs with 1019 (+3). Slot 24 holds the same edge at
       entries 2 to 11, in four records at W = 5, 11, 8 and 2 with seeds
       from 1010 to 1023 and candidates on both sides.
     - Correlator: the below rule and eligibility within W, with no wrap
       at 1023
   * - ``spu_correlator``: record and count test of entry 25 lost in the
       main pointer's below test
     - Slice 2, slot 24. 26 seeds, compared in cycles 2 to 27. The step for
       seed 400 passes 11 entries below its window and stops at entry 25,
       the first entry of the next record (address 50). The mutant counts
       that entry too, takes a full step and a wait cycle, and the last seed
       (560, partner 561) falls after the next hand-over.
     - Correlator: only entries of the seed's record count as below, a full
       step costs a cycle, and cycle 27 is the last usable one
   * - ``spu_correlator``: entry 25 taken as present in the view
     - Slice 4, slots 24 to 26. Crossing A (32 entries) leaves entry 25 at
       501 in record 0. Crossing C, two later and so in the same half, has 17
       entries and seed 500, whose view starts at entry 16 (497). The mutant
       pairs the seed with the stale 501 (+1) in place of 497 (-3).
     - Correlator: entries at or beyond the half's entry count are masked
   * - ``spu_unpacker``: the fullness test of a word's fourth correlation
       cluster made with the third one's index
     - Slice 5, slot 24. 29 correlation clusters stored, then a word of four
       correlation clusters whose fourth (405 after 410) is the 33rd. It is
       dropped, so the header has the cluster overflow flag and no order
       error. Slot 25 repeats this in the seed layer.
     - Records: the order rule and the 33rd cluster

We note three points on these cases:

- The entry-25 survivor of the below test cannot give a wrong stub. The
  mutant counts entry 25 as below only when its address lies below the
  seed's window, so it is never nearer than the seed's own candidate, and a
  step still stops at the first entry that is not below. All it can do is
  turn a step of 11 entries into a full one, and the case shows that cycle
  at the deadline.
- We take the Records rules so that a dropped cluster sets the cluster
  overflow flag alone and is not compared with the cluster before it. The
  model and the RTL agree on this.
- Each survivor is one instance of an unrolled loop (entry 25, entry 28, the
  fourth cluster), so a case must put its critical entry at that index.

One survivor is left. ``rd_data[51]`` stuck at 1 while no read is issued
(``spu_deskew``) breaks the Read port rule that ``rd_data`` holds its value
between reads. No top port shows it, because the row stage loads the read
data only in the cycles in which a read returns, and the sequencer reads the
13 words of a slot in consecutive cycles. A monitor of ``rd_data`` at the
slice's port caught the mutant in a trial, but the sign-off refuses a bench
that reaches inside the design, so that check needs a bench of the slice
itself. The three control survivors belong to the hold of writes to the slot
under read, which no port shows either (see below).

The figures after the change come from a run of the bench and mutant checks
alone, on the same draw, and the slice's whole run 8 (``slice_signoff_8``)
gave the same.

=============================  ===========  ===========
draw                           run 7        after
=============================  ===========  ===========
all modules (26 of 30 needed)  25 of 30     29 of 30
control logic (14 of 20)       17 of 20     17 of 20
=============================  ===========  ===========

What is not checked
-------------------

- The ports of the slice. In particular the cycle in which a header read meets
  a header write, and ``rd_slot_valid`` itself, are seen only through the
  links, where both readings of an empty crossing give a missing header.
  ``rd_data`` between reads is not seen at all, since the links never take
  it.
- The write queue's depth. Only the link contents show an overflow.
- Stub words mixed from two crossings cannot be produced at the links by
  this design, because the 13 reads of a slot hold its SRAM for 13
  consecutive cycles. The hold of writes to the slot under read acts only in
  cycles in which such a read already keeps the write from the SRAM, or in
  the two cycles before a core reset reaches the slice and clears every
  slot's flag. It is therefore not observable at the ports, and neither is
  the moment at which a queued word clears the slot's flag, as long as the
  flag is cleared before the word is written.
- ``status_valid`` and ``status_flags`` of the slices, other than through
  the ERRORS counters.
- The clear of a slot's flag when the header of a crossing without stubs
  enters the write queue. The header is written one cycle after it is
  queued unless a read holds the SRAM, so the clear shows at the links only
  for a header read in that one cycle. The specification bounds the queueing
  by H + 7 and does not fix its cycle, so the bench allows both outcomes
  there.
- Scan shift and ``test_mode``. They are held at 0.
- A crossing whose ``in_tuser`` changes on a word that also carries
  ``in_tlast`` (a known weakness in the specification), and a front end that
  sends crossing C + 2 before the hand-over of C + 1.
