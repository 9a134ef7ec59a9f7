-- SIZES
const
  SLOTS  : 3;     -- crossing slots (32 in the design)
  WORDS  : 2;     -- stub words a crossing (12 in the design)
  QUEUE  : 2;     -- write queue entries
  LMIN   : 1;     -- read latency range, in slots
  LMAX   : 2;
  LAG    : 1;     -- slots a slice may trail its own write window
  LEAD   : 1;     -- slots a slice may run ahead of the timebase
  FLOOR  : -2;    -- oldest crossing that can still be written or read
  OLD    : FLOOR - 1;
  RESETS : 1;

-- RULES
  QUEUE_CLEARS : true;  -- first queued word clears the flag, else the first stub write
  READ_HOLDS   : true;  -- writes to the slot under read wait for its last read

-- Crossing numbers are held as offsets from the timebase's slot T, and slot
-- indices as (crossing - T) mod SLOTS, so a slot tick shifts and rotates the
-- state instead of growing it. A crossing older than FLOOR can no longer be
-- written nor asked for, so it is kept as OLD, which matches nothing.
type
  Crossing : OLD..LEAD;
  Slot     : 0..SLOTS-1;
  Word     : 1..WORDS;
  Index    : 0..WORDS;
  Latency  : LMIN..LMAX;

  EntryKind : enum { StubWord, HeaderWord };
  Entry : record
    kind     : EntryKind;
    crossing : Crossing;
    index    : Index;       -- word of a stub word, stub word count of a header
  end;

  Header : record
    number : Crossing;
    count  : Index;
  end;

  LinkState : enum { LinkIdle, LinkSend, LinkMissing };

var
  -- TIMEBASE AND SEQUENCER
  latency    : Latency;
  collecting : 0..2;        -- slots without reads after the core reset
  readNext   : 0..WORDS+1;  -- next word to request in this slot
  resetsLeft : 0..RESETS;

  -- FORMATTER
  fmt : record
    active       : boolean;
    crossing     : Crossing;
    total        : Index;
    sent         : Index;
    headerQueued : boolean;
  end;
  lastCrossing : Crossing;  -- last hand-over, OLD after the core reset

  -- WRITE QUEUE
  queue  : array [0..QUEUE-1] of Entry;
  queued : 0..QUEUE;

  -- DESKEW MEMORY
  header : array [Slot] of Header;
  word   : array [Slot] of array [Word] of Crossing;
  valid  : array [Slot] of boolean;
  whole  : array [Slot] of boolean;   -- words 1..count are the header's own

  -- READ PORT
  reading : boolean;        -- slot -latency read from word 0, last word still due
  request : record
    busy : boolean;
    word : Index;
  end;
  response : record
    word   : Index;
    number : Crossing;
    count  : Index;
    flag   : boolean;
  end;

  -- OUTPUT LINK
  link      : LinkState;
  linkWord  : Index;
  linkCount : Index;
  delivered : boolean;      -- a complete crossing went out in this slot
  lastSent  : Crossing;     -- last crossing that went out complete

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

function Pending(x : Crossing) : boolean;
begin
  return x >= -LAG;
end;

procedure ClearRequest();
begin
  request.busy := false;
  undefine request.word;
end;

procedure ClearFormatter();
begin
  fmt.active := false;
  undefine fmt.crossing;
  undefine fmt.total;
  undefine fmt.sent;
  undefine fmt.headerQueued;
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
  queue[queued].kind := kind;
  queue[queued].crossing := x;
  queue[queued].index := index;
  queued := queued + 1;
end;

procedure CoreReset();
begin
  ClearFormatter();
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
  reading := false;
  ClearRequest();
  undefine response;
  ClearLink();
  collecting := 2;
  readNext := WORDS + 1;
  delivered := false;
  lastSent := OLD;
end;

startstate "power-up"
begin
  latency := LMAX;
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

-- SLOT TICK
-- The tick ends the slot. The sequencer has read its crossing, and no write is
-- still due from a crossing whose write window closes with this slot.
ruleset next : Latency do
  rule "slot tick"
    (readNext = WORDS + 1) & !request.busy & link = LinkIdle
    & (fmt.active -> Pending(fmt.crossing))
    & (forall i : 0..QUEUE-1 do i < queued -> Pending(queue[i].crossing) end)
  ==>
  var
    oldHeader : array [Slot] of Header;
    oldWord   : array [Slot] of array [Word] of Crossing;
    oldValid  : array [Slot] of boolean;
    oldWhole  : array [Slot] of boolean;
  begin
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
    if fmt.active then
      fmt.crossing := Older(fmt.crossing);
    end;
    lastCrossing := Older(lastCrossing);
    lastSent := Older(lastSent);

    latency := next;
    if collecting > 0 then
      collecting := collecting - 1;
    end;
    if collecting = 0 then
      readNext := 0;
    else
      readNext := WORDS + 1;
    end;
    delivered := false;
  end;
end;

-- FORMATTER
-- A crossing a lap after one whose words are still queued is not handed
-- over. Its first queued word would clear the flag before the older header
-- sets it again, leaving the new stub words under the old header.
function SlotBusy(x : Crossing) : boolean;
begin
  return exists i : 0..QUEUE-1 do
           i < queued & SlotOf(queue[i].crossing) = SlotOf(x)
         end;
end;

ruleset x : Crossing; total : Index do
  rule "hand-over"
    !fmt.active & x != OLD & x >= -1 - LAG & x <= LEAD
    & (lastCrossing = OLD | x > lastCrossing)
    & !SlotBusy(x)
  ==>
  begin
    fmt.active := true;
    fmt.crossing := x;
    fmt.total := total;
    fmt.sent := 0;
    fmt.headerQueued := false;
    lastCrossing := x;
  end;
end;

procedure FormatterDone();
begin
  if fmt.headerQueued & fmt.sent = fmt.total then
    ClearFormatter();
  end;
end;

rule "formatter queues a stub word"
  fmt.active & fmt.sent < fmt.total & queued < QUEUE
==>
begin
  fmt.sent := fmt.sent + 1;
  Push(StubWord, fmt.crossing, fmt.sent);
  FormatterDone();
end;

rule "formatter queues the header"
  fmt.active & !fmt.headerQueued & fmt.sent = fmt.total & queued < QUEUE
==>
begin
  fmt.headerQueued := true;
  Push(HeaderWord, fmt.crossing, fmt.total);
  FormatterDone();
end;

-- SRAM WRITE
-- A pending read always has the SRAM, so the queue head waits.
rule "queue head written"
  queued > 0 & !request.busy
  & !(READ_HOLDS & reading & SlotOf(queue[0].crossing) = SlotOf(-latency))
==>
var
  head : Entry;
  r    : Slot;
begin
  head := queue[0];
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

-- SEQUENCER
rule "sequencer requests a word"
  collecting = 0 & readNext <= WORDS & !request.busy
==>
begin
  request.busy := true;
  request.word := readNext;
  readNext := readNext + 1;
end;

-- SRAM READ AND OUTPUT LINK
-- The flag goes back as it stood before this read; a header read clears it.
-- The link takes the response in the same step, since nothing it does can
-- change the memory.
procedure LinkTakes();
begin
  switch link
  case LinkIdle:
    if response.word != 0 then
      error "link got a stub word before the header";
    end;
    if response.flag
       & !isundefined(response.number)
       & response.number = -latency then
      if lastSent != OLD & response.number <= lastSent then
        error "crossing sent complete out of order or twice";
      end;
      lastSent := response.number;
      link := LinkSend;
      linkCount := response.count;
      if response.count = 0 then
        delivered := true;
      end;
    else
      link := LinkMissing;
    end;
    linkWord := 1;

  case LinkSend:
    if response.word != linkWord then
      error "link got a word out of order";
    end;
    if response.word <= linkCount then
      if isundefined(response.number) then
        error "link sent an unwritten word";
      end;
      if response.number != -latency then
        error "link sent a word of another crossing";
      end;
      if response.word = linkCount then
        delivered := true;
      end;
    end;

  case LinkMissing:
    if response.word != linkWord then
      error "link got a word out of order";
    end;
  end;

  if response.word = WORDS then
    ClearLink();
  elsif response.word > 0 then
    linkWord := linkWord + 1;
  end;
end;

rule "read served"
  request.busy
==>
var
  r : Slot;
begin
  r := SlotOf(-latency);
  response.word := request.word;
  response.flag := valid[r];
  if request.word = 0 then
    if response.flag
       & (exists i : 0..QUEUE-1 do
            i < queued & queue[i].crossing = -latency
          end) then
      error "header read overtaking its own queued crossing found the flag set";
    end;
    if isundefined(header[r].number) then
      undefine response.number;
      undefine response.count;
    else
      response.number := header[r].number;
      response.count := header[r].count;
    end;
    ClearFlag(r);
    reading := true;
  else
    if isundefined(word[r][request.word]) then
      undefine response.number;
    else
      response.number := word[r][request.word];
    end;
    undefine response.count;
  end;
  if request.word = WORDS then
    reading := false;
  end;
  ClearRequest();
  LinkTakes();
  undefine response;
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
