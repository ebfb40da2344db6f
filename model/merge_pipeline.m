-- Merge pipeline, cycle by cycle: two partitions, three frames

const
  PARTS: 2;
  FRAMES: 3;
  MIN_BEATS: 3;
  LONG_BEATS: 8;
  LINK_MIN: 18;
  LINK_LONG: 40;
  READY_BEATS: 8;
  GUARD: 16;
  FIFO_DEPTH: 8;
  STALLS: 12;
  BOUND: 9;
  DONE_DELAY: 3;
  SOF_MAX: 52;
  EOF_MAX: 16;
  CREDIT_LOOP: 7;
  SEEN_MAX: 6;

type
  part_t: 0..PARTS-1;
  frame_t: 1..FRAMES;
  frame_z: 0..FRAMES+1;
  beats_t: 0..LONG_BEATS;
  slots_t: 0..FIFO_DEPTH;

  beat: record
    valid: boolean;
    frame: frame_t;
    index: beats_t;
  end;

var
  -- fixed per run
  part: array [frame_t] of part_t;
  status_delay: array [part_t] of 4..5;

  -- link side
  next_sof: frame_z;
  beats: array [frame_t] of beats_t;
  sof_age: array [frame_t] of 0..SOF_MAX;
  eof_age: array [frame_t] of 0..EOF_MAX;

  -- top: grants and credits
  next_grant: frame_z;
  grant_reg: array [part_t] of boolean;
  granted: array [frame_t] of boolean;
  credits_sent: array [frame_t] of beats_t;
  credit_reg: array [part_t] of boolean;
  free_slots: slots_t;

  -- partition: grants held, credits held, reads
  grant_held: array [frame_t] of boolean;
  credit_in: array [part_t] of boolean;
  held: array [part_t] of beats_t;
  beats_read: array [frame_t] of beats_t;
  read_age: array [frame_t] of 0..SEEN_MAX;
  issue: array [part_t] of beat;
  capture: array [part_t] of beat;

  -- top: beat path
  top_in: array [part_t] of beat;
  select: beat;
  fifo: array [0..FIFO_DEPTH-1] of beat;
  fifo_count: slots_t;
  out: beat;

  -- checks
  stalls: 0..STALLS;
  stall_over: boolean;
  sent_frame: frame_z;
  sent_index: beats_t;
  idle: 0..3;
  gap_known: boolean;
  early: array [frame_t] of boolean;
  queued: array [frame_t] of boolean;
  output_free: array [frame_t] of boolean;

-- status as the top sees it, STATUS_DELAY cycles late

function created(k: frame_t): boolean;
begin
  return !isundefined(sof_age[k]) & sof_age[k] >= DONE_DELAY;
end;

function done_here(k: frame_t): boolean;
begin
  return !isundefined(eof_age[k]) & eof_age[k] >= DONE_DELAY;
end;

function seen_created(k: frame_t): boolean;
begin
  return !isundefined(sof_age[k]) & sof_age[k] >= DONE_DELAY + status_delay[part[k]];
end;

-- Words arrive at line rate, a word each 2.214 cycles, so beat j is complete
-- with word 2j+2 and shows in the head registers four cycles later.
function beat_age(j: beats_t): 0..SOF_MAX;
begin
  switch j
  case 0: return 9;
  case 1: return 13;
  case 2: return 18;
  case 3: return 22;
  case 4: return 27;
  case 5: return 31;
  case 6: return 35;
  else return 40;
  end;
end;

function written_at(k: frame_t; age: 0..SOF_MAX): beats_t;
var n: beats_t;
begin
  n := 0;
  for j: 0..LONG_BEATS-1 do
    if j < beats[k] & age >= beat_age(j) then n := n + 1; end;
  end;
  return n;
end;

function written_here(k: frame_t): beats_t;
begin
  if isundefined(sof_age[k]) then return 0; end;
  return written_at(k, sof_age[k]);
end;

-- A long frame is ready for reading once READY_BEATS are written, a short one
-- at its EOF.
function ready_here(k: frame_t): boolean;
begin
  return done_here(k) | written_here(k) >= READY_BEATS;
end;

function seen_written(k: frame_t): beats_t;
begin
  if isundefined(sof_age[k]) | sof_age[k] < status_delay[part[k]] then return 0; end;
  return written_at(k, sof_age[k] - status_delay[part[k]]);
end;

function seen_done(k: frame_t): boolean;
begin
  return !isundefined(eof_age[k]) & eof_age[k] >= DONE_DELAY + status_delay[part[k]];
end;

function seen_popped(k: frame_t): boolean;
begin
  return sent_frame > k
         | (!isundefined(read_age[k]) & read_age[k] >= status_delay[part[k]]);
end;

-- A partition shows its three oldest descriptors.
function shown(k: frame_t): boolean;
var older: 0..FRAMES;
begin
  older := 0;
  for j: frame_t do
    if j < k & part[j] = part[k] & !seen_popped(j) then older := older + 1; end;
  end;
  return seen_created(k) & older < 3;
end;

-- The stamp is taken in the input register, one cycle after the SOF word.
function due(k: frame_t): boolean;
begin
  return !isundefined(sof_age[k]) & sof_age[k] >= 1 + GUARD;
end;

-- Before the top sees a frame finished it knows only that it has at least
-- MIN_BEATS beats, so it sends no more credits than that ahead.
function allowance(k: frame_t): beats_t;
begin
  if seen_done(k) then return beats[k];
  elsif seen_written(k) >= READY_BEATS then return seen_written(k);
  else return MIN_BEATS; end;
end;

function credit_target(): frame_z;
var target: frame_z;
begin
  target := 0;
  for k: frame_t do
    if target = 0 & sent_frame <= k & !(granted[k] & seen_done(k) & credits_sent[k] = beats[k]) then
      target := k;
    end;
  end;
  if target != 0 then
    if !granted[target] | credits_sent[target] >= allowance(target) then target := 0; end;
  end;
  return target;
end;

-- The frame a partition reads next: its oldest granted frame with beats left.
function reading(p: part_t): frame_z;
var found: frame_z;
begin
  found := 0;
  for k: frame_t do
    if found = 0 & part[k] = p & grant_held[k] & beats_read[k] < beats[k] then
      found := k;
    end;
  end;
  return found;
end;

function link_busy(p: part_t): boolean;
begin
  return exists k: frame_t do
    part[k] = p & !isundefined(sof_age[k]) & (isundefined(eof_age[k]) | eof_age[k] < 2)
  end;
end;

function all_sent_before(k: frame_t): boolean;
begin
  return sent_frame >= k;
end;

procedure clear_beat(var b: beat);
begin
  b.valid := false;
  undefine b.frame;
  undefine b.index;
end;

function finished(): boolean;
begin
  return sent_frame = FRAMES + 1;
end;

-- Frame 1 is on partition 0 without loss of generality.
ruleset p1: part_t; p2: part_t; d0: 4..5; d1: 4..5 do
startstate "start"
  part[1] := 0;
  part[2] := p1;
  part[3] := p2;
  status_delay[0] := d0;
  status_delay[1] := d1;
  next_sof := 1;
  next_grant := 1;
  free_slots := FIFO_DEPTH;
  fifo_count := 0;
  stalls := 0;
  stall_over := false;
  sent_frame := 1;
  sent_index := 0;
  idle := 0;
  gap_known := false;
  for k: frame_t do
    undefine beats[k];
    undefine sof_age[k];
    undefine eof_age[k];
    undefine read_age[k];
    granted[k] := false;
    grant_held[k] := false;
    credits_sent[k] := 0;
    beats_read[k] := 0;
    queued[k] := false;
    early[k] := false;
    output_free[k] := false;
  end;
  for p: part_t do
    grant_reg[p] := false;
    credit_reg[p] := false;
    credit_in[p] := false;
    held[p] := 0;
    clear_beat(issue[p]);
    clear_beat(capture[p]);
    clear_beat(top_in[p]);
  end;
  clear_beat(select);
  clear_beat(out);
  for i: 0..FIFO_DEPTH-1 do
    clear_beat(fifo[i]);
  end;
end;
end;

ruleset start_frame: boolean; long: boolean; ready: boolean do
rule "cycle"
  !finished()
  & (start_frame -> (next_sof <= FRAMES & !link_busy(part[next_sof])))
  & (!start_frame -> !long)
  & (!ready -> (stalls < STALLS & !stall_over))
==>
var
  grant_to: frame_z;
  target: frame_z;
  r: frame_z;
  taken: boolean;
  moved: beat;
  sent_last: boolean;
begin
  -- output register and FIFO
  taken := out.valid & ready;
  if taken then
    if out.frame != sent_frame | out.index != sent_index then
      put "sent frame "; put out.frame; put " beat "; put out.index;
      put ", expected frame "; put sent_frame; put " beat "; put sent_index; put "\n";
      error "order";
    end;
    if out.index = beats[out.frame] - 1 then
      sent_frame := sent_frame + 1;
      sent_index := 0;
    else
      sent_index := sent_index + 1;
    end;
  end;
  -- The output is held low in one burst of up to STALLS cycles.
  if !ready then stalls := stalls + 1; end;
  if ready & stalls > 0 then stall_over := true; end;

  clear_beat(moved);
  if !out.valid | taken then
    if fifo_count > 0 then
      moved := fifo[0];
      for i: 0..FIFO_DEPTH-2 do
        if i + 1 < fifo_count then fifo[i] := fifo[i+1]; end;
      end;
      fifo_count := fifo_count - 1;
      clear_beat(fifo[fifo_count]);
      if select.valid then
        fifo[fifo_count] := select;
        fifo_count := fifo_count + 1;
      end;
    elsif select.valid then
      moved := select;
    end;
    out := moved;
  elsif select.valid then
    if fifo_count = FIFO_DEPTH then error "output FIFO overflow"; end;
    fifo[fifo_count] := select;
    fifo_count := fifo_count + 1;
  end;

  -- idle cycles between and inside frames
  if moved.valid then
    if moved.index = 0 & moved.frame > 1 then
      if queued[moved.frame - 1] & queued[moved.frame] & idle > 1 then
        put "frame "; put moved.frame; put " after "; put idle; put " idle cycles\n";
        error "more than one idle cycle between frames";
      end;
      -- The last beat of an early frame waits for its EOF in the partition,
      -- and the top sees the EOF a cycle later.
      if early[moved.frame - 1] & queued[moved.frame] & idle > 2 then
        put "frame "; put moved.frame; put " after "; put idle; put " idle cycles\n";
        error "more than two idle cycles after an early frame";
      end;
    elsif moved.index > 0 & gap_known & idle > 0 then
      put "frame "; put moved.frame; put " beat "; put moved.index; put " after a gap\n";
      error "gap inside a frame";
    end;
    if moved.index = 0 & output_free[moved.frame] & !isundefined(eof_age[moved.frame])
       & eof_age[moved.frame] + 1 > BOUND then
      put "frame "; put moved.frame; put " starts "; put eof_age[moved.frame] + 1;
      put " cycles after its EOF\n";
      error "release latency bound";
    end;
    idle := 0;
  elsif !out.valid | taken then
    -- A gap inside a frame is an error only where the top has known the
    -- frame's length for a whole credit loop.
    if idle = 0 & sent_frame <= FRAMES then
      gap_known := sent_index > 0
                   & ((!isundefined(eof_age[sent_frame])
                       & eof_age[sent_frame] >= DONE_DELAY + status_delay[part[sent_frame]] + CREDIT_LOOP)
                      | (beats[sent_frame] = LONG_BEATS & !isundefined(sof_age[sent_frame])
                         & sof_age[sent_frame] >= beat_age(READY_BEATS - 1) + status_delay[part[sent_frame]] + CREDIT_LOOP));
    end;
    if idle < 3 then idle := idle + 1; end;
  end;
  for k: frame_t do
    if !ready & output_free[k] & sent_frame <= k then output_free[k] := false; end;
  end;

  -- beats of one frame are counted once
  if moved.valid then free_slots := free_slots + 1; end;

  -- crossing, select
  if exists p: part_t do top_in[p].valid end then
    if top_in[0].valid & top_in[1].valid then error "two partitions deliver in one cycle"; end;
    if top_in[0].valid then select := top_in[0]; else select := top_in[1]; end;
  else
    clear_beat(select);
  end;
  for p: part_t do
    top_in[p] := capture[p];
    capture[p] := issue[p];
  end;

  -- partition reads, one beat a cycle against credits held
  for p: part_t do
    clear_beat(issue[p]);
    if credit_in[p] then held[p] := held[p] + 1; end;
    credit_in[p] := credit_reg[p];
    r := reading(p);
    if r != 0 then
      -- The last beat written waits for the EOF, which brings its code.
      if (beats_read[r] > 0 | ready_here(r)) & held[p] > 0
         & (done_here(r) | beats_read[r] + 1 < written_here(r)) then
        if beats_read[r] = 0 then
          queued[r] := seen_done(r);
          early[r] := !done_here(r);
        end;
        issue[p].valid := true;
        issue[p].frame := r;
        issue[p].index := beats_read[r];
        beats_read[r] := beats_read[r] + 1;
        held[p] := held[p] - 1;
        if beats_read[r] = beats[r] then read_age[r] := 0; end;
      end;
    end;
  end;

  -- grants reach the partition through two registers
  for k: frame_t do
    if granted[k] & grant_reg[part[k]] & !grant_held[k] then
      grant_held[k] := true;
      grant_reg[part[k]] := false;
    end;
  end;

  -- top: credits for the oldest frame not fully credited
  target := credit_target();
  for p: part_t do credit_reg[p] := false; end;
  if target != 0 & free_slots > 0 then
    credit_reg[part[target]] := true;
    credits_sent[target] := credits_sent[target] + 1;
    free_slots := free_slots - 1;
  end;

  -- top: grant the next frame in order once shown and due
  grant_to := 0;
  if next_grant <= FRAMES then
    if shown(next_grant) & due(next_grant) & !grant_reg[part[next_grant]] then
      grant_to := next_grant;
    end;
  end;
  if grant_to != 0 then
    granted[grant_to] := true;
    grant_reg[part[grant_to]] := true;
    next_grant := next_grant + 1;
  end;

  -- link side: ages, EOF, SOF
  for k: frame_t do
    if !isundefined(read_age[k]) & read_age[k] < SEEN_MAX then read_age[k] := read_age[k] + 1; end;
    if !isundefined(eof_age[k]) then
      if eof_age[k] < EOF_MAX then eof_age[k] := eof_age[k] + 1; end;
    end;
    if !isundefined(sof_age[k]) then
      if sof_age[k] < SOF_MAX then sof_age[k] := sof_age[k] + 1; end;
      if isundefined(eof_age[k]) & sof_age[k] = (beats[k] = MIN_BEATS ? LINK_MIN : LINK_LONG) then
        eof_age[k] := 0;
        output_free[k] := all_sent_before(k) & !out.valid & fifo_count = 0;
      end;
    end;
  end;
  if start_frame then
    sof_age[next_sof] := 0;
    beats[next_sof] := long ? LONG_BEATS : MIN_BEATS;
    next_sof := next_sof + 1;
  end;

  -- keep the state small once a frame has left
  for k: frame_t do
    if sent_frame > k then
      undefine sof_age[k];
      undefine eof_age[k];
      if !isundefined(read_age[k]) & read_age[k] >= SEEN_MAX then undefine read_age[k]; end;
    end;
  end;
end;
end;

rule "finished"
  finished()
==>
begin
end;

invariant "credits cover the FIFO"
  fifo_count + free_slots <= FIFO_DEPTH;
