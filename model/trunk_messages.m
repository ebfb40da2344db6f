-- Trunk messages: two links, three frames, early release and beat credit

const
  LINKS: 2;
  FRAMES: 3;
  DESC_DEPTH: 3;
  TX_FRAMES: 2;
  BUFFER: 6;
  MAX_FRAME: 4;
  MIN_FRAME: 1;
  READY: 3;
  BEAT_TICKS: 2;
  BLOCK: 2;
  BEAT_CREDIT: 1;
  RESYNC: 1;
  STALLS: 0;
  TIME_RANGE: 32;
  SET_RANGE: 8;
  BEAT_RANGE: 16;
  COUNT_RANGE: 4;
  PIPE: 1;
  MOVE: 1;
  GUARD: 3;
  AGREE: 1;
  SILENT: 4;
  ROUNDS: 4;
  FORMED_START: 0;
  FAULTS: 1;
  FAULT_CLASS: 1;
  QUEUE: 10;
  HALF: TIME_RANGE / 2;
  BEAT_HALF: BEAT_RANGE / 2;

type
  link_t: 0..LINKS-1;
  frame_t: 0..FRAMES;
  time_t: 0..TIME_RANGE-1;
  diff_t: -HALF..HALF-1;
  size_t: 0..MAX_FRAME;
  used_t: 0..BUFFER;
  depth_t: 0..DESC_DEPTH;
  queue_t: 0..QUEUE;
  round_t: 0..ROUNDS;
  count_t: 0..COUNT_RANGE-1;
  beats_t: 0..BEAT_RANGE-1;
  extra_t: 0..BEAT_RANGE-1;
  txq_t: 0..TX_FRAMES;

  forward_kind: enum { TimeSet, Sof, Beat, Eof, Marker, BbScs, Sent };
  reverse_kind: enum { Rrdy, BbScr, Join, Freed };

  forward_message: record
    kind: forward_kind;
    due: time_t;
    value: time_t;
    round: round_t;
    frame: frame_t;
    data: frame_t;
    size: size_t;
  end;

  reverse_message: record
    kind: reverse_kind;
    due: time_t;
    value: beats_t;
  end;

  entry_kind: enum { Waiting, Granted, Dropped };

  -- written and read count beats in the deskew buffer; extra is beat credit
  -- owed for frames lost before this one, freed when this one leaves
  descriptor: record
    kind: entry_kind;
    frame: frame_t;
    data: frame_t;
    tx_time: time_t;
    stamp: time_t;
    size: size_t;
    written: size_t;
    read: size_t;
    extra: extra_t;
    done: boolean;
    failed: boolean;
    cut: boolean;
  end;

  receive_state: enum { Idle, TimeSeen, Open };
  fate_t: enum { Unsent, InFlight, Lost, Released, Output, Discarded };

var
  now: time_t;
  phase: time_t;
  faults: 0..FAULTS;
  repeated: array [link_t] of boolean;
  stalls: 0..STALLS;
  base: array [link_t] of time_t;
  latency: array [link_t] of time_t;
  moved: array [link_t] of boolean;
  up: array [link_t] of boolean;

  forward: array [link_t] of array [0..QUEUE-1] of forward_message;
  forward_count: array [link_t] of queue_t;
  reverse: array [link_t] of array [0..QUEUE-1] of reverse_message;
  reverse_count: array [link_t] of queue_t;

  -- far end: distributor
  next_frame: 1..FRAMES+1;
  next_start: 1..FRAMES+1;
  pointer: link_t;
  frame_size: array [1..FRAMES] of size_t;
  joined: array [link_t] of boolean;
  credit: array [link_t] of depth_t;
  owed_count: array [link_t] of depth_t;
  beats_sent: array [link_t] of beats_t;
  beats_freed: array [link_t] of beats_t;

  -- far end: framer
  rounds_sent: round_t;
  sof_sent: boolean;
  queued: array [link_t] of array [0..TX_FRAMES-1] of frame_t;
  queued_count: array [link_t] of txq_t;
  sending: array [link_t] of boolean;
  send_frame: array [link_t] of frame_t;
  beats_left: array [link_t] of size_t;
  beat_timer: array [link_t] of 0..BEAT_TICKS;
  framed_beats: array [link_t] of beats_t;
  sent_count: array [link_t] of count_t;
  rrdy_count: array [link_t] of count_t;

  -- near end receiver
  state: array [link_t] of receive_state;
  set_value: array [link_t] of 0..SET_RANGE-1;
  last_word: array [link_t] of time_t;
  desc: array [link_t] of array [0..DESC_DEPTH-1] of descriptor;
  desc_count: array [link_t] of depth_t;
  used: array [link_t] of used_t;
  received_count: array [link_t] of count_t;
  freed_count: array [link_t] of count_t;
  accounted: array [link_t] of beats_t;
  freed: array [link_t] of beats_t;
  reported: array [link_t] of beats_t;

  -- merge output, one beat a tick
  reader_started: boolean;

  -- skew unit
  sample_round: array [link_t] of round_t;
  sample_latency: array [link_t] of time_t;
  agreed: array [link_t] of boolean;
  measured: array [link_t] of time_t;
  offset: array [link_t] of time_t;
  member: array [link_t] of boolean;

  -- checks
  fate: array [1..FRAMES] of fate_t;

-- time and count arithmetic

function wrap(value: -2*TIME_RANGE..3*TIME_RANGE): time_t;
begin
  return (value + 2 * TIME_RANGE) % TIME_RANGE;
end;

function sdiff(a: time_t; b: time_t): diff_t;
begin
  return ((a - b + TIME_RANGE + HALF) % TIME_RANGE) - HALF;
end;

function bwrap(value: -BEAT_RANGE..2*BEAT_RANGE): beats_t;
begin
  return (value + BEAT_RANGE) % BEAT_RANGE;
end;

function bdiff(a: beats_t; b: beats_t): -BEAT_HALF..BEAT_HALF-1;
begin
  return ((a - b + BEAT_RANGE + BEAT_HALF) % BEAT_RANGE) - BEAT_HALF;
end;

function far_time(): time_t;
begin
  return wrap(now + phase);
end;

function widen(l: link_t; value: 0..SET_RANGE-1; stamp: time_t): time_t;
var estimate: time_t; step: -SET_RANGE..SET_RANGE;
begin
  estimate := wrap(stamp - measured[l]);
  step := ((value - estimate % SET_RANGE + SET_RANGE + SET_RANGE / 2) % SET_RANGE) - SET_RANGE / 2;
  return wrap(estimate + step);
end;

-- queues

procedure send_forward(l: link_t; kind: forward_kind; value: time_t; round: round_t;
                       frame: frame_t; size: size_t);
var due: time_t; n: queue_t;
begin
  n := forward_count[l];
  assert n < QUEUE "forward queue full";
  due := wrap(now + latency[l]);
  if n > 0 & sdiff(due, forward[l][n-1].due) < 0 then
    due := forward[l][n-1].due;
  end;
  forward[l][n].kind := kind;
  forward[l][n].due := due;
  forward[l][n].value := value;
  forward[l][n].round := round;
  forward[l][n].frame := frame;
  forward[l][n].data := frame;
  forward[l][n].size := size;
  if kind != Marker then undefine forward[l][n].round; end;
  if kind != Sof then
    undefine forward[l][n].frame;
    undefine forward[l][n].data;
    undefine forward[l][n].size;
  end;
  if kind != TimeSet & kind != Marker & kind != BbScs & kind != Sent then
    undefine forward[l][n].value;
  end;
  forward_count[l] := n + 1;
end;

procedure pop_forward(l: link_t);
begin
  for i: 0..QUEUE-2 do
    if i + 1 < forward_count[l] then
      forward[l][i] := forward[l][i+1];
    end;
  end;
  forward_count[l] := forward_count[l] - 1;
  undefine forward[l][forward_count[l]];
end;

procedure send_reverse(l: link_t; kind: reverse_kind; value: beats_t);
var due: time_t; n: queue_t;
begin
  n := reverse_count[l];
  assert n < QUEUE "reverse queue full";
  due := wrap(now + latency[l]);
  if n > 0 & sdiff(due, reverse[l][n-1].due) < 0 then
    due := reverse[l][n-1].due;
  end;
  reverse[l][n].kind := kind;
  reverse[l][n].due := due;
  reverse[l][n].value := value;
  if kind != BbScr & kind != Freed then undefine reverse[l][n].value; end;
  reverse_count[l] := n + 1;
end;

procedure pop_reverse(l: link_t);
begin
  for i: 0..QUEUE-2 do
    if i + 1 < reverse_count[l] then
      reverse[l][i] := reverse[l][i+1];
    end;
  end;
  reverse_count[l] := reverse_count[l] - 1;
  undefine reverse[l][reverse_count[l]];
end;

function forward_due(l: link_t): boolean;
begin
  return forward_count[l] > 0 & sdiff(now, forward[l][0].due) >= 0;
end;

function reverse_due(l: link_t): boolean;
begin
  return reverse_count[l] > 0 & sdiff(now, reverse[l][0].due) >= 0;
end;

-- receiver

function held_nothing(l: link_t): boolean;
begin
  return desc_count[l] = 0 & state[l] != Open;
end;

-- The freed count goes back when it has moved a block, and when it has moved at
-- all and the buffer holds nothing, so an idle link ends with exact counts.
procedure report_freed(l: link_t);
begin
  if up[l] & (bdiff(freed[l], reported[l]) >= BLOCK
              | (held_nothing(l) & freed[l] != reported[l])) then
    send_reverse(l, Freed, freed[l]);
    reported[l] := freed[l];
  end;
end;

procedure append_desc(l: link_t; kind: entry_kind; frame: frame_t; data: frame_t;
                      tx_time: time_t; size: size_t; done: boolean);
var n: depth_t;
begin
  n := desc_count[l];
  assert n < DESC_DEPTH "descriptor overflow";
  desc[l][n].kind := kind;
  desc[l][n].frame := frame;
  desc[l][n].data := data;
  desc[l][n].tx_time := tx_time;
  desc[l][n].stamp := now;
  desc[l][n].size := size;
  desc[l][n].written := 0;
  desc[l][n].read := 0;
  desc[l][n].extra := 0;
  desc[l][n].done := done;
  desc[l][n].failed := data != frame;
  desc[l][n].cut := false;
  if kind = Dropped then
    undefine desc[l][n].frame;
    undefine desc[l][n].data;
    undefine desc[l][n].tx_time;
    undefine desc[l][n].failed;
  end;
  desc_count[l] := n + 1;
end;

procedure close_open(l: link_t; truncated: boolean);
var n: depth_t;
begin
  n := desc_count[l] - 1;
  desc[l][n].done := true;
  if truncated & desc[l][n].kind != Dropped then
    desc[l][n].failed := true;
  end;
  -- a word lost inside the frame fails its CRC check
  if desc[l][n].kind != Dropped & desc[l][n].written != desc[l][n].size then
    desc[l][n].failed := true;
  end;
  accounted[l] := bwrap(accounted[l] + desc[l][n].written);
  state[l] := Idle;
  undefine last_word[l];
end;

procedure end_open(l: link_t);
begin
  if state[l] = Open then close_open(l, true); end;
  state[l] := Idle;
  undefine set_value[l];
  undefine last_word[l];
end;

procedure expect_fault();
begin
  if faults = 0 then
    error "message not expected in this state";
  end;
end;

procedure accept_round(r: round_t);
var high: time_t;
begin
  if forall m: link_t do sample_round[m] = r & agreed[m] end then
    for m: link_t do
      measured[m] := sample_latency[m];
    end;
    for m: link_t do
      high := measured[m];
      for k: link_t do
        if sdiff(measured[k], high) > 0 then high := measured[k]; end;
      end;
      offset[m] := wrap(sdiff(high, measured[m]));
      member[m] := true;
      send_reverse(m, Join, 0);
    end;
  end;
end;

procedure receive_marker(l: link_t; value: time_t; r: round_t);
var sample: time_t;
begin
  sample := wrap(now - value);
  if isundefined(sample_latency[l]) then
    agreed[l] := false;
  else
    agreed[l] := sdiff(sample, sample_latency[l]) <= AGREE
                 & sdiff(sample_latency[l], sample) <= AGREE;
  end;
  sample_round[l] := r;
  sample_latency[l] := sample;
  accept_round(r);
end;

procedure deliver_forward(l: link_t);
var m: forward_message; n: depth_t; missing: -BEAT_HALF..BEAT_HALF-1;
begin
  m := forward[l][0];
  pop_forward(l);
  if state[l] = Open then last_word[l] := now; end;
  switch m.kind
  case TimeSet:
    if state[l] != Idle then
      expect_fault();
      end_open(l);
    end;
    state[l] := TimeSeen;
    set_value[l] := m.value % SET_RANGE;
  case Sof:
    if state[l] = Open then
      expect_fault();
      end_open(l);
    end;
    assert member[l] "frame on a link that has not joined";
    -- The transmitter's beat credit must leave room for a maximum frame here.
    if used[l] + MAX_FRAME > BUFFER then
      error "no room for a maximum frame at a SOF";
    end;
    if state[l] = TimeSeen then
      append_desc(l, Waiting, m.frame, m.data, widen(l, set_value[l], now), m.size, false);
    else
      -- SOF without a checked time set: kept only to be freed in turn
      expect_fault();
      append_desc(l, Dropped, 0, 0, 0, m.size, false);
      if fate[m.frame] = InFlight then fate[m.frame] := Discarded; end;
    end;
    undefine set_value[l];
    state[l] := Open;
    last_word[l] := now;
    received_count[l] := (received_count[l] + 1) % COUNT_RANGE;
  case Beat:
    if state[l] = Open then
      n := desc_count[l] - 1;
      desc[l][n].written := desc[l][n].written + 1;
      used[l] := used[l] + 1;
    else
      expect_fault();
      if state[l] = TimeSeen then end_open(l); end;
    end;
  case Eof:
    if state[l] = Open then
      close_open(l, false);
    else
      expect_fault();
      end_open(l);
    end;
  case Marker:
    if state[l] != Idle then
      expect_fault();
      end_open(l);
    end;
    receive_marker(l, m.value, m.round);
  case BbScs:
    if state[l] != Idle then
      expect_fault();
      end_open(l);
    end;
    for i: 1..COUNT_RANGE-1 do
      if i <= (m.value - received_count[l] + COUNT_RANGE) % COUNT_RANGE then
        append_desc(l, Dropped, 0, 0, 0, 0, true);
      end;
    end;
    received_count[l] := m.value;
  case Sent:
    if state[l] != Idle then
      expect_fault();
      end_open(l);
    end;
    -- Beats sent but never written here are freed behind every frame held.
    missing := bdiff(m.value, accounted[l]);
    if RESYNC = 1 & missing > 0 then
      if desc_count[l] > 0 then
        desc[l][desc_count[l]-1].extra := desc[l][desc_count[l]-1].extra + missing;
      else
        freed[l] := bwrap(freed[l] + missing);
      end;
      accounted[l] := m.value;
      report_freed(l);
    end;
  end;
end;

-- far end

procedure deliver_reverse(l: link_t);
var kind: reverse_kind; value: beats_t; recover: 0..COUNT_RANGE;
begin
  kind := reverse[l][0].kind;
  if kind = BbScr | kind = Freed then value := reverse[l][0].value; else value := 0; end;
  pop_reverse(l);
  switch kind
  case Rrdy:
    assert owed_count[l] > 0 "R_RDY with no frame outstanding";
    credit[l] := credit[l] + 1;
    owed_count[l] := owed_count[l] - 1;
    rrdy_count[l] := (rrdy_count[l] + 1) % COUNT_RANGE;
  case BbScr:
    recover := (value % COUNT_RANGE - rrdy_count[l] + COUNT_RANGE) % COUNT_RANGE;
    assert recover <= owed_count[l] "BB_SCr recovers more than is outstanding";
    credit[l] := credit[l] + recover;
    owed_count[l] := owed_count[l] - recover;
    rrdy_count[l] := value % COUNT_RANGE;
  case Join:
    joined[l] := true;
  case Freed:
    assert bdiff(value, beats_freed[l]) >= 0 "freed count moved back";
    beats_freed[l] := value;
  end;
end;

function outstanding(l: link_t): -BEAT_HALF..BEAT_HALF-1;
begin
  return bdiff(beats_sent[l], beats_freed[l]);
end;

function can_take(l: link_t): boolean;
begin
  return joined[l] & up[l] & credit[l] > 0 & queued_count[l] < TX_FRAMES
         & (BEAT_CREDIT = 0 | outstanding(l) + MAX_FRAME <= BUFFER);
end;

function chosen_link(): 0..LINKS;
var pick: 0..LINKS; l: link_t;
begin
  pick := LINKS;
  for i: 0..LINKS-1 do
    l := (pointer + i) % LINKS;
    if pick = LINKS & can_take(l) then pick := l; end;
  end;
  return pick;
end;

function turn_here(l: link_t): boolean;
begin
  return queued_count[l] > 0 & queued[l][0] = next_start & !sending[l];
end;

procedure pop_queued(l: link_t);
begin
  for i: 0..TX_FRAMES-2 do
    if i + 1 < queued_count[l] then queued[l][i] := queued[l][i+1]; end;
  end;
  queued_count[l] := queued_count[l] - 1;
  undefine queued[l][queued_count[l]];
end;

-- merge

function first_waiting(l: link_t): 0..DESC_DEPTH;
var found: 0..DESC_DEPTH;
begin
  found := DESC_DEPTH;
  for i: 0..DESC_DEPTH-1 do
    if found = DESC_DEPTH & i < desc_count[l] & desc[l][i].kind = Waiting then
      found := i;
    end;
  end;
  return found;
end;

-- A partition shows its three oldest descriptors, which is all of them here.
function head_visible(l: link_t): boolean;
var h: 0..DESC_DEPTH;
begin
  h := first_waiting(l);
  return h < DESC_DEPTH & h < 3 & sdiff(now, desc[l][h].stamp) >= PIPE;
end;

function oldest_pending(): frame_t;
var f: frame_t;
begin
  f := 0;
  for i: 1..FRAMES do
    if f = 0 & fate[i] = InFlight then f := i; end;
  end;
  return f;
end;

function formed(): boolean;
begin
  return forall l: link_t do joined[l] end;
end;

function release_ready(l: link_t): boolean;
begin
  return (forall m: link_t do member[m] end)
         & head_visible(l)
         & sdiff(now, wrap(desc[l][first_waiting(l)].stamp + offset[l] + GUARD)) >= 0
         & (forall m: link_t do m = l | !head_visible(m)
              | sdiff(desc[m][first_waiting(m)].tx_time, desc[l][first_waiting(l)].tx_time) > 0 end);
end;

function free_ready(l: link_t): boolean;
begin
  return desc_count[l] > 0 & desc[l][0].done
         & (desc[l][0].kind = Dropped
            | (desc[l][0].kind = Granted & fate[desc[l][0].frame] = Output));
end;

-- The frame on the output: the oldest released one not yet read out
function reading_frame(): frame_t;
var f: frame_t;
begin
  f := 0;
  for i: 1..FRAMES do
    if f = 0 & fate[i] = Released then f := i; end;
  end;
  return f;
end;

function reading_link(f: frame_t): 0..LINKS;
var found: 0..LINKS;
begin
  found := LINKS;
  for l: link_t do
    for i: 0..DESC_DEPTH-1 do
      if i < desc_count[l] & desc[l][i].kind = Granted & desc[l][i].frame = f then found := l; end;
    end;
  end;
  return found;
end;

function reading_index(l: link_t; f: frame_t): 0..DESC_DEPTH-1;
var found: 0..DESC_DEPTH-1;
begin
  found := 0;
  for i: 0..DESC_DEPTH-1 do
    if i < desc_count[l] & desc[l][i].kind = Granted & desc[l][i].frame = f then found := i; end;
  end;
  return found;
end;

function work_left(): boolean;
begin
  return next_frame <= FRAMES
         | (exists f: 1..FRAMES do fate[f] = InFlight | fate[f] = Released end)
         | (exists l: link_t do forward_count[l] > 0 | reverse_count[l] > 0 | desc_count[l] > 0
              | sending[l] | queued_count[l] > 0 | state[l] != Idle | !up[l]
              | beats_freed[l] != freed[l] end);
end;

function in_motion(): boolean;
begin
  return (exists f: 1..FRAMES do fate[f] = Released end)
         | (exists l: link_t do forward_count[l] > 0 | reverse_count[l] > 0
              | desc_count[l] > 0 | sending[l] | queued_count[l] > 0 | state[l] = Open end);
end;

function round_clear(): boolean;
begin
  return forall l: link_t do !sending[l]
           & forall i: 0..QUEUE-1 do i >= forward_count[l] | forward[l][i].kind != Marker end end;
end;

function start_ready(l: link_t): boolean;
begin
  return turn_here(l) & !sof_sent;
end;

-- start

startstate "start"
  now := 0;
  phase := 2;
  faults := 0;
  stalls := 0;
  base[0] := 2;
  base[1] := 3;
  latency[0] := 2;
  latency[1] := 3;
  next_frame := 1;
  next_start := 1;
  pointer := 0;
  sof_sent := false;
  rounds_sent := 0;
  reader_started := false;
  for f: 1..FRAMES do
    fate[f] := Unsent;
    undefine frame_size[f];
  end;
  for l: link_t do
    forward_count[l] := 0;
    reverse_count[l] := 0;
    for i: 0..QUEUE-1 do
      undefine forward[l][i];
      undefine reverse[l][i];
    end;
    up[l] := true;
    moved[l] := false;
    repeated[l] := false;
    credit[l] := DESC_DEPTH;
    owed_count[l] := 0;
    beats_sent[l] := 0;
    beats_freed[l] := 0;
    for i: 0..TX_FRAMES-1 do
      undefine queued[l][i];
    end;
    queued_count[l] := 0;
    sending[l] := false;
    undefine send_frame[l];
    undefine beats_left[l];
    undefine beat_timer[l];
    framed_beats[l] := 0;
    sent_count[l] := 0;
    rrdy_count[l] := 0;
    state[l] := Idle;
    undefine set_value[l];
    undefine last_word[l];
    for i: 0..DESC_DEPTH-1 do
      undefine desc[l][i];
    end;
    desc_count[l] := 0;
    used[l] := 0;
    received_count[l] := 0;
    freed_count[l] := 0;
    accounted[l] := 0;
    freed[l] := 0;
    reported[l] := 0;
    if FORMED_START = 1 then
      -- Formation as the clean run reaches it: both links measured in one round.
      joined[l] := true;
      sample_round[l] := ROUNDS;
      sample_latency[l] := wrap(latency[l] - phase);
      agreed[l] := true;
      measured[l] := wrap(latency[l] - phase);
      member[l] := true;
    else
      joined[l] := false;
      sample_round[l] := 0;
      undefine sample_latency[l];
      agreed[l] := false;
      undefine measured[l];
      member[l] := false;
    end;
  end;
  if FORMED_START = 1 then
    rounds_sent := ROUNDS;
    offset[0] := 1;
    offset[1] := 0;
  else
    for l: link_t do undefine offset[l]; end;
  end;
end;

-- time, and the merge output reading one beat a tick

ruleset stall: boolean do
rule "tick"
  in_motion() & (stall -> stalls < STALLS)
  & !(exists l: link_t do forward_due(l) | reverse_due(l)
       | (sending[l] & beat_timer[l] = 0)
       | (state[l] = Open & sdiff(now, last_word[l]) >= SILENT)
       | release_ready(l) | free_ready(l) | start_ready(l)
       | (turn_here(l) & !up[l]) end)
==>
var f: frame_t; l: 0..LINKS; i: 0..DESC_DEPTH-1; ready: boolean;
begin
  -- The switch core may hold the output, which stops the read.
  f := reading_frame();
  if stall then
    stalls := stalls + 1;
  elsif f != 0 then
    l := reading_link(f);
    assert l < LINKS "released frame not held";
    i := reading_index(l, f);
    ready := desc[l][i].done | desc[l][i].written >= READY;
    -- A granted frame is read from the tick after it is ready. The last beat
    -- written waits for the EOF, which brings its code and CRC result.
    if !reader_started then
      reader_started := ready;
    elsif desc[l][i].read + 1 < desc[l][i].written
          | (desc[l][i].done & desc[l][i].read < desc[l][i].written) then
      assert i = 0 "read behind an older frame of its link";
      desc[l][i].read := desc[l][i].read + 1;
      used[l] := used[l] - 1;
      freed[l] := bwrap(freed[l] + 1);
      report_freed(l);
    elsif !desc[l][i].done & !desc[l][i].cut then
      put "frame "; put f; put " read overtakes its written beats at beat "; put desc[l][i].read; put "\n";
      error "early release";
    end;
    if desc[l][i].done & desc[l][i].read = desc[l][i].written then
      if !desc[l][i].failed & desc[l][i].written != desc[l][i].size then
        error "short frame without error";
      end;
      fate[f] := Output;
      reader_started := false;
    end;
  end;

  now := wrap(now + 1);
  sof_sent := false;
  for m: link_t do
    if sending[m] & beat_timer[m] > 0 then
      beat_timer[m] := beat_timer[m] - 1;
    end;
  end;
end;
end;

-- The PCS moves a latency only by the IDLEs that it adds or drops between frames.
ruleset l: link_t; rise: boolean do
rule "latency moves"
  formed() & !moved[l] & !sending[l]
==>
begin
  moved[l] := true;
  latency[l] := rise ? base[l] + MOVE : base[l] - MOVE;
end;
end;

-- far end: markers, dispatch, start chain, words of a frame

rule "marker round"
  rounds_sent < ROUNDS & !formed() & round_clear()
==>
begin
  rounds_sent := rounds_sent + 1;
  for l: link_t do
    send_forward(l, Marker, far_time(), rounds_sent, 0, 0);
  end;
end;

ruleset late: link_t do
rule "stale marker round"
  FAULT_CLASS = 7 & rounds_sent < ROUNDS & !formed() & faults < FAULTS & round_clear()
==>
begin
  faults := faults + 1;
  rounds_sent := rounds_sent + 1;
  for l: link_t do
    if l = late then
      send_forward(l, Marker, wrap(far_time() - 2), rounds_sent, 0, 0);
    else
      send_forward(l, Marker, far_time(), rounds_sent, 0, 0);
    end;
  end;
end;
end;

ruleset big: boolean do
rule "dispatch"
  next_frame <= FRAMES & chosen_link() < LINKS
==>
var l: link_t; size: size_t;
begin
  l := chosen_link();
  size := big ? MAX_FRAME : MIN_FRAME;
  frame_size[next_frame] := size;
  queued[l][queued_count[l]] := next_frame;
  queued_count[l] := queued_count[l] + 1;
  assert queued_count[l] <= TX_FRAMES "transmit buffer overflow";
  fate[next_frame] := InFlight;
  credit[l] := credit[l] - 1;
  owed_count[l] := owed_count[l] + 1;
  beats_sent[l] := bwrap(beats_sent[l] + size);
  pointer := (l + 1) % LINKS;
  next_frame := next_frame + 1;
end;
end;

ruleset l: link_t do

-- TIME words leave in dispatch order: a link starts its oldest frame only at
-- that frame's turn, after the TIME of the frame dispatched before it.
rule "start frame"
  start_ready(l) & up[l]
==>
var f: frame_t;
begin
  f := queued[l][0];
  pop_queued(l);
  send_forward(l, TimeSet, far_time(), 0, 0, 0);
  send_forward(l, Sof, 0, 0, f, frame_size[f]);
  sending[l] := true;
  send_frame[l] := f;
  beats_left[l] := frame_size[f];
  beat_timer[l] := BEAT_TICKS;
  sent_count[l] := (sent_count[l] + 1) % COUNT_RANGE;
  sof_sent := true;
  next_start := next_start + 1;
end;

rule "drop frame at its turn"
  turn_here(l) & !up[l]
==>
var f: frame_t;
begin
  f := queued[l][0];
  pop_queued(l);
  if fate[f] = InFlight then fate[f] := Lost; end;
  next_start := next_start + 1;
end;

rule "send word"
  sending[l] & beat_timer[l] = 0
==>
begin
  if beats_left[l] > 0 then
    send_forward(l, Beat, 0, 0, 0, 0);
    beats_left[l] := beats_left[l] - 1;
    beat_timer[l] := BEAT_TICKS;
  else
    send_forward(l, Eof, 0, 0, 0, 0);
    send_forward(l, BbScs, sent_count[l], 0, 0, 0);
    framed_beats[l] := bwrap(framed_beats[l] + frame_size[send_frame[l]]);
    send_forward(l, Sent, framed_beats[l], 0, 0, 0);
    sending[l] := false;
    undefine send_frame[l];
    undefine beats_left[l];
    undefine beat_timer[l];
  end;
end;

-- links

rule "deliver forward"
  forward_due(l)
==>
begin
  deliver_forward(l);
end;

rule "deliver reverse"
  reverse_due(l)
==>
begin
  deliver_reverse(l);
end;

rule "drop forward"
  forward_due(l) & faults < FAULTS
  & ((FAULT_CLASS = 1 & (forward[l][0].kind = TimeSet | forward[l][0].kind = Sof
                         | forward[l][0].kind = Beat | forward[l][0].kind = Eof))
     | (FAULT_CLASS = 4 & (forward[l][0].kind = BbScs | forward[l][0].kind = Sent))
     | (FAULT_CLASS = 8 & forward[l][0].kind = Marker))
==>
begin
  faults := faults + 1;
  if forward[l][0].kind = Sof & fate[forward[l][0].frame] = InFlight then
    fate[forward[l][0].frame] := Lost;
  end;
  if forward[l][0].kind = TimeSet & forward_count[l] > 1 & forward[l][1].kind = Sof then
    fate[forward[l][1].frame] := Discarded;
  end;
  -- A frame that loses a word arrives short, and its read may wait.
  if (forward[l][0].kind = Beat | forward[l][0].kind = Eof) & state[l] = Open then
    desc[l][desc_count[l]-1].cut := true;
  end;
  pop_forward(l);
end;

rule "corrupt frame"
  FAULT_CLASS = 3 & forward_due(l) & faults < FAULTS & forward[l][0].kind = Sof
==>
begin
  faults := faults + 1;
  forward[l][0].data := 0;
end;

rule "drop reverse"
  reverse_due(l) & faults < FAULTS
  & ((FAULT_CLASS = 2 & (reverse[l][0].kind = Rrdy | reverse[l][0].kind = BbScr))
     | (FAULT_CLASS = 5 & reverse[l][0].kind = Freed)
     | (FAULT_CLASS = 8 & reverse[l][0].kind = Join))
==>
begin
  faults := faults + 1;
  pop_reverse(l);
end;

-- The freed count is also repeated on an idle link, so a lost last word is
-- made good. Only the run that loses one needs the repeat.
rule "repeat freed count"
  FAULT_CLASS = 5 & faults > 0 & !repeated[l] & up[l] & held_nothing(l) & reverse_count[l] = 0
==>
begin
  repeated[l] := true;
  send_reverse(l, Freed, freed[l]);
  reported[l] := freed[l];
end;

-- The link goes down in the middle of a frame that the near end has already
-- released: every word on the line is lost, and the far end drops its queued
-- frames at their turns.
rule "link lost"
  FAULT_CLASS = 6 & faults < FAULTS & up[l] & sending[l] & state[l] = Open
  & desc[l][desc_count[l]-1].kind != Dropped
  & desc[l][desc_count[l]-1].frame = send_frame[l]
  & desc[l][desc_count[l]-1].written >= READY
==>
begin
  faults := faults + 1;
  up[l] := false;
  desc[l][desc_count[l]-1].cut := true;
  sending[l] := false;
  undefine send_frame[l];
  undefine beats_left[l];
  undefine beat_timer[l];
  while forward_count[l] > 0 do
    if forward[l][0].kind = Sof & fate[forward[l][0].frame] = InFlight then
      fate[forward[l][0].frame] := Lost;
    end;
    pop_forward(l);
  end;
  while reverse_count[l] > 0 do pop_reverse(l); end;
end;

-- LR is answered only with an empty receive buffer, so both ends' counts
-- start again from zero when the link comes up.
rule "link comes up"
  FAULT_CLASS = 6 & !up[l] & held_nothing(l) & queued_count[l] = 0 & !sending[l]
  & forward_count[l] = 0 & reverse_count[l] = 0
==>
begin
  up[l] := true;
  credit[l] := DESC_DEPTH;
  owed_count[l] := 0;
  beats_sent[l] := 0;
  beats_freed[l] := 0;
  framed_beats[l] := 0;
  sent_count[l] := 0;
  rrdy_count[l] := 0;
  received_count[l] := 0;
  freed_count[l] := 0;
  accounted[l] := 0;
  freed[l] := 0;
  reported[l] := 0;
end;

-- near end: truncation, release, free

rule "truncate"
  state[l] = Open & sdiff(now, last_word[l]) >= SILENT
==>
begin
  close_open(l, true);
end;

rule "release"
  release_ready(l)
==>
var h: 0..DESC_DEPTH; f: frame_t;
begin
  h := first_waiting(l);
  f := desc[l][h].frame;
  if f != oldest_pending() then
    put "released frame "; put f; put " while frame "; put oldest_pending(); put " is pending\n";
    error "order";
  end;
  if !desc[l][h].failed & desc[l][h].data != f then
    error "data";
  end;
  desc[l][h].kind := Granted;
  fate[f] := Released;
end;

rule "free"
  free_ready(l)
==>
var gone: size_t; extra: extra_t;
begin
  gone := desc[l][0].kind = Dropped ? desc[l][0].written : 0;
  extra := desc[l][0].extra;
  used[l] := used[l] - gone;
  for i: 0..DESC_DEPTH-2 do
    if i + 1 < desc_count[l] then desc[l][i] := desc[l][i+1]; end;
  end;
  desc_count[l] := desc_count[l] - 1;
  undefine desc[l][desc_count[l]];
  freed[l] := bwrap(freed[l] + gone + extra);
  if up[l] then
    send_reverse(l, Rrdy, 0);
    freed_count[l] := (freed_count[l] + 1) % COUNT_RANGE;
    if desc_count[l] = 0 then
      send_reverse(l, BbScr, freed_count[l]);
    end;
  end;
  report_freed(l);
end;
end;

rule "finished"
  !work_left()
==>
begin
end;

-- properties

invariant "buffers"
  forall l: link_t do
    used[l] <= BUFFER & desc_count[l] <= DESC_DEPTH & queued_count[l] <= TX_FRAMES
    & credit[l] + owed_count[l] = DESC_DEPTH
    & outstanding(l) <= BUFFER
  end;

invariant "no loss without a fault"
  faults = 0 -> forall f: 1..FRAMES do fate[f] != Lost & fate[f] != Discarded end;

invariant "credit returns"
  !work_left() -> forall l: link_t do
    credit[l] = DESC_DEPTH & owed_count[l] = 0 & beats_freed[l] = beats_sent[l]
  end;
