Arowana-SPU specification
=========================

Arowana-SPU is the core of a tracker trigger back-end ASIC in ASAP7. It takes the
cluster streams of 56 pixel modules, forms stubs (a seed-layer cluster paired with
the nearest correlation-layer cluster, with their bend), holds them in a deskew
memory and sends each crossing out on eight 64-bit links. The core clock ``clk``
runs at 1.12 GHz (892.8 ps), 28 cycles per 40 MHz crossing. The APB clock
``pclk`` runs at 100 MHz and is asynchronous to ``clk``.

The design has two levels. The slice ``spu_slice`` is hardened once and placed
eight times (``u_slice0`` to ``u_slice7``). The top ``spu_top`` holds the slices,
the APB registers, the timebase, the sequencer, the spine stages, the 8x8
crossbar and the eight output links.

This document fixes the formats, the cycle behaviour seen at the ports, and the
floorplan and clocking. Port and register tables are in the interface notes
(Arowana-SPU interface). The Python reference model in ``model/`` follows this
document.

Release 1.1 adds one function to the top, a link enable. Each addition is
marked as added in 1.1. Without those passages the text describes release 1.0,
which has no link enable. Release 1.2 shows the links' sampled enables in
STATUS and reads an ID that tells it from 1.0 and 1.1. Its additions are
marked as added in 1.2, and without them the text describes release 1.1.
Release 1.3 takes power out of both levels and is a drop-in for 1.2. It
gates the clock of each SRAM with its access and the clock of each deskew
write-queue entry with its load enable, and reads ID 0x5350_0013. Nothing
else changes at any port or in any register read. Its additions are marked
as added in 1.3.

Release 1.4 is a compact derivative of 1.3 for a chip with less room. Its
function is that of 1.3 with two repairs, marked as changed in 1.4: the
correlator stops in cycle 28 of every crossing whether or not a crossing
follows, and each stream port closes in the cycle in which its slice's row
reset falls. In 1.0 to 1.3 the correlator finishes every seed when no
crossing follows, and a word offered at a slice's first reset edge is taken
and lost. ID reads 0x5350_0014. Every port keeps its name,
width and direction and every pin its edge, but both levels have a new
outline and new pin positions, so 1.4 is not a drop-in for 1.3 (see Sizes
and Pins). Its additions are marked as added in 1.4.

Data flow
---------

Each slice receives one AXI4-Stream of 64-bit words, one word a cycle at most.
A crossing is a run of words with one crossing number on ``in_tuser``, ended by
``in_tlast``. Each word carries a word header and four cluster slots.

#. ``spu_ingress`` registers the word and finds crossing ends.
#. ``spu_unpacker`` splits the valid slots by layer and writes them, compacted,
   into the two cluster buffers, with their record number.
#. ``spu_cluster_buffer`` (seed layer, correlation layer) holds 32 entries in
   each of two halves. The unpacker fills one half while the correlator reads
   the other; the halves swap at the hand-over.
#. ``spu_correlator`` takes one seed a cycle and compares it with
   ``CANDIDATES`` (12) correlation entries.
#. ``spu_formatter`` packs the stubs two to a word and writes them, then the
   header, through a write queue.
#. ``spu_deskew`` holds 32 crossings in two 256x64 SRAMs split by crossing
   parity, with a valid flag for each slot.

At the top, the timebase counts crossings, the sequencer reads crossing
``M = T - L`` from all eight slices at once, and each output link sends the
crossing of the bank that the routing table gives it.

Formats
-------

Input word
~~~~~~~~~~

=========  ==========================================================
bits       field
=========  ==========================================================
63:61      module number 0..6; 7 marks an idle word
60:58      number of valid slots, 0..4 (5 to 7 are taken as 4)
57         last word of the record
56         reserved, ignored
55:0       four 14-bit cluster slots; slot k at bits 14k+13:14k
=========  ==========================================================

Slots 0 to n-1 are valid, where n is the number of valid slots. A cluster slot
holds the layer flag in bit 13 (0 seed layer, 1 correlation layer), the 10-bit
half-strip address in bits 12:3 and the 3-bit width in bits 2:0.

An idle word carries no clusters and neither opens nor closes a record. Its
``in_tlast`` and ``in_tuser`` still count.

Crossings
~~~~~~~~~

A crossing ends at an accepted word with ``in_tlast`` high. An accepted word
whose ``in_tuser`` differs from that of the previous accepted word of the same
crossing also ends the crossing before it; that crossing is flagged truncated,
and the word starts the next crossing. The crossing number is the ``in_tuser``
of a crossing's first word.

If the word that changes ``in_tuser`` also carries ``in_tlast``, both
crossings end at it. The older one is flagged truncated, and both are handed
over and sent, but ``crossing_done`` pulses only for the one-word crossing.

The front end sends one crossing every 28 cycles at most, and the words of a
crossing lie within its own 28-cycle slot. At most 28 words form one crossing.

Records
~~~~~~~

A record is a run of words of one module, ended by a word with the last-word
bit. Records are numbered 0 to 6 in order of arrival within a crossing.

- A word of another module while a record is open closes the open record and
  opens a new one. The record error flag is set.
- A module that opens a second record in one crossing sets the record error
  flag. Its clusters form a new record.
- Only seven records are kept. An eighth or later record sets the record
  overflow flag, even when it brings no cluster, and its clusters are dropped,
  so the first seven records stay intact. Clusters of an eighth or later
  record do not count toward the 32 of their layer and set no other flag.
- A crossing end closes an open record.

Within a record the clusters of each layer must arrive in strictly ascending
address. A cluster whose address is not above the previous one of its record
and layer is stored, may miss its partner, and sets the order error flag.

A 33rd cluster of one layer in a crossing is dropped and sets the cluster
overflow flag. A dropped cluster sets that flag alone: it is not compared
with the cluster before it, so it never sets the order error flag.

Stub
~~~~

=========  ==========================================================
bits       field
=========  ==========================================================
31:29      module number
28:19      seed half-strip address
18:16      seed width
15:11      bend, correlation address minus seed address, two's complement
10:8       correlation cluster width
7:0        zero
=========  ==========================================================

Header
~~~~~~

The slice writes the header as word 0 of the crossing's slot. The output link
adds the bank number and the missing flag.

=========  ==========================================================
bits       field
=========  ==========================================================
63:52      crossing number
51:47      stub count, 0..24
46:40      drop flags, below
39:34      seed clusters stored, 0..32
33:28      correlation clusters stored, 0..32
27         missing (link only; 0 in the memory)
26:24      bank number (link only; 0 in the memory)
23:0       zero
=========  ==========================================================

======  ====================  ==================================================
flag    name                  set when
======  ====================  ==================================================
40      truncated             the crossing was ended by a change of ``in_tuser``
41      cluster overflow      a cluster beyond 32 in a layer was dropped
42      order error           a cluster broke the ascending order of its record
43      record error          a record was closed by another module, or a module
                              opened a second record
44      record overflow       an eighth or later record was opened (its clusters
                              are dropped)
45      seeds not reached     the correlator stopped before every seed was compared
46      stubs dropped         stubs beyond 24 were found
======  ====================  ==================================================

Stub words
~~~~~~~~~~

Stubs are stored in seed order, two to a word. Stub 2k goes to bits 31:0 and
stub 2k+1 to bits 63:32 of word k+1. With an odd count the upper half of the
last word is zero. A crossing uses words 1 to ceil(count/2) of its slot.

Slice behaviour
---------------

Ingress and reset
~~~~~~~~~~~~~~~~~

``in_tready`` is a register, low while the slice is in reset and for 4
cycles after its reset ends, and high otherwise. It falls one edge after the
slice first samples its reset low, so the top closes each stream port in the
cycle in which the slice's row reset falls (``in<N>_tready`` is the slice's
``in_tready`` and that reset), and no word is taken while the slice is in
reset (changed in 1.4). The ingress registers every accepted word.

After a reset the ingress discards words until it has seen a crossing end, an
accepted word with ``in_tlast`` or a change of ``in_tuser`` from the first word
it accepted. The discarded crossing is not reported. With ``in_tuser``
changing, the word that changed it starts the first reported crossing. So a
crossing that was cut by the reset is never sent as complete.

``crossing_done`` pulses for one cycle for each completed crossing, with its
number on ``crossing_number``. Its output register loads at edge E+1, where E
is the edge at which the slice accepted the crossing's last word (for a
truncated crossing, the word that started the next one).

Hand-over
~~~~~~~~~

The hand-over swaps the buffer halves. Its time is

    H(C) = max(end(C) + P, H(C-1) + 28)

where end(C) is the edge at which crossing C ended and P = 3 is the
unpacker's pipeline depth. A forced hand-over (below) is taken at a+3, where a
is the edge that accepted the next crossing's first word. The ``handover``
pulse is high in the cycle that ends at edge H, and the correlator's cycle 0
follows H. So a short crossing after a full one does not cut the full one's
correlation, and the correlator has 28 cycles for every crossing that is not
handed over by force (Correlator). If a
word of crossing C+2 reaches the unpacker before H(C+1), which the front end
must not send, the hand-over is taken at once and the seeds not reached are
counted.

At the hand-over the slice latches the seven windows from ``cfg_window``, and
the unpacker's counts and record table of the half that was filled.

Correlator
~~~~~~~~~~

For each seed s, taken in the order in which the seeds were stored, let r be
its record and W the half-width of its module's window. A correlation entry e
is eligible when it belongs to record r and ``|addr(e) - addr(s)| <= W``. The
stub pairs s with the eligible entry nearest to it; of two equally near the
lower address wins. The bend is ``addr(e) - addr(s)``. A seed with no eligible
entry forms no stub.

The hardware finds this entry with a window pointer into the correlation
buffer and a view of ``CANDIDATES`` (C = 12) consecutive entries from it.
The plan allowed 6 to 12 candidates; 12 brings the slice nearest its planned
size (the trial synthesis is recorded in the run table).
Entries at or beyond the half's entry count are masked.

- An entry of the view is below seed s when it belongs to s's record and its
  address is below ``addr(s) - W``.
- ``count(x, s)`` is the number of leading entries of the view at x that are
  below s, from 0 to C.
- One pointer step for seed s moves x to ``x + count(x, s)``. The pointer is
  aligned for s after a step with a count below C. Because a record's
  addresses ascend, the aligned view starts at the first entry of the record
  that is not below s's window.
- A seed with ``2W + 1 <= C`` is compared in one cycle, on the view at its
  aligned pointer a(s). A seed with ``C < 2W + 1 <= 2C`` takes two cycles, on
  the views at a(s) and a(s) + C. A window with ``2W + 1 > 2C`` is refused by
  the registers.
- The pointer for the next seed of the same record starts at a(s). Its first
  step is taken in the first compare cycle of s, and a second one in the
  second compare cycle of a two-cycle seed. Each further step costs a wait
  cycle.
- A second pointer aligns the first seed of the next record. It starts at that
  record's first correlation entry and takes its first step in the first
  compare cycle of the current record, then one step every cycle until it is
  aligned. When the current
  record's last seed is done, the next record's first seed is compared at
  once if that pointer is aligned; otherwise each further step costs a wait
  cycle.
- In the first cycle after the hand-over the second pointer takes its first
  step for the crossing's first seed, so the first compare is at cycle 1 at the
  earliest.

Pointers never move back within a record, and a record's entries are passed
once by one of the two pointers. So the steps with a count of C number at most
32 / C, two at 12 candidates, in a crossing, and a crossing of 24 one-cycle
seeds needs at most 1 + 24 + 2 = 27 cycles, so it always fits in 28. The
sustained case (every seed matched at seed + 1) needs 25.

The correlator stops in cycle 28 of a crossing, where the next hand-over
stops it when crossings arrive one every 28 cycles (changed in 1.4). It stops there also when
no crossing follows, so a crossing's stubs and flags do not depend on when the
next crossing comes, and only a forced hand-over (Hand-over) stops it earlier.
Cycles 1 to 27 are usable, and a two-cycle seed counts only if its second view
falls in or before cycle 27. A seed whose compare has not finished by then
forms no stub and sets the seeds-not-reached flag. Of two entries at one
address, which only an order error can give, the lower buffer index wins.

The nearest select is pipelined: a stub leaves the correlator 3 cycles after
its seed's last compare cycle. The crossing's finish follows 4 cycles after
its last compare cycle. It comes in cycle 4 for a crossing with no seeds, in
cycle 31 for a crossing stopped in cycle 28, and 4 cycles after the pulse of a
forced hand-over. The
formatter therefore keeps each crossing's number, flags and counts until its
finish.

Formatter and deskew memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The formatter packs stubs two to a word and queues each word as soon as it is
full, and the last odd stub with the header. The header is queued in the
cycle after the crossing's finish, behind the last stub word, so the write
queue takes it at edge H + f + 2 for a finish in cycle f (Correlator). Stubs
beyond 24 are dropped and flagged.

The write queue holds 10 words. A read from the read port always has the SRAM;
a write that meets it waits in the queue. Each entry of the queue is clocked
through its own clock gate, whose enable is the entry's existing load enable,
a push with the tail at that entry (added in 1.3). An entry so loads and holds
exactly as before, and its clock runs only in the cycles that load it. A write
to the slot that the sequencer is reading also waits, from the read of word 0
until word 12 has been read, so a slice that runs ahead of the timebase can
never put a new crossing's stubs under an old header. The worst case fills 10
entries: a crossing cut by the deadline queues its odd last word and its
header just as the next crossing's stubs arrive one a cycle, while 13 reads
hold the queue's head. A full queue still takes a word in the cycle in which
its head is written. An assertion in the RTL fires on a word that finds the
queue full without a head write.

The RTL checks its invariants with assertions: the queue above, the link's
header stub count of at most 12, the one-hot winner of the nearest select, the
one-hot pointers of the correlator and its stop by cycle 28, the formatter's
order of stub words and header, and writes only to the buffer half that the
correlator does not read. Each module's checks stay quiet until it has seen
its reset low at a clock edge, because sign-off's gate-level runs start the
other level's RTL from random states. The guard is a variable with an initial
value that only the checks read, not a flop, so such a run cannot start it
set. The checks stand outside synthesis (``ifndef SYNTHESIS``), and the
netlists are the same with and without them. Both simulators of the testbench
run them.

Crossing C uses the SRAM of parity C[0] at address ``{C[4:1], word[3:0]}``.
Each of the 32 slots has a valid flag:

- cleared by the core reset;
- cleared when a crossing's first stub word or its header enters the write
  queue, and again when its first stub
  word is written, which covers an older header of the same slot still in the
  queue after a forward jump of 32 crossings;
- set when its header is written into the SRAM;
- cleared by a read of word 0 of the slot from the read port.

``rd_slot_valid`` returns beside ``rd_data`` and gives the flag as it stood
when the read reached the SRAM, before that read cleared it. When a read and
the header write of the same slot meet, the read wins, the header waits and the
read returns the flag clear, or an older header that fails the link's number
check. A crossing that is only partly written therefore
reads as not valid, and a slot whose header was already read once reads as
not valid until it is written again.

Read port
~~~~~~~~~

``rd_valid`` and ``rd_addr`` are registered at the slice's port (edge R).
The SRAM takes the address at edge R+1. ``rd_data`` and ``rd_slot_valid``
are registered at the port at edge R+2. Both reset to zero and hold their
values between reads.

The SRAM's output is undefined after a cycle without an access, so the port
register takes it only in the cycle after a read. From 1.3 on, the clock of
each SRAM is gated with its read or write in the cycle, and an idle SRAM sees
no clock edge (added in 1.3). Its output after an idle cycle is still never
taken, so nothing changes at the port.

Status
~~~~~~

``status_valid`` pulses for one cycle, one cycle after a header is queued, with the
crossing's drop flags on ``status_flags[6:0]`` (flag 40 at bit 0).

Top behaviour
-------------

Bank latency
~~~~~~~~~~~~

A read passes the same registers for every bank, counted from the
sequencer's request register:

=====  ==============================================  ======
stage  register                                        edge
=====  ==============================================  ======
0      sequencer request                               Q
1      row stage (request, south to north)             Q+1
2      slice port (``rd_valid``, ``rd_addr``)          Q+2
3      SRAM                                            Q+3
4      slice read register (``rd_data``)               Q+4
5      row stage (read data, north to south)           Q+5
6      crossbar input at the south end                 Q+6
7      output link register                            Q+7
=====  ==============================================  ======

So every bank returns in 7 cycles, 3 under the limit of 10. A stage may be added
for timing only for every bank alike.

Timebase and alignment
~~~~~~~~~~~~~~~~~~~~~~

The timebase holds a slot counter (0 to 27) and a 12-bit crossing counter T.
After the core reset it waits for the first crossing that any slice completes.
Let that be crossing C0, with its last word accepted at edge E0. When several
slices complete a first crossing at the same edge, the lowest-numbered slice
gives C0; the aligned T is the same either way.

- The ``crossing_done`` pulse reaches the row stage at E0+2. At edge E0+3 the
  timebase starts slot ``T = C0 + 1`` with the slot counter at 0. Slot S
  then begins at edge ``B(S) = E0 + 3 + 28 (S - C0 - 1)``; slot cycle k is the
  cycle after edge B(S)+k.
- The crossing counter T itself, which STATUS[27:16] shows, loads C0+1 one
  edge into that slot, at B(C0+1) + 1 = E0+4, and holds 0 from the core reset
  until then. The timebase registers the completions once more at E0+3 and
  its counters load from that register at the next edge. The slot counter
  holds 0 from the reset meanwhile, so only T is late. From slot C0+2 on, T
  loads at each slot's first edge B(S).
- During the first two slots (C0+1 and C0+2) the timebase collects the
  completions of all slices. A completion of crossing C whose ``crossing_done``
  reaches the row stage in slot S leads by ``C - S``, taken as a signed 12-bit
  difference. The first completion counts as seen in slot C0, since it reaches
  the row stage at E0+2, just before slot C0+1 begins. Completions that reach
  the row stage after edge B(C0+2) + 22 are not counted, which leaves the
  lead's compare pipeline time to finish. Every slice must send from the
  first crossing after a core reset, so that it completes a crossing in slot
  C0+1 and its lead is counted. At edge B(C0+3) the timebase adds the
  largest positive lead to T, so it aligns to the most advanced slice. It
  then counts on and never realigns before the next core reset.
- The sequencer reads nothing in the two collection slots. From slot C0+3 on it
  reads one crossing in every slot.

A slice whose crossings lag the aligned one by D slots needs ``L >= 3 + D``.
The slices may lag the most advanced one by up to 28 slots. A slice that
starts sending later is read correctly only while it lags the aligned T by
at most L - 3 slots and leads it by at most 31 - L. Outside that range every
one of its crossings is read before its header is written or after the next
crossing of its slot has overwritten it, until the next core reset, and
only MISSING shows it.

A register read returns what the registers held before the edge at which the
register block takes it (Output links, Link status). So STATUS[27:16] reads:

===================================  =====================================
read taken at edge                   STATUS[27:16]
===================================  =====================================
up to B(C0+1) + 1                    0
B(C0+1) + 2 to B(C0+2)               C0+1
B(C0+2) + 1 to B(C0+3)               C0+2
B(S) + 1 to B(S+1), S >= C0+3        S plus the largest lead (aligned T)
===================================  =====================================

The first read to return C0+1 is therefore taken at B(C0+1) + 2 = E0+5, one
edge later than the slot's start alone would give. The RTL of every release
behaves so, and the rule is stated from 1.3 on.

Sequencer
~~~~~~~~~

The read latency L (3 to 31) is sampled at the start of each slot. In slot T
the sequencer reads crossing ``M = T - L`` from all eight slices at once:
the header (word 0) and then words 1 to 12. The request register for word w
loads at edge ``B(T) + 1 + w``, for w = 0 to 12. So the link register takes
the header at edge ``B(T) + 8`` and word w at ``B(T) + 8 + w``.

Least read latency. A slice that leads by 0 ends crossing C with its last word
accepted by edge B(C+1) - 2, and hands it over at an edge H by B(C+1) + 1. Its
correlation ends by B(C+2) + 1, 28 cycles after the hand-over, whether or not
a crossing follows (Correlator). Its finish comes in cycle 31, and the header
is queued in the cycle after that, so the write queue takes it at edge H + 33,
by B(C+2) + 6 (Formatter and deskew memory). It may then wait behind at most 7
queued words and 13 reads, so it reaches the SRAM by B(C+2) + 27. With L = 3
the header read reaches the SRAM at edge B(C+3) + 4 = B(C+2) + 32, 5 cycles
later. With L = 2 it would reach it at B(C+2) + 4, before the header is
written. So L is at least 3, plus the lag in slots of the slowest slice.

Greatest read latency. On the most advanced slice crossing C+32 ends no
earlier than B(C+32), so its first stub write reaches the SRAM no earlier
than B(C+32) + 5. The last read of C with L = 31 reaches the SRAM at edge
B(C+31) + 16, 17 cycles before. So L = 31 is safe, and L has a 5-bit field.

Output links
~~~~~~~~~~~~

Link n sends the crossing of bank ``ROUTE[n]``. The bank select is sampled when
the header reaches the link register and holds for the crossing's words, so a
routing change takes effect at the next crossing. Two links may take the same
bank.

For each slot the link sends:

- the header, with ``out_tvalid`` high, the bank number in bits 26:24, and
  ``out_tlast`` high when the stub count is 0;
- stub words 1 to ceil(count/2), each with ``out_tvalid`` high, the last with
  ``out_tlast`` high.

A crossing whose ``rd_slot_valid`` is low, or whose header number is not M, is
sent as a missing header: crossing M, the bank number, bit 27 set, all other
fields zero, with ``out_tvalid`` and ``out_tlast`` high, and no stub words.
``out_tdata`` is zero and ``out_tvalid`` and ``out_tlast`` are low in every
other cycle.

Link enable (added in 1.1). Release 1.0 sends on every link in every slot as
above. Release 1.1 adds the register LINK_ENABLE, whose bit n enables link n.
It resets to 0xFF, so with every bit left at 1 the links behave as in 1.0.

The enable is sampled like the bank select, when a header reaches the link
register, so a link starts and stops only at a crossing boundary and never
sends part of a crossing. The header word is gated by the register bit itself,
as the bank select takes ROUTE directly, and the crossing's stub words by the
bit sampled at that header. A write of LINK_ENABLE in the cycle in which a
header reaches the link register takes effect at the next header, because the
register changes at the end of the write cycle and the header sees the old
value.

A link whose header finds its bit at 0 sends nothing for that crossing:

- ``out_tvalid`` and ``out_tlast`` stay low and ``out_tdata`` stays zero. The
  link's output data register holds the zero that it took after the last word
  sent, and its clock gate stays closed.
- A crossing that would have gone out as a missing header is not counted in
  MISSING[n].

The sequencer, the slices and the other links run on unchanged. Two links
that take the same bank are independent, so disabling one leaves the other's
crossings whole.

Link status (added in 1.2). STATUS[15:8] is read-only. Bit 8+n reads the
enable that link n sampled at its last header, ANDed with the timebase's
aligned bit STATUS[0], so it is 1 while link n sends crossings. Release 1.2
also changes ID to 0x5350_0012, whose low byte names the release. Releases
1.0 and 1.1 both read 0x5350_0001, and release 1.3 reads 0x5350_0013 (added
in 1.3).

Every link samples its enable at the same edge, the header edge B(T) + 8, so
the eight bits change together. The register block takes a read's data from
the registers at the edge that ends the cycle in which it serves the read. A
read taken at a header edge therefore returns the enables sampled at the
header before, and a read taken one edge later returns the new ones. In the
same way a read taken at B(C0+3), the edge at which the timebase aligns,
still returns STATUS[0] and bits 15:8 as 0.

=============================  ================================================
condition                      STATUS[15:8]
=============================  ================================================
power-up or core reset alone   0 until the timebase aligns at B(C0+3)
alignment to the first header  0xFF in reads taken at edges B(C0+3) + 1 to
                               B(C0+3) + 8 (8 cycles), since the sampled
                               enables reset to 1 and no link has sent yet
each later header              the enables sampled at it, which read 0xFF
                               after a reset until software writes LINK_ENABLE
APB reset alone                unchanged, since the sampled enables, the
                               timebase and LINK_ENABLE are in the ``clk``
                               domain
=============================  ================================================

The 8 cycles follow from the sequencer. The timebase aligns and starts
reading at B(C0+3), the request register for the header loads at B(C0+3) + 1,
and the header reaches the link registers 7 cycles later (Bank latency).

To stop link n, software clears bit n of LINK_ENABLE and then polls STATUS
until bit 8+n reads 0. The bit falls one edge after the first header that
follows the write, so a 0 read after the write means that the link has sent
its last crossing whole and sends nothing more. A read before the timebase
aligns also returns 0. That is correct, because the write has then landed
before the first header, which samples the cleared bit. A link is started
the same way, polling for 1. Note that a core reset restores LINK_ENABLE to
0xFF (Resets), so a link stopped this way sends again from slot C0+3, while
bit 8+n reads 0 until the new alignment.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

=================  ===================================================
setting            takes effect
=================  ===================================================
read latency L     at the start of the next slot
routing table      at the next header that reaches the link register
window             at hand-over H of the slice when the write lands
                   by edge H - 2, otherwise at the hand-over after
                   H. A write lands at the fourth ``clk`` edge after
                   P1 (Arowana-SPU interface, Access time).
link enable        at the next header that reaches the link register
                   (added in 1.1)
=================  ===================================================

A write is done in the ``clk`` domain when the bridge hands it over, so a
write in any cycle of a slot changes no crossing already in flight.

APB bridge
~~~~~~~~~~

The APB slave runs on ``pclk``. It hands each transfer to the ``clk`` domain
over a four-phase request and acknowledge, each synchronized by two flops. The
address, write data and direction are held stable while the request is high,
and the read data while the acknowledge is high. ``apb_pready`` rises when the
acknowledge returns, so every transfer has wait states.

An access to an address not in the register map, a write to a read-only
register and a write of a refused value end with ``apb_pslverr`` high. A
refused write changes nothing. Reads of unmapped addresses return zero.

Resets
------

Both resets are active low and are synchronized in their own domain by
``spu_reset_sync``. Control flops reset synchronously, because the scan flops
of the kit have no asynchronous reset; data flops whose contents are
qualified by a reset flag, the synchronizers and the scan port stages have no
reset. In shift mode ``test_mode`` takes the
synchronizer outputs straight from the pins.

=================  =================  ==============================================
reset              minimum length     clears
=================  =================  ==============================================
``rst_n``          8 ``clk`` cycles   slices (one cycle later, through the row
                                      stage), timebase, sequencer,
                                      links, register storage, counters and the
                                      core half of the APB bridge
``presetn``        4 ``pclk`` cycles  the APB half of the bridge only
=================  =================  ==============================================

The core reset alone:

- holds every ``in*_tready`` low from the first edge at which its slice
  samples the reset low, and for 4 cycles after the slice's reset ends
  (Arowana-SPU interface, Stream ready and reset);
- returns every register to its reset value;
- clears every slot valid flag, so no old crossing is sent afterwards;
- restarts the timebase, which waits for a new first completion. The links
  are idle until the sequencer reads again;
- restores LINK_ENABLE to 0xFF like every other register (added in 1.1), so
  every link sends again from slot C0+3 until software writes LINK_ENABLE. A
  link that was disabled before the reset sends missing headers and then
  crossings from slot C0+3, which begins 75 to 129 edges after the reset
  ends. The first write of the register can land at about edge 90 at the
  earliest, so software cannot keep a link quiet through a core reset
  (Arowana-SPU design review, E2);
- clears STATUS[0], so STATUS[15:8] reads 0 until the timebase aligns again,
  and then as after power-up (added in 1.2, see Output links);
- leaves the core half of the bridge unarmed until 65 ``clk`` edges after
  the first edge that samples ``rst_n`` high, and until it has seen the
  request low, so that the APB half always sees the reset however short it
  was. The APB half sees the arming through two ``pclk`` flops, so after a
  core reset every transfer waits, with ``apb_pready`` low, until up to
  three ``pclk`` cycles after the core half arms. It then raises its request
  and ends four ``pclk`` cycles later, as from P1 in Arowana-SPU interface
  (Access time), and later transfers take six ``pclk`` cycles. Only an
  access whose request is raised before the APB half has seen the reset, up
  to three ``pclk`` cycles after the reset reaches the core half, ends with
  ``apb_pslverr``, having changed nothing. It ends once the APB half sees
  the core half armed again, with ``apb_pready`` low meanwhile. Such a
  transfer completes normally instead if a ``pclk`` edge has passed while
  the core half's acknowledge was high, before the core reset cleared it.

The APB reset alone:

- changes no register, so STATUS[15:8] reads on as before (added in 1.2);
- holds ``apb_pready`` low;
- drops the request. The core half drops its acknowledge when it sees the
  request low. A write whose request the core half had seen before the
  request dropped takes effect; one it had not seen does not. The order is
  free.
- after the reset, an access phase whose setup phase the slave did not see is
  ended with ``apb_pslverr`` once the bridge is idle. A setup phase in the two
  ``pclk`` cycles after ``presetn`` rises counts as seen, through two flops
  that follow the pins without a reset, so that access is served normally. New transfers wait
  (``apb_pready`` low) until the acknowledge from before the reset has
  dropped.

With both resets together each of the above applies, and the first transfer
after both end is served normally.

Floorplan and clocking
----------------------

Sizes
~~~~~

The slice holds about 24,000 cells and two SRAMs (16.72 x 42.0 um each,
1,404 um2 for the two). With about 3,100 um2 of cells after scan and repair,
54% utilization gives a core of

    (3,100 + 1,404) / 0.54 = 8,340 um2, about 64 x 130 um.

The long side (130 um) runs along the spine. The two SRAMs stand stacked
against the spine edge (84 um of the 130), pins facing west into the logic.
Data flows from west to east: ingress, unpacker, buffers, correlator,
formatter, SRAMs.

The top is 176 x 550 um: a west strip of 4 um for port buffers, the west
column of four slices, a 40 um spine, the east column and an east strip of
4 um. Rows of slices have 10 um channels. Slices 0 to 3 stand in R0 in the
west column, slice 0 at the south. Slices 4 to 7 stand mirrored (MY) in the
east column, slice 4 beside slice 0.

The spine holds, from south to north: the output link registers and the
crossbar by the output pins, the sequencer and timebase, a row stage at each
row, the register storage beside the rows that it serves, and the APB bridge at
the north end. Read data runs south in the spine on M5 and M7. Slices route on
M1 to M6, the top on M1 to M7; M8 and M9 carry power only.

Release 1.4 places the same logic in at least 15% less area at each level
(added in 1.4). Its goals are a slice die of at most 8,248 um2 and a block
of at most 93,796 um2, 1.3's 9,704.45 and 110,348.6 um2 less 15%, rounded
down. The slice's core is 1,168 sites by 460 rows (63.072 x 124.2 um,
aspect 1.97), which inside the 1.08 um ring gives a die of

    65.232 x 126.36 um = 8,243 um2.

The slice height plus 5.4 um is 131.76 um, exactly 61 steps of the 2.16 um
row grid, so the channels between rows are 5.4 um. With 1.3's 4 um strips
and 40 um spine, each edge snapped to the site grid, the block is 178.58 um
wide and 4 x 131.76 - 5.4 = 521.64 um tall (93,153 um2). The arrangement of
slices, mirroring and spine content stays as described here. The floorplan
notes (Compact derivative) derive these sizes.

The compact slice departs from this specification's 54% utilization by
design. At 54% its 7,833.5 um2 core leaves about 2,826 um2 for cells beside
the SRAMs' 1,404 um2, against about 3,590 um2 of cells when the 1.3 RTL is
laid out. The compact slice therefore stands near 64% once routed, and is
held to its own window of 56% to 66% when placed, 8 points below and 2 above
its own figure as the released window stands about 54%, set in its own
configuration. Releases 1.0 to 1.3 keep 54% and their window of 46% to 56%.

Pins
~~~~

- Slice streams enter on the west (slices 0 to 3) and east (4 to 7) edges,
  beside their own slice. On the slice, the ``in_*`` pins sit on the outer
  edge, every other port on the spine edge.
- Output links leave the spine on the south edge, APB and scan on the north
  edge, ``clk`` on the west edge at mid-height, and the other clocks and
  resets on the north edge.

In 1.4 every pin stays on the edge given above, at a new position (added in
1.4). The slice's pin order is derived again from its port groups for the
126.36 um height, with the streams on the outer edge, and the block's stream
pins stand beside their own slice in the new rows.

Clock
~~~~~

One trunk runs from the ``clk`` pin east along the channel between rows 1 and
2 to the spine's centre, then north and south to each row, where it feeds both
slices' clock pins (mid-height on the spine edge) and the row stage. The
budget at SS is 330 ps from ``clk`` to each slice pin and 230 ps inside the
slice, so 560 ps of the 600 ps limit on insertion delay. Skew across the
hierarchy is at most 100 ps.

The top's own registers (row stages, crossbar, links, sequencer) are balanced
to the slices' internal registers, using the latency of the slice's clock pin
from its timing view, not to the slice clock pins. Port budgets count from the
mean clock arrival at the registers.

Release 1.3 keeps the port timing of 1.2, so a chip closed on 1.2's views
needs no new timing (added in 1.3):

- The mean clock arrival at the registers of ``in*``, ``out*`` and ``apb_*``
  stays within 5 ps of 1.2's at SS, TT and FF (the integration notes give
  1.2's figures). The top's trunk is therefore not shortened.
- Inside a slice the tree may use fewer and smaller buffers. It is bounded by
  the window of 44.6 ps (5% of the period) in which the port registers must
  stay around the mean, and by the flat hold margin at FF (+12.5 ps in 1.2),
  not by the 100 ps skew limit.
- The new clock gates of the SRAMs and the write-queue entries take
  ``scan_en`` as their test enable, like every other gate, so scan shift
  clocks every register and SRAM as in 1.2.

Power
~~~~~

The slice's grid runs M1 rails to M5 and M6 straps, with power pins on M6. The
top's M8 and M9 mesh joins the slices' M6 pins. Of the 3% drop limit, the slice
has 1% and the top 2%. The top is fed over 16 um bump-pad footprints on the M9
straps at a 50 um pitch per rail, with denser straps over the SRAM band, whose
power density is about twice the die's average. Each SRAM counts 3 mW.

Vt
~~

RVT is the default; LVT and SLVT are used where timing needs them. SLVT is at
most 32% of all cells of both levels.
