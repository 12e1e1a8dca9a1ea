-- Merge pipeline, one rule firing per core_clk edge
--
-- Two streams, sequence numbers modulo 4, and one-beat groups. Every edge the
-- environment may offer a live beat at I1 (with or without a gap ahead of
-- it), return an egress credit, present a drain head, and fault, start or
-- stop a drain. The expected value of every beat that passes the loop is
-- checked against the previous beat of its stream, and so is the order.
-- Left out: multi-beat groups and the group grant (the message model covers
-- them), unsynchronised streams after reset, discard, and the egress credit
-- counter, which is reduced to a credit that is present or not at each edge.
-- M3 and E0 only hold beats in order after the loop, so they are modelled by
-- their valid bits.

const
  STREAMS: 2;
  SEQ_MOD: 4;
  PENDING: 3;
  FLUSH_EDGES: 8;

type
  stream_t: scalarset(STREAMS);
  value_t: 0..SEQ_MOD-1;
  pending_t: 0..PENDING-1;

  beat_t: record
    valid: boolean;
    stream: stream_t;
    seq: value_t;
    gap: boolean;
    value: value_t;
    hit: array[pending_t] of boolean;
  end;

  update_t: record
    valid: boolean;
    stream: stream_t;
    value: value_t;
  end;

  mode_t: enum { LIVE, HELD };
  drain_state_t: enum { D_IDLE, D_WAIT, D_ACTIVE };
  command_t: enum { C_NONE, C_FAULT, C_START, C_STOP_LIVE, C_STOP_TURN };

  -- in M1 and M2, value is the order-map value of the beat's stream;
  -- pending[0] is the registered write-back, pending[1..2] its delayed copies
  pipe_t: record
    i1: beat_t;
    m1: beat_t;
    m2: beat_t;
    m3_valid: boolean;
    e0_valid: boolean;
    order_map: array[stream_t] of value_t;
    pending: array[pending_t] of update_t;
    drain_state: drain_state_t;
    drain_stream: stream_t;
    drain_register: value_t;
    mode: array[stream_t] of mode_t;
    source_seq: array[stream_t] of value_t;
    reference: array[stream_t] of value_t;
  end;

var
  pipe: pipe_t;

function Next(v: value_t): value_t;
begin
  return (v + 1) % SEQ_MOD;
end;

function Matches(u: update_t; s: stream_t): boolean;
begin
  return u.valid & u.stream = s;
end;

-- four-input loop mux, newest update first
function LoopValue(var p: pipe_t; b: beat_t): value_t;
begin
  for i: pending_t do
    if b.hit[i] then
      return p.pending[i].value;
    endif;
  endfor;
  return b.value;
end;

-- a beat held in M1 takes the newest write-back of its stream
function Snoop(var p: pipe_t; b: beat_t): value_t;
begin
  for i: pending_t do
    if Matches(p.pending[i], b.stream) then
      return p.pending[i].value;
    endif;
  endfor;
  return b.value;
end;

function LiveBeatOf(var p: pipe_t; s: stream_t): boolean;
begin
  return (p.i1.valid & p.i1.stream = s)
    | (p.m1.valid & p.m1.stream = s)
    | (p.m2.valid & p.m2.stream = s);
end;

function Empty(var p: pipe_t): boolean;
begin
  return !p.i1.valid & !p.m1.valid & !p.m2.valid & !p.m3_valid & !p.e0_valid
    & p.drain_state = D_IDLE;
end;

procedure Invalidate(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure InvalidateUpdate(var u: update_t);
begin
  undefine u;
  u.valid := false;
end;

-- checks at the loop: right expected value and per-stream order
procedure Check(var p: pipe_t; s: stream_t; seq: value_t; gap: boolean; expected: value_t);
var want: value_t;
begin
  if expected != p.reference[s] then
    error "beat compared with the wrong expected value";
  endif;
  want := p.reference[s];
  if gap then
    want := Next(want);
  endif;
  if seq != want then
    error "beat passed the loop out of order";
  endif;
  p.reference[s] := Next(seq);
end;

-- one core_clk edge
procedure Edge(var p: pipe_t;
               offer: boolean; offer_stream: stream_t; offer_gap: boolean;
               credit: boolean; drain_first: boolean;
               head: boolean; head_gap: boolean;
               command: command_t; command_stream: stream_t);
var
  m3_moves: boolean;
  m3_free: boolean;
  live_go: boolean;
  drain_go: boolean;
  stop_go: boolean;
  m1_moves: boolean;
  i1_moves: boolean;
  read_for_drain: boolean;
  write_back: update_t;
  seq: value_t;
  next_i1: beat_t;
  next_m1: beat_t;
  next_m2: beat_t;
begin
  -- egress and M3
  m3_moves := p.m3_valid & (!p.e0_valid | credit);
  m3_free := !p.m3_valid | m3_moves;

  -- loop arbitration: a drain stop, a drain beat or the live beat
  stop_go := command = C_STOP_LIVE | command = C_STOP_TURN;
  drain_go := !stop_go & head & m3_free & (drain_first | !p.m2.valid);
  live_go := !stop_go & !drain_go & p.m2.valid & m3_free;

  InvalidateUpdate(write_back);

  if live_go then
    Check(p, p.m2.stream, p.m2.seq, p.m2.gap, LoopValue(p, p.m2));
    write_back.valid := true;
    write_back.stream := p.m2.stream;
    write_back.value := Next(p.m2.seq);
  endif;

  if drain_go then
    seq := p.source_seq[p.drain_stream];
    if head_gap then
      seq := Next(seq);
    endif;
    p.source_seq[p.drain_stream] := Next(seq);
    Check(p, p.drain_stream, seq, head_gap, p.drain_register);
    p.drain_register := Next(seq);
  endif;

  if stop_go then
    if p.drain_register != p.reference[p.drain_stream] then
      error "drain register written back with the wrong value";
    endif;
    write_back.valid := true;
    write_back.stream := p.drain_stream;
    write_back.value := p.drain_register;
    if command = C_STOP_LIVE then
      p.mode[p.drain_stream] := LIVE;
    endif;
    p.drain_state := D_IDLE;
    undefine p.drain_stream;
    undefine p.drain_register;
  endif;

  -- The drain register is read from the map at an edge where I1 waits, once
  -- no live beat of the stream is in I1 to M2 and its last write-back is not
  -- being written at this edge, because a same-edge read returns old data.
  read_for_drain := p.drain_state = D_WAIT
    & !LiveBeatOf(p, p.drain_stream)
    & !Matches(p.pending[0], p.drain_stream);

  -- M2: take M1, or hold and resolve the loop value
  m1_moves := p.m1.valid & (!p.m2.valid | live_go);
  if m1_moves then
    next_m2 := p.m1;
    next_m2.hit[0] := Matches(write_back, p.m1.stream);
    next_m2.hit[1] := Matches(p.pending[0], p.m1.stream);
    next_m2.hit[2] := Matches(p.pending[1], p.m1.stream);
  elsif p.m2.valid & !live_go then
    next_m2 := p.m2;
    next_m2.value := LoopValue(p, p.m2);
    next_m2.hit[0] := Matches(write_back, p.m2.stream);
    next_m2.hit[1] := false;
    next_m2.hit[2] := false;
  else
    Invalidate(next_m2);
  endif;

  -- M1: take I1 with the order-map read, or hold and snoop
  i1_moves := p.i1.valid & (!p.m1.valid | m1_moves) & !read_for_drain;
  if i1_moves then
    next_m1 := p.i1;
    next_m1.value := p.order_map[p.i1.stream];
  elsif p.m1.valid & !m1_moves then
    next_m1 := p.m1;
    next_m1.value := Snoop(p, p.m1);
  else
    Invalidate(next_m1);
  endif;

  -- I1: a new live beat when it moves on or is empty
  if !p.i1.valid | i1_moves then
    Invalidate(next_i1);
    if offer then
      next_i1.valid := true;
      next_i1.stream := offer_stream;
      next_i1.seq := p.source_seq[offer_stream];
      if offer_gap then
        next_i1.seq := Next(next_i1.seq);
      endif;
      next_i1.gap := offer_gap;
      p.source_seq[offer_stream] := Next(next_i1.seq);
    endif;
  else
    next_i1 := p.i1;
  endif;

  -- order-map read for the drain, then the write from the write-back
  if read_for_drain then
    p.drain_register := p.order_map[p.drain_stream];
    p.drain_state := D_ACTIVE;
  endif;
  if p.pending[0].valid then
    p.order_map[p.pending[0].stream] := p.pending[0].value;
  endif;
  p.pending[2] := p.pending[1];
  p.pending[1] := p.pending[0];
  p.pending[0] := write_back;

  -- fault and drain start
  if command = C_FAULT then
    p.mode[command_stream] := HELD;
  endif;
  if command = C_START then
    p.drain_state := D_WAIT;
    p.drain_stream := command_stream;
  endif;

  p.e0_valid := m3_moves | (p.e0_valid & !credit);
  p.m3_valid := live_go | drain_go | (p.m3_valid & !m3_moves);
  p.m2 := next_m2;
  p.m1 := next_m1;
  p.i1 := next_i1;
end;

-- Deadlock check: with a credit at every edge, no new beat, no drain head
-- and the drain stopped at its first chance, the pipeline must empty.
function Flushes(var p: pipe_t): boolean;
var
  q: pipe_t;
  unused: stream_t;
begin
  q := p;
  for s: stream_t do
    unused := s;
  endfor;
  for i: 1..FLUSH_EDGES do
    if Empty(q) then
      return true;
    endif;
    if q.drain_state = D_ACTIVE then
      Edge(q, false, unused, false, true, false, false, false,
           C_STOP_TURN, q.drain_stream);
    else
      Edge(q, false, unused, false, true, false, false, false,
           C_NONE, unused);
    endif;
  endfor;
  return Empty(q);
end;

startstate "after the map sweep"
begin
  undefine pipe;
  Invalidate(pipe.i1);
  Invalidate(pipe.m1);
  Invalidate(pipe.m2);
  pipe.m3_valid := false;
  pipe.e0_valid := false;
  for s: stream_t do
    pipe.order_map[s] := 0;
    pipe.mode[s] := LIVE;
    pipe.source_seq[s] := 0;
    pipe.reference[s] := 0;
  endfor;
  for i: pending_t do
    InvalidateUpdate(pipe.pending[i]);
  endfor;
  pipe.drain_state := D_IDLE;
end;

ruleset offer: boolean; offer_stream: stream_t; offer_gap: boolean;
        credit: boolean; drain_first: boolean;
        head: boolean; head_gap: boolean;
        command: command_t; command_stream: stream_t do
-- the guard lets each distinct input combination through once
rule "core_clk edge"
  (offer | (!offer_gap & offer_stream = command_stream))
  & (offer -> pipe.mode[offer_stream] = LIVE)
  & (head -> pipe.drain_state = D_ACTIVE)
  & (head | !head_gap)
  & (drain_first -> (head & pipe.m2.valid))
  & ((command = C_NONE & offer) -> offer_stream = command_stream)
  & (command = C_FAULT -> pipe.mode[command_stream] = LIVE)
  & (command = C_START
     -> (pipe.drain_state = D_IDLE & pipe.mode[command_stream] = HELD))
  & ((command = C_STOP_LIVE | command = C_STOP_TURN)
     -> (pipe.drain_state = D_ACTIVE & pipe.drain_stream = command_stream & !head))
==>
begin
  Edge(pipe, offer, offer_stream, offer_gap, credit, drain_first,
       head, head_gap, command, command_stream);
end;
endruleset;

invariant "pipeline empties when fed credits alone"
  Flushes(pipe);

cover "a beat misses the update three ahead of it"
  pipe.m2.valid & pipe.m2.hit[2];

cover "drain waits for a live beat of its stream"
  pipe.drain_state = D_WAIT & LiveBeatOf(pipe, pipe.drain_stream);
