// Receive write: frame words into 64-bit beats of the deskew buffer
//
// A frame is stored only if a descriptor is free and the buffer has room for a maximum
// frame behind the oldest beat not yet freed. Words are paired into beats and a beat is written
// when its second word arrives, so the last data word, which is the CRC, is dropped or
// fills the low half of a half beat. The open frame's start, beat count and extended
// transmit time go to the descriptors.
module link_rx_write #(
  parameter int DESC_DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(DESC_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // decoder and CRC checker
  input  logic                   frame_sof,
  input  logic                   frame_data,
  input  logic [31:0]            frame_word,
  input  logic                   frame_eof,
  input  logic [2:0]             frame_eof_code,
  input  logic                   frame_truncate,
  input  logic [23:0]            sof_base,
  input  logic [15:0]            sof_time,
  input  logic                   sof_time_good,
  input  logic                   crc_good,

  // descriptors
  input  logic [COUNT_WIDTH-1:0] held_count,
  input  logic [9:0]             freed_position,
  input  logic                   open_drop,
  output logic                   store_start,
  output logic                   open_valid,
  output logic [9:0]             open_start,
  output logic [8:0]             open_beats,
  output logic [23:0]            open_tx_time,
  output logic                   open_error,
  output logic                   open_close,
  output logic [2:0]             close_eof_code,
  output logic                   close_error,
  output logic                   close_half,
  output logic                   frame_closed,
  output logic [9:0]             write_position,

  // deskew buffer write port
  output logic                   ram_clk,
  output logic                   ram_write,
  output logic [8:0]             ram_address,
  output logic [63:0]            ram_data
);

  // room for a maximum frame
  localparam logic [9:0] SPACE_LIMIT = 10'd245;
  localparam logic [2:0] EOF_ABORT = 3'd3;

  logic        storing;
  logic        half_full;
  logic [31:0] beat_high;
  logic [9:0]  write_pointer;
  logic [9:0]  used;
  logic        accept;
  logic        close_now;

  // admission
  assign used = write_pointer - freed_position;
  assign accept = (held_count < COUNT_WIDTH'(DESC_DEPTH)) && (used <= SPACE_LIMIT);
  assign store_start = frame_sof && accept;
  assign close_now = storing && (frame_eof || frame_truncate);

  tpg_clock_gate u_gate (
    .clk         (clk),
    .enable      (frame_sof || storing || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  always_ff @(posedge ram_clk or negedge rst_n) begin
    if (!rst_n) begin
      storing <= 1'b0;
      half_full <= 1'b0;
      beat_high <= '0;
      write_pointer <= '0;
      open_start <= '0;
      open_beats <= '0;
    end else begin
      if (store_start) begin
        storing <= 1'b1;
        half_full <= 1'b0;
        open_start <= write_pointer;
        open_beats <= '0;
      end else if (close_now || open_drop) begin
        storing <= 1'b0;
      end else if (storing && frame_data) begin
        half_full <= !half_full;
        if (!half_full) begin
          beat_high <= frame_word;
        end else begin
          write_pointer <= write_pointer + 10'd1;
          open_beats <= open_beats + 9'd1;
        end
      end
    end
  end

  // beat write, from the word registers
  assign ram_write = storing && frame_data && half_full;
  assign ram_address = write_pointer[8:0];
  assign ram_data = {beat_high, frame_word};

  // The transmit time is the 24-bit value whose low 16 bits are the TIME word's and which
  // lies nearest to the stamp less the latency. Without a good TIME it is that base itself.
  logic [16:0] time_offset;
  logic [7:0]  time_high;

  assign time_offset = {1'b0, sof_time} - {1'b0, sof_base[15:0]};

  always_comb begin
    time_high = sof_base[23:16];
    if (time_offset[16] && !time_offset[15]) begin
      time_high = sof_base[23:16] + 8'd1;
    end else if (!time_offset[16] && time_offset[15]) begin
      time_high = sof_base[23:16] - 8'd1;
    end
  end

  assign open_tx_time = sof_time_good ? {time_high, sof_time} : sof_base;
  assign open_valid = storing;
  assign open_error = !sof_time_good;

  // close
  assign open_close = close_now;
  assign close_eof_code = frame_truncate ? EOF_ABORT : frame_eof_code;
  assign close_error = frame_truncate || !crc_good || (frame_eof_code == EOF_ABORT) || !sof_time_good;
  assign close_half = !half_full;

  // Beats accounted for the SENT check, at the close or when the open frame is discarded
  assign frame_closed = close_now || (open_drop && storing);
  assign write_position = write_pointer;

endmodule
