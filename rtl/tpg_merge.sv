// Merge: received frames back onto sw_out in transmit order
//
// Each link offers its oldest descriptor not yet granted or discarded, found by comparing
// its three heads with the transmit times of the frames already granted or discarded there.
// A frame takes part in the order only if its link was a member when the frame's SOF was
// stamped, which we judge from the times at which each link last joined and left.
// The four candidates are ordered in a pipeline (pairwise signed comparisons and release
// checks in one stage, selection in the next), and the earliest is granted once due.
// Credits go out one frame at a time in grant order: a few ahead of a frame that is still
// arriving, as many as its written beats once it is ready, and the rest once it is done, so
// the beats of all partitions reach the 4:1 select one a cycle and in output order.
module tpg_merge (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [23:0] time_now,

  // configuration and membership
  input  logic        trunk_enable,
  input  logic [7:0]  cfg_guard,
  input  logic [22:0] cfg_hold_time,
  input  logic [3:0]  member,
  input  logic [11:0] offset [4],
  input  logic        trunk_formed,

  // heads from the partitions
  input  logic [3:0]  head0_valid,
  input  logic [3:0]  head0_done,
  input  logic [3:0]  head0_ready,
  input  logic [23:0] head0_tx_time [4],
  input  logic [23:0] head0_stamp [4],
  input  logic [8:0]  head0_beats [4],
  input  logic [3:0]  head1_valid,
  input  logic [3:0]  head1_done,
  input  logic [3:0]  head1_ready,
  input  logic [23:0] head1_tx_time [4],
  input  logic [23:0] head1_stamp [4],
  input  logic [8:0]  head1_beats [4],
  input  logic [3:0]  head2_valid,
  input  logic [3:0]  head2_done,
  input  logic [3:0]  head2_ready,
  input  logic [23:0] head2_tx_time [4],
  input  logic [23:0] head2_stamp [4],
  input  logic [8:0]  head2_beats [4],

  // read beats from the partitions
  input  logic [3:0]  rd_valid,
  input  logic [63:0] rd_data [4],
  input  logic [3:0]  rd_first,
  input  logic [3:0]  rd_last,
  input  logic [3:0]  rd_half,
  input  logic [2:0]  rd_sof [4],
  input  logic [2:0]  rd_eof [4],
  input  logic [3:0]  rd_error,

  // read control to the partitions
  output logic [3:0]  merge_grant,
  output logic [3:0]  merge_discard,
  output logic [3:0]  merge_credit,

  // stream to the switch core
  output logic [63:0] sw_out_data,
  output logic        sw_out_valid,
  input  logic        sw_out_ready,
  output logic        sw_out_first,
  output logic        sw_out_last,
  output logic        sw_out_half,
  output logic [2:0]  sw_out_sof,
  output logic [2:0]  sw_out_eof,
  output logic        sw_out_error,

  output logic        event_frame_out,
  output logic        event_discarded
);

  // Room for beats: the FIFO and the output register. A credit holds a slot for seven
  // cycles, so twelve slots carry one beat a cycle with five to spare.
  localparam int FIFO_DEPTH = 11;
  localparam logic [4:0] SLOTS = 5'd12;
  localparam logic [3:0] LAST_SLOT = 4'(FIFO_DEPTH - 1);

  // Credits sent for a frame before the top sees it done
  localparam logic [8:0] EARLY_CREDITS = 9'd3;

  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
    logic        half;
    logic [2:0]  sof;
    logic [2:0]  eof;
    logic        error;
  } beat_t;

  logic        gated_clk;
  logic        unit_enable;
  logic        awake;

  // input registers
  logic [3:0]  valid0_in;
  logic [3:0]  valid1_in;
  logic [3:0]  valid2_in;
  logic [3:0]  done0_in;
  logic [3:0]  done1_in;
  logic [3:0]  done2_in;
  logic [3:0]  ready0_in;
  logic [3:0]  ready1_in;
  logic [3:0]  ready2_in;
  logic [23:0] time0_in [4];
  logic [23:0] time1_in [4];
  logic [23:0] time2_in [4];
  logic [23:0] stamp0_in [4];
  logic [23:0] stamp1_in [4];
  logic [23:0] stamp2_in [4];
  logic [8:0]  beats0_in [4];
  logic [8:0]  beats1_in [4];
  logic [8:0]  beats2_in [4];
  logic [3:0]  rd_valid_in;
  beat_t       rd_beat_in [4];

  // frames granted or discarded and still shown by the partition
  logic [2:0]  entry_valid [4];
  logic [23:0] entry_time [4][3];
  logic [2:0]  entry_in_head0 [4];
  logic [2:0]  entry_in_head1 [4];
  logic [2:0]  entry_in_head2 [4];
  logic [3:0]  entry_free;
  logic [1:0]  entry_slot [4];

  // candidate, one per link
  logic [3:0]  seen0;
  logic [3:0]  seen1;
  logic [3:0]  seen2;
  logic [3:0]  taken0;
  logic [3:0]  taken1;
  logic [3:0]  taken2;
  logic [3:0]  candidate_next;
  logic [3:0]  hidden_next;
  logic [3:0]  candidate_valid;
  logic [3:0]  candidate_hidden;
  logic [23:0] candidate_time [4];
  logic [23:0] candidate_stamp [4];
  logic [8:0]  candidate_beats [4];
  logic [3:0]  candidate_done;
  logic [3:0]  candidate_empty;

  // membership at the SOF
  logic        member_clk;
  logic [3:0]  member_seen;
  logic [3:0]  joining;
  logic [3:0]  leaving;
  logic [23:0] joined_at [4];
  logic [23:0] left_at [4];
  logic [3:0]  join_recent;
  logic [3:0]  leave_recent;
  logic [3:0]  join_expiring;
  logic [3:0]  leave_expiring;
  logic [3:0]  ordered;

  // order and release stage
  logic [12:0] offset_guard [4];
  logic [3:0]  due_now;
  logic [3:0]  expired_now;
  logic [3:0]  admitted_now;
  logic [3:0]  admitted;
  logic [23:0] order_difference [6];
  logic [5:0]  goes_first;
  logic [3:0]  ranked;
  logic [3:0]  hidden;
  logic [3:0]  due;
  logic [3:0]  expired;
  logic [3:0]  due_held;
  logic [3:0]  expired_held;
  logic [1:0]  stale [4];
  logic        any_stale;

  // decision
  logic [3:0]  in_order;
  logic [3:0]  first_of [4];
  logic        clear;
  logic [3:0]  winner;
  logic [1:0]  winner_link;
  logic [3:0]  discard_need;
  logic [3:0]  discard_pick;
  logic        discard_fire;
  logic        grant_fire;
  logic [3:0]  grant_pick;
  logic [3:0]  acted;

  // grant queue and credits
  logic        queue0_valid;
  logic [1:0]  queue0_link;
  logic [1:0]  queue0_slot;
  logic        queue1_valid;
  logic [1:0]  queue1_link;
  logic [1:0]  queue1_slot;
  logic [8:0]  credited;
  logic [8:0]  credited_next;
  logic        queue0_active;
  logic        queue_space;
  logic        target_valid;
  logic [1:0]  target_link;
  logic        target_available;
  logic        queue0_in_head0;
  logic        queue0_in_head1;
  logic        queue0_in_head2;
  logic        queue0_done0;
  logic        queue0_done1;
  logic        queue0_done2;
  logic        queue0_ready0;
  logic        queue0_ready1;
  logic        queue0_ready2;
  logic [8:0]  queue0_beats0;
  logic [8:0]  queue0_beats1;
  logic [8:0]  queue0_beats2;
  logic [8:0]  queue0_limit0;
  logic [8:0]  queue0_limit1;
  logic [8:0]  queue0_limit2;
  logic        queue0_finished;
  logic        queue0_short;
  logic [3:0]  in_flight;
  logic        room;
  logic        credit_fire;

  // output
  beat_t       arriving;
  logic        arriving_valid;
  beat_t       fifo [FIFO_DEPTH];
  beat_t       fifo_head;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic [3:0]  count_if_free;
  logic [3:0]  count_if_held;
  logic        fifo_empty;
  logic        output_free;
  logic        push;
  logic [FIFO_DEPTH-1:0] slot_write;
  logic        pop;
  beat_t       next_beat;

  // Clock gate, open while frames are held or beats are on their way, and in reset so that
  // the registers behind it are reset at the first edge
  assign unit_enable = (|valid0_in) || (|valid1_in) || (|valid2_in) || queue0_valid || (|entry_valid[0]) || (|entry_valid[1]) || (|entry_valid[2]) || (|entry_valid[3])
                     || (in_flight != 4'd0) || (|rd_valid_in) || !fifo_empty || sw_out_valid
                     || (|merge_grant) || (|merge_discard) || (|merge_credit) || event_frame_out || event_discarded || !core_rst_n;

  tpg_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The gated input registers are current only after a cycle with the clock open
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      awake <= 1'b0;
      valid0_in <= '0;
      valid1_in <= '0;
      valid2_in <= '0;
    end else begin
      awake <= unit_enable;
      valid0_in <= head0_valid;
      valid1_in <= head1_valid;
      valid2_in <= head2_valid;
    end
  end

  // Partition inputs
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_valid_in <= '0;
    end else begin
      rd_valid_in <= rd_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    done0_in <= head0_done;
    done1_in <= head1_done;
    done2_in <= head2_done;
    ready0_in <= head0_ready;
    ready1_in <= head1_ready;
    ready2_in <= head2_ready;
    for (int link = 0; link < 4; link++) begin
      time0_in[link] <= head0_tx_time[link];
      time1_in[link] <= head1_tx_time[link];
      time2_in[link] <= head2_tx_time[link];
      stamp0_in[link] <= head0_stamp[link];
      stamp1_in[link] <= head1_stamp[link];
      stamp2_in[link] <= head2_stamp[link];
      beats0_in[link] <= head0_beats[link];
      beats1_in[link] <= head1_beats[link];
      beats2_in[link] <= head2_beats[link];
      rd_beat_in[link] <= '{
        data:  rd_data[link],
        first: rd_first[link],
        last:  rd_last[link],
        half:  rd_half[link],
        sof:   rd_sof[link],
        eof:   rd_eof[link],
        error: rd_error[link]
      };
    end
  end

  // Candidate per link: the oldest head that is neither granted nor discarded. Taken heads
  // are always the oldest ones shown.
  assign seen0 = valid0_in & {4{awake}};
  assign seen1 = valid1_in & {4{awake}};
  assign seen2 = valid2_in & {4{awake}};

  for (genvar link = 0; link < 4; link++) begin : g_candidate
    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      assign entry_in_head0[link][slot] = entry_valid[link][slot] && seen0[link] && (entry_time[link][slot] == time0_in[link]);
      assign entry_in_head1[link][slot] = entry_valid[link][slot] && seen1[link] && (entry_time[link][slot] == time1_in[link]);
      assign entry_in_head2[link][slot] = entry_valid[link][slot] && seen2[link] && (entry_time[link][slot] == time2_in[link]);
    end

    assign taken0[link] = |entry_in_head0[link];
    assign taken1[link] = |entry_in_head1[link];
    assign taken2[link] = |entry_in_head2[link];
    assign candidate_next[link] = (seen0[link] && !taken0[link]) || (seen1[link] && taken0[link] && !taken1[link])
                                || (seen2[link] && taken1[link] && !taken2[link]);
    assign hidden_next[link] = taken0[link] && taken1[link] && taken2[link];
    assign entry_free[link] = !(&entry_valid[link]);
    assign entry_slot[link] = !entry_valid[link][0] ? 2'd0 : (!entry_valid[link][1] ? 2'd1 : 2'd2);
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      candidate_valid <= '0;
      candidate_hidden <= '0;
    end else begin
      candidate_valid <= candidate_next & ~acted;
      candidate_hidden <= hidden_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int link = 0; link < 4; link++) begin
      if (!taken0[link]) begin
        candidate_time[link] <= time0_in[link];
        candidate_stamp[link] <= stamp0_in[link];
        candidate_beats[link] <= beats0_in[link];
        candidate_done[link] <= done0_in[link];
      end else if (!taken1[link]) begin
        candidate_time[link] <= time1_in[link];
        candidate_stamp[link] <= stamp1_in[link];
        candidate_beats[link] <= beats1_in[link];
        candidate_done[link] <= done1_in[link];
      end else begin
        candidate_time[link] <= time2_in[link];
        candidate_stamp[link] <= stamp2_in[link];
        candidate_beats[link] <= beats2_in[link];
        candidate_done[link] <= done2_in[link];
      end
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_empty
    assign candidate_empty[link] = candidate_beats[link] == 9'd0;
  end

  // Carry out of a + b + carry, from a tree of generate and propagate pairs five levels deep.
  // The synthesis keeps a carry chain written bit by bit, and a chain through 24 bits was the
  // longest path of the top.
  function automatic logic carry_out(input logic [23:0] a, input logic [23:0] b, input logic carry);
    logic [31:0] generated;
    logic [31:0] propagated;
    generated = {8'd0, a & b};
    propagated = {8'hFF, a | b};
    generated[0] = generated[0] | (propagated[0] & carry);
    for (int span = 1; span < 32; span = span * 2) begin
      for (int low = 0; low < 32; low = low + 2 * span) begin
        generated[low] = generated[low + span] | (propagated[low + span] & generated[low]);
        propagated[low] = propagated[low + span] & propagated[low];
      end
    end
    return generated[0];
  endfunction

  // Whether a + b + c + carry holds one more multiple of 2^24 than a + b, whose carry out is
  // given as base_carry. A row of full adders gives a sum word and a carry word, the carry tree
  // adds them below bit 24, and the multiples are the top carry word bit plus that carry.
  function automatic logic carries_past(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c,
                                        input logic carry, input logic base_carry);
    logic [23:0] sum_word;
    logic [23:0] carry_word;
    logic        low_carry;
    sum_word = a ^ b ^ c;
    carry_word = (a & b) | (a & c) | (b & c);
    low_carry = carry_out(sum_word, {carry_word[22:0], 1'b0}, carry);
    return base_carry ? (carry_word[23] && low_carry) : (carry_word[23] != low_carry);
  endfunction

  // Whether a lies before b, from the sign of a - b as a signed 24-bit difference
  function automatic logic earlier(input logic [23:0] a, input logic [23:0] b);
    logic carry;
    carry = carry_out({1'b1, a[22:0]}, {1'b0, ~b[22:0]}, 1'b1);
    return a[23] ^ ~b[23] ^ carry;
  endfunction

  // Membership at the SOF
  //
  // A join or a leave is recorded as time_now in the cycle that it shows here. A frame was
  // received by a member when its SOF stamp is at or after the last join and, once the link
  // has left, before the leave. The stamps run two cycles behind time_now, so a frame stamped
  // in the two cycles after a change still counts under the membership before it. A recorded
  // time is dropped 2^23 cycles after it, because by then every frame from before it that is
  // not yet granted has been held longer than the largest HOLD_TIME and is discarded anyway.
  // This keeps every compare within half the time range.
  for (genvar link = 0; link < 4; link++) begin : g_member
    logic join_clk;
    logic leave_clk;

    assign joining[link] = member[link] && !member_seen[link];
    assign leaving[link] = !member[link] && member_seen[link];
    assign join_expiring[link] = join_recent[link] && (time_now == {~joined_at[link][23], joined_at[link][22:0]});
    assign leave_expiring[link] = leave_recent[link] && (time_now == {~left_at[link][23], left_at[link][22:0]});

    tpg_clock_gate u_join_gate (
      .clk         (core_clk),
      .enable      (joining[link] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (join_clk)
    );

    always_ff @(posedge join_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        joined_at[link] <= '0;
      end else begin
        joined_at[link] <= time_now;
      end
    end

    tpg_clock_gate u_leave_gate (
      .clk         (core_clk),
      .enable      (leaving[link] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (leave_clk)
    );

    always_ff @(posedge leave_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        left_at[link] <= '0;
      end else begin
        left_at[link] <= time_now;
      end
    end
  end

  tpg_clock_gate u_member_gate (
    .clk         (core_clk),
    .enable      ((member != member_seen) || (|join_expiring) || (|leave_expiring) || ((|leave_recent) && !trunk_enable) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (member_clk)
  );

  // A frame of a link that left waits for its turn like any other. When the trunk is disabled
  // there is no order to keep, so such frames are discarded.
  always_ff @(posedge member_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      member_seen <= '0;
      join_recent <= '0;
      leave_recent <= '0;
    end else begin
      member_seen <= member;
      for (int link = 0; link < 4; link++) begin
        if (joining[link]) begin
          join_recent[link] <= 1'b1;
        end else if (join_expiring[link]) begin
          join_recent[link] <= 1'b0;
        end

        if (joining[link] || !trunk_enable) begin
          leave_recent[link] <= 1'b0;
        end else if (leaving[link]) begin
          leave_recent[link] <= 1'b1;
        end else if (leave_expiring[link]) begin
          leave_recent[link] <= 1'b0;
        end
      end
    end
  end

  assign ordered = member_seen | leave_recent;

  // Release and expiry of each candidate. Its age in the partitions' local time, which runs
  // two cycles behind time_now, is time_now - 1 - stamp modulo 2^24, taken a cycle ahead of
  // its use. It is due when the age is at least offset plus GUARD and expired when it is above
  // HOLD_TIME, both compared unsigned. Each compare is the carry of one three-input sum,
  // time_now + ~stamp + ~bound (+ 1 for the due check), less the wrap of time_now + ~stamp.
  //
  // Offset plus GUARD is registered, so it follows a new offset or GUARD a cycle late. That can
  // move a release by one cycle in the cycle an offset changes, inside the guard's margin.
  always_ff @(posedge gated_clk) begin
    for (int link = 0; link < 4; link++) begin
      offset_guard[link] <= {1'b0, offset[link]} + {5'd0, cfg_guard};
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_release
    logic [23:0] stamp_inverse;
    logic        above_stamp;

    assign stamp_inverse = ~candidate_stamp[link];
    assign above_stamp = carry_out(time_now, stamp_inverse, 1'b0);
    assign due_now[link] = carries_past(time_now, stamp_inverse, ~{11'd0, offset_guard[link]}, 1'b1, above_stamp);
    assign expired_now[link] = carries_past(time_now, stamp_inverse, ~{1'b0, cfg_hold_time}, 1'b0, above_stamp);

    logic after_join;
    logic before_leave;

    assign after_join = !join_recent[link] || !earlier(candidate_stamp[link], joined_at[link]);
    assign before_leave = leave_recent[link] && earlier(candidate_stamp[link], left_at[link]);
    assign admitted_now[link] = after_join && (member_seen[link] || before_leave);
  end

  // Pairs in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3). A bit is set when the lower link
  // of its pair goes first, and ties go to the lower link, so that exactly one candidate wins.
  assign order_difference[0] = candidate_time[0] + ~candidate_time[1];
  assign order_difference[1] = candidate_time[0] + ~candidate_time[2];
  assign order_difference[2] = candidate_time[0] + ~candidate_time[3];
  assign order_difference[3] = candidate_time[1] + ~candidate_time[2];
  assign order_difference[4] = candidate_time[1] + ~candidate_time[3];
  assign order_difference[5] = candidate_time[2] + ~candidate_time[3];

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      goes_first <= '0;
      ranked <= '0;
      hidden <= '0;
      due <= '0;
      expired <= '0;
      admitted <= '0;
    end else begin
      for (int pair = 0; pair < 6; pair++) begin
        goes_first[pair] <= order_difference[pair][23];
      end
      due <= due_now;
      expired <= expired_now;
      admitted <= admitted_now;
      ranked <= candidate_valid & ~acted;
      hidden <= candidate_hidden;
    end
  end

  // Data of a link is stale for two cycles after it is granted or discarded
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int link = 0; link < 4; link++) begin
        stale[link] <= '0;
      end
    end else begin
      for (int link = 0; link < 4; link++) begin
        if (acted[link]) begin
          stale[link] <= 2'd2;
        end else if (stale[link] != 2'd0) begin
          stale[link] <= stale[link] - 2'd1;
        end
      end
    end
  end

  assign any_stale = (stale[0] != 2'd0) || (stale[1] != 2'd0) || (stale[2] != 2'd0) || (stale[3] != 2'd0);

  // Sticky due and expiry bits, so that a held frame never looks new again when the time wraps
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      due_held <= '0;
      expired_held <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        if (acted[link] || (stale[link] != 2'd0) || !ranked[link]) begin
          due_held[link] <= 1'b0;
          expired_held[link] <= 1'b0;
        end else begin
          due_held[link] <= due_held[link] || due[link];
          expired_held[link] <= expired_held[link] || expired[link];
        end
      end
    end
  end

  // Selection of the earliest candidate received by a member
  assign in_order = ranked & admitted;

  assign first_of[0] = {!goes_first[2], !goes_first[1], !goes_first[0], 1'b0};
  assign first_of[1] = {!goes_first[4], !goes_first[3], 1'b0, goes_first[0]};
  assign first_of[2] = {!goes_first[5], 1'b0, goes_first[3], goes_first[1]};
  assign first_of[3] = {1'b0, goes_first[5], goes_first[4], goes_first[2]};

  for (genvar link = 0; link < 4; link++) begin : g_winner
    assign winner[link] = in_order[link] && !(|(in_order & first_of[link]));
  end

  // An ordered link whose three shown heads are all taken may hold a fourth frame that we
  // cannot see yet and that could go before the winner, so nothing is granted until the
  // link's heads move up. With three granted heads F1, F2, F3 and frames of at least 3 beats,
  // the wait costs no more than the one idle cycle allowed between frames on sw_out:
  //  - A grant needs the second place of the queue free, so at most one granted frame still
  //    takes credits, and F1 and F2 have all of theirs.
  //  - A credit decided in cycle c is read in the partition in c + 2 once its frame is done,
  //    and a frame whose last beat is read in cycle r leaves our view in r + 4 (capture and
  //    pop, head registers, input registers). With F1 read out in r, the frame behind F3 is
  //    ranked in r + 6, granted and credited at once, and its first beat is read in r + 8.
  //  - F2 and F3 follow F1 with at least 6 beats, one a cycle, so F3 ends in r + 6 or later,
  //    and a start in r + 8 leaves one idle cycle at most.
  // A discarded head leaves our view four cycles after the discard, and heads are taken in
  // order at least three cycles apart, so a discarded head can only be the third, behind two
  // granted ones. Then only F2 follows F1, and the next frame can start up to 4 idle cycles
  // after F2. A truncated F2 or F3 of one or two beats adds an idle cycle for each beat below
  // three.
  assign clear = !(|(hidden & ordered));

  always_comb begin
    winner_link = 2'd0;
    for (int link = 3; link >= 0; link--) begin
      if (winner[link]) begin
        winner_link = 2'(link);
      end
    end
  end

  // Discards: frames received while their link was not a member, frames held past the hold
  // time, and empty frames
  for (genvar link = 0; link < 4; link++) begin : g_discard
    assign discard_need[link] = ranked[link] && (stale[link] == 2'd0) && candidate_done[link] && entry_free[link]
                              && (!admitted[link] || expired_held[link] || expired[link] || candidate_empty[link]);
  end

  assign discard_pick = discard_need & ~(discard_need - 4'd1);
  assign discard_fire = |discard_need;

  // A grant waits for a free place in the queue, which keeps the credit checks off its path
  assign queue_space = !queue1_valid;
  assign grant_fire = trunk_formed && !any_stale && (|winner) && clear && (due_held[winner_link] || due[winner_link])
                    && !candidate_empty[winner_link] && !discard_need[winner_link] && entry_free[winner_link] && queue_space;
  assign grant_pick = grant_fire ? winner : 4'b0000;
  assign acted = grant_pick | discard_pick;

  // Frames granted or discarded stay listed until the partition no longer shows them
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int link = 0; link < 4; link++) begin
        entry_valid[link] <= '0;
      end
    end else begin
      for (int link = 0; link < 4; link++) begin
        for (int slot = 0; slot < 3; slot++) begin
          if (acted[link] && (entry_slot[link] == 2'(slot))) begin
            entry_valid[link][slot] <= 1'b1;
          end else if (!entry_in_head0[link][slot] && !entry_in_head1[link][slot] && !entry_in_head2[link][slot]) begin
            entry_valid[link][slot] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int link = 0; link < 4; link++) begin
      for (int slot = 0; slot < 3; slot++) begin
        if (acted[link] && (entry_slot[link] == 2'(slot))) begin
          entry_time[link][slot] <= candidate_time[link];
        end
      end
    end
  end

  // Credits in grant order, one frame at a time
  //
  // A partition reads a granted frame only once it is ready, and a credit decided in cycle c is
  // read at c + 2 at the earliest and reaches the select at c + 6. A frame ready there in cycle
  // D shows ready here from D + 1, and before that it gets at most EARLY_CREDITS, read in D to
  // D + 2. Every later credit is decided in D + 1 or after and is read at c + 2, or once its beat
  // has a written beat behind it. A ready frame gets credits for the beats shown written, and a
  // done one the rest. The next frame gets its first credit only once this one shows done and
  // has all its credits, so its beats follow this frame's last beat on any partition, one idle
  // cycle later at most, or two after a last beat that waited for the close. Three early
  // credits fill the cycles from D to D + 2, just ahead of the first credit decided in D + 1, so
  // a frame that becomes ready while it is being credited is read without a gap.
  assign queue0_in_head0 = entry_in_head0[queue0_link][queue0_slot];
  assign queue0_in_head1 = entry_in_head1[queue0_link][queue0_slot];
  assign queue0_in_head2 = entry_in_head2[queue0_link][queue0_slot];
  assign queue0_done0 = done0_in[queue0_link];
  assign queue0_done1 = done1_in[queue0_link];
  assign queue0_done2 = done2_in[queue0_link];
  assign queue0_ready0 = ready0_in[queue0_link];
  assign queue0_ready1 = ready1_in[queue0_link];
  assign queue0_ready2 = ready2_in[queue0_link];
  assign queue0_beats0 = beats0_in[queue0_link];
  assign queue0_beats1 = beats1_in[queue0_link];
  assign queue0_beats2 = beats2_in[queue0_link];
  assign queue0_limit0 = (queue0_ready0 || (queue0_beats0 < EARLY_CREDITS)) ? queue0_beats0 : EARLY_CREDITS;
  assign queue0_limit1 = (queue0_ready1 || (queue0_beats1 < EARLY_CREDITS)) ? queue0_beats1 : EARLY_CREDITS;
  assign queue0_limit2 = (queue0_ready2 || (queue0_beats2 < EARLY_CREDITS)) ? queue0_beats2 : EARLY_CREDITS;

  // A frame that the partition no longer shows has been read out, so it was finished before
  always_comb begin
    queue0_finished = 1'b1;
    queue0_short = 1'b0;
    if (queue0_in_head0) begin
      queue0_finished = queue0_done0 && (credited == queue0_beats0);
      queue0_short = credited < queue0_limit0;
    end else if (queue0_in_head1) begin
      queue0_finished = queue0_done1 && (credited == queue0_beats1);
      queue0_short = credited < queue0_limit1;
    end else if (queue0_in_head2) begin
      queue0_finished = queue0_done2 && (credited == queue0_beats2);
      queue0_short = credited < queue0_limit2;
    end
  end

  assign queue0_active = queue0_valid && !queue0_finished;

  // A granted frame has at least one beat written, so the next frame can take a credit at once
  always_comb begin
    target_valid = 1'b0;
    target_link = queue0_link;
    target_available = 1'b0;
    if (queue0_active) begin
      target_valid = 1'b1;
      target_available = queue0_short;
    end else if (queue1_valid) begin
      target_valid = 1'b1;
      target_link = queue1_link;
      target_available = 1'b1;
    end else if (grant_fire) begin
      target_valid = 1'b1;
      target_link = winner_link;
      target_available = 1'b1;
    end
  end

  assign credited_next = credited + 9'd1;
  assign room = ({1'b0, fifo_count} + {4'd0, sw_out_valid} + {1'b0, in_flight}) < SLOTS;
  assign credit_fire = target_valid && target_available && room;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue0_valid <= 1'b0;
      queue0_link <= '0;
      queue0_slot <= '0;
      queue1_valid <= 1'b0;
      queue1_link <= '0;
      queue1_slot <= '0;
      credited <= '0;
      in_flight <= '0;
    end else begin
      if (!queue0_active) begin
        queue0_valid <= queue1_valid || grant_fire;
        queue0_link <= queue1_valid ? queue1_link : winner_link;
        queue0_slot <= queue1_valid ? queue1_slot : entry_slot[winner_link];
        queue1_valid <= queue1_valid && grant_fire;
        credited <= {8'd0, credit_fire};
      end else begin
        queue1_valid <= queue1_valid || grant_fire;
        if (credit_fire) begin
          credited <= credited_next;
        end
      end
      if (grant_fire && (queue1_valid || queue0_active)) begin
        queue1_link <= winner_link;
        queue1_slot <= entry_slot[winner_link];
      end
      in_flight <= in_flight + {3'd0, credit_fire} - {3'd0, arriving_valid};
    end
  end

  // Read control to the partitions
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      merge_grant <= '0;
      merge_discard <= '0;
      merge_credit <= '0;
      event_discarded <= 1'b0;
    end else begin
      merge_grant <= grant_pick;
      merge_discard <= discard_pick;
      for (int link = 0; link < 4; link++) begin
        merge_credit[link] <= credit_fire && (target_link == 2'(link));
      end
      event_discarded <= discard_fire;
    end
  end

  // 4:1 select of the arriving beat
  always_comb begin
    arriving = '0;
    for (int link = 0; link < 4; link++) begin
      arriving = arriving | (rd_beat_in[link] & {$bits(beat_t){rd_valid_in[link]}});
    end
  end

  assign arriving_valid = |rd_valid_in;

  // Output FIFO, bypassed when empty
  assign fifo_empty = fifo_count == 4'd0;
  assign output_free = !sw_out_valid || sw_out_ready;
  assign pop = output_free && !fifo_empty;
  assign push = arriving_valid && !(output_free && fifo_empty);

  // Both counts are formed ahead, so that sw_out_ready, which arrives late, only picks one
  assign count_if_free = fifo_empty ? 4'd0 : fifo_count + {3'd0, arriving_valid} - 4'd1;
  assign count_if_held = fifo_count + {3'd0, arriving_valid};

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? 4'd0 : read_pointer + 4'd1;
      end
      fifo_count <= output_free ? count_if_free : count_if_held;
    end
  end

  // Each entry is clocked only by its own write. The write leaves out sw_out_ready, which keeps
  // the output port off these gates, and may fill the free slot with a beat that bypasses it.
  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_fifo
    assign slot_write[slot] = arriving_valid && (sw_out_valid || !fifo_empty) && (write_pointer == 4'(slot));

    logic slot_clk;

    tpg_clock_gate u_gate (
      .clk         (gated_clk),
      .enable      (slot_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    beat_t value;

    always_ff @(posedge slot_clk) begin
      value <= arriving;
    end

    assign fifo[slot] = value;
  end

  // Output register
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sw_out_valid <= 1'b0;
      event_frame_out <= 1'b0;
    end else begin
      if (output_free) begin
        sw_out_valid <= !fifo_empty || arriving_valid;
      end
      event_frame_out <= sw_out_valid && sw_out_ready && sw_out_last;
    end
  end

  always_comb begin
    fifo_head = '0;
    for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
      if (read_pointer == 4'(slot)) begin
        fifo_head = fifo[slot];
      end
    end
  end

  assign next_beat = fifo_empty ? arriving : fifo_head;

  // The flags are reset so that no control output is unknown after reset. The data needs none.
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sw_out_first <= 1'b0;
      sw_out_last <= 1'b0;
      sw_out_half <= 1'b0;
      sw_out_sof <= '0;
      sw_out_eof <= '0;
      sw_out_error <= 1'b0;
    end else if (output_free) begin
      sw_out_first <= next_beat.first;
      sw_out_last <= next_beat.last;
      sw_out_half <= next_beat.half;
      sw_out_sof <= next_beat.sof;
      sw_out_eof <= next_beat.eof;
      sw_out_error <= next_beat.error;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (output_free) begin
      sw_out_data <= next_beat.data;
    end
  end

endmodule
