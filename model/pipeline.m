-- Ormer-VMU bank pipeline model, one rule per clock edge

const
  REQUESTS : 3;
  MSHR_COUNT : 2;
  TARGET_COUNT : 2;
  DATA_ENTRIES : 3;
  OP_ENTRIES : 8;
  REPLAY_SLOTS : 2;
  REPLAY_LIMIT : 3;
  DIRTY_VALUE : REQUESTS + 1;

type
  -- lines 0, 1 and 2 share set 0 (two ways), line 3 has set 1 (one way)
  Line : 0..3;
  Set : 0..1;
  WayIndex : 0..1;
  Byte : 0..1;
  Value : 0..DIRTY_VALUE;
  Word : array [Byte] of Value;
  Sequence : 0..REQUESTS;
  MshrIndex : 0..MSHR_COUNT - 1;
  Target : 0..TARGET_COUNT - 1;
  EntryIndex : 0..DATA_ENTRIES - 1;
  WalkIndex : 0..3;

  Kind : enum { LOAD, STORE, VSTORE, FLUSH };

  Request : record
    kind : Kind;
    line : Line;
    byte : Byte;
    sequence : Sequence;
    expect : Word;
    replays : 0..REPLAY_LIMIT;
  end;

  Tag : record
    valid : boolean;
    dirty : boolean;
    line : Line;
  end;

  OpKind : enum { OP_TAG, OP_DATA, OP_VICTIM, OP_INSTALL, OP_WALK };

  Op : record
    kind : OpKind;
    set : Set;
    way : WayIndex;
    tag : Tag;
    entry : EntryIndex;
    mshr : MshrIndex;
  end;

  -- tag stage: a request, or an operation whose data access is still to come
  TagStage : record
    valid : boolean;
    request_valid : boolean;
    from_replay : boolean;
    request : Request;
    op : Op;
  end;

  DataAction : enum { RESPOND, QUEUE_WRITE, VICTIM_DATA };

  -- data stage: what happens as the operation leaves it
  DataStage : record
    valid : boolean;
    action : DataAction;
    set : Set;
    way : WayIndex;
    expect : Word;
    entry : EntryIndex;
    forward : boolean;
    forward_entry : EntryIndex;
  end;

  -- A reserved entry holds a write taken at the tag stage before its compare
  -- was known. The registered compare gives found (the write hit, so way is
  -- its row) and confirm (the write takes this entry).
  DataEntry : record
    valid : boolean;
    reserved : boolean;
    confirm : boolean;
    found : boolean;
    set : Set;
    way : WayIndex;
    written : array [Byte] of boolean;
    bytes : Word;
  end;

  MshrState : enum { MSHR_FREE, MSHR_WAIT_AR, MSHR_AR_SENT, MSHR_FILLING, MSHR_CLOSED, MSHR_INSTALLING };

  Mshr : record
    state : MshrState;
    line : Line;
    set : Set;
    way : WayIndex;
    count : 0..TARGET_COUNT;
    targets : array [Target] of Request;
    answered : boolean;
    dirty : boolean;
  end;

  Fill : record
    valid : boolean;
    mshr : MshrIndex;
    data : Word;
  end;

  WritebackState : enum { WB_FREE, WB_WAIT_DATA, WB_AW_SENT };

  Writeback : record
    state : WritebackState;
    line : Line;
    data : Word;
  end;

  Cause : enum { NO_MSHR, TARGETS_FULL, WAYS_RESERVED, WRITEBACK_BUSY, MSHR_CLOSED_CAUSE,
                 PENDING_WRITE, VICTIM_PENDING, FLUSH_WAIT, SQUASHED };

  Replay : record
    request : Request;
    cause : Cause;
    set : Set;
    way : WayIndex;
    mshr : MshrIndex;
  end;

  DecisionKind : enum { D_NONE, D_LOAD, D_STORE, D_JOIN, D_ALLOCATE, D_REPLAY, D_SQUASH,
                        D_FLUSH, D_WALK };

  -- entry: the entry that a store folds into or a load is forwarded from
  Decision : record
    kind : DecisionKind;
    way : WayIndex;
    mshr : MshrIndex;
    cause : Cause;
    pending : boolean;
    entry : EntryIndex;
  end;

  -- 0: no request; 1-4 load; 5-12 store of one byte; 13-16 vector store; 17 flush
  Offer : 0..17;

var
  tags : array [Set] of array [WayIndex] of Tag;
  data : array [Set] of array [WayIndex] of Word;
  memory : array [Line] of Word;

  input : array [0..1] of Request;
  input_count : 0..2;
  replay_queue : array [0..REPLAY_SLOTS - 1] of Replay;
  replay_count : 0..REPLAY_SLOTS;
  staged_replay_valid : boolean;
  staged_replay : Replay;
  tag_stage : TagStage;
  data_stage : DataStage;

  ops : array [0..OP_ENTRIES - 1] of Op;
  op_count : 0..OP_ENTRIES;
  entries : array [EntryIndex] of DataEntry;
  mshrs : array [MshrIndex] of Mshr;
  fill : Fill;
  reads : array [0..MSHR_COUNT - 1] of MshrIndex;
  read_count : 0..MSHR_COUNT;
  writeback : Writeback;

  walk_active : boolean;
  walk_index : WalkIndex;
  walk_busy : boolean;

  -- source and reference
  issued : Sequence;
  answers_due : Sequence;
  flushing : boolean;
  golden : array [Line] of Word;
  next_pass : 1..REQUESTS + 1;
  reserved_now : boolean;
  reserved_entry : EntryIndex;

-- Lookups

function SetOf(line : Line) : Set;
begin
  return (line = 3) ? 1 : 0;
end;

function WayCount(set : Set) : 1..2;
begin
  return (set = 0) ? 2 : 1;
end;

function WalkSet(index : WalkIndex) : Set;
begin
  return (index = 2) ? 1 : 0;
end;

function WalkWay(index : WalkIndex) : WayIndex;
begin
  return (index = 1) ? 1 : 0;
end;

function TagPending(set : Set; way : WayIndex) : boolean;
begin
  for i : 0..OP_ENTRIES - 1 do
    if i < op_count then
      if (ops[i].kind = OP_TAG | ops[i].kind = OP_INSTALL)
         & ops[i].set = set & ops[i].way = way then
        return true;
      end;
    end;
  end;
  return false;
end;

function Reserved(set : Set; way : WayIndex) : boolean;
begin
  return exists m : MshrIndex do
           mshrs[m].state != MSHR_FREE & mshrs[m].set = set & mshrs[m].way = way
         end;
end;

function Unreserved(set : Set) : 0..2;
var count : 0..2;
begin
  count := 0;
  for w : WayIndex do
    if w < WayCount(set) & !Reserved(set, w) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Every check of the cycle after a reservation counts the reserved entry. The
-- free index, table full and table empty count it whatever its compare says.
-- A row check (near match, forward) counts it only when the registered compare
-- confirms it, because a write that missed, folded, replayed or was squashed
-- frees its entry at the next edge.
function FreeEntry() : EntryIndex;
begin
  for i : EntryIndex do
    if !entries[i].valid & !entries[i].reserved then
      return i;
    end;
  end;
  error "pending-write table full";
end;

function TableEmpty() : boolean;
begin
  return forall i : EntryIndex do !entries[i].valid & !entries[i].reserved end;
end;

-- Near match and forward. A reserved entry holds the youngest write of its
-- row, so both take it ahead of a valid entry.
function Folds(i : EntryIndex; set : Set; way : WayIndex) : boolean;
begin
  if entries[i].reserved then
    return entries[i].confirm & entries[i].set = set & entries[i].way = way;
  end;
  return entries[i].valid & entries[i].set = set & entries[i].way = way;
end;

function FoldFound(set : Set; way : WayIndex) : boolean;
begin
  return exists i : EntryIndex do Folds(i, set, way) end;
end;

function FoldEntry(set : Set; way : WayIndex) : EntryIndex;
begin
  for i : EntryIndex do
    if entries[i].reserved & Folds(i, set, way) then
      return i;
    end;
  end;
  for i : EntryIndex do
    if Folds(i, set, way) then
      return i;
    end;
  end;
  error "no entry to fold into";
end;

function Forwards(i : EntryIndex; set : Set; way : WayIndex) : boolean;
begin
  if entries[i].reserved then
    return entries[i].confirm & entries[i].set = set & entries[i].way = way;
  end;
  return entries[i].valid & entries[i].set = set & entries[i].way = way;
end;

function ForwardFound(set : Set; way : WayIndex) : boolean;
begin
  return exists i : EntryIndex do Forwards(i, set, way) end;
end;

function ForwardEntry(set : Set; way : WayIndex) : EntryIndex;
begin
  for i : EntryIndex do
    if entries[i].reserved & Forwards(i, set, way) then
      return i;
    end;
  end;
  for i : EntryIndex do
    if Forwards(i, set, way) then
      return i;
    end;
  end;
  error "no entry to forward from";
end;

-- install guard: an install waits while the table holds a write to its row
function InstallWaits(set : Set; way : WayIndex) : boolean;
begin
  return exists i : EntryIndex do
           (entries[i].valid | (entries[i].reserved & entries[i].found))
           & entries[i].set = set & entries[i].way = way
         end;
end;

procedure Overlay(var word : Word; i : EntryIndex);
begin
  for b : Byte do
    if entries[i].written[b] then
      word[b] := entries[i].bytes[b];
    end;
  end;
end;

function HitFound(line : Line) : boolean;
begin
  return exists w : WayIndex do
           w < WayCount(SetOf(line))
           & tags[SetOf(line)][w].valid & tags[SetOf(line)][w].line = line
         end;
end;

function HitWay(line : Line) : WayIndex;
begin
  for w : WayIndex do
    if w < WayCount(SetOf(line))
       & tags[SetOf(line)][w].valid & tags[SetOf(line)][w].line = line then
      return w;
    end;
  end;
  error "no hit way";
end;

function MshrFound(line : Line) : boolean;
begin
  return exists m : MshrIndex do
           mshrs[m].state != MSHR_FREE & mshrs[m].line = line
         end;
end;

function MshrOf(line : Line) : MshrIndex;
begin
  for m : MshrIndex do
    if mshrs[m].state != MSHR_FREE & mshrs[m].line = line then
      return m;
    end;
  end;
  error "no MSHR";
end;

function MshrFree() : boolean;
begin
  return exists m : MshrIndex do mshrs[m].state = MSHR_FREE end;
end;

function FreeMshr() : MshrIndex;
begin
  for m : MshrIndex do
    if mshrs[m].state = MSHR_FREE then
      return m;
    end;
  end;
  error "no free MSHR";
end;

function WritebackHolds(line : Line) : boolean;
begin
  return writeback.state != WB_FREE & writeback.line = line;
end;

-- what a flush marker waits for at the tag stage
function Idle() : boolean;
begin
  return op_count = 0
       & TableEmpty()
       & (forall m : MshrIndex do mshrs[m].state = MSHR_FREE end);
end;

function FillInFlight(line : Line) : boolean;
begin
  return exists m : MshrIndex do
           mshrs[m].state != MSHR_FREE & mshrs[m].state != MSHR_WAIT_AR
           & mshrs[m].line = line
         end;
end;

function Resident(line : Line) : 0..2;
var count : 0..2;
begin
  count := 0;
  for s : Set do
    for w : WayIndex do
      if tags[s][w].valid then
        if tags[s][w].line = line then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

function Owners(line : Line) : 0..4;
var count : 0..4;
begin
  count := Resident(line);
  if FillInFlight(line) then
    count := count + 1;
  end;
  if writeback.state = WB_AW_SENT & writeback.line = line then
    count := count + 1;
  end;
  return count;
end;

-- Replay queue

-- A request whose staged replay entry was confirmed at the last edge joins the
-- queue at the next one, and the checks of the cycle in between count it.
function ReplayWaiting() : boolean;
begin
  return replay_count > 0 | staged_replay_valid;
end;

-- the head of the queue is in the pipeline until its pass decides it
function HeadIssued() : boolean;
begin
  return tag_stage.valid & tag_stage.request_valid & tag_stage.from_replay;
end;

function Squashed() : boolean;
begin
  return tag_stage.valid & tag_stage.request_valid & !tag_stage.from_replay & ReplayWaiting();
end;

function Waits(cause : Cause) : boolean;
begin
  return (staged_replay_valid & staged_replay.cause = cause)
       | (exists k : 0..REPLAY_SLOTS - 1 do k < replay_count & replay_queue[k].cause = cause end);
end;

-- Tag stage decision

-- The miss path checks reserved ways before free MSHRs, so that each cause
-- is reported on its own with two MSHRs and two ways.
function Decide(victim : WayIndex) : Decision;
var d : Decision;
var r : Request;
var set : Set;
var way : WayIndex;
var m : MshrIndex;
var tag : Tag;
begin
  d.kind := D_NONE;
  undefine d.way;
  undefine d.mshr;
  undefine d.cause;
  d.pending := false;
  undefine d.entry;
  if !tag_stage.valid then
    return d;
  end;

  if !tag_stage.request_valid then
    if tag_stage.op.kind = OP_WALK then
      d.kind := D_WALK;
    end;
    return d;
  end;

  r := tag_stage.request;
  if Squashed() then
    d.kind := D_SQUASH;
    return d;
  end;

  if r.kind = FLUSH then
    if Idle() then
      d.kind := D_FLUSH;
    else
      d.kind := D_REPLAY;
      d.cause := FLUSH_WAIT;
    end;
    return d;
  end;

  set := SetOf(r.line);

  -- hit
  if HitFound(r.line) then
    way := HitWay(r.line);
    d.way := way;
    if TagPending(set, way) | Reserved(set, way) then
      d.kind := D_REPLAY;
      d.cause := PENDING_WRITE;
    elsif r.kind = LOAD then
      d.kind := D_LOAD;
      d.pending := ForwardFound(set, way);
      if d.pending then
        d.entry := ForwardEntry(set, way);
      end;
    else
      d.kind := D_STORE;
      d.pending := FoldFound(set, way);
      if d.pending then
        d.entry := FoldEntry(set, way);
      end;
    end;
    return d;
  end;

  -- merge into an MSHR
  if MshrFound(r.line) then
    m := MshrOf(r.line);
    d.mshr := m;
    if mshrs[m].state = MSHR_CLOSED | mshrs[m].state = MSHR_INSTALLING then
      d.kind := D_REPLAY;
      d.cause := MSHR_CLOSED_CAUSE;
    elsif mshrs[m].count = TARGET_COUNT then
      d.kind := D_REPLAY;
      d.cause := TARGETS_FULL;
    else
      d.kind := D_JOIN;
    end;
    return d;
  end;

  -- miss
  if Unreserved(set) = 0 then
    d.kind := D_REPLAY;
    d.cause := WAYS_RESERVED;
    return d;
  end;
  if !MshrFree() then
    d.kind := D_REPLAY;
    d.cause := NO_MSHR;
    return d;
  end;
  if Unreserved(set) = 2 then
    way := victim;
  else
    for w : WayIndex do
      if w < WayCount(set) & !Reserved(set, w) then
        way := w;
      end;
    end;
  end;
  d.way := way;
  tag := tags[set][way];
  if TagPending(set, way) then
    d.kind := D_REPLAY;
    d.cause := VICTIM_PENDING;
  elsif tag.valid & tag.dirty & writeback.state != WB_FREE then
    d.kind := D_REPLAY;
    d.cause := WRITEBACK_BUSY;
  else
    d.kind := D_ALLOCATE;
    d.mshr := FreeMshr();
  end;
  return d;
end;

-- Replay causes clear on their own events.
function Cleared() : boolean;
var head : Replay;
begin
  head := replay_queue[0];
  switch head.cause
  case PENDING_WRITE, VICTIM_PENDING:
    return !TagPending(head.set, head.way);
  case TARGETS_FULL, MSHR_CLOSED_CAUSE:
    return mshrs[head.mshr].state = MSHR_FREE;
  case WAYS_RESERVED:
    return Unreserved(head.set) > 0;
  case NO_MSHR:
    return MshrFree();
  case WRITEBACK_BUSY:
    return writeback.state = WB_FREE;
  case FLUSH_WAIT:
    return Idle();
  case SQUASHED:
    return true;
  end;
  error "unknown cause";
end;

function VictimChoice() : boolean;
var r : Request;
begin
  if !tag_stage.valid | !tag_stage.request_valid | Squashed() then
    return false;
  end;
  r := tag_stage.request;
  return r.kind != FLUSH & SetOf(r.line) = 0
       & !HitFound(r.line) & !MshrFound(r.line)
       & Unreserved(0) = 2 & MshrFree();
end;

-- Request source

function Ready() : boolean;
begin
  return input_count < 2 & !ReplayWaiting();
end;

function OfferAllowed(offer : Offer) : boolean;
begin
  if offer = 0 then
    return true;
  end;
  return Ready() & issued < REQUESTS & !flushing;
end;

function MakeRequest(offer : Offer) : Request;
var r : Request;
begin
  r.replays := 0;
  r.sequence := issued + 1;
  undefine r.byte;
  undefine r.expect;
  if offer <= 4 then
    r.kind := LOAD;
    r.line := offer - 1;
  elsif offer <= 12 then
    r.kind := STORE;
    r.line := (offer - 5) / 2;
    r.byte := (offer - 5) % 2;
  elsif offer <= 16 then
    r.kind := VSTORE;
    r.line := offer - 13;
  else
    r.kind := FLUSH;
    undefine r.line;
  end;
  return r;
end;

-- Procedures that change state

procedure Respond(word : Word; expect : Word);
begin
  assert word = expect "load returned a value that breaks request order";
  assert answers_due > 0 "response without a load";
  answers_due := answers_due - 1;
end;

procedure Enqueue(op : Op);
begin
  assert op_count < OP_ENTRIES "internal operation queue overflow";
  ops[op_count] := op;
  op_count := op_count + 1;
end;

procedure QueueTag(set : Set; way : WayIndex; tag : Tag);
var op : Op;
begin
  op.kind := OP_TAG;
  op.set := set;
  op.way := way;
  op.tag := tag;
  undefine op.entry;
  undefine op.mshr;
  Enqueue(op);
end;

procedure QueueSimple(kind : OpKind; set : Set; way : WayIndex);
var op : Op;
begin
  op.kind := kind;
  op.set := set;
  op.way := way;
  undefine op.tag;
  undefine op.entry;
  undefine op.mshr;
  Enqueue(op);
end;

procedure ClearEntry(i : EntryIndex);
begin
  entries[i].valid := false;
  entries[i].reserved := false;
  undefine entries[i].confirm;
  undefine entries[i].found;
  undefine entries[i].set;
  undefine entries[i].way;
  undefine entries[i].written;
  undefine entries[i].bytes;
end;

procedure ClearMshr(m : MshrIndex);
begin
  mshrs[m].state := MSHR_FREE;
  undefine mshrs[m].line;
  undefine mshrs[m].set;
  undefine mshrs[m].way;
  mshrs[m].count := 0;
  undefine mshrs[m].targets;
  undefine mshrs[m].answered;
  undefine mshrs[m].dirty;
end;

-- The write's set and bytes are taken from the request alone. Its row and
-- whether it keeps the entry come from the compare, registered beside it.
procedure Reserve(i : EntryIndex; r : Request; found : boolean; way : WayIndex; confirm : boolean);
begin
  assert !entries[i].valid & !entries[i].reserved "two writes in one pending-write entry";
  entries[i].reserved := true;
  entries[i].confirm := confirm;
  entries[i].found := found;
  entries[i].set := SetOf(r.line);
  if found then
    entries[i].way := way;
  else
    undefine entries[i].way;
  end;
  for b : Byte do
    entries[i].written[b] := r.kind = VSTORE | r.byte = b;
    if entries[i].written[b] then
      entries[i].bytes[b] := r.sequence;
    else
      undefine entries[i].bytes[b];
    end;
  end;
  reserved_now := true;
  reserved_entry := i;
end;

-- last cycle's reserved entry becomes a valid entry or is freed
procedure Resolve();
begin
  for i : EntryIndex do
    if entries[i].reserved then
      if entries[i].confirm then
        entries[i].valid := true;
        entries[i].reserved := false;
        undefine entries[i].confirm;
        undefine entries[i].found;
      else
        ClearEntry(i);
      end;
    end;
  end;
end;

procedure PushReplay(entry : Replay);
begin
  assert replay_count < REPLAY_SLOTS "replay queue overflow";
  replay_queue[replay_count] := entry;
  replay_count := replay_count + 1;
end;

procedure PopReplay();
begin
  for k : 0..REPLAY_SLOTS - 2 do
    replay_queue[k] := replay_queue[k + 1];
  end;
  undefine replay_queue[REPLAY_SLOTS - 1];
  replay_count := replay_count - 1;
end;

procedure ClearStagedReplay();
begin
  staged_replay_valid := false;
  undefine staged_replay;
end;

procedure ClearTagStage();
begin
  tag_stage.valid := false;
  undefine tag_stage.request_valid;
  undefine tag_stage.from_replay;
  undefine tag_stage.request;
  undefine tag_stage.op;
end;

procedure ClearDataStage();
begin
  data_stage.valid := false;
  undefine data_stage.action;
  undefine data_stage.set;
  undefine data_stage.way;
  undefine data_stage.expect;
  undefine data_stage.entry;
  undefine data_stage.forward;
  undefine data_stage.forward_entry;
end;

procedure PopOp();
begin
  for i : 0..OP_ENTRIES - 2 do
    ops[i] := ops[i + 1];
  end;
  undefine ops[OP_ENTRIES - 1];
  op_count := op_count - 1;
end;

procedure PopInput();
begin
  input[0] := input[1];
  undefine input[1];
  input_count := input_count - 1;
end;

procedure PopRead();
begin
  if read_count = 2 then
    reads[0] := reads[1];
  else
    undefine reads[0];
  end;
  undefine reads[1];
  read_count := read_count - 1;
end;

procedure ApplyStore(var word : Word; r : Request);
begin
  if r.kind = STORE then
    word[r.byte] := r.sequence;
  else
    word[0] := r.sequence;
    word[1] := r.sequence;
  end;
end;

procedure Pass(r : Request);
begin
  assert r.sequence = next_pass "request left the tag stage out of order";
  next_pass := next_pass + 1;
end;

-- Clock edge

procedure Edge(offer : Offer; victim : WayIndex; beat : boolean; response : boolean);
var d : Decision;
var r : Request;
var op : Op;
var set : Set;
var i : EntryIndex;
var m : MshrIndex;
var tag : Tag;
var word : Word;
var select_op : boolean;
var victim_dirty : boolean;
var closed_now : boolean;
var closed_mshr : MshrIndex;
var select_replay : boolean;
var select_input : boolean;
var accept : boolean;
var walk_tag : Tag;
var stage_write : boolean;
var stage_entry : EntryIndex;
var stage_found : boolean;
var stage_way : WayIndex;
var victim_forward : boolean;
var victim_entry : EntryIndex;
var entry : Replay;
begin
  -- decisions from the state before the edge
  d := Decide(victim);
  accept := offer != 0;
  select_op := op_count > 0;
  if select_op then
    select_op := !(ops[0].kind = OP_INSTALL & InstallWaits(ops[0].set, ops[0].way));
  end;
  select_replay := !select_op & replay_count > 0 & !HeadIssued();
  if select_replay then
    select_replay := Cleared();
  end;
  select_input := !select_op & !ReplayWaiting() & input_count > 0;
  if d.kind = D_WALK then
    walk_tag := tags[tag_stage.op.set][tag_stage.op.way];
  end;

  -- a write takes its entry on the request alone, whatever the compare says
  stage_write := false;
  if tag_stage.valid & tag_stage.request_valid then
    r := tag_stage.request;
    stage_write := r.kind = STORE | r.kind = VSTORE;
  end;
  if stage_write then
    stage_entry := FreeEntry();
    stage_found := HitFound(r.line);
    if stage_found then
      stage_way := HitWay(r.line);
    end;
  end;
  victim_forward := false;
  if tag_stage.valid & !tag_stage.request_valid then
    if tag_stage.op.kind = OP_VICTIM then
      victim_forward := ForwardFound(tag_stage.op.set, tag_stage.op.way);
      if victim_forward then
        victim_entry := ForwardEntry(tag_stage.op.set, tag_stage.op.way);
      end;
    end;
  end;

  -- last cycle's staged entries are confirmed or freed
  Resolve();
  reserved_now := false;
  undefine reserved_entry;
  if staged_replay_valid then
    PushReplay(staged_replay);
    ClearStagedReplay();
  end;

  -- data stage exit
  if data_stage.valid then
    switch data_stage.action
    case RESPOND:
      word := data[data_stage.set][data_stage.way];
      if data_stage.forward then
        assert entries[data_stage.forward_entry].valid "read forwarded from a freed pending-write entry";
        Overlay(word, data_stage.forward_entry);
      end;
      Respond(word, data_stage.expect);
    case QUEUE_WRITE:
      op.kind := OP_DATA;
      op.set := data_stage.set;
      op.way := data_stage.way;
      undefine op.tag;
      op.entry := data_stage.entry;
      undefine op.mshr;
      Enqueue(op);
    case VICTIM_DATA:
      assert writeback.state = WB_WAIT_DATA "victim data without a writeback";
      word := data[data_stage.set][data_stage.way];
      if data_stage.forward then
        assert entries[data_stage.forward_entry].valid "read forwarded from a freed pending-write entry";
        Overlay(word, data_stage.forward_entry);
      end;
      writeback.data := word;
      writeback.state := WB_AW_SENT;
    end;
    ClearDataStage();
  end;

  -- tag stage to data stage: data macro access
  if tag_stage.valid & !tag_stage.request_valid then
    op := tag_stage.op;
    switch op.kind
    case OP_DATA:
      i := op.entry;
      assert entries[i].valid & entries[i].set = op.set & entries[i].way = op.way "data write lost its entry";
      word := data[op.set][op.way];
      Overlay(word, i);
      data[op.set][op.way] := word;
      ClearEntry(i);
    case OP_INSTALL:
      assert fill.valid "install without a fill";
      data[op.set][op.way] := fill.data;
      fill.valid := false;
      undefine fill.mshr;
      undefine fill.data;
    case OP_VICTIM:
      data_stage.valid := true;
      data_stage.action := VICTIM_DATA;
      data_stage.set := op.set;
      data_stage.way := op.way;
      data_stage.forward := victim_forward;
      if victim_forward then
        data_stage.forward_entry := victim_entry;
      end;
    case OP_WALK:
    end;
  end;

  -- tag stage decision takes effect
  switch d.kind
  case D_NONE, D_WALK:
  case D_LOAD:
    r := tag_stage.request;
    Pass(r);
    data_stage.valid := true;
    data_stage.action := RESPOND;
    data_stage.set := SetOf(r.line);
    data_stage.way := d.way;
    data_stage.expect := r.expect;
    data_stage.forward := d.pending;
    if d.pending then
      data_stage.forward_entry := d.entry;
    end;
  case D_STORE:
    r := tag_stage.request;
    Pass(r);
    set := SetOf(r.line);
    if d.pending then
      -- a younger write folds its bytes into the pending entry
      i := d.entry;
      if r.kind = STORE then
        entries[i].written[r.byte] := true;
        entries[i].bytes[r.byte] := r.sequence;
      else
        for b : Byte do
          entries[i].written[b] := true;
          entries[i].bytes[b] := r.sequence;
        end;
      end;
    else
      data_stage.valid := true;
      data_stage.action := QUEUE_WRITE;
      data_stage.set := set;
      data_stage.way := d.way;
      data_stage.entry := stage_entry;
    end;
    if !tags[set][d.way].dirty then
      tag := tags[set][d.way];
      tag.dirty := true;
      QueueTag(set, d.way, tag);
    end;
  case D_JOIN:
    r := tag_stage.request;
    Pass(r);
    m := d.mshr;
    mshrs[m].targets[mshrs[m].count] := r;
    mshrs[m].count := mshrs[m].count + 1;
  case D_ALLOCATE:
    r := tag_stage.request;
    Pass(r);
    set := SetOf(r.line);
    m := d.mshr;
    mshrs[m].state := MSHR_WAIT_AR;
    mshrs[m].line := r.line;
    mshrs[m].set := set;
    mshrs[m].way := d.way;
    mshrs[m].count := 1;
    mshrs[m].targets[0] := r;
    mshrs[m].answered := false;
    mshrs[m].dirty := false;
    tag := tags[set][d.way];
    victim_dirty := tag.valid & tag.dirty;
    if victim_dirty then
      writeback.state := WB_WAIT_DATA;
      writeback.line := tag.line;
    end;
    tag.valid := false;
    undefine tag.dirty;
    undefine tag.line;
    QueueTag(set, d.way, tag);
    if victim_dirty then
      QueueSimple(OP_VICTIM, set, d.way);
    end;
  case D_REPLAY:
    r := tag_stage.request;
    assert r.replays < REPLAY_LIMIT "request replayed without end";
    r.replays := r.replays + 1;
    undefine entry;
    entry.request := r;
    entry.cause := d.cause;
    if d.cause = PENDING_WRITE | d.cause = VICTIM_PENDING then
      entry.set := SetOf(r.line);
      entry.way := d.way;
    elsif d.cause = WAYS_RESERVED then
      entry.set := SetOf(r.line);
    elsif d.cause = TARGETS_FULL | d.cause = MSHR_CLOSED_CAUSE then
      entry.mshr := d.mshr;
    end;
    if tag_stage.from_replay then
      replay_queue[0] := entry;
    else
      staged_replay_valid := true;
      staged_replay := entry;
    end;
  case D_SQUASH:
    undefine entry;
    entry.request := tag_stage.request;
    entry.cause := SQUASHED;
    staged_replay_valid := true;
    staged_replay := entry;
  case D_FLUSH:
    r := tag_stage.request;
    Pass(r);
    walk_active := true;
    walk_index := 0;
    walk_busy := false;
  end;
  if d.kind = D_WALK then
    set := tag_stage.op.set;
    if walk_tag.valid & walk_tag.dirty & writeback.state != WB_FREE then
      -- writeback buffer busy: this step is issued again
    else
      if walk_tag.valid then
        if walk_tag.dirty then
          writeback.state := WB_WAIT_DATA;
          writeback.line := walk_tag.line;
        end;
        tag.valid := false;
        undefine tag.dirty;
        undefine tag.line;
        QueueTag(set, tag_stage.op.way, tag);
        if walk_tag.dirty then
          QueueSimple(OP_VICTIM, set, tag_stage.op.way);
        end;
      end;
      walk_index := walk_index + 1;
    end;
    walk_busy := false;
  end;
  if HeadIssued() & d.kind != D_REPLAY then
    PopReplay();
  end;
  if stage_write then
    Reserve(stage_entry, tag_stage.request, stage_found, stage_way, d.kind = D_STORE & !d.pending);
  end;
  ClearTagStage();

  -- memory side: B, R beats, AR
  closed_now := false;
  undefine closed_mshr;
  if response then
    memory[writeback.line] := writeback.data;
    writeback.state := WB_FREE;
    undefine writeback.line;
    undefine writeback.data;
  end;
  if beat then
    m := reads[0];
    if !fill.valid then
      fill.valid := true;
      fill.mshr := m;
      fill.data := memory[mshrs[m].line];
      mshrs[m].state := MSHR_FILLING;
      -- critical beat answers the first target at once
      if mshrs[m].targets[0].kind = LOAD then
        Respond(fill.data, mshrs[m].targets[0].expect);
        mshrs[m].answered := true;
      end;
    else
      mshrs[m].state := MSHR_CLOSED;
      closed_now := true;
      closed_mshr := m;
      PopRead();
    end;
  end;

  -- closed MSHR: one target per edge, then the install
  for n : MshrIndex do
    if mshrs[n].state = MSHR_CLOSED & !(closed_now & closed_mshr = n) then
      if mshrs[n].count > 0 then
        r := mshrs[n].targets[0];
        if r.kind = LOAD then
          if !mshrs[n].answered then
            Respond(fill.data, r.expect);
          end;
        else
          ApplyStore(fill.data, r);
          mshrs[n].dirty := true;
        end;
        mshrs[n].answered := false;
        for t : 0..TARGET_COUNT - 2 do
          mshrs[n].targets[t] := mshrs[n].targets[t + 1];
        end;
        undefine mshrs[n].targets[TARGET_COUNT - 1];
        mshrs[n].count := mshrs[n].count - 1;
      else
        mshrs[n].state := MSHR_INSTALLING;
        op.kind := OP_INSTALL;
        op.set := mshrs[n].set;
        op.way := mshrs[n].way;
        undefine op.tag;
        undefine op.entry;
        op.mshr := n;
        Enqueue(op);
      end;
    end;
  end;

  for n : MshrIndex do
    if mshrs[n].state = MSHR_WAIT_AR & !WritebackHolds(mshrs[n].line) then
      if read_count < MSHR_COUNT then
        mshrs[n].state := MSHR_AR_SENT;
        reads[read_count] := n;
        read_count := read_count + 1;
      end;
    end;
  end;

  -- flush walk
  if walk_active & !walk_busy & walk_index < 3 & !select_op & op_count = 0 then
    QueueSimple(OP_WALK, WalkSet(walk_index), WalkWay(walk_index));
    walk_busy := true;
  elsif walk_active & walk_index = 3 & op_count = 0 & !data_stage.valid
        & writeback.state = WB_FREE & !select_op then
    -- done only when the walk has ended and the last B is in
    for s : Set do
      for w : WayIndex do
        assert !tags[s][w].valid "line left in the cache after a flush";
      end;
    end;
    for line : Line do
      assert memory[line] = golden[line] "memory image after the flush";
    end;
    walk_active := false;
    undefine walk_index;
    undefine walk_busy;
    flushing := false;
  end;

  -- arbiter: internal operation, then cleared replay, then new request
  if select_op then
    op := ops[0];
    PopOp();
    switch op.kind
    case OP_TAG:
      tags[op.set][op.way] := op.tag;
    case OP_INSTALL:
      m := op.mshr;
      tags[op.set][op.way].valid := true;
      tags[op.set][op.way].dirty := mshrs[m].dirty;
      tags[op.set][op.way].line := mshrs[m].line;
      ClearMshr(m);
      tag_stage.valid := true;
      tag_stage.request_valid := false;
      tag_stage.op := op;
    else
      tag_stage.valid := true;
      tag_stage.request_valid := false;
      tag_stage.op := op;
    end;
  elsif select_replay then
    tag_stage.valid := true;
    tag_stage.request_valid := true;
    tag_stage.from_replay := true;
    tag_stage.request := replay_queue[0].request;
  elsif select_input then
    tag_stage.valid := true;
    tag_stage.request_valid := true;
    tag_stage.from_replay := false;
    tag_stage.request := input[0];
    PopInput();
  end;

  -- request handshake
  if accept then
    r := MakeRequest(offer);
    if r.kind = LOAD then
      r.expect := golden[r.line];
      answers_due := answers_due + 1;
    elsif r.kind = STORE | r.kind = VSTORE then
      ApplyStore(golden[r.line], r);
    else
      flushing := true;
    end;
    input[input_count] := r;
    input_count := input_count + 1;
    issued := issued + 1;
  end;
end;

-- Start

function Finished() : boolean;
begin
  return issued = REQUESTS & answers_due = 0 & !flushing & input_count = 0
       & replay_count = 0 & !staged_replay_valid
       & !tag_stage.valid & !data_stage.valid
       & Idle() & !fill.valid & writeback.state = WB_FREE & !walk_active;
end;

procedure Start(way0 : 0..2; way1 : 0..2; way2 : 0..2);
var state : array [0..2] of 0..2;
var line : array [0..2] of Line;
begin
  state[0] := way0;
  state[1] := way1;
  state[2] := way2;
  line[0] := 0;
  line[1] := 1;
  line[2] := 3;
  for l : Line do
    for b : Byte do
      memory[l][b] := 0;
      golden[l][b] := 0;
    end;
  end;
  for k : 0..2 do
    if state[k] = 0 then
      tags[WalkSet(k)][WalkWay(k)].valid := false;
      undefine tags[WalkSet(k)][WalkWay(k)].dirty;
      undefine tags[WalkSet(k)][WalkWay(k)].line;
      undefine data[WalkSet(k)][WalkWay(k)];
    else
      tags[WalkSet(k)][WalkWay(k)].valid := true;
      tags[WalkSet(k)][WalkWay(k)].dirty := state[k] = 2;
      tags[WalkSet(k)][WalkWay(k)].line := line[k];
      for b : Byte do
        data[WalkSet(k)][WalkWay(k)][b] := (state[k] = 2) ? DIRTY_VALUE : 0;
        golden[line[k]][b] := data[WalkSet(k)][WalkWay(k)][b];
      end;
    end;
  end;
  tags[1][1].valid := false;
  undefine tags[1][1].dirty;
  undefine tags[1][1].line;
  undefine data[1][1];

  undefine input;
  input_count := 0;
  undefine replay_queue;
  replay_count := 0;
  ClearStagedReplay();
  ClearTagStage();
  ClearDataStage();
  undefine ops;
  op_count := 0;
  for i : EntryIndex do
    ClearEntry(i);
  end;
  reserved_now := false;
  undefine reserved_entry;
  for m : MshrIndex do
    ClearMshr(m);
  end;
  fill.valid := false;
  undefine fill.mshr;
  undefine fill.data;
  undefine reads;
  read_count := 0;
  writeback.state := WB_FREE;
  undefine writeback.line;
  undefine writeback.data;
  walk_active := false;
  undefine walk_index;
  undefine walk_busy;
  issued := 0;
  answers_due := 0;
  flushing := false;
  next_pass := 1;
end;

-- From the first start three requests reach every replay cause. The third
-- start is the one that fills the internal operation queue.
startstate "line 0 dirty, line 1 clean"
begin
  Start(2, 1, 0);
end;

startstate "all resident"
begin
  Start(1, 2, 2);
end;

startstate "line 0 absent"
begin
  Start(0, 2, 1);
end;

-- The flush is the only event that returns the model to a start, so a
-- state that cannot move and has not finished is a deadlock.
rule "finished, start again"
  Finished()
==>
begin
  for line : Line do
    if Resident(line) = 1 then
      for s : Set do
        for w : WayIndex do
          if tags[s][w].valid then
            if tags[s][w].line = line then
              assert data[s][w] = golden[line] "cache image at the end";
            end;
          end;
        end;
      end;
    else
      assert memory[line] = golden[line] "memory image at the end";
    end;
  end;
  Start(2, 1, 0);
end;

ruleset offer : Offer; victim : WayIndex; beat : boolean; response : boolean do
  rule "edge"
    OfferAllowed(offer)
    & (victim = 1 -> VictimChoice())
    & (beat -> (read_count > 0 & (!fill.valid | (fill.mshr = reads[0] & mshrs[reads[0]].state = MSHR_FILLING))))
    & (response -> writeback.state = WB_AW_SENT)
  ==>
  begin
    Edge(offer, victim, beat, response);
  end;
end;

-- Checks

-- staged entry covers
function MeetsReserved(kind : DecisionKind) : boolean;
var d : Decision;
begin
  d := Decide(0);
  return d.kind = kind & d.pending & entries[d.entry].reserved;
end;

function FlushWaitsOnReserved() : boolean;
begin
  return tag_stage.valid & tag_stage.request_valid & !Squashed()
       & tag_stage.request.kind = FLUSH
       & op_count = 0 & (forall m : MshrIndex do mshrs[m].state = MSHR_FREE end)
       & (forall i : EntryIndex do !entries[i].valid end)
       & (exists i : EntryIndex do entries[i].reserved end);
end;

function FreedAfterFold() : boolean;
begin
  return exists i : EntryIndex do
           entries[i].reserved & !entries[i].confirm & entries[i].found
           & (exists j : EntryIndex do
                entries[j].valid & entries[j].set = entries[i].set & entries[j].way = entries[i].way
              end)
         end;
end;

function FreedAfterMiss() : boolean;
begin
  return !staged_replay_valid
       & (exists i : EntryIndex do entries[i].reserved & !entries[i].found end);
end;

function FreedAfterReplay() : boolean;
begin
  return staged_replay_valid
       & (exists i : EntryIndex do entries[i].reserved & !entries[i].confirm end);
end;

invariant "one owner per line"
  forall line : Line do Owners(line) <= 1 end;

invariant "a line in one way only"
  forall s : Set do
    !(tags[s][0].valid & tags[s][1].valid & tags[s][0].line = tags[s][1].line)
  end;

invariant "a reserved entry is confirmed or freed in the next cycle"
  forall i : EntryIndex do
    entries[i].reserved -> (reserved_now & reserved_entry = i)
  end;

invariant "one pending entry per row"
  forall i : EntryIndex do
    forall j : EntryIndex do
      (i < j & (entries[i].valid | (entries[i].reserved & entries[i].confirm))
             & (entries[j].valid | (entries[j].reserved & entries[j].confirm)))
      -> !(entries[i].set = entries[j].set & entries[i].way = entries[j].way)
    end
  end;

cover "dirty eviction"
  writeback.state = WB_AW_SENT & !walk_active;

cover "read waits for B"
  exists m : MshrIndex do
    mshrs[m].state = MSHR_WAIT_AR & writeback.state = WB_AW_SENT & writeback.line = mshrs[m].line
  end;

cover "replay: no free MSHR"
  Waits(NO_MSHR);

cover "replay: full target list"
  Waits(TARGETS_FULL);

cover "replay: all ways reserved"
  Waits(WAYS_RESERVED);

cover "replay: writeback buffer busy"
  Waits(WRITEBACK_BUSY);

cover "replay: closed MSHR not installed"
  Waits(MSHR_CLOSED_CAUSE);

cover "replay: pending-write conflict"
  Waits(PENDING_WRITE);

cover "replay: victim with a pending tag write"
  Waits(VICTIM_PENDING);

cover "replay: flush waits"
  Waits(FLUSH_WAIT);

cover "store folds into a pending write"
  exists i : EntryIndex do
    entries[i].valid & entries[i].written[0] & entries[i].written[1]
  end;

cover "flush writes back"
  walk_active & writeback.state = WB_AW_SENT;

cover "store folds into a reserved entry"
  MeetsReserved(D_STORE);

cover "load forwarded from a reserved entry"
  MeetsReserved(D_LOAD);

cover "flush marker waits on a reserved entry"
  FlushWaitsOnReserved();

cover "younger request squashed behind a replay"
  Waits(SQUASHED);

cover "reserved entry freed after a fold"
  FreedAfterFold();

cover "reserved entry freed after a miss"
  FreedAfterMiss();

cover "reserved entry freed after a replay or squash"
  FreedAfterReplay();
