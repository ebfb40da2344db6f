// Credit: R_RDYs owed and received, and BB_Credit recovery at both ends
//
// A freed frame owes the far end an R_RDY once every older frame has left too, so the far
// end, which frees the oldest length per R_RDY, never counts more room than the deskew
// buffer has. Frames still held when the link goes down owe nothing. BB_SCs and BB_SCr go
// out after every 2^BB_SC_N frames and R_RDYs, and the ones received give back the frames
// and R_RDYs that the far end sent and this end missed.
module link_credit #(
  parameter int DESC_DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(DESC_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // link state and configuration
  input  logic                   line_active,
  input  logic [3:0]             bb_sc_n,

  // receive side
  input  logic                   rx_r_rdy,
  input  logic                   rx_bb_scs,
  input  logic                   rx_bb_scr,
  input  logic                   frame_received,
  input  logic                   free_oldest,
  input  logic                   free_later,
  input  logic [COUNT_WIDTH-1:0] held_count,

  // framer
  input  logic                   r_rdy_sent,
  input  logic                   bb_scs_sent,
  input  logic                   bb_scr_sent,
  input  logic                   eof_sent,
  output logic                   r_rdy_due,
  output logic                   bb_scs_due,
  output logic                   bb_scr_due,

  // to the top
  output logic                   link_credit_return,
  output logic                   event_credit_recovered
);

  localparam int OWED_WIDTH = COUNT_WIDTH + 1;
  localparam logic [OWED_WIDTH-1:0] OWED_FULL = '1;

  logic                   active_seen;
  logic [OWED_WIDTH-1:0]  owed;
  logic [COUNT_WIDTH-1:0] deferred;
  logic [COUNT_WIDTH-1:0] stale;
  logic [14:0]            frames_in;
  logic [14:0]            ready_in;
  logic [14:0]            frames_out;
  logic [14:0]            ready_out;
  logic [OWED_WIDTH-1:0]  return_pending;
  logic [OWED_WIDTH-1:0]  recover_pending;

  // recovery counts modulo 2^BB_SC_N
  logic        recovery_on;
  logic [14:0] modulus_mask;
  logic [14:0] frames_lost;
  logic [14:0] ready_lost;
  logic [14:0] frames_out_next;
  logic [14:0] ready_out_next;

  assign recovery_on = bb_sc_n != 4'd0;
  assign modulus_mask = 15'((16'd1 << bb_sc_n) - 16'd1);
  assign frames_lost = (15'd0 - frames_in) & modulus_mask;
  assign ready_lost = (15'd0 - ready_in) & modulus_mask;
  assign frames_out_next = (frames_out + 15'd1) & modulus_mask;
  assign ready_out_next = (ready_out + 15'd1) & modulus_mask;

  // Losses found by a BB_SCs or BB_SCr are registered before they are added, which keeps
  // the modulo subtraction and the saturating sums in separate cycles.
  logic [OWED_WIDTH-1:0] frames_missed;
  logic [OWED_WIDTH-1:0] ready_missed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_missed <= '0;
      ready_missed <= '0;
    end else begin
      frames_missed <= '0;
      ready_missed <= '0;
      if (rx_bb_scs && recovery_on && line_active) begin
        frames_missed <= (frames_lost > 15'(OWED_FULL)) ? OWED_FULL : frames_lost[OWED_WIDTH-1:0];
      end
      if (rx_bb_scr && recovery_on && line_active) begin
        ready_missed <= (ready_lost > 15'(OWED_FULL)) ? OWED_FULL : ready_lost[OWED_WIDTH-1:0];
      end
    end
  end

  // R_RDYs owed
  localparam int SUM_WIDTH = OWED_WIDTH + 2;

  logic                 stale_free;
  logic [SUM_WIDTH-1:0] owed_sum;
  logic [SUM_WIDTH-1:0] owed_less;

  assign stale_free = (free_oldest || free_later) && (stale != '0);

  always_comb begin
    owed_sum = SUM_WIDTH'(owed) + SUM_WIDTH'(frames_missed);
    if (free_oldest && !stale_free) begin
      owed_sum = owed_sum + SUM_WIDTH'(deferred) + 1'b1;
    end
    owed_less = owed_sum - SUM_WIDTH'(r_rdy_sent);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_seen <= 1'b0;
      owed <= '0;
      deferred <= '0;
      stale <= '0;
    end else begin
      active_seen <= line_active;
      if (!line_active) begin
        owed <= '0;
        deferred <= '0;
      end else begin
        owed <= (owed_less > SUM_WIDTH'(OWED_FULL)) ? OWED_FULL : owed_less[OWED_WIDTH-1:0];
        if (free_later && !stale_free) begin
          deferred <= deferred + 1'b1;
        end else if (free_oldest && !stale_free) begin
          deferred <= '0;
        end
      end
      if (active_seen && !line_active) begin
        stale <= held_count;
      end else if (stale_free) begin
        stale <= stale - 1'b1;
      end
    end
  end

  assign r_rdy_due = owed != '0;

  // BB_SC counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_in <= '0;
      ready_in <= '0;
      frames_out <= '0;
      ready_out <= '0;
      bb_scs_due <= 1'b0;
      bb_scr_due <= 1'b0;
    end else if (!line_active || !recovery_on) begin
      frames_in <= '0;
      ready_in <= '0;
      frames_out <= '0;
      ready_out <= '0;
      bb_scs_due <= 1'b0;
      bb_scr_due <= 1'b0;
    end else begin
      if (rx_bb_scs) begin
        frames_in <= 15'(frame_received);
      end else if (frame_received) begin
        frames_in <= (frames_in + 15'd1) & modulus_mask;
      end
      if (rx_bb_scr) begin
        ready_in <= '0;
      end else if (rx_r_rdy) begin
        ready_in <= (ready_in + 15'd1) & modulus_mask;
      end
      if (eof_sent) begin
        frames_out <= frames_out_next;
      end
      if (r_rdy_sent) begin
        ready_out <= ready_out_next;
      end
      if (eof_sent && (frames_out_next == '0)) begin
        bb_scs_due <= 1'b1;
      end else if (bb_scs_sent) begin
        bb_scs_due <= 1'b0;
      end
      if (r_rdy_sent && (ready_out_next == '0)) begin
        bb_scr_due <= 1'b1;
      end else if (bb_scr_sent) begin
        bb_scr_due <= 1'b0;
      end
    end
  end

  // credits back to the distributor
  logic [SUM_WIDTH-1:0] return_sum;
  logic [SUM_WIDTH-1:0] recover_sum;
  logic                 return_now;
  logic                 recover_now;
  logic [SUM_WIDTH-1:0] return_left;
  logic [SUM_WIDTH-1:0] recover_left;

  assign return_sum = SUM_WIDTH'(return_pending) + SUM_WIDTH'(ready_missed) + SUM_WIDTH'(rx_r_rdy);
  assign recover_sum = SUM_WIDTH'(recover_pending) + SUM_WIDTH'(ready_missed);
  assign return_now = return_sum != '0;
  assign recover_now = recover_sum != '0;
  assign return_left = return_sum - SUM_WIDTH'(return_now);
  assign recover_left = recover_sum - SUM_WIDTH'(recover_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_pending <= '0;
      recover_pending <= '0;
      link_credit_return <= 1'b0;
      event_credit_recovered <= 1'b0;
    end else if (!line_active) begin
      return_pending <= '0;
      recover_pending <= '0;
      link_credit_return <= 1'b0;
      event_credit_recovered <= 1'b0;
    end else begin
      return_pending <= (return_left > SUM_WIDTH'(OWED_FULL)) ? OWED_FULL : return_left[OWED_WIDTH-1:0];
      recover_pending <= (recover_left > SUM_WIDTH'(OWED_FULL)) ? OWED_FULL : recover_left[OWED_WIDTH-1:0];
      link_credit_return <= return_now;
      event_credit_recovered <= recover_now;
    end
  end

endmodule
