// Register file in the core domain
module tpg_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // request from the APB domain
  input  logic        request,
  input  logic [11:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,
  output logic        acknowledge_error,
  output logic        core_running,

  // configuration
  output logic        cfg_trunk_enable,
  output logic [3:0]  cfg_link_enable,
  output logic [3:0]  cfg_bb_sc_n,
  output logic [7:0]  cfg_guard,
  output logic [22:0] cfg_hold_time,
  output logic [23:0] cfg_marker_period,
  output logic [7:0]  cfg_skew_tolerance,
  output logic [11:0] cfg_skew_max,

  // status
  input  logic [3:0]  status_link_up,
  input  logic [3:0]  status_member,
  input  logic [3:0]  status_peer_member,
  input  logic        status_trunk_formed,
  input  logic [23:0] status_latency [4],
  input  logic [11:0] status_offset [4],
  input  logic [3:0]  status_offset_valid,

  // counter events, one pulse per event
  input  logic [3:0]  event_frame_received,
  input  logic [3:0]  event_crc_error,
  input  logic [3:0]  event_truncated,
  input  logic [3:0]  event_underrun,
  input  logic [3:0]  event_credit_recovered,
  input  logic        event_frame_in,
  input  logic        event_frame_out,
  input  logic        event_discarded
);

endmodule
