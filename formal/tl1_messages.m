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

  -- The top sits between the banks and the L2. A miss waits in its miss arbiter, and a kept
  -- fill in its fill registers until the bank takes each beat.
  WithTop: true;

  -- The top keeps a fill only if its ID has a request outstanding at the L2 port at beat 0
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

  -- A miss handed to the top waits in its miss arbiter (inTop) until it is transferred at the
  -- L2 port. It is then outstanding until beat 0 of a fill for its ID is taken there.
  L2Request: record
    inTop: boolean;
    outstanding: boolean;
    line: LineId;
  end;

  -- A fill at the L2 port whose beat 0 has been taken, until its beat 1 is. With the top,
  -- only whether it was dropped is kept here.
  PortFill: record
    valid: boolean;
    bank: BankId;
    id: PrqIndex;
    data: Data;
    dropped: boolean;
  end;

  -- A kept fill in the top's fill registers, until its bank has taken beat 1
  TopFill: record
    valid: boolean;
    bank: BankId;
    id: PrqIndex;
    data: Data;
    beat0: boolean;
    beat1: boolean;
  end;

var
  bank: array [BankId] of Bank;
  request: array [BankId] of array [PrqIndex] of L2Request;
  fill: PortFill;
  held: TopFill;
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
  undefine fill.bank;
  undefine fill.id;
  undefine fill.data;
  undefine fill.dropped;
end;

procedure ClearHeld();
begin
  held.valid := false;
  undefine held.bank;
  undefine held.id;
  undefine held.data;
  undefine held.beat0;
  undefine held.beat1;
end;

-- The top's miss arbiter and fill registers, reset with the block
procedure ClearTop();
begin
  for b: BankId do
    for i: PrqIndex do
      request[b][i].inTop := false;
      if !request[b][i].outstanding then
        undefine request[b][i].line;
      end;
    end;
  end;
  ClearHeld();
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
      request[b][i].outstanding := false;
    end;
  end;
  ClearFill();
end;

procedure Answer(b: BankId; t: Tag; beat0: Data; beat1: Data);
begin
  assert beat0 != NoLine & beat1 != NoLine "request answered with a stray fill's data";
  assert beat0 = LineOf(b, t) & beat1 = LineOf(b, t)
    "request answered with another line's data";
end;

-- Fill port of a bank
procedure BankBeat0(b: BankId; id: PrqIndex; data: Data);
begin
  if bank[b].buffer.state != Empty then
    error "beat 0 while another fill is half received";
  end;
  bank[b].buffer.id := id;
  if AcceptAtBeatOne | Keeps(b, id) then
    bank[b].buffer.state := HalfFull;
    bank[b].buffer.beat0 := data;
  else
    bank[b].buffer.state := Dropping;
  end;
end;

procedure BankBeat1(b: BankId; id: PrqIndex; data: Data);
begin
  if bank[b].buffer.state = Empty then
    error "beat 1 without its beat 0";
  end;
  if bank[b].buffer.id != id then
    error "beat 1 of another fill";
  end;
  if bank[b].buffer.state = HalfFull & (!AcceptAtBeatOne | Keeps(b, id)) then
    bank[b].buffer.state := Complete;
    bank[b].buffer.beat1 := data;
  else
    ClearBuffer(bank[b].buffer);
  end;
end;

-- The L2 port takes beat 1 only into the fill registers that hold its beat 0, and beat 0 only
-- when they are empty
function PortReady(b: BankId): boolean;
begin
  if WithTop then
    return !fill.valid & !held.valid;
  else
    return !fill.valid & FillReady(b);
  end;
end;

-- Beat 0 taken at the L2 port. The top decides there whether the fill answers a request, from
-- the requests outstanding at the port, and holds a kept fill for its bank.
procedure PortBeat0(b: BankId; id: PrqIndex; data: Data);
var
  answer: boolean;
begin
  answer := request[b][id].outstanding;
  request[b][id].outstanding := false;
  if !request[b][id].inTop then
    undefine request[b][id].line;
  end;
  fill.valid := true;
  if !WithTop then
    fill.bank := b;
    fill.id := id;
    fill.data := data;
    fill.dropped := false;
    BankBeat0(b, id, data);
  elsif TopFilter & !answer then
    fill.dropped := true;
  else
    fill.dropped := false;
    held.valid := true;
    held.bank := b;
    held.id := id;
    held.data := data;
    held.beat0 := true;
    held.beat1 := false;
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
  assert !request[b][head].outstanding & !request[b][head].inTop "second L2 request for one ID";
  assert !((bank[b].buffer.state = Complete | bank[b].buffer.state = Installed)
           & bank[b].buffer.id = head)
    "ID reissued while its fill is in use";
  request[b][head].inTop := WithTop;
  request[b][head].outstanding := !WithTop;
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
  assert !request[b][i].outstanding "second L2 request for one ID";
  request[b][i].inTop := false;
  request[b][i].outstanding := true;
end;

-- The L2 answers its requests in any order. The L2 offering a beat and the port taking it are
-- one step.
rule "L2 sends beat 0 of an answer"
  request[b][i].outstanding & PortReady(b)
==>
begin
  PortBeat0(b, i, request[b][i].line);
end;

-- A stray fill is sent only while its ID has no request outstanding, because once the
-- request is out a stray can't be told from the answer
rule "L2 sends beat 0 of a stray"
  !request[b][i].outstanding & PortReady(b)
==>
begin
  PortBeat0(b, i, NoLine);
end;
end;

rule "L2 sends beat 1"
  fill.valid & (fill.dropped | WithTop | FillReady(fill.bank))
==>
begin
  if !fill.dropped then
    if WithTop then
      held.beat1 := true;
    else
      BankBeat1(fill.bank, fill.id, fill.data);
    end;
  end;
  ClearFill();
end;

-- Fill registers to the bank named by the ID, at any later step
rule "bank takes beat 0"
  held.valid & held.beat0 & FillReady(held.bank)
==>
begin
  BankBeat0(held.bank, held.id, held.data);
  held.beat0 := false;
end;

rule "bank takes beat 1"
  held.valid & !held.beat0 & held.beat1 & FillReady(held.bank)
==>
begin
  BankBeat1(held.bank, held.id, held.data);
  ClearHeld();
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
  (!WithTop & fill.valid -> FillReady(fill.bank))
  & (held.valid & !held.beat0 -> FillReady(held.bank));

invariant "L2 port ready for beat 1 of a kept fill"
  WithTop & fill.valid & !fill.dropped -> held.valid & !held.beat1;

liveness "every request is answered"
  forall b: BankId do
    forall i: PrqIndex do
      bank[b].entry[i].state = Free
    end
  end;
