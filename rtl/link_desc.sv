// Receive descriptors: the frames held in the deskew buffer, oldest first
//
// The three oldest descriptors sit in the head registers, which the top and the read port
// see directly, and the rest wait in a FIFO of DESC_DEPTH - 3 entries, each clocked only on
// its own write. The frame being received joins the heads as soon as there is room and is
// completed in place at its EOF; otherwise it goes into the FIFO when it closes. A head is
// ready for reading once it is done or has READY_BEATS beats written. A descriptor leaves
// when its last beat is sent or when the top discards it, and the heads behind it move up,
// the free place refilled from the FIFO or from the open frame.
module link_desc #(
  parameter int DESC_DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(DESC_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // open frame
  input  logic                   store_start,
  input  logic                   open_valid,
  input  logic [9:0]             open_start,
  input  logic [8:0]             open_beats,
  input  logic [23:0]            open_tx_time,
  input  logic                   open_error,
  input  logic [2:0]             sof_code,
  input  logic [23:0]            sof_stamp,
  input  logic                   open_close,
  input  logic [2:0]             close_eof_code,
  input  logic                   close_error,
  input  logic                   close_half,
  output logic                   open_drop,

  // merge requests
  input  logic                   grant,
  input  logic                   discard,

  // read port
  input  logic                   pop_request,
  input  logic                   issued_set,

  // state for the other units
  output logic [COUNT_WIDTH-1:0] held_count,
  output logic                   free_oldest,
  output logic                   free_second,
  output logic                   free_third,
  output logic                   head0_granted,
  output logic                   head0_issued,
  output logic [9:0]             head0_start,
  output logic                   head0_half,
  output logic [2:0]             head0_sof,
  output logic [2:0]             head0_eof,
  output logic                   head1_granted,
  output logic                   head1_issued,
  output logic [9:0]             head1_start,
  output logic                   head1_half,
  output logic [2:0]             head1_sof,
  output logic [2:0]             head1_eof,
  output logic                   head2_granted,
  output logic                   head2_issued,
  output logic [9:0]             head2_start,
  output logic                   head2_half,
  output logic [2:0]             head2_sof,
  output logic [2:0]             head2_eof,

  // heads to the merge
  output logic                   head0_valid,
  output logic                   head0_done,
  output logic                   head0_ready,
  output logic                   head0_error,
  output logic [23:0]            head0_tx_time,
  output logic [23:0]            head0_stamp,
  output logic [8:0]             head0_beats,
  output logic                   head1_valid,
  output logic                   head1_done,
  output logic                   head1_ready,
  output logic                   head1_error,
  output logic [23:0]            head1_tx_time,
  output logic [23:0]            head1_stamp,
  output logic [8:0]             head1_beats,
  output logic                   head2_valid,
  output logic                   head2_done,
  output logic                   head2_ready,
  output logic                   head2_error,
  output logic [23:0]            head2_tx_time,
  output logic [23:0]            head2_stamp,
  output logic [8:0]             head2_beats
);

  localparam int FIFO_DEPTH = DESC_DEPTH - 3;

  // A frame of 267 beats arriving at line rate is never overtaken by a read that starts with
  // 208 written (plan, section Early release and beat credit), and two beats more cover the
  // spacing of the words.
  localparam logic [8:0] READY_BEATS = 9'd210;
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int FILL_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] POINTER_LAST = POINTER_WIDTH'(FIFO_DEPTH - 1);

  typedef struct packed {
    logic        error;
    logic        half;
    logic [2:0]  sof_code;
    logic [2:0]  eof_code;
    logic [9:0]  start;
    logic [8:0]  beats;
    logic [23:0] stamp;
    logic [23:0] tx_time;
  } entry_t;

  typedef struct packed {
    logic   valid;
    logic   open;
    logic   done;
    logic   ready;
    logic   granted;
    logic   issued;
    entry_t entry;
  } head_t;

  head_t                    head0;
  head_t                    head1;
  head_t                    head2;
  logic                     pop_pending;
  entry_t                   fifo [2**POINTER_WIDTH];
  logic [POINTER_WIDTH-1:0] fifo_read;
  logic [POINTER_WIDTH-1:0] fifo_write;
  logic [FILL_WIDTH-1:0]    fifo_fill;

  // open frame as a descriptor
  entry_t tail_entry;
  head_t  tail;
  head_t  fifo_head;
  head_t  refill;
  logic   open_in_head;
  logic   tail_ready;
  logic   refill_from_fifo;
  logic   refill_from_tail;

  assign tail_entry.error = open_close ? close_error : open_error;
  assign tail_entry.half = close_half;
  assign tail_entry.sof_code = sof_code;
  assign tail_entry.eof_code = close_eof_code;
  assign tail_entry.start = open_start;
  assign tail_entry.beats = open_beats;
  assign tail_entry.stamp = sof_stamp;
  assign tail_entry.tx_time = open_tx_time;

  assign tail = '{valid: 1'b1, open: !open_close, done: open_close, ready: 1'b0, granted: 1'b0, issued: 1'b0, entry: tail_entry};
  assign fifo_head = '{valid: 1'b1, open: 1'b0, done: 1'b1, ready: 1'b0, granted: 1'b0, issued: 1'b0, entry: fifo[fifo_read]};

  assign open_in_head = (head0.valid && head0.open) || (head1.valid && head1.open) || (head2.valid && head2.open);
  assign tail_ready = open_valid && !open_in_head;
  assign refill_from_fifo = fifo_fill != '0;
  assign refill_from_tail = !refill_from_fifo && tail_ready;

  always_comb begin
    refill = '0;
    if (refill_from_fifo) begin
      refill = fifo_head;
    end else if (refill_from_tail) begin
      refill = tail;
    end
  end

  // Granted heads are always the oldest ones. A grant in the cycle of a discard is applied
  // first, and the discard then takes the oldest descriptor still not granted.
  logic grant_head0;
  logic grant_head1;
  logic grant_head2;
  logic granted0;
  logic granted1;
  logic granted2;
  logic discard_head0;
  logic discard_head1;
  logic discard_head2;
  logic discard_any;
  logic pop_now;
  logic remove_head0;
  logic remove_head1;
  logic remove_head2;

  assign grant_head0 = grant && head0.valid && !head0.granted;
  assign grant_head1 = grant && head0.granted && head1.valid && !head1.granted;
  assign grant_head2 = grant && head1.granted && head2.valid && !head2.granted;
  assign granted0 = head0.granted || grant_head0;
  assign granted1 = head1.granted || grant_head1;
  assign granted2 = head2.granted || grant_head2;
  assign discard_head0 = discard && head0.valid && !granted0;
  assign discard_head1 = discard && granted0 && head1.valid && !granted1;
  assign discard_head2 = discard && granted1 && head2.valid && !granted2;
  assign discard_any = discard_head0 || discard_head1 || discard_head2;

  // A pop that meets a discard waits one cycle, so that the heads never need two FIFO entries at once
  assign pop_now = (pop_request || pop_pending) && !discard_any;
  assign remove_head0 = pop_now || discard_head0;
  assign remove_head1 = discard_head1;
  assign remove_head2 = discard_head2;

  // next heads
  head_t next0;
  head_t next1;
  head_t next2;
  logic  take;

  always_comb begin
    next0 = head0;
    next1 = head1;
    next2 = head2;
    next0.granted = granted0;
    next1.granted = granted1;
    next2.granted = granted2;

    // the heads behind a removed one move up
    if (remove_head0) begin
      next0 = next1;
      next1 = next2;
      next2 = '0;
    end else if (remove_head1) begin
      next1 = next2;
      next2 = '0;
    end else if (remove_head2) begin
      next2 = '0;
    end

    // first free place refilled
    take = 1'b0;
    if (!next0.valid) begin
      next0 = refill;
      take = 1'b1;
    end else if (!next1.valid) begin
      next1 = refill;
      take = 1'b1;
    end else if (!next2.valid) begin
      next2 = refill;
      take = 1'b1;
    end

    // open frame updated in place
    if (next0.open) begin
      next0.entry.beats = open_beats;
      if (open_close) begin
        next0.open = 1'b0;
        next0.done = 1'b1;
        next0.entry.error = close_error;
        next0.entry.half = close_half;
        next0.entry.eof_code = close_eof_code;
      end
    end
    if (next1.open) begin
      next1.entry.beats = open_beats;
      if (open_close) begin
        next1.open = 1'b0;
        next1.done = 1'b1;
        next1.entry.error = close_error;
        next1.entry.half = close_half;
        next1.entry.eof_code = close_eof_code;
      end
    end
    if (next2.open) begin
      next2.entry.beats = open_beats;
      if (open_close) begin
        next2.open = 1'b0;
        next2.done = 1'b1;
        next2.entry.error = close_error;
        next2.entry.half = close_half;
        next2.entry.eof_code = close_eof_code;
      end
    end

    // ready once done or far enough written
    next0.ready = next0.done || (next0.entry.beats >= READY_BEATS);
    next1.ready = next1.done || (next1.entry.beats >= READY_BEATS);
    next2.ready = next2.done || (next2.entry.beats >= READY_BEATS);

    // all beats issued
    if (issued_set) begin
      if (next0.valid && !next0.issued) begin
        next0.issued = 1'b1;
      end else if (next1.valid && !next1.issued) begin
        next1.issued = 1'b1;
      end else if (next2.valid && !next2.issued) begin
        next2.issued = 1'b1;
      end
    end
  end

  logic take_fifo;
  logic take_tail;
  logic push;
  logic remove_any;

  assign take_fifo = take && refill_from_fifo;
  assign take_tail = take && refill_from_tail;
  assign push = open_close && tail_ready && !take_tail;
  assign remove_any = remove_head0 || remove_head1 || remove_head2;
  assign open_drop = (remove_head0 && head0.open) || (remove_head1 && head1.open) || (remove_head2 && head2.open);
  assign free_oldest = remove_head0;
  assign free_second = remove_head1;
  assign free_third = remove_head2;

  // control and heads
  logic control_clk;

  tpg_clock_gate u_gate (
    .clk         (clk),
    .enable      (head0.valid || open_valid || store_start || grant || discard || pop_request || pop_pending || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      head0 <= '0;
      head1 <= '0;
      head2 <= '0;
      pop_pending <= 1'b0;
      held_count <= '0;
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_fill <= '0;
    end else begin
      head0 <= next0;
      head1 <= next1;
      head2 <= next2;
      pop_pending <= (pop_request || pop_pending) && !pop_now;
      held_count <= held_count + COUNT_WIDTH'(store_start) - COUNT_WIDTH'(remove_any);
      if (take_fifo) begin
        fifo_read <= (fifo_read == POINTER_LAST) ? '0 : fifo_read + 1'b1;
      end
      if (push) begin
        fifo_write <= (fifo_write == POINTER_LAST) ? '0 : fifo_write + 1'b1;
      end
      fifo_fill <= fifo_fill + FILL_WIDTH'(push) - FILL_WIDTH'(take_fifo);
    end
  end

  // FIFO entries, each clocked by its own write
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;

    tpg_clock_gate u_gate (
      .clk         (control_clk),
      .enable      ((push && (fifo_write == POINTER_WIDTH'(i))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    entry_t value;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= tail_entry;
      end
    end

    assign fifo[i] = value;
  end

  // Rows past the last entry read as zeros, so the read mux has no undefined inputs.
  for (genvar i = FIFO_DEPTH; i < 2**POINTER_WIDTH; i++) begin : g_spare
    assign fifo[i] = '0;
  end

  // Outputs. The read port sees a grant in the cycle it arrives, so that a beat credited
  // together with its grant is read as soon as the credit is in.
  assign head0_valid = head0.valid;
  assign head0_done = head0.done;
  assign head0_ready = head0.ready;
  assign head0_error = head0.entry.error;
  assign head0_tx_time = head0.entry.tx_time;
  assign head0_stamp = head0.entry.stamp;
  assign head0_beats = head0.entry.beats;
  assign head0_granted = granted0;
  assign head0_issued = head0.issued;
  assign head0_start = head0.entry.start;
  assign head0_half = head0.entry.half;
  assign head0_sof = head0.entry.sof_code;
  assign head0_eof = head0.entry.eof_code;

  assign head1_valid = head1.valid;
  assign head1_done = head1.done;
  assign head1_ready = head1.ready;
  assign head1_error = head1.entry.error;
  assign head1_tx_time = head1.entry.tx_time;
  assign head1_stamp = head1.entry.stamp;
  assign head1_beats = head1.entry.beats;
  assign head1_granted = granted1;
  assign head1_issued = head1.issued;
  assign head1_start = head1.entry.start;
  assign head1_half = head1.entry.half;
  assign head1_sof = head1.entry.sof_code;
  assign head1_eof = head1.entry.eof_code;

  assign head2_valid = head2.valid;
  assign head2_done = head2.done;
  assign head2_ready = head2.ready;
  assign head2_error = head2.entry.error;
  assign head2_tx_time = head2.entry.tx_time;
  assign head2_stamp = head2.entry.stamp;
  assign head2_beats = head2.entry.beats;
  assign head2_granted = granted2;
  assign head2_issued = head2.issued;
  assign head2_start = head2.entry.start;
  assign head2_half = head2.entry.half;
  assign head2_sof = head2.entry.sof_code;
  assign head2_eof = head2.entry.eof_code;

endmodule
