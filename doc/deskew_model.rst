Deskew memory model
===================

The deskew memory is where the slice's writes and the sequencer's reads meet.
The formatter queues a crossing's stub words and then its header in a write
queue of 10 words. The first word that a crossing queues (its first stub word,
or its header when it has no stubs) clears the slot's valid flag, the header
write into the SRAM sets it, and the sequencer's header read returns the flag
and clears it. A read always has the SRAM. A write to the slot under read waits
from the read of word 0 until the last word has been read. We check these
rules in two Murphi models, taken from the Arowana-SPU specification (Formatter
and deskew memory, Read port, Sequencer, Timebase and alignment, Resets).

Both models run under ``make -f mk/model.mk model``. Rumur (Debian package
``rumur``) turns each model into C, which is built with ``cc -O2 -mcx16`` and
run on two threads. The run is kept out of CI. Two constants at the top of
each model select the flag and hold rules (``QUEUE_CLEARS``, ``READ_HOLDS``),
so the variants below differ from the models by one sed line.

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
write queue entries           10          2                      5
reads a slot                  13          3                      3
cycles a slot                 28          untimed                6
header after correlator end   1 to 4      untimed                1 to 2 cycles
read latency L                3 to 31     1 or 2, any per slot   1
slice lag                     0 to 28     0 or 1 slot            0
slice lead                    any         1 slot                 0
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
meeting             a header read that overtakes any queued word of its own
                    crossing finds the flag clear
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

Runs of ``make -f mk/model.mk model``, two threads, Rumur v2025.02.02:

=====================  ===========  ============  =======  ==================
run                    states       rules fired   time     result
=====================  ===========  ============  =======  ==================
``deskew``             18,713,228   54,166,144    195 s    no error
``deskew_pipeline``    1,347,262    3,523,273     52 s     no error
=====================  ===========  ============  =======  ==================

The message model now runs with a lead of one slot, which raised it from
6,467,150 states (60 s) at no lead. Every variant below is built from a model
by one sed line and must fail with the error given, or its make target fails.

==========================  ===============  ============================================  ======
variant (make target)       change           error                                         states
==========================  ===============  ============================================  ======
``deskew_fault``            header queued    invariant "a valid slot holds one complete    195
(``model-fault``)           before the last  crossing" failed
                            stub word
``deskew_flag_at_write``    flag cleared by  header read overtaking its own queued         9,132
(``model-old``)             the first stub   crossing found the flag set
                            write
``deskew_no_hold``          no hold on the   link sent a word of another crossing          10,600
(``model-old``)             slot under read
``deskew_pipeline_queue4``  queue of 4       write queue overflow                          15,672
(``model-old``)
``deskew_lap``              lap hand-over    invariant "a valid slot holds one complete    14,672
(``model-lap``)             allowed          crossing" failed
==========================  ===============  ============================================  ======

Counterexamples and their fixes
-------------------------------

Each of these is a bench case.

Header read overtaking a zero-stub header. With the flag cleared by the first
stub write, crossing X with no stubs was written and never read, because the
two slots after the core reset have no reads. Crossing X+3 of the same slot,
again with no stubs, had its header queued, and its header read found the flag
set by X and returned header X. The link sent X+3 as missing, so no wrong data
left the chip, but the read did not return the flag clear as the specification
states. Fix: the crossing's first queued word clears the flag. The message
model now checks that a header read that overtakes any queued word of its
crossing finds the flag clear, and ``deskew_flag_at_write`` still fails on it
with the same trace.

A slice that leads the timebase. With a lead of one slot, a crossing's stub
word reached the SRAM between the header read and the stub reads of the
earlier crossing of its slot, and the link sent a valid header followed by the
new crossing's word. Fix: writes to the slot under read wait from the read of
word 0 until the last word is read. ``deskew`` now runs with a lead of one
slot and passes, and ``deskew_no_hold`` fails as before. Note that the message
model lets a write fall between two reads of one slot. In the pipeline model,
as in the design, the 13 reads are back to back on the slot's SRAM and
read-wins already keeps the queue head off it, so the hold adds no wait there.
It guards the slot if the reads are ever spaced.

Write queue overflow. The old count (one word every two cycles plus the
header over 13 reads) gave 8 entries, and 3 at the model's size. The pipeline
model overflowed with 4: a crossing cut by the next hand-over queued its odd
stub and header together with the next crossing's first word, one cycle before
the reads, and the next crossing's last stub and header came during the reads.
At full size the same case leaves 10 words waiting. Fix: the queue holds 10
words, 5 in the model, and ``deskew_pipeline_queue4`` still overflows.

Hand-over a lap behind a queued header
--------------------------------------

The queue-time clear has a case of its own, which ``model-lap`` shows. Crossing
X queues its header, and the next crossing of that slice is X+32 (X+3 in the
model), a forward jump of one lap in its numbering. X+32's first stub word
clears the flag while X's header is still queued. X's header write then sets
the flag, and X+32's stub words land under header X. A later read of X sends
them as X's own. At full size this needs a forward jump of exactly a multiple
of 32 while X's header waits, which a crossing cut by the deadline or 13 reads
can cause. With the flag cleared by the first stub write alone the case was
safe, since that write follows X's header.

``deskew`` excludes it by a stated limit: no hand-over while a word of a
crossing of the same slot is still queued. We also ran the message model with
the lead of one slot, no such limit, and the flag cleared both at the first
queued word and again at the first stub write. It passed (20,912,543 states,
204 s) once the overtaking check was relaxed, because the overtaking read can
then find the flag set by X, with header X, and the link sends the crossing as
missing. The specification must choose between forbidding such a jump and
clearing the flag at both points. The RTL also clears the flag when any header
is queued, which narrows the case but does not close it.

Decisions in the models
-----------------------

- The lead of a slice over the timebase is 1 slot in the message model and 0
  in the pipeline model.
- The message model writes a crossing's words and header before it takes the
  next crossing. The pipeline model lets the next crossing's stubs start while
  the previous header is still due, since the header follows the correlator's
  end by up to 4 cycles.
- In both models no crossing is handed over while an earlier crossing of its
  slot still has words queued (pipeline: or in the correlator or formatter).
  At full size a slice that only lags meets this through the lag limit of 28
  slots. A forward jump is the case above.
- The correlator ends within a slot of its hand-over even when no next crossing
  comes.
- The queue head is written no earlier than the edge after it was queued, and a
  full queue takes a word at an edge at which its head is written.
- The formatter may queue three words at one edge (the previous crossing's odd
  stub and header, and a full word).
- The flag that a read returns is the flag before the edge, so a word queued
  at the edge of a header read does not change it.
- The core reset clears the slices, sequencer and links at the same edge. The
  sequencer then reads nothing for the rest of that slot and the next one,
  where the design also waits for the first completion. Power-up memory
  contents are undefined.
- In the message model L takes any value of its range at every slot, so the
  sequencer skips and repeats crossings. L is fixed in the pipeline model.

What the models leave out
-------------------------

- The split into two parity SRAMs, the address arithmetic and words 13 to 15.
  The pipeline model has one SRAM, so every read holds every write, which
  gives the larger queue depth.
- The flag clear on a queued header of a crossing with stubs, which the RTL
  has and the specification does not.
- Stub and header contents other than the crossing number and the stub word
  count. Drop flags and ``status_*`` are not modelled.
- Other slices, the crossbar, routing and the bank latency stages, and the
  timebase's alignment arithmetic beyond the skipped slots.
- The two cycles by which the core reset reaches the slices later than the top.
- A lead in the pipeline model, and a change of L by more than one slot. At
  full size a raise of L by k makes the sequencer read k crossings again.
- The 12-bit number wrap. A flag stays set until the slot's next header read,
  so a slot whose read is skipped in every lap (L rewritten every lap) could
  match a crossing 4096 later.
- A header delay of 3 cycles in the pipeline model, where the next crossing's
  first word can be queued before the previous header.

Other outcomes for the specification
------------------------------------

- Raising L makes the sequencer read crossings again, which go out missing
  because their flags were cleared. A crossing that was late at its first read
  and has been written since goes out complete at its second read, so the
  links carry its number twice. With a larger raise it goes out after later
  crossings.
- Lowering L skips crossings, whose flags stay set until the slot is read a
  lap later and fails the number check.
