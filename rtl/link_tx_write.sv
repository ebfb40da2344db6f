// Transmit write: the distributor's beats into the cut-through buffer
//
// Every beat is registered at the partition edge and written to the buffer in the next
// cycle. A small table keeps each queued frame's SOF code, written with its first beat, and
// its end address, half flag and EOF code, written with its last beat.
module link_tx_write #(
  parameter int TX_FRAMES = 18,
  localparam int FRAME_WIDTH = $clog2(TX_FRAMES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // beats from the distributor
  input  logic                   dist_ahead,
  input  logic                   dist_valid,
  input  logic [63:0]            dist_data,
  input  logic                   dist_first,
  input  logic                   dist_last,
  input  logic                   dist_half,
  input  logic [2:0]             dist_sof,
  input  logic [2:0]             dist_eof,

  // cut-through buffer write port
  output logic                   ram_clk,
  output logic                   ram_write,
  output logic [7:0]             ram_address,
  output logic [63:0]            ram_data,
  output logic [8:0]             write_pointer,

  // frame table read
  input  logic [FRAME_WIDTH-1:0] frame_read,
  output logic [FRAME_WIDTH:0]   frame_write,
  output logic                   frame_filling,
  output logic [2:0]             frame_sof,
  output logic [8:0]             frame_end,
  output logic                   frame_half,
  output logic [2:0]             frame_eof
);

  localparam logic [FRAME_WIDTH-1:0] FRAME_LAST = FRAME_WIDTH'(TX_FRAMES - 1);

  // edge registers
  logic        beat_ahead;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_first;
  logic        beat_last;
  logic        beat_half;
  logic [2:0]  beat_sof;
  logic [2:0]  beat_eof;
  logic        edge_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_ahead <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_ahead <= dist_ahead;
      beat_valid <= dist_valid;
    end
  end

  // The top raises dist_ahead in the cycle before each beat, so this gate's enable comes from
  // a register and not from the port. Between beats the fields keep old values, which only
  // beat_valid qualifies.
  tpg_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (beat_ahead || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_half <= 1'b0;
      beat_sof <= '0;
      beat_eof <= '0;
    end else begin
      beat_data <= dist_data;
      beat_first <= dist_first;
      beat_last <= dist_last;
      beat_half <= dist_half;
      beat_sof <= dist_sof;
      beat_eof <= dist_eof;
    end
  end

  tpg_clock_gate u_gate (
    .clk         (clk),
    .enable      (beat_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  // buffer write and frame table pointer
  logic [FRAME_WIDTH-1:0] write_next;

  assign ram_write = beat_valid;
  assign ram_address = write_pointer[7:0];
  assign ram_data = beat_data;
  assign write_next = (frame_write[FRAME_WIDTH-1:0] == FRAME_LAST) ? '0 : frame_write[FRAME_WIDTH-1:0] + 1'b1;

  always_ff @(posedge ram_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      frame_write <= '0;
      frame_filling <= 1'b0;
    end else if (beat_valid) begin
      write_pointer <= write_pointer + 9'd1;
      if (beat_last) begin
        frame_write <= {frame_write[FRAME_WIDTH] ^ (write_next == '0), write_next};
        frame_filling <= 1'b0;
      end else if (beat_first) begin
        frame_filling <= 1'b1;
      end
    end
  end

  // frame table
  logic [2:0]  table_sof [2**FRAME_WIDTH];
  logic [8:0]  table_end [2**FRAME_WIDTH];
  logic        table_half [2**FRAME_WIDTH];
  logic [2:0]  table_eof [2**FRAME_WIDTH];

  for (genvar i = 0; i < TX_FRAMES; i++) begin : g_frame
    logic head_clk;
    logic tail_clk;

    tpg_clock_gate u_head_gate (
      .clk         (ram_clk),
      .enable      ((beat_valid && beat_first && (frame_write[FRAME_WIDTH-1:0] == FRAME_WIDTH'(i))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    tpg_clock_gate u_tail_gate (
      .clk         (ram_clk),
      .enable      ((beat_valid && beat_last && (frame_write[FRAME_WIDTH-1:0] == FRAME_WIDTH'(i))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    logic [2:0]  sof;
    logic [8:0]  last_beat;
    logic        half;
    logic [2:0]  eof;

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        sof <= '0;
      end else begin
        sof <= beat_sof;
      end
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        last_beat <= '0;
        half <= 1'b0;
        eof <= '0;
      end else begin
        last_beat <= write_pointer;
        half <= beat_half;
        eof <= beat_eof;
      end
    end

    assign table_sof[i] = sof;
    assign table_end[i] = last_beat;
    assign table_half[i] = half;
    assign table_eof[i] = eof;
  end

  // Rows past the last entry read as zeros, so the read mux has no undefined inputs.
  for (genvar i = TX_FRAMES; i < 2**FRAME_WIDTH; i++) begin : g_spare
    assign table_sof[i] = '0;
    assign table_end[i] = '0;
    assign table_half[i] = 1'b0;
    assign table_eof[i] = '0;
  end

  assign frame_sof = table_sof[frame_read];
  assign frame_end = table_end[frame_read];
  assign frame_half = table_half[frame_read];
  assign frame_eof = table_eof[frame_read];

endmodule
