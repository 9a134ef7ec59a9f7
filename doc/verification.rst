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
  H + 72 + 27 when no crossing follows). The correlator stops by
  H + 28 whether or not a crossing follows, so the rule is H + 28 + 27 and
  the bench's bound is the looser of the two. The specification's own
  figure is one cycle tighter, the next hand-over plus 26 (Sequencer, Least
  read latency);
- the header read of slot T reaches the SRAM at edge B(T) + 4;
- a crossing without seeds has queued its header, and so cleared its slot's
  flag, by H + 7. The specification gives the edge itself, H + 6 (Formatter
  and deskew memory, with the finish in cycle 4), so this bound too is one
  edge looser than the specification.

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
  flag. The RTL's assertion on the queue fires on a word that finds the
  queue full without a head write. This run holds at most 8 of the 10
  entries at once, so the last two entries are not reached (What is not
  checked).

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
- The write queue's last two entries. The specification's worst case fills
  10 entries, but no run of the bench holds more than 8 at once, so the
  queue's assertion and the links are not seen at 9 or 10 entries.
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
  for a header read in that one cycle. The specification fixes the edge at
  which the write queue takes the header (H + f + 2 for a finish in cycle f,
  H + 6 for a crossing without seeds), but the bench uses the looser bounds
  above: it accepts the previous crossing for a header read that reaches the
  SRAM up to edge H + 7, and it does not model the finish cycle of a crossing
  with seeds. By reasoning, not by a mutant run, a header queued one edge
  late would pass the bench.
- Scan shift and ``test_mode``. They are held at 0.
- A crossing whose ``in_tuser`` changes on a word that also carries
  ``in_tlast``, and a front end that sends crossing C + 2 before the
  hand-over of C + 1.

Release 1.1: link enable
------------------------

Release 1.1 adds LINK_ENABLE (specification, Output links and Resets). The
testbench, the model and the new cases are patches in ``eco/`` (``tb.patch``
and ``model.patch``), which ``make eco-sources`` applies with the RTL patch to
a copy in ``build/spu_top_eco1/src/``. The patched bench reads its cases from
that copy, so it runs from the project root like the 1.0 bench. The patches
are made from the released files and a working copy by
``scripts/make_patch.sh``.

=========================  ===================================================
target                     runs
=========================  ===================================================
``make eco-bench``         the ten released runs and the seven link enable
                           runs below on the patched copy, in Verilator, built
                           in ``build/spu_top_eco1/bench``
``make eco-bench-sim``     the same runs in the four-state simulator
=========================  ===================================================

How the bench follows the enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench keeps the last eight LINK_ENABLE writes, each with the edges at
which it can land. A header at edge H sees a write that changed the register
at H - 1 or earlier, so a write in the header's own cycle is seen at the next
header. Each link slot then has its outcomes as before, plus one for a
disabled link: ``tvalid`` and ``tlast`` low and ``tdata`` zero in all 28
cycles, and no missing crossing counted for MISSING[n]. A header without its
stub words, or stub words without their header, matches no outcome.

For this rule to be checked cycle by cycle, the bench must know the edge at
which each write lands. In the link enable runs ``pclk`` runs at exactly 13
core cycles (11.6 ns, 86 MHz) with its edges a third of a core cycle after
those of ``clk``, so a write on an idle bridge lands a fixed number of cycles
after the bench drives its setup phase. Each run finds that number first from
ROUTE writes: the bank select follows the same rule (specification, Output
links), so a header that takes the new bank shows that the write landed
before its edge. Six ROUTE writes fix it at 24 cycles. From then on every
LINK_ENABLE write has one landing edge, and every slot of every link has one
expected outcome. Because 13 and 28 share no factor, successive ``pclk``
edges reach each cycle of a slot.

Two kinds of write keep a window of edges instead, and a header inside it
may take either value: the writes of the register run, which follow each
other without a pause, and the first write after a core reset, which waits
for the bridge to be armed.

The released runs keep their 10 ns ``pclk`` and are unchanged, except
``registers``. It used 0x010 as an unmapped address, which is LINK_ENABLE in
1.1, and takes 0x018 in its place. The unchanged run fails on the patched RTL
with ``APB read 010: pslverr 0, expected 1``.

Model and cases
~~~~~~~~~~~~~~~

The model gains the register map (``Registers``: reset values, refused
accesses and read-back, with LINK_ENABLE at 0x010, reset 0xFF, bits 7:0, the
other bits read as zero, never refused), the header rule
(``link_enable_at``), and the enable in ``Top.read_slot``: a link whose
header finds its bit at 0 sends nothing and counts no missing crossing.

The generator writes two new cases, after the released ones and from their
own seed:

- ``link``: 240 slots. Banks 0 to 5 send one-record crossings of 0 to 24
  matched seeds (1 to 13 link words), banks 6 and 7 one-word crossings with
  one left out every third slot (bank 6) and every other slot (bank 7), so
  that they send missing headers. The generator checks with the top model
  that only banks 6 and 7 send missing headers, and that link 7 disabled for
  20 slots sends nothing there and counts 10 missing crossings fewer.
- ``link_access.hex``: 75 accesses with the read data and ``apb_pslverr``
  that the model's register map gives.

The released case files that the patched generator writes are byte-identical
to the 24 files in ``tests/cases/bench``.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - ``+test=enable_cycles``
     - writes of 0x55 and 0xAA in turn, each disabling four links and
       enabling the other four, until every link has been disabled and
       enabled by a write that lands in each of the 28 cycles after a header
       edge (58 writes; the traffic restarts once after a core reset)
   * - ``+test=enable_header``
     - writes that land in a header's own cycle, each disabling one link and
       enabling the one before, so every link is disabled and enabled in that
       cycle; the header of that cycle must keep the old value and the next
       one take the new. Writes of 0x00 and 0xFF that land in the cycle before
       a header (taken at that header) and the cycle after (taken a slot later)
   * - ``+test=enable_route``
     - link 2 disabled while ROUTE changes twice, once in a header's cycle,
       then enabled in a header's cycle with the bank of the live ROUTE; links
       2 and 6 disabled while every link takes bank 5; a ROUTE change a slot
       before the link is enabled again
   * - ``+test=enable_shared``
     - links 1, 3 and 6 on bank 3 and links 0 and 7 on bank 7; each link of a
       pair disabled alone and both together, every link disabled, then all
       enabled
   * - ``+test=enable_missing``
     - links 3 and 7 on bank 7; with link 7 disabled MISSING[7] reads the same
       value after ten slots while MISSING[3] counts on, a clearing write
       gives 0 and it stays 0, and once enabled it counts again (at least 3 in
       eight slots); both links disabled, both counts frozen
   * - ``+test=enable_reset``
     - finding E2: a core reset alone in the middle of a crossing with
       LINK_ENABLE = 0x5A. Every link sends a header in each of the first six
       slots read after the reset, and LINK_ENABLE reads 0xFF. A second round
       with 0x7E writes the register again at the first chance after the
       reset
   * - ``+test=enable_register``
     - from ``link_access.hex``: the reset value at 0x010 to 0x013; writes of
       0xFFFFFFxx for 24 values (each bit set alone and cleared alone, 0x00,
       0xFF, 0x55, 0xAA and four random ones) at byte addresses 0x010 to
       0x013, each read back as 0x000000xx; bit 8 alone and random upper
       bits; writes to ROUTE, STATUS, 0x014 and 0x018 leave it alone. No
       access to it ends with ``apb_pslverr``, and the links follow each
       value written

Each run ends by reading every MISSING counter against the bench's count.
The sign-off allows twelve runs, so ``designs/spu_top_eco1.json`` runs the
seven as two chains, ``+test=enable_cycles+enable_header+enable_route`` and
``+test=enable_shared+enable_missing+enable_reset+enable_register``. In a
chain each test starts after a core reset with its own traffic.

The design review's findings of 1.1 are covered as follows:

======  ===================================================================
review  run
======  ===================================================================
E1      ``+test=enable_cycles`` (disable and enable again),
        ``+test=enable_header`` (write in the header cycle); on the ECO
        netlist these are the sign-off's gate-level runs of the two chains
E2      ``+test=enable_reset``
======  ===================================================================

Broken copies
~~~~~~~~~~~~~

Each run ran once on eleven copies of the patched RTL, each with one fault
written in by hand. The copies are not kept. Every run fails on at least nine
of them. The last copy breaks only the core reset rule of finding E2, and
fails only the two runs that reset the core in traffic.

.. list-table::
   :header-rows: 1
   :widths: 20 34 14 32

   * - copy
     - change
     - runs that fail
     - first failure
   * - enable not sampled
     - the stub words and ``tlast`` gated by the live bit, not by the bit
       sampled at the header
     - 5 of 7 (not ``missing``, ``reset``)
     - ``enable_cycles``: link 0 word 8 of the slot for crossing fb1: got
       0/0/b1700900b0d00900, expected 1/0/b1700900b0d00900
   * - header sampled
     - the header gated by the bit sampled at the previous header
     - 7 of 7
     - ``enable_header``: link 0 word 0 of the slot for crossing faf: got
       1/0/faf60030c0000000, expected 0/0/0000000000000000 (link disabled)
   * - write refused
     - LINK_ENABLE left out of the register map, so its accesses are refused
     - 7 of 7
     - ``enable_register``: access 0 to 010: pslverr 1, expected 0
   * - write ignored (E1)
     - the settings gate's enable without the LINK_ENABLE write
     - 7 of 7
     - ``enable_register``: link 0 word 0 of the slot for crossing f92: got
       1/0/f925802cb0000000, expected 0/0/0000000000000000 (link disabled)
   * - reset to 0x00
     - reset value 0x00
     - 7 of 7, and the released runs
     - ``enable_register``: access 0: 010 reads 00000000, expected 000000ff
   * - sampled bit behind the data gate (E1)
     - each link's sampled enable clocked through its data register's gate
     - 7 of 7
     - ``enable_cycles``: link 1 word 1 of the slot for crossing fad: got
       1/0/63130c0060930c00, expected 0/0/0000000000000000 (link disabled),
       a stub word without its header
   * - LINK_ENABLE behind the response gate (E1)
     - the register clocked through the response gate, whose enable lacks the
       reset, so it starts at 0 in this simulator
     - 7 of 7, and the released runs
     - ``enable_reset``: link 0 word 0 of the slot for crossing f8b: got
       0/0/0000000000000000, expected 1/1/f8b0000008000000 (missing header)
   * - write through
     - the links take a written value in the cycle of the write
     - 5 of 7 (not ``reset``, ``register``)
     - ``enable_header``: link 0 word 0 of the slot for crossing fae: got
       0/0/0000000000000000, expected 1/0/fae1800c30000000
   * - missing counted
     - MISSING[n] counts the missing crossings of a disabled link
     - 7 of 7
     - ``enable_missing``: MISSING[7] reads 16, expected 10 to 12
   * - links 2 and 3 swapped
     - link 2 takes bit 3 and link 3 bit 2
     - 6 of 7 (not ``shared``)
     - ``enable_header``: link 2 word 0 of the slot for crossing fc9: got
       1/0/fc92001042000000, expected 0/0/0000000000000000 (link disabled)
   * - kept through a core reset (E2)
     - LINK_ENABLE set to 0xFF only at power-up, not by the core reset
     - ``cycles`` and ``reset``
     - ``enable_reset``: link 0 word 0 of the slot for crossing fb8: got
       0/0/0000000000000000, expected 1/1/fb80000008000000 (missing header)

Results
~~~~~~~

All seventeen runs pass on the patched RTL in Verilator (``make eco-bench``)
and in the four-state simulator (``make eco-bench-sim``). Times are the
Verilator runs on one thread, after a build of 69 s on two threads; the whole
``make eco-bench`` took 1 min 40 s, and ``make eco-bench-sim`` 38 s.

===========================  ===========  =======================
run                          Verilator    four-state simulator
===========================  ===========  =======================
ten released runs            25.7 s       pass
``enable_cycles``            1.0 s        pass
``enable_header``            0.6 s        pass
``enable_route``             0.4 s        pass
``enable_shared``            0.5 s        pass
``enable_missing``           0.6 s        pass
``enable_reset``             0.4 s        pass
``enable_register``          0.7 s        pass
===========================  ===========  =======================

The runs print what they found:

- ``bridge: a write lands 24 cycles after its setup phase is driven (6 ROUTE
  writes)``, in every run that times the bridge.
- ``enable_cycles: 58 writes``.
- ``core reset with LINK_ENABLE = 5a: slot C0+3 begins at edge 75 after the
  reset, every link sends its header``, counted from the last edge at which
  the reset was low. This is the earliest case of the specification's 75 to
  129 edges.

The sign-off's bench and mutant checks ran alone on the patched copy, each
into its own folder:

::

    PASS  bench        16 of 16 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 673 s
            note: survivor 24 (all): rtl/spu_deskew.sv:158: 'push_address[3:1] == 3'd0' stuck at 0 ...

The bench check found ``pclk`` at 10.0 and 11.6 ns and both chains passing.
The draw over all modules caught 29 of 30 (3 more proved equivalent) and the
control draw 20 of 20, at ``-j 4``. One mutant fell in the new logic, the
``!header`` term of link 6's data gate enable inverted, and the first chain
caught it. The survivor is that of 1.0 (Top mutant draw in CI), the
queue-time clear of a header with no stubs.

What is not checked in 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

- LINK_ENABLE writes with the 10 ns ``pclk``. The link enable runs use a
  ``pclk`` of 13 core cycles so that each write lands at a known edge; the
  released runs keep 10 ns and do not write LINK_ENABLE.
- A LINK_ENABLE write cut by an APB reset.
- The landing of the first write after a core reset. The bench sees it only
  as a window (from 30 to 162 edges after the reset in ``enable_reset``), in
  which a header may take either value, so the specification's edge 90 is
  not measured.
- The gate-level runs on the ECO netlist. They belong to the ECO's whole
  sign-off run, which is not part of this note.

Release 1.1: own checks on the ECO
----------------------------------

Release 1.1 changes only the top, so the project's own checks run again on
the ECO's layout of ``spu_top`` together with the 1.0 slice. The 1.0 targets
do the work. They take the top's layout folder (``CHECK_TOP_DIR``), its
sign-off run (``TOP_SIGNOFF``) and their output folders (``CHECKS_DIR``,
``SCAN_DIR``, ``XSIM_DIR``) as settings, and the targets below set these to
the ECO's folders. With their defaults the 1.0 targets print the same commands
as before, and pointed at the sign-off runs of release run 2 they give its
figures again.

============================  ====================================================
target                        runs
============================  ====================================================
``make eco-checks``           flat timing in ``func`` and ``shift`` at SS and FF,
                              clock insertion and skew, the summed drop, the SLVT
                              share, utilization, the scan shift through the 36
                              chains of the top and the four-state reset
                              simulation, with results in
                              ``build/spu_top_eco1/checks/``
``make eco-scan-sim``         the scan shift alone
``make eco-xsim``             the four-state reset simulation alone
``make eco-checks-faults``    the planted faults below
============================  ====================================================

Until a sign-off run of the ECO has read its layout, flat timing and the
clock report extract the top's parasitics in their own session, as they do
for 1.0, and the session line of each report names the file. The drop sum
cannot be made then, and fails.

Four-state reset on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-xsim`` runs ``tests/xsim_tb.sv`` on the ECO's final netlist and
the slice's final netlist. The kit's cell models are prepared as for the scan
run (every threshold flavour on the RVT models, no timing checks), and the
SRAM and clock gate take the bench's models in ``tb/models``. Every flop
starts unknown. From the first edge after each reset, no ``in*_tready``,
``out*_tvalid``, ``out*_tlast``, ``apb_pready`` or ``apb_pslverr`` may be
unknown, and no word may go out with unknown data.

The plusarg ``+link_enable`` adds the checks of release 1.1. Without it the
bench is that of 1.0, which ``make xsim`` runs on the RTL.

- LINK_ENABLE reads 0x000000FF, without ``apb_pslverr``, after power-up and
  after the core reset in mid-traffic.
- A write of 0xFFFFFFF7 reads back as 0x000000F7.
- From one slot after that write, link 3 sends nothing for four slots
  (``out3_tvalid`` and ``out3_tlast`` low, ``out3_tdata`` zero).
- After 0xFF is written again, link 3 sends headers again.

Planted faults
~~~~~~~~~~~~~~

``make eco-checks-faults`` runs the cases of ``make checks-faults`` with the
ECO's top (a slice read register on the early clock, every cell SLVT, wide
rows, and two drop reports) and three edits of a copy of the ECO's netlist.
The edits in ``tests/cases/xsim/`` see the netlist as one piece, so that an
edit can take a net from another cell. Each must fail with the line of its
``.expected`` file.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - case
     - edit
     - first finding
   * - ``link_enable_response_leaf``
     - LINK_ENABLE bit 3 on the clock leaf of the APB response gate, whose
       enable lacks the reset (design review, E1)
     - ``out3_tvalid is x`` at 136.5 ns, the first header after power-up
   * - ``link_enable_unknown_input``
     - the D input of LINK_ENABLE bit 3 tied to X
     - ``out3_tvalid is x`` at 136.5 ns
   * - ``link_enable_sampled_behind_data_gate``
     - link 3's sampled enable on the leaf of its data register's gate (E1)
     - ``out3 sent while disabled`` at 972.3 ns, a stub word with ``tlast``
       in the quiet slots

Results
~~~~~~~

The figures come from run ``eco_checks_1``: ``make eco-checks THREADS=4`` on
the ECO layout that run ``eco_signoff_2`` signed off (``8_final.def`` with
the SHA-256 ``78da776e...d0c1695``), with that run's parasitics for the top
and the slice's sign-off run of release run 2 for the slice.

===================================  ====================  ====================
check                                release 1.0           ECO
===================================  ====================  ====================
setup WNS, ``func``, SS              +40.0 ps              +12.2 ps
hold WNS, ``func``, SS               +30.8 ps              +30.8 ps
setup WNS, ``shift``, SS             +432.0 ps             +430.0 ps
setup WNS, ``func``, FF              +273.5 ps             +261.8 ps
hold WNS, FF (both modes)            +12.7 ps              +12.7 ps
least setup across the boundary      109.7 ps              113.2 ps
least hold across the boundary       21.8 ps               23.2 ps
insertion at SS, min to max          435.2 to 476.6 ps     436.3 to 481.1 ps
skew at SS                           41.3 ps               44.8 ps
insertion at FF, min to max          242.4 to 277.3 ps     242.1 to 277.2 ps
skew at FF                           34.9 ps               35.1 ps
SLVT share (limit 32%)               12,555 of 208,290,    12,586 of 208,524,
                                     6.0%                  6.0%
top utilization                      73.2%                 73.2%
scan shift, 36 chains                37,398 stages         37,414 stages
four-state reset                     pass (RTL, netlist)   pass (netlist)
summed drop (limit 3%)               1.27% VDD, 1.43% VSS  1.27% VDD, 1.43% VSS
===================================  ====================  ====================

We note the following on these results:

- The worst setup path at SS is new. It runs from LINK_ENABLE bit 1 to the
  enable of link 1's data gate, with +12.2 ps. With the top's parasitics from
  the layout tool's own extraction, which is what ``make eco-checks`` uses
  until the ECO has a sign-off run, the same path has +1.7 ps.
- The four-state run on the ECO's netlist sent 365 headers (225 of them
  missing) and 140 stub words. Link 3 sent nothing in its four quiet slots,
  and 12 headers after it was enabled again.
- The scan shift covers 36 chains: 32 that pass through a slice and the
  top's own four, which hold the 16 new scan flops. The slice's own run of
  its four chains is that of 1.0.
- A sign-off run that had not judged the slice's GDS counted no power in the
  slices (run record ``eco_signoff_1``), and its top drop of 0.44% left them
  out. ``drop_sum.py`` now fails a top report whose macro power is zero.
- All nine planted faults were caught.
- The 1.0 targets (``make checks``, ``make scan-sim-top``, ``make xsim``,
  ``make checks-faults``) print the same commands as before. Pointed at the
  sign-off runs of release run 2, ``make checks`` gave its reports again,
  figure for figure.

Release 1.2: link status and ID
-------------------------------

Release 1.2 adds STATUS[15:8] and changes ID to 0x5350_0012 (specification,
Output links, Link status). Its testbench and model changes are patches in
``eco/1.2/``, taken against the 1.1 patched copy, which ``make
eco2-sources`` applies after 1.1's to a copy in ``build/spu_top_eco2/src/``.
The released runs and the seven link enable runs stay, with the ID that the
``registers``, ``apb_reset`` and ``enable_register`` runs expect changed to
0x5350_0012; the patched generator writes that ID into ``link_access.hex``.

=========================  ===================================================
target                     runs
=========================  ===================================================
``make eco2-bench``        the ten released runs, the seven link enable runs
                           and the six runs below, in Verilator
``make eco2-bench-sim``    the same runs in the four-state simulator
=========================  ===================================================

Every STATUS read is compared with a model of STATUS that the bench builds
from the link outputs at each header, so a read also confirms that STATUS
agrees with what the link sent.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - covers
   * - ``+test=status_power``
     - STATUS exactly 0 after power-up, then read back to back through the
       alignment
   * - ``+test=status_reset``
     - finding S2: LINK_ENABLE = 0xF7, a core reset alone in the middle of a
       crossing, 0xF7 written again; in the first round the front end sends
       on and STATUS reads 0xFF until the rewrite lands, in the second it
       stops at the reset and STATUS reads 0 until the alignment, with bit 11
       staying 0 after it
   * - ``+test=status_header``
     - each link disabled and enabled again in traffic; reads in a header's
       own cycle and one edge later; after a core reset, the four exact reads
       at the alignment edge, one edge later, the first header and one edge
       after it
   * - ``+test=status_shared``
     - links 1 and 6 on bank 3 and links 0 and 7 on bank 7, each disabled
       alone and in pairs
   * - ``+test=status_register``
     - ID and STATUS reset values at all four byte addresses, refused writes
       that change nothing, the zero bits of STATUS, the unused LINK_ENABLE
       bits, and STATUS unchanged through an APB reset alone
   * - ``+test=id_value``
     - ID reads 0x5350_0012 at each byte, in traffic, after refused writes and
       after each reset alone

The sign-off allows twelve runs, so ``designs/spu_top_eco2.json`` adds the
six to 1.1's two chains:
``+test=enable_cycles+enable_header+enable_route+status_header+status_shared+id_value``
and
``+test=enable_shared+enable_missing+enable_reset+enable_register+status_power+status_reset+status_register``.
In that chain ``status_power`` starts after both resets rather than from
power-up; ``make eco2-bench`` runs it alone, from power-up.

The design review's findings of 1.2 on the function are covered as follows;
S1 and S3 concern the layout and are covered by flow runs (Release 1.2: own
checks on the spare levels, below).

======  ===================================================================
review  run
======  ===================================================================
S2      ``+test=status_power``, ``+test=status_reset`` and
        ``+test=status_register``; on the ECO 2 netlist these are the
        sign-off's gate-level runs of the two chains, and the four-state
        reset run with ``+status_bits``
======  ===================================================================

Broken copies
~~~~~~~~~~~~~

Each new run ran once on five copies of the patched RTL, each with one fault
written in by hand. The copies are not kept.

=====  ==============================================  =========================================
copy   fault                                           runs that failed
=====  ==============================================  =========================================
B1     STATUS[15:8] without the aligned term           ``status_power``, ``status_reset``,
                                                       ``status_header``, ``status_register``
B2     the live LINK_ENABLE in place of the sampled    ``status_header``
       enable
B3     ID left at 0x5350_0001                          ``status_register``, ``id_value``
B4     the bits of links 1 and 6 swapped               ``status_header``, ``status_shared``
B5     the bits of links 2 and 5 swapped               ``status_header``
=====  ==============================================  =========================================

Results
~~~~~~~

All 23 runs pass on the 1.2 patched RTL in Verilator (``make eco2-bench``,
28.6 s of runs, 2.8 s of them the six new ones) and in the four-state
simulator (``make eco2-bench-sim``). The sign-off's bench check alone on the
patched copy passed, 16 of 16 items, in 21.9 s of simulation. The six runs
also passed from a random start state in Verilator, with four seeds.

What is not checked in 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The edge at which STATUS[27:16] first reads C0+1. A read taken at
  B(C0+1) + 1 still returns 0, one edge later than the specification's start
  of slot C0+1 at E0+3 and its read rule imply. The bench models the measured
  edge; the difference is not resolved in the specification. Release 1.3
  settles it (below).
- Polling STATUS every slot. A read takes about 117 core cycles at the
  bench's timed APB clock, and at least 5 APB cycles, about 2 slots, at the
  specified 100 MHz, so the runs read back to back and check each read at the
  edge at which it takes its value. Software that polls sees a change one or
  more slots late.
- The fall of a STATUS bit at the first header after a write in running
  traffic. A read takes its value about 90 cycles after a write lands, more
  than a slot, so the exact edge is read only after a core reset, where the
  write lands several slots before the first header, and only for disabling
  a link. Enabling is checked to the cycle on the link's output, and in
  STATUS in steady state.

Release 1.2: own checks on the spare levels
-------------------------------------------

The spare slice and the two 1.2 tops go through the 1.0 targets with their own
folders, as 1.1's top did, each top with the spare slice in all eight
positions (``mk/release12_checks.mk``).

============================  ====================================================
target                        runs
============================  ====================================================
``make spare-checks``         on ``spu_top_spare``: flat timing in both modes at
                              SS and FF, the clock report, the summed drop, the
                              SLVT share, utilization (the slice's against 1.0's),
                              the scan shift through the 36 chains, the
                              four-state reset with ``+link_enable``, and the
                              spare slice's own clock and Vt reports
``make eco2-checks``          the same on ``spu_top_eco2``, the four-state reset
                              with ``+link_enable +status_bits``
``make spare-checks-faults``  the planted faults below
============================  ====================================================

The clock report also reads both levels' spare lists. Every spare flop must be
a clock sink, on the net that the list names, under no clock gate, and on a
net that feeds no clock gate, slice clock pin or SRAM; the report gives the
number listed and counted at each level and their insertion.

With ``+status_bits`` the four-state reset run expects ID 0x5350_0012, STATUS
after power-up with bits 15:8 all set or all clear as bit 0, and bits 15:8 at
0xF7 while link 3 is disabled.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - case
     - fault
     - finding
   * - ``spares/gated_leaf``
     - the top's first spare flop moved to the settings gate's leaf
     - clocked through the clock gate ``u_apb_regs.u_settings_gate.u_icg``
   * - ``spares/open_clock``
     - a slice spare flop's clock pin left open in the netlist
     - not among the clock sinks
   * - ``spares/def_open_clock``
     - the same in the spare slice's DEF, for the slice's own report
     - not among the clock sinks
   * - ``spares/list_unknown``
     - the top's spare list names a flop that does not exist
     - not among the clock sinks
   * - ``spares/xsim_release_11``
     - the four-state reset with ECO 2's plusargs on the spare top's netlist,
       which has 1.1's ID
     - ``ID read gave 53500001``

All five are caught. With the gated leaf the skew still reads 44.8 ps, so
skew alone would not have found a spare flop behind a clock gate.

Release 1.3
-----------

Release 1.3 gates the clock of each SRAM with its access and the clock of
each deskew write-queue entry with its load enable, and changes ID to
0x5350_0013 (specification, Read port, Formatter and deskew memory). Nothing
else changes at the ports, so the bench keeps every run of 1.2. Its
testbench, model and case changes are patches in ``eco/1.3/``, which ``make
lp-sources`` applies after those of 1.1 and 1.2 to a copy in
``build/spu_lp/src``. The patches are made with ``diff -ruN -x __pycache__``
between a copy of the 1.2 sources and one of 1.3; ``tb.patch`` holds the
``tb`` and ``tests`` folders and ``model.patch`` the ``model`` folder.

=========================  ===================================================
target                     runs
=========================  ===================================================
``make lp-bench``          the runs that the design file of ``spu_top_lp``
                           gives the sign-off, the two chains included, in
                           Verilator, built in ``build/spu_lp/bench``
``make lp-bench-sim``      the same runs in the four-state simulator
=========================  ===================================================

Changes to the bench
~~~~~~~~~~~~~~~~~~~~

- ID. The ``id_value``, ``registers`` and ``apb_reset`` runs expect
  0x5350_0013, and so does ``link_access.hex`` of the ``enable_register``
  run. The first run on the 1.3 copy, ``lp_bench_1``, failed the second chain
  with ``access 4: 000 reads 53500013, expected 53500012``: the model had the
  new ID, but the case file had not been written again. The generator of the
  1.3 copy now writes it, and only that line differs from 1.2's. Every other
  case file comes out byte for byte as before.
- STATUS[27:16]. The bench took the first value of the crossing counter from
  what the 1.2 RTL was seen to do. The specification now states that edge
  (Timebase and alignment), and the bench's model of T is written from it:
  T loads C0+1 at B(C0+1) + 1 and the slot's T at B(S) from slot C0+2 on. The
  edges it gives are those of 1.2's model.
- Two exact reads in ``status_header``. After a core reset the run places
  one STATUS read at B(C0+1) + 1, where T must still read 0, and one at
  B(C0+1) + 2, where it must read C0+1, in the same way as its reads at the
  alignment edge. Before, only reads with a window of edges came near this
  edge, and a window can pass either value.

Each of the two new reads was run on two copies of the 1.3 RTL with a fault
written in by hand. The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - fault
     - ``status_header`` reports
   * - T loads C0+1 at B(C0+1), from the row stage's completion (the edge
       that the 1.2 text implied)
     - ``STATUS[27:16] reads f91 at B(C0+1) + 1, expected 000``
   * - STATUS[27:16] read through one more register
     - ``STATUS[27:16] reads 000 at B(C0+1) + 2, expected f91``

Both copies also failed both chains, the second through exact reads of
``status_reset`` (the early copy) and ``status_register`` (the late one).
``status_power`` and ``timebase`` passed on both, since their reads take a
window of edges.

Results
~~~~~~~

Every run passes on the 1.3 RTL with the patches as they now stand. The runs
were made on a copy of their own (``LP_DIR=build/spu_lp_bench``).

- ``lp_bench_1``: ``make lp-bench`` before the changes above, 11 of 12 runs.
  The second chain failed on the ID of ``link_access.hex``.
- ``lp_bench_2``: ``make lp-bench``, 12 of 12 runs, after a build of 79 s on
  two threads; 37.4 s of runs, 1 min 58 s in all.
- ``lp_bench_sim_1``: ``make lp-bench-sim``, 12 of 12 runs, 37 s in all.
- ``lp_bench_3``: ``make lp-bench`` with the 23 single runs of ``make
  eco2-bench`` (``LP_BENCH_RUNS``), 23 of 23 runs in 32.5 s. It is the only
  run of ``status_power`` from power-up; in the chain it starts after both
  resets.
- ``lp_bench_rand_1``: the 12 runs of ``make lp-bench`` from a random start
  state, on a Verilator build of the same sources with ``--x-initial unique``
  run with ``+verilator+rand+reset+2`` and seeds 1 to 4, 48 of 48 runs in
  143 s. This build is not a make target.

==================================================  ================  ==================
run                                                 ``lp_bench_2``    ``lp_bench_sim_1``
==================================================  ================  ==================
``sustained``                                       0.3 s             pass
``findings``                                        0.4 s             pass
``timebase``                                        2.7 s             pass
``config``                                          1.4 s             pass
``silent``                                          10.7 s            pass
``registers``                                       2.4 s             pass
``core_reset +seed=11``                             0.6 s             pass
``apb_reset +seed=12``                              0.4 s             pass
``reset_min +seed=13``                              7.6 s             pass
``mixed``                                           5.0 s             pass
first chain, ``enable_cycles`` to ``id_value``      3.3 s             pass
second chain, ``enable_shared`` to                  2.6 s             pass
``status_register``
==================================================  ================  ==================

The sustained run gives the same figures as 1.2 (``stubs_per_crossing`` 24,
``bank_latency_cycles`` 7, ``bank_latency_spread`` 0). ``status_header``
prints the two new reads, in both simulators:

::

    status_header: STATUS taken at B(C0+1) + 1 reads 00000000, C0 = f90
    status_header: STATUS taken at B(C0+1) + 2 reads 0f910000, C0 = f90

The design review's findings of 1.3 (P1 to P5) concern power, the clock tree
and the sign-off, and are covered by the 1.3 sign-off runs and own checks
below. The runs above cover only the 1.3 RTL's function.

On the netlists and in the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off of ``spu_slice_lp`` and ``spu_top_lp`` in release run
``release_7`` (run record "Release run 7"), as the development runs
``slice_lp_signoff_6`` and ``top_lp_signoff_7`` before it, ran the bench on
the 1.3 RTL (15 and 16 items), coverage, and every run on the synthesized and the final
netlists of each level from four start states (24 of 24 each). Their mutant
draws passed: the slice caught 29 of 30 and 18 of 20 in control logic, the
top 29 of 30 (3 more proved equivalent) and 20 of 20. The survivors are
those of 1.2's draws and are discussed above: ``rd_data[51]`` held between
reads, the hold of writes to the slot under read (two control mutants), and
at the top the queue-time clear of a header with no stubs. No better case was
added for them in 1.3; each needs a bench of the slice, which the sign-off
refuses, or a slice that runs a whole deskew memory ahead.

The own checks of release run ``release_7`` (as of ``lp_checks_7`` before it) ran the four-state reset simulation on
the 1.3 netlists with ID 0x5350_0013 (``+id_13``) and shifted all 36 chains
through the top and the 1.3 slices. ``make lp-equivalence-rtl`` proves the
1.3 RTL, synthesized, equal to 1.2's register by register at both levels,
with ID and the two SRAM clock pins as the listed exceptions; the 730 queue
flops pair by name after a scripted rename from ``queue_data[e]`` to
``g_queue[e].data``, and the clock gates count as load enables. A queue entry
gated on the wrong tail value fails it (``lp-equivalence-rtl-fault``). The
1.3 top, the 1.2 block's layout with one gate input moved, is proved equal
to the 1.3 RTL (``make lp-top-equivalence``), and the 1.2 netlist against
the same RTL differs at ``apb_prdata[0]`` (``lp-top-equivalence-fault``).
The 1.3 slice, the 1.2 slice with the 1.3 gates put in, is proved equal to
the synthesized 1.3 netlist and to the 1.3 RTL by the sign-off's ``equiv``
and ``rtl`` checks. The project's own equivalence step, run on it twice,
ended INCONCLUSIVE both times (no difference found, no relation between the
registers within its budget of about 20 minutes); it is not counted as a
proof. The gate stage that makes the 1.3 slice, and the finder of the queue's
load enables in the 1.2 netlist, stop on each of seven planted inputs
(``make lp-gates-faults``, run ``gates_faults_1``).

What is not checked in 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM's output after an idle cycle. The bench's SRAM model drives an
  unknown word after a cycle without an access, but with the clock gated it
  sees no edge then and holds its last word. A read register that took the
  output after an idle cycle would now give a stale word in place of an
  unknown one, which the links show only where the word differs.
- The clock gates themselves. The bench's gate model is a latch and an AND
  gate, as the kit's cell is, and the enable's timing against the gate's
  clock is left to the sign-off.
- Power. The sustained run gives the activity, and the power figures come
  from the sign-off runs.
- The STATUS read rate (interface notes, Access time). It is counted from
  the RTL: six ``pclk`` cycles a transfer with the setup phase, where the
  1.2 notes above counted five. A throwaway simulation of back-to-back reads
  at 100 MHz, at four phases of ``pclk`` (``apb_rate_1``), gave 60 ns a
  transfer and the read taken 12.7 to 13.5 ns after the setup edge; its
  testbench is not kept. The bench's runs time ``pclk`` at 10 ns or at 13
  core cycles and do not measure it.

Release 1.4
-----------

Release 1.4 is the compact derivative of 1.3 (specification, Sizes). Its
RTL is 1.3's with ID 0x5350_0014, so the bench keeps every run of 1.3. The
testbench, model and case changes are patches in ``eco/1.4/``, which ``make
cp-sources`` applies after those of 1.1 to 1.3 to a copy in
``build/spu_compact/src``. The ``id_value``, ``registers`` and ``apb_reset``
runs and ``link_access.hex`` of the ``enable_register`` run expect the new
ID.

=================================  ===========================================
target                             runs
=================================  ===========================================
``make cp-bench``                  the runs that the design file of
                                   ``spu_top_compact`` gives the sign-off, the
                                   two chains included, in Verilator and then
                                   in the four-state simulator
``make cp-bench-cases``            the 1.4 generator, run in a copy with an
                                   empty case folder, against the patched case
                                   files byte for byte
``make cp-equivalence-rtl``        the 1.4 RTL against 1.3's, register by
                                   register, at both levels
=================================  ===========================================

Each of the last two has a planted fault of its own. ``make
cp-bench-cases-fault`` sets the model's ID back to 1.3's and must change
``link_access.hex`` alone. ``make cp-equivalence-rtl-fault`` sets bit 0 of
ROUTE's reset value in a copy of the 1.4 RTL, and the top's proof must end
with a difference at ``u_apb_regs.route``.

Results
~~~~~~~

The runs are recorded in the run record "Release 1.4 function and
verification".

- ``cp_cases_1``: the 1.4 generator writes all 28 case files of the patched
  copy byte for byte, and with 1.3's ID only ``link_access.hex`` differs.
  The case file is therefore generated, and its ID line comes from the
  model.
- ``cp_bench_1``: ``make cp-bench``, 12 of 12 runs in Verilator after a build
  of 96 s on two threads, and 12 of 12 in the four-state simulator, 177 s in
  all. The sustained run gives ``stubs_per_crossing`` 24,
  ``bank_latency_cycles`` 7 and ``bank_latency_spread`` 0, as in 1.3.
- ``cp_slice_bench_1`` and ``cp_top_bench_1``: the sign-off's lock, design
  and bench checks fail on the second chain of both configurations with
  ``access 4: 000 reads 53500014, expected 53500013``. The sign-off runs the
  bench without a ``+cases`` argument, and the 1.4 bench still takes its
  default case folder from 1.3's copy (``build/spu_lp/src``), which holds the
  1.3 ID. ``make cp-bench`` passes because it names the 1.4 case folder.
  Commit a85fa9b mends the default in ``eco/1.4/tb.patch``.
- ``cp_slice_bench_2`` and ``cp_top_bench_2``: the same checks on a copy of
  the 1.4 bench with that one line changed, made before the patch was
  mended and equal byte for byte to the bench that it now writes. Lock 3 of
  3, design 14 of 14 and bench 15 of 15 at the slice and 16 of 16 at the
  top.
- ``cp_slice_bench_3`` and ``cp_top_bench_3``: the same checks on the
  committed configurations after that commit, with the same counts.

The mutant draws and coverage ran on the same copy of the bench, each alone
into its own folder, at ``-j 4``, before the repairs (column "1.4, before"),
and again in the sign-off runs of release run ``release_9`` on the repaired
RTL and bench:

======================================  ===================  ================================  ===========================
check                                   1.3 (``release_7``)  1.4, before                       1.4 (``release_9``)
======================================  ===================  ================================  ===========================
slice, all modules (26 of 30 needed)    29 of 30             29 of 30                          29 of 30
slice, control logic (14 of 20)         18 of 20             18 of 20                          15 of 20
top, all modules                        29 of 30             29 of 30, 3 more proved           29 of 30, 3 more proved
                                                             equivalent                        equivalent
top, control logic                      20 of 20             20 of 20                          20 of 20
slice coverage, lines and branches      pass                 603 of 603, 246 of 246            634 of 634, 268 of 268
top coverage, lines and branches        pass                 929 of 929, 392 of 394            964 of 964, 417 of 419
======================================  ===================  ================================  ===========================

The repaired RTL draws other mutants in the slice's control logic. Three of
its survivors are new, and we know no test that can catch them, because
each lies in logic that the correlator's stop in cycle 28 leaves without
effect at any port. This rests on reasoning, not on a proof:

- ``write_half == 1'(half)`` inverted in the write enable of seed-buffer
  entry 31, and ``write_valid & (write_half == 1'(half))`` inverted in that
  of entry 27 (``spu_cluster_buffer``). No seed from entry 27 on is
  compared within 28 cycles (a crossing of N one-cycle seeds needs 1 + N + 2
  cycles), so what those entries hold is never read;
- bit 0 of the reset value of the correlator's cycle count
  (``u_correlator.elapsed``), 29 for 28. Counting on from 29 gives one stop
  about 30 cycles after the reset, while no crossing is correlated, and the
  first hand-over loads the count.

The other survivors are those of 1.3, discussed under Mutant survivors and
in the 1.3 notes above:

- slice, all modules: ``rd_data[51]`` stuck at 1 while no read is issued
  (``spu_deskew``, ``u_deskew.rd_data``);
- slice, control logic: ``head_held`` stuck at 0 in ``!head_held``
  (``u_deskew.write_go``), and ``read_address[3:0] == 4'd0`` stuck at 1
  (``u_deskew.reading_slot``), both in the hold of writes to the slot under
  read. A third control mutant, ``ready_count == 2'd3`` stuck at 0 in
  ``u_ingress.in_tready``, hung the bench and counts as caught;
- top, all modules: ``push_address[3:1] == 3'd0`` stuck at 0 in slice 5's
  ``u_deskew.slot_valid``, the queue-time clear of a header with no stubs.

The top's two branches left are the saturation of the 16-bit counters and
the reset bypass in ``test_mode``, as in 1.0.

``make cp-equivalence-rtl`` proves the 1.4 RTL, synthesized, equal to 1.3's
register by register (mode strict) at both levels, with the 1.4 repairs
(``eco/1.4/repairs.patch``) applied to the 1.3 reference and ID the top's
other exception, and each level equal to its own sources. The slice pairs
4,288 registers and the top 3,158. Against 1.3 as released the top differs
at ``in0_tready`` to ``in7_tready`` and ``u_apb_regs.read_data`` bits 0 to 2
alone, the bits in which 0x13 and 0x14 differ. The slice's repair adds
registers, so its proof against 1.3 as released is not run: registers pair
by name. A ROUTE reset value planted in a copy of the 1.4 RTL is found at
``u_apb_regs.route[0]`` (``cp-equivalence-rtl-fault``). The proof step takes
the reference's name and makes no SRAM exception where the reference's
clocks are gated in its own sources, as 1.3's are.

The 1.4 bench has two more tests, written from the failing cases of the
repairs (run record "Release 1.4 repairs"). ``least_latency_end`` runs
slice 0 alone at L = 3 with WINDOW[0] = 11, one crossing a slot in a pattern
of 3, 3 and 30 two-cycle seeds and an empty slot, for 40 slots, and wants
every crossing sent whole on link 0, each 30-seed crossing with 13 stubs and
flag 45; for this test the link checker takes a crossing's correlation to
end 28 cycles after its hand-over. ``ready_reset`` offers a word on every
slice in every cycle through an 8-edge core reset and wants each
``in<N>_tready`` low at exactly F+3 to R+6, counted from the first edges
that sample ``rst_n`` low and high. Both fail on the 1.3 RTL and pass on
1.4's. The two chains of the link case run as one entry, so that the bench
keeps the sign-off's twelve runs.

The compact levels' whole sign-off runs (``cp_slice_signoff_4`` and
``cp_top_signoff_3`` on the repaired layouts, both SIGNOFF PASS) ran the bench on both netlists
from random starts (``gatesim``), proved each level's final netlist equal
to its synthesized one and that to the RTL (``equiv``, ``rtl``), and drew
the mutants again with the figures above. The four-state reset run passes on
the compact netlists with ``+id_14`` (``make cp-checks``, run
``compact_checks_4``).

What is not checked in 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

- No case was added for the four survivors, for the reasons given under
  Mutant survivors.

The project's own equivalence step, which stayed inconclusive on the 1.3
slice's netlist, is conclusive on the compact slice's: ``make
cp-slice-equivalence`` proves its final netlist equal to the 1.4 RTL in
11.6 s, and ``make cp-top-equivalence`` the compact top's in 5.8 s (run
``cp_netlist_equivalence_1``). The 1.3 slice carried its gates as an ECO of
1.2's netlist, where the compact slice has them from synthesis on.
