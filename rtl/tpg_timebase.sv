// Free-running 24-bit time base
module tpg_timebase (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [23:0] time_now,
  output logic [23:0] top_time
);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 24'd1;
    end
  end

  // Launch copy for the partitions, whose local time is two cycles behind the count
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      top_time <= '0;
    end else begin
      top_time <= time_now;
    end
  end

endmodule
