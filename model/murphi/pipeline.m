-- Coalescer and tracker pipeline

const
  LINES : 3;
  POSITIONS : 2;
  SLOTS : 4;
  QUEUE_DEPTH : 2;
  REQUEST_DEPTH : 2;
  CREDITS : 2;

  -- Allocate stage checks the entry ahead
  FORWARDING : true;

  -- Release only with an output credit and lower counts at the bank capture
  RELEASE_WITH_CREDIT : true;

type
  Lane : 0..1;
  LaneCount : 0..2;
  Line : scalarset(LINES);
  Slot : scalarset(SLOTS);
  Position : 0..POSITIONS - 1;
  Beat : 0..1;
  QueueIndex : 0..QUEUE_DEPTH - 1;
  QueueCount : 0..QUEUE_DEPTH;
  RequestIndex : 0..REQUEST_DEPTH - 1;
  RequestCount : 0..REQUEST_DEPTH;
  CreditCount : 0..CREDITS;
  Sequence : 0..3;
  WorkLevel : 0..5;
  WorkCount : 0..2 * SLOTS + 2 * QUEUE_DEPTH + 2;

  TableEntry : record
    valid : boolean;
    line : Line;
    slot : Slot;
  end;

  Lookup : record
    valid : boolean;
    line : Line;
    hit : boolean;
    position : Position;
  end;

  Read : record
    valid : boolean;
    line : Line;
    slot : Slot;
  end;

  Entry : record
    lane : array [Lane] of Read;
    split : boolean;
    sequence : Sequence;
  end;

  SlotRecord : record
    used : boolean;
    line : Line;
    arrived : array [Beat] of boolean;
    count : QueueCount;
    data : array [Beat] of Line;
  end;

  Request : record
    slot : Slot;
    line : Line;
  end;

  MemoryRead : record
    requested : boolean;
    line : Line;
    sent : array [Beat] of boolean;
  end;

  IndexPort : record
    lanes : LaneCount;
    line : array [Lane] of Line;
    split : boolean;
  end;

  FillPort : record
    valid : boolean;
    slot : Slot;
    beat : Beat;
  end;

var
  table : array [Position] of TableEntry;
  oldest : Position;
  written : array [Position] of boolean;
  compare : array [Lane] of Lookup;
  compare_split : boolean;
  slots : array [Slot] of SlotRecord;
  requests : array [RequestIndex] of Request;
  request_count : RequestCount;
  memory : array [Slot] of MemoryRead;
  queue : array [QueueIndex] of Entry;
  queue_count : QueueCount;
  head_phase : boolean;
  waiting : Entry;
  waiting_valid : boolean;
  output : CreditCount;
  allocated : Sequence;

  -- Allocate stage stall
  -- It is a function of the other fields, kept only to speed up the rule guards.
  front_held : boolean;

  -- Inputs of one cycle
  -- They are cleared after each cycle, so they add no states.
  index_port : IndexPort;
  fill_port : FillPort;
  request_ready : boolean;
  shader_ready : boolean;

-- Clear fields
-- The data of a slot stands for its bank rows. It is kept past the slot's release only while a released read still
-- names the slot, because only then can a read reach it.
function NamedByWaitingRead(s : Slot) : boolean;
begin
  return waiting_valid & exists l : Lane do waiting.lane[l].valid & waiting.lane[l].slot = s endexists;
end;

procedure ClearSlot(s : Slot);
begin
  slots[s].used := false;
  undefine slots[s].line;
  slots[s].count := 0;
  for k : Beat do
    slots[s].arrived[k] := false;
    if !NamedByWaitingRead(s) then
      undefine slots[s].data[k];
    end;
  end;
end;

procedure ClearMemory(s : Slot);
begin
  memory[s].requested := false;
  undefine memory[s].line;
  for k : Beat do
    memory[s].sent[k] := false;
  end;
end;

procedure ClearEntry(var e : Entry);
begin
  for l : Lane do
    e.lane[l].valid := false;
    undefine e.lane[l].line;
    undefine e.lane[l].slot;
  end;
  e.split := false;
  undefine e.sequence;
end;

procedure ClearLookup(l : Lane);
begin
  compare[l].valid := false;
  undefine compare[l].line;
  compare[l].hit := false;
  undefine compare[l].position;
end;

procedure ClearPorts();
begin
  index_port.lanes := 0;
  undefine index_port.line;
  index_port.split := false;
  fill_port.valid := false;
  undefine fill_port.slot;
  undefine fill_port.beat;
  request_ready := false;
  shader_ready := false;
end;

-- Slot and entry queries
function InTable(s : Slot) : boolean;
begin
  return exists p : Position do table[p].valid & table[p].slot = s endexists;
end;

function Filled(s : Slot) : boolean;
begin
  return slots[s].used & slots[s].arrived[0] & slots[s].arrived[1];
end;

function EntryFilled(e : Entry) : boolean;
begin
  return forall l : Lane do !e.lane[l].valid | Filled(e.lane[l].slot) endforall;
end;

function SameSlotAsLaneZero(e : Entry; l : Lane) : boolean;
begin
  return l = 1 & e.lane[0].valid & e.lane[1].valid & e.lane[0].slot = e.lane[1].slot;
end;

function CountsMatchQueue() : boolean;
var expected : array [Slot] of QueueCount;
begin
  for s : Slot do
    expected[s] := 0;
  end;
  for i : QueueIndex do
    if i < queue_count then
      for l : Lane do
        if queue[i].lane[l].valid & !SameSlotAsLaneZero(queue[i], l) then
          expected[queue[i].lane[l].slot] := expected[queue[i].lane[l].slot] + 1;
        end;
      end;
    end;
  end;
  return forall s : Slot do slots[s].count = expected[s] endforall;
end;

function Empty() : boolean;
begin
  return !compare[0].valid & queue_count = 0 & !waiting_valid & output = 0 & request_count = 0
    & forall s : Slot do !memory[s].requested & (!slots[s].used | Filled(s)) endforall;
end;

-- Allocate stage lookup of one lane
-- A line that the entry ahead inserted takes its new slot, and a hit on a position that it replaced becomes a miss.
function Merged(l : Lane) : boolean;
begin
  return l = 1 & compare[0].valid & compare[1].valid & compare[0].line = compare[1].line;
end;

function LookupSlot(l : Lane; var slot : Slot) : boolean;
var found : boolean;
begin
  found := false;
  if FORWARDING then
    for p : Position do
      if written[p] & table[p].valid & table[p].line = compare[l].line then
        found := true;
        slot := table[p].slot;
      end;
    end;
  end;
  if !found & compare[l].hit then
    if !(FORWARDING & written[compare[l].position]) then
      found := true;
      slot := table[compare[l].position].slot;
    end;
  end;
  return found;
end;

function Misses() : LaneCount;
var
  n : LaneCount;
  slot : Slot;
begin
  n := 0;
  for l : Lane do
    if compare[l].valid & !Merged(l) then
      if !LookupSlot(l, slot) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Allocate stage stalls
function AllocateStalls() : boolean;
var
  misses : LaneCount;
  free_slots : 0..SLOTS;
begin
  if !compare[0].valid then
    return false;
  end;
  misses := Misses();
  free_slots := 0;
  for s : Slot do
    if !slots[s].used then
      free_slots := free_slots + 1;
    end;
  end;
  return misses > free_slots
    | request_count + misses > REQUEST_DEPTH
    | queue_count = QUEUE_DEPTH;
end;

-- Bank capture of one lane
-- A beat written to the slot at the capture edge makes the macro read X, so it counts as wrong data.
function BankHolds(s : Slot; l : Line) : boolean;
begin
  return forall k : Beat do !isundefined(slots[s].data[k]) & slots[s].data[k] = l endforall;
end;

procedure CaptureLane(e : Entry; l : Lane);
var s : Slot;
begin
  if e.lane[l].valid then
    s := e.lane[l].slot;
    assert !(fill_port.valid & fill_port.slot = s) & BankHolds(s, e.lane[l].line)
      "a captured read holds the data of its own line";
  end;
end;

-- Entry leaves for the output stage
-- Sequence numbers count from the next entry due at the output, so they carry no offset into the state.
procedure CompleteEntry(e : Entry);
begin
  assert e.sequence = 0 "entries reach the output stage in order";
  for i : QueueIndex do
    if i < queue_count & queue[i].sequence > 0 then
      queue[i].sequence := queue[i].sequence - 1;
    end;
  end;
  if waiting_valid & waiting.sequence > 0 then
    waiting.sequence := waiting.sequence - 1;
  end;
  allocated := allocated - 1;
  output := output + 1;
end;

procedure LowerCounts(e : Entry);
begin
  for l : Lane do
    if e.lane[l].valid & !SameSlotAsLaneZero(e, l) then
      assert slots[e.lane[l].slot].count > 0 "count underflows";
      slots[e.lane[l].slot].count := slots[e.lane[l].slot].count - 1;
    end;
  end;
end;

procedure PopQueue();
begin
  for i : QueueIndex do
    if i < queue_count - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  ClearEntry(queue[queue_count - 1]);
  queue_count := queue_count - 1;
end;

procedure PopRequest();
begin
  for i : RequestIndex do
    if i < request_count - 1 then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[request_count - 1];
  request_count := request_count - 1;
end;

-- One core clock cycle
-- Every stage works from the registers as they stood before the edge, so the allocate and compare results are
-- worked out first and the steps that follow are ordered so that none reads what an earlier step wrote.
procedure Cycle();
var
  stall : boolean;
  found : array [Lane] of boolean;
  slot_of : array [Lane] of Slot;
  next_compare : array [Lane] of Lookup;
  old_output : CreditCount;
  old_waiting_valid : boolean;
  old_request_count : RequestCount;
  captured_now : boolean;
  position : Position;
  taken : boolean;
  entry : Entry;
  s : Slot;
  k : Beat;
begin
  -- Resolve the allocate lookups
  stall := front_held;
  for l : Lane do
    found[l] := false;
    undefine slot_of[l];
    if compare[l].valid & !Merged(l) then
      found[l] := LookupSlot(l, slot_of[l]);
    end;
  end;

  -- Compare the new entry with the table before this edge
  for l : Lane do
    next_compare[l].valid := false;
    undefine next_compare[l].line;
    next_compare[l].hit := false;
    undefine next_compare[l].position;
    if l < index_port.lanes then
      next_compare[l].valid := true;
      next_compare[l].line := index_port.line[l];
      for p : Position do
        if table[p].valid & table[p].line = index_port.line[l] then
          next_compare[l].hit := true;
          next_compare[l].position := p;
        end;
      end;
    end;
  end;

  old_output := output;
  old_waiting_valid := waiting_valid;
  old_request_count := request_count;

  -- Release the head and capture it
  if RELEASE_WITH_CREDIT then
    if queue_count > 0 & EntryFilled(queue[0]) & old_output < CREDITS then
      if queue[0].split & !head_phase then
        CaptureLane(queue[0], 0);
        head_phase := true;
      else
        if queue[0].split then
          CaptureLane(queue[0], 1);
        else
          CaptureLane(queue[0], 0);
          CaptureLane(queue[0], 1);
        end;
        CompleteEntry(queue[0]);
        LowerCounts(queue[0]);
        head_phase := false;
        PopQueue();
      end;
    end;
  else
    captured_now := false;
    if waiting_valid & old_output < CREDITS then
      CaptureLane(waiting, 0);
      CaptureLane(waiting, 1);
      CompleteEntry(waiting);
      ClearEntry(waiting);
      waiting_valid := false;
      captured_now := true;
    end;
    if queue_count > 0 & EntryFilled(queue[0]) & (!old_waiting_valid | captured_now) then
      LowerCounts(queue[0]);
      waiting := queue[0];
      waiting_valid := true;
      PopQueue();
    end;
  end;

  -- Return a credit on a shader transfer
  if shader_ready & old_output > 0 then
    output := output - 1;
  end;

  -- Write the fill beat
  if fill_port.valid then
    s := fill_port.slot;
    k := fill_port.beat;
    assert slots[s].used & !slots[s].arrived[k] "a fill beat its slot does not expect";
    slots[s].arrived[k] := true;
    slots[s].data[k] := memory[s].line;
    memory[s].sent[k] := true;
    if memory[s].sent[0] & memory[s].sent[1] then
      ClearMemory(s);
    end;
  end;

  -- Send the oldest line request
  if request_ready & old_request_count > 0 then
    s := requests[0].slot;
    assert !memory[s].requested "a slot has one read outstanding";
    memory[s].requested := true;
    memory[s].line := requests[0].line;
    PopRequest();
  end;

  -- Allocate misses, raise counts, queue the entry
  -- Free slots are alike, so the first is taken, except that a free slot that a released read still names goes
  -- first. Only the variant without the credit rule has such a read, and this is the reuse that rule prevents.
  if compare[0].valid & !stall then
    position := oldest;
    for p : Position do
      written[p] := false;
    end;
    for l : Lane do
      if compare[l].valid & !Merged(l) & !found[l] then
        taken := false;
        for t : Slot do
          if !taken & !slots[t].used & NamedByWaitingRead(t) then
            taken := true;
            slot_of[l] := t;
          end;
        end;
        for t : Slot do
          if !taken & !slots[t].used then
            taken := true;
            slot_of[l] := t;
          end;
        end;
        s := slot_of[l];
        slots[s].used := true;
        slots[s].line := compare[l].line;
        table[position].valid := true;
        table[position].line := compare[l].line;
        table[position].slot := s;
        written[position] := true;
        requests[request_count].slot := s;
        requests[request_count].line := compare[l].line;
        request_count := request_count + 1;
        position := (position + 1) % POSITIONS;
      end;
    end;
    oldest := position;
    if Merged(1) then
      slot_of[1] := slot_of[0];
    end;

    ClearEntry(entry);
    for l : Lane do
      if compare[l].valid then
        entry.lane[l].valid := true;
        entry.lane[l].line := compare[l].line;
        entry.lane[l].slot := slot_of[l];
      end;
    end;
    entry.split := compare_split;
    entry.sequence := allocated;
    allocated := allocated + 1;
    for l : Lane do
      if entry.lane[l].valid & !SameSlotAsLaneZero(entry, l) then
        slots[entry.lane[l].slot].count := slots[entry.lane[l].slot].count + 1;
      end;
    end;
    queue[queue_count] := entry;
    queue_count := queue_count + 1;
  elsif !compare[0].valid then
    for p : Position do
      written[p] := false;
    end;
  end;

  -- Load the compare register unless the front is held
  if !stall then
    compare := next_compare;
    compare_split := index_port.split;
  end;

  -- Free idle slots
  for t : Slot do
    if Filled(t) & slots[t].count = 0 & !InTable(t) then
      assert !memory[t].requested "a freed slot has no read outstanding";
      ClearSlot(t);
    end;
  end;

  ClearPorts();
  front_held := AllocateStalls();
end;

-- Input choices
-- A choice that the cycle ignores is left out, so that each different cycle is one rule.
function ReadyInputsMatter(request : boolean; shader : boolean) : boolean;
begin
  return (request -> request_count > 0) & (shader -> output > 0);
end;

-- Beat 1 of a line follows its beat 0 here. The slot protocol model covers both orders.
function BeatOutstanding(s : Slot) : boolean;
begin
  return memory[s].requested;
end;

procedure SetReady(request : boolean; shader : boolean);
begin
  request_ready := request;
  shader_ready := shader;
end;

procedure SetFill(s : Slot);
begin
  fill_port.valid := true;
  fill_port.slot := s;
  fill_port.beat := memory[s].sent[0] ? 1 : 0;
end;

procedure SetIndex(lanes : LaneCount; a : Line; b : Line; split : boolean);
begin
  index_port.lanes := lanes;
  index_port.line[0] := a;
  if lanes = 2 then
    index_port.line[1] := b;
  end;
  index_port.split := split;
end;

startstate "reset"
begin
  for p : Position do
    table[p].valid := false;
    undefine table[p].line;
    undefine table[p].slot;
    written[p] := false;
  end;
  oldest := 0;
  for l : Lane do
    ClearLookup(l);
  end;
  compare_split := false;
  for i : QueueIndex do
    ClearEntry(queue[i]);
  end;
  queue_count := 0;
  head_phase := false;
  ClearEntry(waiting);
  waiting_valid := false;
  for s : Slot do
    ClearSlot(s);
    ClearMemory(s);
  end;
  for i : RequestIndex do
    undefine requests[i];
  end;
  request_count := 0;
  output := 0;
  allocated := 0;
  ClearPorts();
  front_held := false;
end;

-- Traffic cycles
ruleset request : boolean; shader : boolean do

  rule "cycle with no index and no beat"
    ReadyInputsMatter(request, shader)
  ==>
  begin
    SetReady(request, shader);
    Cycle();
  end;

  ruleset s : Slot do
    rule "cycle with a fill beat"
      BeatOutstanding(s) & ReadyInputsMatter(request, shader)
    ==>
    begin
      SetReady(request, shader);
      SetFill(s);
      Cycle();
    end;
  end;

  ruleset a : Line do
    rule "cycle with one read"
      !front_held & ReadyInputsMatter(request, shader)
    ==>
    begin
      SetReady(request, shader);
      SetIndex(1, a, a, false);
      Cycle();
    end;

    ruleset s : Slot do
      rule "cycle with one read and a fill beat"
        BeatOutstanding(s) & !front_held & ReadyInputsMatter(request, shader)
      ==>
      begin
        SetReady(request, shader);
        SetIndex(1, a, a, false);
        SetFill(s);
        Cycle();
      end;
    end;
  end;

  ruleset a : Line; b : Line; split : boolean do
    rule "cycle with two reads"
      !front_held & ReadyInputsMatter(request, shader)
    ==>
    begin
      SetReady(request, shader);
      SetIndex(2, a, b, split);
      Cycle();
    end;

    ruleset s : Slot do
      rule "cycle with two reads and a fill beat"
        BeatOutstanding(s) & !front_held & ReadyInputsMatter(request, shader)
      ==>
      begin
        SetReady(request, shader);
        SetIndex(2, a, b, split);
        SetFill(s);
        Cycle();
      end;
    end;
  end;
end;

-- Drain without new work
-- Stop the indices and let L2 and the shader port answer at once. One such cycle, tried on a copy that is put back,
-- must lower the outstanding work, whose levels are compared in order. Because the state after that cycle is also
-- reached and checked, every state drains to empty, so the pipeline has no deadlock and no livelock.
function BeatsAwaited() : WorkCount;
var n : WorkCount;
begin
  n := 0;
  for s : Slot do
    for k : Beat do
      if slots[s].used & !slots[s].arrived[k] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function Work(level : WorkLevel) : WorkCount;
begin
  switch level
  case 0:
    return compare[0].valid ? 1 : 0;
  case 1:
    return 2 * queue_count - (head_phase ? 1 : 0);
  case 2:
    return waiting_valid ? 1 : 0;
  case 3:
    return output;
  case 4:
    return request_count;
  else
    return BeatsAwaited();
  end;
end;

rule "a drain cycle lowers the outstanding work"
  !Empty()
==>
var
  before : array [WorkLevel] of WorkCount;
  decided : boolean;
  lower : boolean;
  taken : boolean;
  saved_table : array [Position] of TableEntry;
  saved_oldest : Position;
  saved_written : array [Position] of boolean;
  saved_compare : array [Lane] of Lookup;
  saved_compare_split : boolean;
  saved_slots : array [Slot] of SlotRecord;
  saved_requests : array [RequestIndex] of Request;
  saved_request_count : RequestCount;
  saved_memory : array [Slot] of MemoryRead;
  saved_queue : array [QueueIndex] of Entry;
  saved_queue_count : QueueCount;
  saved_head_phase : boolean;
  saved_waiting : Entry;
  saved_waiting_valid : boolean;
  saved_output : CreditCount;
  saved_allocated : Sequence;
  saved_front_held : boolean;
begin
  saved_table := table;
  saved_oldest := oldest;
  saved_written := written;
  saved_compare := compare;
  saved_compare_split := compare_split;
  saved_slots := slots;
  saved_requests := requests;
  saved_request_count := request_count;
  saved_memory := memory;
  saved_queue := queue;
  saved_queue_count := queue_count;
  saved_head_phase := head_phase;
  saved_waiting := waiting;
  saved_waiting_valid := waiting_valid;
  saved_output := output;
  saved_allocated := allocated;
  saved_front_held := front_held;

  -- Run one drain cycle
  for level : WorkLevel do
    before[level] := Work(level);
  end;
  SetReady(request_count > 0, output > 0);
  taken := false;
  for s : Slot do
    if !taken & BeatOutstanding(s) then
      taken := true;
      SetFill(s);
    end;
  end;
  Cycle();

  -- Compare the work levels
  decided := false;
  lower := false;
  for level : WorkLevel do
    if !decided & Work(level) != before[level] then
      decided := true;
      lower := Work(level) < before[level];
    end;
  end;
  assert lower "a drain cycle lowers the outstanding work";

  table := saved_table;
  oldest := saved_oldest;
  written := saved_written;
  compare := saved_compare;
  compare_split := saved_compare_split;
  slots := saved_slots;
  requests := saved_requests;
  request_count := saved_request_count;
  memory := saved_memory;
  queue := saved_queue;
  queue_count := saved_queue_count;
  head_phase := saved_head_phase;
  waiting := saved_waiting;
  waiting_valid := saved_waiting_valid;
  output := saved_output;
  allocated := saved_allocated;
  front_held := saved_front_held;
end;

-- Recent lines
invariant "no line holds two table positions"
  forall p : Position do forall q : Position do
    (p != q & table[p].valid & table[q].valid) -> table[p].line != table[q].line
  endforall endforall;

invariant "every table position names a slot that holds its line"
  forall p : Position do
    table[p].valid -> (slots[table[p].slot].used & slots[table[p].slot].line = table[p].line)
  endforall;

-- Queued reads
invariant "every queued read names a slot that holds its line"
  forall i : QueueIndex do forall l : Lane do
    (i < queue_count & queue[i].lane[l].valid)
      -> (slots[queue[i].lane[l].slot].used & slots[queue[i].lane[l].slot].line = queue[i].lane[l].line)
  endforall endforall;

invariant "the slot of a released read keeps its line until the capture"
  forall l : Lane do
    (waiting_valid & waiting.lane[l].valid)
      -> (BankHolds(waiting.lane[l].slot, waiting.lane[l].line)
          & (slots[waiting.lane[l].slot].used -> Filled(waiting.lane[l].slot)))
  endforall;

invariant "the count of a slot is the number of queued entries that name it"
  CountsMatchQueue();

-- Slot data
invariant "a slot holds only the data of its own line"
  forall s : Slot do forall k : Beat do
    (slots[s].used & slots[s].arrived[k]) -> slots[s].data[k] = slots[s].line
  endforall endforall;

invariant "every outstanding request names a slot that awaits its line"
  (forall i : RequestIndex do
    i < request_count -> (slots[requests[i].slot].used & slots[requests[i].slot].line = requests[i].line
      & !slots[requests[i].slot].arrived[0] & !slots[requests[i].slot].arrived[1])
  endforall)
  & (forall s : Slot do
    memory[s].requested -> (slots[s].used & slots[s].line = memory[s].line)
  endforall);
