// Receive decoder: ordered sets, link state, frame boundaries and truncation
//
// Each word from the PCS is registered at the port and classified in the next cycle. The
// decoder keeps the link state (what the transmitter must send), recognizes primitive
// sequences, and follows the open frame, closing it as truncated on an unexpected word, a
// silent line, an overlong frame or its age. Our own sets count only as unbroken runs of
// checked words: a TIME pair gives the SOF its transmit time, SENT and FREED pairs carry beat
// counts, and a MARKER triple gives the link's latency, the local arrival time of its first
// word less its transmit time.
module link_rx_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // link port
  input  logic [31:0] link_rx_data,
  input  logic [3:0]  link_rx_ctrl,
  input  logic        link_rx_valid,

  // configuration and state of the rest
  input  logic        link_enable,
  input  logic        transmit_stuck,
  input  logic [23:0] time_local,
  input  logic        buffer_empty,

  // word to the CRC checker
  output logic [31:0] check_word,
  output logic        check_start,
  output logic        check_update,
  output logic        check_end,

  // frame events
  output logic        frame_sof,
  output logic        frame_data,
  output logic [31:0] frame_word,
  output logic        frame_eof,
  output logic [2:0]  frame_eof_code,
  output logic        frame_truncate,

  // SOF fields of the open frame
  output logic [2:0]  sof_code,
  output logic [23:0] sof_stamp,
  output logic [23:0] sof_base,
  output logic [15:0] sof_time,
  output logic        sof_time_good,

  // primitives for the credit logic
  output logic        rx_r_rdy,
  output logic        rx_bb_scs,
  output logic        rx_bb_scr,
  output logic [7:0]  rx_bb_count,
  output logic        rx_sent,
  output logic        rx_freed,
  output logic [15:0] rx_beat_count,

  // marker
  output logic        marker_valid,
  output logic [23:0] marker_latency,
  output logic        peer_member,

  // link state
  output logic        line_active,
  output logic [1:0]  line_primitive,
  output logic        link_up
);

  localparam logic [2:0] STATE_ACTIVE = 3'd0;
  localparam logic [2:0] STATE_OLS    = 3'd1;
  localparam logic [2:0] STATE_NOS    = 3'd2;
  localparam logic [2:0] STATE_LR     = 3'd3;
  localparam logic [2:0] STATE_LRR    = 3'd4;

  localparam logic [1:0] PRIMITIVE_OLS = 2'd0;
  localparam logic [1:0] PRIMITIVE_NOS = 2'd1;
  localparam logic [1:0] PRIMITIVE_LR  = 2'd2;
  localparam logic [1:0] PRIMITIVE_LRR = 2'd3;

  localparam logic [8:0]  SILENT_LOSS   = 9'd256;
  localparam logic [8:0]  SILENT_FRAME  = 9'd16;
  localparam logic [10:0] AGE_LIMIT     = 11'd1200;
  localparam logic [9:0]  DATA_LIMIT    = 10'd535;
  localparam logic [3:0]  UP_WORDS      = 4'd8;

  // port register
  logic [31:0] port_data;
  logic [3:0]  port_ctrl;
  logic        port_valid;

  // Every reader of the word also tests port_valid, so the word is loaded only with its valid,
  // and only when it differs from the one held. A line of idles then leaves it still.
  logic port_clk;

  tpg_clock_gate u_port_gate (
    .clk         (clk),
    .enable      ((link_rx_valid && ({link_rx_data, link_rx_ctrl} != {port_data, port_ctrl})) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= link_rx_valid;
    end
  end

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
      port_ctrl <= '0;
    end else begin
      port_data <= link_rx_data;
      port_ctrl <= link_rx_ctrl;
    end
  end

  // classification
  logic [7:0] byte3;
  logic [7:0] byte2;
  logic [7:0] byte1;
  logic [7:0] byte0;
  logic       is_data;
  logic       is_set;
  logic       is_pair;
  logic       is_idle;
  logic       is_r_rdy;
  logic       is_bb_scs;
  logic       is_bb_scr;
  logic       is_primitive;
  logic [1:0] primitive_kind;
  logic       is_sof;
  logic [2:0] sof_code_in;
  logic       is_eof;
  logic [2:0] eof_code_in;
  logic       eof_normal;
  logic       eof_invert;

  assign byte3 = port_data[31:24];
  assign byte2 = port_data[23:16];
  assign byte1 = port_data[15:8];
  assign byte0 = port_data[7:0];

  assign is_data = port_ctrl == 4'b0000;
  assign is_set = (port_ctrl == 4'b1000) && (byte3 == 8'hBC);
  assign is_pair = byte1 == byte0;

  assign is_idle = is_set && (byte2 == 8'h95) && (byte1 == 8'hB5) && is_pair;
  assign is_r_rdy = is_set && (byte2 == 8'h95) && (byte1 == 8'h4A) && is_pair;
  assign is_bb_scs = is_set && (byte2 == 8'h96) && (byte0 == ~byte1);
  assign is_bb_scr = is_set && (byte2 == 8'hA6) && (byte0 == (byte1 ^ 8'hA5));

  always_comb begin
    is_primitive = is_set;
    primitive_kind = PRIMITIVE_OLS;
    case (port_data[23:0])
      24'h55BF45: primitive_kind = PRIMITIVE_NOS;
      24'h358A55: primitive_kind = PRIMITIVE_OLS;
      24'h49BF49: primitive_kind = PRIMITIVE_LR;
      24'h35BF49: primitive_kind = PRIMITIVE_LRR;
      default:    is_primitive = 1'b0;
    endcase
  end

  // Words of our own sets: one payload byte and its check byte, the payload XOR 0x5A. The
  // check of a marker's first word also takes in m as bit 7.
  logic mark_bit;
  logic is_checked;
  logic is_time_first;
  logic is_time_second;
  logic is_sent_first;
  logic is_sent_second;
  logic is_freed_first;
  logic is_freed_second;
  logic is_marker_first;
  logic is_marker_second;
  logic is_marker_third;
  logic is_own;

  assign mark_bit = byte2 == 8'hD1;
  assign is_checked = is_set && (byte0 == (byte1 ^ 8'h5A ^ {mark_bit, 7'd0}));
  assign is_time_first = is_checked && (byte2 == 8'hE0);
  assign is_time_second = is_checked && (byte2 == 8'hE8);
  assign is_sent_first = is_checked && (byte2 == 8'hC4);
  assign is_sent_second = is_checked && (byte2 == 8'hCC);
  assign is_freed_first = is_checked && (byte2 == 8'hC0);
  assign is_freed_second = is_checked && (byte2 == 8'hC8);
  assign is_marker_first = is_checked && (byte2[7:1] == 7'b1101_000);
  assign is_marker_second = is_checked && (byte2 == 8'hD8);
  assign is_marker_third = is_checked && (byte2 == 8'hDC);
  assign is_own = is_time_first || is_time_second || is_sent_first || is_sent_second || is_freed_first
                || is_freed_second || is_marker_first || is_marker_second || is_marker_third;

  // SOF codes
  always_comb begin
    is_sof = is_set && (byte2 == 8'hB5) && is_pair;
    sof_code_in = 3'd0;
    case (byte1)
      8'h58:   sof_code_in = 3'd0;
      8'h57:   sof_code_in = 3'd1;
      8'h37:   sof_code_in = 3'd2;
      8'h55:   sof_code_in = 3'd3;
      8'h35:   sof_code_in = 3'd4;
      8'h56:   sof_code_in = 3'd5;
      8'h36:   sof_code_in = 3'd6;
      8'h17:   sof_code_in = 3'd7;
      default: is_sof = 1'b0;
    endcase
  end

  // EOF codes, with either disparity of the second character
  assign eof_normal = (byte2 == 8'h95) || (byte2 == 8'hB5);
  assign eof_invert = (byte2 == 8'h8A) || (byte2 == 8'hAA);

  always_comb begin
    is_eof = is_set && is_pair && (eof_normal || eof_invert);
    eof_code_in = 3'd0;
    case (byte1)
      8'hD5:   eof_code_in = eof_invert ? 3'd2 : 3'd0;
      8'h75:   eof_code_in = 3'd1;
      8'hF5:   eof_code_in = 3'd3;
      8'h95:   eof_code_in = eof_invert ? 3'd5 : 3'd4;
      8'h99:   eof_code_in = eof_invert ? 3'd7 : 3'd6;
      default: is_eof = 1'b0;
    endcase
    if (eof_invert && ((byte1 == 8'h75) || (byte1 == 8'hF5))) begin
      is_eof = 1'b0;
    end
  end

  // line silence
  logic [8:0] silent_count;
  logic [8:0] silent_next;
  logic       signal_lost;

  // The count stays at zero while the link is disabled, so it starts from zero when the link
  // is enabled again, also after the top has stopped the partition's clock
  assign silent_next = (port_valid || !link_enable) ? 9'd0 : (silent_count == SILENT_LOSS) ? SILENT_LOSS : silent_count + 9'd1;
  assign signal_lost = silent_next == SILENT_LOSS;

  // A line that keeps its valid high holds the count at zero, so it is clocked only when it moves
  logic silent_clk;

  tpg_clock_gate u_silent_gate (
    .clk         (clk),
    .enable      ((silent_next != silent_count) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (silent_clk)
  );

  always_ff @(posedge silent_clk or negedge rst_n) begin
    if (!rst_n) begin
      silent_count <= '0;
    end else begin
      silent_count <= silent_next;
    end
  end

  // primitive sequences
  logic [1:0] sequence_kind;
  logic [1:0] sequence_run;
  logic       sequence_seen;

  assign sequence_seen = sequence_run == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_kind <= PRIMITIVE_OLS;
      sequence_run <= '0;
    end else if (!link_enable || signal_lost) begin
      sequence_run <= '0;
    end else if (port_valid) begin
      if (!is_primitive) begin
        sequence_run <= '0;
      end else if ((primitive_kind == sequence_kind) && (sequence_run != 2'd0)) begin
        if (!sequence_seen) begin
          sequence_run <= sequence_run + 2'd1;
        end
      end else begin
        sequence_kind <= primitive_kind;
        sequence_run <= 2'd1;
      end
    end
  end

  // Link state. Neither LR nor LRR goes out, and the link does not come up, while frames
  // are still held here, because the far end restarts its frame and beat credit at zero.
  logic [2:0] line_state;
  logic [2:0] line_next;
  logic       active_now;
  logic       active_next;

  always_comb begin
    line_next = line_state;
    if (!link_enable) begin
      line_next = STATE_OLS;
    end else if (signal_lost) begin
      line_next = STATE_NOS;
    end else if (transmit_stuck) begin
      line_next = STATE_OLS;
    end else if (sequence_seen) begin
      case (sequence_kind)
        PRIMITIVE_NOS: line_next = STATE_OLS;
        PRIMITIVE_OLS: line_next = buffer_empty ? STATE_LR : STATE_OLS;
        PRIMITIVE_LR:  line_next = buffer_empty ? STATE_LRR : STATE_OLS;
        default:       line_next = buffer_empty ? STATE_ACTIVE : STATE_OLS;
      endcase
    end else if ((line_state == STATE_LRR) && port_valid && is_idle) begin
      line_next = STATE_ACTIVE;
    end
  end

  assign active_now = line_state == STATE_ACTIVE;
  assign active_next = line_next == STATE_ACTIVE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_state <= STATE_OLS;
    end else begin
      line_state <= line_next;
    end
  end

  assign line_active = active_now;

  always_comb begin
    case (line_state)
      STATE_NOS: line_primitive = PRIMITIVE_NOS;
      STATE_LR:  line_primitive = PRIMITIVE_LR;
      STATE_LRR: line_primitive = PRIMITIVE_LRR;
      default:   line_primitive = PRIMITIVE_OLS;
    endcase
  end

  // open frame
  logic        frame_open;
  logic [10:0] frame_age;
  logic [9:0]  data_count;
  logic        sof_start;
  logic        end_eof;
  logic        end_truncate;
  logic        data_accept;
  logic        frame_ends;

  assign sof_start = port_valid && is_sof && !frame_open && active_now && active_next;

  always_comb begin
    end_eof = 1'b0;
    end_truncate = 1'b0;
    data_accept = 1'b0;
    if (frame_open) begin
      if (!active_next) begin
        end_truncate = 1'b1;
      end else if (port_valid && is_eof) begin
        end_eof = 1'b1;
      end else if (port_valid && !is_data) begin
        end_truncate = 1'b1;
      end else if (port_valid && (data_count == DATA_LIMIT)) begin
        end_truncate = 1'b1;
      end else if (frame_age == AGE_LIMIT) begin
        end_truncate = 1'b1;
      end else if (silent_next == SILENT_FRAME) begin
        end_truncate = 1'b1;
      end else if (port_valid) begin
        data_accept = 1'b1;
      end
    end
  end

  assign frame_ends = end_eof || end_truncate;

  logic frame_clk;

  tpg_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (sof_start || frame_open || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_age <= '0;
      data_count <= '0;
    end else begin
      if (sof_start || !rst_n) begin
        frame_open <= 1'b1;
        frame_age <= 11'd1;
        data_count <= '0;
      end else if (frame_ends) begin
        frame_open <= 1'b0;
        frame_age <= '0;
        data_count <= '0;
      end else if (frame_open) begin
        frame_age <= frame_age + 11'd1;
        if (data_accept || !rst_n) begin
          data_count <= data_count + 10'd1;
        end
      end
    end
  end

  // CRC checker controls
  assign check_word = port_data;
  assign check_start = sof_start;
  assign check_update = data_accept;
  assign check_end = end_eof;

  // frame events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sof <= 1'b0;
      frame_data <= 1'b0;
      frame_eof <= 1'b0;
      frame_eof_code <= '0;
      frame_truncate <= 1'b0;
    end else begin
      frame_sof <= sof_start;
      frame_data <= data_accept;
      frame_eof <= end_eof;
      frame_truncate <= end_truncate;
      if (end_eof) begin
        frame_eof_code <= eof_code_in;
      end
    end
  end

  // frame word
  logic word_clk;

  tpg_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (data_accept || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_word <= '0;
    end else begin
      frame_word <= port_data;
    end
  end

  // Runs of our own words. Each flag says what the last valid word was, so a set counts only
  // when its words come as consecutive valid words. The first payload byte is kept for every
  // set, and the second for a marker.
  logic        after_time;
  logic        after_sent;
  logic        after_freed;
  logic        after_marker;
  logic        after_marker_second;
  logic        time_pending;
  logic [7:0]  payload_first;
  logic [7:0]  payload_second;
  logic        marker_member;
  logic        payload_load;
  logic        payload_clk;
  logic        time_done;
  logic        count_done;
  logic [15:0] time_value;
  logic        time_clk;

  assign time_done = port_valid && is_time_second && after_time;
  assign count_done = port_valid && ((is_sent_second && after_sent) || (is_freed_second && after_freed));
  assign payload_load = port_valid && (is_time_first || is_sent_first || is_freed_first || is_marker_first
                                       || (is_marker_second && after_marker));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_time <= 1'b0;
      after_sent <= 1'b0;
      after_freed <= 1'b0;
      after_marker <= 1'b0;
      after_marker_second <= 1'b0;
      time_pending <= 1'b0;
    end else if (port_valid) begin
      after_time <= is_time_first;
      after_sent <= is_sent_first;
      after_freed <= is_freed_first;
      after_marker <= is_marker_first;
      after_marker_second <= is_marker_second && after_marker;
      time_pending <= is_time_second && after_time;
    end
  end

  tpg_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (payload_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_first <= '0;
      payload_second <= '0;
      marker_member <= 1'b0;
    end else if (is_marker_second) begin
      payload_second <= byte1;
    end else begin
      payload_first <= byte1;
      marker_member <= mark_bit;
    end
  end

  tpg_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (time_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_value <= '0;
    end else begin
      time_value <= {payload_first, byte1};
    end
  end

  // SOF fields. The word left the port one cycle before time_local was taken, so the stamp
  // is time_local - 1, and the stamp less the latency is time_local + ~latency.
  logic sof_clk;

  tpg_clock_gate u_sof_gate (
    .clk         (clk),
    .enable      (sof_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sof_clk)
  );

  always_ff @(posedge sof_clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_code <= '0;
      sof_stamp <= '0;
      sof_base <= '0;
      sof_time <= '0;
      sof_time_good <= 1'b0;
    end else begin
      sof_code <= sof_code_in;
      sof_stamp <= time_local - 24'd1;
      sof_base <= time_local + ~marker_latency;
      sof_time <= time_value;
      sof_time_good <= time_pending;
    end
  end

  // Marker. Its arrival is the time of its first word, as its transmit time is, and counts
  // once the third word checks. Taken at the third word it would add the spacing of two
  // words, which differs between links and which the guard does not cover.
  logic        marker_good;
  logic [23:0] marker_sent;
  logic [23:0] marker_arrival;
  logic        arrival_clk;
  logic        latency_clk;

  assign marker_sent = {payload_first, payload_second, byte1};
  assign marker_good = port_valid && is_marker_third && after_marker_second;

  tpg_clock_gate u_arrival_gate (
    .clk         (clk),
    .enable      ((port_valid && is_marker_first) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (arrival_clk)
  );

  always_ff @(posedge arrival_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_arrival <= '0;
    end else begin
      marker_arrival <= time_local;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_valid <= 1'b0;
    end else begin
      marker_valid <= marker_good;
    end
  end

  tpg_clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (marker_good || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (latency_clk)
  );

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_latency <= '0;
      peer_member <= 1'b0;
    end else begin
      marker_latency <= marker_arrival + ~marker_sent;
      peer_member <= marker_member;
    end
  end

  // primitives for the credit logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_r_rdy <= 1'b0;
      rx_bb_scs <= 1'b0;
      rx_bb_scr <= 1'b0;
      rx_sent <= 1'b0;
      rx_freed <= 1'b0;
    end else begin
      rx_r_rdy <= port_valid && is_r_rdy && active_now;
      rx_bb_scs <= port_valid && is_bb_scs && active_now;
      rx_bb_scr <= port_valid && is_bb_scr && active_now;
      rx_sent <= port_valid && is_sent_second && after_sent && active_now;
      rx_freed <= port_valid && is_freed_second && after_freed && active_now;
    end
  end

  logic count_clk;

  tpg_clock_gate u_count_gate (
    .clk         (clk),
    .enable      ((port_valid && (is_bb_scs || is_bb_scr)) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_bb_count <= '0;
    end else begin
      rx_bb_count <= byte1;
    end
  end

  logic beat_count_clk;

  tpg_clock_gate u_beat_count_gate (
    .clk         (clk),
    .enable      (count_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_count_clk)
  );

  always_ff @(posedge beat_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_beat_count <= '0;
    end else begin
      rx_beat_count <= {payload_first, byte1};
    end
  end

  // link up
  logic       good_word;
  logic [3:0] good_run;

  assign good_word = is_idle || is_r_rdy || is_bb_scs || is_bb_scr || is_own || is_sof || is_eof
                   || (is_data && frame_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_run <= '0;
      link_up <= 1'b0;
    end else begin
      if (!active_next) begin
        good_run <= '0;
      end else if (port_valid && !good_word) begin
        good_run <= '0;
      end else if (port_valid && (good_run != UP_WORDS)) begin
        good_run <= good_run + 4'd1;
      end
      link_up <= active_next && (link_up || (good_run == UP_WORDS));
    end
  end

endmodule
