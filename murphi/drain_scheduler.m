-- Drain scheduler of the refill engine, one rule firing per core_clk edge

const
  -- sizes
  STREAMS: 3;
  WINDOW: 2;
  DRAIN_TURN_GROUPS: 1;
  RECORDS: 2;

  -- events in the whole run
  GROUPS: 3;
  FAULTS: 4;
  FAILURES: 1;
  DISCARDS: 1;

  -- 11, 12 or 13 for the rules of release 1.1, 1.2 or 1.3. From 1.2 a turn's
  -- end queues its stream again only if it is not leaving. 1.3 inserts a
  -- stream that faults or fails in that edge as leaving, lets a descriptor
  -- return move only an entry that waits for it, and counts no turn for a
  -- discard.
  RELEASE: 13;

type
  stream_t: scalarset(STREAMS);
  entry_t: 0..WINDOW-1;
  -- an entry number, WINDOW when there is none
  find_t: 0..WINDOW;
  fill_t: 0..WINDOW;
  count_t: 0..RECORDS;
  -- a place in the ring list, from its head; RECORDS names no record
  position_t: 0..RECORDS;
  turn_t: 0..DRAIN_TURN_GROUPS;

  read_t: enum { READ_ASK, READ_WAIT, READ_DONE };
  drain_t: enum { DRAIN_IDLE, DRAIN_START, DRAIN_RUN, DRAIN_STOP, DRAIN_SETTLE };
  end_t: enum { END_REMOVE, END_ROTATE, END_REQUEUE };
  descriptor_t: enum { DESC_IDLE, DESC_PENDING, DESC_RETURN };

  -- inputs of one edge
  event_t: enum { EV_NONE, EV_FAULT, EV_RESUME, EV_FAIL, EV_DISCARD, EV_PARK, EV_APPEND };
  step_t: enum { STEP_NONE, STEP_ACK, STEP_LANDED, STEP_PARKED,
                 STEP_GRANT, STEP_READ, STEP_POPPED, STEP_READY, STEP_MISS };

  -- held is window_fetch - window_present
  window_entry_t: record
    valid: boolean;
    stream: stream_t;
    discard: boolean;
    leave: boolean;
    read: read_t;
    cursor: position_t;
    unfetched: count_t;
    descriptor_wait: boolean;
    held: count_t;
    broken: boolean;
  end;

  -- ring counts consumed records until their pop
  stream_state_t: record
    queued: boolean;
    pending: boolean;
    failed: boolean;
    faulted: boolean;
    backlog: boolean;
    parked: count_t;
    ring: count_t;
  end;

var
  streams: array[stream_t] of stream_state_t;
  window: array[entry_t] of window_entry_t;

  -- turn
  drain_state: drain_t;
  turn_count: turn_t;
  stop_final: boolean;
  end_action: end_t;
  end_discard_done: boolean;
  pops: count_t;

  -- pending-set search
  scan_found: boolean;
  scan_stream: stream_t;
  scan_fresh: boolean;

  -- registered failure and discard end
  fail_event: boolean;
  fail_stream: stream_t;
  discard_done: boolean;
  discard_done_stream: stream_t;
  discard_blocked: boolean;

  -- descriptor step and the successor that it returns
  descriptor: descriptor_t;
  descriptor_stream: stream_t;
  descriptor_entry: entry_t;
  descriptor_next: position_t;

  groups_left: 0..GROUPS;
  faults_left: 0..FAULTS;
  failures_left: 0..FAILURES;
  discards_left: 0..DISCARDS;

  -- toggled by the drained rule
  rest: boolean;

  -- never defined, passed for an absent stream input
  nobody: stream_t;

  -- Inputs that the next edge may take. They are derived from the state
  -- after each edge, because the rule guards run far more often.
  event_ok: array[event_t] of array[stream_t] of boolean;
  step_ok: array[step_t] of boolean;
  scan_candidate: array[stream_t] of boolean;
  scan_keeps: boolean;
  scan_choice: boolean;

-- queries

function FindEntry(s: stream_t): find_t;
begin
  for k: entry_t do
    if window[k].valid & window[k].stream = s then
      return k;
    endif;
  endfor;
  return WINDOW;
end;

function InWindow(s: stream_t): boolean;
begin
  return FindEntry(s) != WINDOW;
end;

function WindowCount(): fill_t;
var n: fill_t;
begin
  n := 0;
  for k: entry_t do
    if window[k].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function AnyPending(): boolean;
begin
  return exists s: stream_t do streams[s].pending endexists;
end;

function DescriptorBusy(): boolean;
begin
  return descriptor != DESC_IDLE;
end;

-- a ring-list place after the head has been popped
function AfterPop(p: position_t): position_t;
begin
  if p = 0 then
    return RECORDS;
  elsif p = RECORDS then
    return RECORDS;
  endif;
  return p - 1;
end;

-- the record a cursor names is the entry's next one to fetch
function CursorUsed(e: window_entry_t): boolean;
begin
  return e.valid & e.read = READ_DONE & e.unfetched != 0 & !e.descriptor_wait;
end;

function Started(): boolean;
begin
  return drain_state = DRAIN_RUN | drain_state = DRAIN_STOP;
end;

function DrainActive(): boolean;
begin
  return drain_state = DRAIN_START | drain_state = DRAIN_RUN | drain_state = DRAIN_STOP;
end;

-- drain_has_ring without the note bypass
function EntryRecords(): boolean;
begin
  return window[0].valid
    & (window[0].read != READ_DONE | window[0].unfetched != 0 | window[0].held != 0);
end;

-- spill victim choice
function SpillEligible(s: stream_t): boolean;
begin
  return streams[s].faulted | streams[s].queued | streams[s].failed
    | (DrainActive() & EntryRecords() & window[0].stream = s);
end;

-- records of the stream held by its entry
function EntryBalanced(k: entry_t): boolean;
var s: stream_t;
    consumed: count_t;
begin
  s := window[k].stream;
  if window[k].read != READ_DONE then
    return window[k].unfetched = 0 & window[k].held = 0;
  endif;
  consumed := 0;
  if k = 0 & drain_state != DRAIN_IDLE then
    consumed := pops;
  endif;
  return window[k].unfetched + window[k].held + consumed = streams[s].ring;
end;

-- settle step, leaving entry and insert of this cycle

function EndApply(): boolean;
begin
  return drain_state = DRAIN_SETTLE & pops = 0 & window[0].read != READ_WAIT
    & !(DescriptorBusy() & descriptor_stream = window[0].stream);
end;

function LeaveEntry(): find_t;
begin
  for k: entry_t do
    if window[k].valid & window[k].leave & window[k].read != READ_WAIT
       & !(DescriptorBusy() & descriptor_entry = k)
       & (k != 0 | drain_state = DRAIN_IDLE) then
      return k;
    endif;
  endfor;
  return WINDOW;
end;

function Insert(): boolean;
begin
  if EndApply() | LeaveEntry() != WINDOW | !scan_found | WindowCount() = WINDOW then
    return false;
  endif;
  return streams[scan_stream].pending & !InWindow(scan_stream);
end;

-- The search keeps its find while the pending set stays as it was. Otherwise
-- it may find any pending stream, or none while it looks at other streams.
function ScanCandidate(s: stream_t): boolean;
begin
  if !streams[s].pending then
    return false;
  endif;
  if scan_found then
    if scan_stream = s & Insert() then
      return false;
    endif;
  endif;
  return true;
end;

function Drained(): boolean;
begin
  return drain_state = DRAIN_IDLE & WindowCount() = 0 & !fail_event & !discard_done
    & descriptor = DESC_IDLE
    & forall s: stream_t do
        !streams[s].pending
        & (streams[s].faulted | streams[s].failed
           | (streams[s].parked = 0 & streams[s].ring = 0))
      endforall;
end;

procedure ClearEntry(var e: window_entry_t);
begin
  undefine e;
  e.valid := false;
end;


-- inputs the next edge may take

function EventAllowed(event: event_t; es: stream_t): boolean;
var k: find_t;
begin
  switch event
  case EV_FAULT:
    return faults_left > 0 & !streams[es].faulted;
  case EV_RESUME:
    return streams[es].faulted;
  case EV_FAIL:
    k := FindEntry(es);
    if failures_left = 0 | fail_event | k = WINDOW then
      return false;
    endif;
    return window[k].held > 0 & !window[k].broken & !window[k].discard;
  case EV_DISCARD:
    return discards_left > 0 & streams[es].failed;
  case EV_PARK:
    return groups_left > 0 & streams[es].parked + streams[es].ring < RECORDS
      & (streams[es].faulted | streams[es].backlog);
  case EV_APPEND:
    return streams[es].parked > 0 & SpillEligible(es);
  else
    return true;
  endswitch;
end;

function StepAllowed(step: step_t): boolean;
begin
  switch step
  case STEP_ACK:
    return drain_state = DRAIN_START | drain_state = DRAIN_STOP;
  case STEP_LANDED:
    return Started() & window[0].held > (window[0].broken ? 1 : 0);
  case STEP_PARKED:
    if !Started() | EntryRecords() then
      return false;
    endif;
    return streams[window[0].stream].parked > 0;
  case STEP_GRANT:
    return exists k: entry_t do
      window[k].valid & window[k].read = READ_ASK & !window[k].leave
    endexists;
  case STEP_READ:
    return exists k: entry_t do window[k].valid & window[k].read = READ_WAIT endexists;
  case STEP_POPPED:
    return pops > 0;
  case STEP_READY:
    return descriptor = DESC_PENDING;
  case STEP_MISS:
    return scan_choice;
  else
    return true;
  endswitch;
end;

procedure Prepare();
begin
  for s: stream_t do
    scan_candidate[s] := ScanCandidate(s);
  endfor;
  scan_keeps := !scan_fresh & scan_found;
  if scan_keeps then
    scan_keeps := scan_candidate[scan_stream];
  endif;
  scan_choice := !scan_keeps & exists s: stream_t do scan_candidate[s] endexists;
  for e: event_t do
    for s: stream_t do
      event_ok[e][s] := e != EV_NONE & EventAllowed(e, s);
    endfor;
  endfor;
  for i: step_t do
    step_ok[i] := StepAllowed(i);
  endfor;
end;

-- The merge takes no parked group while a record joins the ring list, the
-- queue manager gives one note a cycle, and a failing read is still in flight.
function Clash(event: event_t; var es: stream_t; step: step_t): boolean;
begin
  if event = EV_APPEND then
    return step = STEP_READ | step = STEP_POPPED
      | (step = STEP_PARKED & es = window[0].stream);
  endif;
  if event = EV_FAIL & step = STEP_LANDED then
    return es = window[0].stream & window[0].held < 2;
  endif;
  return false;
end;

startstate "after reset"
begin
  for s: stream_t do
    streams[s].queued := false;
    streams[s].pending := false;
    streams[s].failed := false;
    streams[s].faulted := false;
    streams[s].backlog := false;
    streams[s].parked := 0;
    streams[s].ring := 0;
  endfor;
  for k: entry_t do
    ClearEntry(window[k]);
  endfor;
  drain_state := DRAIN_IDLE;
  undefine turn_count;
  undefine stop_final;
  undefine end_action;
  undefine end_discard_done;
  pops := 0;
  scan_found := false;
  undefine scan_stream;
  scan_fresh := false;
  fail_event := false;
  undefine fail_stream;
  discard_done := false;
  undefine discard_done_stream;
  undefine discard_blocked;
  descriptor := DESC_IDLE;
  undefine descriptor_stream;
  undefine descriptor_entry;
  undefine descriptor_next;
  groups_left := GROUPS;
  faults_left := FAULTS;
  failures_left := FAILURES;
  discards_left := DISCARDS;
  rest := false;
  Prepare();
end;

-- one core_clk edge
procedure Edge(event: event_t; var es: stream_t; step: step_t;
               pick_found: boolean; var pick: stream_t);
var
  s0: stream_t;
  count: fill_t;
  state: drain_t;
  any_pending: boolean;
  entry0_records: boolean;
  final_now: boolean;
  others_waiting: boolean;
  turn_over: boolean;
  drain_stop_final: boolean;
  drain_stop_live: boolean;
  start_ack: boolean;
  stop_ack: boolean;
  end_apply: boolean;
  leave_entry: find_t;
  rotate: boolean;
  remove: boolean;
  remove_entry: entry_t;
  insert: boolean;
  insert_leaves: boolean;
  resume_take: boolean;
  discard_take: boolean;
  fault_entry: find_t;
  fail_entry: find_t;
  walk: find_t;
  first_cap: turn_t;
  first_room: boolean;
  walk_fetch: boolean;
  walk_needs_descriptor: boolean;
  read_ask: find_t;
  note_entry: find_t;
  descriptor_now: find_t;
  requeue_ok: boolean;
  old_pending: array[stream_t] of boolean;
  w: array[entry_t] of window_entry_t;
  moved: window_entry_t;
  k: find_t;
begin
  -- signals of this cycle
  count := WindowCount();
  state := drain_state;
  if window[0].valid then
    s0 := window[0].stream;
  endif;
  any_pending := AnyPending();
  for s: stream_t do
    old_pending[s] := streams[s].pending;
  endfor;

  entry0_records := EntryRecords() | (window[0].valid & event = EV_APPEND & es = s0);
  final_now := !entry0_records & pops = 0;
  if window[0].valid then
    final_now := final_now & streams[s0].parked = 0;
  endif;
  others_waiting := count > 1 | any_pending;
  turn_over := false;
  if state = DRAIN_RUN then
    turn_over := turn_count >= DRAIN_TURN_GROUPS & others_waiting & !window[0].discard;
  endif;
  start_ack := step = STEP_ACK & state = DRAIN_START;
  stop_ack := step = STEP_ACK & state = DRAIN_STOP;
  drain_stop_final := false;
  if state = DRAIN_STOP then
    drain_stop_final := stop_final & final_now;
  endif;
  -- a first beat of the stream parking in the acknowledge cycle
  drain_stop_live := stop_ack & drain_stop_final;
  if event = EV_PARK & drain_stop_live then
    drain_stop_live := es != s0;
  endif;

  end_apply := EndApply();
  leave_entry := LeaveEntry();
  rotate := end_apply & end_action = END_ROTATE;
  remove := (end_apply & end_action != END_ROTATE) | (!end_apply & leave_entry != WINDOW);
  remove_entry := 0;
  if !end_apply & leave_entry != WINDOW then
    remove_entry := leave_entry;
  endif;
  -- Release 1.3 marks the new entry of a stream that faults or fails here.
  insert := Insert();
  insert_leaves := false;
  if insert & event = EV_FAULT then
    insert_leaves := es = scan_stream;
  endif;
  if insert & fail_event then
    insert_leaves := insert_leaves | fail_stream = scan_stream;
  endif;
  cover "a fault or failure meets the insert of its stream" insert_leaves;
  if RELEASE < 13 then
    insert_leaves := false;
  endif;

  -- The classifier passes on a resume only for a stream with a backlog.
  resume_take := false;
  if event = EV_RESUME & streams[es].backlog then
    resume_take := !streams[es].failed & !streams[es].queued;
    k := FindEntry(es);
    if k != WINDOW then
      if !window[k].leave then
        resume_take := false;
      endif;
    endif;
    if !streams[es].failed & !resume_take then
      error "resume refused after a fault";
    endif;
  endif;
  discard_take := event = EV_DISCARD & streams[es].failed & !streams[es].pending
    & !InWindow(es);
  fault_entry := WINDOW;
  if event = EV_FAULT then
    fault_entry := FindEntry(es);
  endif;
  fail_entry := WINDOW;
  if fail_event then
    fail_entry := FindEntry(fail_stream);
  endif;

  -- walker
  if (state = DRAIN_RUN | state = DRAIN_STOP) & turn_count < DRAIN_TURN_GROUPS then
    first_cap := DRAIN_TURN_GROUPS - turn_count;
  elsif state = DRAIN_RUN | state = DRAIN_STOP then
    first_cap := 0;
  else
    first_cap := DRAIN_TURN_GROUPS;
  endif;
  first_room := !others_waiting;
  if window[0].valid & window[0].held < first_cap then
    first_room := true;
  endif;
  walk := WINDOW;
  for j: entry_t do
    if walk = WINDOW & window[j].valid & !window[j].leave & window[j].read = READ_DONE
       & window[j].unfetched != 0 & !window[j].descriptor_wait
       & !(window[j].discard & j != 0) then
      if (j = 0 & first_room) | (j != 0 & window[j].held < DRAIN_TURN_GROUPS) then
        walk := j;
      endif;
    endif;
  endfor;
  -- read address and tags always free
  walk_fetch := walk != WINDOW & !DescriptorBusy() & !remove;
  walk_needs_descriptor := false;
  if walk_fetch then
    walk_needs_descriptor := window[walk].unfetched != 1
      | (event = EV_APPEND & es = window[walk].stream);
    if window[walk].cursor
       != streams[window[walk].stream].ring - window[walk].unfetched then
      error "a read address names a record out of ring-list order";
    endif;
    if window[walk].discard & others_waiting & pops >= DRAIN_TURN_GROUPS then
      cover "a discard fetches after a turn of records while others wait" true;
    endif;
  endif;

  read_ask := WINDOW;
  note_entry := WINDOW;
  for j: entry_t do
    if read_ask = WINDOW & window[j].valid & window[j].read = READ_ASK & !window[j].leave then
      read_ask := j;
    endif;
    if note_entry = WINDOW & window[j].valid & window[j].read = READ_WAIT then
      note_entry := j;
    endif;
  endfor;

  -- The returning successor is found by stream and overrides a ring-list note
  -- of the same cycle. Release 1.3 drops it for an entry that does not wait.
  descriptor_now := WINDOW;
  if descriptor = DESC_RETURN then
    descriptor_now := FindEntry(descriptor_stream);
  endif;
  if descriptor_now != WINDOW then
    if !window[descriptor_now].descriptor_wait then
      cover "a descriptor read returns to an entry that does not wait" true;
      if RELEASE >= 13 then
        descriptor_now := WINDOW;
      endif;
    endif;
  endif;

  -- window fields
  w := window;
  if step = STEP_GRANT then
    w[read_ask].read := READ_WAIT;
  endif;
  if step = STEP_READ then
    w[note_entry].read := READ_DONE;
    w[note_entry].cursor := 0;
    w[note_entry].unfetched := streams[w[note_entry].stream].ring;
  endif;
  if event = EV_APPEND then
    k := FindEntry(es);
    if k != WINDOW then
      if window[k].read = READ_DONE then
        w[k].unfetched := w[k].unfetched + 1;
        if window[k].unfetched = 0 then
          w[k].cursor := streams[es].ring;
        endif;
      endif;
    endif;
  endif;
  if walk_fetch then
    w[walk].held := w[walk].held + 1;
    w[walk].unfetched := w[walk].unfetched - 1;
    if walk_needs_descriptor then
      w[walk].descriptor_wait := true;
    endif;
  endif;
  if descriptor_now != WINDOW then
    w[descriptor_now].cursor := descriptor_next;
    w[descriptor_now].descriptor_wait := false;
  endif;
  if step = STEP_LANDED then
    w[0].held := w[0].held - 1;
  endif;
  if event = EV_FAIL then
    w[FindEntry(es)].broken := true;
  endif;
  if fault_entry != WINDOW then
    w[fault_entry].leave := true;
  endif;
  if fail_entry != WINDOW then
    w[fail_entry].leave := true;
  endif;

  if step = STEP_POPPED & !isundefined(w[0].cursor) then
    w[0].cursor := AfterPop(w[0].cursor);
  endif;

  -- settle, leave, then insert
  moved := w[0];
  if remove | rotate then
    for j: entry_t do
      if j >= remove_entry & j < WINDOW - 1 then
        w[j] := w[j + 1];
      endif;
    endfor;
    ClearEntry(w[WINDOW - 1]);
  endif;
  if rotate then
    w[count - 1] := moved;
  endif;
  if insert then
    w[count].valid := true;
    w[count].stream := scan_stream;
    w[count].discard := streams[scan_stream].failed;
    w[count].leave := insert_leaves;
    w[count].read := READ_ASK;
    w[count].unfetched := 0;
    w[count].descriptor_wait := false;
    w[count].held := 0;
    w[count].broken := false;
  endif;

  -- queued, pending and failed sets, the last line winning
  if resume_take then
    streams[es].queued := true;
    streams[es].pending := true;
  endif;
  if discard_take then
    streams[es].pending := true;
  endif;
  if insert then
    streams[scan_stream].pending := false;
  endif;
  if start_ack then
    streams[s0].queued := false;
  endif;
  requeue_ok := RELEASE = 11;
  if window[0].valid then
    requeue_ok := requeue_ok | !window[0].leave;
  endif;
  if end_apply & end_action = END_REQUEUE & requeue_ok then
    streams[s0].queued := true;
    streams[s0].pending := true;
  endif;
  if end_apply & end_action = END_ROTATE & requeue_ok then
    streams[s0].queued := true;
  endif;
  if event = EV_FAULT then
    streams[es].queued := false;
    streams[es].pending := false;
  endif;
  if fail_event then
    streams[fail_stream].failed := true;
    streams[fail_stream].queued := false;
    streams[fail_stream].pending := false;
  endif;
  if end_apply & end_discard_done then
    streams[s0].failed := false;
  endif;

  -- classifier flags and backlog
  if event = EV_FAULT then
    streams[es].faulted := true;
    faults_left := faults_left - 1;
  endif;
  if event = EV_RESUME then
    streams[es].faulted := false;
  endif;
  if event = EV_PARK then
    streams[es].parked := streams[es].parked + 1;
    groups_left := groups_left - 1;
    streams[es].backlog := true;
  endif;
  if event = EV_APPEND then
    streams[es].parked := streams[es].parked - 1;
    streams[es].ring := streams[es].ring + 1;
  endif;
  if drain_stop_live then
    streams[s0].backlog := false;
  endif;
  -- A group that parks in the settle edge or the one after it is still in
  -- I0 or I1 when the discard end reaches the classifier, and keeps the flag.
  if discard_done & !discard_blocked then
    if !(event = EV_PARK & es = discard_done_stream) then
      streams[discard_done_stream].backlog := false;
    endif;
  endif;
  if event = EV_DISCARD then
    discards_left := discards_left - 1;
  endif;

  -- merge steps and pops
  if step = STEP_LANDED then
    pops := pops + 1;
  endif;
  if step = STEP_PARKED then
    streams[s0].parked := streams[s0].parked - 1;
  endif;
  if step = STEP_POPPED then
    pops := pops - 1;
    streams[s0].ring := streams[s0].ring - 1;
  endif;

  -- turn state
  switch state
  case DRAIN_IDLE:
    if window[0].valid then
      if !window[0].leave & window[0].read = READ_DONE then
        drain_state := DRAIN_START;
      endif;
    endif;
  case DRAIN_START:
    if start_ack then
      drain_state := DRAIN_RUN;
      turn_count := 0;
    endif;
  case DRAIN_RUN:
    if window[0].leave | turn_over then
      drain_state := DRAIN_STOP;
      stop_final := false;
    elsif final_now then
      drain_state := DRAIN_STOP;
      stop_final := true;
    endif;
  case DRAIN_STOP:
    if stop_ack then
      end_discard_done := false;
      if window[0].leave then
        drain_state := DRAIN_SETTLE;
        end_action := END_REMOVE;
      elsif drain_stop_final & drain_stop_live then
        drain_state := DRAIN_SETTLE;
        end_action := END_REMOVE;
        end_discard_done := window[0].discard;
      elsif drain_stop_final then
        drain_state := DRAIN_RUN;
      elsif any_pending & window[WINDOW - 1].valid then
        drain_state := DRAIN_SETTLE;
        end_action := END_REQUEUE;
      else
        drain_state := DRAIN_SETTLE;
        end_action := END_ROTATE;
      endif;
    endif;
  case DRAIN_SETTLE:
    if end_apply then
      drain_state := DRAIN_IDLE;
    endif;
  endswitch;
  if state = DRAIN_RUN & (step = STEP_LANDED | step = STEP_PARKED)
     & turn_count < DRAIN_TURN_GROUPS & !(RELEASE >= 13 & window[0].discard) then
    turn_count := turn_count + 1;
  endif;

  -- pending-set search
  scan_found := pick_found;
  if pick_found then
    scan_stream := pick;
  endif;
  scan_fresh := exists s: stream_t do streams[s].pending != old_pending[s] endexists;

  -- descriptor read
  if descriptor = DESC_RETURN then
    descriptor := DESC_IDLE;
  elsif descriptor = DESC_PENDING & step = STEP_READY then
    descriptor := DESC_RETURN;
  endif;
  if walk_needs_descriptor then
    descriptor := DESC_PENDING;
    descriptor_stream := window[walk].stream;
    descriptor_entry := walk;
    descriptor_next := window[walk].cursor + 1;
  endif;
  if step = STEP_POPPED & descriptor != DESC_IDLE then
    if descriptor_stream = s0 then
      descriptor_next := AfterPop(descriptor_next);
    endif;
  endif;

  -- registered failure and discard end
  if event = EV_FAIL then
    failures_left := failures_left - 1;
  endif;
  fail_event := event = EV_FAIL;
  if fail_event then
    fail_stream := es;
  endif;
  discard_done := end_apply & end_discard_done;
  if discard_done then
    discard_done_stream := s0;
    discard_blocked := event = EV_PARK & es = s0;
  endif;

  window := w;
  rest := false;

  -- idle fields
  if !scan_found then
    undefine scan_stream;
  endif;
  if !fail_event then
    undefine fail_stream;
  endif;
  if !discard_done then
    undefine discard_done_stream;
    undefine discard_blocked;
  endif;
  if descriptor = DESC_IDLE then
    undefine descriptor_stream;
    undefine descriptor_entry;
    undefine descriptor_next;
  endif;
  for j: entry_t do
    if window[j].valid & !CursorUsed(window[j]) then
      undefine window[j].cursor;
    endif;
  endfor;
  if drain_state != DRAIN_RUN & drain_state != DRAIN_STOP then
    undefine turn_count;
  endif;
  if drain_state != DRAIN_STOP then
    undefine stop_final;
  endif;
  if drain_state != DRAIN_SETTLE then
    undefine end_action;
    undefine end_discard_done;
  endif;

  Prepare();
end;

-- edges, with or without an event and a new find of the search

ruleset step: step_t do
  rule "edge"
    step_ok[step] & (step = STEP_MISS | !scan_choice)
  ==>
  begin
    Edge(EV_NONE, nobody, step, scan_keeps, scan_stream);
  end;
endruleset;

ruleset step: step_t; pick: stream_t do
  rule "edge, search finds"
    scan_choice & scan_candidate[pick] & step != STEP_MISS & step_ok[step]
  ==>
  begin
    Edge(EV_NONE, nobody, step, true, pick);
  end;
endruleset;

ruleset event: event_t; es: stream_t; step: step_t do
  rule "edge with event"
    event_ok[event][es] & step_ok[step] & (step = STEP_MISS | !scan_choice)
    & !Clash(event, es, step)
  ==>
  begin
    Edge(event, es, step, scan_keeps, scan_stream);
  end;
endruleset;

ruleset event: event_t; es: stream_t; step: step_t; pick: stream_t do
  rule "edge with event, search finds"
    scan_choice & scan_candidate[pick] & event_ok[event][es] & step != STEP_MISS
    & step_ok[step] & !Clash(event, es, step)
  ==>
  begin
    Edge(event, es, step, true, pick);
  end;
endruleset;

-- A state whose every rule leads back to it counts as a deadlock, so the
-- drained end state toggles a bit instead.
rule "drained"
  Drained()
==>
begin
  rest := !rest;
end;

-- the drain queue

invariant "queued only while pending or in the window"
  forall s: stream_t do
    streams[s].queued -> (streams[s].pending | InWindow(s))
  endforall;

invariant "a faulted or failed stream holds no drain entry"
  forall k: entry_t do
    (window[k].valid & !window[k].leave & !window[k].discard)
      -> (!streams[window[k].stream].faulted & !streams[window[k].stream].failed)
  endforall;

invariant "one window entry per stream"
  forall j: entry_t do
    forall k: entry_t do
      (j < k & window[j].valid & window[k].valid) -> window[j].stream != window[k].stream
    endforall
  endforall;

invariant "window entries packed from entry 0"
  forall k: entry_t do
    (k > 0 & window[k].valid) -> window[k - 1].valid
  endforall;

-- the records

invariant "backlog flag covers every held record"
  forall s: stream_t do
    (streams[s].parked > 0 | streams[s].ring > 0) -> streams[s].backlog
  endforall;

invariant "window entry counts match the ring list"
  forall k: entry_t do
    window[k].valid -> EntryBalanced(k)
  endforall;

-- reachability

cover "a fault reaches a settling turn that will rotate"
  drain_state = DRAIN_SETTLE & end_action = END_ROTATE & window[0].leave;

cover "a fault reaches a settling turn that will requeue"
  drain_state = DRAIN_SETTLE & end_action = END_REQUEUE & window[0].leave;

cover "a turn ends with the stream leaving a full window"
  drain_state = DRAIN_SETTLE & end_action = END_REQUEUE;

cover "a final stop finds a new group and runs on"
  drain_state = DRAIN_RUN & turn_count > 0 & streams[window[0].stream].parked > 0;

cover "a discard runs"
  Started() & window[0].discard;

cover "a failure marks a window entry"
  exists k: entry_t do window[k].valid & window[k].broken & window[k].leave endexists;

cover "a resume is taken while the old entry leaves"
  exists k: entry_t do
    window[k].valid & window[k].leave & streams[window[k].stream].queued
  endexists;
