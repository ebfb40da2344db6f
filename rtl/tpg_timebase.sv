// Free-running 24-bit time base
module tpg_timebase (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic [23:0] time_now,
  output logic [23:0] top_time
);

  logic [7:0]  count_low;
  logic [15:0] count_high;
  logic [7:0]  copy_low;
  logic [15:0] copy_high;
  logic        high_clk;

  assign time_now = {count_high, count_low};
  assign top_time = {copy_high, copy_low};

  // Count, and the launch copy for the partitions, whose local time is two cycles behind it
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_low <= '0;
      copy_low <= '0;
    end else begin
      count_low <= count_low + 8'd1;
      copy_low <= count_low;
    end
  end

  // The high bits of the count and of its copy move only on a carry out of the low byte, so
  // they are clocked only then and while the copy still differs from the count.
  tpg_clock_gate u_high_gate (
    .clk         (core_clk),
    .enable      ((count_low == 8'hFF) || (copy_high != count_high) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count_high <= '0;
      copy_high <= '0;
    end else begin
      count_high <= count_high + 16'(count_low == 8'hFF);
      copy_high <= count_high;
    end
  end

endmodule
