// Trunking port group: four 2GFC links joined into one trunk
module tpg #(
  parameter int DESC_DEPTH = 32
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // link 0
  input  logic [31:0] link0_rx_data,
  input  logic [3:0]  link0_rx_ctrl,
  input  logic        link0_rx_valid,
  output logic [31:0] link0_tx_data,
  output logic [3:0]  link0_tx_ctrl,
  output logic        link0_tx_valid,
  input  logic        link0_tx_ready,

  // link 1
  input  logic [31:0] link1_rx_data,
  input  logic [3:0]  link1_rx_ctrl,
  input  logic        link1_rx_valid,
  output logic [31:0] link1_tx_data,
  output logic [3:0]  link1_tx_ctrl,
  output logic        link1_tx_valid,
  input  logic        link1_tx_ready,

  // link 2
  input  logic [31:0] link2_rx_data,
  input  logic [3:0]  link2_rx_ctrl,
  input  logic        link2_rx_valid,
  output logic [31:0] link2_tx_data,
  output logic [3:0]  link2_tx_ctrl,
  output logic        link2_tx_valid,
  input  logic        link2_tx_ready,

  // link 3
  input  logic [31:0] link3_rx_data,
  input  logic [3:0]  link3_rx_ctrl,
  input  logic        link3_rx_valid,
  output logic [31:0] link3_tx_data,
  output logic [3:0]  link3_tx_ctrl,
  output logic        link3_tx_valid,
  input  logic        link3_tx_ready,

  // stream from the switch core
  input  logic [63:0] sw_in_data,
  input  logic        sw_in_valid,
  output logic        sw_in_ready,
  input  logic        sw_in_first,
  input  logic        sw_in_last,
  input  logic        sw_in_half,
  input  logic [2:0]  sw_in_sof,
  input  logic [2:0]  sw_in_eof,

  // stream to the switch core
  output logic [63:0] sw_out_data,
  output logic        sw_out_valid,
  input  logic        sw_out_ready,
  output logic        sw_out_first,
  output logic        sw_out_last,
  output logic        sw_out_half,
  output logic [2:0]  sw_out_sof,
  output logic [2:0]  sw_out_eof,
  output logic        sw_out_error,

  // APB4 registers
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

endmodule
