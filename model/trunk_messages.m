-- Trunk messages: two links, three frames

const
  LINKS: 2;
  FRAMES: 3;
  DESC_DEPTH: 2;
  BUFFER: 8;
  MAX_FRAME: 5;
  MIN_FRAME: 1;
  TIME_RANGE: 16;
  SET_RANGE: 8;
  PIPE: 1;
  MOVE: 1;
  GUARD: 3;
  AGREE: 1;
  FRAME_TICKS: 3;
  TRUNCATE: 5;
  HOLD: 6;
  ROUNDS: 4;
  FAULTS: 1;
  FAULT_CLASS: 1;
  COUNT_RANGE: 4;
  QUEUE: 8;
  HALF: TIME_RANGE / 2;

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

  forward_kind: enum { TimeSet, Sof, Eof, Marker, BbScs };
  reverse_kind: enum { Rrdy, BbScr, Join };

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
    value: count_t;
  end;

  entry_kind: enum { Waiting, Granted, Dropped };

  descriptor: record
    kind: entry_kind;
    frame: frame_t;
    data: frame_t;
    tx_time: time_t;
    stamp: time_t;
    size: size_t;
    done: boolean;
    failed: boolean;
  end;

  receive_state: enum { Idle, TimeSeen, Open };
  fate_t: enum { Unsent, InFlight, Lost, Released, Discarded };

var
  now: time_t;
  phase: time_t;
  faults: 0..FAULTS;
  base: array [link_t] of time_t;
  latency: array [link_t] of time_t;
  moved: array [link_t] of boolean;

  forward: array [link_t] of array [0..QUEUE-1] of forward_message;
  forward_count: array [link_t] of queue_t;
  reverse: array [link_t] of array [0..QUEUE-1] of reverse_message;
  reverse_count: array [link_t] of queue_t;

  -- far end transmitter
  next_frame: 1..FRAMES+1;
  pointer: link_t;
  sof_sent: boolean;
  rounds_sent: round_t;
  joined: array [link_t] of boolean;
  credit: array [link_t] of depth_t;
  owed: array [link_t] of array [0..DESC_DEPTH-1] of size_t;
  owed_count: array [link_t] of depth_t;
  ticks_to_eof: array [link_t] of 0..FRAME_TICKS;
  sending: array [link_t] of boolean;
  sent_count: array [link_t] of count_t;
  rrdy_count: array [link_t] of count_t;

  -- near end receiver
  state: array [link_t] of receive_state;
  set_value: array [link_t] of 0..SET_RANGE-1;
  open_stamp: array [link_t] of time_t;
  desc: array [link_t] of array [0..DESC_DEPTH-1] of descriptor;
  desc_count: array [link_t] of depth_t;
  used: array [link_t] of used_t;
  received_count: array [link_t] of count_t;
  freed_count: array [link_t] of count_t;

  -- skew unit
  sample_round: array [link_t] of round_t;
  sample_latency: array [link_t] of time_t;
  agreed: array [link_t] of boolean;
  measured: array [link_t] of time_t;
  offset: array [link_t] of time_t;
  member: array [link_t] of boolean;

  -- checks
  fate: array [1..FRAMES] of fate_t;

-- time arithmetic

function wrap(value: -2*TIME_RANGE..3*TIME_RANGE): time_t;
begin
  return (value + 2 * TIME_RANGE) % TIME_RANGE;
end;

function sdiff(a: time_t; b: time_t): diff_t;
begin
  return ((a - b + TIME_RANGE + HALF) % TIME_RANGE) - HALF;
end;

function far_time(): time_t;
begin
  return wrap(now + phase);
end;

-- A time set holds only the low bits of the transmit time. We widen it around
-- the far-end time estimated from the stamp less the measured latency, because
-- the local stamp alone carries the arbitrary phase between the two time bases.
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
  if kind != TimeSet & kind != Marker & kind != BbScs then undefine forward[l][n].value; end;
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

procedure send_reverse(l: link_t; kind: reverse_kind; value: count_t);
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
  if kind != BbScr then undefine reverse[l][n].value; end;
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

procedure append_desc(l: link_t; kind: entry_kind; frame: frame_t; data: frame_t;
                      tx_time: time_t; size: size_t; done: boolean; failed: boolean);
var n: depth_t;
begin
  n := desc_count[l];
  assert n < DESC_DEPTH "descriptor overflow";
  assert used[l] + size <= BUFFER "deskew buffer overflow";
  desc[l][n].kind := kind;
  desc[l][n].frame := frame;
  desc[l][n].data := data;
  desc[l][n].tx_time := tx_time;
  desc[l][n].stamp := now;
  desc[l][n].size := size;
  desc[l][n].done := done;
  desc[l][n].failed := failed;
  if kind = Dropped then
    undefine desc[l][n].frame;
    undefine desc[l][n].data;
    undefine desc[l][n].tx_time;
    undefine desc[l][n].failed;
  end;
  used[l] := used[l] + size;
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
  state[l] := Idle;
  undefine open_stamp[l];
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
var m: forward_message;
begin
  m := forward[l][0];
  pop_forward(l);
  switch m.kind
  case TimeSet:
    if state[l] = Open then
      expect_fault();
      close_open(l, true);
    elsif state[l] = TimeSeen then
      expect_fault();
    end;
    state[l] := TimeSeen;
    set_value[l] := m.value % SET_RANGE;
  case Sof:
    if state[l] = Open then
      expect_fault();
      close_open(l, true);
    end;
    assert member[l] "frame on a link that has not joined";
    if state[l] = TimeSeen then
      append_desc(l, Waiting, m.frame, m.data, widen(l, set_value[l], now), m.size,
                  false, m.data != m.frame);
    else
      -- SOF without a checked time set: the frame cannot be ordered, so it is
      -- kept only to be freed in turn and its R_RDY returned.
      expect_fault();
      append_desc(l, Dropped, 0, 0, 0, m.size, false, false);
      if fate[m.frame] = InFlight then fate[m.frame] := Discarded; end;
    end;
    undefine set_value[l];
    state[l] := Open;
    open_stamp[l] := now;
    received_count[l] := (received_count[l] + 1) % COUNT_RANGE;
  case Eof:
    if state[l] = Open then
      close_open(l, false);
    else
      expect_fault();
      state[l] := Idle;
      undefine set_value[l];
    end;
  case Marker:
    if state[l] != Idle then
      expect_fault();
      if state[l] = Open then close_open(l, true); end;
      state[l] := Idle;
      undefine set_value[l];
    end;
    receive_marker(l, m.value, m.round);
  case BbScs:
    if state[l] != Idle then
      expect_fault();
      if state[l] = Open then close_open(l, true); end;
      state[l] := Idle;
      undefine set_value[l];
    end;
    -- Frames lost since the last BB_SCs are freed behind every frame already
    -- held, so the transmitter's count of bytes never runs below the buffer's.
    for i: 1..COUNT_RANGE-1 do
      if i <= (m.value - received_count[l] + COUNT_RANGE) % COUNT_RANGE then
        append_desc(l, Dropped, 0, 0, 0, 0, true, false);
      end;
    end;
    received_count[l] := m.value;
  end;
end;

-- far end

procedure deliver_reverse(l: link_t);
var kind: reverse_kind; value: count_t;
begin
  kind := reverse[l][0].kind;
  if kind = BbScr then value := reverse[l][0].value; else value := 0; end;
  pop_reverse(l);
  switch kind
  case Rrdy:
    assert owed_count[l] > 0 "R_RDY with no frame outstanding";
    credit[l] := credit[l] + 1;
    for i: 0..DESC_DEPTH-2 do
      if i + 1 < owed_count[l] then owed[l][i] := owed[l][i+1]; end;
    end;
    owed_count[l] := owed_count[l] - 1;
    undefine owed[l][owed_count[l]];
    rrdy_count[l] := (rrdy_count[l] + 1) % COUNT_RANGE;
  case BbScr:
    for i: 1..COUNT_RANGE-1 do
      if i <= (value - rrdy_count[l] + COUNT_RANGE) % COUNT_RANGE then
        assert owed_count[l] > 0 "BB_SCr recovers more than is outstanding";
        credit[l] := credit[l] + 1;
        for k: 0..DESC_DEPTH-2 do
          if k + 1 < owed_count[l] then owed[l][k] := owed[l][k+1]; end;
        end;
        owed_count[l] := owed_count[l] - 1;
        undefine owed[l][owed_count[l]];
      end;
    end;
    rrdy_count[l] := value;
  case Join:
    joined[l] := true;
  end;
end;

function owed_bytes(l: link_t): 0..DESC_DEPTH*MAX_FRAME;
var total: 0..DESC_DEPTH*MAX_FRAME;
begin
  total := 0;
  for i: 0..DESC_DEPTH-1 do
    if i < owed_count[l] then total := total + owed[l][i]; end;
  end;
  return total;
end;

function can_take(l: link_t): boolean;
begin
  return joined[l] & credit[l] > 0 & !sending[l]
         & owed_bytes(l) + MAX_FRAME <= BUFFER;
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

function head_visible(l: link_t): boolean;
var h: 0..DESC_DEPTH;
begin
  h := first_waiting(l);
  return h < DESC_DEPTH & sdiff(now, desc[l][h].stamp) >= PIPE;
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

function hold_due(): boolean;
begin
  return exists l: link_t do exists i: 0..DESC_DEPTH-1 do
    i < desc_count[l] & desc[l][i].kind = Waiting & sdiff(now, desc[l][i].stamp) >= HOLD
  end end;
end;

function work_left(): boolean;
begin
  return next_frame <= FRAMES
         | (exists f: 1..FRAMES do fate[f] = InFlight end)
         | (exists l: link_t do forward_count[l] > 0 | reverse_count[l] > 0 | desc_count[l] > 0
              | sending[l] | state[l] != Idle end);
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
  return desc_count[l] > 0 & desc[l][0].kind != Waiting & desc[l][0].done;
end;

function in_motion(): boolean;
begin
  return exists l: link_t do forward_count[l] > 0 | reverse_count[l] > 0
           | desc_count[l] > 0 | sending[l] | state[l] = Open end;
end;

-- Rounds are 100 us apart, far more than the trunk's skew, so a round starts
-- only when the last one has arrived on every link.
function round_clear(): boolean;
begin
  return forall l: link_t do !sending[l]
           & forall i: 0..QUEUE-1 do i >= forward_count[l] | forward[l][i].kind != Marker end end;
end;

function formed(): boolean;
begin
  return forall l: link_t do joined[l] end;
end;

-- start

startstate "start"
  now := 0;
  phase := 2;
  faults := 0;
  base[0] := 2;
  base[1] := 3;
  latency[0] := 2;
  latency[1] := 3;
  next_frame := 1;
  pointer := 0;
  sof_sent := false;
  rounds_sent := 0;
  for l: link_t do
    forward_count[l] := 0;
    reverse_count[l] := 0;
    for i: 0..QUEUE-1 do
      undefine forward[l][i];
      undefine reverse[l][i];
    end;
    joined[l] := false;
    moved[l] := false;
    credit[l] := DESC_DEPTH;
    owed_count[l] := 0;
    for i: 0..DESC_DEPTH-1 do
      undefine owed[l][i];
      undefine desc[l][i];
    end;
    ticks_to_eof[l] := 0;
    sending[l] := false;
    sent_count[l] := 0;
    rrdy_count[l] := 0;
    state[l] := Idle;
    undefine set_value[l];
    undefine open_stamp[l];
    desc_count[l] := 0;
    used[l] := 0;
    received_count[l] := 0;
    freed_count[l] := 0;
    sample_round[l] := 0;
    undefine sample_latency[l];
    agreed[l] := false;
    undefine measured[l];
    undefine offset[l];
    member[l] := false;
  end;
  for f: 1..FRAMES do
    fate[f] := Unsent;
  end;
end;

-- time

rule "tick"
  in_motion()
  & !(exists l: link_t do forward_due(l) | reverse_due(l)
       | (sending[l] & ticks_to_eof[l] = 0)
       | (state[l] = Open & sdiff(now, open_stamp[l]) >= TRUNCATE)
       | release_ready(l) | free_ready(l) end)
  & !hold_due()
==>
begin
  now := wrap(now + 1);
  sof_sent := false;
  for l: link_t do
    if sending[l] & ticks_to_eof[l] > 0 then
      ticks_to_eof[l] := ticks_to_eof[l] - 1;
    end;
  end;
end;

-- Each link may move once, by MOVE either way, after its latency is measured.
ruleset l: link_t; up: boolean do
rule "latency moves"
  formed() & !moved[l]
==>
begin
  moved[l] := true;
  latency[l] := up ? base[l] + MOVE : base[l] - MOVE;
end;
end;

-- far end: markers, dispatch, EOF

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
  FAULT_CLASS = 3 & rounds_sent < ROUNDS & !formed() & faults < FAULTS & round_clear()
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
  next_frame <= FRAMES & !sof_sent & chosen_link() < LINKS
==>
var l: link_t; size: size_t;
begin
  l := chosen_link();
  size := big ? MAX_FRAME : MIN_FRAME;
  send_forward(l, TimeSet, far_time(), 0, 0, 0);
  send_forward(l, Sof, 0, 0, next_frame, size);
  fate[next_frame] := InFlight;
  credit[l] := credit[l] - 1;
  owed[l][owed_count[l]] := size;
  owed_count[l] := owed_count[l] + 1;
  sending[l] := true;
  sent_count[l] := (sent_count[l] + 1) % COUNT_RANGE;
  ticks_to_eof[l] := FRAME_TICKS;
  sof_sent := true;
  pointer := (l + 1) % LINKS;
  next_frame := next_frame + 1;
end;
end;

ruleset l: link_t do
rule "send EOF"
  sending[l] & ticks_to_eof[l] = 0
==>
begin
  send_forward(l, Eof, 0, 0, 0, 0);
  sending[l] := false;
  -- Standard BB_SCs follows every 2^BB_SC_N frames, so a frame lost in a
  -- window that never fills is never recovered, and a lost maximum frame
  -- then blocks its link for good. Ours carries the count of frames sent and
  -- takes an idle slot after every EOF.
  send_forward(l, BbScs, sent_count[l], 0, 0, 0);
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
  & ((FAULT_CLASS = 1 & (forward[l][0].kind = TimeSet | forward[l][0].kind = Sof | forward[l][0].kind = Eof))
     | (FAULT_CLASS = 4 & (forward[l][0].kind = Marker | forward[l][0].kind = BbScs)))
==>
begin
  faults := faults + 1;
  if forward[l][0].kind = Sof & fate[forward[l][0].frame] = InFlight then
    fate[forward[l][0].frame] := Lost;
  end;
  -- A lost time set leaves its frame unordered, so it will be discarded.
  if forward[l][0].kind = TimeSet & forward_count[l] > 1 & forward[l][1].kind = Sof then
    fate[forward[l][1].frame] := Discarded;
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
  FAULT_CLASS = 2 & reverse_due(l) & faults < FAULTS
==>
begin
  faults := faults + 1;
  pop_reverse(l);
end;

-- near end: truncation, hold time, release, free

rule "truncate"
  state[l] = Open & sdiff(now, open_stamp[l]) >= TRUNCATE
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
begin
  used[l] := used[l] - desc[l][0].size;
  for i: 0..DESC_DEPTH-2 do
    if i + 1 < desc_count[l] then desc[l][i] := desc[l][i+1]; end;
  end;
  desc_count[l] := desc_count[l] - 1;
  undefine desc[l][desc_count[l]];
  send_reverse(l, Rrdy, 0);
  freed_count[l] := (freed_count[l] + 1) % COUNT_RANGE;
  if desc_count[l] = 0 then
    send_reverse(l, BbScr, freed_count[l]);
  end;
end;
end;

rule "hold time discard"
  hold_due()
==>
begin
  for l: link_t do
    for i: 0..DESC_DEPTH-1 do
      if i < desc_count[l] & desc[l][i].kind = Waiting & sdiff(now, desc[l][i].stamp) >= HOLD then
        fate[desc[l][i].frame] := Discarded;
        desc[l][i].kind := Dropped;
      end;
    end;
  end;
end;

rule "finished"
  !work_left()
==>
begin
end;

-- properties

invariant "credit"
  forall l: link_t do
    used[l] <= BUFFER & desc_count[l] <= DESC_DEPTH
    & credit[l] + owed_count[l] = DESC_DEPTH
  end;

invariant "no loss without a fault"
  faults = 0 -> forall f: 1..FRAMES do fate[f] = Unsent | fate[f] = InFlight | fate[f] = Released end;

invariant "credit returns"
  !work_left() -> forall l: link_t do credit[l] = DESC_DEPTH & owed_count[l] = 0 end;
