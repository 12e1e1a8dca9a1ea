-- Fault stall queue messages: park, spill, refill and drain of two streams
--
-- Two streams send three beats each, in write groups of one or two beats,
-- through two parking slots, three ring slots, two landing slots and a live
-- pipeline two beats deep. The ring is larger than the landing buffer, so a
-- prefetched record of one stream can stand in the way of the draining one.
-- A group may be spilled whenever it is a victim, not only when parking is
-- short, and any landed record of another stream may be dropped for the
-- draining stream, so both cover the design's narrower choices. The merge may
-- pick live or drain groups in any order, which covers the alternation.
--
-- Left out: ingress protocol errors, a read error that persists (failed
-- streams and discard), the queue manager's read-modify-write pipeline,
-- quiesce and resets. The read tags are folded into the landing slots,
-- because a tag is held exactly while its landing slot waits for R.

const
  STREAMS: 2;
  BEATS: 3;
  GROUP_BEATS: 2;
  PARK_SLOTS: 2;
  RING_SLOTS: 3;
  LAND_SLOTS: 2;
  LIVE_DEPTH: 2;
  SPILL_TRIES: 2;
  WRITE_ERRORS: 2;
  READ_ERRORS: 1;
  FAULTS: 2;
  DRAIN_TURN_GROUPS: 1;

type
  stream_t: scalarset(STREAMS);
  seq_t: 0..BEATS-1;
  count_t: 0..BEATS;
  beats_t: 1..GROUP_BEATS;
  popped_t: 0..GROUP_BEATS-1;
  park_t: scalarset(PARK_SLOTS);
  ring_t: scalarset(RING_SLOTS);
  write_pos_t: 0..RING_SLOTS-1;
  land_t: scalarset(LAND_SLOTS);
  live_t: 0..LIVE_DEPTH-1;
  queue_t: 0..STREAMS-1;

  record_t: record
    valid: boolean;
    stream: stream_t;
    first: seq_t;
    beats: beats_t;
  end;

  park_state_t: enum { P_FREE, P_OPEN, P_CLOSED, P_TAKEN, P_EMPTY };
  spill_state_t: enum { S_NONE, S_WRITING, S_FAILED };

  park_slot_t: record
    state: park_state_t;
    stream: stream_t;
    first: seq_t;
    beats: beats_t;
    spill: spill_state_t;
    ring: ring_t;
    tries: 1..SPILL_TRIES;
  end;

  ring_state_t: enum { R_FREE, R_WRITING, R_LINKED };

  ring_slot_t: record
    state: ring_state_t;
    descriptor: record_t;
  end;

  write_t: record
    ring: ring_t;
    park: park_t;
    data: record_t;
  end;

  land_state_t: enum { L_FREE, L_WAIT, L_FULL };

  land_slot_t: record
    state: land_state_t;
    stream: stream_t;
    ring: ring_t;
    drop: boolean;
    data: record_t;
  end;

  beat_t: record
    stream: stream_t;
    seq: seq_t;
    last: boolean;
  end;

  grant_t: enum { G_NONE, G_LIVE, G_LAND, G_PARK };
  drain_state_t: enum { D_IDLE, D_STARTING, D_ACTIVE };

var
  -- ingress and classifier
  next_seq: array[stream_t] of count_t;
  group_open: boolean;
  group_stream: stream_t;
  group_beats: beats_t;
  group_parked: boolean;
  group_slot: park_t;
  faulted: array[stream_t] of boolean;
  backlog: array[stream_t] of boolean;
  faults_left: array[stream_t] of 0..FAULTS;

  -- live pipeline from I1 to E0
  live: array[live_t] of beat_t;
  live_count: 0..LIVE_DEPTH;

  -- parking, ring and host memory
  park: array[park_t] of park_slot_t;
  ring: array[ring_t] of ring_slot_t;
  memory: array[ring_t] of record_t;

  -- spill writes in issue order, all on one AXI ID
  writes: array[write_pos_t] of write_t;
  write_count: 0..RING_SLOTS;
  write_errors_left: 0..WRITE_ERRORS;

  -- landing buffer
  land: array[land_t] of land_slot_t;
  read_errors_left: 0..READ_ERRORS;

  -- drain queue and merge grant
  queue: array[queue_t] of stream_t;
  queue_count: 0..STREAMS;
  drain_state: drain_state_t;
  drain_stream: stream_t;
  drain_turn: 0..DRAIN_TURN_GROUPS;
  grant: grant_t;
  grant_park: park_t;
  grant_land: land_t;
  grant_popped: popped_t;

  -- egress checker
  last_flag: array[stream_t] of array[seq_t] of boolean;
  eg_next: array[stream_t] of count_t;
  eg_open: boolean;
  eg_stream: stream_t;

-- queries

function Parked(p: park_t): boolean;
begin
  return park[p].state = P_OPEN | park[p].state = P_CLOSED | park[p].state = P_TAKEN;
end;

function Writing(p: park_t): boolean;
begin
  return park[p].state != P_FREE & park[p].spill = S_WRITING;
end;

function OldestParked(p: park_t): boolean;
begin
  for q: park_t do
    if Parked(q) & park[q].stream = park[p].stream & park[q].first < park[p].first then
      return false;
    endif;
  endfor;
  return true;
end;

function HasRing(s: stream_t): boolean;
begin
  return exists r: ring_t do
    ring[r].state = R_LINKED & ring[r].descriptor.stream = s
  endexists;
end;

function OldestRing(r: ring_t): boolean;
begin
  for q: ring_t do
    if ring[q].state = R_LINKED
       & ring[q].descriptor.stream = ring[r].descriptor.stream
       & ring[q].descriptor.first < ring[r].descriptor.first then
      return false;
    endif;
  endfor;
  return true;
end;

function Fetched(r: ring_t): boolean;
begin
  return exists l: land_t do
    land[l].state != L_FREE & !land[l].drop & land[l].ring = r
  endexists;
end;

function OldestUnfetched(r: ring_t): boolean;
begin
  for q: ring_t do
    if ring[q].state = R_LINKED & !Fetched(q)
       & ring[q].descriptor.stream = ring[r].descriptor.stream
       & ring[q].descriptor.first < ring[r].descriptor.first then
      return false;
    endif;
  endfor;
  return true;
end;

function Unfetched(s: stream_t): boolean;
begin
  return exists r: ring_t do
    ring[r].state = R_LINKED & ring[r].descriptor.stream = s & !Fetched(r)
  endexists;
end;

function Queued(s: stream_t): boolean;
begin
  return exists i: queue_t do i < queue_count & queue[i] = s endexists;
end;

function Draining(s: stream_t): boolean;
begin
  return drain_state != D_IDLE & drain_stream = s;
end;

-- the refill walk goes through the draining stream, then the queue in order
function AheadInWalk(t: stream_t; s: stream_t): boolean;
begin
  if t = s then
    return false;
  endif;
  if drain_state != D_IDLE then
    if drain_stream = t then
      return true;
    endif;
    if drain_stream = s then
      return false;
    endif;
  endif;
  for i: queue_t do
    if i < queue_count then
      if queue[i] = t then
        return true;
      endif;
      if queue[i] = s then
        return false;
      endif;
    endif;
  endfor;
  return false;
end;

function Backlog(s: stream_t): boolean;
begin
  return HasRing(s) | exists p: park_t do Parked(p) & park[p].stream = s endexists;
end;

function LiveBeatOf(s: stream_t): boolean;
begin
  return exists i: live_t do i < live_count & live[i].stream = s endexists;
end;

function FreeParkSlot(): boolean;
begin
  return exists p: park_t do park[p].state = P_FREE endexists;
end;

function FreeRingSlot(): boolean;
begin
  return exists r: ring_t do ring[r].state = R_FREE endexists;
end;

function FreeLandSlot(): boolean;
begin
  return exists l: land_t do land[l].state = L_FREE endexists;
end;

function TurnLeft(): boolean;
begin
  return drain_turn < DRAIN_TURN_GROUPS | queue_count = 0;
end;

-- victim choice: oldest closed group of a held stream, spilled in list order,
-- and never behind a group whose spill finally failed
function SpillVictim(p: park_t): boolean;
var s: stream_t;
begin
  if park[p].state != P_CLOSED | park[p].spill != S_NONE then
    return false;
  endif;
  s := park[p].stream;
  if !(faulted[s] | Queued(s) | (Draining(s) & HasRing(s))) then
    return false;
  endif;
  for q: park_t do
    if Parked(q) & park[q].stream = s & park[q].first < park[p].first
       & park[q].spill != S_WRITING then
      return false;
    endif;
  endfor;
  return true;
end;

function Drained(): boolean;
begin
  return (forall s: stream_t do eg_next[s] = BEATS endforall)
    & write_count = 0
    & (forall p: park_t do park[p].state = P_FREE endforall)
    & (forall r: ring_t do ring[r].state = R_FREE endforall)
    & (forall l: land_t do land[l].state = L_FREE endforall)
    & drain_state = D_IDLE;
end;

-- slot release

procedure ReleasePark(p: park_t);
begin
  undefine park[p];
  park[p].state := P_FREE;
end;

-- a free slot's old contents are modelled as garbage, since no group is
-- ever written twice
procedure ReleaseRing(r: ring_t);
begin
  undefine ring[r];
  ring[r].state := R_FREE;
  undefine memory[r];
  memory[r].valid := false;
end;

procedure ReleaseLand(l: land_t);
begin
  undefine land[l];
  land[l].state := L_FREE;
end;

procedure EndSpill(p: park_t);
begin
  park[p].spill := S_NONE;
  undefine park[p].ring;
  undefine park[p].tries;
end;

procedure IssueWrite(r: ring_t; p: park_t);
begin
  writes[write_count].ring := r;
  writes[write_count].park := p;
  writes[write_count].data.valid := true;
  writes[write_count].data.stream := park[p].stream;
  writes[write_count].data.first := park[p].first;
  writes[write_count].data.beats := park[p].beats;
  write_count := write_count + 1;
end;

procedure DropLanded(s: stream_t);
begin
  for l: land_t do
    if land[l].state = L_FULL & land[l].stream = s then
      ReleaseLand(l);
    elsif land[l].state = L_WAIT & land[l].stream = s then
      land[l].drop := true;
    endif;
  endfor;
end;

procedure Enqueue(s: stream_t);
begin
  queue[queue_count] := s;
  queue_count := queue_count + 1;
end;

procedure Dequeue(s: stream_t);
var j: 0..STREAMS;
begin
  j := 0;
  for i: queue_t do
    if i < queue_count & queue[i] != s then
      queue[j] := queue[i];
      j := j + 1;
    endif;
  endfor;
  for i: queue_t do
    if i >= j then
      undefine queue[i];
    endif;
  endfor;
  queue_count := j;
end;

-- egress checks: sequence order, each beat once, groups whole and contiguous
procedure Egress(s: stream_t; q: seq_t);
begin
  if eg_open & eg_stream != s then
    error "another stream's beat inside a group at egress";
  endif;
  if q < eg_next[s] then
    error "beat left egress twice";
  endif;
  if q > eg_next[s] then
    error "beat left egress ahead of an older beat";
  endif;
  eg_next[s] := eg_next[s] + 1;
  if last_flag[s][q] then
    eg_open := false;
    undefine eg_stream;
  else
    eg_open := true;
    eg_stream := s;
  endif;
  undefine last_flag[s][q];
end;

procedure EndDrainGroup();
begin
  grant := G_NONE;
  undefine grant_park;
  undefine grant_land;
  undefine grant_popped;
  if drain_turn < DRAIN_TURN_GROUPS then
    drain_turn := drain_turn + 1;
  endif;
end;

startstate "reset"
begin
  undefine group_stream;
  undefine group_beats;
  undefine group_parked;
  undefine group_slot;
  group_open := false;
  for s: stream_t do
    next_seq[s] := 0;
    faulted[s] := false;
    backlog[s] := false;
    faults_left[s] := FAULTS;
    eg_next[s] := 0;
    undefine last_flag[s];
  endfor;
  undefine live;
  live_count := 0;
  for p: park_t do
    ReleasePark(p);
  endfor;
  for r: ring_t do
    ReleaseRing(r);
  endfor;
  undefine writes;
  write_count := 0;
  write_errors_left := WRITE_ERRORS;
  for l: land_t do
    ReleaseLand(l);
  endfor;
  read_errors_left := READ_ERRORS;
  undefine queue;
  queue_count := 0;
  drain_state := D_IDLE;
  undefine drain_stream;
  undefine drain_turn;
  grant := G_NONE;
  undefine grant_park;
  undefine grant_land;
  undefine grant_popped;
  eg_open := false;
  undefine eg_stream;
end;

-- ATS events

ruleset s: stream_t do
  rule "fault"
    !faulted[s] & faults_left[s] > 0
  ==>
  begin
    faulted[s] := true;
    faults_left[s] := faults_left[s] - 1;
    if Queued(s) then
      Dequeue(s);
      DropLanded(s);
    endif;
  end;

  rule "resume"
    faulted[s]
  ==>
  begin
    faulted[s] := false;
    if backlog[s] & !Queued(s) & !Draining(s) then
      Enqueue(s);
    endif;
  end;
endruleset;

-- ingress: classify at the first beat of a group, later beats follow it

ruleset s: stream_t; last: boolean do
  rule "ingress beat"
    next_seq[s] < BEATS
    & (!group_open | group_stream = s)
    & (last | (next_seq[s] < BEATS - 1 & (!group_open | group_beats + 1 < GROUP_BEATS)))
    & (group_open
       -> (group_parked | live_count < LIVE_DEPTH))
    & (!group_open
       -> ((faulted[s] | backlog[s]) -> FreeParkSlot())
          & (!(faulted[s] | backlog[s]) -> live_count < LIVE_DEPTH))
  ==>
  var q: seq_t;
      p: park_t;
  begin
    q := next_seq[s];
    next_seq[s] := next_seq[s] + 1;
    last_flag[s][q] := last;

    if !group_open then
      group_stream := s;
      group_beats := 1;
      group_parked := faulted[s] | backlog[s];
      if group_parked then
        for i: park_t do
          if park[i].state = P_FREE then
            p := i;
          endif;
        endfor;
        park[p].state := P_OPEN;
        park[p].stream := s;
        park[p].first := q;
        park[p].beats := 1;
        park[p].spill := S_NONE;
        group_slot := p;
        backlog[s] := true;
      endif;
    else
      group_beats := group_beats + 1;
      if group_parked then
        park[group_slot].beats := park[group_slot].beats + 1;
      endif;
    endif;

    if group_parked then
      if last then
        park[group_slot].state := P_CLOSED;
      endif;
    else
      live[live_count].stream := s;
      live[live_count].seq := q;
      live[live_count].last := last;
      live_count := live_count + 1;
    endif;

    if last then
      group_open := false;
      undefine group_stream;
      undefine group_beats;
      undefine group_parked;
      undefine group_slot;
    else
      group_open := true;
    endif;
  end;
endruleset;

-- spill engine

ruleset p: park_t do
  rule "spill write"
    SpillVictim(p) & FreeRingSlot()
  ==>
  var r: ring_t;
  begin
    for i: ring_t do
      if ring[i].state = R_FREE then
        r := i;
      endif;
    endfor;
    ring[r].state := R_WRITING;
    park[p].spill := S_WRITING;
    park[p].ring := r;
    park[p].tries := 1;
    IssueWrite(r, p);
  end;
endruleset;

-- B returns in issue order. Host memory takes the data with the B, the
-- latest moment AXI allows, so a read issued earlier sees the old contents.
-- A group joins the ring list only from the head of its stream's parked list,
-- so an OKAY behind a failed write is ignored.
ruleset okay: boolean do
rule "write response"
  write_count > 0 & (okay | write_errors_left > 0)
==>
var w: write_t;
    p: park_t;
    r: ring_t;
begin
  w := writes[0];
  for i: write_pos_t do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    endif;
  endfor;
  write_count := write_count - 1;
  undefine writes[write_count];
  p := w.park;
  r := w.ring;
  if okay then
    memory[r] := w.data;
  else
    undefine memory[r];
    memory[r].valid := false;
    write_errors_left := write_errors_left - 1;
  endif;

  if park[p].state = P_TAKEN | park[p].state = P_EMPTY then
    ReleaseRing(r);
    EndSpill(p);
    if park[p].state = P_EMPTY then
      ReleasePark(p);
    endif;
  elsif !okay then
    if park[p].tries < SPILL_TRIES then
      park[p].tries := park[p].tries + 1;
      IssueWrite(r, p);
    else
      ReleaseRing(r);
      EndSpill(p);
      park[p].spill := S_FAILED;
    endif;
  elsif OldestParked(p) then
    ring[r].state := R_LINKED;
    ring[r].descriptor := w.data;
    ReleasePark(p);
  else
    ReleaseRing(r);
    EndSpill(p);
  endif;
end;
endruleset;

-- refill engine: oldest record first, in drain order

ruleset r: ring_t do
  rule "read record"
    ring[r].state = R_LINKED & !Fetched(r) & OldestUnfetched(r)
    & (Draining(ring[r].descriptor.stream) | Queued(ring[r].descriptor.stream))
    & !faulted[ring[r].descriptor.stream]
    & (forall t: stream_t do
         AheadInWalk(t, ring[r].descriptor.stream) -> !Unfetched(t)
       endforall)
    & FreeLandSlot()
  ==>
  var l: land_t;
  begin
    for i: land_t do
      if land[i].state = L_FREE then
        l := i;
      endif;
    endfor;
    land[l].state := L_WAIT;
    land[l].stream := ring[r].descriptor.stream;
    land[l].ring := r;
    land[l].drop := false;
  end;
endruleset;

-- the draining stream never waits on another stream's prefetched record
ruleset l: land_t do
  rule "drop prefetched record"
    drain_state = D_ACTIVE
    & land[l].state = L_FULL & land[l].stream != drain_stream
    & !FreeLandSlot()
    & exists r: ring_t do
        ring[r].state = R_LINKED & ring[r].descriptor.stream = drain_stream & !Fetched(r)
      endexists
  ==>
  begin
    ReleaseLand(l);
  end;
endruleset;

-- R may return before the B of an earlier write to the same slot
ruleset l: land_t; okay: boolean do
  rule "read response"
    land[l].state = L_WAIT
    & (okay | (read_errors_left > 0 & !land[l].drop))
  ==>
  begin
    if land[l].drop then
      ReleaseLand(l);
    elsif !okay then
      read_errors_left := read_errors_left - 1;
      ReleaseLand(l);
    else
      land[l].state := L_FULL;
      land[l].data := memory[land[l].ring];
    endif;
  end;
endruleset;

-- drain start and stop

rule "drain start request"
  drain_state = D_IDLE & queue_count > 0
==>
begin
  drain_stream := queue[0];
  Dequeue(queue[0]);
  drain_state := D_STARTING;
  drain_turn := 0;
end;

rule "drain start ack"
  drain_state = D_STARTING & !LiveBeatOf(drain_stream)
==>
begin
  drain_state := D_ACTIVE;
end;

rule "drain stop"
  drain_state = D_ACTIVE & grant != G_LAND & grant != G_PARK
  & (faulted[drain_stream]
     | (drain_turn = DRAIN_TURN_GROUPS & queue_count > 0)
     | !Backlog(drain_stream))
==>
begin
  if !Backlog(drain_stream) then
    backlog[drain_stream] := false;
  elsif faulted[drain_stream] then
    DropLanded(drain_stream);
  else
    Enqueue(drain_stream);
  endif;
  drain_state := D_IDLE;
  undefine drain_stream;
  undefine drain_turn;
end;

-- merge: a group holds the grant until its closing beat

rule "live beat"
  live_count > 0 & (grant = G_NONE | grant = G_LIVE)
==>
var b: beat_t;
begin
  b := live[0];
  for i: live_t do
    if i + 1 < live_count then
      live[i] := live[i + 1];
    endif;
  endfor;
  live_count := live_count - 1;
  undefine live[live_count];
  Egress(b.stream, b.seq);
  if b.last then
    grant := G_NONE;
  else
    grant := G_LIVE;
  endif;
end;

ruleset l: land_t do
  rule "drain group from landing"
    drain_state = D_ACTIVE & grant = G_NONE
    & !faulted[drain_stream] & TurnLeft()
    & land[l].state = L_FULL & land[l].stream = drain_stream
    & OldestRing(land[l].ring)
  ==>
  begin
    grant := G_LAND;
    grant_land := l;
    grant_popped := 0;
  end;
endruleset;

-- parked groups follow only once no ring record of the stream is left
ruleset p: park_t do
  rule "drain group from parking"
    drain_state = D_ACTIVE & grant = G_NONE
    & !faulted[drain_stream] & TurnLeft()
    & park[p].state = P_CLOSED & park[p].stream = drain_stream
    & OldestParked(p) & !HasRing(drain_stream)
  ==>
  begin
    park[p].state := P_TAKEN;
    grant := G_PARK;
    grant_park := p;
    grant_popped := 0;
  end;
endruleset;

rule "landed beat"
  grant = G_LAND
==>
var l: land_t;
    r: ring_t;
begin
  l := grant_land;
  r := land[l].ring;
  if !land[l].data.valid then
    error "landed record holds data that was never written";
  endif;
  if land[l].data.stream != ring[r].descriptor.stream
     | land[l].data.first != ring[r].descriptor.first
     | land[l].data.beats != ring[r].descriptor.beats then
    error "landed record differs from its descriptor";
  endif;
  Egress(land[l].data.stream, land[l].data.first + grant_popped);
  if grant_popped + 1 = ring[r].descriptor.beats then
    ReleaseRing(r);
    ReleaseLand(l);
    EndDrainGroup();
  else
    grant_popped := grant_popped + 1;
  endif;
end;

rule "parked beat"
  grant = G_PARK
==>
var p: park_t;
begin
  p := grant_park;
  Egress(park[p].stream, park[p].first + grant_popped);
  if grant_popped + 1 = park[p].beats then
    if park[p].spill = S_WRITING then
      park[p].state := P_EMPTY;
    else
      ReleasePark(p);
    endif;
    EndDrainGroup();
  else
    grant_popped := grant_popped + 1;
  endif;
end;

-- The verifier reports a deadlock where no rule is enabled, so this rule
-- keeps the drained end state from counting as one.
rule "drained"
  Drained()
==>
begin
end;

-- ownership

invariant "ring slot held by one write or one list"
  forall r: ring_t do
    (ring[r].state = R_WRITING)
      = ((exists w: write_pos_t do w < write_count & writes[w].ring = r endexists)
         & (exists p: park_t do Writing(p) & park[p].ring = r endexists))
  endforall;

invariant "one write per ring slot and per parking slot"
  forall w: write_pos_t do
    forall v: write_pos_t do
      (w < write_count & v < write_count & w != v)
        -> (writes[w].ring != writes[v].ring & writes[w].park != writes[v].park)
    endforall
  endforall;

invariant "write refers back to its group"
  forall w: write_pos_t do
    w < write_count
      -> (Writing(writes[w].park) & park[writes[w].park].ring = writes[w].ring)
  endforall;

invariant "landing slot holds a linked record of its stream"
  forall l: land_t do
    (land[l].state != L_FREE & !land[l].drop)
      -> (ring[land[l].ring].state = R_LINKED
          & ring[land[l].ring].descriptor.stream = land[l].stream
          & forall k: land_t do
              (k != l & land[k].state != L_FREE & !land[k].drop) -> land[k].ring != land[l].ring
            endforall)
  endforall;

invariant "merge grant owns its slot"
  (forall p: park_t do
     (park[p].state = P_TAKEN) = (grant = G_PARK & grant_park = p)
   endforall)
  & (grant = G_LAND
     -> (land[grant_land].state = L_FULL & land[grant_land].stream = drain_stream
         & drain_state = D_ACTIVE));

-- order

invariant "ring records are older than parked groups"
  forall r: ring_t do
    forall p: park_t do
      (ring[r].state = R_LINKED & Parked(p) & park[p].stream = ring[r].descriptor.stream)
        -> ring[r].descriptor.first < park[p].first
    endforall
  endforall;

invariant "backlog flag covers every held group"
  forall s: stream_t do
    Backlog(s) -> backlog[s]
  endforall;


-- reachability of the cases above

cover "a spill finally failed"
  exists p: park_t do park[p].state != P_FREE & park[p].spill = S_FAILED endexists;

cover "an OKAY was ignored behind a retried write"
  exists p: park_t do
    exists q: park_t do
      Parked(p) & Parked(q) & park[p].stream = park[q].stream
      & park[q].first < park[p].first
      & park[q].spill = S_WRITING & park[q].tries = SPILL_TRIES
      & park[p].spill = S_NONE & park[p].state = P_CLOSED
    endexists
  endexists;

cover "merge emptied a group whose spill is outstanding"
  exists p: park_t do park[p].state = P_EMPTY endexists;

cover "another stream's record landed during a drain"
  drain_state = D_ACTIVE
  & exists l: land_t do land[l].state = L_FULL & land[l].stream != drain_stream endexists;

cover "a read in flight will be dropped"
  exists l: land_t do land[l].state = L_WAIT & land[l].drop endexists;

cover "a drain turn ended with another stream queued"
  drain_state = D_ACTIVE & drain_turn = DRAIN_TURN_GROUPS & queue_count > 0;

cover "a stream faulted while draining"
  drain_state = D_ACTIVE & faulted[drain_stream] & Backlog(drain_stream);

cover "the draining stream needs a landing slot held by another stream"
  drain_state = D_ACTIVE & !FreeLandSlot()
  & (exists l: land_t do land[l].state = L_FULL & land[l].stream != drain_stream endexists)
  & (exists r: ring_t do
       ring[r].state = R_LINKED & ring[r].descriptor.stream = drain_stream & !Fetched(r)
     endexists);
