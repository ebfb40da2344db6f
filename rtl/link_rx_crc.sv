// Receive CRC-32 over the content and CRC words of a frame, checked at its EOF
module link_rx_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] check_word,
  input  logic        check_start,
  input  logic        check_update,
  input  logic        check_end,
  output logic        crc_good
);

  // residue of a good frame, unreflected
  localparam logic [31:0] RESIDUE = 32'hC704_DD7B;

  logic        crc_clk;
  logic [31:0] crc_state;
  logic [31:0] crc_next;

  tpg_clock_gate u_gate (
    .clk         (clk),
    .enable      (check_start || check_update || check_end || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  link_crc32 u_crc32 (
    .crc_in   (crc_state),
    .data     (check_word),
    .crc_out  (crc_next),
    .crc_word ()
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= '1;
      crc_good <= 1'b0;
    end else begin
      if (check_start) begin
        crc_state <= '1;
      end else if (check_update) begin
        crc_state <= crc_next;
      end
      if (check_end) begin
        crc_good <= crc_state == RESIDUE;
      end
    end
  end

endmodule
