// Link partition: one 2GFC inter-switch link of the trunk
module tpg_link #(
  parameter int DESC_DEPTH = 32
) (
  // clock, reset, scan
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // link port, receive
  input  logic [31:0] link_rx_data,
  input  logic [3:0]  link_rx_ctrl,
  input  logic        link_rx_valid,

  // link port, transmit
  output logic [31:0] link_tx_data,
  output logic [3:0]  link_tx_ctrl,
  output logic        link_tx_valid,
  input  logic        link_tx_ready,

  // time and configuration from the top
  input  logic [23:0] top_time,
  input  logic        top_enable,
  input  logic        top_member,
  input  logic [3:0]  top_bb_sc_n,
  input  logic        top_marker_req,

  // transmit beats from the distributor
  input  logic        dist_valid,
  input  logic [63:0] dist_data,
  input  logic        dist_first,
  input  logic        dist_last,
  input  logic        dist_half,
  input  logic [2:0]  dist_sof,
  input  logic [2:0]  dist_eof,
  input  logic [23:0] dist_time,

  // transmit status to the distributor
  output logic        link_up,
  output logic        link_peer_member,
  output logic        link_tx_entry_free,
  output logic        link_tx_frame_sent,
  output logic        link_credit_return,

  // marker measurement to the skew unit
  output logic        link_marker_valid,
  output logic [23:0] link_marker_latency,

  // two oldest descriptors to the merge
  output logic        head0_valid,
  output logic        head0_done,
  output logic        head0_error,
  output logic [23:0] head0_tx_time,
  output logic [23:0] head0_stamp,
  output logic [8:0]  head0_beats,
  output logic        head1_valid,
  output logic        head1_done,
  output logic        head1_error,
  output logic [23:0] head1_tx_time,
  output logic [23:0] head1_stamp,
  output logic [8:0]  head1_beats,

  // read control from the merge
  input  logic        merge_grant,
  input  logic        merge_discard,
  input  logic        merge_credit,

  // read beats to the merge
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_first,
  output logic        rd_last,
  output logic        rd_half,
  output logic [2:0]  rd_sof,
  output logic [2:0]  rd_eof,
  output logic        rd_error,

  // event pulses to the counters
  output logic        event_frame_received,
  output logic        event_crc_error,
  output logic        event_truncated,
  output logic        event_underrun,
  output logic        event_credit_recovered
);

endmodule
