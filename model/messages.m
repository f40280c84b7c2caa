-- Ormer-VMU message model: lanes, access partition ordering, one bank, memory

const
  LANE_COUNT : 2;
  LANE_REQUESTS : 2;
  QUEUE_ENTRIES : 2;
  STATION_ENTRIES : 2;
  TARGET_COUNT : 2;
  VECTOR_COMMANDS : 1;
  FLUSH_COUNT : 1;
  VECTOR_VALUE : 4;

type
  Lane : 0..LANE_COUNT - 1;
  Line : 0..2;
  Set : 0..1;
  Uthread : 0..1;
  Value : 0..VECTOR_VALUE;
  Entry : 0..QUEUE_ENTRIES - 1;
  Order : 0..LANE_REQUESTS + 1;
  CommandNumber : 0..VECTOR_COMMANDS;
  Target : 0..TARGET_COUNT - 1;

  Kind : enum { LOAD, STORE, VLOAD, VSTORE, FLUSH };

  -- lane input and source register
  LaneRequest : record
    valid : boolean;
    write : boolean;
    line : Line;
    uthread : Uthread;
    command : CommandNumber;
    entry : Entry;
    value : Value;
  end;

  QueueState : enum { FREE, OPEN, DONE };

  QueueEntry : record
    state : QueueState;
    uthread : Uthread;
    order : Order;
    dependent : boolean;
  end;

  VectorCommand : record
    active : boolean;
    store : boolean;
    first : Line;
    last : Line;
    next : Line;
    number : CommandNumber;
    gathered : boolean;
  end;

  DependState : enum { NO_DEPEND, WANT_LOAD, LOAD_ISSUED, LOAD_RETURNED };

  FlushPhase : enum { RUNNING, CLOSING, DRAINING, MARKED };

  -- request crossbar to bank, one station
  Message : record
    kind : Kind;
    line : Line;
    lane : Lane;
    entry : Entry;
    value : Value;
    expect : Value;
  end;

  Station : record
    count : 0..STATION_ENTRIES;
    slots : array [0..STATION_ENTRIES - 1] of Message;
  end;

  MshrState : enum { MSHR_FREE, MSHR_WAIT_AR, MSHR_AR_SENT, MSHR_FILLING };

  Mshr : record
    state : MshrState;
    line : Line;
    count : 0..TARGET_COUNT;
    targets : array [Target] of Message;
    data : Value;
    dirty : boolean;
  end;

  Way : record
    valid : boolean;
    line : Line;
    dirty : boolean;
    data : Value;
  end;

  WalkState : enum { WALK_IDLE, WALK_RUN, WALK_WAIT_B };

var
  -- lanes
  issued : array [Lane] of 0..LANE_REQUESTS;
  depend : DependState;

  -- access partition
  request : array [Lane] of LaneRequest;
  queue : array [Lane] of array [Entry] of QueueEntry;
  accepted : array [Lane] of array [Uthread] of Order;
  returned : array [Lane] of array [Uthread] of Order;
  commands : CommandNumber;
  vector : VectorCommand;
  vector_slot : QueueState;
  flush_phase : FlushPhase;
  flushes : 0..FLUSH_COUNT;

  -- top
  station : Station;
  flush_done : boolean;

  -- bank
  way : array [Set] of Way;
  mshr : Mshr;
  writeback_busy : boolean;
  writeback_line : Line;
  walk : WalkState;

  -- memory and AXI channels
  memory : array [Line] of Value;
  r_valid : boolean;
  r_line : Line;
  r_data : Value;
  w_valid : boolean;
  w_line : Line;
  w_data : Value;

  -- reference image in grant order
  golden : array [Line] of Value;

-- Functions

function Budget(l : Lane) : 0..LANE_REQUESTS;
begin
  return (l = 0) ? LANE_REQUESTS : 1;
end;

function Uthreads(l : Lane) : Uthread;
begin
  return (l = 0) ? 1 : 0;
end;

-- Lines 0 and 1 share set 0, which has one way. Line 2 has set 1.
function SetOf(line : Line) : Set;
begin
  return (line = 2) ? 1 : 0;
end;

function InRange(line : Line; first : Line; last : Line) : boolean;
begin
  return first <= line & line <= last;
end;

-- Rules 2 and 3: a request accepted after the active command, to one of
-- its lines not yet granted, is held. The store-only case is rule 2.
function Held(l : Lane) : boolean;
begin
  return vector.active
       & vector.number <= request[l].command
       & InRange(request[l].line, vector.next, vector.last)
       & (vector.store | request[l].write);
end;

-- Rule 4
function EarlierRequestsGranted() : boolean;
begin
  return forall l : Lane do
           !(request[l].valid & request[l].command < vector.number)
         end;
end;

function VectorPending() : boolean;
begin
  return vector.active & vector.store & !vector.gathered;
end;

function LanePortOpen() : boolean;
begin
  return flush_phase = RUNNING | (flush_phase = CLOSING & VectorPending());
end;

function QueueHasFree(l : Lane) : boolean;
begin
  return exists e : Entry do queue[l][e].state = FREE end;
end;

function FreeEntry(l : Lane) : Entry;
begin
  for e : Entry do
    if queue[l][e].state = FREE then
      return e;
    end;
  end;
  error "no free return-queue entry";
end;

function VectorSourceReady() : boolean;
begin
  return vector.active
       & EarlierRequestsGranted()
       & (vector.store -> vector.gathered)
       & (!vector.store -> vector_slot = FREE);
end;

function MarkerReady() : boolean;
begin
  return flush_phase = DRAINING
       & !vector.active
       & forall l : Lane do !request[l].valid end;
end;

-- The response crossbar always has room, so a response lands in its
-- return-queue entry or vector slot in the same step.
procedure Respond(m : Message; data : Value);
begin
  assert data = m.expect "load returned a value outside the ordering rules";
  if m.kind = LOAD then
    assert queue[m.lane][m.entry].state = OPEN "return for an entry that is not waiting";
    queue[m.lane][m.entry].state := DONE;
  else
    assert vector_slot = OPEN "vector beat for a slot that is not waiting";
    vector_slot := FREE;
  end;
end;

procedure Push(m : Message);
begin
  assert station.count < STATION_ENTRIES "station overrun";
  station.slots[station.count] := m;
  station.count := station.count + 1;
end;

procedure PopStation();
begin
  for i : 0..STATION_ENTRIES - 2 do
    station.slots[i] := station.slots[i + 1];
  end;
  undefine station.slots[STATION_ENTRIES - 1];
  station.count := station.count - 1;
end;

procedure ClearRequest(l : Lane);
begin
  request[l].valid := false;
  undefine request[l].write;
  undefine request[l].line;
  undefine request[l].uthread;
  undefine request[l].command;
  undefine request[l].entry;
  undefine request[l].value;
end;

procedure ClearEntry(l : Lane; e : Entry);
begin
  queue[l][e].state := FREE;
  undefine queue[l][e].uthread;
  undefine queue[l][e].order;
  undefine queue[l][e].dependent;
end;

procedure ClearWay(set : Set);
begin
  way[set].valid := false;
  undefine way[set].line;
  undefine way[set].dirty;
  undefine way[set].data;
end;

procedure ClearMshr();
begin
  mshr.state := MSHR_FREE;
  undefine mshr.line;
  mshr.count := 0;
  undefine mshr.targets;
  undefine mshr.data;
  undefine mshr.dirty;
end;

procedure ClearVector();
begin
  vector.active := false;
  undefine vector.store;
  undefine vector.first;
  undefine vector.last;
  undefine vector.next;
  undefine vector.number;
  undefine vector.gathered;
end;

procedure SendWrite(line : Line; data : Value);
begin
  assert !writeback_busy "second writeback before B";
  assert !w_valid "write channel overrun";
  writeback_busy := true;
  writeback_line := line;
  w_valid := true;
  w_line := line;
  w_data := data;
end;

-- Ownership: cache way, fill in flight (AR sent until install) and
-- writeback in flight (AW sent until B) never hold one line twice.
function Owners(line : Line) : 0..3;
var count : 0..3;
begin
  count := 0;
  if way[SetOf(line)].valid & way[SetOf(line)].line = line then
    count := count + 1;
  end;
  if (mshr.state = MSHR_AR_SENT | mshr.state = MSHR_FILLING) & mshr.line = line then
    count := count + 1;
  end;
  if writeback_busy & writeback_line = line then
    count := count + 1;
  end;
  return count;
end;

function Quiet() : boolean;
begin
  return (forall l : Lane do
            !request[l].valid & forall e : Entry do queue[l][e].state = FREE end
          end)
       & !vector.active & vector_slot = FREE & depend = NO_DEPEND
       & flush_phase = RUNNING & !flush_done
       & station.count = 0
       & mshr.state = MSHR_FREE & !writeback_busy & walk = WALK_IDLE
       & !r_valid & !w_valid;
end;

function Finished() : boolean;
begin
  return Quiet()
       & issued[0] = Budget(0) & issued[1] = Budget(1)
       & commands = VECTOR_COMMANDS & flushes = FLUSH_COUNT;
end;

-- Start

procedure Start();
begin
  for l : Lane do
    issued[l] := 0;
    ClearRequest(l);
    for e : Entry do
      ClearEntry(l, e);
    end;
    for u : Uthread do
      accepted[l][u] := 0;
      returned[l][u] := 0;
    end;
  end;
  depend := NO_DEPEND;
  commands := 0;
  ClearVector();
  vector_slot := FREE;
  flush_phase := RUNNING;
  flushes := 0;
  flush_done := false;
  station.count := 0;
  undefine station.slots;
  ClearWay(0);
  way[1].valid := true;
  way[1].line := 2;
  way[1].dirty := false;
  way[1].data := 0;
  ClearMshr();
  writeback_busy := false;
  undefine writeback_line;
  walk := WALK_IDLE;
  for line : Line do
    memory[line] := 0;
    golden[line] := 0;
  end;
  r_valid := false;
  undefine r_line;
  undefine r_data;
  w_valid := false;
  undefine w_line;
  undefine w_data;
end;

startstate
begin
  Start();
end;

-- Every counter above only grows, so the state graph has no cycle but this
-- one. A state that cannot move is then a deadlock unless it has finished,
-- and the checker's stutter detection reports it.
rule "finished, start again"
  Finished()
==>
begin
  for line : Line do
    if way[SetOf(line)].valid & way[SetOf(line)].line = line then
      assert way[SetOf(line)].data = golden[line] "cache image at the end";
    else
      assert memory[line] = golden[line] "memory image at the end";
    end;
  end;
  Start();
end;

-- Lane requests

-- A held request blocks its lane, so a lane that owes vsd data to a vector
-- store must send it before it requests a line of that store.
ruleset l : Lane; write : boolean; line : Line; u : Uthread do
  rule "lane request"
    issued[l] < Budget(l)
    & u <= Uthreads(l)
    & !(l = 0 & VectorPending() & InRange(line, vector.first, vector.last))
    & LanePortOpen()
    & !request[l].valid
    & (!write -> QueueHasFree(l))
  ==>
  var e : Entry;
  begin
    request[l].valid := true;
    request[l].write := write;
    request[l].line := line;
    request[l].uthread := u;
    request[l].command := commands;
    if write then
      request[l].value := 1 + l * LANE_REQUESTS + issued[l];
    else
      e := FreeEntry(l);
      request[l].entry := e;
      queue[l][e].state := OPEN;
      queue[l][e].uthread := u;
      queue[l][e].order := accepted[l][u];
      queue[l][e].dependent := false;
      accepted[l][u] := accepted[l][u] + 1;
    end;
    issued[l] := issued[l] + 1;
  end;
end;

-- The store data of lane 0 depends on a load of the line that the vector
-- store does not write. A load of its own line would wait for the store
-- under rule 3, which no protocol can resolve.
rule "lane 0 dependent load"
  depend = WANT_LOAD
  & LanePortOpen()
  & !request[0].valid
  & QueueHasFree(0)
==>
var e : Entry;
begin
  e := FreeEntry(0);
  request[0].valid := true;
  request[0].write := false;
  request[0].line := (vector.first = 0) ? 1 : 0;
  request[0].uthread := 0;
  request[0].command := commands;
  request[0].entry := e;
  queue[0][e].state := OPEN;
  queue[0][e].uthread := 0;
  queue[0][e].order := accepted[0][0];
  queue[0][e].dependent := true;
  accepted[0][0] := accepted[0][0] + 1;
  depend := LOAD_ISSUED;
end;

ruleset store : boolean; first : Line; last : Line; dependent : boolean do
  rule "vector command"
    commands < VECTOR_COMMANDS
    & flush_phase = RUNNING
    & !vector.active
    & first <= last & last <= 1
    & (dependent -> (store & first = last))
  ==>
  begin
    commands := commands + 1;
    vector.active := true;
    vector.store := store;
    vector.first := first;
    vector.last := last;
    vector.next := first;
    vector.number := commands;
    vector.gathered := !store;
    if dependent then
      depend := WANT_LOAD;
    end;
  end;
end;

rule "vector store data"
  VectorPending() & (depend = NO_DEPEND | depend = LOAD_RETURNED)
==>
begin
  vector.gathered := true;
  depend := NO_DEPEND;
end;

rule "flush write"
  flushes < FLUSH_COUNT & flush_phase = RUNNING
==>
begin
  flushes := flushes + 1;
  flush_phase := CLOSING;
end;

rule "lane ports close"
  flush_phase = CLOSING & !VectorPending()
==>
begin
  flush_phase := DRAINING;
end;

-- Request crossbar

ruleset l : Lane do
  rule "grant lane"
    request[l].valid & !Held(l) & station.count < STATION_ENTRIES
  ==>
  var m : Message;
  begin
    -- rules 2 and 3 restated on the grant
    if vector.active & vector.number <= request[l].command
       & InRange(request[l].line, vector.first, vector.last)
       & (vector.store | request[l].write) then
      assert request[l].line < vector.next "request passed an older vector command";
    end;

    m.line := request[l].line;
    m.lane := l;
    if request[l].write then
      m.kind := STORE;
      m.value := request[l].value;
      undefine m.entry;
      undefine m.expect;
      golden[m.line] := m.value;
    else
      m.kind := LOAD;
      m.entry := request[l].entry;
      undefine m.value;
      m.expect := golden[m.line];
    end;
    Push(m);
    ClearRequest(l);
  end;
end;

rule "grant vector line"
  VectorSourceReady() & station.count < STATION_ENTRIES
==>
var m : Message;
begin
  -- rule 4 restated on the grant
  assert forall l : Lane do
           !(request[l].valid & request[l].command < vector.number)
         end "vector command passed an older request";

  m.line := vector.next;
  undefine m.lane;
  undefine m.entry;
  if vector.store then
    m.kind := VSTORE;
    m.value := VECTOR_VALUE;
    undefine m.expect;
    golden[m.line] := VECTOR_VALUE;
  else
    m.kind := VLOAD;
    undefine m.value;
    m.expect := golden[m.line];
    vector_slot := OPEN;
  end;
  Push(m);
  if vector.next = vector.last then
    ClearVector();
  else
    vector.next := vector.next + 1;
  end;
end;

rule "grant flush marker"
  MarkerReady() & station.count < STATION_ENTRIES
==>
var m : Message;
begin
  m.kind := FLUSH;
  undefine m.line;
  undefine m.lane;
  undefine m.entry;
  undefine m.value;
  undefine m.expect;
  Push(m);
  flush_phase := MARKED;
end;

-- Returns to the lanes

ruleset l : Lane; e : Entry do
  rule "lane return"
    queue[l][e].state = DONE
    & !exists o : Entry do
         queue[l][o].state != FREE
         & queue[l][o].uthread = queue[l][e].uthread
         & queue[l][o].order < queue[l][e].order
       end
  ==>
  var u : Uthread;
  begin
    u := queue[l][e].uthread;
    assert queue[l][e].order = returned[l][u] "microthread loads returned out of order";
    returned[l][u] := returned[l][u] + 1;
    if queue[l][e].dependent then
      depend := LOAD_RETURNED;
    end;
    ClearEntry(l, e);
  end;
end;

rule "flush done arrives"
  flush_done
==>
begin
  assert flush_phase = MARKED "flush done without a flush";
  assert forall set : Set do !way[set].valid end "line left in the cache after a flush";
  for line : Line do
    assert memory[line] = golden[line] "memory image after the flush";
  end;
  flush_done := false;
  flush_phase := RUNNING;
end;

-- Bank: tag stage

rule "bank takes request"
  station.count > 0 & station.slots[0].kind != FLUSH
  & walk = WALK_IDLE
==>
var m : Message;
var set : Set;
begin
  m := station.slots[0];
  set := SetOf(m.line);
  if way[set].valid & way[set].line = m.line then
    -- hit
    if m.kind = LOAD | m.kind = VLOAD then
      Respond(m, way[set].data);
    else
      way[set].data := m.value;
      way[set].dirty := true;
    end;
    PopStation();
  elsif mshr.state != MSHR_FREE & mshr.line = m.line then
    -- merge, or replay on a full target list or a closed MSHR
    if mshr.state != MSHR_FILLING & mshr.count < TARGET_COUNT then
      mshr.targets[mshr.count] := m;
      mshr.count := mshr.count + 1;
      PopStation();
    end;
  elsif mshr.state = MSHR_FREE then
    -- miss: the victim is the one way of the set
    if way[set].valid & way[set].dirty & writeback_busy then
      -- writeback buffer busy, replay
    else
      if way[set].valid & way[set].dirty then
        SendWrite(way[set].line, way[set].data);
      end;
      ClearWay(set);
      mshr.state := MSHR_WAIT_AR;
      mshr.line := m.line;
      mshr.count := 1;
      mshr.targets[0] := m;
      PopStation();
    end;
  end;
end;

rule "bank takes flush marker"
  station.count > 0 & station.slots[0].kind = FLUSH
  & walk = WALK_IDLE & mshr.state = MSHR_FREE
==>
begin
  walk := WALK_RUN;
  PopStation();
end;

ruleset set : Set do
  rule "flush walk"
    walk = WALK_RUN & way[set].valid & !(way[set].dirty & writeback_busy)
  ==>
  begin
    if way[set].dirty then
      SendWrite(way[set].line, way[set].data);
    end;
    ClearWay(set);
  end;
end;

rule "flush walk ends"
  walk = WALK_RUN & forall set : Set do !way[set].valid end
==>
begin
  walk := WALK_WAIT_B;
end;

rule "flush done"
  walk = WALK_WAIT_B & !writeback_busy & !flush_done
==>
begin
  flush_done := true;
  walk := WALK_IDLE;
end;

-- Bank: memory side

-- The memory reads the line when it takes the AR. A write still in
-- flight may land before or after that.
rule "issue AR"
  mshr.state = MSHR_WAIT_AR & !r_valid
  & !(writeback_busy & writeback_line = mshr.line)
==>
begin
  r_valid := true;
  r_line := mshr.line;
  r_data := memory[mshr.line];
  mshr.state := MSHR_AR_SENT;
end;

rule "R arrives"
  r_valid
==>
begin
  assert mshr.state = MSHR_AR_SENT & mshr.line = r_line "R without a read in flight";
  mshr.state := MSHR_FILLING;
  mshr.data := r_data;
  mshr.dirty := false;
  r_valid := false;
  undefine r_line;
  undefine r_data;
end;

-- Targets are applied in order, one per step.
rule "apply target"
  mshr.state = MSHR_FILLING & mshr.count > 0
==>
var m : Message;
begin
  m := mshr.targets[0];
  if m.kind = LOAD | m.kind = VLOAD then
    Respond(m, mshr.data);
  else
    mshr.data := m.value;
    mshr.dirty := true;
  end;
  for i : 0..TARGET_COUNT - 2 do
    mshr.targets[i] := mshr.targets[i + 1];
  end;
  undefine mshr.targets[TARGET_COUNT - 1];
  mshr.count := mshr.count - 1;
end;

rule "install line"
  mshr.state = MSHR_FILLING & mshr.count = 0
==>
begin
  assert !way[SetOf(mshr.line)].valid "install into a way that is not reserved";
  way[SetOf(mshr.line)].valid := true;
  way[SetOf(mshr.line)].line := mshr.line;
  way[SetOf(mshr.line)].dirty := mshr.dirty;
  way[SetOf(mshr.line)].data := mshr.data;
  ClearMshr();
end;

rule "write lands, B arrives"
  w_valid
==>
begin
  assert writeback_busy "B without a writeback in flight";
  memory[w_line] := w_data;
  w_valid := false;
  undefine w_line;
  undefine w_data;
  writeback_busy := false;
  undefine writeback_line;
end;

-- Checks

invariant "one owner per line"
  forall line : Line do Owners(line) <= 1 end;

invariant "flush drains the lanes"
  flush_phase = MARKED -> forall l : Lane do !request[l].valid end;

cover "dependent load during a flush"
  depend = LOAD_ISSUED & flush_phase = CLOSING;

cover "rule 2 holds a store"
  exists l : Lane do request[l].valid & Held(l) & request[l].write & !vector.store end;

cover "rule 3 holds a load"
  exists l : Lane do request[l].valid & Held(l) & !request[l].write & vector.store end;

cover "rule 4 holds a vector command"
  vector.active & !EarlierRequestsGranted();

cover "read waits for B"
  mshr.state = MSHR_WAIT_AR & writeback_busy & writeback_line = mshr.line;

cover "flush writes back"
  walk = WALK_WAIT_B & writeback_busy;

cover "return waits for an older load"
  exists l : Lane do exists e : Entry do exists o : Entry do
    queue[l][e].state = DONE & queue[l][o].state = OPEN
    & queue[l][o].uthread = queue[l][e].uthread
    & queue[l][o].order < queue[l][e].order
  end end end;
