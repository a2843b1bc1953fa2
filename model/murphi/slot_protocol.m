-- Slot protocol messages

const
  SLOTS : 2;
  LINES : 2;
  READS : 3;
  REQUEST_DEPTH : 3;
  L2_DEPTH : 3;
  RETURN_DEPTH : 3;
  RESETS : 2;
  STRAY_BEATS : 1;

  -- Integration rule: every read is drained or cancelled before rst_n is released
  DRAIN_BEFORE_RELEASE : true;

type
  Slot : scalarset(SLOTS);
  Line : scalarset(LINES);
  Beat : 0..1;
  ReadIndex : 0..READS - 1;
  ReadCount : 0..READS;
  RequestIndex : 0..REQUEST_DEPTH - 1;
  RequestCount : 0..REQUEST_DEPTH;
  L2Index : scalarset(L2_DEPTH);
  ReturnIndex : scalarset(RETURN_DEPTH);
  Sequence : 0..3;
  SlotState : enum { Free, Awaiting, Partial, Filled };

  SlotRecord : record
    used : boolean;
    recent : boolean;
    count : ReadCount;
    line : Line;
    arrived : array [Beat] of boolean;
    data : array [Beat] of Line;
  end;

  Read : record
    slot : Slot;
    line : Line;
    sequence : Sequence;
  end;

  Request : record
    slot : Slot;
    line : Line;
  end;

  L2Read : record
    valid : boolean;
    slot : Slot;
    line : Line;
    sent : array [Beat] of boolean;
  end;

  BeatMessage : record
    valid : boolean;
    slot : Slot;
    beat : Beat;
    line : Line;
  end;

var
  in_reset : boolean;
  resets_left : 0..RESETS;
  strays_left : 0..STRAY_BEATS;
  fill_error : boolean;
  slots : array [Slot] of SlotRecord;
  reads : array [ReadIndex] of Read;
  read_count : ReadCount;
  next_sequence : Sequence;
  requests : array [RequestIndex] of Request;
  request_count : RequestCount;
  l2 : array [L2Index] of L2Read;
  returns : array [ReturnIndex] of BeatMessage;

-- Slot state from its beat bits
function State(s : Slot) : SlotState;
begin
  if !slots[s].used then
    return Free;
  elsif slots[s].arrived[0] & slots[s].arrived[1] then
    return Filled;
  elsif slots[s].arrived[0] | slots[s].arrived[1] then
    return Partial;
  else
    return Awaiting;
  end;
end;

function HoldsData(s : Slot; l : Line) : boolean;
begin
  return forall k : Beat do !isundefined(slots[s].data[k]) & slots[s].data[k] = l endforall;
end;

function Expects(s : Slot; k : Beat) : boolean;
begin
  return slots[s].used & !slots[s].arrived[k];
end;

procedure ClearSlot(s : Slot);
begin
  slots[s].used := false;
  slots[s].recent := false;
  slots[s].count := 0;
  undefine slots[s].line;
  for k : Beat do
    slots[s].arrived[k] := false;
    undefine slots[s].data[k];
  end;
end;

-- Free when idle
-- A slot is free once no read names it, its line has left the recent lines and no beat is awaited.
procedure TryFree(s : Slot);
begin
  if State(s) = Filled & slots[s].count = 0 & !slots[s].recent then
    ClearSlot(s);
  end;
end;

procedure ClearRead(i : ReadIndex);
begin
  undefine reads[i];
end;

procedure ClearRequest(i : RequestIndex);
begin
  undefine requests[i];
end;

procedure ClearL2(e : L2Index);
begin
  l2[e].valid := false;
  undefine l2[e].slot;
  undefine l2[e].line;
  for k : Beat do
    l2[e].sent[k] := false;
  end;
end;

procedure ClearReturn(r : ReturnIndex);
begin
  returns[r].valid := false;
  undefine returns[r].slot;
  undefine returns[r].beat;
  undefine returns[r].line;
end;

-- Unit state after reset
procedure ResetUnit();
begin
  for s : Slot do
    ClearSlot(s);
  end;
  for i : ReadIndex do
    ClearRead(i);
  end;
  read_count := 0;
  next_sequence := 0;
  fill_error := false;
end;

-- Crossbar queues after reset
procedure ResetCrossbarQueues();
begin
  for i : RequestIndex do
    ClearRequest(i);
  end;
  request_count := 0;
  for r : ReturnIndex do
    ClearReturn(r);
  end;
end;

-- Take a beat at the fill port
-- A beat that its slot does not await writes nothing and sets the sticky error.
procedure TakeBeat(s : Slot; k : Beat; l : Line);
begin
  switch State(s)
  case Awaiting, Partial:
    if slots[s].arrived[k] then
      fill_error := true;
    else
      slots[s].arrived[k] := true;
      slots[s].data[k] := l;
      TryFree(s);
    end;
  case Free, Filled:
    fill_error := true;
  end;
end;

function RecentSlotExists(l : Line) : boolean;
begin
  return exists s : Slot do
    slots[s].used & slots[s].recent & slots[s].line = l
  endexists;
end;

function FreeSlotExists() : boolean;
begin
  return exists s : Slot do !slots[s].used endexists;
end;

function ReadsNaming(s : Slot) : ReadCount;
var n : ReadCount;
begin
  n := 0;
  for i : ReadIndex do
    if i < read_count & reads[i].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate "idle"
begin
  in_reset := false;
  resets_left := RESETS;
  strays_left := STRAY_BEATS;
  ResetUnit();
  ResetCrossbarQueues();
  for e : L2Index do
    ClearL2(e);
  end;
end;

-- Read on a recent line
ruleset l : Line do
  rule "read hits a recent line"
    !in_reset & read_count < READS & RecentSlotExists(l)
  ==>
  begin
    for s : Slot do
      if slots[s].used & slots[s].recent & slots[s].line = l then
        assert slots[s].count < READS "count overflows";
        slots[s].count := slots[s].count + 1;
        reads[read_count].slot := s;
        reads[read_count].line := l;
        reads[read_count].sequence := next_sequence;
      end;
    end;
    read_count := read_count + 1;
    next_sequence := (next_sequence + 1) % 4;
  end;
end;

-- Read that misses
-- With the drain rule every free slot is cleared and named nowhere, so taking the first one loses no case under
-- symmetry.
ruleset l : Line do
  rule "read misses and requests its line"
    !in_reset & read_count < READS & !RecentSlotExists(l)
    & FreeSlotExists() & request_count < REQUEST_DEPTH
  ==>
  var taken : boolean;
  begin
    taken := false;
    for s : Slot do
      if !taken & !slots[s].used then
        taken := true;
        assert State(s) = Free "a request names a slot that is not free";
        slots[s].used := true;
        slots[s].recent := true;
        slots[s].count := 1;
        slots[s].line := l;
        reads[read_count].slot := s;
        reads[read_count].line := l;
        reads[read_count].sequence := next_sequence;
        requests[request_count].slot := s;
        requests[request_count].line := l;
      end;
    end;
    read_count := read_count + 1;
    request_count := request_count + 1;
    next_sequence := (next_sequence + 1) % 4;
  end;
end;

-- Line replaced in the recent lines
ruleset s : Slot do
  rule "line leaves the recent lines"
    !in_reset & slots[s].used & slots[s].recent
  ==>
  begin
    slots[s].recent := false;
    TryFree(s);
  end;
end;

-- Release the queue head
rule "head is released"
  !in_reset & read_count > 0 & State(reads[0].slot) = Filled
==>
var s : Slot;
begin
  s := reads[0].slot;
  assert HoldsData(s, reads[0].line) "a released read sees its own line";
  assert reads[0].sequence = (next_sequence + 4 - read_count) % 4 "reads leave in the order they were queued";
  assert slots[s].count > 0 "count underflows";
  slots[s].count := slots[s].count - 1;
  for i : ReadIndex do
    if i < read_count - 1 then
      reads[i] := reads[i + 1];
    end;
  end;
  ClearRead(read_count - 1);
  read_count := read_count - 1;
  TryFree(s);
end;

-- Crossbar request path to L2
rule "L2 accepts the oldest request"
  request_count > 0 & exists e : L2Index do !l2[e].valid endexists
==>
var taken : boolean;
begin
  taken := false;
  for e : L2Index do
    if !taken & !l2[e].valid then
      taken := true;
      l2[e].valid := true;
      l2[e].slot := requests[0].slot;
      l2[e].line := requests[0].line;
    end;
  end;
  for i : RequestIndex do
    if i < request_count - 1 then
      requests[i] := requests[i + 1];
    end;
  end;
  ClearRequest(request_count - 1);
  request_count := request_count - 1;
end;

-- L2 returns a beat
-- The crossbar's return queue is held in reset with rst_n, so a beat returned then is lost.
ruleset e : L2Index; k : Beat do
  rule "L2 returns a beat"
    l2[e].valid & !l2[e].sent[k]
    & (in_reset | exists r : ReturnIndex do !returns[r].valid endexists)
  ==>
  var taken : boolean;
  begin
    if !in_reset then
      taken := false;
      for r : ReturnIndex do
        if !taken & !returns[r].valid then
          taken := true;
          returns[r].valid := true;
          returns[r].slot := l2[e].slot;
          returns[r].beat := k;
          returns[r].line := l2[e].line;
        end;
      end;
    end;
    l2[e].sent[k] := true;
    if l2[e].sent[0] & l2[e].sent[1] then
      ClearL2(e);
    end;
  end;
end;

-- Cancel in reset
ruleset e : L2Index do
  rule "L2 cancels a read during reset"
    in_reset & l2[e].valid
  ==>
  begin
    ClearL2(e);
  end;
end;

-- Return path to the fill port
-- Any waiting beat may arrive next, so beats of different slots interleave in every order.
ruleset r : ReturnIndex do
  rule "fill port takes a beat"
    !in_reset & returns[r].valid
  ==>
  begin
    TakeBeat(returns[r].slot, returns[r].beat, returns[r].line);
    ClearReturn(r);
  end;
end;

-- Stray beat from a faulty source
ruleset s : Slot; k : Beat; l : Line do
  rule "stray beat reaches the fill port"
    !in_reset & strays_left > 0 & !Expects(s, k)
  ==>
  begin
    strays_left := strays_left - 1;
    TakeBeat(s, k, l);
    assert fill_error "a stray beat sets the fill error";
  end;
end;

-- Core reset
rule "rst_n is asserted"
  !in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  ResetUnit();
  ResetCrossbarQueues();
end;

rule "rst_n is released"
  in_reset & (!DRAIN_BEFORE_RELEASE | forall e : L2Index do !l2[e].valid endforall)
==>
begin
  in_reset := false;
end;

-- Ownership
invariant "a slot holds only the data of its own line"
  forall s : Slot do
    slots[s].used -> forall k : Beat do
      slots[s].arrived[k] -> slots[s].data[k] = slots[s].line
    endforall
  endforall;

invariant "a line is recent in at most one slot"
  forall s : Slot do forall t : Slot do
    (s != t & slots[s].used & slots[t].used & slots[s].recent & slots[t].recent)
      -> slots[s].line != slots[t].line
  endforall endforall;

invariant "every queued read names a slot that holds its line"
  forall i : ReadIndex do
    i < read_count -> (slots[reads[i].slot].used & slots[reads[i].slot].line = reads[i].line)
  endforall;

invariant "the count of a slot is the number of reads that name it"
  forall s : Slot do slots[s].count = ReadsNaming(s) endforall;

-- Tag ownership beyond the unit
-- Only the drain rule makes this hold. The variant without it checks instead where a stale beat ends up.
invariant "every outstanding beat is awaited by its slot for its line"
  DRAIN_BEFORE_RELEASE -> (
    (forall i : RequestIndex do
      i < request_count -> (Expects(requests[i].slot, 0) & Expects(requests[i].slot, 1)
        & slots[requests[i].slot].line = requests[i].line)
    endforall)
    & (forall e : L2Index do forall k : Beat do
      (l2[e].valid & !l2[e].sent[k] & !in_reset)
        -> (Expects(l2[e].slot, k) & slots[l2[e].slot].line = l2[e].line)
    endforall endforall)
    & (forall r : ReturnIndex do
      returns[r].valid -> (Expects(returns[r].slot, returns[r].beat)
        & slots[returns[r].slot].line = returns[r].line)
    endforall));

-- Progress
liveness "every read is released and every fill completes"
  !in_reset & read_count = 0
  & forall s : Slot do State(s) = Free | State(s) = Filled endforall;
