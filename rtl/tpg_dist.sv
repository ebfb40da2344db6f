// Distributor: whole frames from the switch core to the links
//
// Beats from sw_in enter a two-entry skid buffer, so sw_in_ready comes straight from a
// register. The first beat of a frame picks the next eligible link after the previous
// one, and every beat of the frame then goes to that link's beat register. Frame credit,
// beats given and transmit buffer occupancy are counted here per link from the dispatch,
// because the partition's own status reaches the top several cycles late, and the beats
// given are held against the far end's freed count. A queue keeps the link of every
// dispatched frame in dispatch order, and its oldest link gets its start pulse once the
// first TIME word of the frame before has been reported.
module tpg_dist #(
  parameter int DESC_DEPTH = 32
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // stream from the switch core
  input  logic [63:0] sw_in_data,
  input  logic        sw_in_valid,
  output logic        sw_in_ready,
  input  logic        sw_in_first,
  input  logic        sw_in_last,
  input  logic        sw_in_half,
  input  logic [2:0]  sw_in_sof,
  input  logic [2:0]  sw_in_eof,

  // eligibility
  input  logic [3:0]  cfg_link_enable,
  input  logic [3:0]  member,
  input  logic [3:0]  link_up,
  input  logic [3:0]  peer_member,

  // transmit status from the partitions
  input  logic [3:0]  link_tx_entry_free,
  input  logic [3:0]  link_tx_time_sent,
  input  logic [3:0]  link_credit_return,
  input  logic [15:0] link_freed [4],

  // beats to the partitions
  output logic [3:0]  dist_ahead,
  output logic [3:0]  dist_valid,
  output logic [63:0] dist_data [4],
  output logic [3:0]  dist_first,
  output logic [3:0]  dist_last,
  output logic [3:0]  dist_half,
  output logic [2:0]  dist_sof [4],
  output logic [2:0]  dist_eof [4],
  output logic [3:0]  dist_start,

  output logic        event_frame_in
);

  localparam int CREDIT_BITS = $clog2(DESC_DEPTH + 1);
  localparam logic [CREDIT_BITS-1:0] FULL_CREDIT = CREDIT_BITS'(DESC_DEPTH);

  // A maximum frame is 267 beats, so a link may take one while at most 245 of the far end's
  // 512 beats are given and not freed. The counts lag the dispatch by two beats, and the
  // eligibility adds those beats back, so both limits are exact. The room check needs no
  // such care, since it only has to keep the 256 entries from overflowing.
  localparam logic [15:0] OUTSTANDING_LIMIT = 16'd245;
  localparam logic [8:0] OCCUPANCY_LIMIT = 9'd48;
  localparam logic [8:0] ROOM_LIMIT = 9'd253;

  // A link takes a frame only while its 48 beats hold at most 16 minimum frames, so at most
  // 17 frames of each link wait for their turn.
  localparam int ORDER_DEPTH = 68;
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam logic [ORDER_BITS-1:0] ORDER_LAST = ORDER_BITS'(ORDER_DEPTH - 1);

  typedef struct packed {
    logic [63:0] data;
    logic        first;
    logic        last;
    logic        half;
    logic [2:0]  sof;
    logic [2:0]  eof;
  } beat_t;

  logic              gated_clk;
  logic              unit_enable;

  logic [3:0]        credit_return_in;
  logic [3:0]        entry_free_in;
  logic [3:0]        time_sent_in;
  logic [15:0]       freed_in [4];

  beat_t             in_beat;
  beat_t             head;
  beat_t             spare;
  logic              head_valid;
  logic              spare_valid;
  logic              spare_valid_next;
  logic              accept;
  logic              pop;
  logic              in_frame;
  logic              in_frame_next;

  logic [3:0]        eligible;
  logic [3:0]        room;
  logic [1:0]        last_link;
  logic [1:0]        choice;
  logic              choice_valid;
  logic [1:0]        current_link;
  logic [1:0]        target;
  logic              target_ready;

  logic [3:0]        up_seen;
  logic [3:0]        up_rise;
  logic [3:0]        beat_sent;
  logic [3:0]        frame_started;

  logic [CREDIT_BITS-1:0]  frame_credit [4];
  logic [15:0]             beats_given [4];
  logic [15:0]             outstanding [4];
  logic [8:0]              occupancy [4];
  logic [1:0]              in_flight [4];

  logic [1:0]              order_link [ORDER_DEPTH];
  logic [ORDER_BITS-1:0]   order_write;
  logic [ORDER_BITS-1:0]   order_read;
  logic                    order_empty;
  logic                    order_push;
  logic                    order_wait;
  logic                    turn_free;
  logic                    start_fire;

  // Clock gate, open while beats or credit events are present. The skid buffer has a gate of
  // its own, so that no port drives this enable. Reset opens the gate too, so that the
  // registers behind it take their reset at the first edge even when the reset gives no
  // falling edge of its own (a simulation that starts with it low).
  assign up_rise = link_up & ~up_seen;
  assign unit_enable = head_valid || spare_valid || (|dist_valid) || (|credit_return_in) || (|entry_free_in) || (link_up != up_seen)
                     || !order_empty || (|time_sent_in) || (|dist_start) || !core_rst_n;

  tpg_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Partition inputs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      credit_return_in <= '0;
      entry_free_in <= '0;
      time_sent_in <= '0;
    end else begin
      credit_return_in <= link_credit_return;
      entry_free_in <= link_tx_entry_free;
      time_sent_in <= link_tx_time_sent;
    end
  end

  // Freed counts, on the ungated clock, since a FREED may arrive while the unit is idle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int link = 0; link < 4; link++) begin
        freed_in[link] <= '0;
      end
    end else begin
      for (int link = 0; link < 4; link++) begin
        freed_in[link] <= link_freed[link];
      end
    end
  end

  // Skid buffer
  assign in_beat = '{
    data:  sw_in_data,
    first: sw_in_first,
    last:  sw_in_last,
    half:  sw_in_half,
    sof:   sw_in_sof,
    eof:   sw_in_eof
  };

  assign accept = sw_in_valid && sw_in_ready;
  assign spare_valid_next = spare_valid ? !pop : (accept && head_valid && !pop);
  assign in_frame_next = accept ? (sw_in_first || in_frame) && !sw_in_last : in_frame;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      head_valid <= spare_valid || accept || (head_valid && !pop);
      spare_valid <= spare_valid_next;
      in_frame <= in_frame_next;
    end
  end

  // A beat reaches a beat register only from a valid head, so a copy of head_valid for each
  // partition is high in the cycle before every beat that it gets. It opens the partition's
  // edge gate, because the beat itself arrives too late to drive one.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dist_ahead <= '0;
    end else begin
      dist_ahead <= {4{spare_valid || accept || (head_valid && !pop)}};
    end
  end

  // Skid registers, clocked only with a beat. Their enable comes from sw_in_valid, 4.3 ns
  // after the edge, which leaves about 4 ns for the gate's setup.
  logic skid_clk;

  tpg_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (accept || spare_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if ((!head_valid || pop) && (spare_valid || accept)) begin
      head <= spare_valid ? spare : in_beat;
    end
    if (!spare_valid && accept) begin
      spare <= in_beat;
    end
  end

  // Ready for a first beat only while some link is eligible
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sw_in_ready <= 1'b0;
      event_frame_in <= 1'b0;
    end else begin
      sw_in_ready <= !spare_valid_next && (in_frame_next || (|eligible));
      event_frame_in <= accept && sw_in_first;
    end
  end

  // Link choice, round robin after the link that took the previous frame
  always_comb begin
    choice = last_link;
    choice_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (eligible[2'(last_link + 2'(step))]) begin
        choice = 2'(last_link + 2'(step));
        choice_valid = 1'b1;
      end
    end
  end

  assign target = head.first ? choice : current_link;
  assign target_ready = head.first ? (choice_valid && room[choice]) : room[current_link];
  assign pop = head_valid && target_ready;

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      last_link <= 2'd3;
      current_link <= '0;
    end else if (pop) begin
      current_link <= target;
      if (head.first) begin
        last_link <= target;
      end
    end
  end

  // Counts follow the beat registers, a cycle after the dispatch, to keep the choice off their adders
  for (genvar link = 0; link < 4; link++) begin : g_event
    assign beat_sent[link] = pop && (target == 2'(link));
    assign frame_started[link] = dist_valid[link] && dist_first[link];
  end

  // Beat registers, one per link
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dist_valid <= '0;
    end else begin
      dist_valid <= beat_sent;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int link = 0; link < 4; link++) begin
      dist_data[link] <= head.data;
      dist_first[link] <= head.first;
      dist_last[link] <= head.last;
      dist_half[link] <= head.half;
      dist_sof[link] <= head.sof;
      dist_eof[link] <= head.eof;
    end
  end

  // Frame credit, beats given and transmit buffer occupancy per link
  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_seen <= '0;
      for (int link = 0; link < 4; link++) begin
        frame_credit[link] <= FULL_CREDIT;
        beats_given[link] <= '0;
        occupancy[link] <= '0;
      end
    end else begin
      up_seen <= link_up;
      for (int link = 0; link < 4; link++) begin
        if (up_rise[link]) begin
          frame_credit[link] <= FULL_CREDIT;
          beats_given[link] <= '0;
        end else begin
          if (frame_started[link] && !(credit_return_in[link] && (frame_credit[link] != FULL_CREDIT))) begin
            frame_credit[link] <= frame_credit[link] - 1'b1;
          end else if (!frame_started[link] && credit_return_in[link] && (frame_credit[link] != FULL_CREDIT)) begin
            frame_credit[link] <= frame_credit[link] + 1'b1;
          end
          beats_given[link] <= beats_given[link] + 16'(dist_valid[link]);
        end
        if (dist_valid[link] && !(entry_free_in[link] && (occupancy[link] != '0))) begin
          occupancy[link] <= occupancy[link] + 1'b1;
        end else if (!dist_valid[link] && entry_free_in[link] && (occupancy[link] != '0)) begin
          occupancy[link] <= occupancy[link] - 1'b1;
        end
      end
    end
  end

  // Eligibility for the next frame and room for the next beat. The beats of this cycle and
  // the last are not in the counts yet, so the limits are lowered by them. Beats given less
  // beats freed is a signed 16-bit difference, and a negative one counts as room.
  logic [3:0] beat_credit;
  logic [3:0] buffer_space;

  for (genvar link = 0; link < 4; link++) begin : g_eligible
    assign in_flight[link] = {1'b0, dist_valid[link]} + {1'b0, beat_sent[link]};
    assign outstanding[link] = beats_given[link] - freed_in[link];

    always_comb begin
      case (in_flight[link])
        2'd0: begin
          beat_credit[link] = outstanding[link][15] || (outstanding[link] <= OUTSTANDING_LIMIT);
          buffer_space[link] = occupancy[link] <= OCCUPANCY_LIMIT;
        end
        2'd1: begin
          beat_credit[link] = outstanding[link][15] || (outstanding[link] <= OUTSTANDING_LIMIT - 16'd1);
          buffer_space[link] = occupancy[link] <= OCCUPANCY_LIMIT - 9'd1;
        end
        default: begin
          beat_credit[link] = outstanding[link][15] || (outstanding[link] <= OUTSTANDING_LIMIT - 16'd2);
          buffer_space[link] = occupancy[link] <= OCCUPANCY_LIMIT - 9'd2;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      eligible <= '0;
      room <= '0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        eligible[link] <= cfg_link_enable[link] && link_up[link] && up_seen[link] && member[link] && peer_member[link] && (frame_credit[link] != '0) && beat_credit[link] && buffer_space[link];
        room[link] <= (occupancy[link] <= ROOM_LIMIT);
      end
    end
  end

  // Turns in dispatch order
  //
  // The report of a first TIME word arrives through two registers and the start pulse leaves
  // through two, so we decide the next start straight from the input register to keep the
  // round trip at four cycles.
  logic [ORDER_BITS:0] order_count;

  assign order_push = pop && head.first;
  assign order_empty = order_count == '0;
  assign turn_free = !order_wait || (|time_sent_in);
  assign start_fire = turn_free && !order_empty;

  always_ff @(posedge gated_clk) begin
    if (order_push) begin
      order_link[order_write] <= target;
    end
  end

  always_ff @(posedge gated_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      order_wait <= 1'b0;
      dist_start <= '0;
    end else begin
      if (order_push) begin
        order_write <= (order_write == ORDER_LAST) ? '0 : order_write + 1'b1;
      end
      if (start_fire) begin
        order_read <= (order_read == ORDER_LAST) ? '0 : order_read + 1'b1;
      end
      if (order_push && !start_fire) begin
        order_count <= order_count + 1'b1;
      end else if (!order_push && start_fire) begin
        order_count <= order_count - 1'b1;
      end
      if (start_fire) begin
        order_wait <= 1'b1;
      end else if (|time_sent_in) begin
        order_wait <= 1'b0;
      end
      for (int link = 0; link < 4; link++) begin
        dist_start[link] <= start_fire && (order_link[order_read] == 2'(link));
      end
    end
  end

endmodule
