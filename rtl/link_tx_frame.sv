// Transmit framer: the word stream on the link
//
// Between frames the framer sends IDLE, or in its place an R_RDY, BB_SCs, BB_SCr, or a SENT,
// FREED or MARKER set. After six such words, with nothing else due, and once the top has given
// the oldest queued frame its turn, it starts that frame with the TIME pair and SOF. The content words come from beats read two ahead
// from the cut-through buffer, followed by the regenerated CRC and the EOF. A frame whose
// next beat is missing ends with CRC and EOFa and the rest of its beats are skipped. A link
// that goes down cuts its current frame short and drops each queued frame at its turn, and
// it is held down until none is left. Only the output stage depends on the PCS's ready.
module link_tx_frame #(
  parameter int TX_FRAMES = 18,
  localparam int FRAME_WIDTH = $clog2(TX_FRAMES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // link port
  output logic [31:0]          link_tx_data,
  output logic [3:0]           link_tx_ctrl,
  output logic                 link_tx_valid,
  input  logic                 link_tx_ready,

  // time, membership and link state
  input  logic [23:0]          time_local,
  input  logic                 member,
  input  logic                 marker_request,
  input  logic                 link_enable,
  input  logic                 line_active,
  input  logic [1:0]           line_primitive,

  // turns in the dispatch order
  input  logic                 start,
  output logic                 transmit_held,
  output logic                 transmit_stuck,

  // credit logic
  input  logic                 r_rdy_due,
  input  logic                 bb_scs_due,
  input  logic                 bb_scr_due,
  input  logic [7:0]           frames_sent,
  input  logic [7:0]           ready_sent,
  output logic                 r_rdy_sent,
  output logic                 bb_scs_sent,
  output logic                 bb_scr_sent,
  output logic                 sof_sent,
  output logic                 eof_sent,

  // beat credit
  input  logic                 sent_due,
  input  logic [15:0]          sent_value,
  input  logic                 freed_due,
  input  logic [15:0]          freed_value,
  output logic                 sent_emitted,
  output logic                 freed_emitted,
  output logic                 beat_taken,
  output logic                 frame_finished,
  output logic                 set_pending,

  // cut-through buffer
  input  logic                 beat_write,
  input  logic [8:0]           write_pointer,
  output logic                 ram_clk,
  output logic                 ram_read,
  output logic [7:0]           ram_address,
  input  logic [63:0]          ram_data,

  // frame table
  output logic [FRAME_WIDTH-1:0] frame_read,
  input  logic [FRAME_WIDTH:0] frame_write,
  input  logic                 frame_filling,
  input  logic [2:0]           frame_sof,
  input  logic [8:0]           frame_end,
  input  logic                 frame_half,
  input  logic [2:0]           frame_eof,

  // to the top
  output logic                 link_tx_entry_free,
  output logic                 link_tx_frame_sent,
  output logic                 link_tx_time_sent,
  output logic                 event_underrun
);

  localparam logic [FRAME_WIDTH-1:0] FRAME_LAST = FRAME_WIDTH'(TX_FRAMES - 1);

  localparam logic [2:0] STEP_GAP  = 3'd0;
  localparam logic [2:0] STEP_SOF  = 3'd1;
  localparam logic [2:0] STEP_DATA = 3'd2;
  localparam logic [2:0] STEP_CRC  = 3'd3;
  localparam logic [2:0] STEP_EOF  = 3'd4;

  localparam logic [3:0] GAP_WORDS = 4'd6;
  localparam logic [2:0] EOF_ABORT = 3'd3;

  // A TIME word not taken this many cycles after its frame's turn takes the link down
  localparam logic [10:0] TURN_LIMIT = 11'd1300;

  // A marker request still waiting this many cycles after it came is dropped. A marker sent
  // later would lie more than 1,310 cycles after its round's start, counting the few cycles
  // that the output stage adds, and the far end would take it for a round of its own.
  localparam logic [10:0] MARKER_AGE_LIMIT = 11'd1306;

  localparam logic [31:0] WORD_IDLE   = 32'hBC95_B5B5;
  localparam logic [31:0] WORD_R_RDY  = 32'hBC95_4A4A;
  localparam logic [31:0] WORD_NOS    = 32'hBC55_BF45;
  localparam logic [31:0] WORD_OLS    = 32'hBC35_8A55;
  localparam logic [31:0] WORD_LR     = 32'hBC49_BF49;
  localparam logic [31:0] WORD_LRR    = 32'hBC35_BF49;

  localparam logic [3:0] CTRL_SET  = 4'b1000;
  localparam logic [3:0] CTRL_DATA = 4'b0000;

  // words still to follow the first word of a set
  localparam logic [1:0] FOLLOW_TIME   = 2'd0;
  localparam logic [1:0] FOLLOW_MARKER = 2'd1;
  localparam logic [1:0] FOLLOW_COUNT  = 2'd2;

  // check byte of a word of our own sets
  function automatic logic [31:0] own_word(input logic [7:0] code, input logic [7:0] payload);
    return {8'hBC, code, payload, payload ^ 8'h5A};
  endfunction

  // frame state
  logic [2:0]  step;
  logic [31:0] crc_state;
  logic [31:0] crc_word;
  logic        word_low;
  logic        underrun;
  logic        drain;
  logic        eof_done;
  logic        read_phase;
  logic [8:0]  read_pointer;
  logic        read_done;
  logic        inflight;
  logic        inflight_last;
  logic [63:0] head_data;
  logic        head_valid;
  logic        head_last;
  logic [63:0] next_data;
  logic        next_valid;
  logic        next_last;

  // idle state, output stage and turns
  logic [31:0] out_data;
  logic [3:0]  out_ctrl;
  logic        out_valid;
  logic [31:0] skid_data;
  logic [3:0]  skid_ctrl;
  logic        skid_valid;
  logic [3:0]  gap_count;
  logic        marker_pending;
  logic        marker_live;
  logic        marker_expired;
  logic [10:0] marker_age;
  logic        turn;
  logic        time_wait;
  logic [10:0] turn_age;
  logic        out_marker;
  logic        out_stamp;
  logic [15:0] out_time;
  logic        skid_marker;
  logic        skid_stamp;
  logic [1:0]  follow_left;
  logic [1:0]  follow_kind;
  logic [31:0] follow_count_word;

  // queued frame
  logic present;
  logic ended;
  logic unread;
  logic beat_is_last;

  assign ended = {read_phase, frame_read} != frame_write;
  assign present = ended || frame_filling;
  assign unread = read_pointer != write_pointer;
  assign beat_is_last = ended && (read_pointer == frame_end);

  // beat reads
  logic [1:0] occupancy;
  logic       issue;
  logic       skip;

  assign occupancy = 2'(head_valid) + 2'(next_valid) + 2'(inflight);
  assign issue = present && !read_done && unread && !drain && (occupancy < 2'd2);
  assign skip = present && !read_done && unread && drain;

  assign ram_read = issue;
  assign ram_address = read_pointer[7:0];

  // words
  logic        in_frame;
  logic        cut_short;
  logic        drop;
  logic        abort;
  logic        can_emit;
  logic        emit;
  logic [31:0] word;
  logic [3:0]  word_ctrl;
  logic        content;
  logic [31:0] content_word;
  logic        beat_done;
  logic        start_frame;
  logic        send_marker;
  logic        send_eof;
  logic        drain_done;
  logic [23:0] next_time;
  logic [31:0] time_word;
  logic [31:0] marker_word;
  logic [1:0]  set_follow;
  logic [1:0]  set_kind;
  logic [31:0] set_count_word;
  logic        send_sent;
  logic        send_freed;
  logic [7:0]  sof_byte;
  logic [7:0]  eof_mark;
  logic [7:0]  eof_byte;
  logic [2:0]  eof_code;

  assign in_frame = step != STEP_GAP;
  assign cut_short = !line_active && in_frame;
  assign drop = (!line_active || transmit_held) && (turn || start) && present && !in_frame && !drain;
  assign abort = cut_short || drop;
  assign can_emit = !skid_valid && (follow_left == 2'd0);
  assign content_word = word_low ? head_data[31:0] : head_data[63:32];
  assign time_word = own_word(8'hE0, next_time[15:8]);
  assign marker_word = {8'hBC, 7'b1101_000, member, next_time[23:16], next_time[23:16] ^ 8'h5A ^ {member, 7'd0}};
  assign eof_code = underrun ? EOF_ABORT : frame_eof;
  assign drain_done = drain && present && read_done;

  always_comb begin
    case (frame_sof)
      3'd0:    sof_byte = 8'h58;
      3'd1:    sof_byte = 8'h57;
      3'd2:    sof_byte = 8'h37;
      3'd3:    sof_byte = 8'h55;
      3'd4:    sof_byte = 8'h35;
      3'd5:    sof_byte = 8'h56;
      3'd6:    sof_byte = 8'h36;
      default: sof_byte = 8'h17;
    endcase
  end

  always_comb begin
    case (eof_code)
      3'd2, 3'd5, 3'd7: eof_mark = 8'h8A;
      default:          eof_mark = 8'h95;
    endcase
    case (eof_code)
      3'd0, 3'd2: eof_byte = 8'hD5;
      3'd1:       eof_byte = 8'h75;
      3'd3:       eof_byte = 8'hF5;
      3'd4, 3'd5: eof_byte = 8'h95;
      default:    eof_byte = 8'h99;
    endcase
  end

  always_comb begin
    emit = can_emit;
    word = WORD_IDLE;
    word_ctrl = CTRL_SET;
    content = 1'b0;
    beat_done = 1'b0;
    start_frame = 1'b0;
    send_marker = 1'b0;
    sof_sent = 1'b0;
    send_eof = 1'b0;
    r_rdy_sent = 1'b0;
    bb_scs_sent = 1'b0;
    bb_scr_sent = 1'b0;
    send_sent = 1'b0;
    send_freed = 1'b0;
    set_follow = 2'd0;
    set_kind = FOLLOW_COUNT;
    set_count_word = own_word(8'hCC, sent_value[7:0]);

    if (!line_active) begin
      case (line_primitive)
        2'd1:    word = WORD_NOS;
        2'd2:    word = WORD_LR;
        2'd3:    word = WORD_LRR;
        default: word = WORD_OLS;
      endcase
    end else if (in_frame) begin
      case (step)
        STEP_SOF: begin
          word = {8'hBC, 8'hB5, sof_byte, sof_byte};
          sof_sent = can_emit;
        end
        STEP_DATA: begin
          if (head_valid) begin
            word = content_word;
            word_ctrl = CTRL_DATA;
            content = can_emit;
            beat_done = can_emit && (word_low || (head_last && frame_half));
          end else begin
            // A beat still on its way from the RAM is a cycle late for its word, so the
            // frame ends here too rather than leave a gap on the line
            word = crc_word;
            word_ctrl = CTRL_DATA;
          end
        end
        STEP_CRC: begin
          word = crc_word;
          word_ctrl = CTRL_DATA;
        end
        default: begin
          word = {8'hBC, eof_mark, eof_byte, eof_byte};
          send_eof = can_emit;
        end
      endcase
    end else if (bb_scr_due) begin
      word = {8'hBC, 8'hA6, ready_sent, ready_sent ^ 8'hA5};
      bb_scr_sent = can_emit;
    end else if (bb_scs_due) begin
      word = {8'hBC, 8'h96, frames_sent, ~frames_sent};
      bb_scs_sent = can_emit;
    end else if (sent_due) begin
      word = own_word(8'hC4, sent_value[15:8]);
      send_sent = can_emit;
      set_follow = 2'd1;
    end else if (r_rdy_due) begin
      word = WORD_R_RDY;
      r_rdy_sent = can_emit;
    end else if (freed_due) begin
      word = own_word(8'hC0, freed_value[15:8]);
      send_freed = can_emit;
      set_follow = 2'd1;
      set_count_word = own_word(8'hC8, freed_value[7:0]);
    end else if (marker_live) begin
      word = marker_word;
      send_marker = can_emit;
      set_follow = 2'd2;
      set_kind = FOLLOW_MARKER;
    end else if ((turn || start) && present && !drain && !transmit_held && (gap_count == GAP_WORDS)) begin
      word = time_word;
      start_frame = can_emit;
      set_follow = 2'd1;
      set_kind = FOLLOW_TIME;
    end
  end

  assign sent_emitted = send_sent;
  assign freed_emitted = send_freed;
  assign set_pending = follow_left != 2'd0;

  assign eof_sent = send_eof;

  // frame state
  logic        frame_clk;
  logic [31:0] crc_next;
  logic        incoming;
  logic        pop_frame;
  logic [FRAME_WIDTH-1:0] read_next;

  assign incoming = inflight && !drain;
  assign pop_frame = (send_eof && !underrun) || drain_done;
  assign read_next = (frame_read == FRAME_LAST) ? '0 : frame_read + 1'b1;
  assign beat_taken = issue || skip;
  assign frame_finished = pop_frame;

  link_crc32 u_crc32 (
    .crc_in   (crc_state),
    .data     (content_word),
    .crc_out  (crc_next),
    .crc_word (crc_word)
  );

  tpg_clock_gate u_gate (
    .clk         (clk),
    .enable      (present || inflight || head_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  assign ram_clk = frame_clk;

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_GAP;
      crc_state <= '1;
      word_low <= 1'b0;
      underrun <= 1'b0;
      drain <= 1'b0;
      eof_done <= 1'b0;
      read_phase <= 1'b0;
      frame_read <= '0;
    end else begin
      if (abort) begin
        step <= STEP_GAP;
        drain <= 1'b1;
      end else if (start_frame) begin
        step <= STEP_SOF;
        crc_state <= '1;
        word_low <= 1'b0;
        underrun <= 1'b0;
      end else if (can_emit && line_active) begin
        case (step)
          STEP_SOF: begin
            step <= STEP_DATA;
          end
          STEP_DATA: begin
            if (content) begin
              crc_state <= crc_next;
              word_low <= !beat_done;
              if (beat_done && head_last) begin
                step <= STEP_CRC;
              end
            end else begin
              step <= STEP_EOF;
              underrun <= 1'b1;
            end
          end
          STEP_CRC: begin
            step <= STEP_EOF;
          end
          STEP_EOF: begin
            step <= STEP_GAP;
            if (underrun) begin
              drain <= 1'b1;
            end
          end
          default: begin
          end
        endcase
      end
      if (drain_done) begin
        drain <= 1'b0;
      end
      if (pop_frame) begin
        eof_done <= 1'b0;
      end else if (send_eof) begin
        eof_done <= 1'b1;
      end
      if (pop_frame) begin
        read_phase <= read_phase ^ (read_next == '0);
        frame_read <= read_next;
      end
    end
  end

  // reads and the two-beat queue
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_done <= 1'b0;
      inflight <= 1'b0;
      inflight_last <= 1'b0;
    end else begin
      inflight <= issue;
      inflight_last <= beat_is_last;
      if (issue || skip) begin
        read_pointer <= read_pointer + 9'd1;
        if (beat_is_last) begin
          read_done <= 1'b1;
        end
      end
      if (pop_frame) begin
        read_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
      head_valid <= 1'b0;
      head_last <= 1'b0;
      next_data <= '0;
      next_valid <= 1'b0;
      next_last <= 1'b0;
    end else if (abort || (send_eof && underrun)) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (beat_done) begin
      if (next_valid) begin
        head_data <= next_data;
        head_last <= next_last;
        next_valid <= incoming;
        next_data <= ram_data;
        next_last <= inflight_last;
      end else begin
        head_valid <= incoming;
        head_data <= ram_data;
        head_last <= inflight_last;
      end
    end else if (incoming) begin
      if (!head_valid) begin
        head_valid <= 1'b1;
        head_data <= ram_data;
        head_last <= inflight_last;
      end else begin
        next_valid <= 1'b1;
        next_data <= ram_data;
        next_last <= inflight_last;
      end
    end
  end

  // Local time of the next cycle. The time base counts one a cycle, so we form its high
  // bits a cycle ahead, which keeps the long carry off the paths into the output stage.
  // Only TIME and marker words read them, so they are clocked only while a frame is queued
  // or a marker is on its way. The enable must rise a cycle before the first such word,
  // which is why it takes the beat write that makes a frame present and the marker request.
  logic [15:0] next_high;
  logic        time_enable;
  logic        time_clk;

  assign next_time = {next_high, time_local[7:0] + 8'd1};
  assign time_enable = present || beat_write || marker_request || marker_pending
                     || out_marker || skid_marker || out_stamp || skid_stamp || !rst_n;

  tpg_clock_gate u_time_gate (
    .clk         (clk),
    .enable      (time_enable),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_high <= '0;
    end else begin
      next_high <= time_local[23:8] + 16'(time_local[7:0] >= 8'hFE);
    end
  end

  // Turns. The top gives this link its next turn only after the first TIME word of the last
  // frame of the trunk has been reported, so at most one is pending here.
  logic stamp_taken;
  logic stuck_now;

  assign stamp_taken = out_stamp && link_tx_ready;
  assign stuck_now = (turn || time_wait) && (turn_age == TURN_LIMIT - 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
      time_wait <= 1'b0;
      transmit_stuck <= 1'b0;
      transmit_held <= 1'b0;
      link_tx_time_sent <= 1'b0;
    end else begin
      if (start_frame || drop) begin
        turn <= 1'b0;
      end else if (start) begin
        turn <= 1'b1;
      end
      if (start_frame) begin
        time_wait <= 1'b1;
      end else if (stamp_taken || stuck_now) begin
        time_wait <= 1'b0;
      end
      transmit_stuck <= stuck_now;
      if (!line_active) begin
        transmit_held <= 1'b1;
      end else if (!present && !drain) begin
        transmit_held <= 1'b0;
      end
      link_tx_time_sent <= (time_wait && (stamp_taken || stuck_now)) || drop;
    end
  end

  // Turn age, clocked while a turn or TIME report is open and until the age is back at zero
  logic age_clk;

  tpg_clock_gate u_age_gate (
    .clk         (clk),
    .enable      (turn || time_wait || (turn_age != '0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_age <= '0;
    end else if (!turn && !time_wait) begin
      turn_age <= '0;
    end else if (turn_age != TURN_LIMIT) begin
      turn_age <= turn_age + 11'd1;
    end
  end

  // Idle side: gap count and marker request. A set counts all of its words when its first
  // word is emitted, because nothing else goes out before the rest of it.
  logic [3:0] gap_sum;

  assign gap_sum = gap_count + 4'd1 + 4'(set_follow);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= '0;
    end else begin
      if (send_eof) begin
        gap_count <= '0;
      end else if (emit && can_emit && !in_frame && (gap_count != GAP_WORDS)) begin
        gap_count <= (gap_sum > GAP_WORDS) ? GAP_WORDS : gap_sum;
      end
    end
  end

  // A request waits through a link that is coming up, but is dropped once it is too old or
  // the link is disabled. A disabled link may stop with its clock, and a request kept through
  // the stop would leave rounds later when the link comes up again.
  logic marker_clk;

  assign marker_expired = (marker_age == MARKER_AGE_LIMIT) || !link_enable;
  assign marker_live = marker_pending && !marker_expired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pending <= 1'b0;
    end else if (marker_request && link_enable) begin
      marker_pending <= 1'b1;
    end else if (send_marker || marker_expired) begin
      marker_pending <= 1'b0;
    end
  end

  tpg_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (marker_request || marker_pending || (marker_age != '0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_age <= '0;
    end else if (marker_request || !marker_pending) begin
      marker_age <= '0;
    end else begin
      marker_age <= marker_age + 11'd1;
    end
  end

  // Output and skid registers. The PCS's ready goes to them and to the TIME report, and
  // nowhere else, because a ready taken through a register could not keep a word going out in
  // every cycle. The first word of a TIME pair or a marker carries the time of the cycle in
  // which the PCS takes it, so its time field moves on in every cycle that it waits. The rest
  // of a set is loaded here once the first word is taken, a TIME's or marker's from the time
  // it was taken with, and the framer emits nothing meanwhile, so a set stays together.
  logic        load_out;
  logic        emit_valid;
  logic [31:0] follow_word;
  logic        skid_has_time;
  logic [31:0] skid_word;

  assign load_out = !out_valid || link_tx_ready;
  assign emit_valid = emit && can_emit;
  assign skid_has_time = skid_marker || skid_stamp;

  always_comb begin
    case (follow_kind)
      FOLLOW_TIME:   follow_word = own_word(8'hE8, out_time[7:0]);
      FOLLOW_MARKER: follow_word = (follow_left == 2'd2) ? own_word(8'hD8, out_time[15:8]) : own_word(8'hDC, out_time[7:0]);
      default:       follow_word = follow_count_word;
    endcase
  end

  always_comb begin
    skid_word = skid_data;
    if (skid_marker) begin
      skid_word = {skid_data[31:16], next_time[23:16], next_time[23:16] ^ 8'h5A ^ {skid_data[16], 7'd0}};
    end else if (skid_stamp) begin
      skid_word = time_word;
    end
  end

  // Words of a set still to follow, given when its first word is emitted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      follow_kind <= FOLLOW_TIME;
      follow_count_word <= '0;
    end else if (emit_valid && (set_follow != 2'd0)) begin
      follow_kind <= set_kind;
      follow_count_word <= set_count_word;
    end
  end

  // The registers are clocked only when one of them would change, so a line of idles leaves
  // them still. out_time then falls behind, which is harmless, because it is read only for the
  // rest of a set and is loaded in the edges that present the set's first word.
  logic out_enable;
  logic out_clk;

  assign out_enable = !rst_n || !line_active || out_marker || out_stamp || skid_valid || (follow_left != 2'd0)
                    || (emit_valid && (!load_out || (set_follow != 2'd0)))
                    || (load_out && (send_marker || start_frame || ({word, word_ctrl, emit_valid} != {out_data, out_ctrl, out_valid})));

  tpg_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_ctrl <= '0;
      out_valid <= 1'b0;
      out_marker <= 1'b0;
      out_time <= '0;
      skid_data <= '0;
      skid_ctrl <= '0;
      skid_valid <= 1'b0;
      skid_marker <= 1'b0;
      skid_stamp <= 1'b0;
      out_stamp <= 1'b0;
      follow_left <= '0;
    end else begin
      if (emit_valid) begin
        follow_left <= set_follow;
      end else if (load_out && !skid_valid && (follow_left != 2'd0)) begin
        follow_left <= follow_left - 2'd1;
      end
      if (load_out) begin
        if (skid_valid) begin
          out_data <= skid_word;
          out_ctrl <= skid_ctrl;
          out_valid <= 1'b1;
          out_marker <= skid_marker;
          out_stamp <= skid_stamp;
          if (skid_has_time) begin
            out_time <= next_time[15:0];
          end
          skid_valid <= 1'b0;
          skid_marker <= 1'b0;
          skid_stamp <= 1'b0;
        end else if (follow_left != 2'd0) begin
          out_data <= follow_word;
          out_ctrl <= CTRL_SET;
          out_valid <= 1'b1;
          out_marker <= 1'b0;
          out_stamp <= 1'b0;
        end else begin
          out_data <= word;
          out_ctrl <= word_ctrl;
          out_valid <= emit_valid;
          out_marker <= send_marker;
          out_stamp <= start_frame;
          if (send_marker || start_frame) begin
            out_time <= next_time[15:0];
          end
        end
      end else begin
        if (out_marker) begin
          out_data[15:0] <= {next_time[23:16], next_time[23:16] ^ 8'h5A ^ {out_data[16], 7'd0}};
          out_time <= next_time[15:0];
        end
        if (out_stamp) begin
          out_data <= time_word;
          out_time <= next_time[15:0];
        end
        if (emit_valid) begin
          skid_data <= word;
          skid_ctrl <= word_ctrl;
          skid_valid <= 1'b1;
          skid_marker <= send_marker;
          skid_stamp <= start_frame;
        end
      end
    end
  end

  assign link_tx_data = out_data;
  assign link_tx_ctrl = out_ctrl;
  assign link_tx_valid = out_valid;

  // pulses to the top
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_tx_entry_free <= 1'b0;
      link_tx_frame_sent <= 1'b0;
      event_underrun <= 1'b0;
    end else begin
      link_tx_entry_free <= issue || skip;
      link_tx_frame_sent <= send_eof || (drain_done && !eof_done);
      event_underrun <= can_emit && line_active && (step == STEP_DATA) && !head_valid;
    end
  end

endmodule
