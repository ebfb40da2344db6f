// Skew measurement and trunk membership
//
// Markers are requested on every enabled link when the trunk is enabled and then
// MARKER_PERIOD cycles after the last round, so a new period applies from the next round. Each
// received marker waits in a slot of its link until the round logic takes it, and it counts in
// the open round when its transmit time fits our estimate of the round's start. The estimate is
// carried on by a period from a round with markers, and otherwise taken from the round's own
// earliest marker, which also corrects it whenever the markers prove it wrong. A round is
// evaluated one link at a time against its smallest latency, giving membership and offsets as
// signed differences. Rounds that pass without markers are missed by every link from the second
// in a row, so members leave when the far end's rounds stop. The trunk is formed once every
// enabled link is a member, or when the fifth round is sent with the members it has.
module tpg_skew (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // configuration
  input  logic        cfg_trunk_enable,
  input  logic [3:0]  cfg_link_enable,
  input  logic [23:0] cfg_marker_period,
  input  logic [7:0]  cfg_skew_tolerance,
  input  logic [11:0] cfg_skew_max,

  // local time
  input  logic [23:0] time_now,

  // partitions
  input  logic [3:0]  link_marker_valid,
  input  logic [23:0] link_marker_latency [4],
  output logic [3:0]  top_marker_req,
  output logic [3:0]  member,
  output logic [3:0]  peer_silent,

  // merge and status
  output logic        trunk_formed,
  output logic [11:0] offset [4],
  output logic [23:0] latency [4]
);

  // Rounds sent until formation ends: a link whose marker of round 2 is lost still joins in
  // round 4
  localparam logic [2:0] FORMATION_ROUNDS = 3'd5;

  // Every marker leaves within this many cycles of its round's start, so an earliest marker
  // further than this after the predicted start means that the far end's schedule has moved
  localparam logic signed [23:0] MARKER_LATE_MAX = 24'sd1310;

  typedef enum logic [1:0] {
    ROUND_IDLE,
    ROUND_OPEN,
    ROUND_EVALUATE
  } round_state_t;

  logic              gated_clk;
  logic              unit_enable;

  logic              trunk_enable_q;
  logic [23:0]       send_age;
  logic              send_marker;

  logic [3:0]        marker_in;
  logic [23:0]       latency_in [4];
  logic [3:0]        allowed;
  logic [3:0]        waiting;
  logic [23:0]       sent [4];
  logic              pick_valid;
  logic [1:0]        pick_link;
  logic [23:0]       pick_sent;
  logic [23:0]       pick_difference;
  logic signed [25:0] pick_distance;
  logic signed [25:0] quarter_period;
  logic signed [25:0] early_limit;
  logic signed [25:0] late_limit;
  logic signed [25:0] skip_limit;
  logic              pick_same;
  logic              pick_later;
  logic              pick_stale;
  logic              pick_skips;
  logic              take;
  logic              drop;
  logic              open_round;
  logic              skip_round;
  logic [23:0]       reference;
  logic              reference_valid;
  logic [23:0]       predicted_lag;
  logic              use_prediction;
  logic [10:0]       lag;
  logic              unplaced;
  logic              trusted;
  logic [23:0]       period_q;
  logic              pick_fits;
  logic              pick_proves;
  logic              pick_next;
  logic              later_waits;
  logic [1:0]        empty_rounds;
  logic              empty_evaluate;
  logic              rounds_stopped;

  round_state_t      round_state;
  logic [24:0]       round_age;
  logic              round_seen;
  logic              round_close;
  logic              round_timeout;
  logic              pass_round;
  logic              give_up;
  logic [5:0]        step;
  logic              step_select;
  logic              step_consume;
  logic [1:0]        step_link;
  logic              pass_minimum;
  logic              pass_members;
  logic              step_last;

  logic [3:0]        got;
  logic [3:0]        missed;
  logic [3:0]        previous_valid;
  logic [3:0]        participating;
  logic [23:0]       previous [4];
  logic [11:0]       above [4];
  logic [3:0]        candidate;

  logic [23:0]       minimum;
  logic              minimum_valid;
  logic [12:0]       maximum_above;
  logic [12:0]       counted_above;
  logic [3:0]        recent_members;
  logic              selected_recent;
  logic              difference_recent;
  logic [23:0]       selected_latency;
  logic [23:0]       selected_previous;
  logic              selected_valid;
  logic [1:0]        selected_link;
  logic [23:0]       difference;
  logic [23:0]       drift;
  logic              drift_small;
  logic              difference_valid;
  logic [1:0]        difference_link;
  logic              within_range;
  logic              agree;
  logic              joins;
  logic [3:0]        member_allowed;
  logic [3:0]        all_enabled_members;
  logic [2:0]        rounds_sent;
  logic              formation_over;

  // Clock gate for the stored latencies and the evaluation datapath, open in reset so that
  // they are reset at the first edge
  assign unit_enable = (|link_marker_valid) || (|marker_in) || (|waiting) || (round_state == ROUND_EVALUATE) || round_timeout || !core_rst_n;

  tpg_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Marker send rounds
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trunk_enable_q <= 1'b0;
    end else begin
      trunk_enable_q <= cfg_trunk_enable;
    end
  end

  // The period is compared with the time since the last round, not loaded into a count, so a
  // MARKER_PERIOD write applies to the round that follows it. The age is one in the cycle after
  // a round is sent.
  assign send_marker = cfg_trunk_enable && (!trunk_enable_q || (send_age >= cfg_marker_period));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      send_age <= '0;
    end else if (!cfg_trunk_enable || send_marker) begin
      send_age <= 24'd1;
    end else if (send_age != 24'hFF_FFFF) begin
      send_age <= send_age + 24'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      top_marker_req <= '0;
    end else begin
      top_marker_req <= send_marker ? cfg_link_enable : 4'b0000;
    end
  end

  // Partition inputs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marker_in <= '0;
    end else begin
      marker_in <= link_marker_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int link = 0; link < 4; link++) begin
      latency_in[link] <= link_marker_latency[link];
    end
  end

  // Marker slots. A marker waits here through an evaluation, and one of a later round waits
  // until the open round has been evaluated.
  assign allowed = cfg_link_enable & {4{trunk_enable_q}};

  always_ff @(posedge gated_clk) begin
    for (int link = 0; link < 4; link++) begin
      if (marker_in[link]) begin
        sent[link] <= time_now - latency_in[link];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        if (!allowed[link]) begin
          waiting[link] <= 1'b0;
        end else if (marker_in[link]) begin
          waiting[link] <= 1'b1;
        end else if ((take || drop) && (pick_link == 2'(link))) begin
          waiting[link] <= 1'b0;
        end
      end
    end
  end

  // One waiting marker a cycle, lowest link first
  always_comb begin
    pick_valid = 1'b0;
    pick_link = '0;
    for (int link = 3; link >= 0; link--) begin
      if (waiting[link] && allowed[link]) begin
        pick_valid = 1'b1;
        pick_link = 2'(link);
      end
    end
  end

  // Transmit time against the round's own, as a signed difference. The arrival time is taken
  // a few cycles after the marker's first word, which shifts every link alike, and the transmit
  // time is kept in the slot, so that the pick needs no subtraction.
  assign pick_sent = sent[pick_link];
  assign pick_difference = pick_sent - reference;
  assign pick_distance = {{2{pick_difference[23]}}, pick_difference};
  assign quarter_period = {4'b0000, cfg_marker_period[23:2]};
  assign early_limit = -quarter_period;
  assign late_limit = {2'b00, cfg_marker_period} - quarter_period;
  assign skip_limit = {2'b00, cfg_marker_period} + late_limit;
  assign pick_later = pick_distance >= late_limit;
  assign pick_stale = pick_distance < early_limit;
  assign pick_same = !pick_later && !pick_stale;
  assign pick_skips = pick_distance >= skip_limit;

  // A marker past the window still belongs to the open round when its link has no marker in
  // the round yet and it lies within 1,310 cycles of the round's earliest, since a link sends
  // one marker a round and no marker of a round leaves later than that. Taking it proves the
  // estimate early. A second marker of a link is of a later round wherever it lies.
  assign pick_fits = !got[pick_link] && (pick_distance <= $signed({15'd0, lag}) + 26'sd1310);
  assign pick_proves = pick_distance > 26'sd1310;
  assign pick_next = pick_later && !pick_fits;

  // Round decisions on the picked marker. With no round open, a marker of the round last
  // evaluated, or of an earlier one, is dropped, and one that comes two rounds or more after it
  // passes over the round between first. After a round closed by a marker of a later round,
  // the next marker opens that round, however far the evaluation moved the start.
  always_comb begin
    take = 1'b0;
    drop = 1'b0;
    open_round = 1'b0;
    skip_round = 1'b0;
    if (pick_valid && trunk_enable_q) begin
      case (round_state)
        ROUND_IDLE: begin
          if (reference_valid && !pick_later && !later_waits) begin
            drop = 1'b1;
          end else if (reference_valid && pick_skips) begin
            skip_round = 1'b1;
          end else begin
            open_round = 1'b1;
            take = 1'b1;
          end
        end
        ROUND_OPEN: begin
          take = pick_same || (pick_later && pick_fits);
          drop = pick_stale;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int link = 0; link < 4; link++) begin
        latency[link] <= '0;
      end
    end else if (take) begin
      latency[pick_link] <= latency_in[pick_link];
    end
  end

  // Round start. A new round's start is predicted a period after the last one. A marker never
  // leaves before its round starts, so one sent before the prediction moves the start back to
  // it. The earliest marker of a round may have waited for a gap, so one sent after the
  // prediction moves the start only a quarter of the way when the round is evaluated, which
  // keeps waiting markers from pulling the start late. The prediction is not used after a round
  // passed without markers or a MARKER_PERIOD write, when the far end's schedule may have
  // moved, and a marker more than 1,310 cycles after the start moves it to the round's earliest.
  logic [23:0] predicted_start;

  assign predicted_start = reference + cfg_marker_period;
  assign predicted_lag = pick_sent - predicted_start;
  assign use_prediction = reference_valid && trusted && ($signed(predicted_lag) >= 24'sd0) && ($signed(predicted_lag) <= MARKER_LATE_MAX);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      period_q <= '0;
    end else begin
      period_q <= cfg_marker_period;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trusted <= 1'b0;
    end else if (pass_round || (period_q != cfg_marker_period)) begin
      trusted <= 1'b0;
    end else if (open_round) begin
      trusted <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      later_waits <= 1'b0;
    end else if (!trunk_enable_q || open_round || pass_round) begin
      later_waits <= 1'b0;
    end else if (pick_valid && pick_next && (round_state == ROUND_OPEN)) begin
      later_waits <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reference <= '0;
      lag <= '0;
    end else if (open_round) begin
      reference <= use_prediction ? predicted_start : pick_sent;
      lag <= use_prediction ? predicted_lag[10:0] : 11'd0;
    end else if (take && pick_distance[25]) begin
      reference <= pick_sent;
      lag <= '0;
    end else if (take && pick_proves) begin
      reference <= reference + 24'(lag);
      lag <= '0;
    end else if (take && (pick_distance < $signed({15'd0, lag}))) begin
      lag <= pick_distance[10:0];
    end else if (pass_round) begin
      reference <= predicted_start;
    end else if ((round_state == ROUND_EVALUATE) && step_last) begin
      reference <= reference + 24'(lag[10:2]);
    end
  end

  // A marker dropped as of a round already evaluated means that the far end's schedule is not
  // the one we follow. The next round passed over then gives up the estimate, and the next
  // marker opens a round at its own transmit time. A marker far ahead needs no such rule, since
  // the rounds before it are passed over one a cycle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unplaced <= 1'b0;
    end else if (!trunk_enable_q || open_round || pass_round) begin
      unplaced <= 1'b0;
    end else if (drop) begin
      unplaced <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reference_valid <= 1'b0;
    end else if (!trunk_enable_q) begin
      reference_valid <= 1'b0;
    end else if (open_round) begin
      reference_valid <= 1'b1;
    end else if (give_up || rounds_stopped) begin
      reference_valid <= 1'b0;
    end
  end

  // Receive rounds. The age counts from the last round's opening, through its evaluation, and
  // is compared with the period as it stands, so a new period applies at once. With no marker
  // for two periods, and then for each period more, a round is passed over and the estimate
  // moves on a period. The first such round in a row is missed by no link, since a far end
  // whose period is up to three times ours sends none in it either. Every further one is
  // evaluated as missed by every link, so the members leave at the third, when the far end's
  // rounds have stopped, and the estimate is given up.
  assign round_close = (round_state == ROUND_OPEN) && ((round_age >= {1'b0, cfg_marker_period}) || (&(got | ~member_allowed)) || (pick_valid && pick_next));
  assign round_timeout = (round_state == ROUND_IDLE) && round_seen && (round_age >= {cfg_marker_period, 1'b0}) && !pick_valid;
  assign pass_round = skip_round || round_timeout;
  assign give_up = pass_round && unplaced;
  assign empty_evaluate = round_timeout && (empty_rounds != 2'd0);
  assign rounds_stopped = round_timeout && (empty_rounds == 2'd2);
  assign step_last = step[5];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      empty_rounds <= '0;
    end else if (!trunk_enable_q || open_round) begin
      empty_rounds <= '0;
    end else if (round_timeout && (empty_rounds != 2'd3)) begin
      empty_rounds <= empty_rounds + 2'd1;
    end
  end

  // Member at the far end is not shown for a link once the rounds have stopped, until its next
  // good marker
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      peer_silent <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        if (link_marker_valid[link]) begin
          peer_silent[link] <= 1'b0;
        end else if (rounds_stopped && cfg_link_enable[link]) begin
          peer_silent[link] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      round_age <= '0;
      round_seen <= 1'b0;
    end else if (!trunk_enable_q) begin
      round_age <= '0;
      round_seen <= 1'b0;
    end else if (open_round) begin
      round_age <= 25'd1;
      round_seen <= 1'b1;
    end else if (pass_round) begin
      round_age <= {1'b0, cfg_marker_period};
    end else if (round_age != 25'h1FF_FFFF) begin
      round_age <= round_age + 25'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      round_state <= ROUND_IDLE;
      step <= '0;
    end else if (!trunk_enable_q) begin
      round_state <= ROUND_IDLE;
      step <= '0;
    end else begin
      case (round_state)
        ROUND_IDLE: begin
          if (open_round) begin
            round_state <= ROUND_OPEN;
          end else if (empty_evaluate) begin
            round_state <= ROUND_EVALUATE;
          end
        end
        ROUND_OPEN: begin
          if (round_close) begin
            round_state <= ROUND_EVALUATE;
          end
        end
        default: begin
          step <= step + 6'd1;
          if (step_last) begin
            round_state <= ROUND_IDLE;
            step <= '0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      got <= '0;
    end else if (!trunk_enable_q) begin
      got <= '0;
    end else if (open_round) begin
      got <= 4'b0001 << pick_link;
    end else if ((round_state == ROUND_EVALUATE) && step_last) begin
      got <= '0;
    end else if (take) begin
      got <= (got | (4'b0001 << pick_link)) & member_allowed;
    end
  end

  // Evaluation takes four steps a link: select, subtract, use, and a spare one that keeps the
  // count simple. Pass 0 finds the smallest latency, pass 1 decides membership, and the
  // last step sets the offsets.
  assign step_select = (round_state == ROUND_EVALUATE) && (step[1:0] == 2'd0) && !step_last;
  assign step_consume = (round_state == ROUND_EVALUATE) && (step[1:0] == 2'd2) && !step_last;
  assign step_link = step[3:2];
  assign pass_minimum = !step[4];
  assign pass_members = step[4];
  assign member_allowed = cfg_link_enable & {4{trunk_enable_q}};
  assign participating = member_allowed & (got | member);

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      selected_latency <= '0;
      selected_previous <= '0;
      selected_valid <= 1'b0;
      selected_link <= '0;
      selected_recent <= 1'b0;
      difference <= '0;
      drift <= '0;
      difference_valid <= 1'b0;
      difference_link <= '0;
      difference_recent <= 1'b0;
    end else begin
      selected_latency <= latency[step_link];
      selected_previous <= previous[step_link];
      selected_valid <= step_select && participating[step_link];
      selected_link <= step_link;
      selected_recent <= step_select && pass_members && recent_members[step_link];
      difference <= selected_latency - minimum;
      drift <= selected_latency - selected_previous;
      difference_valid <= selected_valid;
      difference_link <= selected_link;
      difference_recent <= selected_recent;
    end
  end

  // A drift of -k has k - 1 in its inverted low byte, so no negation is needed
  assign drift_small = drift[23] ? ((&drift[23:8]) && (~drift[7:0] < cfg_skew_tolerance)) : ((drift[23:8] == 16'd0) && (drift[7:0] <= cfg_skew_tolerance));
  assign within_range = (difference[23:12] == 12'd0) && (difference[11:0] <= cfg_skew_max);
  assign agree = previous_valid[difference_link] && got[difference_link] && drift_small;
  assign joins = difference_valid && within_range && (got[difference_link] ? (member[difference_link] || agree) : !missed[difference_link]);

  // Smallest latency of the round, compared as a signed difference
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      minimum <= '0;
      minimum_valid <= 1'b0;
    end else if (round_state == ROUND_EVALUATE) begin
      if (step == 6'd0) begin
        minimum_valid <= 1'b0;
      end else if (pass_minimum && step_consume && difference_valid) begin
        if (!minimum_valid || difference[23]) begin
          minimum <= latency[difference_link];
          minimum_valid <= 1'b1;
        end
      end
    end
  end

  // Membership and distance above the smallest. A round evaluated while a link is disabled
  // counts as missed for it, even when its marker was taken before the disable.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      candidate <= '0;
      missed <= '0;
      previous_valid <= '0;
    end else if (!trunk_enable_q) begin
      candidate <= '0;
      missed <= '0;
      previous_valid <= '0;
    end else if (pass_members && step_consume) begin
      candidate[difference_link] <= joins;
      missed[difference_link] <= !(got[difference_link] && member_allowed[difference_link]);
      previous_valid[difference_link] <= got[difference_link] && member_allowed[difference_link];
    end
  end

  // The largest latency counts every link that joins or stays at the round and every link that
  // was a member at some time since the round before: one that leaves at this round, by missed
  // rounds or SKEW_MAX, or that was disabled since. Frames that a leaving link received as a
  // member may still be on their way to the merge, so it counts at its whole distance and the
  // others' offsets fall only at the next round. One below the smallest adds nothing. The
  // distance saturates at 13 bits, where every offset that it gives saturates at 4,095 anyway.
  assign counted_above = difference[23] ? 13'd0 : ((difference[22:13] == 10'd0) ? difference[12:0] : 13'h1FFF);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      recent_members <= '0;
    end else if (!trunk_enable_q) begin
      recent_members <= '0;
    end else if ((round_state == ROUND_EVALUATE) && step_last) begin
      recent_members <= candidate & member_allowed;
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int link = 0; link < 4; link++) begin
        previous[link] <= '0;
        above[link] <= '0;
      end
      maximum_above <= '0;
    end else if ((round_state == ROUND_EVALUATE) && pass_members) begin
      if (step == 6'd16) begin
        maximum_above <= '0;
      end else if (step_consume) begin
        previous[difference_link] <= latency[difference_link];
        above[difference_link] <= difference[11:0];
        if ((joins || difference_recent) && (counted_above > maximum_above)) begin
          maximum_above <= counted_above;
        end
      end
    end
  end

  function automatic logic [11:0] offset_from_top(input logic [12:0] top, input logic [11:0] own);
    logic [12:0] distance;
    distance = top - {1'b0, own};
    return distance[12] ? 12'hFFF : distance[11:0];
  endfunction

  // Offsets and membership take effect together at the end of a round. A link that leaves
  // keeps its last offset, because the merge still orders the frames that it received as a
  // member, and the others' offsets still count it in this round.
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int link = 0; link < 4; link++) begin
        offset[link] <= '0;
      end
    end else if ((round_state == ROUND_EVALUATE) && step_last) begin
      for (int link = 0; link < 4; link++) begin
        if (candidate[link]) begin
          offset[link] <= offset_from_top(maximum_above, above[link]);
        end
      end
    end
  end

  // A disabled link leaves at once, the others only at the end of a round. The merge keeps
  // the frames that a link received as a member in order after it leaves.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      member <= '0;
    end else if ((round_state == ROUND_EVALUATE) && step_last) begin
      member <= candidate & member_allowed;
    end else begin
      member <= member & member_allowed;
    end
  end

  // Rounds sent since the trunk was enabled, up to the formation limit
  assign formation_over = rounds_sent == FORMATION_ROUNDS;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rounds_sent <= '0;
    end else if (!cfg_trunk_enable) begin
      rounds_sent <= '0;
    end else if (send_marker && !formation_over) begin
      rounds_sent <= rounds_sent + 3'd1;
    end
  end

  // Formed once every enabled link is a member, or when the fifth round is sent with the
  // members it has then, until the trunk is disabled. A link that joins later does so as in
  // a running trunk.
  assign all_enabled_members = member | ~cfg_link_enable;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trunk_formed <= 1'b0;
    end else if (!trunk_enable_q) begin
      trunk_formed <= 1'b0;
    end else if (((&all_enabled_members) || formation_over) && (|member)) begin
      trunk_formed <= 1'b1;
    end
  end

endmodule
