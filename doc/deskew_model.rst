Deskew memory model
===================

The deskew memory is where the slice's writes and the sequencer's reads meet.
The formatter writes a crossing's stub words and then its header through the
write queue, the header write sets the slot's valid flag, and the sequencer's
header read returns the flag and clears it. A read always has the SRAM. We
checked these rules in two Murphi models before the RTL, with the write, read,
flag and reset rules taken from the Arowana-SPU specification (Formatter and
deskew memory, Read port, Sequencer, Timebase and alignment, Resets).

Both models run under ``make -f mk/model.mk model``. Rumur (Debian package
``rumur``) turns each model into C, which is built with ``cc -O2 -mcx16`` and
run on two threads. The run is kept out of CI.

Models
------

============================  ==============  ================================================
file                          one step is     contents
============================  ==============  ================================================
``model/deskew.m``            one message     formatter, write queue, slots with valid flags,
                                              sequencer, output link, core reset
``model/deskew_pipeline.m``   one ``clk``     the same, cycle by cycle: correlator and
                              edge            formatter timing, read port register, SRAM
                                              stage, read register, read-wins arbitration
============================  ==============  ================================================

The message model is untimed. Each agent takes one message at a time, and a
message that its state does not expect is an error: a stub word written before
the word below it, a stub word at the link before the header, or a word out of
order. A read request pending at the SRAM blocks the queue head, which is
read-wins at this level. The SRAM's answer to a read and the link's use of it
are one step. Time passes only at the slot tick, which ends a slot once the
sequencer has read its crossing.

The pipeline model follows one slice for every ``clk`` edge. A read stands in
the port register for one cycle (edge R), takes the SRAM at R+1 with the flag
as it stood before that edge, and is in the read register at R+2. At an edge
with a read the queue head waits. A word queued at an edge can be written at
the next edge at the earliest. There is no other stall and no bypass: a read
of a word that is still in the queue returns the SRAM's old contents. The
correlator forms at most one stub a cycle, none in the hand-over cycle. Two
stubs make a word, which is queued at once. The odd last stub goes with the
header, 1 to 2 cycles after the correlator ends.

Sizes
-----

============================  ==========  =====================  =================
quantity                      design      message model          pipeline model
============================  ==========  =====================  =================
slots                         32          3                      2
stub words a crossing         12          2                      2
write queue entries           8           2                      5
reads a slot                  13          3                      3
cycles a slot                 28          untimed                6
header after correlator end   1 to 4      untimed                1 to 2 cycles
read latency L                3 to 31     1 or 2, any per slot   1
slice lag                     0 to 28     0 or 1 slot            0
core resets a run             any         1                      1
============================  ==========  =====================  =================

Crossing numbers are kept as offsets from the timebase's slot T and slots as
those offsets modulo the slot count, so a slot tick shifts and rotates the
state and T does not grow. A crossing older than any that can still be
written or asked for is kept as OLD, which matches no number. Unused queue
entries, an idle formatter or link, and a word of a slot that was never
written are undefined. After the core reset every stored number is OLD, since
the flags are clear and no crossing before the reset can be matched again.

In the message model a slice with no lag writes crossing x in slots x and
x+1, so L = 2 is in time and L = 1 is late. The design writes in slots x to
x+2, which is where its least L of 3 comes from. Three slots are the fewest at
which an in-time L does not put a crossing's writes into the slot under read.

Checks
------

==================  =================================================================
property            check
==================  =================================================================
ownership           invariant: a slot with its flag set holds a header, every stub
                    word up to the header's count belongs to the header's crossing,
                    and the crossing maps to that slot
data                the link sends a crossing only with the flag set and the header
                    number equal to M, and every stub word up to the count must
                    then be crossing M's own, written and in order
order               stub words reach the SRAM in order before their header;
                    complete crossings leave the link in rising order, each once
meeting             a header read that meets its own header write never returns
                    that crossing as valid
queue               a word queued into a full write queue is an error (pipeline)
deadlock            no state without a successor, and from every state a complete
                    crossing can still go out and the write queue can still drain
                    (Rumur ``liveness``)
==================  =================================================================

The reset budget is one. A reset at power-up changes nothing but the budget,
so every state is also reached with the budget spent, and there the liveness
properties must hold without help from a reset.

Results
-------

=====================  ===========  ============  =======  ===========================
run                    states       rules fired   time     result
=====================  ===========  ============  =======  ===========================
``deskew``             8,899,466    25,134,125    95 s     no error
``deskew_pipeline``    1,389,860    3,632,485     51 s     no error
``model-fault``        152          239           0 s      ownership invariant fails
=====================  ===========  ============  =======  ===========================

``make -f mk/model.mk model-fault`` builds ``deskew.m`` with a sed patch that
lets the formatter queue the header before the last stub word, and passes only
if the run fails on the ownership invariant. We also saw the checks fail on the
variants below, which were run by hand and are not make targets.

==============================================  =============================================
variant                                         first failure
==============================================  =============================================
first stub write leaves the flag alone          ownership, when a crossing a lap later
                                                writes into a slot whose header was not read
header read leaves the flag set                 a crossing sent complete twice, after L
                                                went from 1 to 2
odd last stub queued after the header           ownership (pipeline model)
write queue of 4 entries                        queue overflow (pipeline model)
queue head written at an edge with a read,      none: read-wins only delays writes, and sets
before the read                                 the queue depth
==============================================  =============================================

Decisions in the models
-----------------------

- The lead of a slice over the timebase is 0 in both models. A lead is the
  second counterexample below.
- The message model writes a crossing's words and header before it takes the
  next crossing. The pipeline model lets the next crossing's stubs start while
  the previous header is still due, since the header follows the correlator's
  end by up to 4 cycles.
- In the pipeline model no crossing is handed over while an earlier crossing of
  its slot still has words to write. At full size this follows from the lag
  limit of 28 slots, but two slots make a lap here.
- The correlator ends within a slot of its hand-over even when no next crossing
  comes.
- The queue head is written no earlier than the edge after it was queued. With
  a write in the cycle of queuing, the full-size depth below drops by one.
- The formatter may queue three words at one edge (the previous crossing's odd
  stub and header, and a full word). A formatter that queues one word a cycle
  gives the same count over a read burst.
- A header read meets a header write when the write is the queue head at the
  edge of the read.
- The core reset clears the slices, sequencer and links at the same edge. The
  sequencer then reads nothing for the rest of that slot and the next one,
  where the design also waits for the first completion. Power-up memory
  contents are undefined.
- In the message model L takes any value of its range at every slot, so the
  sequencer skips and repeats crossings. L is fixed in the pipeline model.

What the models leave out
-------------------------

- The split into two parity SRAMs, the address arithmetic and words 13 to 15.
- Stub and header contents other than the crossing number and the stub word
  count. Drop flags and ``status_*`` are not modelled.
- Other slices, the crossbar, routing and the bank latency stages, and the
  timebase's alignment arithmetic beyond the skipped slots.
- The two cycles by which the core reset reaches the slices later than the top.
- A change of L by more than one slot. At full size a raise of L by k makes the
  sequencer read k crossings again.
- The 12-bit number wrap. A flag stays set until the slot's next header read,
  so a slot whose read is skipped in every lap (L rewritten every lap) could
  match a crossing 4096 later.
- A header delay of 3 cycles in the pipeline model, where the next crossing's
  first word can be queued before the previous header. One run with it and
  the oldest crossing one slot further back passed (4,284,448 states, 281 s),
  too close to the five-minute limit for the make target.

Counterexamples
---------------

Each of these is a bench case. The first and third disagree with the
specification as written and the second shows a limit that it does not state.

Header read meeting a zero-stub header write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification (Formatter and deskew memory) and the interface notes
(Where requests meet) say that a header read meeting the header write of its
slot returns the flag clear. The message model found otherwise. Crossing X with no stubs was written and its header was never read,
because the two slots after the core reset have no reads. Crossing X+3 of the
same slot, again with no stubs, had its header queued. Its header read found
the flag set by X and returned header X. The link sent crossing X+3 as missing
because the number differs, so no wrong data left the chip. The same happens
for any read of a zero-stub crossing before its header write, because only a
stub write or a header read clears a flag that an unread header left.

In the design a header stays unread when L is lowered, when the timebase adds
a lead at alignment, or when a crossing was late. Stimulus, at the slice's
read port:

#. Reset the slice, send crossing X with any stubs, and wait 20 cycles after
   its ``status_valid``. Do not read slot X.
#. Send crossing X+32 with no valid cluster slot, so its stub count is 0.
#. Drive the header read of slot X+32 (``rd_addr`` = {X[0], X[4:1], 0}) so that
   the port registers it at the edge at which ``status_valid`` for X+32 rises,
   which is where the read meets the header write. Sweep the read over the four
   edges up to that one, as the edge depends on the queue's timing. Then read
   the header again 20 cycles later.

By the flag rules every read that reaches the SRAM before the header write
returns ``rd_slot_valid`` = 1 with header number X, and the later read returns
1 with X+32. Both documents must say that the read returns the flag as it
stood, which is set when the slot still holds a header that was never read,
and that the link then sends crossing M as missing. At the top ports both
readings give a missing crossing.

A slice that leads the timebase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With a lead of one slot allowed (``LEAD`` = 1), the message model sent
crossing M's header with a stub word of M+3. M was written complete and its
header read found it valid. Then M+3, one slot early, wrote its first stub word
into the slot before the sequencer read that word.

The timebase aligns once, so a slice whose crossing numbers later run ahead
of it writes early. A lead of 32 - L or 33 - L slots puts its stub writes into
the slot under read, between the header read at B(T)+4 and the last stub read
at B(T)+16. Stimulus, at the top:

#. L = 8, every slice aligned and in sustained traffic, 24 stubs a crossing.
#. After crossing X, slice 0's front end skips 24 numbers and sends X+25 in
   the next slot, ending in the first 4 cycles of that slot. Repeat with the
   end moved over the slot, and with X+26.
#. In that slot the sequencer reads X-7, the previous crossing of the slot.

By the flag rules link 0 sends X-7's header followed by stub words of which
the later ones belong to X+25. The specification must either forbid a lead
(a forward jump in a front end's numbering counts as one) or keep the queue
head from writing into the slot under read during a slot's 13 reads.

Write queue overflow
~~~~~~~~~~~~~~~~~~~~

The specification counts one word every two cycles plus the header over 13
reads and so finds 8 entries enough. The pipeline model overflowed with 4
entries, where that count gives 3. Crossing A formed its only stub in its last
compare cycle. B's hand-over ended A, and two cycles later A's odd stub and
header were queued together with B's first word, one cycle before the slot's
three reads. B's third stub and header came during the reads, and the fifth
word found the queue full. The count misses the odd stub that goes with the
header and a second header in one burst.

At full size, with A stopped by B's hand-over H and the header 1 cycle after
the correlator ends, A's odd stub and header are queued at H+1, B's six full
words at H+2 to H+12, and B's 13th stub and header at H+14. With the SRAM read
from H+2 to H+14, 10 words wait at H+14. We counted every stub count of A and
B and every phase of the reads: a header delay of 2 cycles also gives 10, and
3 or 4 cycles give 9. If A finishes at its last compare instead of being
stopped, the most is 9. Stimulus, on one slice with crossings 28 cycles apart:

#. Crossing A has 32 seeds and one correlation cluster, the partner of its
   27th seed. Seeds 1 to 27 are compared in cycles 1 to 27 and B's hand-over
   stops the correlator, so A's only stub comes from the last compare.
#. Crossing B, the next one, has 13 seeds, each with a partner at seed + 1.
#. Move the pair over the 28 phases of the slot. The case is hit when B's
   hand-over is 2 or 3 cycles before a header read reaches the SRAM.

The queue assertion in the RTL fires with 8 entries. The specification should
give the write queue 10 entries (9 if a word can be written in the cycle it is
queued) and correct the count.

Other outcomes for the specification
------------------------------------

- Raising L makes the sequencer read crossings again, which go out missing
  because their flags were cleared. A crossing that was late at its first read
  and has been written since goes out complete at its second read, so the
  links carry its number twice. In the message model a crossing sent missing
  went out complete in the next slot after L went from 1 to 2. With a larger
  raise it goes out after later crossings.
- Lowering L skips crossings, whose flags stay set until the slot is read a
  lap later and fails the number check.
- The checks also hold when a write goes before a read at the same edge, so
  read-wins matters only for the single-port SRAM and the queue depth.
