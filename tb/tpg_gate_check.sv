// Root-gate assertions for RTL runs of the testbench, bound into the top
module tpg_gate_check (
  input logic       core_clk,
  input logic [3:0] link_clk,
  input logic [3:0] link_enable,
  input logic [3:0] dist_valid,
  input logic [3:0] dist_start,
  input logic [3:0] top_marker_req,
  input logic [3:0] merge_grant,
  input logic [3:0] merge_discard,
  input logic [3:0] merge_credit
);

  int unsigned edges [4];
  int unsigned edges_seen [4];
  logic [3:0] pulses_seen = '0;
  logic [3:0] enable_seen = '0;
  logic [3:0] enable_earlier = '0;
  logic [3:0] stop_seen = '0;
  int stopped_cycles [4];
  int expected_cycles [4];
  int failures = 0;

  for (genvar link = 0; link < 4; link++) begin : g_edges
    initial edges[link] = 0;
    always @(posedge link_clk[link]) edges[link]++;
  end

  initial
    for (int link = 0; link < 4; link++) begin
      edges_seen[link] = 0;
      stopped_cycles[link] = 0;
      expected_cycles[link] = 0;
    end

  // The gated clocks rise with core_clk, so each rising edge is judged at the falling edge
  // after it, against the values that the top held before it
  always @(negedge core_clk) begin
    for (int link = 0; link < 4; link++) begin
      bit ticked;
      ticked = edges[link] != edges_seen[link];
      edges_seen[link] = edges[link];
      if (!ticked) stopped_cycles[link]++;
      if (!ticked && stop_seen[link]) expected_cycles[link]++;
      if (!ticked && pulses_seen[link] === 1'b1) begin
        failures++;
        $error("gate check: a pulse to partition %0d at an edge that its gate held back", link);
      end
      if (!ticked && enable_earlier[link] === 1'b1) begin
        failures++;
        $error("gate check: partition %0d gets no edge, its link enabled for two cycles", link);
      end
      if (ticked && stop_seen[link] === 1'b1) begin
        failures++;
        $error("gate check: partition %0d gets an edge while the testbench expects it stopped", link);
      end
    end
    enable_earlier = enable_seen;
    enable_seen = link_enable;
    pulses_seen = dist_valid | dist_start | top_marker_req | merge_grant | merge_discard | merge_credit;
    stop_seen = tpg_tb.link_stop_expected;
  end

  final
    for (int link = 0; link < 4; link++)
      $display("gate check: link %0d stopped for %0d cycles, %0d of them where the testbench expected it, %0d failures in all",
               link, stopped_cycles[link], expected_cycles[link], failures);

endmodule

bind tpg tpg_gate_check u_gate_check (
  .core_clk       (core_clk),
  .link_clk       (link_clk),
  .link_enable    (cfg_link_enable),
  .dist_valid     (dist_valid),
  .dist_start     (dist_start),
  .top_marker_req (top_marker_req),
  .merge_grant    (merge_grant),
  .merge_discard  (merge_discard),
  .merge_credit   (merge_credit)
);
