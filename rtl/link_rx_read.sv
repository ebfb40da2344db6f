// Receive read: granted frames out of the deskew buffer, one beat per credit
//
// Up to three heads may be granted, and the oldest one that has not been read yet starts
// as soon as it is ready and a credit is in hand, so its first beat is addressed straight
// from the head registers. A frame still arriving is read only up to its last written beat
// but one, and its last beat waits for the close, whose EOF code and status it carries. The
// read data is captured at the macro's pins, then registered at the partition edge with its
// sideband. The descriptor is popped as its last beat enters the output register. The
// oldest beat not yet read, in buffer order, goes to the beat credit as the freed position.
module link_rx_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // merge credit
  input  logic        credit,

  // heads
  input  logic        head0_valid,
  input  logic        head0_done,
  input  logic        head0_ready,
  input  logic        head0_granted,
  input  logic        head0_issued,
  input  logic        head0_error,
  input  logic        head0_half,
  input  logic [2:0]  head0_sof,
  input  logic [2:0]  head0_eof,
  input  logic [9:0]  head0_start,
  input  logic [8:0]  head0_beats,
  input  logic        head1_valid,
  input  logic        head1_done,
  input  logic        head1_ready,
  input  logic        head1_granted,
  input  logic        head1_issued,
  input  logic        head1_error,
  input  logic        head1_half,
  input  logic [2:0]  head1_sof,
  input  logic [2:0]  head1_eof,
  input  logic [9:0]  head1_start,
  input  logic [8:0]  head1_beats,
  input  logic        head2_valid,
  input  logic        head2_done,
  input  logic        head2_ready,
  input  logic        head2_granted,
  input  logic        head2_issued,
  input  logic        head2_error,
  input  logic        head2_half,
  input  logic [2:0]  head2_sof,
  input  logic [2:0]  head2_eof,
  input  logic [9:0]  head2_start,
  input  logic [8:0]  head2_beats,
  output logic        issued_set,
  output logic        pop_request,

  // buffer positions
  input  logic        open_valid,
  input  logic [9:0]  open_start,
  input  logic [9:0]  write_position,
  output logic [9:0]  freed_position,

  // deskew buffer read port
  output logic        ram_clk,
  output logic        ram_read,
  output logic [8:0]  ram_address,
  input  logic [63:0] ram_data,

  // beats to the merge
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_first,
  output logic        rd_last,
  output logic        rd_half,
  output logic [2:0]  rd_sof,
  output logic [2:0]  rd_eof,
  output logic        rd_error
);

  logic [4:0] credit_count;
  logic       reading;
  logic [9:0] read_address;
  logic [8:0] read_count;

  // issue stage, beside the macro read
  logic       issue_valid;
  logic       issue_first;
  logic       issue_last;
  logic       issue_error;
  logic       issue_half;
  logic [2:0] issue_sof;
  logic [2:0] issue_eof;

  // capture stage, at the macro's pins
  logic [63:0] capture_data;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic        capture_error;
  logic        capture_half;
  logic [2:0]  capture_sof;
  logic [2:0]  capture_eof;

  // Oldest head not yet read to its end. Heads move up only behind frames already read, so the
  // choice stays on the frame being read.
  logic       second;
  logic       third;
  logic       start_valid;
  logic       start_granted;
  logic       start_done;
  logic       start_ready;
  logic       start_error;
  logic       start_half;
  logic [2:0] start_sof;
  logic [2:0] start_eof;
  logic [9:0] start_address;
  logic [8:0] start_beats;
  logic       has_credit;
  logic       start_read;
  logic       next_read;
  logic       start_last;
  logic       next_last;
  logic       next_written;

  assign second = head0_issued && !head1_issued;
  assign third = head0_issued && head1_issued;

  always_comb begin
    if (third) begin
      start_valid = head2_valid && !head2_issued;
      start_granted = head2_granted;
      start_done = head2_done;
      start_ready = head2_ready;
      start_error = head2_error;
      start_half = head2_half;
      start_sof = head2_sof;
      start_eof = head2_eof;
      start_address = head2_start;
      start_beats = head2_beats;
    end else if (second) begin
      start_valid = head1_valid;
      start_granted = head1_granted;
      start_done = head1_done;
      start_ready = head1_ready;
      start_error = head1_error;
      start_half = head1_half;
      start_sof = head1_sof;
      start_eof = head1_eof;
      start_address = head1_start;
      start_beats = head1_beats;
    end else begin
      start_valid = head0_valid;
      start_granted = head0_granted;
      start_done = head0_done;
      start_ready = head0_ready;
      start_error = head0_error;
      start_half = head0_half;
      start_sof = head0_sof;
      start_eof = head0_eof;
      start_address = head0_start;
      start_beats = head0_beats;
    end
  end

  // A credit is used in the cycle it arrives, and the grants that come with it count at once,
  // so a beat credited in cycle c at the top is read here in c + 2 if it may be read. The
  // merge's order of beats and its argument for the hidden frame rest on that delay. The
  // sideband of every beat comes from the head as it is issued, so the last beat, read only
  // once the frame is done, carries the close.
  assign has_credit = (credit_count != '0) || credit;
  assign start_last = start_done && (start_beats == 9'd1);
  assign next_last = start_done && (read_count + 9'd1 == start_beats);
  assign next_written = start_done || (read_count + 9'd1 < start_beats);
  assign start_read = !reading && start_valid && start_granted && start_ready && has_credit
                    && (start_done || (start_beats > 9'd1));
  assign next_read = reading && has_credit && next_written;

  assign ram_read = start_read || next_read;
  assign ram_address = reading ? read_address[8:0] : start_address[8:0];
  assign issued_set = (start_read && start_last) || (next_read && next_last);

  tpg_clock_gate u_gate (
    .clk         (clk),
    .enable      (credit || head0_granted || head1_granted || head2_granted || reading || issue_valid || capture_valid || rd_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // credits and frame state
  always_ff @(posedge ram_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= '0;
      reading <= 1'b0;
      read_address <= '0;
      read_count <= '0;
    end else begin
      credit_count <= credit_count + 5'(credit) - 5'(ram_read);
      if (start_read) begin
        reading <= !start_last;
        read_address <= start_address + 10'd1;
        read_count <= 9'd1;
      end else if (next_read) begin
        reading <= !next_last;
        read_address <= read_address + 10'd1;
        read_count <= read_count + 9'd1;
      end
    end
  end

  // Freed position: the next beat of the frame being read, or else the start of the oldest
  // frame not read, or else the end of what is written. With all three heads read, the next
  // frame starts where the third ends.
  logic [9:0] freed_next;

  always_comb begin
    if (reading) begin
      freed_next = read_address;
    end else if (start_valid) begin
      freed_next = start_address;
    end else if (third && head2_valid) begin
      freed_next = head2_start + 10'(head2_beats);
    end else if (open_valid) begin
      freed_next = open_start;
    end else begin
      freed_next = write_position;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_position <= '0;
    end else begin
      freed_position <= freed_next;
    end
  end

  // pipeline
  always_ff @(posedge ram_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_first <= 1'b0;
      issue_last <= 1'b0;
      issue_error <= 1'b0;
      issue_half <= 1'b0;
      issue_sof <= '0;
      issue_eof <= '0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
      capture_error <= 1'b0;
      capture_half <= 1'b0;
      capture_sof <= '0;
      capture_eof <= '0;
    end else begin
      issue_valid <= ram_read;
      issue_first <= start_read;
      issue_last <= issued_set;
      issue_error <= start_error;
      issue_half <= start_half;
      issue_sof <= start_sof;
      issue_eof <= start_eof;
      capture_valid <= issue_valid;
      capture_first <= issue_first;
      capture_last <= issue_last;
      capture_error <= issue_error;
      capture_half <= issue_half;
      capture_sof <= issue_sof;
      capture_eof <= issue_eof;
    end
  end

  // capture at the macro's pins
  always_ff @(posedge ram_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= ram_data;
    end
  end

  // output register
  logic half_beat;

  assign half_beat = capture_last && capture_half;
  assign pop_request = capture_valid && capture_last;

  always_ff @(posedge ram_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
      rd_first <= 1'b0;
      rd_last <= 1'b0;
      rd_half <= 1'b0;
      rd_sof <= '0;
      rd_eof <= '0;
      rd_error <= 1'b0;
    end else begin
      rd_valid <= capture_valid;
      rd_data <= {capture_data[63:32], half_beat ? 32'd0 : capture_data[31:0]};
      rd_first <= capture_valid && capture_first;
      rd_last <= capture_valid && capture_last;
      rd_half <= capture_valid && half_beat;
      rd_sof <= (capture_valid && capture_first) ? capture_sof : 3'd0;
      rd_eof <= (capture_valid && capture_last) ? capture_eof : 3'd0;
      rd_error <= capture_valid && capture_last && capture_error;
    end
  end

endmodule
