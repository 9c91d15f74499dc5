-- Misses and fills between two banks and the L2, one message per rule

const
  BankCount: 2;
  PrqDepth: 3;
  TagCount: 2;

  -- Free the primary's entry as soon as its own drain answers it
  FreePrimaryFirst: false;

  -- Decide at beat 1, not at beat 0, whether a fill is kept
  AcceptAtBeatOne: false;

  -- Reset the block without its L2 port
  ResetAlone: false;

  -- A miss waits in the top's miss arbiter between the bank's miss port and the L2 port
  TopQueue: true;

  -- The top drops fills for IDs whose miss still waits in its miss arbiter
  TopFilter: true;

type
  BankId: 0..BankCount-1;
  PrqIndex: 0..PrqDepth-1;
  PrqCount: 0..PrqDepth;
  Tag: 0..TagCount-1;
  LineId: 0..BankCount*TagCount-1;

  -- Line data by line, and one more value for data of no line
  Data: 0..BankCount*TagCount;

  EntryState: enum { Free, Primary, Secondary, Held };

  Entry: record
    state: EntryState;
    tag: Tag;
    sent: boolean;
    owner: PrqIndex;
  end;

  IndexQueue: record
    item: array [PrqIndex] of PrqIndex;
    count: PrqCount;
  end;

  -- One set of one way, enough for hits, evictions and refetches
  CacheLine: record
    valid: boolean;
    tag: Tag;
    beat0: Data;
    beat1: Data;
  end;

  BufferState: enum { Empty, HalfFull, Dropping, Complete, Installed };

  FillBuffer: record
    state: BufferState;
    id: PrqIndex;
    beat0: Data;
    beat1: Data;
  end;

  Bank: record
    entry: array [PrqIndex] of Entry;
    misses: IndexQueue;
    line: CacheLine;
    buffer: FillBuffer;
  end;

  -- A miss handed to the top waits in its miss arbiter (inTop) until the L2 takes it (pending)
  L2Request: record
    inTop: boolean;
    pending: boolean;
    line: LineId;
  end;

  -- The fill on the port, held until both beats are taken
  L2Fill: record
    valid: boolean;
    beatOne: boolean;
    bank: BankId;
    id: PrqIndex;
    data: Data;
    dropped: boolean;
  end;

var
  bank: array [BankId] of Bank;
  request: array [BankId] of array [PrqIndex] of L2Request;
  fill: L2Fill;
  resetArmed: boolean;

const
  NoLine: BankCount*TagCount;

function LineOf(b: BankId; t: Tag): LineId;
begin
  return b * TagCount + t;
end;

function IsPrimary(b: BankId; i: PrqIndex): boolean;
begin
  return bank[b].entry[i].state = Primary | bank[b].entry[i].state = Held;
end;

function Waiting(b: BankId; i: PrqIndex; id: PrqIndex): boolean;
begin
  return (bank[b].entry[i].state = Secondary & bank[b].entry[i].owner = id)
       | (i = id & bank[b].entry[i].state = Primary);
end;

function FillReady(b: BankId): boolean;
begin
  return bank[b].buffer.state = Empty
       | bank[b].buffer.state = HalfFull
       | bank[b].buffer.state = Dropping;
end;

function Keeps(b: BankId; id: PrqIndex): boolean;
begin
  return bank[b].entry[id].state = Primary & bank[b].entry[id].sent;
end;

procedure ClearEntry(var e: Entry);
begin
  e.state := Free;
  undefine e.tag;
  undefine e.sent;
  undefine e.owner;
end;

procedure ClearBuffer(var f: FillBuffer);
begin
  f.state := Empty;
  undefine f.id;
  undefine f.beat0;
  undefine f.beat1;
end;

procedure ClearFill();
begin
  fill.valid := false;
  undefine fill.beatOne;
  undefine fill.bank;
  undefine fill.id;
  undefine fill.data;
  undefine fill.dropped;
end;

-- The top's miss arbiter, reset with the block
procedure ClearTop();
begin
  for b: BankId do
    for i: PrqIndex do
      request[b][i].inTop := false;
      if !request[b][i].pending then
        undefine request[b][i].line;
      end;
    end;
  end;
end;

procedure ClearBank(var k: Bank);
begin
  for i: PrqIndex do
    ClearEntry(k.entry[i]);
  end;
  undefine k.misses.item;
  k.misses.count := 0;
  k.line.valid := false;
  undefine k.line.tag;
  undefine k.line.beat0;
  undefine k.line.beat1;
  ClearBuffer(k.buffer);
end;

procedure ClearL2();
begin
  for b: BankId do
    for i: PrqIndex do
      request[b][i].pending := false;
    end;
  end;
  ClearFill();
end;

procedure Answer(b: BankId; t: Tag; beat0: Data; beat1: Data);
begin
  assert beat0 = LineOf(b, t) & beat1 = LineOf(b, t)
    "request answered with another line's data";
end;

procedure TakeBeat0();
var
  b: BankId;
begin
  b := fill.bank;
  if bank[b].buffer.state != Empty then
    error "beat 0 while another fill is half received";
  end;
  bank[b].buffer.id := fill.id;
  if AcceptAtBeatOne | Keeps(b, fill.id) then
    bank[b].buffer.state := HalfFull;
    bank[b].buffer.beat0 := fill.data;
  else
    bank[b].buffer.state := Dropping;
  end;
  fill.beatOne := true;
end;

-- Beat 0 at the top: a fill for a miss that waits in the arbiter is dropped there with its
-- beat 1, any other goes on to its bank
procedure TopBeat0();
begin
  if TopFilter & request[fill.bank][fill.id].inTop then
    fill.dropped := true;
    fill.beatOne := true;
  else
    fill.dropped := false;
    TakeBeat0();
  end;
end;

startstate
begin
  for b: BankId do
    ClearBank(bank[b]);
  end;
  ClearL2();
  ClearTop();
  resetArmed := true;
end;

-- Lookup, atomic at this level
ruleset b: BankId; t: Tag do
rule "lookup"
  exists i: PrqIndex do bank[b].entry[i].state = Free end
==>
var
  slot: PrqIndex;
  found: boolean;
begin
  if bank[b].line.valid & bank[b].line.tag = t then
    Answer(b, t, bank[b].line.beat0, bank[b].line.beat1);
  else
    slot := 0;
    found := false;
    for i: PrqIndex do
      if bank[b].entry[i].state = Free & !found then
        slot := i;
        found := true;
      end;
    end;
    bank[b].entry[slot].tag := t;
    found := false;
    for j: PrqIndex do
      if IsPrimary(b, j) & bank[b].entry[j].tag = t then
        assert !found "two primaries for one line";
        found := true;
        bank[b].entry[slot].state := Secondary;
        bank[b].entry[slot].owner := j;
      end;
    end;
    if !found then
      bank[b].entry[slot].state := Primary;
      bank[b].entry[slot].sent := false;
      bank[b].misses.item[bank[b].misses.count] := slot;
      bank[b].misses.count := bank[b].misses.count + 1;
    end;
  end;
end;
end;

-- Bank miss port: the top's miss arbiter takes the miss
ruleset b: BankId do
rule "miss sent"
  bank[b].misses.count > 0
==>
var
  head: PrqIndex;
begin
  head := bank[b].misses.item[0];
  assert bank[b].entry[head].state = Primary & !bank[b].entry[head].sent
    "miss queue names no waiting primary";
  assert !request[b][head].pending & !request[b][head].inTop "second L2 request for one ID";
  assert !((bank[b].buffer.state = Complete | bank[b].buffer.state = Installed)
           & bank[b].buffer.id = head)
    "ID reissued while its fill is in use";
  request[b][head].inTop := TopQueue;
  request[b][head].pending := !TopQueue;
  request[b][head].line := LineOf(b, bank[b].entry[head].tag);
  bank[b].entry[head].sent := true;
  for k: PrqIndex do
    if k + 1 < bank[b].misses.count then
      bank[b].misses.item[k] := bank[b].misses.item[k + 1];
    end;
  end;
  bank[b].misses.count := bank[b].misses.count - 1;
  undefine bank[b].misses.item[bank[b].misses.count];
end;
end;

-- L2 port, where the arbiter may pick any waiting miss
ruleset b: BankId; i: PrqIndex do
rule "request transferred"
  request[b][i].inTop
==>
begin
  request[b][i].inTop := false;
  request[b][i].pending := true;
end;

-- L2 answers its requests in any order
rule "L2 offers a fill"
  !fill.valid & request[b][i].pending
==>
begin
  fill.valid := true;
  fill.beatOne := false;
  fill.bank := b;
  fill.id := i;
  fill.data := request[b][i].line;
  request[b][i].pending := false;
  if !request[b][i].inTop then
    undefine request[b][i].line;
  end;
end;

-- A stray fill is sent only while its ID has no request, because once the
-- request is out a stray can't be told from the answer
rule "L2 sends a stray beat 0"
  !fill.valid & !request[b][i].pending & FillReady(b)
==>
begin
  fill.valid := true;
  fill.bank := b;
  fill.id := i;
  fill.data := NoLine;
  TopBeat0();
end;
end;

-- Fill port, routed by the bank field of the ID
rule "beat 0 taken"
  fill.valid & !fill.beatOne & FillReady(fill.bank)
==>
begin
  TopBeat0();
end;

rule "beat 1 taken"
  fill.valid & fill.beatOne & (fill.dropped | FillReady(fill.bank))
==>
var
  b: BankId;
begin
  b := fill.bank;
  if !fill.dropped then
    if bank[b].buffer.state = Empty then
      error "beat 1 without its beat 0";
    end;
    if bank[b].buffer.id != fill.id then
      error "beat 1 of another fill";
    end;
    if bank[b].buffer.state = HalfFull & (!AcceptAtBeatOne | Keeps(b, fill.id)) then
      bank[b].buffer.state := Complete;
      bank[b].buffer.beat1 := fill.data;
    else
      ClearBuffer(bank[b].buffer);
    end;
  end;
  ClearFill();
end;

ruleset b: BankId do
rule "fill slot"
  bank[b].buffer.state = Complete
==>
var
  id: PrqIndex;
begin
  id := bank[b].buffer.id;
  assert bank[b].entry[id].state = Primary & bank[b].entry[id].sent
    "fill installed for an ID without a sent primary";
  bank[b].line.valid := true;
  bank[b].line.tag := bank[b].entry[id].tag;
  bank[b].line.beat0 := bank[b].buffer.beat0;
  bank[b].line.beat1 := bank[b].buffer.beat1;
  bank[b].buffer.state := Installed;
end;

-- Drains answer the waiters lowest index first, the primary included
rule "drain"
  bank[b].buffer.state = Installed
  & exists i: PrqIndex do Waiting(b, i, bank[b].buffer.id) end
==>
var
  id: PrqIndex;
  done: boolean;
begin
  id := bank[b].buffer.id;
  done := false;
  for i: PrqIndex do
    if Waiting(b, i, id) & !done then
      Answer(b, bank[b].entry[i].tag, bank[b].buffer.beat0, bank[b].buffer.beat1);
      if i = id & !FreePrimaryFirst then
        bank[b].entry[i].state := Held;
      else
        ClearEntry(bank[b].entry[i]);
      end;
      done := true;
    end;
  end;
end;

-- The primary's entry, its ID and the fill buffer are freed last
rule "release"
  bank[b].buffer.state = Installed
  & !(exists i: PrqIndex do Waiting(b, i, bank[b].buffer.id) end)
  & (FreePrimaryFirst | bank[b].entry[bank[b].buffer.id].state = Held)
==>
begin
  if !FreePrimaryFirst then
    ClearEntry(bank[b].entry[bank[b].buffer.id]);
  end;
  ClearBuffer(bank[b].buffer);
end;

-- A lookup or scrub found a parity error on the line
rule "parity error"
  bank[b].line.valid
==>
begin
  bank[b].line.valid := false;
  undefine bank[b].line.tag;
  undefine bank[b].line.beat0;
  undefine bank[b].line.beat1;
end;
end;

-- Reset of the block together with its L2 port, which drops the block's fills.
-- It is taken once, because the states after it repeat those before it and the
-- liveness check must not reach the quiet state through a reset.
rule "reset"
  resetArmed
==>
begin
  for b: BankId do
    ClearBank(bank[b]);
  end;
  if !ResetAlone then
    ClearL2();
  end;
  ClearTop();
  resetArmed := false;
end;

invariant "secondary waits on a live primary of its line"
  forall b: BankId do
    forall i: PrqIndex do
      bank[b].entry[i].state = Secondary
      -> IsPrimary(b, bank[b].entry[i].owner)
         & bank[b].entry[bank[b].entry[i].owner].tag = bank[b].entry[i].tag
    end
  end;

invariant "one primary per line"
  forall b: BankId do
    forall i: PrqIndex do
      forall j: PrqIndex do
        i < j & IsPrimary(b, i) & IsPrimary(b, j)
        -> bank[b].entry[i].tag != bank[b].entry[j].tag
      end
    end
  end;

invariant "fill buffer held by its primary"
  forall b: BankId do
    ((bank[b].buffer.state = HalfFull & !AcceptAtBeatOne)
     | bank[b].buffer.state = Complete)
    -> Keeps(b, bank[b].buffer.id)
  end;

invariant "fill port ready while a fill is half received"
  fill.valid & fill.beatOne & !fill.dropped -> FillReady(fill.bank);

liveness "every request is answered"
  forall b: BankId do
    forall i: PrqIndex do
      bank[b].entry[i].state = Free
    end
  end;
