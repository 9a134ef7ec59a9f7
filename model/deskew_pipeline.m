-- SIZES
const
  SLOTS   : 2;    -- crossing slots (32 in the design)
  WORDS   : 2;    -- stub words a crossing (12 in the design)
  STUBS   : 2 * WORDS;
  READS   : WORDS + 1;
  QUEUE   : 5;    -- write queue entries; 4 overflows
  PERIOD  : 6;    -- cycles a slot (28 in the design)
  FIRST   : 1;    -- slot cycle in which the header read stands at the port
  ENDMAX  : 2;    -- cycles from the correlator's end to the queued header (4)
  LATENCY : 1;    -- read latency in slots
  LAG     : 0;    -- slots a slice may trail the timebase
  LEAD    : 0;    -- slots a slice may run ahead of the timebase
  FLOOR   : -3;   -- oldest crossing that can still be written or read
  OLD     : FLOOR - 1;
  RESETS  : 1;

-- RULES
  QUEUE_CLEARS : true;  -- first queued word clears the flag, else the first stub write
  READ_HOLDS   : true;  -- writes to the slot under read wait for its last read

-- Crossing numbers are offsets from the timebase's slot T and slot indices
-- are (crossing - T) mod SLOTS, as in the message model. One rule firing is
-- one clock edge.
type
  Crossing : OLD..LEAD;
  Slot     : 0..SLOTS-1;
  Word     : 1..WORDS;
  Index    : 0..WORDS;
  StubCount: 0..STUBS;
  Cycle    : 0..PERIOD-1;
  Delay    : 1..ENDMAX;

  EntryKind : enum { StubWord, HeaderWord };
  Entry : record
    kind     : EntryKind;
    crossing : Crossing;
    index    : Index;
  end;

  Header : record
    number : Crossing;
    count  : Index;
  end;

  Event : enum { Quiet, Stub, Finish, HandOver };
  LinkState : enum { LinkIdle, LinkSend, LinkMissing };

var
  -- TIMEBASE AND SEQUENCER
  cycle      : Cycle;
  collecting : 0..2;
  resetsLeft : 0..RESETS;

  -- READ PORT
  port : record                 -- rd_valid, rd_addr at the slice port
    valid    : boolean;
    word     : Index;
    crossing : Crossing;
  end;
  data : record                 -- rd_data, rd_slot_valid
    valid    : boolean;
    word     : Index;
    crossing : Crossing;        -- crossing the sequencer asked for
    number   : Crossing;
    count    : Index;
    flag     : boolean;
  end;
  reading  : boolean;           -- slot under read, word 0 done, last word due
  readSlot : Crossing;

  -- CORRELATOR AND FORMATTER
  corr : record
    active   : boolean;
    crossing : Crossing;
    stubs    : StubCount;
  end;
  ending : record               -- crossing whose header is due
    active   : boolean;
    crossing : Crossing;
    stubs    : StubCount;
    delay    : Delay;
  end;
  spacing      : 0..PERIOD;     -- cycles since the last hand-over
  lastCrossing : Crossing;

  -- WRITE QUEUE
  queue  : array [0..QUEUE-1] of Entry;
  queued : 0..QUEUE;

  -- DESKEW MEMORY
  header : array [Slot] of Header;
  word   : array [Slot] of array [Word] of Crossing;
  valid  : array [Slot] of boolean;
  whole  : array [Slot] of boolean;

  -- OUTPUT LINK
  link      : LinkState;
  linkWord  : Index;
  linkCount : Index;
  delivered : boolean;
  lastSent  : Crossing;

-- FUNCTIONS
function SlotOf(x : Crossing) : Slot;
begin
  return (x - OLD) % SLOTS;
end;

function Older(x : Crossing) : Crossing;
begin
  if x <= FLOOR then
    return OLD;
  end;
  return x - 1;
end;

procedure ClearLink();
begin
  link := LinkIdle;
  undefine linkWord;
  undefine linkCount;
end;

procedure ClearFlag(r : Slot);
begin
  valid[r] := false;
  undefine whole[r];
end;

procedure Push(kind : EntryKind; x : Crossing; index : Index);
begin
  if QUEUE_CLEARS
     & ((kind = StubWord & index = 1) | (kind = HeaderWord & index = 0)) then
    ClearFlag(SlotOf(x));
  end;
  if queued = QUEUE then
    error "write queue overflow";
  end;
  queue[queued].kind := kind;
  queue[queued].crossing := x;
  queue[queued].index := index;
  queued := queued + 1;
end;

procedure CoreReset();
begin
  port.valid := false;
  undefine port.word;
  undefine port.crossing;
  undefine data;
  data.valid := false;
  reading := false;
  undefine readSlot;

  corr.active := false;
  undefine corr.crossing;
  undefine corr.stubs;
  undefine ending;
  ending.active := false;
  spacing := PERIOD;
  lastCrossing := OLD;

  undefine queue;
  queued := 0;
  for r : Slot do
    valid[r] := false;
    undefine whole[r];
    if !isundefined(header[r].number) then
      header[r].number := OLD;
    end;
    for w : Word do
      if !isundefined(word[r][w]) then
        word[r][w] := OLD;
      end;
    end;
  end;

  ClearLink();
  delivered := false;
  lastSent := OLD;
  collecting := 2;
end;

startstate "power-up"
begin
  cycle := 0;
  resetsLeft := RESETS;
  undefine header;
  undefine word;
  CoreReset();
end;

-- CORE RESET
rule "core reset"
  resetsLeft > 0
==>
begin
  resetsLeft := resetsLeft - 1;
  CoreReset();
end;

-- OUTPUT LINK
procedure LinkTakes();
begin
  switch link
  case LinkIdle:
    if data.word != 0 then
      error "link got a stub word before the header";
    end;
    if data.flag
       & !isundefined(data.number)
       & data.number = data.crossing then
      if lastSent != OLD & data.number <= lastSent then
        error "crossing sent complete out of order or twice";
      end;
      lastSent := data.number;
      link := LinkSend;
      linkCount := data.count;
      if data.count = 0 then
        delivered := true;
      end;
    else
      link := LinkMissing;
    end;
    linkWord := 1;

  case LinkSend:
    if data.word != linkWord then
      error "link got a word out of order";
    end;
    if data.word <= linkCount then
      if isundefined(data.number) then
        error "link sent an unwritten word";
      end;
      if data.number != data.crossing then
        error "link sent a word of another crossing";
      end;
      if data.word = linkCount then
        delivered := true;
      end;
    end;

  case LinkMissing:
    if data.word != linkWord then
      error "link got a word out of order";
    end;
  end;

  if data.word = WORDS then
    ClearLink();
  elsif data.word > 0 then
    linkWord := linkWord + 1;
  end;
end;

-- SRAM
-- A read at the port takes the SRAM at this edge and the queue head waits.
-- The read returns the flag as it stood before the edge.
procedure ReadSram();
var
  r : Slot;
begin
  r := SlotOf(port.crossing);
  data.valid := true;
  data.word := port.word;
  data.crossing := port.crossing;
  data.flag := valid[r];
  undefine data.number;
  undefine data.count;

  if port.word = 0 then
    if valid[r]
       & (exists i : 0..QUEUE-1 do
            i < queued & queue[i].crossing = port.crossing
          end) then
      error "header read overtaking its own queued crossing found the flag set";
    end;
    if !isundefined(header[r].number) then
      data.number := header[r].number;
      data.count := header[r].count;
    end;
    ClearFlag(r);
    reading := true;
    readSlot := port.crossing;
  else
    if !isundefined(word[r][port.word]) then
      data.number := word[r][port.word];
    end;
  end;
  if port.word = WORDS then
    reading := false;
    undefine readSlot;
  end;
end;

procedure WriteSram();
var
  head : Entry;
  r    : Slot;
begin
  head := queue[0];
  if head.crossing = OLD then
    error "write of a crossing beyond the model's window";
  end;
  r := SlotOf(head.crossing);
  switch head.kind
  case StubWord:
    if head.index > 1 then
      if isundefined(word[r][head.index - 1]) then
        error "stub word written before the word below it";
      end;
      if word[r][head.index - 1] != head.crossing then
        error "stub word written before the word below it";
      end;
    elsif !QUEUE_CLEARS then
      ClearFlag(r);
    end;
    if valid[r] & head.index <= header[r].count then
      whole[r] := false;
    end;
    word[r][head.index] := head.crossing;
  case HeaderWord:
    header[r].number := head.crossing;
    header[r].count := head.index;
    valid[r] := true;
    whole[r] := forall w : Word do
                  w <= head.index ->
                    (!isundefined(word[r][w]) & word[r][w] = head.crossing)
                end;
  end;

  for i : 0..QUEUE-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE - 1];
  queued := queued - 1;
end;

-- FORMATTER
-- Two stubs make a word, queued at once. The odd last stub goes with the
-- header, 1 to ENDMAX cycles after the correlator ends.
procedure EndCrossing(delay : Delay);
begin
  ending.active := true;
  ending.crossing := corr.crossing;
  ending.stubs := corr.stubs;
  ending.delay := delay;
  corr.active := false;
  undefine corr.crossing;
  undefine corr.stubs;
end;

procedure QueueHeader();
begin
  if ending.stubs % 2 = 1 then
    Push(StubWord, ending.crossing, (ending.stubs + 1) / 2);
  end;
  Push(HeaderWord, ending.crossing, (ending.stubs + 1) / 2);
  undefine ending;
  ending.active := false;
end;

-- In the design two crossings written close together are never a lap apart,
-- because a slice lags by at most 28 slots. At this size a lap is two slots,
-- so that is stated here: no hand-over while an earlier crossing of the same
-- slot still has words to write.
function SlotBusy(x : Crossing) : boolean;
begin
  return (corr.active & SlotOf(corr.crossing) = SlotOf(x))
         | (ending.active & SlotOf(ending.crossing) = SlotOf(x))
         | (exists i : 0..QUEUE-1 do
              i < queued & SlotOf(queue[i].crossing) = SlotOf(x)
            end);
end;

function EventAllowed(event : Event; x : Crossing; delay : Delay) : boolean;
var
  ends : boolean;
begin
  ends := event = Finish | (event = HandOver & corr.active);
  if !ends & delay != 1 then
    return false;
  end;
  if event != HandOver & x != LEAD then
    return false;
  end;

  -- Without a next crossing the correlator still finishes within a slot.
  if corr.active & spacing = PERIOD & !ends then
    return false;
  end;

  switch event
  case Quiet:
    return true;
  case Stub:
    return corr.active & corr.stubs < STUBS;
  case Finish:
    return corr.active & !ending.active;
  case HandOver:
    return spacing = PERIOD
           & x != OLD & x >= -1 - LAG
           & (lastCrossing = OLD | x > lastCrossing)
           & !(corr.active & ending.active)
           & !SlotBusy(x);
  end;
  return false;
end;

-- CLOCK EDGE
ruleset event : Event; x : Crossing; delay : Delay do
  rule "clock edge"
    EventAllowed(event, x, delay)
  ==>
  var
    nextCycle : Cycle;
    oldHeader : array [Slot] of Header;
    oldWord   : array [Slot] of array [Word] of Crossing;
    oldValid  : array [Slot] of boolean;
    oldWhole  : array [Slot] of boolean;
  begin
    -- output link
    if data.valid then
      LinkTakes();
    end;

    -- SRAM, read wins
    if port.valid then
      ReadSram();
    else
      undefine data;
      data.valid := false;
      if queued > 0
         & !(READ_HOLDS & reading & SlotOf(queue[0].crossing) = SlotOf(readSlot)) then
        WriteSram();
      end;
    end;

    -- formatter
    if ending.active then
      if ending.delay = 1 then
        QueueHeader();
      else
        ending.delay := ending.delay - 1;
      end;
    end;

    switch event
    case Quiet:
      -- no stub this cycle
    case Stub:
      corr.stubs := corr.stubs + 1;
      if corr.stubs % 2 = 0 then
        Push(StubWord, corr.crossing, corr.stubs / 2);
      end;
    case Finish:
      EndCrossing(delay);
    case HandOver:
      if corr.active then
        EndCrossing(delay);
      end;
      corr.active := true;
      corr.crossing := x;
      corr.stubs := 0;
      spacing := 0;
      lastCrossing := x;
    end;
    if spacing < PERIOD & event != HandOver then
      spacing := spacing + 1;
    end;

    -- sequencer
    nextCycle := (cycle + 1) % PERIOD;
    if nextCycle = 0 & collecting > 0 then
      collecting := collecting - 1;
    end;
    if collecting = 0 & nextCycle >= FIRST & nextCycle < FIRST + READS then
      port.valid := true;
      port.word := nextCycle - FIRST;
      port.crossing := -LATENCY;
    else
      port.valid := false;
      undefine port.word;
      undefine port.crossing;
    end;
    cycle := nextCycle;

    -- slot tick
    if cycle = 0 then
      oldHeader := header;
      oldWord := word;
      oldValid := valid;
      oldWhole := whole;
      for r : Slot do
        header[r] := oldHeader[(r + 1) % SLOTS];
        word[r] := oldWord[(r + 1) % SLOTS];
        valid[r] := oldValid[(r + 1) % SLOTS];
        if isundefined(oldWhole[(r + 1) % SLOTS]) then
          undefine whole[r];
        else
          whole[r] := oldWhole[(r + 1) % SLOTS];
        end;
        if !isundefined(header[r].number) then
          header[r].number := Older(header[r].number);
        end;
        for w : Word do
          if !isundefined(word[r][w]) then
            word[r][w] := Older(word[r][w]);
          end;
        end;
      end;
      for i : 0..QUEUE-1 do
        if i < queued then
          queue[i].crossing := Older(queue[i].crossing);
        end;
      end;
      if corr.active then
        corr.crossing := Older(corr.crossing);
      end;
      if ending.active then
        ending.crossing := Older(ending.crossing);
      end;
      if reading then
        readSlot := Older(readSlot);
      end;
      if data.valid then
        data.crossing := Older(data.crossing);
        if !isundefined(data.number) then
          data.number := Older(data.number);
        end;
      end;
      lastCrossing := Older(lastCrossing);
      lastSent := Older(lastSent);
      delivered := false;
    end;
  end;
end;

-- PROPERTIES
invariant "a valid slot holds one complete crossing"
  forall r : Slot do
    valid[r] ->
      ( !isundefined(header[r].number)
      & whole[r]
      & (header[r].number = OLD | SlotOf(header[r].number) = r) )
  end;

liveness "crossings keep going out" delivered;

liveness "the write queue drains" queued = 0;
