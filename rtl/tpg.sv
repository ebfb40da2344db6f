// Trunking port group: four 2GFC links joined into one trunk
module tpg (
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

  localparam int DESC_DEPTH = tpg_pkg::DESC_DEPTH;

  localparam int LINKS = 4;

  // Resets
  logic core_reset_n;
  logic apb_reset_n;

  tpg_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_reset_n)
  );

  tpg_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_reset_n)
  );

  // Register access
  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;
  logic        acknowledge_error;
  logic        core_running;

  logic        cfg_trunk_enable;
  logic [3:0]  cfg_link_enable;
  logic [3:0]  cfg_bb_sc_n;
  logic [7:0]  cfg_guard;
  logic [22:0] cfg_hold_time;
  logic [23:0] cfg_marker_period;
  logic [7:0]  cfg_skew_tolerance;
  logic [11:0] cfg_skew_max;

  // Time, skew and membership
  logic [23:0] time_now;
  logic [23:0] top_time;
  logic [3:0]  top_marker_req;
  logic [3:0]  member;
  logic        trunk_formed;
  logic [11:0] offset [LINKS];
  logic [11:0] status_offset [LINKS];
  logic [23:0] latency [LINKS];

  // Partition outputs as they arrive
  logic [3:0]  link_up;
  logic [3:0]  link_peer_member;
  logic [3:0]  link_tx_entry_free;
  logic [3:0]  link_tx_time_sent;
  logic [3:0]  link_credit_return;
  logic [15:0] link_freed [LINKS];
  logic [3:0]  link_marker_valid;
  logic [23:0] link_marker_latency [LINKS];
  logic [3:0]  head0_valid;
  logic [3:0]  head0_done;
  logic [3:0]  head0_ready;
  logic [23:0] head0_tx_time [LINKS];
  logic [23:0] head0_stamp [LINKS];
  logic [8:0]  head0_beats [LINKS];
  logic [3:0]  head1_valid;
  logic [3:0]  head1_done;
  logic [3:0]  head1_ready;
  logic [23:0] head1_tx_time [LINKS];
  logic [23:0] head1_stamp [LINKS];
  logic [8:0]  head1_beats [LINKS];
  logic [3:0]  head2_valid;
  logic [3:0]  head2_done;
  logic [3:0]  head2_ready;
  logic [23:0] head2_tx_time [LINKS];
  logic [23:0] head2_stamp [LINKS];
  logic [8:0]  head2_beats [LINKS];
  logic [3:0]  rd_valid;
  logic [63:0] rd_data [LINKS];
  logic [3:0]  rd_first;
  logic [3:0]  rd_last;
  logic [3:0]  rd_half;
  logic [2:0]  rd_sof [LINKS];
  logic [2:0]  rd_eof [LINKS];
  logic [3:0]  rd_error;
  logic [3:0]  event_frame_received;
  logic [3:0]  event_crc_error;
  logic [3:0]  event_truncated;
  logic [3:0]  event_underrun;
  logic [3:0]  event_credit_recovered;

  // Partition inputs
  logic [3:0]  dist_ahead;
  logic [3:0]  dist_valid;
  logic [63:0] dist_data [LINKS];
  logic [3:0]  dist_first;
  logic [3:0]  dist_last;
  logic [3:0]  dist_half;
  logic [2:0]  dist_sof [LINKS];
  logic [2:0]  dist_eof [LINKS];
  logic [3:0]  dist_start;
  logic [3:0]  merge_grant;
  logic [3:0]  merge_discard;
  logic [3:0]  merge_credit;

  // Partition status and events, registered on arrival
  logic [3:0]  status_link_up;
  logic [3:0]  status_peer_member;
  logic [3:0]  peer_silent;
  logic [3:0]  frame_received;
  logic [3:0]  crc_error;
  logic [3:0]  truncated;
  logic [3:0]  underrun;
  logic [3:0]  credit_recovered;
  logic        event_frame_in;
  logic        event_frame_out;
  logic        event_discarded;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_link_up <= '0;
      status_peer_member <= '0;
      frame_received <= '0;
      crc_error <= '0;
      truncated <= '0;
      underrun <= '0;
      credit_recovered <= '0;
    end else begin
      status_link_up <= link_up;
      status_peer_member <= link_peer_member & ~peer_silent;
      frame_received <= event_frame_received;
      crc_error <= event_crc_error;
      truncated <= event_truncated;
      underrun <= event_underrun;
      credit_recovered <= event_credit_recovered;
    end
  end

  // APB slave and registers
  tpg_apb u_apb (
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_reset_n),
    .scan_mode         (scan_mode),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_pready        (apb_pready),
    .apb_prdata        (apb_prdata),
    .apb_pslverr       (apb_pslverr),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .acknowledge_error (acknowledge_error),
    .core_running      (core_running)
  );

  tpg_regs u_regs (
    .core_clk               (core_clk),
    .core_rst_n             (core_reset_n),
    .scan_en                (scan_en),
    .request                (request),
    .request_address        (request_address),
    .request_write          (request_write),
    .request_wdata          (request_wdata),
    .request_strobe         (request_strobe),
    .acknowledge            (acknowledge),
    .acknowledge_rdata      (acknowledge_rdata),
    .acknowledge_error      (acknowledge_error),
    .core_running           (core_running),
    .cfg_trunk_enable       (cfg_trunk_enable),
    .cfg_link_enable        (cfg_link_enable),
    .cfg_bb_sc_n            (cfg_bb_sc_n),
    .cfg_guard              (cfg_guard),
    .cfg_hold_time          (cfg_hold_time),
    .cfg_marker_period      (cfg_marker_period),
    .cfg_skew_tolerance     (cfg_skew_tolerance),
    .cfg_skew_max           (cfg_skew_max),
    .status_link_up         (status_link_up),
    .status_member          (member),
    .status_peer_member     (status_peer_member),
    .status_trunk_formed    (trunk_formed),
    .status_latency         (latency),
    .status_offset          (status_offset),
    .status_offset_valid    (member),
    .event_frame_received   (frame_received),
    .event_crc_error        (crc_error),
    .event_truncated        (truncated),
    .event_underrun         (underrun),
    .event_credit_recovered (credit_recovered),
    .event_frame_in         (event_frame_in),
    .event_frame_out        (event_frame_out),
    .event_discarded        (event_discarded)
  );

  // Time base, skew, distributor and merge
  tpg_timebase u_timebase (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .scan_en    (scan_en),
    .time_now   (time_now),
    .top_time   (top_time)
  );

  tpg_skew u_skew (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .scan_en             (scan_en),
    .cfg_trunk_enable    (cfg_trunk_enable),
    .cfg_link_enable     (cfg_link_enable),
    .cfg_marker_period   (cfg_marker_period),
    .cfg_skew_tolerance  (cfg_skew_tolerance),
    .cfg_skew_max        (cfg_skew_max),
    .time_now            (time_now),
    .link_marker_valid   (link_marker_valid),
    .link_marker_latency (link_marker_latency),
    .top_marker_req      (top_marker_req),
    .member              (member),
    .peer_silent         (peer_silent),
    .trunk_formed        (trunk_formed),
    .offset              (offset),
    .latency             (latency)
  );

  // OFFSET reads zero while the link is not a member, although the merge may still use the
  // value for frames received before the link left
  for (genvar link = 0; link < LINKS; link++) begin : g_status_offset
    assign status_offset[link] = member[link] ? offset[link] : 12'd0;
  end

  tpg_dist #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_dist (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .sw_in_data         (sw_in_data),
    .sw_in_valid        (sw_in_valid),
    .sw_in_ready        (sw_in_ready),
    .sw_in_first        (sw_in_first),
    .sw_in_last         (sw_in_last),
    .sw_in_half         (sw_in_half),
    .sw_in_sof          (sw_in_sof),
    .sw_in_eof          (sw_in_eof),
    .cfg_link_enable    (cfg_link_enable),
    .member             (member),
    .link_up            (status_link_up),
    .peer_member        (status_peer_member),
    .link_tx_entry_free (link_tx_entry_free),
    .link_tx_time_sent  (link_tx_time_sent),
    .link_credit_return (link_credit_return),
    .link_freed         (link_freed),
    .dist_ahead         (dist_ahead),
    .dist_valid         (dist_valid),
    .dist_data          (dist_data),
    .dist_first         (dist_first),
    .dist_last          (dist_last),
    .dist_half          (dist_half),
    .dist_sof           (dist_sof),
    .dist_eof           (dist_eof),
    .dist_start         (dist_start),
    .event_frame_in     (event_frame_in)
  );

  tpg_merge u_merge (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .time_now        (time_now),
    .trunk_enable    (cfg_trunk_enable),
    .cfg_guard       (cfg_guard),
    .cfg_hold_time   (cfg_hold_time),
    .member          (member),
    .offset          (offset),
    .trunk_formed    (trunk_formed),
    .head0_valid     (head0_valid),
    .head0_done      (head0_done),
    .head0_ready     (head0_ready),
    .head0_tx_time   (head0_tx_time),
    .head0_stamp     (head0_stamp),
    .head0_beats     (head0_beats),
    .head1_valid     (head1_valid),
    .head1_done      (head1_done),
    .head1_ready     (head1_ready),
    .head1_tx_time   (head1_tx_time),
    .head1_stamp     (head1_stamp),
    .head1_beats     (head1_beats),
    .head2_valid     (head2_valid),
    .head2_done      (head2_done),
    .head2_ready     (head2_ready),
    .head2_tx_time   (head2_tx_time),
    .head2_stamp     (head2_stamp),
    .head2_beats     (head2_beats),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .rd_half         (rd_half),
    .rd_sof          (rd_sof),
    .rd_eof          (rd_eof),
    .rd_error        (rd_error),
    .merge_grant     (merge_grant),
    .merge_discard   (merge_discard),
    .merge_credit    (merge_credit),
    .sw_out_data     (sw_out_data),
    .sw_out_valid    (sw_out_valid),
    .sw_out_ready    (sw_out_ready),
    .sw_out_first    (sw_out_first),
    .sw_out_last     (sw_out_last),
    .sw_out_half     (sw_out_half),
    .sw_out_sof      (sw_out_sof),
    .sw_out_eof      (sw_out_eof),
    .sw_out_error    (sw_out_error),
    .event_frame_out (event_frame_out),
    .event_discarded (event_discarded)
  );

  // Root gates of the partitions
  //
  // Each partition's clock passes a gate at the root of its arm of the tree. The gate closes
  // once the link is disabled, the partition reports itself drained, and the top has sent it
  // nothing for five cycles, so the partition stops with OLS at its transmit port. It opens in
  // the cycle after CTRL.link_enable is set, in either reset and in scan mode.
  logic       apb_running;
  logic       apb_running_sync;
  logic [3:0] link_quiet;
  logic [3:0] quiet_history [LINKS];
  logic [3:0] drained_seen;
  logic [3:0] link_drained;
  logic [3:0] link_gate_enable;
  logic [3:0] link_open;
  logic [3:0] link_clk;

  // The APB reset reaches the enables from a register of its own domain through a synchronizer.
  // Taken from the port or the reset synchronizer, whose scan bypass passes the port through,
  // it would be a crossing launched by the tester's input delay in shift mode.
  always_ff @(posedge apb_clk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      apb_running <= 1'b0;
    end else begin
      apb_running <= 1'b1;
    end
  end

  tpg_sync u_apb_running_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (apb_running),
    .sync_out (apb_running_sync)
  );

  for (genvar link = 0; link < LINKS; link++) begin : g_quiet
    assign link_quiet[link] = !(cfg_link_enable[link] || dist_valid[link] || dist_start[link] || top_marker_req[link]
                              || merge_grant[link] || merge_discard[link] || merge_credit[link]);
  end

  // The drained status is two cycles old when it arrives, and the partition still takes what
  // the top sent in the last three cycles. The history covers four, and the enable also sees
  // this cycle's outputs, so a status that predates the last request is never trusted. The
  // enable takes CTRL.link_enable straight from its register, which lets the first marker
  // request after an enable reach the partition. That register clears asynchronously only
  // in a core reset, while the partition is held in reset itself.
  always_ff @(posedge core_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      quiet_history[link] <= {quiet_history[link][2:0], link_quiet[link]};
      drained_seen[link] <= link_drained[link];
      link_gate_enable[link] <= !apb_running_sync || !link_quiet[link] || !(&quiet_history[link]) || !drained_seen[link];
    end
  end

  // The core reset opens the gates through our reset synchronizer, at once, because a stopped
  // partition must see the same edges as the top to leave even a one-cycle reset with it. Its
  // assertion moves the enable between edges only while the partition goes into reset too, and
  // its release is synchronous. The registered enable then holds the gate open until the
  // partition reports itself drained again.
  assign link_open = link_gate_enable | {4{!core_reset_n}} | {4{scan_mode}};

  tpg_clock_gate u_link0_gate (
    .clk         (core_clk),
    .enable      (link_open[0]),
    .test_enable (scan_en),
    .gated_clk   (link_clk[0])
  );

  tpg_clock_gate u_link1_gate (
    .clk         (core_clk),
    .enable      (link_open[1]),
    .test_enable (scan_en),
    .gated_clk   (link_clk[1])
  );

  tpg_clock_gate u_link2_gate (
    .clk         (core_clk),
    .enable      (link_open[2]),
    .test_enable (scan_en),
    .gated_clk   (link_clk[2])
  );

  tpg_clock_gate u_link3_gate (
    .clk         (core_clk),
    .enable      (link_open[3]),
    .test_enable (scan_en),
    .gated_clk   (link_clk[3])
  );

  // Link partitions, link 0 at the west. Each takes the raw reset into its own synchronizer,
  // so that it leaves reset on the same edge as the top. Our synchronized reset would cost
  // it two more edges.
  tpg_link u_link0 (
    .core_clk               (link_clk[0]),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in[3:0]),
    .scan_out               (scan_out[3:0]),
    .link_rx_data           (link0_rx_data),
    .link_rx_ctrl           (link0_rx_ctrl),
    .link_rx_valid          (link0_rx_valid),
    .link_tx_data           (link0_tx_data),
    .link_tx_ctrl           (link0_tx_ctrl),
    .link_tx_valid          (link0_tx_valid),
    .link_tx_ready          (link0_tx_ready),
    .top_time               (top_time),
    .top_enable             (cfg_link_enable[0]),
    .top_member             (member[0]),
    .top_bb_sc_n            (cfg_bb_sc_n),
    .top_marker_req         (top_marker_req[0]),
    .dist_ahead             (dist_ahead[0]),
    .dist_valid             (dist_valid[0]),
    .dist_data              (dist_data[0]),
    .dist_first             (dist_first[0]),
    .dist_last              (dist_last[0]),
    .dist_half              (dist_half[0]),
    .dist_sof               (dist_sof[0]),
    .dist_eof               (dist_eof[0]),
    .dist_start             (dist_start[0]),
    .link_up                (link_up[0]),
    .link_peer_member       (link_peer_member[0]),
    .link_tx_entry_free     (link_tx_entry_free[0]),
    .link_tx_frame_sent     (),
    .link_tx_time_sent      (link_tx_time_sent[0]),
    .link_credit_return     (link_credit_return[0]),
    .link_freed             (link_freed[0]),
    .link_drained           (link_drained[0]),
    .link_marker_valid      (link_marker_valid[0]),
    .link_marker_latency    (link_marker_latency[0]),
    .head0_valid            (head0_valid[0]),
    .head0_done             (head0_done[0]),
    .head0_ready            (head0_ready[0]),
    .head0_error            (),
    .head0_tx_time          (head0_tx_time[0]),
    .head0_stamp            (head0_stamp[0]),
    .head0_beats            (head0_beats[0]),
    .head1_valid            (head1_valid[0]),
    .head1_done             (head1_done[0]),
    .head1_ready            (head1_ready[0]),
    .head1_error            (),
    .head1_tx_time          (head1_tx_time[0]),
    .head1_stamp            (head1_stamp[0]),
    .head1_beats            (head1_beats[0]),
    .head2_valid            (head2_valid[0]),
    .head2_done             (head2_done[0]),
    .head2_ready            (head2_ready[0]),
    .head2_error            (),
    .head2_tx_time          (head2_tx_time[0]),
    .head2_stamp            (head2_stamp[0]),
    .head2_beats            (head2_beats[0]),
    .merge_grant            (merge_grant[0]),
    .merge_discard          (merge_discard[0]),
    .merge_credit           (merge_credit[0]),
    .rd_valid               (rd_valid[0]),
    .rd_data                (rd_data[0]),
    .rd_first               (rd_first[0]),
    .rd_last                (rd_last[0]),
    .rd_half                (rd_half[0]),
    .rd_sof                 (rd_sof[0]),
    .rd_eof                 (rd_eof[0]),
    .rd_error               (rd_error[0]),
    .event_frame_received   (event_frame_received[0]),
    .event_crc_error        (event_crc_error[0]),
    .event_truncated        (event_truncated[0]),
    .event_underrun         (event_underrun[0]),
    .event_credit_recovered (event_credit_recovered[0])
  );

  tpg_link u_link1 (
    .core_clk               (link_clk[1]),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in[7:4]),
    .scan_out               (scan_out[7:4]),
    .link_rx_data           (link1_rx_data),
    .link_rx_ctrl           (link1_rx_ctrl),
    .link_rx_valid          (link1_rx_valid),
    .link_tx_data           (link1_tx_data),
    .link_tx_ctrl           (link1_tx_ctrl),
    .link_tx_valid          (link1_tx_valid),
    .link_tx_ready          (link1_tx_ready),
    .top_time               (top_time),
    .top_enable             (cfg_link_enable[1]),
    .top_member             (member[1]),
    .top_bb_sc_n            (cfg_bb_sc_n),
    .top_marker_req         (top_marker_req[1]),
    .dist_ahead             (dist_ahead[1]),
    .dist_valid             (dist_valid[1]),
    .dist_data              (dist_data[1]),
    .dist_first             (dist_first[1]),
    .dist_last              (dist_last[1]),
    .dist_half              (dist_half[1]),
    .dist_sof               (dist_sof[1]),
    .dist_eof               (dist_eof[1]),
    .dist_start             (dist_start[1]),
    .link_up                (link_up[1]),
    .link_peer_member       (link_peer_member[1]),
    .link_tx_entry_free     (link_tx_entry_free[1]),
    .link_tx_frame_sent     (),
    .link_tx_time_sent      (link_tx_time_sent[1]),
    .link_credit_return     (link_credit_return[1]),
    .link_freed             (link_freed[1]),
    .link_drained           (link_drained[1]),
    .link_marker_valid      (link_marker_valid[1]),
    .link_marker_latency    (link_marker_latency[1]),
    .head0_valid            (head0_valid[1]),
    .head0_done             (head0_done[1]),
    .head0_ready            (head0_ready[1]),
    .head0_error            (),
    .head0_tx_time          (head0_tx_time[1]),
    .head0_stamp            (head0_stamp[1]),
    .head0_beats            (head0_beats[1]),
    .head1_valid            (head1_valid[1]),
    .head1_done             (head1_done[1]),
    .head1_ready            (head1_ready[1]),
    .head1_error            (),
    .head1_tx_time          (head1_tx_time[1]),
    .head1_stamp            (head1_stamp[1]),
    .head1_beats            (head1_beats[1]),
    .head2_valid            (head2_valid[1]),
    .head2_done             (head2_done[1]),
    .head2_ready            (head2_ready[1]),
    .head2_error            (),
    .head2_tx_time          (head2_tx_time[1]),
    .head2_stamp            (head2_stamp[1]),
    .head2_beats            (head2_beats[1]),
    .merge_grant            (merge_grant[1]),
    .merge_discard          (merge_discard[1]),
    .merge_credit           (merge_credit[1]),
    .rd_valid               (rd_valid[1]),
    .rd_data                (rd_data[1]),
    .rd_first               (rd_first[1]),
    .rd_last                (rd_last[1]),
    .rd_half                (rd_half[1]),
    .rd_sof                 (rd_sof[1]),
    .rd_eof                 (rd_eof[1]),
    .rd_error               (rd_error[1]),
    .event_frame_received   (event_frame_received[1]),
    .event_crc_error        (event_crc_error[1]),
    .event_truncated        (event_truncated[1]),
    .event_underrun         (event_underrun[1]),
    .event_credit_recovered (event_credit_recovered[1])
  );

  tpg_link u_link2 (
    .core_clk               (link_clk[2]),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in[11:8]),
    .scan_out               (scan_out[11:8]),
    .link_rx_data           (link2_rx_data),
    .link_rx_ctrl           (link2_rx_ctrl),
    .link_rx_valid          (link2_rx_valid),
    .link_tx_data           (link2_tx_data),
    .link_tx_ctrl           (link2_tx_ctrl),
    .link_tx_valid          (link2_tx_valid),
    .link_tx_ready          (link2_tx_ready),
    .top_time               (top_time),
    .top_enable             (cfg_link_enable[2]),
    .top_member             (member[2]),
    .top_bb_sc_n            (cfg_bb_sc_n),
    .top_marker_req         (top_marker_req[2]),
    .dist_ahead             (dist_ahead[2]),
    .dist_valid             (dist_valid[2]),
    .dist_data              (dist_data[2]),
    .dist_first             (dist_first[2]),
    .dist_last              (dist_last[2]),
    .dist_half              (dist_half[2]),
    .dist_sof               (dist_sof[2]),
    .dist_eof               (dist_eof[2]),
    .dist_start             (dist_start[2]),
    .link_up                (link_up[2]),
    .link_peer_member       (link_peer_member[2]),
    .link_tx_entry_free     (link_tx_entry_free[2]),
    .link_tx_frame_sent     (),
    .link_tx_time_sent      (link_tx_time_sent[2]),
    .link_credit_return     (link_credit_return[2]),
    .link_freed             (link_freed[2]),
    .link_drained           (link_drained[2]),
    .link_marker_valid      (link_marker_valid[2]),
    .link_marker_latency    (link_marker_latency[2]),
    .head0_valid            (head0_valid[2]),
    .head0_done             (head0_done[2]),
    .head0_ready            (head0_ready[2]),
    .head0_error            (),
    .head0_tx_time          (head0_tx_time[2]),
    .head0_stamp            (head0_stamp[2]),
    .head0_beats            (head0_beats[2]),
    .head1_valid            (head1_valid[2]),
    .head1_done             (head1_done[2]),
    .head1_ready            (head1_ready[2]),
    .head1_error            (),
    .head1_tx_time          (head1_tx_time[2]),
    .head1_stamp            (head1_stamp[2]),
    .head1_beats            (head1_beats[2]),
    .head2_valid            (head2_valid[2]),
    .head2_done             (head2_done[2]),
    .head2_ready            (head2_ready[2]),
    .head2_error            (),
    .head2_tx_time          (head2_tx_time[2]),
    .head2_stamp            (head2_stamp[2]),
    .head2_beats            (head2_beats[2]),
    .merge_grant            (merge_grant[2]),
    .merge_discard          (merge_discard[2]),
    .merge_credit           (merge_credit[2]),
    .rd_valid               (rd_valid[2]),
    .rd_data                (rd_data[2]),
    .rd_first               (rd_first[2]),
    .rd_last                (rd_last[2]),
    .rd_half                (rd_half[2]),
    .rd_sof                 (rd_sof[2]),
    .rd_eof                 (rd_eof[2]),
    .rd_error               (rd_error[2]),
    .event_frame_received   (event_frame_received[2]),
    .event_crc_error        (event_crc_error[2]),
    .event_truncated        (event_truncated[2]),
    .event_underrun         (event_underrun[2]),
    .event_credit_recovered (event_credit_recovered[2])
  );

  tpg_link u_link3 (
    .core_clk               (link_clk[3]),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .scan_mode              (scan_mode),
    .scan_in                (scan_in[15:12]),
    .scan_out               (scan_out[15:12]),
    .link_rx_data           (link3_rx_data),
    .link_rx_ctrl           (link3_rx_ctrl),
    .link_rx_valid          (link3_rx_valid),
    .link_tx_data           (link3_tx_data),
    .link_tx_ctrl           (link3_tx_ctrl),
    .link_tx_valid          (link3_tx_valid),
    .link_tx_ready          (link3_tx_ready),
    .top_time               (top_time),
    .top_enable             (cfg_link_enable[3]),
    .top_member             (member[3]),
    .top_bb_sc_n            (cfg_bb_sc_n),
    .top_marker_req         (top_marker_req[3]),
    .dist_ahead             (dist_ahead[3]),
    .dist_valid             (dist_valid[3]),
    .dist_data              (dist_data[3]),
    .dist_first             (dist_first[3]),
    .dist_last              (dist_last[3]),
    .dist_half              (dist_half[3]),
    .dist_sof               (dist_sof[3]),
    .dist_eof               (dist_eof[3]),
    .dist_start             (dist_start[3]),
    .link_up                (link_up[3]),
    .link_peer_member       (link_peer_member[3]),
    .link_tx_entry_free     (link_tx_entry_free[3]),
    .link_tx_frame_sent     (),
    .link_tx_time_sent      (link_tx_time_sent[3]),
    .link_credit_return     (link_credit_return[3]),
    .link_freed             (link_freed[3]),
    .link_drained           (link_drained[3]),
    .link_marker_valid      (link_marker_valid[3]),
    .link_marker_latency    (link_marker_latency[3]),
    .head0_valid            (head0_valid[3]),
    .head0_done             (head0_done[3]),
    .head0_ready            (head0_ready[3]),
    .head0_error            (),
    .head0_tx_time          (head0_tx_time[3]),
    .head0_stamp            (head0_stamp[3]),
    .head0_beats            (head0_beats[3]),
    .head1_valid            (head1_valid[3]),
    .head1_done             (head1_done[3]),
    .head1_ready            (head1_ready[3]),
    .head1_error            (),
    .head1_tx_time          (head1_tx_time[3]),
    .head1_stamp            (head1_stamp[3]),
    .head1_beats            (head1_beats[3]),
    .head2_valid            (head2_valid[3]),
    .head2_done             (head2_done[3]),
    .head2_ready            (head2_ready[3]),
    .head2_error            (),
    .head2_tx_time          (head2_tx_time[3]),
    .head2_stamp            (head2_stamp[3]),
    .head2_beats            (head2_beats[3]),
    .merge_grant            (merge_grant[3]),
    .merge_discard          (merge_discard[3]),
    .merge_credit           (merge_credit[3]),
    .rd_valid               (rd_valid[3]),
    .rd_data                (rd_data[3]),
    .rd_first               (rd_first[3]),
    .rd_last                (rd_last[3]),
    .rd_half                (rd_half[3]),
    .rd_sof                 (rd_sof[3]),
    .rd_eof                 (rd_eof[3]),
    .rd_error               (rd_error[3]),
    .event_frame_received   (event_frame_received[3]),
    .event_crc_error        (event_crc_error[3]),
    .event_truncated        (event_truncated[3]),
    .event_underrun         (event_underrun[3]),
    .event_credit_recovered (event_credit_recovered[3])
  );

  // The top's chains are stitched after placement
  assign scan_out[19:16] = 4'b0000;

endmodule
