-- Bank pipeline of tl1_bank, one rule firing per clock edge

const
  PrqDepth: 3;
  WayCount: 2;
  LineCount: 3;
  ResponseDepth: 2;

  -- Tag bits may flip between any two edges (parity errors without a command)
  BitFlips: false;

  -- Check that every request can still be answered (slow beyond depth 2)
  CheckLiveness: false;

  -- Hold the primary only for lookups that read the tags before its fill's
  -- tag write, a weaker release rule that must fail
  WeakRelease: false;

type
  PrqIndex: 0..PrqDepth-1;
  PrqCount: 0..PrqDepth;
  Way: 0..WayCount-1;
  Line: 0..LineCount-1;
  ResponseCount: 0..ResponseDepth;
  SmallCount: 0..7;

  Operation: enum { Lookup, Inject, ScrubOn, ScrubOff };

  -- A primary missed first on its line and holds the ID until released. A
  -- secondary waits on the ID in owner. A draining entry has a drain slot up
  -- to edge 5 of that slot. Held is a primary already answered that still
  -- keeps the ID and the fill buffer.
  EntryState: enum { Free, Queued, Issued, Primary, Secondary, Draining, Held };

  Entry: record
    state: EntryState;
    operation: Operation;
    line: Line;
    way: Way;
    owner: PrqIndex;
  end;

  -- Defined only while the way's valid flop is set
  TagEntry: record
    tag: Line;
    good: boolean;
  end;

  SlotKind: enum { Idle, LookupSlot, FillSlot, DrainSlot, ScrubSlot, InjectSlot, ControlSlot };

  Stage: record
    kind: SlotKind;
    index: PrqIndex;
    line: Line;
    way: Way;
    match: array [Way] of boolean;
    bad: array [Way] of boolean;
    early: boolean;
    fresh: boolean;
  end;

  BufferState: enum { Empty, HalfFull, Complete, Busy };

  FillBuffer: record
    state: BufferState;
    id: PrqIndex;
    data: Line;
    way: Way;
  end;

  IndexQueue: record
    item: array [PrqIndex] of PrqIndex;
    count: PrqCount;
  end;

  Bank: record
    entry: array [PrqIndex] of Entry;
    arrivals: IndexQueue;
    misses: IndexQueue;
    valid: array [Way] of boolean;
    tags: array [Way] of TagEntry;
    data: array [Way] of Line;
    victim: Way;
    at3: Stage;
    at4: Stage;
    at5: Stage;
    at6: Stage;
    buffer: FillBuffer;
    responses: ResponseCount;
    scrubEnable: boolean;
    owed: PrqCount;
    creditPulse: boolean;
  end;

  L2Request: record
    pending: boolean;
    line: Line;
  end;

  L2Port: record
    request: array [PrqIndex] of L2Request;
    beatOne: boolean;
    id: PrqIndex;
    data: Line;
  end;

var
  bank: Bank;
  l2: L2Port;
  credits: PrqCount;

-- Helpers on the state before an edge

function IsPrimary(b: Bank; i: PrqIndex): boolean;
begin
  return b.entry[i].state = Primary
       | b.entry[i].state = Held
       | (b.entry[i].state = Draining & b.entry[i].owner = i);
end;

function WaitsOn(b: Bank; i: PrqIndex; id: PrqIndex): boolean;
begin
  return (b.entry[i].state = Secondary | b.entry[i].state = Draining)
       & b.entry[i].owner = id & i != id;
end;

function InMissQueue(b: Bank; i: PrqIndex): boolean;
begin
  for k: PrqIndex do
    if k < b.misses.count then
      if b.misses.item[k] = i then
        return true;
      end;
    end;
  end;
  return false;
end;

function Responders(b: Bank): SmallCount;
var
  count: SmallCount;
begin
  count := 0;
  if b.at3.kind = LookupSlot | b.at3.kind = DrainSlot then count := count + 1; end;
  if b.at4.kind = LookupSlot | b.at4.kind = DrainSlot then count := count + 1; end;
  if b.at5.kind = LookupSlot | b.at5.kind = DrainSlot then count := count + 1; end;
  if b.at6.kind = LookupSlot | b.at6.kind = DrainSlot then count := count + 1; end;
  return count;
end;

function DrainInPipe(b: Bank): boolean;
begin
  return b.at3.kind = DrainSlot | b.at4.kind = DrainSlot
       | b.at5.kind = DrainSlot | b.at6.kind = DrainSlot;
end;

function BusyEntries(b: Bank): PrqCount;
var
  count: PrqCount;
begin
  count := 0;
  for i: PrqIndex do
    if b.entry[i].state != Free then
      count := count + 1;
    end;
  end;
  return count;
end;

function OtherWay(w: Way): Way;
begin
  if w = 0 then
    return 1;
  end;
  return 0;
end;

procedure ClearEntry(var e: Entry);
begin
  e.state := Free;
  undefine e.operation;
  undefine e.line;
  undefine e.way;
  undefine e.owner;
end;

procedure ClearStage(var s: Stage);
begin
  s.kind := Idle;
  undefine s.index;
  undefine s.line;
  undefine s.way;
  undefine s.match;
  undefine s.bad;
  undefine s.early;
  undefine s.fresh;
end;

procedure Push(var q: IndexQueue; i: PrqIndex);
begin
  q.item[q.count] := i;
  q.count := q.count + 1;
end;

procedure Pop(var q: IndexQueue);
begin
  for k: PrqIndex do
    if k + 1 < q.count then
      q.item[k] := q.item[k + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

-- Request choices: 0 none, then a lookup of each line, an injection into each
-- way, scrubber on, scrubber off
const
  FirstInject: LineCount + 1;
  ScrubOnChoice: LineCount + WayCount + 1;
  ScrubOffChoice: LineCount + WayCount + 2;

startstate
begin
  for i: PrqIndex do
    ClearEntry(bank.entry[i]);
    l2.request[i].pending := false;
    undefine l2.request[i].line;
  end;
  undefine bank.arrivals.item;
  bank.arrivals.count := 0;
  undefine bank.misses.item;
  bank.misses.count := 0;
  for w: Way do
    bank.valid[w] := false;
  end;
  undefine bank.tags;
  undefine bank.data;
  bank.victim := 0;
  ClearStage(bank.at3);
  ClearStage(bank.at4);
  ClearStage(bank.at5);
  ClearStage(bank.at6);
  bank.buffer.state := Empty;
  undefine bank.buffer.id;
  undefine bank.buffer.data;
  undefine bank.buffer.way;
  bank.responses := 0;
  bank.scrubEnable := true;
  bank.owed := 0;
  bank.creditPulse := false;
  l2.beatOne := false;
  undefine l2.id;
  undefine l2.data;
  credits := PrqDepth;
end;

ruleset request: 0..ScrubOffChoice; fill: 0..PrqDepth do
rule "clock edge"
  (request = 0 | credits > 0)
  & (fill = 0
     | (l2.beatOne & fill = 1 & bank.buffer.state = HalfFull)
     | (!l2.beatOne & fill > 0 & bank.buffer.state = Empty & l2.request[fill - 1].pending))
==>
var
  now: Bank;
  frees: SmallCount;
  responses: SmallCount;
  owed: SmallCount;
  hit: boolean;
  hitWay: Way;
  found: boolean;
  primary: PrqIndex;
  fillWay: Way;
  fillWrites: boolean;
  credit: boolean;
  started: boolean;
  head: PrqIndex;
  candidate: boolean;
  release: boolean;
  id: PrqIndex;
  newKind: SlotKind;
  newOperation: Operation;
  slot: PrqIndex;
begin
  now := bank;
  frees := 0;
  responses := now.responses;

  -- Edge 7: texels into the response queue
  if now.at6.kind = LookupSlot then
    responses := responses + 1;
  elsif now.at6.kind = DrainSlot then
    assert now.buffer.state = Busy & now.buffer.data = now.at6.line
      "drain answered with another line's data";
    responses := responses + 1;
  end;

  -- Edge 6: data macros
  ClearStage(bank.at6);
  if now.at5.kind = LookupSlot then
    assert !isundefined(now.data[now.at5.way]) "hit read a data row never written";
    assert now.data[now.at5.way] = now.at5.line "hit answered with another line's data";
    bank.at6.kind := LookupSlot;
  elsif now.at5.kind = FillSlot then
    assert now.buffer.state = Busy & now.buffer.id = now.at5.index
      "fill buffer reused before its line was written";
    bank.data[now.at5.way] := now.buffer.data;
  elsif now.at5.kind = DrainSlot then
    bank.at6 := now.at5;
  end;

  -- A fill at its edge 4 wins over a parity clear on the same edge
  fillWrites := now.at3.kind = FillSlot;
  if fillWrites then
    fillWay := now.at3.way;
  else
    fillWay := 0;
  end;

  -- Edge 5: compare, parity and miss check
  ClearStage(bank.at5);
  if now.at4.kind = LookupSlot | now.at4.kind = ScrubSlot then
    for w: Way do
      if now.at4.bad[w] & now.valid[w] & !(fillWrites & fillWay = w) then
        bank.valid[w] := false;
        undefine bank.tags[w];
        undefine bank.data[w];
      end;
    end;
  end;
  if now.at4.kind = LookupSlot then
    hit := false;
    hitWay := 0;
    for w: Way do
      if now.at4.match[w] then
        assert now.valid[w] "valid flop cleared between tag read and compare";
        assert !hit "line valid in two ways";
        hit := true;
        hitWay := w;
      end;
    end;
    assert hit | !now.at4.fresh "lookup behind the fill of its line missed";
    if hit then
      bank.victim := OtherWay(hitWay);
      ClearEntry(bank.entry[now.at4.index]);
      frees := frees + 1;
      bank.at5.kind := LookupSlot;
      bank.at5.line := now.at4.line;
      bank.at5.way := hitWay;
    else
      found := false;
      primary := 0;
      for j: PrqIndex do
        if IsPrimary(now, j) & now.entry[j].line = now.at4.line then
          assert !found "two primaries for one line";
          found := true;
          primary := j;
        end;
      end;
      if found then
        bank.entry[now.at4.index].state := Secondary;
        bank.entry[now.at4.index].owner := primary;
      else
        bank.entry[now.at4.index].state := Primary;
        bank.entry[now.at4.index].owner := now.at4.index;
        Push(bank.misses, now.at4.index);
      end;
    end;
  elsif now.at4.kind = InjectSlot | now.at4.kind = ControlSlot then
    ClearEntry(bank.entry[now.at4.index]);
    frees := frees + 1;
  elsif now.at4.kind = FillSlot then
    bank.at5 := now.at4;
  elsif now.at4.kind = DrainSlot then
    if now.at4.index = now.entry[now.at4.index].owner then
      bank.entry[now.at4.index].state := Held;
    else
      ClearEntry(bank.entry[now.at4.index]);
      frees := frees + 1;
    end;
    bank.at5 := now.at4;
  end;

  -- Edge 4: tag macros
  ClearStage(bank.at4);
  if now.at3.kind = LookupSlot | now.at3.kind = ScrubSlot then
    bank.at4.kind := now.at3.kind;
    if now.at3.kind = LookupSlot then
      bank.at4.index := now.at3.index;
      bank.at4.line := now.at3.line;
    end;
    for w: Way do
      bank.at4.bad[w] := now.valid[w] & !now.tags[w].good;
      if now.at3.kind = LookupSlot then
        bank.at4.match[w] := false;
        if now.valid[w] then
          if now.tags[w].good then
            bank.at4.match[w] := now.tags[w].tag = now.at3.line;
          end;
        end;
      end;
    end;
    if now.at3.kind = LookupSlot then
      bank.at4.early := true;
      bank.at4.fresh := false;
      if now.buffer.state = Busy then
        if now.entry[now.buffer.id].line = now.at3.line then
          bank.at4.early := false;
          if now.valid[now.buffer.way] then
            bank.at4.fresh := now.tags[now.buffer.way].good;
          end;
        end;
      end;
    end;
  elsif now.at3.kind = InjectSlot then
    if bank.valid[now.at3.way] then
      bank.tags[now.at3.way].good := false;
      undefine bank.tags[now.at3.way].tag;
    end;
    bank.at4 := now.at3;
  elsif now.at3.kind = FillSlot then
    bank.tags[now.at3.way].tag := now.at3.line;
    bank.tags[now.at3.way].good := true;
    bank.valid[now.at3.way] := true;
    bank.victim := OtherWay(now.at3.way);
    bank.at4 := now.at3;
  elsif now.at3.kind = DrainSlot | now.at3.kind = ControlSlot then
    bank.at4 := now.at3;
  end;

  -- Primary release
  release := false;
  if now.buffer.state = Busy then
    id := now.buffer.id;
    release := now.entry[id].state = Held & !DrainInPipe(now);
    for i: PrqIndex do
      if WaitsOn(now, i, id) then
        release := false;
      end;
    end;
    if now.at4.kind = LookupSlot then
      if now.at4.line = now.entry[id].line & (!WeakRelease | now.at4.early) then
        release := false;
      end;
    end;
    if release then
      ClearEntry(bank.entry[id]);
      frees := frees + 1;
      bank.buffer.state := Empty;
      undefine bank.buffer.id;
      undefine bank.buffer.data;
      undefine bank.buffer.way;
    end;
  end;

  -- Edge 3: one slot, in the order fill, drain, oldest request, scrub.
  -- With two ways the pseudo-LRU tree is the single bit in victim.
  ClearStage(bank.at3);
  credit := now.responses + Responders(now) < ResponseDepth;
  started := false;
  if now.buffer.state = Complete then
    bank.at3.kind := FillSlot;
    bank.at3.index := now.buffer.id;
    bank.at3.line := now.entry[now.buffer.id].line;
    bank.at3.way := now.victim;
    found := false;
    for w: Way do
      if !now.valid[w] & !found then
        bank.at3.way := w;
        found := true;
      end;
    end;
    started := true;
    bank.buffer.state := Busy;
    bank.buffer.way := bank.at3.way;
  elsif now.buffer.state = Busy & credit then
    id := now.buffer.id;
    for i: PrqIndex do
      candidate := (WaitsOn(now, i, id) & now.entry[i].state = Secondary)
                 | (i = id & now.entry[i].state = Primary);
      if candidate & !started then
        bank.entry[i].state := Draining;
        bank.at3.kind := DrainSlot;
        bank.at3.index := i;
        bank.at3.line := now.entry[i].line;
        started := true;
      end;
    end;
  end;

  -- The arriving request takes the lowest free entry, and its slot at once
  -- when nothing older waits
  if request != 0 then
    slot := 0;
    found := false;
    for i: PrqIndex do
      if now.entry[i].state = Free & !found then
        slot := i;
        found := true;
      end;
    end;
    assert found "request without a free entry";
    if request <= LineCount then
      bank.entry[slot].operation := Lookup;
      bank.entry[slot].line := request - 1;
    elsif request < ScrubOnChoice then
      bank.entry[slot].operation := Inject;
      bank.entry[slot].way := request - FirstInject;
    elsif request = ScrubOnChoice then
      bank.entry[slot].operation := ScrubOn;
    else
      bank.entry[slot].operation := ScrubOff;
    end;
    bank.entry[slot].state := Queued;
    Push(bank.arrivals, slot);
  end;

  if !started & bank.arrivals.count > 0 then
    head := bank.arrivals.item[0];
    newOperation := bank.entry[head].operation;
    if newOperation != Lookup | credit then
      Pop(bank.arrivals);
      bank.entry[head].state := Issued;
      bank.at3.index := head;
      switch newOperation
      case Lookup:
        newKind := LookupSlot;
        bank.at3.line := bank.entry[head].line;
      case Inject:
        newKind := InjectSlot;
        bank.at3.way := bank.entry[head].way;
      case ScrubOn:
        newKind := ControlSlot;
        bank.scrubEnable := true;
      case ScrubOff:
        newKind := ControlSlot;
        bank.scrubEnable := false;
      end;
      bank.at3.kind := newKind;
      started := true;
    end;
  end;

  if !started & now.scrubEnable then
    bank.at3.kind := ScrubSlot;
  end;

  -- Fill port, acceptance decided at beat 0
  if fill > 0 then
    if l2.beatOne then
      bank.buffer.state := Complete;
      l2.beatOne := false;
      undefine l2.id;
      undefine l2.data;
    else
      id := fill - 1;
      assert now.entry[id].state = Primary & !InMissQueue(now, id)
        "fill for an ID without a sent primary";
      bank.buffer.state := HalfFull;
      bank.buffer.id := id;
      bank.buffer.data := l2.request[id].line;
      l2.beatOne := true;
      l2.id := id;
      l2.data := l2.request[id].line;
      l2.request[id].pending := false;
      undefine l2.request[id].line;
    end;
  end;

  -- Response queue
  assert responses <= ResponseDepth "response queue overflow";
  bank.responses := responses;

  -- Credits, one returned per cycle
  if request != 0 then
    credits := credits - 1;
  end;
  if now.creditPulse then
    credits := credits + 1;
  end;
  owed := now.owed + frees;
  bank.creditPulse := owed > 0;
  if owed > 0 then
    owed := owed - 1;
  end;
  bank.owed := owed;
end;
end;

-- Miss port handshake
rule "miss taken by the L2"
  bank.misses.count > 0
==>
var
  head: PrqIndex;
begin
  head := bank.misses.item[0];
  assert bank.entry[head].state = Primary "miss queue names no primary";
  assert !l2.request[head].pending "second L2 request for one ID";
  l2.request[head].pending := true;
  l2.request[head].line := bank.entry[head].line;
  Pop(bank.misses);
end;

-- Response handshake
rule "response taken by the top"
  bank.responses > 0
==>
begin
  bank.responses := bank.responses - 1;
end;

-- Tag bit flip, found later as a parity error
ruleset w: Way do
rule "tag bit flip"
  BitFlips & bank.valid[w] & bank.tags[w].good
==>
begin
  bank.tags[w].good := false;
  undefine bank.tags[w].tag;
end;
end;

invariant "secondary waits on a live primary of its line"
  forall i: PrqIndex do
    bank.entry[i].state = Secondary
    -> IsPrimary(bank, bank.entry[i].owner)
       & bank.entry[bank.entry[i].owner].line = bank.entry[i].line
  end;

invariant "fill buffer belongs to its primary"
  bank.buffer.state != Empty
  -> IsPrimary(bank, bank.buffer.id)
     & bank.buffer.data = bank.entry[bank.buffer.id].line;

invariant "L2 request belongs to its primary"
  forall i: PrqIndex do
    l2.request[i].pending
    -> bank.entry[i].state = Primary & l2.request[i].line = bank.entry[i].line
  end;

invariant "one primary per line"
  forall i: PrqIndex do
    forall j: PrqIndex do
      i < j & IsPrimary(bank, i) & IsPrimary(bank, j)
      -> bank.entry[i].line != bank.entry[j].line
    end
  end;

invariant "line valid in one way at most"
  forall v: Way do
    forall w: Way do
      v < w & bank.valid[v] & bank.valid[w]
      -> !(bank.tags[v].good & bank.tags[w].good & bank.tags[v].tag = bank.tags[w].tag)
    end
  end;

invariant "credits account for every entry"
  credits + bank.owed + (bank.creditPulse ? 1 : 0) + BusyEntries(bank) = PrqDepth;

invariant "response entries reserved"
  bank.responses + Responders(bank) <= ResponseDepth;

liveness "every request is answered"
  !CheckLiveness
  | forall i: PrqIndex do
      bank.entry[i].state = Free
    end;
