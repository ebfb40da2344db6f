// Beat credit: the SENT count of the transmitter and the FREED count of the receiver
//
// The transmitter counts the beats of the frames that it finishes and owes a SENT pair after
// each of them and after 1,024 cycles without one. The receiver counts a beat as freed once
// the oldest held beat has passed it, and owes a FREED pair when that count has moved 32
// beats, when it has moved and the buffer is empty, and after 1,024 cycles without one. Beats
// that a SENT shows sent but never written here are freed once the beats held at its arrival
// have gone. Every count stays at zero while the link is down.
//
// The last FREED count received goes to the top through a register of its own, a cycle
// after it is taken, so that the register that holds it between pairs (and loops through
// its own hold) stays beside the receiver, and only the copy drives the wire to the port.
module link_beat_credit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // link state
  input  logic        line_active,

  // transmitter
  input  logic        transmit_held,
  input  logic        beat_taken,
  input  logic        frame_finished,
  input  logic        sent_emitted,
  output logic        sent_due,
  output logic [15:0] sent_value,

  // receiver
  input  logic        rx_sent,
  input  logic        rx_freed,
  input  logic [15:0] rx_beat_count,
  input  logic        frame_closed,
  input  logic [8:0]  closed_beats,
  input  logic [9:0]  freed_position,
  input  logic [9:0]  write_position,
  input  logic        buffer_empty,
  input  logic        freed_emitted,
  output logic        freed_due,
  output logic [15:0] freed_value,

  // to the top
  output logic [15:0] link_freed
);

  localparam logic [15:0] FREED_BLOCK = 16'd32;
  localparam logic [9:0]  REPEAT_LAST = 10'd1023;

  // Transmitter. Frames still dropped after the link came up were counted by nobody, so
  // nothing counts until the framer holds none of them.
  logic        sending;
  logic [15:0] beats_taken;
  logic [9:0]  sent_age;

  assign sending = line_active && !transmit_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_taken <= '0;
      sent_value <= '0;
      sent_due <= 1'b0;
      sent_age <= '0;
    end else if (!sending) begin
      beats_taken <= '0;
      sent_value <= '0;
      sent_due <= 1'b0;
      sent_age <= '0;
    end else begin
      beats_taken <= beats_taken + 16'(beat_taken);
      if (frame_finished) begin
        sent_value <= beats_taken;
      end
      if (sent_emitted) begin
        sent_due <= 1'b0;
      end else if (frame_finished || (sent_age == REPEAT_LAST)) begin
        sent_due <= 1'b1;
      end
      if (sent_emitted) begin
        sent_age <= '0;
      end else if (sent_age != REPEAT_LAST) begin
        sent_age <= sent_age + 10'd1;
      end
    end
  end

  // Receiver: the freed count follows the oldest held beat. The link comes up only with
  // the buffer empty, so every beat that the position passes counts.
  logic [9:0]  position_last;
  logic [9:0]  position_step;
  logic [15:0] freed_step;
  logic [15:0] freed_count;
  logic [5:0]  freed_moved;
  logic [6:0]  moved_sum;
  logic [9:0]  freed_age;
  logic [15:0] freed_received;

  assign position_step = freed_position - position_last;
  assign freed_value = freed_count;

  // Beats accounted when their frame closes, and beats that a SENT shows missing. A second
  // SENT that shows more missing beats before the first are freed starts the wait again for
  // both, which only frees them later.
  logic [15:0] accounted;
  logic [15:0] accounted_now;
  logic [15:0] missing_gap;
  logic        missing_found;
  logic [15:0] missing;
  logic [9:0]  missing_wait;
  logic        missing_free;

  assign accounted_now = accounted + (frame_closed ? 16'(closed_beats) : 16'd0);
  assign missing_gap = rx_beat_count - accounted_now;
  assign missing_found = rx_sent && !missing_gap[15] && (missing_gap != 16'd0);
  assign missing_free = (missing != 16'd0) && (missing_wait == 10'd0);
  assign freed_step = 16'(position_step) + (missing_free ? missing : 16'd0);

  // Clocked while the link is down, which clears the counts, and on every event
  logic active_seen;
  logic receive_enable;
  logic receive_clk;

  assign receive_enable = !rst_n || !line_active || !active_seen || (position_step != 10'd0) || rx_sent || rx_freed
                        || frame_closed || (missing != 16'd0);

  tpg_clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (receive_enable),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_seen <= 1'b0;
    end else begin
      active_seen <= line_active;
    end
  end

  always_ff @(posedge receive_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_last <= '0;
      freed_count <= '0;
      accounted <= '0;
      missing <= '0;
      missing_wait <= '0;
      freed_received <= '0;
    end else if (!line_active) begin
      position_last <= freed_position;
      freed_count <= '0;
      accounted <= '0;
      missing <= '0;
      missing_wait <= '0;
      freed_received <= '0;
    end else begin
      position_last <= freed_position;
      freed_count <= freed_count + freed_step;
      accounted <= missing_found ? rx_beat_count : accounted_now;
      if (missing_found) begin
        missing <= (missing_free ? 16'd0 : missing) + missing_gap;
        missing_wait <= write_position - freed_position;
      end else begin
        if (missing_free) begin
          missing <= '0;
        end
        missing_wait <= (missing_wait > position_step) ? missing_wait - position_step : 10'd0;
      end
      if (rx_freed) begin
        freed_received <= rx_beat_count;
      end
    end
  end

  // Port copy of the count received, on the free clock, since the receiver's clock may stop
  // in the cycle after the count is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_freed <= '0;
    end else begin
      link_freed <= freed_received;
    end
  end

  // FREED owed. Only the beats freed since the last FREED matter, and only up to a block,
  // so they are kept as a count that stops at 32. The pair carries the count of the cycle
  // in which it goes, and the beats freed in that cycle start the next count. The flag is
  // cleared in the cycle after the pair goes, before it can be set again.
  assign moved_sum = {1'b0, freed_moved} + {1'b0, freed_step[5:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_moved <= '0;
      freed_due <= 1'b0;
      freed_age <= '0;
    end else if (!line_active) begin
      freed_moved <= '0;
      freed_due <= 1'b0;
      freed_age <= '0;
    end else begin
      if (freed_emitted) begin
        freed_moved <= (freed_step >= FREED_BLOCK) ? 6'(FREED_BLOCK) : freed_step[5:0];
      end else if ((freed_step >= FREED_BLOCK) || (moved_sum >= 7'(FREED_BLOCK))) begin
        freed_moved <= 6'(FREED_BLOCK);
      end else begin
        freed_moved <= moved_sum[5:0];
      end
      freed_due <= !freed_emitted && ((freed_moved >= 6'(FREED_BLOCK)) || ((freed_moved != 6'd0) && buffer_empty)
                                      || (freed_age == REPEAT_LAST));
      if (freed_emitted) begin
        freed_age <= '0;
      end else if (freed_age != REPEAT_LAST) begin
        freed_age <= freed_age + 10'd1;
      end
    end
  end

endmodule
