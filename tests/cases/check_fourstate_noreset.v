// Bad input for the four-state check: a port group whose control outputs come from registers without reset
module tpg (
  input         core_clk, core_rst_n, apb_clk, apb_rst_n,
  input  [31:0] link0_rx_data, link1_rx_data, link2_rx_data, link3_rx_data,
  input  [3:0]  link0_rx_ctrl, link1_rx_ctrl, link2_rx_ctrl, link3_rx_ctrl,
  input         link0_rx_valid, link1_rx_valid, link2_rx_valid, link3_rx_valid,
  output [31:0] link0_tx_data, link1_tx_data, link2_tx_data, link3_tx_data,
  output [3:0]  link0_tx_ctrl, link1_tx_ctrl, link2_tx_ctrl, link3_tx_ctrl,
  output        link0_tx_valid, link1_tx_valid, link2_tx_valid, link3_tx_valid,
  input         link0_tx_ready, link1_tx_ready, link2_tx_ready, link3_tx_ready,
  input  [63:0] sw_in_data,
  input         sw_in_valid, sw_in_first, sw_in_last, sw_in_half,
  input  [2:0]  sw_in_sof, sw_in_eof,
  output        sw_in_ready,
  output [63:0] sw_out_data,
  output        sw_out_valid, sw_out_first, sw_out_last, sw_out_half, sw_out_error,
  input         sw_out_ready,
  output [2:0]  sw_out_sof, sw_out_eof,
  input  [11:0] apb_paddr,
  input         apb_psel, apb_penable, apb_pwrite,
  input  [31:0] apb_pwdata,
  input  [3:0]  apb_pstrb,
  input  [2:0]  apb_pprot,
  output        apb_pready, apb_pslverr,
  output [31:0] apb_prdata,
  input         scan_en, scan_mode,
  input  [19:0] scan_in,
  output [19:0] scan_out
);

  reg [7:0] state;
  reg       answered;

  always @(posedge core_clk) state <= state + 8'd1;

  always @(posedge apb_clk or negedge apb_rst_n)
    if (!apb_rst_n) answered <= 1'b0;
    else answered <= apb_psel & ~answered;

  assign {link0_tx_valid, link1_tx_valid, link2_tx_valid, link3_tx_valid} = 4'b1111;
  assign {link0_tx_ctrl, link1_tx_ctrl, link2_tx_ctrl, link3_tx_ctrl} = 16'h8888;
  assign {link0_tx_data, link1_tx_data, link2_tx_data, link3_tx_data} = {4{32'hBC95_D5D5}};
  assign sw_in_ready = state[0];
  assign sw_out_valid = 1'b0;
  assign {sw_out_first, sw_out_last, sw_out_half, sw_out_error} = 4'b0000;
  assign {sw_out_sof, sw_out_eof} = 6'd0;
  assign sw_out_data = 64'd0;
  assign apb_pready = answered;
  assign apb_pslverr = 1'b0;
  assign apb_prdata = 32'd0;
  assign scan_out = 20'd0;

endmodule
