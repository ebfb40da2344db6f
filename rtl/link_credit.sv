// Credit: R_RDYs owed and received, and BB_Credit recovery with counted BB_SCs and BB_SCr
//
// A freed frame owes the far end an R_RDY once every older frame has left too, so the far
// end, which frees the oldest length per R_RDY, never counts more room than the deskew
// buffer has. Frames still held when the link goes down owe nothing. Both ends count the
// frames (at their SOFs) and R_RDYs sent and received since the link came up, modulo 256. A
// BB_SCs or BB_SCr carries the sender's count, and the receiver makes up what it missed: an
// R_RDY for each lost frame, queued behind the frames it holds, and a credit to the top for
// each lost R_RDY. Either is capped by what could really be outstanding. A loss that leaves
// no traffic behind it is found because the transmitter repeats its BB_SCs while it waits
// for R_RDYs, and a receiver that holds and owes nothing answers a BB_SCs with a BB_SCr.
module link_credit #(
  parameter int DESC_DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(DESC_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // link state and configuration
  input  logic                   line_active,
  input  logic [3:0]             bb_sc_n,

  // receive side
  input  logic                   rx_r_rdy,
  input  logic                   rx_bb_scs,
  input  logic                   rx_bb_scr,
  input  logic [7:0]             rx_bb_count,
  input  logic                   frame_received,
  input  logic                   frame_stored,
  input  logic                   free_oldest,
  input  logic                   free_second,
  input  logic                   free_third,
  input  logic [COUNT_WIDTH-1:0] held_count,

  // framer
  input  logic                   r_rdy_sent,
  input  logic                   bb_scs_sent,
  input  logic                   bb_scr_sent,
  input  logic                   sof_sent,
  input  logic                   eof_sent,
  output logic                   r_rdy_due,
  output logic                   bb_scs_due,
  output logic                   bb_scr_due,
  output logic [7:0]             frames_sent,
  output logic [7:0]             ready_sent,

  // to the top
  output logic                   link_credit_return,
  output logic                   event_credit_recovered
);

  localparam int OWED_WIDTH = COUNT_WIDTH + 1;
  localparam int SUM_WIDTH = OWED_WIDTH + 2;
  localparam logic [OWED_WIDTH-1:0] OWED_FULL = '1;

  logic recovery_on;
  logic credit_clk;

  assign recovery_on = bb_sc_n != 4'd0;

  // counts since the link came up
  logic [7:0]  frames_in;
  logic [7:0]  ready_in;
  logic [7:0]  frames_out;
  logic [14:0] ready_out;

  logic [7:0] outstanding_raw;

  assign frames_sent = frames_out;
  assign ready_sent = ready_out[7:0];
  assign outstanding_raw = frames_out - ready_in;

  // Losses shown by a BB_SCs or BB_SCr, taken as signed differences of 1 to 127, and capped:
  // lost frames by the room below, lost R_RDYs by the frames that this end has outstanding.
  logic [OWED_WIDTH-1:0] room;
  logic [7:0] frames_gap;
  logic [6:0] frames_lost;
  logic [7:0] ready_gap;
  logic [7:0] outstanding;
  logic [6:0] ready_lost;
  logic       frames_short;
  logic       ready_short;

  assign frames_gap = rx_bb_count - frames_in;
  assign ready_gap = rx_bb_count - ready_in;
  assign outstanding = outstanding_raw[7] ? 8'd0 : outstanding_raw;
  assign ready_lost = (ready_gap > outstanding) ? outstanding[6:0] : ready_gap[6:0];
  assign frames_lost = (frames_gap > 8'(room)) ? 7'(room) : frames_gap[6:0];
  assign frames_short = rx_bb_scs && recovery_on && !frames_gap[7] && (frames_gap != 8'd0);
  assign ready_short = rx_bb_scr && recovery_on && !ready_gap[7] && (ready_gap != 8'd0);

  always_ff @(posedge credit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_in <= '0;
      ready_in <= '0;
      frames_out <= '0;
      ready_out <= '0;
    end else if (!line_active) begin
      frames_in <= '0;
      ready_in <= '0;
      frames_out <= '0;
      ready_out <= '0;
    end else begin
      if (frames_short) begin
        frames_in <= rx_bb_count + 8'(frame_received);
      end else if (frame_received) begin
        frames_in <= frames_in + 8'd1;
      end
      if (ready_short) begin
        ready_in <= rx_bb_count + 8'(rx_r_rdy);
      end else if (rx_r_rdy) begin
        ready_in <= ready_in + 8'd1;
      end
      if (sof_sent) begin
        frames_out <= frames_out + 8'd1;
      end
      if (r_rdy_sent) begin
        ready_out <= ready_out + 15'd1;
      end
    end
  end

  // Losses are registered, capped, before they are added, which keeps the modulo subtraction
  // and the sums in separate cycles. Lost frames are capped by the room of the cycle in which
  // the BB_SCs is seen, which is never more than the room a cycle later, because no frame is
  // stored in that cycle.
  logic [OWED_WIDTH-1:0] frames_missed;
  logic [OWED_WIDTH-1:0] ready_missed;

  always_ff @(posedge credit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_missed <= '0;
      ready_missed <= '0;
    end else begin
      frames_missed <= frames_short ? OWED_WIDTH'(frames_lost) : '0;
      ready_missed <= ready_short ? OWED_WIDTH'(ready_lost) : '0;
    end
  end

  // R_RDYs released by frames leaving the buffer. A frame discarded behind the oldest one
  // waits in deferred, and one discarded behind the second oldest in deferred_second, which
  // moves up when the oldest leaves. So an R_RDY never frees a frame that is still held.
  logic                   stale_free;
  logic                   live_free;
  logic [OWED_WIDTH-1:0]  released;
  logic [COUNT_WIDTH-1:0] deferred;
  logic [COUNT_WIDTH-1:0] deferred_second;
  logic [COUNT_WIDTH-1:0] stale;
  logic [COUNT_WIDTH-1:0] live_held;
  logic [OWED_WIDTH-1:0]  owed;

  assign stale_free = (free_oldest || free_second || free_third) && (stale != '0);
  assign live_free = free_oldest && !stale_free;
  assign released = live_free ? OWED_WIDTH'(deferred) + 1'b1 : '0;
  assign live_held = held_count - stale;

  // R_RDYs for lost frames wait until every frame held when the loss was found has
  // released its own. The room left for them is DESC_DEPTH less the frames held and the
  // R_RDYs owed, kept as a count of its own, because forming it from its four parts made the
  // longest path of the partition. It follows frames stored and R_RDYs sent a cycle late. That
  // is safe, because no BB_SCs arrives in the cycle after a SOF, and an R_RDY not yet counted
  // is not yet at the far end either. Being capped by the room, the sums below cannot overflow.
  logic [OWED_WIDTH-1:0] recover_count;
  logic [OWED_WIDTH-1:0] recover_wait;
  logic [OWED_WIDTH-1:0] wait_held;
  logic [OWED_WIDTH-1:0] wait_left;
  logic                  recover_release;
  logic [OWED_WIDTH:0]   room_next;
  logic                  stored_seen;
  logic                  ready_seen;

  assign wait_held = live_free ? OWED_WIDTH'(live_held) - 1'b1 + OWED_WIDTH'(deferred_second)
                               : OWED_WIDTH'(live_held) + OWED_WIDTH'(deferred) + OWED_WIDTH'(deferred_second);
  assign wait_left = (recover_wait > released) ? recover_wait - released : '0;
  assign recover_release = (recover_count != '0) && (recover_wait == '0);
  assign room_next = {1'b0, room} + (OWED_WIDTH + 1)'(ready_seen) - (OWED_WIDTH + 1)'(stored_seen) - {1'b0, frames_missed};

  // R_RDYs owed
  logic                  active_seen;
  logic [SUM_WIDTH-1:0]  owed_sum;

  always_comb begin
    owed_sum = SUM_WIDTH'(owed) + SUM_WIDTH'(released);
    if (recover_release) begin
      owed_sum = owed_sum + SUM_WIDTH'(recover_count);
    end
    owed_sum = owed_sum - SUM_WIDTH'(r_rdy_sent);
  end

  always_ff @(posedge credit_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_seen <= 1'b0;
      stored_seen <= 1'b0;
      ready_seen <= 1'b0;
      room <= OWED_WIDTH'(DESC_DEPTH);
      owed <= '0;
      deferred <= '0;
      deferred_second <= '0;
      stale <= '0;
      recover_count <= '0;
      recover_wait <= '0;
    end else begin
      if (!line_active) begin
        room <= OWED_WIDTH'(DESC_DEPTH);
        owed <= '0;
        deferred <= '0;
        deferred_second <= '0;
        recover_count <= '0;
        recover_wait <= '0;
      end else begin
        owed <= (owed_sum > SUM_WIDTH'(OWED_FULL)) ? OWED_FULL : owed_sum[OWED_WIDTH-1:0];
        room <= room_next[OWED_WIDTH] ? '0 : room_next[OWED_WIDTH-1:0];
        if (live_free) begin
          deferred <= deferred_second;
          deferred_second <= '0;
        end else if (free_second && !stale_free) begin
          deferred <= deferred + deferred_second + 1'b1;
          deferred_second <= '0;
        end else if (free_third && !stale_free) begin
          deferred_second <= deferred_second + 1'b1;
        end
        recover_count <= (recover_release ? '0 : recover_count) + frames_missed;
        if (frames_missed != '0) begin
          recover_wait <= wait_held;
        end else begin
          recover_wait <= wait_left;
        end
      end
      active_seen <= line_active;
      stored_seen <= frame_stored;
      ready_seen <= r_rdy_sent;
      // A frame freed in the cycle of the down is still in held_count, and is not stale
      if (active_seen && !line_active) begin
        stale <= held_count - COUNT_WIDTH'(free_oldest || free_second || free_third);
      end else if (stale_free) begin
        stale <= stale - 1'b1;
      end
    end
  end

  assign r_rdy_due = owed != '0;

  // BB_SCs after every EOF, and after 1,024 cycles without one while R_RDYs are outstanding.
  // BB_SCr after the R_RDY that empties the buffer, after every 2^BB_SC_N R_RDYs, and for a
  // BB_SCs that arrives while the buffer is empty and no R_RDY is owed.
  localparam logic [9:0] REPEAT_LAST = 10'd1023;

  logic [14:0] window_mask;
  logic        window_full;
  logic        buffer_empties;
  logic        waiting;
  logic [9:0]  scs_age;
  logic        scs_repeat;
  logic        settled;
  logic        scs_answer;

  assign window_mask = 15'((16'd1 << bb_sc_n) - 16'd1);
  assign window_full = (ready_out & window_mask) == window_mask;
  assign buffer_empties = (owed == OWED_WIDTH'(1)) && (live_held == '0) && (recover_count == '0) && (frames_missed == '0);
  assign waiting = outstanding != 8'd0;
  assign scs_repeat = (scs_age == REPEAT_LAST) && !bb_scs_sent;
  assign settled = (owed == '0) && (live_held == '0) && (recover_count == '0) && (frames_missed == '0);
  assign scs_answer = rx_bb_scs && !frames_short && settled;

  always_ff @(posedge credit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bb_scs_due <= 1'b0;
      bb_scr_due <= 1'b0;
      scs_age <= '0;
    end else if (!line_active || !recovery_on) begin
      bb_scs_due <= 1'b0;
      bb_scr_due <= 1'b0;
      scs_age <= '0;
    end else begin
      if (eof_sent || scs_repeat) begin
        bb_scs_due <= 1'b1;
      end else if (bb_scs_sent) begin
        bb_scs_due <= 1'b0;
      end
      if ((r_rdy_sent && (window_full || buffer_empties)) || scs_answer) begin
        bb_scr_due <= 1'b1;
      end else if (bb_scr_sent) begin
        bb_scr_due <= 1'b0;
      end
      if (bb_scs_sent || !waiting) begin
        scs_age <= '0;
      end else if (scs_age != REPEAT_LAST) begin
        scs_age <= scs_age + 10'd1;
      end
    end
  end

  // credits to the distributor and recovered frames to the counter, one a cycle
  logic [OWED_WIDTH-1:0] return_pending;
  logic [OWED_WIDTH-1:0] recovered_pending;
  logic [SUM_WIDTH-1:0]  return_sum;
  logic [SUM_WIDTH-1:0]  recovered_sum;
  logic                  return_now;
  logic                  recovered_now;
  logic [SUM_WIDTH-1:0]  return_left;
  logic [SUM_WIDTH-1:0]  recovered_left;

  assign return_sum = SUM_WIDTH'(return_pending) + SUM_WIDTH'(ready_missed) + SUM_WIDTH'(rx_r_rdy);

  // Clock gate of the unit, open on every event and while a count or pulse is still moving.
  // It is also open while the link is down or recovery is off, the states that clear the counts,
  // and while R_RDYs are outstanding, for the repeat of the BB_SCs.
  logic credit_enable;

  assign credit_enable = !rst_n || !line_active || !active_seen || !recovery_on || waiting
                       || rx_r_rdy || rx_bb_scs || rx_bb_scr || frame_received || frame_stored
                       || free_oldest || free_second || free_third
                       || r_rdy_sent || bb_scs_sent || bb_scr_sent || sof_sent || eof_sent
                       || stored_seen || ready_seen || recover_release
                       || (frames_missed != '0) || (ready_missed != '0) || (return_pending != '0) || (recovered_pending != '0)
                       || link_credit_return || event_credit_recovered;

  tpg_clock_gate u_gate (
    .clk         (clk),
    .enable      (credit_enable),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );
  assign recovered_sum = SUM_WIDTH'(recovered_pending) + SUM_WIDTH'(frames_missed);
  assign return_now = return_sum != '0;
  assign recovered_now = recovered_sum != '0;
  assign return_left = return_sum - SUM_WIDTH'(return_now);
  assign recovered_left = recovered_sum - SUM_WIDTH'(recovered_now);

  always_ff @(posedge credit_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_pending <= '0;
      recovered_pending <= '0;
      link_credit_return <= 1'b0;
      event_credit_recovered <= 1'b0;
    end else if (!line_active) begin
      return_pending <= '0;
      recovered_pending <= '0;
      link_credit_return <= 1'b0;
      event_credit_recovered <= 1'b0;
    end else begin
      return_pending <= (return_left > SUM_WIDTH'(OWED_FULL)) ? OWED_FULL : return_left[OWED_WIDTH-1:0];
      recovered_pending <= (recovered_left > SUM_WIDTH'(OWED_FULL)) ? OWED_FULL : recovered_left[OWED_WIDTH-1:0];
      link_credit_return <= return_now;
      event_credit_recovered <= recovered_now;
    end
  end

endmodule
