`timescale 1ns/1ps

// Top-level testbench of the trunking port group, with every link looped back or facing a modelled far end
module tpg_tb;
  import tpg_model_pkg::*;

  localparam int LINKS = 4;
  localparam int MAX_FRAMES = 16384;
  localparam int RING = 2048;
  localparam int MAX_ERRORS = 30;
  localparam int MARKER_RECORDS = 16;
  localparam int OUTSTANDING = 64;
  localparam longint RUN_LIMIT = 600000;
  localparam longint STALL_LIMIT = 40000;
  localparam int READ_AHEAD_BEATS = 24;
  localparam int TIME_MARGIN = UNTIMED_ORDER_CYCLES;
  localparam int FREED_STEP = 32;
  localparam int BOTH_WAYS_PERIOD = 1263;
  localparam int BOTH_WAYS_TOLERANCE = 25;
  localparam int BOTH_WAYS_LAG = 600;
  localparam int FAR_WRITE_CYCLES = 3;
  localparam int FAR_START_CYCLES = 3;
  localparam int FAR_FREED_CYCLES = 4;

  localparam int S_BETWEEN = 0;
  localparam int S_AFTER_TIME = 1;
  localparam int S_IN_FRAME = 2;
  localparam int S_IN_SET = 3;

  // run options
  string test_name = "mixed";
  int unsigned seed = 1;
  real core_period_ns = 8.503;
  real apb_period_ns = 20.0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(core_period_ns / 2.0) core_clk = ~core_clk;
  always #(apb_period_ns / 2.0) apb_clk = ~apb_clk;

  // link ports
  logic [31:0] rx_data [LINKS];
  logic [3:0]  rx_ctrl [LINKS];
  logic        rx_valid [LINKS];
  logic [31:0] blank_state = 32'h6A09_E667;
  logic [31:0] tx_data [LINKS];
  logic [3:0]  tx_ctrl [LINKS];
  logic        tx_valid [LINKS];
  logic        tx_ready [LINKS];

  // switch-core streams
  logic [63:0] sw_in_data = '0;
  logic        sw_in_valid = 1'b0;
  logic        sw_in_ready;
  logic        sw_in_first = 1'b0;
  logic        sw_in_last = 1'b0;
  logic        sw_in_half = 1'b0;
  logic [2:0]  sw_in_sof = '0;
  logic [2:0]  sw_in_eof = '0;
  logic [63:0] sw_out_data;
  logic        sw_out_valid;
  logic        sw_out_ready = 1'b0;
  logic        sw_out_first;
  logic        sw_out_last;
  logic        sw_out_half;
  logic [2:0]  sw_out_sof;
  logic [2:0]  sw_out_eof;
  logic        sw_out_error;

  // APB
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic        apb_pready;
  logic [31:0] apb_prdata;
  logic        apb_pslverr;

  // scan, held off
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      rx_data[link] = OS_IDLE;
      rx_ctrl[link] = CTRL_SET;
      rx_valid[link] = 1'b0;
      tx_ready[link] = 1'b0;
    end
  end

  tpg dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .link0_rx_data  (rx_data[0]),
    .link0_rx_ctrl  (rx_ctrl[0]),
    .link0_rx_valid (rx_valid[0]),
    .link0_tx_data  (tx_data[0]),
    .link0_tx_ctrl  (tx_ctrl[0]),
    .link0_tx_valid (tx_valid[0]),
    .link0_tx_ready (tx_ready[0]),
    .link1_rx_data  (rx_data[1]),
    .link1_rx_ctrl  (rx_ctrl[1]),
    .link1_rx_valid (rx_valid[1]),
    .link1_tx_data  (tx_data[1]),
    .link1_tx_ctrl  (tx_ctrl[1]),
    .link1_tx_valid (tx_valid[1]),
    .link1_tx_ready (tx_ready[1]),
    .link2_rx_data  (rx_data[2]),
    .link2_rx_ctrl  (rx_ctrl[2]),
    .link2_rx_valid (rx_valid[2]),
    .link2_tx_data  (tx_data[2]),
    .link2_tx_ctrl  (tx_ctrl[2]),
    .link2_tx_valid (tx_valid[2]),
    .link2_tx_ready (tx_ready[2]),
    .link3_rx_data  (rx_data[3]),
    .link3_rx_ctrl  (rx_ctrl[3]),
    .link3_rx_valid (rx_valid[3]),
    .link3_tx_data  (tx_data[3]),
    .link3_tx_ctrl  (tx_ctrl[3]),
    .link3_tx_valid (tx_valid[3]),
    .link3_tx_ready (tx_ready[3]),
    .sw_in_data     (sw_in_data),
    .sw_in_valid    (sw_in_valid),
    .sw_in_ready    (sw_in_ready),
    .sw_in_first    (sw_in_first),
    .sw_in_last     (sw_in_last),
    .sw_in_half     (sw_in_half),
    .sw_in_sof      (sw_in_sof),
    .sw_in_eof      (sw_in_eof),
    .sw_out_data    (sw_out_data),
    .sw_out_valid   (sw_out_valid),
    .sw_out_ready   (sw_out_ready),
    .sw_out_first   (sw_out_first),
    .sw_out_last    (sw_out_last),
    .sw_out_half    (sw_out_half),
    .sw_out_sof     (sw_out_sof),
    .sw_out_eof     (sw_out_eof),
    .sw_out_error   (sw_out_error),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_pready     (apb_pready),
    .apb_prdata     (apb_prdata),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // A partition on its own, for the cases that only its ports show. It is clocked only while
  // such a case runs.
  logic        lone_on = 1'b0;
  logic        lone_clk;
  logic        lone_rst_n;
  logic        lone_release = 1'b1;
  logic [23:0] lone_time = '0;
  logic        lone_enable = 1'b0;
  logic [31:0] lone_rx_data = OS_IDLE;
  logic [3:0]  lone_rx_ctrl = CTRL_SET;
  logic        lone_rx_valid = 1'b0;
  logic [31:0] lone_tx_data;
  logic [3:0]  lone_tx_ctrl;
  logic        lone_tx_valid;
  logic        lone_beat = 1'b0;
  logic [63:0] lone_data = '0;
  logic        lone_first = 1'b0;
  logic        lone_last = 1'b0;
  logic        lone_half = 1'b0;
  logic [2:0]  lone_sof = '0;
  logic [2:0]  lone_eof = '0;
  logic        lone_start = 1'b0;
  logic        lone_discard = 1'b0;
  logic        lone_up;
  logic        lone_drained;
  logic        lone_entry_free;
  logic        lone_time_sent;
  logic        lone_head_valid;
  logic        lone_head_done;
  logic        lone_head_error;
  logic        lone_received;
  logic        lone_crc_error;
  logic        lone_underrun;

  assign lone_clk = core_clk && lone_on;
  assign lone_rst_n = core_rst_n && lone_release;

  tpg_link lone (
    .core_clk               (lone_clk),
    .core_rst_n             (lone_rst_n),
    .scan_en                (1'b0),
    .scan_mode              (1'b0),
    .scan_in                (4'b0),
    .scan_out               (),
    .link_rx_data           (lone_rx_data),
    .link_rx_ctrl           (lone_rx_ctrl),
    .link_rx_valid          (lone_rx_valid),
    .link_tx_data           (lone_tx_data),
    .link_tx_ctrl           (lone_tx_ctrl),
    .link_tx_valid          (lone_tx_valid),
    .link_tx_ready          (1'b1),
    .top_time               (lone_time),
    .top_enable             (lone_enable),
    .top_member             (1'b1),
    .top_bb_sc_n            (4'd4),
    .top_marker_req         (1'b0),
    .dist_ahead             (1'b1),
    .dist_valid             (lone_beat),
    .dist_data              (lone_data),
    .dist_first             (lone_first),
    .dist_last              (lone_last),
    .dist_half              (lone_half),
    .dist_sof               (lone_sof),
    .dist_eof               (lone_eof),
    .dist_start             (lone_start),
    .link_up                (lone_up),
    .link_peer_member       (),
    .link_tx_entry_free     (lone_entry_free),
    .link_tx_frame_sent     (),
    .link_tx_time_sent      (lone_time_sent),
    .link_credit_return     (),
    .link_freed             (),
    .link_drained           (lone_drained),
    .link_marker_valid      (),
    .link_marker_latency    (),
    .head0_valid            (lone_head_valid),
    .head0_done             (lone_head_done),
    .head0_ready            (),
    .head0_error            (lone_head_error),
    .head0_tx_time          (),
    .head0_stamp            (),
    .head0_beats            (),
    .head1_valid            (),
    .head1_done             (),
    .head1_ready            (),
    .head1_error            (),
    .head1_tx_time          (),
    .head1_stamp            (),
    .head1_beats            (),
    .head2_valid            (),
    .head2_done             (),
    .head2_ready            (),
    .head2_error            (),
    .head2_tx_time          (),
    .head2_stamp            (),
    .head2_beats            (),
    .merge_grant            (1'b0),
    .merge_discard          (lone_discard),
    .merge_credit           (1'b0),
    .rd_valid               (),
    .rd_data                (),
    .rd_first               (),
    .rd_last                (),
    .rd_half                (),
    .rd_sof                 (),
    .rd_eof                 (),
    .rd_error               (),
    .event_frame_received   (lone_received),
    .event_crc_error        (lone_crc_error),
    .event_truncated        (),
    .event_underrun         (lone_underrun),
    .event_credit_recovered ()
  );

  // The channel, monitors, source, sink, scoreboard and runs live in one class. Verilator
  // copies a module task into every call site, which made the build take minutes, and it
  // keeps class methods whole.

  class tpg_bench;

    // ports as sampled at the edge
    string test_name = "";
    logic in_core_rst_n;
    logic in_tx_valid [LINKS];
    logic [31:0] in_tx_data [LINKS];
    logic [3:0] in_tx_ctrl [LINKS];
    logic in_tx_ready [LINKS];
    logic in_sw_in_ready;
    logic [63:0] in_sw_out_data;
    logic in_sw_out_valid;
    logic in_sw_out_ready;
    logic in_sw_out_first;
    logic in_sw_out_last;
    logic in_sw_out_half;
    logic [2:0] in_sw_out_sof;
    logic [2:0] in_sw_out_eof;
    logic in_sw_out_error;

    // drives for the next cycle
    bit drive_tx_ready [LINKS];
    logic [63:0] drive_sw_in_data;
    bit drive_sw_in_first;
    bit drive_sw_in_last;
    bit drive_sw_in_half;
    logic [2:0] drive_sw_in_sof;
    logic [2:0] drive_sw_in_eof;
    bit stop = 1'b0;

    // test process
    real core_period_ns = 8.503;
    real apb_period_ns = 20.0;
    event core_edge;
    event apb_edge;
    event reset_change;
    logic core_reset_drive = 1'b0;
    logic apb_reset_drive = 1'b0;
    logic scan_mode_drive = 1'b0;

    // requests to the APB master
    bit apb_request_write;
    logic [11:0] apb_request_address;
    logic [31:0] apb_request_data;
    logic [3:0] apb_request_strobe;
    bit apb_request_release = 1'b0;
    logic [31:0] apb_response_data;
    bit apb_response_error;
    bit apb_response_aborted;
    int apb_requests = 0;
    int apb_responses = 0;

    longint cycle = 0;
    longint apb_cycle = 0;

    // A reset that is asserted from the start acts only at its clock's edges, and flops behind
    // a reset synchronizer or a clock gate take it an edge later. From a random start a domain's
    // outputs are therefore judged only after two of its edges with its reset asserted.
    int core_reset_edges = 0;
    int apb_reset_edges = 0;
    int core_release = 0;
    bit core_live = 1'b0;
    bit core_release_first = 1'b0;
    bit transmit_live = 1'b0;
    bit reset_seen = 1'b0;
    bit core_reset_pulse = 1'b0;
    int error_count = 0;
    int failure_kinds [string];
    longint trace_from = -1;
    longint trace_to = -1;
    bit finished = 1'b0;
    longint progress_cycle = 0;
    longint activity_cycle = 0;
    longint run_limit = RUN_LIMIT;
    int trials = 1;
    int apb_done = 0;
    logic [31:0] random_state = 32'h2545_F491;

    // frames
    frame_t frames [MAX_FRAMES];
    int next_tag = 1;
    int source_queue [$];
    int dispatch_order [$];
    int order_position = 0;
    int pending_frames = 0;

    // frames taken as discarded because a later frame came out first, and that later frame
    int passed_over [int];

    // source on sw_in
    bit source_enable = 1'b1;
    bit source_valid = 1'b0;
    int source_hold = 0;
    int pause_tag = -1;
    int pause_beat = 0;
    int pause_cycles = 0;
    int underrun_after [int];
    int source_tag = 0;
    int source_beat = 0;
    int source_gap = 0;
    int source_gap_min = 0;
    int source_gap_max = 0;

    // sink on sw_out
    int sink_ready_percent = 100;
    bit sink_hold = 1'b0;
    bit sink_ready_next = 1'b0;
    bit out_in_frame = 1'b0;
    int out_tag = -1;
    int out_beat = 0;
    bit out_frame_failed = 1'b0;
    longint out_last_end = -100000;
    int out_link_last = -1;
    int out_link_before = -1;
    int out_last_beats = 0;
    longint last_ready_low = 0;
    bit previous_stalled = 1'b0;
    logic [63:0] previous_data;
    logic [10:0] previous_flags;
    int outputs_after_hold [LINKS];
    longint hold_released = -1;

    // channel
    bit line_rate = 1'b1;
    int channel_latency [LINKS];
    logic [31:0] ring_data [LINKS][RING];
    logic [3:0]  ring_ctrl [LINKS][RING];
    longint      ring_time [LINKS][RING];
    int ring_head [LINKS];
    int ring_count [LINKS];
    int tx_phase [LINKS];
    bit present_valid [LINKS];
    logic [31:0] present_data [LINKS];
    logic [3:0] present_ctrl [LINKS];
    int insert_idle [LINKS];
    int delete_idle [LINKS];
    int other_form_percent = 0;

    // channel faults
    int fault_flip [LINKS];
    int fault_flip_crc [LINKS];
    int fault_drop_rrdy [LINKS];
    int fault_drop_scr [LINKS];
    longint noise_until [LINKS];
    int fault_drop_frame [LINKS];
    int fault_bad_marker [LINKS];
    int fault_delay_marker [LINKS];
    int fault_bad_time [LINKS];
    int fault_extend [LINKS];
    int fault_forge [LINKS];
    int forge_ahead [LINKS];
    int fault_stretch = 0;
    int fault_violation [LINKS];
    logic [3:0] violation_ctrl [LINKS];
    int forge_check_bits [LINKS][$];
    bit lone_time [LINKS];
    bit lone_turn [LINKS];
    int fault_drop_eof [LINKS];
    int fault_bad_sof [LINKS];
    bit bad_sof_now [LINKS];
    int marker_fault_round [LINKS];
    int marker_fault_delay [LINKS];
    int join_fault [LINKS];
    int tx_round [LINKS];
    int rx_markers [LINKS];
    bit strict_release = 1'b0;
    longint out_last_beat = 0;
    int sink_hold_tag = -1;
    int sink_hold_beat = 0;
    int sink_hold_left = 0;
    bit leaving [LINKS];
    int violation_at [LINKS];
    int violation_word [LINKS];
    bit slow_armed [LINKS];
    bit slow_active [LINKS];
    longint slow_next [LINKS];
    longint slow_end [LINKS];
    bit dropping [LINKS];
    bit time_spoiled [LINKS];
    int flip_pending [LINKS];
    bit flip_in_crc [LINKS];
    logic [31:0] held_words [LINKS][$];
    int held_capture [LINKS];
    bit held_replaying [LINKS];
    longint held_release [LINKS];
    bit cut_armed [LINKS];
    bit cut_replace [LINKS];
    int cut_length [LINKS];
    int cut_at_word [LINKS];
    bit cut_active [LINKS];
    longint cut_start [LINKS];
    longint cut_end [LINKS];
    int cuts_done [LINKS];
    longint stall_start [LINKS];
    longint stall_end [LINKS];

    // stopped links
    bit stop_expected [LINKS];
    bit ols_required [LINKS];
    bit rx_noise [LINKS];
    logic [31:0] noise_words [LINKS][$];
    longint disabled_from [LINKS];
    longint silent_enable [LINKS];
    longint first_nos [LINKS];
    bit cut_unknown [int];

    // transmit monitor
    int tx_state [LINKS];
    int tx_gap [LINKS];
    longint tx_late_idle [LINKS];
    bit tx_had_frame [LINKS];
    int tx_index [LINKS];
    int tx_tag [LINKS];
    logic [15:0] tx_time [LINKS];
    int tx_sof [LINKS];
    logic [31:0] tx_crc [LINKS];
    logic [31:0] tx_marker_word [LINKS];
    longint tx_marker_cycle [LINKS];
    longint tx_last_marker [LINKS];
    bit tx_marker_late [LINKS];
    longint tx_down_cycle [LINKS];
    int tx_frames [LINKS];
    int tx_rrdy [LINKS];
    int tx_frames_session [LINKS];
    int dropped_on [LINKS];
    int tx_last_order [LINKS];
    int tx_markers [LINKS];
    bit tx_frame_failed [LINKS];
    bit tx_underrun [LINKS];
    longint tx_time_cycle [LINKS];
    longint tx_sof_cycle [LINKS];

    // sets of our own going out, and the SENT owed after an EOF
    int tx_set_kind [LINKS];
    int tx_set_count [LINKS];
    logic [31:0] tx_set_word [LINKS][3];
    bit sent_owed [LINKS];
    int sent_idles [LINKS];

    // Beat credit since the link came up: beats of the frames finished here (S), the last good
    // FREED received back (F), and what the FREED words that go out may show
    int sent_beats [LINKS];
    int underrun_beats [LINKS];
    logic [15:0] freed_seen [LINKS];
    logic [15:0] freed_last_sent [LINKS];
    int freed_allowance [LINKS];

    // single-byte errors in the sets of our own, put on the line after the far end's phase
    int hit_kind [LINKS];
    int hit_word [LINKS];
    int hit_byte [LINKS];
    int hits_done [LINKS];
    longint freed_drop_until [LINKS];
    int sent_drop [LINKS];
    int freed_dropped [LINKS];
    bit phased_drop [LINKS];

    // TIME order across the links, in dispatch order
    int sof_next = 0;
    longint last_time_cycle = -1;
    longint link_down_cycle = -100000;
    int sent_total = 0;
    int skipped_total = 0;

    // counted BB_SCs and BB_SCr going out, since the link came up
    int tx_frames_up [LINKS];
    int tx_rrdy_up [LINKS];
    bit scs_owed [LINKS];
    int scs_idles [LINKS];
    bit scr_owed [LINKS];
    bit scr_allowed [LINKS];
    int scr_allowed_at [LINKS];
    int scr_idles [LINKS];

    // every BB_SCr sent, with the R_RDYs sent and the frames not yet answered at that word
    int scr_sent_ready [LINKS][$];
    int scr_sent_owed [LINKS][$];

    // A BB_SCs goes again after 1,024 cycles without one while R_RDYs are outstanding, and a
    // receiver that holds and owes nothing answers a BB_SCs with a BB_SCr
    longint scs_quiet_from [LINKS];
    longint scs_heard [LINKS];
    bit scs_waiting [LINKS];
    longint scs_wait_end [LINKS];
    longint scs_wait_length [LINKS];

    // receive side
    int rx_state [LINKS];
    int rx_gap [LINKS];
    bit rx_sof_delivered [LINKS];
    bit rx_lost [LINKS];
    longint rx_sof_cycle [LINKS];
    int rx_index [LINKS];
    int rx_tag [LINKS];
    int rx_set_kind [LINKS];
    int rx_set_count [LINKS];
    logic [31:0] rx_set_word [LINKS][3];
    longint rx_set_first_take [LINKS];
    bit rx_set_delivered [LINKS];
    bit rx_time_ok [LINKS];
    bit rx_frame_time_ok [LINKS];
    longint rx_last_valid [LINKS];

    // credit toward the far end
    int credit_count [LINKS];
    int rx_rrdy_up [LINKS];
    int rx_count [LINKS];
    int rx_owed [LINKS];
    int rx_received [LINKS];
    longint rx_last_sof [LINKS];
    int lost_found [LINKS];
    int lost_ready [LINKS];
    int lost_batch_count [LINKS][8];
    int lost_batch_after [LINKS][8];
    int lost_batch_head [LINKS];
    int lost_batch_size [LINKS];

    // link states as the receivers see them
    logic [31:0] rx_run_word [LINKS];
    int rx_run_count [LINKS];
    word_kind_e rx_sequence [LINKS];
    longint rx_sequence_cycle [LINKS];
    longint rx_valid_back [LINKS];
    bit lrr_sent [LINKS];

    // sw_in_ready with an eligible link
    longint eligible_since [LINKS];
    int ready_low_cycles = 0;
    int freed [LINKS];
    int discardable [LINKS];
    int discarded_on [LINKS];
    bit link_reset_seen [LINKS];

    // R_RDYs that a link owed when it went down are never sent, so the count is checked from
    // the last time the link was down with nothing of its own held or owed
    bit tx_down [LINKS];
    int rrdy_offset [LINKS];
    bit rrdy_unknown [LINKS];
    longint rrdy_delivered_cycle = 0;

    // SOF cycles on each link while a rate is measured
    bit sof_record = 1'b0;
    longint sof_history [LINKS][$];

    // Far end modelled in the channel. It takes the design's words off the transmit ports after
    // the link's latency and sends its own frames into the receive ports. The design's own
    // frames then keep a dispatch order of their own (near_order), since they leave on the links
    // and never reach sw_out.
    bit far_end = 1'b0;
    logic [23:0] time_phase = FAR_PHASE;
    int far_queue [$];
    int far_sequence [int];
    int far_dispatched = 0;
    int far_timed = 0;
    longint far_input_free = 0;
    int far_last_link = LINKS - 1;
    longint far_last_time = -100;
    longint far_round_next = -1;
    int far_period = 0;
    int far_round = 0;
    int far_phase [LINKS];
    logic [31:0] far_inbound_data [LINKS][$];
    logic [3:0] far_inbound_ctrl [LINKS][$];
    longint far_inbound_time [LINKS][$];
    logic [31:0] far_set_words [LINKS][$];
    bit far_in_frame [LINKS];
    int far_tag [LINKS];
    int far_index [LINKS];
    logic [15:0] far_time_value [LINKS];
    int far_gap [LINKS];
    int far_pending [LINKS];
    bit far_scs_owed [LINKS];
    bit far_sent_owed [LINKS];
    bit far_marker_owed [LINKS];
    int far_frames_up [LINKS];
    int far_outstanding [LINKS];
    int far_rrdy_up [LINKS];
    int far_sent_beats [LINKS];
    int far_finished_beats [LINKS];
    logic [15:0] far_freed [LINKS];
    longint far_sent_last [LINKS];
    longint far_freed_last [LINKS];
    longint far_last_marker [LINKS];
    int near_order [$];
    longint near_sof_history [LINKS][$];

    // The far end's CTRL.trunk_enable. While it is low the far end sends no round and discards
    // every frame of ours that reaches it, and counts it.
    bit far_trunk = 1'b1;
    longint far_round_start = -1;
    bit far_drop [int];
    bit far_frame_closed [int];
    int far_given = 0;
    int far_discarded = 0;
    bit far_rounds_stopped = 1'b0;

    // The first marker word of each round as the PCS takes it, at the far end and here. Our own
    // rounds are told apart by the markers alone: a round's markers leave within 1,310 cycles of
    // its start and the next round starts at least 1,800 cycles later, so a marker more than
    // ROUND_SPREAD after the last round's first one opens the next round.
    localparam int ROUND_SPREAD = 1400;
    int far_marker_round = -1;
    longint far_round_marker = -1;
    int far_round_markers = 0;
    int far_marker_count = 0;
    int far_marker_waits = 0;
    int far_gap_max = 0;
    longint near_round_marker = -100000;
    int near_round_markers = 0;

    // frames kept waiting on either side's sw_in, so that the offered load never runs out, with
    // this share of them of maximum size
    bit near_loaded = 1'b0;
    bit far_loaded = 1'b0;
    int maximum_percent = 0;
    bit minimum_frames = 1'b0;

    // frames that the far end's switch core holds back before a round
    bit far_holding = 1'b0;
    int far_held [$];

    // The far end's distributor gives a link no frame before its rest ends, and markers of a
    // link still to be lost reach us as IDLEs
    longint far_rest_until [LINKS];
    int far_markers_lost [LINKS];

    // The far end's receiver and merge, for frames in both directions. Beats become readable
    // FAR_WRITE_CYCLES after the word that completes them is taken, a frame is read from
    // FAR_START_CYCLES after it is ready, and a beat read counts as freed at the transmitter
    // FAR_FREED_CYCLES later. With these the first FREED of a maximum frame leaves about
    // 976 + L cycles after its TIME, where the interface gives about 978 + L.
    int far_rx_tag [LINKS];
    int far_rx_words [LINKS];
    logic [31:0] far_rx_crc [LINKS];
    bit far_rx_time_ok [LINKS];
    logic [15:0] far_rx_time [LINKS];
    longint far_rx_sof [LINKS];
    bit far_rx_open [LINKS];
    bit far_rx_failed [LINKS];
    int far_rx_frames_up [LINKS];
    int far_rx_held [LINKS];
    int far_rx_freed [LINKS];
    int far_rx_freed_sent [LINKS];
    int far_rrdy_owed [LINKS];
    int far_rrdy_sent [LINKS];
    bit far_scr_owed [LINKS];
    longint far_beat_ready [LINKS][$];
    longint far_free_at [LINKS][$];
    longint far_rrdy_at [LINKS][$];
    logic [15:0] far_frame_time [int];
    longint far_frame_sof [int];
    longint far_frame_ready [int];
    int far_read_next = 0;
    int far_read_tag = -1;
    int far_read_beat = 0;
    longint far_read_free = 0;
    bit far_read_any = 1'b0;
    logic [15:0] far_read_time;

    // the far end's receiver
    logic [31:0] far_run_word [LINKS];
    int far_run_count [LINKS];
    word_kind_e far_recognized [LINKS];
    bit far_up [LINKS];
    int far_up_count [LINKS];
    longint far_rx_last [LINKS];
    int far_set_kind [LINKS];
    int far_set_count [LINKS];
    logic [31:0] far_set_in [LINKS][3];
    longint far_set_take [LINKS];
    bit far_member [LINKS];
    bit far_peer [LINKS];
    bit far_latency_valid [LINKS];
    logic [23:0] far_latency [LINKS];

    // gaps between frames at line rate, and inside frames whose words arrive at line rate
    bit gap_check = 1'b0;
    bit strict_gaps = 1'b0;
    int hold_crc [LINKS];
    bit move_inside [LINKS];
    int latency_seen [LINKS];
    // Where the far end's 4 KB limits the rate, late TIME words are counted, not failed
    bit gap_count_only = 1'b0;
    int late_times = 0;
    longint trunk_enable_cycle = -1;

    // markers and latencies
    logic [23:0] record_value [LINKS][MARKER_RECORDS];
    longint record_cycle [LINKS][MARKER_RECORDS];
    int record_round [LINKS][MARKER_RECORDS];
    int latency_round [LINKS];
    longint last_marker_sent [LINKS];
    int latency_round_previous [LINKS];
    bit member_model [LINKS];
    bit member_sent [LINKS];
    int record_next [LINKS];
    longint tb_latency [LINKS];
    longint tb_latency_previous [LINKS];
    bit tb_latency_valid [LINKS];
    int good_markers [LINKS];
    longint last_good_marker [LINKS];
    bit peer_member [LINKS];
    longint peer_on [LINKS];
    longint peer_off [LINKS];
    logic [23:0] marker_constant = '0;
    bit marker_constant_valid = 1'b0;
    logic [15:0] time_constant = '0;
    bit time_constant_valid = 1'b0;

    // A MARKER_PERIOD write in a running trunk moves the rounds, so they are counted again from
    // the first marker sent after it
    longint period_written = -1;
    int period_before = 0;
    bit round_origin_due = 1'b0;
    longint round_origin = -1;
    int round_origin_number = 0;
    int round_last = 0;

    // register mirror
    logic [3:0] link_enabled = 4'b0;
    longint disable_written [LINKS];
    longint enable_changed = 0;
    bit trunk_enabled = 1'b0;
    bit forming = 1'b0;
    longint formed_cycle = -1;
    int guard_cycles = 16;
    int hold_time = 5880000;
    int marker_period = 11760;
    int bb_sc_n = 4;
    int skew_tolerance = 16;
    bit latency_checks = 1'b1;

    // tallies for the counters
    int tally_in = 0;
    int tally_out = 0;
    int tally_discarded = 0;
    int tally_rx [LINKS];
    int tally_crc [LINKS];
    int tally_truncated [LINKS];
    int truncated_unsure [LINKS];
    bit truncation_open [int];
    int tally_underrun [LINKS];
    int tally_recovered [LINKS];
    int tally_lost [LINKS];

    // figures
    longint worst_release = -1;
    int release_samples = 0;

    // A link whose receive buffer a run follows takes the buffer rule of the link states in
    // place of the general check: no LR or LRR, and no coming up, while it holds a frame
    bit held_rule [LINKS];
    bit tx_was_primitive [LINKS];
    longint first_lr [LINKS];
    longint line_up_at [LINKS];

    // code bytes damaged on the line, and frames emptied after their SOF
    int code_hit [LINKS];
    bit code_variant [LINKS];
    int code_hits_done [LINKS];
    int empty_target [LINKS];
    bit empty_tags [int];
    bit empty_silent [LINKS];
    bit empty_active [LINKS];

    // A cycle without rx_valid carries no word, and the receive ports then get changing data and K
    // flags. The workload run keeps them still, so that its activity for power stays that of idle links.
    bit blank_noise = 1'b1;

    // reporting and random numbers
    // A failure of one kind is printed three times at most, so that other kinds still show.
    // The kind is the message's first 48 characters without its numbers, hexadecimal ones too.
    function void fail(string message);
      string kind;
      string word;
      bit numeric;
      bit hexadecimal;
      kind = "";
      word = "";
      numeric = 1'b0;
      hexadecimal = 1'b1;
      for (int i = 0; i <= message.len() && i < 48; i++) begin
        if (i == message.len() || message[i] == " ") begin
          if (!numeric && !(hexadecimal && word.len() >= 4)) kind = {kind, word, " "};
          word = "";
          numeric = 1'b0;
          hexadecimal = 1'b1;
        end else begin
          word = {word, message.substr(i, i)};
          if (message[i] >= "0" && message[i] <= "9") numeric = 1'b1;
          else if (message[i] < "a" || message[i] > "f") hexadecimal = 1'b0;
        end
      end
      error_count++;
      if (!failure_kinds.exists(kind)) failure_kinds[kind] = 0;
      failure_kinds[kind]++;
      if (failure_kinds[kind] <= 3)
        $display("BENCH FAIL [%s] %0.1f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
      if (failure_kinds.num() > MAX_ERRORS) stop = 1'b1;
    endfunction

    function void note(string message);
      $display("[%s] %0.1f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    endfunction

    function logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random_word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    function longint max2(longint a, longint b);
      return a > b ? a : b;
    endfunction

    // frames

    function int new_frame(int words, int sof, int eof, int pattern);
      int tag;
      tag = next_tag;
      if (next_tag < MAX_FRAMES - 1) next_tag++;
      else fail("frame table full");
      frames[tag].tag = tag;
      frames[tag].words = words;
      frames[tag].sof = sof;
      frames[tag].eof = eof;
      frames[tag].pattern = pattern;
      frames[tag].seed = random_word();
      frames[tag].state = FS_PREPARED;
      frames[tag].order = -1;
      frames[tag].dispatched = -1;
      frames[tag].link = -1;
      frames[tag].transmitted = 1'b0;
      frames[tag].dropped = 1'b0;
      frames[tag].truncated = 1'b0;
      frames[tag].damaged = 1'b0;
      frames[tag].time_bad = 1'b0;
      frames[tag].discard_allowed = 1'b0;
      frames[tag].loss_allowed = 1'b0;
      frames[tag].reorder_allowed = 1'b0;
      frames[tag].flip_index = -1;
      frames[tag].flip_mask = '0;
      frames[tag].extra_words = 0;
      frames[tag].time_cycle = -1;
      frames[tag].sof_cycle = -1;
      frames[tag].skipped = 1'b0;
      frames[tag].sof_received = -1;
      frames[tag].eof_received = -1;
      frames[tag].sof_delivered = 1'b0;
      frames[tag].eof_delivered = 1'b0;
      frames[tag].first_out = -1;
      frames[tag].last_out = -1;
      frames[tag].stalled_at = -1;
      frames[tag].rx_words = 0;
      frames[tag].idle_inside = 0;
      frames[tag].held_inside = 1'b0;
      frames[tag].out_beats = 0;
      frames[tag].out_half = 1'b0;
      return tag;
    endfunction

    function int random_words(int low, int high);
      int pick;
      pick = random_range(0, 99);
      if (low == high) return low;
      if (pick < 15) return low;
      if (pick < 25) return high;
      if (pick < 65) return random_range(low, low + (high - low) / 8);
      return random_range(low, high);
    endfunction

    function int random_eof(int abort_percent);
      int code;
      if (chance(abort_percent)) return EOFA;
      code = random_range(0, 6);
      return code >= EOFA ? code + 1 : code;
    endfunction

    function int random_pattern();
      int pick;
      pick = random_range(0, 99);
      if (pick < 70) return P_RANDOM;
      return random_range(P_ZERO, P_ALTERNATE);
    endfunction

    // The order in which a call's arguments are evaluated is not defined, so the draws of a
    // frame are made one by one here and every simulator gives the same frames.
    function int random_frame(int words, int abort_percent, bit any_pattern);
      int sof;
      int eof;
      int pattern;
      sof = random_range(0, 7);
      eof = random_eof(abort_percent);
      pattern = any_pattern ? random_pattern() : P_RANDOM;
      return new_frame(words, sof, eof, pattern);
    endfunction

    function void queue_frames(int count, int low, int high, int abort_percent);
      for (int i = 0; i < count; i++) begin
        int words;
        words = random_words(low, high);
        source_queue.push_back(random_frame(words, abort_percent, 1'b1));
      end
    endfunction

    function void resolve(int tag, int state);
      if (frames[tag].state != FS_DISPATCHED) return;
      frames[tag].state = state;
      pending_frames--;
      if (state == FS_DISCARDED) begin
        tally_discarded++;
        if (frames[tag].link >= 0) discarded_on[frames[tag].link]++;
      end
    endfunction

    function bit may_vanish(int tag);
      return frames[tag].dropped || frames[tag].loss_allowed || frames[tag].discard_allowed || held_past(tag);
    endfunction

    // A frame held past HOLD_TIME since its SOF may have been discarded
    function bit held_past(int tag);
      return frames[tag].sof_received >= 0 && cycle - frames[tag].sof_received > hold_time;
    endfunction

    function void resolve_discarded(int tag);
      if (!frames[tag].discard_allowed && frames[tag].link >= 0) discardable[frames[tag].link]++;
      frames[tag].discard_allowed = 1'b1;
      resolve(tag, FS_DISCARDED);
    endfunction

    // credit toward the far end

    function void credit_add(int link);
      if (credit_count[link] >= OUTSTANDING) begin
        fail($sformatf("link %0d has more than %0d frames outstanding", link, OUTSTANDING));
        return;
      end
      credit_count[link]++;
    endfunction

    function void credit_free(int link);
      if (credit_count[link] == 0) begin
        fail($sformatf("R_RDY received on link %0d with no frame outstanding", link));
        return;
      end
      credit_count[link]--;
    endfunction

    // Beats sent less the last freed count received, a signed 16-bit difference
    function int outstanding_beats(int link);
      return int'($signed(16'(sent_beats[link]) - freed_seen[link]));
    endfunction

    function void link_reset_model(int link);
      credit_count[link] = 0;
      freed_seen[link] = '0;
      rx_rrdy_up[link] = 0;
      rx_count[link] = 0;
      rx_owed[link] = 0;
      lost_ready[link] += lost_waiting(link);
      lost_batch_size[link] = 0;
      link_reset_seen[link] = 1'b1;
    endfunction

    // A link that is down owes no R_RDY. Once its receiver holds nothing either, every frame
    // that reaches it later comes in after the link is up again.
    function void rrdy_rebase(int link);
      if (!tx_down[link]) return;
      if (buffer_may_hold(link)) begin
        rrdy_unknown[link] = 1'b1;
        return;
      end
      rrdy_offset[link] = freed[link] + lost_found[link] + discarded_on[link] - tx_rrdy[link];
      rrdy_unknown[link] = 1'b0;
    endfunction

    // Lost frames found by a BB_SCs are returned after the R_RDYs of the frames held then.
    // A batch is ready once that many of the link's frames can have been freed.
    function int lost_waiting(int link);
      int count;
      count = 0;
      for (int i = 0; i < lost_batch_size[link]; i++) count += lost_batch_count[link][(lost_batch_head[link] + i) % 8];
      return count;
    endfunction

    function void lost_add(int link, int count);
      if (link_reset_seen[link] || rx_received[link] <= freed[link] + discardable[link]) begin
        lost_ready[link] += count;
        return;
      end
      if (lost_batch_size[link] == 8) begin
        lost_ready[link] += lost_batch_count[link][lost_batch_head[link]];
        lost_batch_head[link] = (lost_batch_head[link] + 1) % 8;
        lost_batch_size[link]--;
      end
      lost_batch_count[link][(lost_batch_head[link] + lost_batch_size[link]) % 8] = count;
      lost_batch_after[link][(lost_batch_head[link] + lost_batch_size[link]) % 8] = rx_received[link];
      lost_batch_size[link]++;
    endfunction

    function void lost_update(int link, int accounted);
      while (lost_batch_size[link] > 0 && lost_batch_after[link][lost_batch_head[link]] <= accounted) begin
        lost_ready[link] += lost_batch_count[link][lost_batch_head[link]];
        lost_batch_head[link] = (lost_batch_head[link] + 1) % 8;
        lost_batch_size[link]--;
      end
    endfunction

    // channel

    function int word_cycles();
      return line_rate ? 2 : 1;
    endfunction

    function void channel_push(int link, logic [31:0] data, logic [3:0] ctrl);
      int slot;
      if (ring_count[link] >= RING) begin
        fail($sformatf("channel of link %0d overflows", link));
        return;
      end
      slot = (ring_head[link] + ring_count[link]) % RING;
      ring_data[link][slot] = data;
      ring_ctrl[link][slot] = ctrl;
      ring_time[link][slot] = cycle;
      ring_count[link]++;
    endfunction

    function bit channel_due(int link, longint take);
      return ring_count[link] > 0 && ring_time[link][ring_head[link]] + channel_latency[link] <= take;
    endfunction

    function void channel_pop(int link, output logic [31:0] data, output logic [3:0] ctrl);
      data = ring_data[link][ring_head[link]];
      ctrl = ring_ctrl[link][ring_head[link]];
      ring_head[link] = (ring_head[link] + 1) % RING;
      ring_count[link]--;
    endfunction

    // The bench's own join rule, with two cycles of slack for the word spacing at line rate
    function bit joinable(int link);
      return tb_latency_valid[link] && latency_round[link] == latency_round_previous[link] + 1 &&
             tb_latency[link] - tb_latency_previous[link] <= skew_tolerance + 2 &&
             tb_latency_previous[link] - tb_latency[link] <= skew_tolerance + 2;
    endfunction

    function bit member_link(int link);
      return link_enabled[link] && tb_latency_valid[link];
    endfunction

    function longint largest_latency();
      longint largest;
      largest = 0;
      for (int other = 0; other < LINKS; other++)
        if (member_link(other)) largest = max2(largest, tb_latency[other]);
      return largest;
    endfunction

    // Offset of a link from the markers seen so far, taken generously over the last two rounds
    function longint tb_offset(int link);
      longint largest;
      largest = 0;
      for (int other = 0; other < LINKS; other++)
        if (member_link(other))
          largest = max2(largest, max2(tb_latency[other], tb_latency_previous[other]));
      if (!tb_latency_valid[link]) return largest;
      return largest - (tb_latency[link] < tb_latency_previous[link] ? tb_latency[link] : tb_latency_previous[link]);
    endfunction

    // Beats of a frame on sw_out as far as known. A truncated frame keeps the words received
    // before its last one, so one cut after two words takes a single beat.
    function int output_beats(int tag);
      if (frames[tag].truncated && frames[tag].rx_words > 0 && frames[tag].rx_words - 1 < frames[tag].words)
        return frame_beats(frames[tag].rx_words - 1);
      return frame_beats(frames[tag].words);
    endfunction

    // Frames of a link whose beats may already have left its receive buffer: those within
    // READ_AHEAD_BEATS of sw_out in output order, counting the beats not yet taken.
    function int read_ahead(int link);
      int beats;
      int count;
      int tag;
      beats = 0;
      count = 0;
      for (int i = order_position; i < dispatch_order.size() && beats <= READ_AHEAD_BEATS; i++) begin
        tag = dispatch_order[i];
        if (frames[tag].state != FS_DISPATCHED || frames[tag].dropped) continue;

        // A frame past HOLD_TIME may have been discarded, which takes no beats on sw_out. It is
        // counted among the discardable frames already.
        if (frames[tag].discard_allowed && frames[tag].sof_received >= 0 && cycle - frames[tag].sof_received > hold_time) continue;
        beats += output_beats(tag) - (out_in_frame && tag == out_tag ? out_beat : 0);
        if (beats <= READ_AHEAD_BEATS && frames[tag].link == link) count++;
      end
      return count;
    endfunction

    // Frames of a link that HOLD_TIME may have discarded by now
    function int held_too_long(int link);
      int count;
      int tag;
      count = 0;
      for (int i = order_position; i < dispatch_order.size(); i++) begin
        tag = dispatch_order[i];
        if (frames[tag].state == FS_DISPATCHED && frames[tag].link == link && !frames[tag].discard_allowed &&
            frames[tag].sof_received >= 0 && cycle - frames[tag].sof_received > hold_time - 50)
          count++;
      end
      return count;
    endfunction

    // frames cut short
    function void mark_truncated(int tag, int link);
      if (tag <= 0 || frames[tag].truncated) return;
      frames[tag].truncated = 1'b1;

      // The receiver of a link being disabled may already ignore a frame cut on its line, so
      // such a truncation stays open until the frame comes out or the counters are read
      if (cut_unknown.exists(tag) && disabled_from[link] >= 0) begin
        truncation_open[tag] = 1'b1;
        truncated_unsure[link]++;
      end else tally_truncated[link]++;
    endfunction

    // The latency is taken at the marker's first word, once the whole set checks
    function void marker_received(int link, logic [31:0] first, logic [31:0] second, logic [31:0] third, longint take);
      logic [23:0] value;
      int found;
      bit member;
      if (!marker_good(first, second, third)) return;
      value = marker_value(first, second, third) - time_phase;
      found = -1;
      for (int i = 0; i < MARKER_RECORDS; i++)
        if (record_value[link][i] == value && record_cycle[link][i] >= 0) found = i;
      if (found < 0) begin
        fail($sformatf("link %0d received a marker of time %06h that it never sent", link, value));
        return;
      end
      tb_latency_previous[link] = tb_latency_valid[link] ? tb_latency[link] : take - record_cycle[link][found];
      latency_round_previous[link] = tb_latency_valid[link] ? latency_round[link] : -1;
      tb_latency[link] = take - record_cycle[link][found];
      latency_round[link] = record_round[link][found];
      last_marker_sent[link] = record_cycle[link][found];
      tb_latency_valid[link] = 1'b1;
      good_markers[link]++;

      // a link joins after two consecutive rounds that agree within SKEW_TOLERANCE
      if (latency_round[link] == latency_round_previous[link] + 1 &&
          tb_latency[link] - tb_latency_previous[link] <= skew_tolerance &&
          tb_latency_previous[link] - tb_latency[link] <= skew_tolerance)
        member_model[link] = 1'b1;
      last_good_marker[link] = take;
      member = first[16];
      if (member && !peer_member[link]) peer_on[link] = take;
      if (!member && peer_member[link]) peer_off[link] = take;
      peer_member[link] = member;
      if (forming) begin
        bit all;
        all = 1'b1;
        for (int other = 0; other < LINKS; other++)
          if (link_enabled[other] && !member_model[other]) all = 1'b0;
        if (all) begin
          forming = 1'b0;
          formed_cycle = take;
        end
      end
    endfunction

    // primitive sequences take three identical words
    function void track_sequence(int link, word_kind_e kind, logic [31:0] data, longint take);
      if (kind == W_NOS || kind == W_OLS || kind == W_LR || kind == W_LRR) begin
        if (data == rx_run_word[link]) rx_run_count[link]++;
        else begin
          rx_run_word[link] = data;
          rx_run_count[link] = 1;
        end
        if (rx_run_count[link] == 3 && rx_sequence[link] != kind) begin
          rx_sequence[link] = kind;
          rx_sequence_cycle[link] = take;
          lrr_sent[link] = 1'b0;
        end
      end else begin
        rx_run_word[link] = '0;
        rx_run_count[link] = 0;
        if (rx_sequence[link] != W_IDLE) begin
          rx_sequence[link] = W_IDLE;
          rx_sequence_cycle[link] = take;
        end
      end
    endfunction

    // Every word that leaves the channel, taken by the receiver or lost on the way
    function void rx_set_end(int link, longint take);
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] third;
      bit good;
      first = rx_set_word[link][0];
      second = rx_set_word[link][1];
      third = rx_set_word[link][2];
      rx_state[link] = S_BETWEEN;
      rx_gap[link] += rx_set_count[link];
      case (rx_set_kind[link])
        W_TIME1: begin
          rx_gap[link] -= 2;
          rx_time_ok[link] = rx_set_delivered[link] && time_good(first, second);
          rx_state[link] = S_AFTER_TIME;
        end
        W_MARKER1:
          if (rx_set_delivered[link] && marker_good(first, second, third)) begin
            rx_markers[link]++;
            marker_received(link, first, second, third, rx_set_first_take[link]);
          end
        W_SENT1: ;
        default: begin
          good = rx_set_delivered[link] && set_word_good(first, CODE_FREED1) && set_word_good(second, CODE_FREED2);
          if (good) freed_seen[link] = pair_value(first, second);
        end
      endcase
    endfunction

    function void parse_received(int link, logic [31:0] data, logic [3:0] ctrl, bit delivered, longint take);
      word_kind_e kind;
      kind = classify(data, ctrl, 1'b1);
      if (delivered) begin
        if (take - rx_last_valid[link] > 16) rx_valid_back[link] = take;
        rx_last_valid[link] = take;
        case (kind)
          W_R_RDY: begin
            credit_free(link);
            rx_rrdy_up[link]++;
            rrdy_delivered_cycle = take;
          end

          // R_RDYs that the count shows lost free the oldest lengths, at most those outstanding
          W_BB_SCR: begin
            int lost;
            lost = count_ahead(data[15:8], rx_rrdy_up[link]);
            if (bb_sc_n > 0 && bb_scr_good(data) && lost > 0) begin
              if (lost > credit_count[link]) lost = credit_count[link];
              for (int i = 0; i < lost; i++) credit_free(link);
              tally_recovered[link] += lost;
              rx_rrdy_up[link] = int'(data[15:8]);
            end
          end

          // Frames that the count shows lost are owed an R_RDY each, at most as many as the
          // descriptors not held or owed an R_RDY
          W_BB_SCS: begin
            int lost;
            lost = count_ahead(data[15:8], rx_count[link]);
            if (bb_sc_n > 0 && bb_sc_good(data) && lost <= 0) scs_heard[link] = take;
            if (bb_sc_n > 0 && bb_sc_good(data) && lost > 0) begin
              if (lost > DESC_DEPTH - rx_owed[link]) lost = DESC_DEPTH - rx_owed[link];
              rx_count[link] = int'(data[15:8]);
              lost_found[link] += lost;
              tally_lost[link] += lost;
              rx_owed[link] += lost;
              lost_add(link, lost);
              note($sformatf("BB_SCs %0d on link %0d shows %0d frames lost", data[15:8], link, lost));
            end
          end
          W_NOS, W_OLS, W_LR, W_LRR: begin
            link_reset_model(link);
            rrdy_rebase(link);
          end
          default: ;
        endcase

        track_sequence(link, kind, data, take);
      end

      // a set of our own counts only when its words came one after another, all of them good
      if (rx_state[link] == S_IN_SET) begin
        if (kind == word_kind_e'(rx_set_kind[link] + rx_set_count[link])) begin
          rx_set_word[link][rx_set_count[link]] = data;
          rx_set_delivered[link] = rx_set_delivered[link] && delivered;
          rx_set_count[link]++;
          if (rx_set_count[link] == set_length(rx_set_kind[link])) rx_set_end(link, take);
          return;
        end
        rx_state[link] = S_BETWEEN;
      end
      if (rx_state[link] == S_AFTER_TIME && kind != W_SOF) rx_state[link] = S_BETWEEN;

      case (rx_state[link])
        S_BETWEEN, S_AFTER_TIME: begin
          if (kind == W_TIME1 || kind == W_MARKER1 || kind == W_SENT1 || kind == W_FREED1) begin
            rx_state[link] = S_IN_SET;
            rx_set_kind[link] = kind;
            rx_set_count[link] = 1;
            rx_set_word[link][0] = data;
            rx_set_delivered[link] = delivered;
            rx_set_first_take[link] = take;
          end else if (kind == W_SOF) begin
            // a SOF without a good TIME pair right before it is still a frame
            rx_frame_time_ok[link] = rx_state[link] == S_AFTER_TIME && rx_time_ok[link];
            rx_state[link] = S_IN_FRAME;
            rx_sof_delivered[link] = delivered;
            rx_lost[link] = !delivered;
            rx_sof_cycle[link] = take;
            rx_index[link] = 0;
            rx_tag[link] = -1;
            if (delivered && link_enabled[link]) begin
              tally_rx[link]++;
              rx_count[link]++;
              rx_owed[link]++;
              rx_received[link]++;
              rx_last_sof[link] = take;
            end
          end else if (delivered) rx_gap[link]++;
        end
        default: begin
          if (kind == W_DATA) begin
            if (rx_index[link] == 0 && data[31:24] == TAG_MARK && int'(data[23:0]) > 0 && int'(data[23:0]) < next_tag) begin
              rx_tag[link] = int'(data[23:0]);
              frames[rx_tag[link]].sof_received = rx_sof_cycle[link];
              frames[rx_tag[link]].sof_delivered = rx_sof_delivered[link];
              if (rx_sof_delivered[link] && !rx_frame_time_ok[link]) frames[rx_tag[link]].time_bad = 1'b1;
            end
            if (!delivered) rx_lost[link] = 1'b1;
            if (delivered && rx_tag[link] > 0 && !rx_lost[link]) frames[rx_tag[link]].rx_words = rx_index[link] + 1;

            // The model's case: the delay line holds a frame's words back by one word time
            // after 220 of its beats, which a PCS never does
            if (delivered && move_inside[link] && rx_index[link] == 439 && rx_tag[link] > 0 && frames[rx_tag[link]].words >= 500) begin
              move_inside[link] = 1'b0;
              channel_latency[link] += word_cycles();
              latency_seen[link] = channel_latency[link];
              frames[rx_tag[link]].held_inside = 1'b1;
              note($sformatf("channel holds frame %0d on link %0d back by one word time after 220 beats", rx_tag[link], link));
            end
            if (delivered && rx_index[link] == TRUNCATE_WORD - 1 && rx_tag[link] > 0) mark_truncated(rx_tag[link], link);
            if (delivered && cut_armed[link] && rx_index[link] == cut_at_word[link] && rx_tag[link] > 0 &&
                frames[rx_tag[link]].words > cut_at_word[link] + 16) begin
              cut_armed[link] = 1'b0;
              cut_active[link] = 1'b1;
              cut_start[link] = take + 1;
              cut_end[link] = take + 1 + cut_length[link];
              cuts_done[link]++;
              note($sformatf("link %0d cut for %0d cycles in frame %0d (%s)", link, cut_length[link], rx_tag[link],
                             cut_replace[link] ? "words replaced by NOS" : "rx_valid low"));
            end
            rx_index[link]++;
          end else begin
            if (rx_tag[link] > 0) begin
              int tag;
              tag = rx_tag[link];
              if (!rx_sof_delivered[link]) frames[tag].dropped = 1'b1;
              else if (rx_lost[link] || !delivered || kind != W_EOF || take - rx_sof_cycle[link] > 1200) mark_truncated(tag, link);
              else if (!frames[tag].truncated) begin
                frames[tag].eof_delivered = 1'b1;
                frames[tag].eof_received = take;
                if (frames[tag].damaged) tally_crc[link]++;
              end
            end
            rx_state[link] = S_BETWEEN;
            rx_gap[link] = 0;

            // an ordered set that cuts a frame short may begin a set of our own
            if (kind == W_TIME1 || kind == W_MARKER1 || kind == W_SENT1 || kind == W_FREED1) begin
              rx_state[link] = S_IN_SET;
              rx_set_kind[link] = kind;
              rx_set_count[link] = 1;
              rx_set_word[link][0] = data;
              rx_set_delivered[link] = delivered;
              rx_set_first_take[link] = take;
            end
          end
        end
      endcase
    endfunction

    // Anything at all for a disabled link's receiver: whole frames with good TIME words,
    // markers with a good check, primitive sequences, counts far ahead, violations and noise
    function void noise_word(int link);
      logic [23:0] value;
      if (!chance(70)) return;
      if (noise_words[link].size() == 0)
        case (random_range(0, 7))
          0: begin
            int words;
            value = 24'(random_word());
            words = random_range(6, 40);
            noise_words[link].push_back(time_first(value[15:0]));
            noise_words[link].push_back(time_second(value[15:0]));
            noise_words[link].push_back(sof_word(random_range(0, 7)));
            for (int i = 0; i < words; i++) noise_words[link].push_back(random_word());
            noise_words[link].push_back(eof_word(random_range(0, 7)));
          end
          1: begin
            value = 24'(random_word());
            noise_words[link].push_back(marker_first(value, random_word() % 2 == 0));
            noise_words[link].push_back(marker_second(value));
            noise_words[link].push_back(marker_third(value));
          end
          2: begin
            logic [31:0] repeated;
            case (random_range(0, 3))
              0: repeated = OS_NOS;
              1: repeated = OS_OLS;
              2: repeated = OS_LR;
              default: repeated = OS_LRR;
            endcase
            for (int i = 0; i < 4; i++) noise_words[link].push_back(repeated);
          end
          3: noise_words[link].push_back(random_word() % 2 == 0 ? bb_scs_word(random_range(0, 255)) : bb_scr_word(random_range(0, 255)));
          5: begin
            value = 24'(random_word());
            noise_words[link].push_back(random_word() % 2 == 0 ? freed_first(value[15:0]) : sent_first(value[15:0]));
            noise_words[link].push_back(random_word() % 2 == 0 ? freed_second(value[15:0]) : sent_second(value[15:0]));
          end
          4: noise_words[link].push_back(OS_R_RDY);
          default: noise_words[link].push_back(OS_IDLE);
        endcase
      present_valid[link] = 1'b1;
      present_data[link] = noise_words[link].pop_front();
      present_ctrl[link] = present_data[link][31:24] == K28_5 ? CTRL_SET : CTRL_DATA;
      if (chance(2)) present_ctrl[link] = 4'(random_word());
    endfunction

    // Choose the word that the receiver takes at the next edge
    function void deliver(int link);
      longint take;
      logic [31:0] data;
      logic [3:0] ctrl;
      take = cycle + 1;
      if (rx_state[link] == S_IN_FRAME && rx_sof_delivered[link] && rx_tag[link] > 0 && take - rx_sof_cycle[link] > 1200)
        mark_truncated(rx_tag[link], link);
      present_valid[link] = 1'b0;
      present_data[link] = OS_IDLE;
      present_ctrl[link] = CTRL_SET;

      // A stopped link's own OLS is taken off the line and other words put in its place
      if (rx_noise[link]) begin
        while (channel_due(link, take)) channel_pop(link, data, ctrl);
        noise_word(link);
        return;
      end

      if (cut_active[link] && take >= cut_end[link]) cut_active[link] = 1'b0;

      // A frame open when its line falls silent is truncated after 16 cycles, which can be
      // before its rest has passed the channel
      if (cut_active[link] && !cut_replace[link] && take - cut_start[link] >= 16 && rx_state[link] == S_IN_FRAME &&
          rx_sof_delivered[link] && rx_tag[link] > 0)
        mark_truncated(rx_tag[link], link);
      if (cut_active[link]) begin
        if (channel_due(link, take)) begin
          channel_pop(link, data, ctrl);
          parse_received(link, data, ctrl, 1'b0, take);
          if (cut_replace[link]) begin
            present_valid[link] = 1'b1;
            present_data[link] = OS_NOS;
            present_ctrl[link] = CTRL_SET;
            if (core_live) begin
              link_reset_model(link);
              rx_last_valid[link] = take;
              track_sequence(link, W_NOS, OS_NOS, take);
            end
          end
        end
        return;
      end

      // While the PCS takes no word from a link, the far end keeps sending idles to it
      if (!channel_due(link, take)) begin
        if (take >= stall_start[link] && take < stall_end[link] + channel_latency[link] && rx_state[link] == S_BETWEEN) begin
          present_valid[link] = 1'b1;
          rx_gap[link]++;
          rx_last_valid[link] = take;
        end
        return;
      end

      // clock compensation between frames
      if (delete_idle[link] > 0 && rx_state[link] == S_BETWEEN && rx_gap[link] >= 2 &&
          ring_data[link][ring_head[link]] == OS_IDLE && ring_ctrl[link][ring_head[link]] == CTRL_SET) begin
        channel_pop(link, data, ctrl);
        channel_latency[link] -= word_cycles();
        delete_idle[link]--;
        if (!channel_due(link, take)) return;
      end
      if (insert_idle[link] > 0 && rx_state[link] == S_BETWEEN && rx_gap[link] >= 1) begin
        present_valid[link] = 1'b1;
        channel_latency[link] += word_cycles();
        insert_idle[link]--;
        rx_gap[link]++;
        return;
      end

      channel_pop(link, data, ctrl);

      // a line error in the last byte of every word, which forms no other word
      if (take < noise_until[link]) data = data ^ 32'h0000_0001;
      present_valid[link] = 1'b1;
      present_data[link] = data;
      present_ctrl[link] = ctrl;
      parse_received(link, data, ctrl, core_live, take);
    endfunction

    // Transmit monitor: checks every word taken from a link and applies the channel's faults

    function bit peer_member_at(int link, longint when);
      if (!peer_member[link] && peer_off[link] < when) return 1'b0;
      return peer_on[link] >= 0 && peer_on[link] < when;
    endfunction

    function void frame_identified(int link, logic [31:0] data);
      int tag;
      tag = int'(data[23:0]);
      if (data[31:24] != TAG_MARK || tag <= 0 || tag >= next_tag) begin
        fail($sformatf("link %0d sends a frame that never came in on sw_in (first word %08h)", link, data));
        tx_tag[link] = -1;
        return;
      end
      tx_tag[link] = tag;
      if (frames[tag].state == FS_PREPARED || frames[tag].transmitted) begin
        fail($sformatf("link %0d sends frame %0d, which is not waiting for a link", link, tag));
        tx_tag[link] = -1;
        return;
      end
      if (frames[tag].skipped) begin
        fail($sformatf("link %0d sends the TIME of frame %0d after a frame dispatched later had sent its TIME", link, tag));
        frames[tag].skipped = 1'b0;
        frames[tag].dropped = 1'b0;
        skipped_total--;
      end
      frames[tag].transmitted = 1'b1;
      frames[tag].link = link;
      frames[tag].time_cycle = tx_time_cycle[link];
      frames[tag].sof_cycle = tx_sof_cycle[link];
      if (tx_sof[link] != frames[tag].sof)
        fail($sformatf("link %0d frame %0d: SOF code %0d, sent with %0d", link, tag, tx_sof[link], frames[tag].sof));

      // A frame that its link held, unstarted, when the link went down is dropped in its turn
      if (frames[tag].dispatched < tx_down_cycle[link] && frames[tag].time_cycle > tx_down_cycle[link])
        fail($sformatf("link %0d sends frame %0d, dispatched at cycle %0d, after the link went down at cycle %0d",
                       link, tag, frames[tag].dispatched, tx_down_cycle[link]));

      // TIME words in dispatch order across the links: every frame dispatched earlier has had
      // its TIME taken before this one, unless its link went down and dropped it in its turn
      for (int i = sof_next; i < frames[tag].order; i++) begin
        int earlier;
        earlier = outbound_at(i);
        if (frames[earlier].transmitted) begin
          if (frames[earlier].time_cycle >= frames[tag].time_cycle)
            fail($sformatf("link %0d sends the TIME of frame %0d at cycle %0d, not after frame %0d, dispatched earlier, sent its TIME on link %0d at cycle %0d",
                           link, tag, frames[tag].time_cycle, earlier, frames[earlier].link, frames[earlier].time_cycle));
        end else if (!frames[earlier].skipped) begin
          frames[earlier].skipped = 1'b1;
          frames[earlier].dropped = 1'b1;
          skipped_total++;
          if (link_down_cycle < frames[earlier].dispatched)
            fail($sformatf("link %0d sends the TIME of frame %0d at cycle %0d while frame %0d, dispatched earlier, has not sent its TIME",
                           link, tag, frames[tag].time_cycle, earlier));
        end
      end
      if (frames[tag].order >= sof_next) sof_next = frames[tag].order + 1;

      // dispatch rules
      if (frames[tag].dispatched > enable_changed + 50 && !link_enabled[link])
        fail($sformatf("frame %0d dispatched to disabled link %0d", tag, link));
      if (!peer_member_at(link, frames[tag].dispatched))
        fail($sformatf("frame %0d dispatched to link %0d at cycle %0d before its far end reported it a member",
                       tag, link, frames[tag].dispatched));
      if (frames[tag].order <= tx_last_order[link])
        fail($sformatf("link %0d sends frame %0d after a frame dispatched later", link, tag));
      tx_last_order[link] = frames[tag].order;

      // A frame sent after its link's disable was written may reach a receiver that already
      // ignores it, or be cut there
      if (disabled_from[link] >= 0) begin
        frames[tag].loss_allowed = 1'b1;
        cut_unknown[tag] = 1'b1;
      end

      // a link leaving the merge may discard what it receives
      if (leaving[link]) begin
        frames[tag].discard_allowed = 1'b1;
        discardable[link]++;
      end

      // faults decided at the frame's start
      if (dropping[link]) begin
        frames[tag].dropped = 1'b1;
        dropped_on[link]++;
      end
      if (time_spoiled[link]) begin
        frames[tag].time_bad = 1'b1;
        time_spoiled[link] = 1'b0;
      end
      if (!dropping[link] && fault_flip[link] > 0) begin
        fault_flip[link]--;
        frames[tag].damaged = 1'b1;
        frames[tag].flip_index = random_range(1, frames[tag].words - 1);
        frames[tag].flip_mask = 32'h1 << random_range(0, 31);
      end else if (!dropping[link] && fault_flip_crc[link] > 0) begin
        fault_flip_crc[link]--;
        frames[tag].damaged = 1'b1;
        frames[tag].flip_index = frames[tag].words;
        frames[tag].flip_mask = 32'h1 << random_range(0, 31);
      end
      if (!dropping[link] && fault_violation[link] > 0 && frames[tag].words >= 60) begin
        fault_violation[link]--;
        violation_at[link] = violation_word[link];
      end

      // The PCS takes the frame from its word 40 at one word in 12 cycles, so the far end
      // receives it that slowly at an unchanged latency, and closes it 1,200 cycles after its SOF.
      if (!dropping[link] && slow_armed[link] && violation_at[link] < 0 && frames[tag].words >= 300) begin
        slow_armed[link] = 1'b0;
        slow_active[link] = 1'b1;
        note($sformatf("link %0d's PCS takes frame %0d from its word 40 at one word in 12 cycles", link, tag));
      end
      if (!dropping[link] && fault_extend[link] > 0 && frames[tag].words >= 500) begin
        fault_extend[link]--;
        frames[tag].extra_words = TRUNCATE_WORD - 1 - frames[tag].words + random_range(0, 2);
      end else if (!dropping[link] && fault_stretch > 0 && frames[tag].words == MAX_WORDS - 1) begin
        // one word short of the limit: a CRC error, not a truncation
        fault_stretch--;
        frames[tag].extra_words = 1;
        frames[tag].damaged = 1'b1;
      end
    endfunction

    // The turn of the oldest frame still waiting for its TIME: the later of the last TIME taken
    // and its dispatch
    function longint waiting_turn();
      for (int i = sof_next; i < outbound_count(); i++)
        if (!frames[outbound_at(i)].transmitted && !frames[outbound_at(i)].skipped)
          return max2(last_time_cycle, frames[outbound_at(i)].dispatched);
      return cycle;
    endfunction

    // Frames taken on sw_in in dispatch order, which with the far end modelled is an order of
    // their own
    function int outbound_count();
      return far_end ? near_order.size() : dispatch_order.size();
    endfunction

    function int outbound_at(int position);
      return far_end ? near_order[position] : dispatch_order[position];
    endfunction

    // The frame whose TIME a link sends now: the oldest one in dispatch order that has not sent
    // its TIME, after those whose TIME other links have just sent
    function int sending_next(int link);
      int claimed;
      claimed = 0;
      for (int other = 0; other < LINKS; other++)
        if (other != link && (tx_state[other] == S_AFTER_TIME || tx_state[other] == S_IN_SET && tx_set_kind[other] == W_TIME1 ||
                              tx_state[other] == S_IN_FRAME && tx_index[other] == 0)) claimed++;
      for (int i = sof_next; i < outbound_count(); i++)
        if (!frames[outbound_at(i)].transmitted && !frames[outbound_at(i)].skipped) begin
          if (claimed == 0) return outbound_at(i);
          claimed--;
        end
      return -1;
    endfunction

    // A received frame of the link that is surely still in its receive buffer: its SOF came in
    // a while ago, it has not started on sw_out, is not within reach of the read ahead of
    // sw_out, and nothing allows it to vanish. Returns the frame, or -1.
    function int frame_held(int link);
      int beats;
      int tag;
      beats = 0;
      for (int i = order_position; i < dispatch_order.size(); i++) begin
        tag = dispatch_order[i];
        if (frames[tag].state != FS_DISPATCHED || frames[tag].dropped) continue;
        beats += output_beats(tag) - (out_in_frame && tag == out_tag ? out_beat : 0);
        if (frames[tag].link != link || beats <= READ_AHEAD_BEATS || may_vanish(tag) || frames[tag].first_out >= 0) continue;
        if (frames[tag].sof_delivered && frames[tag].sof_received >= 0 && frames[tag].sof_received < cycle - 30 &&
            frames[tag].rx_words > 1)
          return tag;
      end
      return -1;
    endfunction

    // A received frame of the link that may still be in its receive buffer, open, held, or
    // output on sw_out within the last 40 cycles
    function bit buffer_may_hold(int link);
      int tag;
      if (rx_state[link] == S_IN_FRAME && rx_sof_delivered[link]) return 1'b1;
      for (int i = order_position; i < dispatch_order.size(); i++) begin
        tag = dispatch_order[i];
        if (frames[tag].link == link && frames[tag].state == FS_DISPATCHED && frames[tag].sof_received >= 0) return 1'b1;
      end
      for (int i = dispatch_order.size() - 1; i >= 0 && i >= dispatch_order.size() - 64; i--) begin
        tag = dispatch_order[i];
        if (frames[tag].link == link && frames[tag].last_out > cycle - 40) return 1'b1;
      end
      return 1'b0;
    endfunction

    // What the transmitter sends follows the primitive sequence that its receiver recognizes,
    // which lasts until another word arrives. Each change is given 24 cycles to reach the port.
    // LR and LRR wait for the link's own receive buffer to be empty, with OLS until then.
    function void link_state_check(int link, word_kind_e kind);
      bit is_primitive;
      longint settled;
      is_primitive = kind == W_NOS || kind == W_OLS || kind == W_LR || kind == W_LRR;
      // With the far end modelled an answer takes the channel both ways
      settled = max2(max2(rx_sequence_cycle[link], rx_valid_back[link]),
                     max2(enable_changed + (far_end ? 2 : 1) * channel_latency[link] + 100, cut_end[link]));
      if (!link_enabled[link] || cut_active[link] || cycle - rx_last_valid[link] > 200 || cycle < settled + 24) return;
      case (rx_sequence[link])
        W_NOS: if (kind != W_OLS) fail($sformatf("link %0d recognized NOS and sends %s instead of OLS", link, kind_name(kind)));
        W_OLS: begin
          if (kind == W_LR && frame_held(link) > 0)
            fail($sformatf("link %0d recognized OLS and sends LR while its receive buffer holds frame %0d", link, frame_held(link)));
          else if (kind == W_OLS && !buffer_may_hold(link))
            fail($sformatf("link %0d recognized OLS and sends OLS instead of LR with its receive buffer empty", link));
          else if (kind != W_LR && kind != W_OLS)
            fail($sformatf("link %0d recognized OLS and sends %s instead of LR or OLS", link, kind_name(kind)));
        end
        W_LR: begin
          if (kind == W_LRR) begin
            if (frame_held(link) > 0)
              fail($sformatf("link %0d recognized LR and sends LRR while its receive buffer holds frame %0d", link, frame_held(link)));
            lrr_sent[link] = 1'b1;
          end else if (lrr_sent[link]) fail($sformatf("link %0d recognized LR, sent LRR and then %s", link, kind_name(kind)));
          else if (kind == W_TIME1) fail($sformatf("link %0d recognized LR and starts a frame", link));
          else if (kind == W_OLS && !buffer_may_hold(link))
            fail($sformatf("link %0d recognized LR and sends OLS instead of LRR with its receive buffer empty", link));
        end
        default: if (is_primitive) fail($sformatf("link %0d receives LRR or other words and sends %s", link, kind_name(kind)));
      endcase
    endfunction

    // sets of our own on the transmit side

    function int set_length(int kind);
      return kind == W_MARKER1 ? 3 : 2;
    endfunction

    function void tx_set_begin(int link, word_kind_e kind, logic [31:0] data);
      tx_state[link] = S_IN_SET;
      tx_set_kind[link] = kind;
      tx_set_count[link] = 1;
      tx_set_word[link][0] = data;
    endfunction

    function void tx_set_end(int link);
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] third;
      logic [15:0] value;
      first = tx_set_word[link][0];
      second = tx_set_word[link][1];
      third = tx_set_word[link][2];
      value = pair_value(first, second);
      tx_state[link] = S_BETWEEN;
      case (tx_set_kind[link])
        W_TIME1: begin
          if (!time_good(first, second))
            fail($sformatf("link %0d sends TIME %08h %08h with a wrong check", link, first, second));
          if (!time_constant_valid) begin
            time_constant = value - tx_time_cycle[link][15:0];
            time_constant_valid = 1'b1;
            if (marker_constant_valid && marker_constant[15:0] != time_constant)
              fail($sformatf("TIME words and markers disagree on the local time (%04h against %06h)", time_constant, marker_constant));
          end else if (value != tx_time_cycle[link][15:0] + time_constant)
            fail($sformatf("link %0d sends TIME %04h, the local time when its first word is taken is %04h", link, value,
                           tx_time_cycle[link][15:0] + time_constant));
          tx_time[link] = value;
          tx_state[link] = S_AFTER_TIME;
        end

        W_MARKER1: begin
          if (!marker_good(first, second, third)) begin
            fail($sformatf("link %0d sends a broken marker %08h %08h %08h", link, first, second, third));
          end else begin
            logic [23:0] marker;
            logic [23:0] constant;
            bit late;
            marker = marker_value(first, second, third);
            constant = marker - tx_marker_cycle[link][23:0];
            if (!marker_constant_valid) begin
              marker_constant = constant;
              marker_constant_valid = 1'b1;
              if (time_constant_valid && constant[15:0] != time_constant)
                fail($sformatf("markers and TIME words disagree on the local time (%06h against %04h)", constant, time_constant));
            end else if (constant != marker_constant)
              fail($sformatf("link %0d sends a marker of time %06h, the local time when its first word is taken is %06h", link,
                             marker, tx_marker_cycle[link][23:0] + marker_constant));

            // A marker held up by a stalled or slowed PCS or by the link going down leaves late, and the one
            // after it keeps to the rounds again, so neither spacing is judged. A marker that
            // leaves as the link comes up may also have waited while it was down.
            late = tx_last_marker[link] > enable_changed &&
                   tx_last_marker[link] < max2(max2(tx_down_cycle[link], stall_end[link]), slow_end[link]);
            if (tx_last_marker[link] >= 0 && tx_last_marker[link] > enable_changed && !late && !tx_marker_late[link] &&
                spacing_wrong(tx_marker_cycle[link] - tx_last_marker[link], tx_last_marker[link] < period_written))
              fail($sformatf("link %0d sends markers %0d cycles apart, MARKER_PERIOD is %0d", link,
                             tx_marker_cycle[link] - tx_last_marker[link], marker_period));
            tx_marker_late[link] = late && tx_marker_cycle[link] - tx_last_marker[link] > marker_period + 1300 ||
                                   tx_marker_cycle[link] - tx_down_cycle[link] < 40;
            tx_last_marker[link] = tx_marker_cycle[link];
            tx_markers[link]++;
            if (marker_watch) marker_seen(link, tx_marker_cycle[link]);

            // With the far end modelled, the design's receivers see the far end's markers instead
            if (!far_end) begin
              if (round_origin_due && tx_marker_cycle[link] > period_written) begin
                round_origin_due = 1'b0;
                round_origin = tx_marker_cycle[link] - 50;
                round_origin_number = round_last + 1;
              end
              record_value[link][record_next[link]] = marker;
              record_cycle[link][record_next[link]] = tx_marker_cycle[link];
              record_round[link][record_next[link]] = round_of(tx_marker_cycle[link]);
              if (record_round[link][record_next[link]] > round_last) round_last = record_round[link][record_next[link]];
              record_next[link] = (record_next[link] + 1) % MARKER_RECORDS;
            end
          end
        end

        // SENT carries the beats of every frame finished since the link came up. After an
        // underrun the count may still leave out that frame until its rest has been skipped.
        W_SENT1: begin
          if (!set_word_good(first, CODE_SENT1) || !set_word_good(second, CODE_SENT2))
            fail($sformatf("link %0d sends SENT %08h %08h with a wrong check", link, first, second));
          else if (value != 16'(sent_beats[link]) && !(underrun_beats[link] > 0 && value == 16'(sent_beats[link] - underrun_beats[link])))
            fail($sformatf("link %0d sends SENT %0d after %0d beats of finished frames since the link came up", link, value,
                           sent_beats[link] & 16'hFFFF));
          if (value == 16'(sent_beats[link])) underrun_beats[link] = 0;
          sent_owed[link] = 1'b0;
        end

        // FREED never goes back, and never shows more beats than were sent, less those that
        // a lengthened frame wrote beyond its own
        W_FREED1: begin
          if (!set_word_good(first, CODE_FREED1) || !set_word_good(second, CODE_FREED2))
            fail($sformatf("link %0d sends FREED %08h %08h with a wrong check", link, first, second));
          else begin
            if ($signed(value - freed_last_sent[link]) < 0)
              fail($sformatf("link %0d sends FREED %0d after FREED %0d", link, value, freed_last_sent[link]));
            if (int'($signed(value - 16'(far_end ? far_sent_beats[link] : sent_beats[link]))) > freed_allowance[link])
              fail($sformatf("link %0d sends FREED %0d with %0d beats of frames sent on it since it came up", link, value,
                             (far_end ? far_sent_beats[link] : sent_beats[link]) & 16'hFFFF));
            freed_last_sent[link] = value;
          end
        end
        default: ;
      endcase
    endfunction

    // A single-byte error in the next set of the chosen kind: word hit_word, byte hit_byte
    // (3 the K28.5, 2 the code, 1 the payload, 0 the check). A code becomes that of another
    // set's word at the same place, so the word itself looks good, and a payload grows by one,
    // so a count taken in error would run ahead.
    function logic [31:0] spoil_set_word(int link, logic [31:0] data);
      logic [31:0] word;
      logic [7:0] code;
      word = data;
      case (hit_byte[link])
        3: word[31:24] = 8'h3C;
        2: begin
          case (data[23:16])
            CODE_TIME1:   code = CODE_FREED1;
            CODE_TIME2:   code = CODE_FREED2;
            CODE_SENT1:   code = CODE_FREED1;
            CODE_SENT2:   code = CODE_FREED2;
            CODE_FREED1:  code = CODE_SENT1;
            CODE_FREED2:  code = CODE_SENT2;
            CODE_MARKER2: code = CODE_TIME2;
            CODE_MARKER3: code = CODE_MARKER2;
            default:      code = data[23:16] ^ 8'h01;
          endcase
          word[23:16] = code;
        end
        1: word[15:8] = data[15:8] + 8'h01;
        default: word[7:0] = data[7:0] ^ (data[23:17] == 7'b1101_000 ? 8'h80 : 8'h01);
      endcase
      note($sformatf("channel hits byte %0d of word %0d of a %s on link %0d: %08h for %08h", hit_byte[link], hit_word[link] + 1,
                     kind_name(word_kind_e'(hit_kind[link])), link, word, data));
      hit_kind[link] = -1;
      hits_done[link]++;
      return word;
    endfunction

    function void transmit_word(int link, logic [31:0] data, logic [3:0] ctrl);
      word_kind_e kind;
      logic [31:0] out_data;
      logic [3:0] out_ctrl;
      logic [31:0] phased;
      int tag;
      int set_kind;
      int position;
      int crc_held;
      crc_held = 0;
      kind = classify(data, ctrl, 1'b0);
      out_data = data;
      out_ctrl = ctrl;

      // start of the wait for a repeated BB_SCs, and the length of the last wait
      if (8'(tx_frames_up[link] - rx_rrdy_up[link]) == 8'd0 || 8'(tx_frames_up[link] - rx_rrdy_up[link]) >= 8'd128) begin
        if (scs_waiting[link]) begin
          scs_wait_end[link] = cycle;
          scs_wait_length[link] = cycle - scs_quiet_from[link];
        end
        scs_waiting[link] = 1'b0;
        scs_quiet_from[link] = cycle;
      end else scs_waiting[link] = 1'b1;

      // place of this word in a set of our own
      set_kind = -1;
      position = 0;
      if (tx_state[link] == S_IN_SET && kind == word_kind_e'(tx_set_kind[link] + tx_set_count[link])) begin
        set_kind = tx_set_kind[link];
        position = tx_set_count[link];
      end else if (tx_state[link] == S_BETWEEN && (kind == W_TIME1 || kind == W_MARKER1 || kind == W_SENT1 || kind == W_FREED1))
        set_kind = kind;
      // A disabled link sends OLS for good, which is no traffic to wait for
      if (kind != W_IDLE && kind != W_MARKER1 && kind != W_MARKER2 && kind != W_MARKER3 && kind != W_SENT1 && kind != W_SENT2 &&
          kind != W_FREED1 && kind != W_FREED2 && !(kind == W_OLS && !link_enabled[link])) activity_cycle = cycle;

      // link states
      if (!link_enabled[link] && cycle > enable_changed + 100 && kind != W_OLS)
        fail($sformatf("link %0d is disabled and sends %s instead of OLS", link, kind_name(kind)));
      if (cut_active[link] && !cut_replace[link] && link_enabled[link] && cycle > cut_start[link] + 256 + 40 && kind != W_NOS)
        fail($sformatf("link %0d has had no rx_valid for %0d cycles and sends %s instead of NOS",
                       link, cycle - cut_start[link], kind_name(kind)));
      if (held_rule[link]) buffer_state_check(link, kind);
      else if (cycle > stall_end[link] + 3000) link_state_check(link, kind);
      if (kind == W_NOS && first_nos[link] < 0) begin
        first_nos[link] = cycle;
        if (silent_enable[link] >= 0 && cycle < silent_enable[link] + 256)
          fail($sformatf("link %0d sends NOS %0d cycles after the write that enabled it, with the far end silent", link,
                         cycle - silent_enable[link]));
      end

      // The OLS of a disabled link moves no turn, so it does not excuse a frame that another
      // link skips
      if (kind == W_NOS || kind == W_OLS || kind == W_LR || kind == W_LRR) begin
        if (link_enabled[link]) link_down_cycle = cycle;
        tx_down_cycle[link] = cycle;
        tx_frames_up[link] = 0;
        tx_rrdy_up[link] = 0;
        scs_owed[link] = 1'b0;
        scr_owed[link] = 1'b0;
        scr_allowed[link] = 1'b0;
        sent_owed[link] = 1'b0;
        sent_beats[link] = 0;
        underrun_beats[link] = 0;
        freed_last_sent[link] = '0;
        freed_allowance[link] = 0;
        tx_down[link] = 1'b1;
        rrdy_rebase(link);
      end else tx_down[link] = 1'b0;

      // held words go out again in place of idles, one after another
      if (held_words[link].size() > 0 && held_capture[link] == 0 && cycle >= held_release[link] && tx_state[link] == S_BETWEEN) begin
        if (kind == W_IDLE) begin
          out_data = held_words[link].pop_front();
          held_replaying[link] = 1'b1;
        end else if (held_replaying[link]) begin
          note($sformatf("channel lets the held marker through on link %0d, broken", link));
          held_words[link].delete();
          held_replaying[link] = 1'b0;
        end
        if (held_words[link].size() == 0 && held_replaying[link]) begin
          note($sformatf("channel lets the held marker through on link %0d", link));
          held_replaying[link] = 1'b0;
        end
      end

      case (tx_state[link])
        S_BETWEEN: begin
          case (kind)
            // A due BB_SCs, BB_SCr or SENT takes the place of an IDLE. Two IDLEs are allowed for
            // the framer's own pipeline before it must appear.
            W_IDLE: begin
              tx_gap[link]++;
              if (tx_had_frame[link] && tx_gap[link] > GAP_WORDS) tx_late_idle[link] = cycle;
              // Forged counts are five ahead. With BB_SC_N at 0 they carry a good check, else a bad one.
              if (fault_forge[link] > 0 && tx_gap[link] > 2) begin
                logic [7:0] count;
                count = fault_forge[link] == 2 ? 8'(rx_count[link] + 5) : 8'(rx_rrdy_up[link] + 5);
                out_data = (fault_forge[link] == 2 ? bb_scs_word(count) : bb_scr_word(count)) ^ (bb_sc_n > 0 ? 32'h1 : 32'h0);
                note($sformatf("channel puts %08h on link %0d", out_data, link));
                fault_forge[link]--;
              end

              // A BB_SCr whose check is wrong in one bit that the XOR with A5 inverts, with that bit
              // of its count set and the count ahead of the R_RDYs received
              if (forge_check_bits[link].size() > 0 && fault_forge[link] == 0 && tx_gap[link] > 2) begin
                int bit_index;
                int ahead;
                bit_index = forge_check_bits[link].pop_front();
                ahead = 1;
                while (((rx_rrdy_up[link] + ahead) & (1 << bit_index)) == 0) ahead++;
                out_data = bb_scr_word(8'(rx_rrdy_up[link] + ahead)) ^ (32'h1 << bit_index);
                note($sformatf("channel puts %08h on link %0d, %0d R_RDYs ahead with bit %0d of the check wrong", out_data, link, ahead,
                               bit_index));
              end

              // every second IDLE becomes the first word of a TIME pair with no second word
              if (lone_time[link]) begin
                lone_turn[link] = !lone_turn[link];
                if (lone_turn[link]) out_data = time_first(16'(random_word()));
              end

              // a BB_SCs with a good check, far ahead of the receiver's count
              if (forge_ahead[link] > 0 && fault_forge[link] == 0 && tx_gap[link] > 2) begin
                out_data = bb_scs_word(8'(rx_count[link] + forge_ahead[link]));
                note($sformatf("channel puts %08h on link %0d, %0d frames ahead", out_data, link, forge_ahead[link]));
                forge_ahead[link] = 0;
              end
              if (scs_owed[link]) scs_idles[link]++;
              if (scr_owed[link]) scr_idles[link]++;
              if (sent_owed[link]) sent_idles[link]++;
              if (scs_owed[link] && scs_idles[link] > 2) begin
                fail($sformatf("link %0d sends IDLE with the BB_SCs of its last frame still owed", link));
                scs_owed[link] = 1'b0;
              end
              if (scr_owed[link] && scr_idles[link] > 2) begin
                fail($sformatf("link %0d sends IDLE with a BB_SCr owed after R_RDY %0d", link, tx_rrdy_up[link]));
                scr_owed[link] = 1'b0;
              end
              if (sent_owed[link] && sent_idles[link] > 2) begin
                fail($sformatf("link %0d sends IDLE with the SENT of its last frame still owed", link));
                sent_owed[link] = 1'b0;
              end
            end
            W_R_RDY: begin
              int accounted;
              tx_gap[link]++;
              tx_rrdy[link]++;
              tx_rrdy_up[link]++;
              accounted = freed[link] + discardable[link] + read_ahead(link) + held_too_long(link);
              lost_update(link, accounted);
              if (tx_rrdy[link] > accounted + lost_ready[link])
                fail($sformatf("link %0d sends R_RDY number %0d, but only %0d of its frames were taken on sw_out or within %0d beats of it, and %0d lost frames are due (%0d more wait for held frames)",
                               link, tx_rrdy[link], accounted, READ_AHEAD_BEATS, lost_ready[link], lost_waiting(link)));

              // BB_SCr after every 2^BB_SC_N R_RDYs and after one that empties the receive buffer.
              // It may follow any R_RDY after which every one still owed can be for a frame already
              // read out, since the buffer may then be empty.
              if (rx_owed[link] > 0) rx_owed[link]--;
              if (bb_sc_n > 0) begin
                if (tx_rrdy_up[link] % (1 << bb_sc_n) == 0 || (rx_owed[link] == 0 && cycle - rx_last_sof[link] > 12)) begin
                  if (!scr_owed[link]) scr_idles[link] = 0;
                  scr_owed[link] = 1'b1;
                end
                if (accounted + lost_ready[link] - tx_rrdy[link] >= rx_owed[link] - (cycle - rx_last_sof[link] > 12 ? 0 : 1)) begin
                  scr_allowed[link] = 1'b1;
                  scr_allowed_at[link] = tx_rrdy_up[link];
                end
              end
              if (fault_drop_rrdy[link] > 0) begin
                fault_drop_rrdy[link]--;
                out_data = OS_IDLE;
                note($sformatf("channel drops R_RDY %0d on link %0d", tx_rrdy_up[link], link));
              end
            end
            W_BB_SCS: begin
              tx_gap[link]++;
              if (bb_sc_n == 0)
                fail($sformatf("link %0d sends BB_SCs with BB_SC_N at 0", link));
              // An R_RDY takes a few cycles from the port to the count, so a repeat decided
              // just before the last one arrived can leave just after it
              else if (!scs_owed[link] && cycle - scs_quiet_from[link] < BB_SC_REPEAT - 16 &&
                       !(cycle - scs_wait_end[link] <= 16 && scs_wait_length[link] >= BB_SC_REPEAT - 16))
                fail($sformatf("link %0d sends BB_SCs %0d with none owed, %0d cycles after the last one or the last R_RDY outstanding",
                               link, data[15:8], cycle - scs_quiet_from[link]));
              if (!bb_sc_good(data))
                fail($sformatf("link %0d sends BB_SCs %08h, whose last byte is not the complement of its count", link, data));
              if (int'(data[15:8]) != (tx_frames_up[link] & 255))
                fail($sformatf("link %0d sends BB_SCs %0d after %0d frames since the link came up", link, data[15:8], tx_frames_up[link]));
              scs_owed[link] = 1'b0;
              scs_quiet_from[link] = cycle;
              scs_wait_length[link] = 0;
            end
            W_BB_SCR: begin
              tx_gap[link]++;
              if (bb_sc_n == 0)
                fail($sformatf("link %0d sends BB_SCr with BB_SC_N at 0", link));
              // A BB_SCr goes ahead of any later R_RDY, but one more may already be on its way. One
              // that answers a BB_SCs waits at most for the frame going out.
              else if (!scr_owed[link] && !(scr_allowed[link] && tx_rrdy_up[link] - scr_allowed_at[link] <= 1)) begin
                if (cycle - scs_heard[link] > MAX_FRAME_SLOTS * 3)
                  fail($sformatf("link %0d sends BB_SCr %0d after R_RDY %0d, which neither emptied its receive buffer nor ended a group of %0d, nor answers a BB_SCs",
                                 link, data[15:8], tx_rrdy_up[link], 1 << bb_sc_n));
                scs_heard[link] = -100000;
              end
              scr_sent_ready[link].push_back(tx_rrdy_up[link]);
              scr_sent_owed[link].push_back(rx_owed[link]);
              if (!bb_scr_good(data))
                fail($sformatf("link %0d sends BB_SCr %08h, whose last byte is not its count XOR A5", link, data));
              if (int'(data[15:8]) != (tx_rrdy_up[link] & 255))
                fail($sformatf("link %0d sends BB_SCr %0d after %0d R_RDYs since the link came up", link, data[15:8], tx_rrdy_up[link]));
              scr_owed[link] = 1'b0;
              scr_allowed[link] = 1'b0;
              if (fault_drop_scr[link] > 0) begin
                fault_drop_scr[link]--;
                out_data = OS_IDLE;
                note($sformatf("channel drops BB_SCr %0d on link %0d", data[15:8], link));
              end
            end
            W_MARKER1: begin
              tx_gap[link]++;
              tx_set_begin(link, kind, data);
              tx_marker_cycle[link] = cycle;
              if (cycle - near_round_marker > ROUND_SPREAD) begin
                near_round_marker = cycle;
                near_round_markers++;
              end
              if (data[16] && !member_sent[link] && !joinable(link))
                fail($sformatf("link %0d reports itself a member without two consecutive marker rounds that agree (latencies %0d and %0d, rounds %0d and %0d)",
                               link, tb_latency_previous[link], tb_latency[link], latency_round_previous[link], latency_round[link]));
              member_sent[link] = data[16];
              tx_round[link]++;
              if (marker_fault_round[link] == tx_round[link]) begin
                marker_fault_round[link] = 0;
                if (marker_fault_delay[link] > 0) fault_delay_marker[link] = marker_fault_delay[link];
                else fault_bad_marker[link]++;
                note($sformatf("channel spoils link %0d's marker of round %0d", link, tx_round[link]));
              end
              if (data[16] && join_fault[link] > 0) begin
                join_fault[link]--;
                fault_bad_marker[link]++;
                note($sformatf("channel drops link %0d's first join report", link));
              end
              if (fault_delay_marker[link] > 0) begin
                held_words[link].delete();
                held_words[link].push_back(data);
                held_release[link] = cycle + fault_delay_marker[link];
                held_capture[link] = 2;
                fault_delay_marker[link] = 0;
                out_data = OS_IDLE;
                note($sformatf("channel holds back a marker on link %0d", link));
              end
            end
            W_SENT1, W_FREED1: begin
              tx_gap[link]++;
              tx_set_begin(link, kind, data);
            end

            // The transmit time is the local time at which the first TIME word is taken
            W_TIME1: begin
              if (tx_had_frame[link] && tx_gap[link] < 6)
                fail($sformatf("link %0d sends TIME %0d words after the last EOF", link, tx_gap[link]));

              // The TIME goes at the first word of the gap in which nothing else is due, once six
              // words have gone. An IDLE after the sixth word is therefore a late TIME, unless the
              // frame did not have its turn yet. The turn comes with the frame's dispatch and with
              // the TIME of the frame dispatched before it, and 9 cycles are allowed for the start
              // chain and the PCS's word slots. A gap that holds only the BB_SCs and SENT of
              // the frame just sent is six words then, or nine with a marker, and one that also
              // holds the link's own receiver's R_RDY, FREED and BB_SCr is as long as those words.
              if (gap_check && tx_had_frame[link] && tx_late_idle[link] >= 0) begin
                int waiting;
                waiting = sending_next(link);
                if (waiting > 0 && tx_late_idle[link] > last_time_cycle + 9 && tx_late_idle[link] > frames[waiting].dispatched + 9) begin
                  if (gap_count_only) late_times++;
                  else
                    fail($sformatf("link %0d sends TIME %0d words after its EOF, with an IDLE at cycle %0d after the sixth word although frame %0d had its turn (dispatched at cycle %0d, the TIME before it at cycle %0d)",
                                   link, tx_gap[link], tx_late_idle[link], waiting, frames[waiting].dispatched, last_time_cycle));
                end
              end
              tx_late_idle[link] = -1;
              if (scs_owed[link])
                fail($sformatf("link %0d starts a frame without the BB_SCs of its last frame", link));
              if (sent_owed[link])
                fail($sformatf("link %0d starts a frame without the SENT of its last frame", link));
              scs_owed[link] = 1'b0;
              sent_owed[link] = 1'b0;
              if (credit_count[link] >= BB_CREDIT || outstanding_beats(link) > BEAT_LIMIT)
                fail($sformatf("link %0d starts a frame with %0d frames and %0d beats outstanding at the far end (%0d beats sent, last FREED %0d)",
                               link, credit_count[link], outstanding_beats(link), sent_beats[link], freed_seen[link]));
              tx_set_begin(link, kind, data);
              tx_time_cycle[link] = cycle;
              last_time_cycle = cycle;
              if (fault_bad_sof[link] > 0) begin
                int tag;
                tag = sending_next(link);
                if (tag > 0 && frames[tag].words == MAX_WORDS) begin
                  fault_bad_sof[link]--;
                  bad_sof_now[link] = 1'b1;
                  frames[tag].dropped = 1'b1;
                  dropped_on[link]++;
                  note($sformatf("channel spoils the SOF of maximum frame %0d on link %0d", tag, link));
                end
              end
              if (fault_drop_frame[link] > 0) begin
                fault_drop_frame[link]--;
                dropping[link] = 1'b1;
              end else if (fault_bad_time[link] > 0) begin
                fault_bad_time[link]--;
                time_spoiled[link] = 1'b1;
                out_data = data ^ 32'h1;
              end
            end
            W_NOS, W_OLS, W_LR, W_LRR: ;
            default: fail($sformatf("link %0d sends %s (%08h/%b) between frames", link, kind_name(kind), data, ctrl));
          endcase
        end

        // the later words of a set of our own, which must follow at once
        S_IN_SET: begin
          if (kind != word_kind_e'(tx_set_kind[link] + tx_set_count[link])) begin
            fail($sformatf("link %0d sends %s (%08h) as word %0d of a set that began with its %s", link, kind_name(kind), data,
                           tx_set_count[link] + 1, kind_name(word_kind_e'(tx_set_kind[link]))));
            tx_state[link] = S_BETWEEN;
          end else begin
            tx_set_word[link][tx_set_count[link]] = data;
            tx_set_count[link]++;
            if (tx_set_kind[link] != W_TIME1) tx_gap[link]++;
            if (held_capture[link] > 0) begin
              held_words[link].push_back(data);
              held_capture[link]--;
              out_data = OS_IDLE;
            end else if (kind == W_MARKER2 && fault_bad_marker[link] > 0) begin
              fault_bad_marker[link]--;

              // The first of two bad markers in a row has IDLEs between its words
              if (fault_bad_marker[link] == 1) begin
                held_words[link].delete();
                held_words[link].push_back(data);
                held_release[link] = cycle;
                held_capture[link] = 1;
                out_data = OS_IDLE;
                note($sformatf("channel puts IDLEs inside a marker on link %0d", link));
              end else begin
                out_data = data ^ 32'h1;
                note($sformatf("channel corrupts a marker on link %0d", link));
              end
            end
            if (tx_set_count[link] == set_length(tx_set_kind[link])) tx_set_end(link);
          end
        end

        S_AFTER_TIME: begin
          if (kind != W_SOF) begin

            // A link that goes down or is disabled just after a TIME pair cuts the frame before
            // its SOF, and the frame is then dropped in its turn
            if ((kind == W_NOS || kind == W_OLS || kind == W_LR || kind == W_LRR) &&
                (cut_active[link] || cycle < cut_end[link] + 2000 || !link_enabled[link] || cycle < enable_changed + 2000))
              note($sformatf("link %0d goes down after a TIME pair and sends %s", link, kind_name(kind)));
            else fail($sformatf("link %0d sends %s after TIME instead of SOF", link, kind_name(kind)));
            tx_state[link] = S_BETWEEN;
          end else begin
            tx_state[link] = S_IN_FRAME;
            tx_sof[link] = sof_code(data);
            tx_sof_cycle[link] = cycle;
            if (sof_record && far_end) near_sof_history[link].push_back(cycle);
            else if (sof_record) sof_history[link].push_back(cycle);
            tx_frames_up[link]++;
            if (bad_sof_now[link]) begin
              bad_sof_now[link] = 1'b0;
              out_data = {data[31:16], 16'h0000};
            end
            tx_index[link] = 0;
            tx_crc[link] = CRC_PRESET;
            tx_tag[link] = -1;
            tx_frame_failed[link] = 1'b0;
            tx_underrun[link] = 1'b0;
          end
        end

        default: begin
          tag = tx_tag[link];
          if (kind == W_DATA) begin
            if (tx_index[link] == 0) begin
              frame_identified(link, data);
              tag = tx_tag[link];
            end else if (tag > 0 && !tx_frame_failed[link]) begin
              logic [31:0] expected;
              if (tx_index[link] < frames[tag].words) expected = content_word(tag, tx_index[link], frames[tag].pattern, frames[tag].seed);
              else if (tx_index[link] == frames[tag].words) expected = frame_crc(frames[tag]);
              else expected = ~data;

              // A frame whose transmit buffer ran empty ends with the CRC of what was sent
              if (data != expected && underrun_after.exists(tag) && tx_index[link] == underrun_after[tag] && data == crc_word(tx_crc[link])) begin
                tx_underrun[link] = 1'b1;
                frames[tag].truncated = 1'b1;
                tally_underrun[link]++;
                note($sformatf("link %0d frame %0d runs out of beats after %0d words", link, tag, tx_index[link]));
                expected = data;
              end
              if (data != expected) begin
                tx_frame_failed[link] = 1'b1;
                if (tx_index[link] > frames[tag].words)
                  fail($sformatf("link %0d frame %0d runs past its %0d words and CRC", link, tag, frames[tag].words));
                else
                  fail($sformatf("link %0d frame %0d word %0d is %08h, expected %08h%s", link, tag, tx_index[link], data, expected,
                                 tx_index[link] == frames[tag].words ? " (CRC)" : ""));
              end
            end
            if (tag > 0 && frames[tag].damaged && frames[tag].flip_index == tx_index[link])
              out_data = data ^ frames[tag].flip_mask;
            if (tag > 0 && hold_crc[link] > 0 && tx_index[link] == frames[tag].words) begin
              crc_held = hold_crc[link];
              frames[tag].held_inside = 1'b1;
              hold_crc[link] = 0;
              note($sformatf("channel holds the CRC word of frame %0d on link %0d for %0d cycles", tag, link, crc_held));
            end
            if (violation_at[link] == tx_index[link]) begin
              out_ctrl = violation_ctrl[link];
              violation_at[link] = -1;
              note($sformatf("channel puts a code violation into frame %0d on link %0d", tag, link));
            end
            tx_crc[link] = crc_update(tx_crc[link], data);
            tx_index[link]++;
            if (tx_index[link] > MAX_WORDS + 1 && !tx_frame_failed[link]) begin
              tx_frame_failed[link] = 1'b1;
              fail($sformatf("link %0d sends a frame of more than %0d words", link, MAX_WORDS));
            end
          end else if (kind == W_EOF) begin
            if (tx_crc[link] != CRC_RESIDUE && !tx_frame_failed[link])
              fail($sformatf("link %0d frame %0d ends with CRC residue %08h", link, tag, tx_crc[link]));
            if (tag > 0 && tx_underrun[link]) begin
              if (eof_code(data, 1'b0) != EOFA)
                fail($sformatf("link %0d frame %0d runs out of beats and ends in EOF code %0d, not EOFa", link, tag, eof_code(data, 1'b0)));
              credit_add(link);
              sent_beats[link] += frame_beats(frames[tag].words);
              underrun_beats[link] = frame_beats(frames[tag].words);
            end else if (tag > 0) begin
              if (tx_index[link] != frames[tag].words + 1 && !tx_frame_failed[link])
                fail($sformatf("link %0d frame %0d carries %0d words with its CRC, sent with %0d", link, tag, tx_index[link],
                               frames[tag].words + 1));
              if (eof_code(data, 1'b0) != frames[tag].eof)
                fail($sformatf("link %0d frame %0d ends in EOF code %0d, sent with %0d%s", link, tag, eof_code(data, 1'b0),
                               frames[tag].eof, eof_code(data, 1'b0) == EOFA ? " (underrun?)" : ""));
              credit_add(link);
              sent_beats[link] += frame_beats(frames[tag].words);
              if (frames[tag].extra_words > 0) freed_allowance[link] += frame_beats(frames[tag].extra_words) + 1;
              if (fault_drop_eof[link] > 0 && !dropping[link]) begin
                fault_drop_eof[link]--;
                out_data = OS_IDLE;
                note($sformatf("channel drops the EOF of frame %0d on link %0d", tag, link));
              end
            end else begin
              credit_add(link);
              sent_beats[link] += frame_beats(tx_index[link] - 1);
            end
            tx_frames[link]++;
            tx_frames_session[link]++;
            sent_total++;
            scs_owed[link] = bb_sc_n > 0;
            scs_idles[link] = 0;
            sent_owed[link] = !tx_underrun[link];
            sent_idles[link] = 0;
            tx_had_frame[link] = 1'b1;
            tx_gap[link] = 0;
            tx_late_idle[link] = -1;
            tx_state[link] = S_BETWEEN;

            // words added after the CRC, with idles taken out later to keep the latency
            if (tag > 0 && frames[tag].extra_words > 0 && !dropping[link]) begin
              for (int i = 0; i < frames[tag].extra_words; i++) channel_push(link, extra_word(frames[tag], i), CTRL_DATA);
              delete_idle[link] += frames[tag].extra_words;
              note($sformatf("channel lengthens frame %0d on link %0d to %0d words with its CRC", tag, link,
                             frames[tag].words + 1 + frames[tag].extra_words));
            end
            if (chance(other_form_percent)) out_data = eof_other_form(data);
          end else if ((kind == W_NOS || kind == W_OLS || kind == W_LR || kind == W_LRR) &&
                       (cut_active[link] || cycle < cut_end[link] + 2000 || !link_enabled[link] || cycle < enable_changed + 2000)) begin
            note($sformatf("link %0d goes down inside frame %0d and sends %s", link, tag, kind_name(kind)));
            sent_total++;
            tx_state[link] = S_BETWEEN;
            tx_gap[link] = 0;
            tx_late_idle[link] = -1;
          end else begin
            fail($sformatf("link %0d sends %s inside frame %0d", link, kind_name(kind), tag));
            tx_state[link] = S_BETWEEN;
            tx_gap[link] = 0;
            tx_late_idle[link] = -1;
          end
        end
      endcase

      if (dropping[link]) begin
        out_data = OS_IDLE;
        out_ctrl = CTRL_SET;
        if (kind == W_EOF || tx_state[link] == S_BETWEEN && kind != W_TIME1 && kind != W_TIME2) begin
          dropping[link] = 1'b0;
          note($sformatf("channel drops frame %0d on link %0d", tag, link));
        end
      end
      // The slow span ends once the frame is past the limit, so that no marker round is missed
      if (slow_active[link] && (tx_state[link] != S_IN_FRAME || cycle - tx_sof_cycle[link] > 1250)) begin
        slow_active[link] = 1'b0;
        slow_end[link] = cycle;
      end
      if (slow_active[link] && tx_index[link] >= 40) slow_next[link] = cycle + 12;
      phased = far_end_time(link, out_data, out_ctrl);

      // faults on the sets of our own, on words that no other fault has touched
      if (set_kind >= 0 && out_data == data && out_ctrl == ctrl) begin
        if (hit_kind[link] == set_kind && hit_word[link] == position) phased = spoil_set_word(link, phased);
        if (set_kind == W_FREED1 && (cycle < freed_drop_until[link] || position == 1 && phased_drop[link])) begin
          if (position == 0) begin
            freed_dropped[link]++;
            note($sformatf("channel drops FREED %0d on link %0d", data[15:8], link));
          end
          phased_drop[link] = position == 0;
          phased = OS_IDLE;
        end
        if (set_kind == W_SENT1 && sent_drop[link] > 0) begin
          if (position == 0) note($sformatf("channel drops SENT on link %0d after %0d beats sent", link, sent_beats[link]));
          else sent_drop[link]--;
          phased = OS_IDLE;
        end
      end
      if (code_hit[link] == kind && out_data == data && out_ctrl == ctrl && (kind != W_IDLE || tx_gap[link] > 2))
        phased = damage_code(link, phased);

      // A frame emptied on the line: an IDLE in place of every word after its SOF, or nothing
      if (kind == W_DATA && tx_index[link] == 1 && tx_tag[link] > 0
          && (tx_tag[link] == empty_target[link] || empty_tags.exists(tx_tag[link]))) begin
        empty_active[link] = 1'b1;
        if (tx_tag[link] == empty_target[link]) empty_target[link] = -1;
        else empty_tags.delete(tx_tag[link]);
        resolve_discarded(tx_tag[link]);
        tally_truncated[link]++;
        if (empty_silent[link]) note($sformatf("channel empties frame %0d on link %0d after its SOF, silence", tx_tag[link], link));
        else note($sformatf("channel empties frame %0d on link %0d after its SOF, IDLE at once", tx_tag[link], link));
      end
      if (empty_active[link]) begin
        if (kind == W_EOF) empty_active[link] = 1'b0;
        phased = OS_IDLE;
        out_ctrl = CTRL_SET;
        if (empty_silent[link]) return;
      end
      if (far_end) begin
        far_receive_push(link, out_data, out_ctrl);
        return;
      end
      channel_push(link, phased, out_ctrl);
      if (crc_held > 0) ring_time[link][(ring_head[link] + ring_count[link] - 1) % RING] += crc_held;
    endfunction

    // In loopback the far end's time base runs FAR_PHASE ahead of ours. Only the first word of
    // a marker carries bits that the phase changes, and it gets them added with its check
    // recomputed, so a spoiled check stays spoiled.
    function logic [31:0] far_end_time(int link, logic [31:0] data, logic [3:0] ctrl);
      logic [23:0] value;
      if (classify(data, ctrl, 1'b0) != W_MARKER1) return data;
      value = {data[15:8], 16'h0};
      return marker_first(value + time_phase, data[16]) ^ data ^ marker_first(value, data[16]);
    endfunction

    // far end

    function void far_end_reset();
      far_queue.delete();
      far_sequence.delete();
      far_dispatched = 0;
      far_timed = 0;
      far_input_free = 0;
      far_last_link = LINKS - 1;
      far_last_time = -100;
      far_round_next = -1;
      far_period = 0;
      far_round = 0;
      far_trunk = 1'b1;
      far_round_start = -1;
      far_drop.delete();
      far_frame_closed.delete();
      far_given = 0;
      far_discarded = 0;
      far_rounds_stopped = 1'b0;
      far_marker_round = -1;
      far_round_marker = -1;
      far_gap_max = 0;
      near_loaded = 1'b0;
      far_loaded = 1'b0;
      maximum_percent = 0;
      minimum_frames = 1'b0;
      far_holding = 1'b0;
      far_held.delete();
      for (int link = 0; link < LINKS; link++) begin
        far_phase[link] = 700 * link + 350;
        far_inbound_data[link].delete();
        far_inbound_ctrl[link].delete();
        far_inbound_time[link].delete();
        far_set_words[link].delete();
        far_in_frame[link] = 1'b0;
        far_tag[link] = -1;
        far_index[link] = 0;
        far_gap[link] = 100;
        far_pending[link] = -1;
        far_marker_owed[link] = 1'b0;
        far_last_marker[link] = -1;
        far_rest_until[link] = -1;
        far_markers_lost[link] = 0;
        far_run_word[link] = '0;
        far_run_count[link] = 0;
        far_recognized[link] = W_IDLE;
        far_up[link] = 1'b0;
        far_up_count[link] = 0;
        far_rx_last[link] = cycle;
        far_set_kind[link] = -1;
        far_set_count[link] = 0;
        far_member[link] = 1'b0;
        far_peer[link] = 1'b0;
        far_latency_valid[link] = 1'b0;
        far_rx_open[link] = 1'b0;
        far_rx_time_ok[link] = 1'b0;
        far_beat_ready[link].delete();
        far_free_at[link].delete();
        far_rrdy_at[link].delete();
        far_counts_reset(link);
      end
      far_read_next = near_order.size();
      far_read_tag = -1;
      far_read_free = 0;
      far_read_any = 1'b0;
    endfunction

    // The far end's time base, time_phase ahead of ours
    function logic [23:0] far_time(longint at);
      return 24'(at) + marker_constant + time_phase;
    endfunction

    // Both counts restart when the link comes up
    function void far_counts_reset(int link);
      far_frames_up[link] = 0;
      far_outstanding[link] = 0;
      far_rrdy_up[link] = 0;
      far_sent_beats[link] = 0;
      far_finished_beats[link] = 0;
      far_freed[link] = '0;
      far_sent_last[link] = cycle;
      far_freed_last[link] = cycle;
      far_scs_owed[link] = 1'b0;
      far_sent_owed[link] = 1'b0;
      far_rx_frames_up[link] = 0;
      far_rx_held[link] = 0;
      far_rx_freed[link] = 0;
      far_rx_freed_sent[link] = 0;
      far_rrdy_owed[link] = 0;
      far_rrdy_sent[link] = 0;
      far_scr_owed[link] = 1'b0;
    endfunction

    function void far_receive_push(int link, logic [31:0] data, logic [3:0] ctrl);
      far_inbound_data[link].push_back(data);
      far_inbound_ctrl[link].push_back(ctrl);
      far_inbound_time[link].push_back(cycle);
    endfunction

    // A set of the design's own, complete at the far end
    function void far_set_done(int link);
      logic [31:0] first;
      logic [31:0] second;
      logic [31:0] third;
      logic [23:0] latency;
      first = far_set_in[link][0];
      second = far_set_in[link][1];
      third = far_set_in[link][2];
      case (far_set_kind[link])
        W_MARKER1:
          if (marker_good(first, second, third) && far_trunk) begin
            latency = far_time(far_set_take[link]) - marker_value(first, second, third);
            if (far_latency_valid[link] && int'($signed(latency - far_latency[link])) <= skew_tolerance &&
                int'($signed(far_latency[link] - latency)) <= skew_tolerance)
              far_member[link] = 1'b1;
            far_latency[link] = latency;
            far_latency_valid[link] = 1'b1;
            far_peer[link] = first[16];
          end
        W_FREED1:
          if (set_word_good(first, CODE_FREED1) && set_word_good(second, CODE_FREED2)) far_freed[link] = pair_value(first, second);
        W_TIME1: begin
          far_rx_time_ok[link] = time_good(first, second);
          far_rx_time[link] = pair_value(first, second);
        end
        default: ;
      endcase
      far_set_kind[link] = -1;
    endfunction

    // Frames of the design at the far end's receiver: the TIME pair right before the SOF, the
    // link's own order, every content word, the CRC residue and the EOF. A beat is readable a
    // few cycles after its last word, and the last one only once the frame has closed.
    function void far_receive_word(int link, word_kind_e kind, logic [31:0] data, longint take);
      int tag;
      int index;
      case (kind)
        W_SOF: begin
          if (far_rx_open[link]) fail($sformatf("far end: link %0d opens a frame inside another", link));
          if (!far_rx_time_ok[link]) fail($sformatf("far end: link %0d sends a SOF without a good TIME pair right before it", link));
          far_rx_open[link] = 1'b1;
          far_rx_tag[link] = -1;
          far_rx_words[link] = 0;
          far_rx_crc[link] = CRC_PRESET;
          far_rx_failed[link] = 1'b0;
          far_rx_frames_up[link]++;
          far_rx_held[link]++;
          far_rx_time_ok[link] = 1'b0;
          far_rx_sof[link] = take;
        end

        W_DATA: begin
          if (!far_rx_open[link]) begin
            fail($sformatf("far end: data word %08h on link %0d outside a frame", data, link));
            return;
          end
          index = far_rx_words[link];
          far_rx_words[link]++;
          far_rx_crc[link] = crc_update(far_rx_crc[link], data);
          if (index == 0) begin
            tag = int'(data[23:0]);
            if (data[31:24] != TAG_MARK || tag <= 0 || tag >= next_tag || frames[tag].order < 0 ||
                frames[tag].order >= near_order.size() || near_order[frames[tag].order] != tag) begin
              fail($sformatf("far end: link %0d delivers a frame that never came in on sw_in (first word %08h)", link, data));
              far_rx_failed[link] = 1'b1;
              return;
            end
            if (far_frame_sof.exists(tag) || frames[tag].link != link) begin
              fail($sformatf("far end: frame %0d arrives on link %0d, sent on link %0d%s", tag, link, frames[tag].link,
                             far_frame_sof.exists(tag) ? ", a second time" : ""));
              far_rx_failed[link] = 1'b1;
              return;
            end
            for (int i = far_read_next; i < frames[tag].order; i++)
              if (frames[near_order[i]].link == link && !far_frame_sof.exists(near_order[i]))
                fail($sformatf("far end: frame %0d arrives on link %0d before frame %0d, dispatched to it earlier", tag, link,
                               near_order[i]));
            far_rx_tag[link] = tag;
            if (!far_trunk || !far_member[link]) far_drop[tag] = 1'b1;
            far_frame_sof[tag] = far_rx_sof[link];
            far_frame_time[tag] = far_rx_time[link];
            far_frame_ready[tag] = -1;
          end
          tag = far_rx_tag[link];
          if (far_rx_failed[link] || tag <= 0) return;
          if (index < frames[tag].words) begin
            if (data != content_word(tag, index, frames[tag].pattern, frames[tag].seed)) begin
              fail($sformatf("far end: frame %0d word %0d on link %0d is %08h, expected %08h", tag, index, link, data,
                             content_word(tag, index, frames[tag].pattern, frames[tag].seed)));
              far_rx_failed[link] = 1'b1;
            end
            if ((index % 2 == 1 || index == frames[tag].words - 1) && index / 2 < frame_beats(frames[tag].words) - 1) begin
              far_beat_ready[link].push_back(take + FAR_WRITE_CYCLES);
              if (index / 2 + 1 == READY_BEATS) far_frame_ready[tag] = take + FAR_WRITE_CYCLES + FAR_START_CYCLES;
            end
          end else if (index > frames[tag].words) begin
            fail($sformatf("far end: frame %0d on link %0d runs past its %0d words and CRC", tag, link, frames[tag].words));
            far_rx_failed[link] = 1'b1;
          end
        end

        W_EOF: begin
          if (!far_rx_open[link]) begin
            fail($sformatf("far end: EOF on link %0d outside a frame", link));
            return;
          end
          far_rx_open[link] = 1'b0;
          tag = far_rx_tag[link];
          if (far_rx_failed[link] || tag <= 0) return;
          far_frame_closed[tag] = 1'b1;
          if (far_rx_words[link] != frames[tag].words + 1)
            fail($sformatf("far end: frame %0d on link %0d carries %0d words with its CRC, sent with %0d", tag, link,
                           far_rx_words[link], frames[tag].words + 1));
          else if (far_rx_crc[link] != CRC_RESIDUE)
            fail($sformatf("far end: frame %0d on link %0d ends with CRC residue %08h", tag, link, far_rx_crc[link]));
          if (eof_code(data, 1'b0) != frames[tag].eof)
            fail($sformatf("far end: frame %0d on link %0d ends in EOF code %0d, sent with %0d", tag, link, eof_code(data, 1'b0),
                           frames[tag].eof));
          far_beat_ready[link].push_back(take + FAR_WRITE_CYCLES);
          if (far_frame_ready[tag] < 0) far_frame_ready[tag] = take + FAR_WRITE_CYCLES + FAR_START_CYCLES;
        end

        default:
          if (far_rx_open[link]) begin
            fail($sformatf("far end: link %0d sends %s inside frame %0d", link, kind_name(kind), far_rx_tag[link]));
            far_rx_open[link] = 1'b0;
          end
      endcase
    endfunction

    // The far end's largest latency less the link's own, as its merge takes the offset
    function int far_offset(int link);
      int largest;
      largest = 0;
      for (int other = 0; other < LINKS; other++)
        if (far_latency_valid[other] && int'($signed(far_latency[other] - far_latency[link])) > largest)
          largest = int'($signed(far_latency[other] - far_latency[link]));
      return largest;
    endfunction

    // The far end's merge reads the design's frames in dispatch order, one beat a cycle and one
    // frame at a time with an idle cycle between frames, with its output always ready. A frame
    // starts once it is ready and its release time (SOF plus offset plus guard) has passed.
    // Frames in dispatch order must carry increasing transmit times.
    function void far_merge_step();
      int tag;
      int link;
      for (int other = 0; other < LINKS; other++) begin
        while (far_free_at[other].size() > 0 && far_free_at[other][0] <= cycle) begin
          void'(far_free_at[other].pop_front());
          far_rx_freed[other]++;
        end
        while (far_rrdy_at[other].size() > 0 && far_rrdy_at[other][0] <= cycle) begin
          void'(far_rrdy_at[other].pop_front());
          far_rrdy_owed[other]++;
          far_rx_held[other]--;
        end
      end

      if (far_read_tag < 0) begin
        if (far_read_next >= near_order.size() || cycle < far_read_free) return;
        tag = near_order[far_read_next];

        // A frame discarded there frees its beats and returns its R_RDY once it has closed
        if (far_drop.exists(tag)) begin
          if (!far_frame_closed.exists(tag)) return;
          link = frames[tag].link;
          for (int beat = 0; beat < frame_beats(frames[tag].words); beat++) begin
            void'(far_beat_ready[link].pop_front());
            far_free_at[link].push_back(cycle + FAR_FREED_CYCLES);
          end
          far_rrdy_at[link].push_back(cycle + FAR_FREED_CYCLES);
          resolve(tag, FS_LOST);
          far_discarded++;
          far_read_next++;
          progress_cycle = cycle;
          return;
        end
        if (!far_frame_ready.exists(tag) || far_frame_ready[tag] < 0 || cycle < far_frame_ready[tag]) return;
        link = frames[tag].link;
        if (cycle < far_frame_sof[tag] + far_offset(link) + guard_cycles) return;
        if (far_read_any && $signed(far_frame_time[tag] - far_read_time) <= 0)
          fail($sformatf("far end: frame %0d on link %0d carries transmit time %04h, not after %04h of the frame dispatched before it",
                         tag, link, far_frame_time[tag], far_read_time));
        far_read_time = far_frame_time[tag];
        far_read_any = 1'b1;
        far_read_tag = tag;
        far_read_beat = 0;
      end

      tag = far_read_tag;
      link = frames[tag].link;
      if (far_beat_ready[link].size() == 0 || far_beat_ready[link][0] > cycle) return;
      void'(far_beat_ready[link].pop_front());
      far_free_at[link].push_back(cycle + FAR_FREED_CYCLES);
      far_read_beat++;
      progress_cycle = cycle;
      if (far_read_beat == frame_beats(frames[tag].words)) begin
        far_rrdy_at[link].push_back(cycle + FAR_FREED_CYCLES);
        resolve(tag, FS_OUTPUT);
        far_given++;
        far_read_tag = -1;
        far_read_next++;
        far_read_free = cycle + 2;
      end
    endfunction

    // The far end's receiver takes one word from the design
    function void far_take(int link, logic [31:0] data, logic [3:0] ctrl, longint take);
      word_kind_e kind;
      kind = classify(data, ctrl, 1'b1);
      far_rx_last[link] = take;

      // link states
      if (kind == W_NOS || kind == W_OLS || kind == W_LR || kind == W_LRR) begin
        if (data == far_run_word[link]) far_run_count[link]++;
        else begin
          far_run_word[link] = data;
          far_run_count[link] = 1;
        end
        if (far_run_count[link] >= 3) begin
          far_recognized[link] = kind;
          far_up[link] = 1'b0;
        end
        far_up_count[link] = 0;
        far_set_kind[link] = -1;
        return;
      end
      far_run_word[link] = '0;
      far_run_count[link] = 0;
      far_recognized[link] = W_IDLE;
      if (kind == W_OTHER || kind == W_VIOLATION) begin
        far_up_count[link] = 0;
        return;
      end
      if (!far_up[link]) begin
        far_up_count[link]++;
        if (far_up_count[link] == 8) begin
          far_up[link] = 1'b1;
          far_counts_reset(link);
          note($sformatf("far end: link %0d up", link));
        end
        return;
      end

      // credit
      case (kind)
        W_R_RDY: begin
          if (far_outstanding[link] == 0) fail($sformatf("far end: R_RDY on link %0d with no frame outstanding", link));
          else far_outstanding[link]--;
          far_rrdy_up[link]++;
        end
        W_BB_SCR:
          if (bb_sc_n > 0 && bb_scr_good(data) && count_ahead(data[15:8], far_rrdy_up[link]) > 0) begin
            fail($sformatf("far end: BB_SCr %0d on link %0d counts more R_RDYs than the %0d received on a channel that loses none",
                           data[15:8], link, far_rrdy_up[link] & 255));
            far_rrdy_up[link] = int'(data[15:8]);
          end
        W_BB_SCS:
          if (bb_sc_n > 0 && bb_sc_good(data) && count_ahead(data[15:8], far_rx_frames_up[link]) != 0)
            fail($sformatf("far end: BB_SCs %0d on link %0d after %0d frames received on a channel that loses none",
                           data[15:8], link, far_rx_frames_up[link] & 255));
        default: ;
      endcase
      if (kind == W_SOF || kind == W_DATA || kind == W_EOF || far_rx_open[link]) far_receive_word(link, kind, data, take);
      if (kind != W_TIME1 && kind != W_TIME2) far_rx_time_ok[link] = 1'b0;

      // sets of our own, consecutive words only
      if (far_set_kind[link] >= 0) begin
        if (kind == word_kind_e'(far_set_kind[link] + far_set_count[link])) begin
          far_set_in[link][far_set_count[link]] = data;
          far_set_count[link]++;
          if (far_set_count[link] == set_length(far_set_kind[link])) far_set_done(link);
          return;
        end
        far_set_kind[link] = -1;
      end
      if (kind == W_TIME1 || kind == W_MARKER1 || kind == W_SENT1 || kind == W_FREED1) begin
        far_set_kind[link] = kind;
        far_set_count[link] = 1;
        far_set_in[link][0] = data;
        far_set_take[link] = take;
      end
    endfunction

    // A link is eligible at the far end as the interface's distributor has it: up, a member at
    // both ends, a frame credit, beat credit for a maximum frame, and its transmit buffer within
    // 48 beats of empty
    function bit far_eligible(int link);
      if (!far_up[link] || !far_member[link] || !far_peer[link] || far_pending[link] >= 0 || cycle < far_rest_until[link]) return 1'b0;
      if (far_outstanding[link] >= BB_CREDIT || int'($signed(16'(far_sent_beats[link]) - far_freed[link])) > BEAT_LIMIT) return 1'b0;
      return !far_in_frame[link] || frames[far_tag[link]].words + 4 - far_index[link] <= 96;
    endfunction

    // The far end's switch core gives one beat a cycle, so frames are dispatched at least a
    // frame's beats apart
    function void far_dispatch();
      int link;
      int tag;
      if (far_queue.size() == 0 || cycle < far_input_free) return;
      for (int step = 1; step <= LINKS; step++) begin
        link = (far_last_link + step) % LINKS;
        if (!far_eligible(link)) continue;
        tag = far_queue.pop_front();
        frames[tag].state = FS_DISPATCHED;
        frames[tag].dispatched = cycle;
        frames[tag].order = dispatch_order.size();
        frames[tag].link = link;
        dispatch_order.push_back(tag);
        pending_frames++;
        far_sequence[tag] = far_dispatched;
        far_dispatched++;
        far_pending[link] = tag;
        if (leaving[link]) begin
          frames[tag].discard_allowed = 1'b1;
          discardable[link]++;
        end
        far_sent_beats[link] += frame_beats(frames[tag].words);
        far_outstanding[link]++;
        far_input_free = cycle + frame_beats(frames[tag].words) + 1 + random_range(0, far_gap_max);
        far_last_link = link;
        progress_cycle = cycle;
        return;
      end
    endfunction

    // Words of a frame after its first TIME word
    function void far_frame_word(int link, output logic [31:0] data, output logic [3:0] ctrl);
      int tag;
      int index;
      tag = far_tag[link];
      index = far_index[link];
      far_index[link]++;
      ctrl = CTRL_SET;
      if (index == 1) data = time_second(far_time_value[link]);
      else if (index == 2) begin
        data = sof_word(frames[tag].sof);
        frames[tag].sof_cycle = cycle;
        far_frames_up[link]++;
        if (sof_record) sof_history[link].push_back(cycle);
      end else if (index < frames[tag].words + 3) begin
        data = content_word(tag, index - 3, frames[tag].pattern, frames[tag].seed);
        ctrl = CTRL_DATA;
      end else if (index == frames[tag].words + 3) begin
        data = frame_crc(frames[tag]);
        ctrl = CTRL_DATA;
      end else begin
        data = eof_word(frames[tag].eof);
        far_in_frame[link] = 1'b0;
        far_gap[link] = 0;
        far_scs_owed[link] = bb_sc_n > 0;
        far_sent_owed[link] = 1'b1;
        far_finished_beats[link] += frame_beats(frames[tag].words);
      end
    endfunction

    // The next word of the far end's transmitter: link states, then the words of a set or a
    // frame, then whatever is due in the gap in the interface's order, then TIME
    function void far_word(int link, output logic [31:0] data, output logic [3:0] ctrl);
      int tag;
      ctrl = CTRL_SET;
      data = OS_IDLE;
      if (far_set_words[link].size() > 0) begin
        data = far_set_words[link].pop_front();
        return;
      end
      if (far_in_frame[link]) begin
        far_frame_word(link, data, ctrl);
        return;
      end

      // link states
      if (cycle - far_rx_last[link] > 256) begin
        far_up[link] = 1'b0;
        far_up_count[link] = 0;
        data = OS_NOS;
        return;
      end
      case (far_recognized[link])
        W_NOS: data = OS_OLS;
        W_OLS: data = OS_LR;
        W_LR: data = OS_LRR;
        default: ;
      endcase
      if (!far_up[link] || data != OS_IDLE) return;

      // the gap
      far_gap[link]++;
      if (far_scr_owed[link]) begin
        far_scr_owed[link] = 1'b0;
        data = bb_scr_word(far_rrdy_sent[link]);
        return;
      end
      if (far_scs_owed[link]) begin
        far_scs_owed[link] = 1'b0;
        data = bb_scs_word(far_frames_up[link]);
        return;
      end
      if (far_sent_owed[link] || cycle - far_sent_last[link] >= COUNT_REPEAT) begin
        far_sent_owed[link] = 1'b0;
        far_sent_last[link] = cycle;
        data = sent_first(16'(far_finished_beats[link]));
        far_set_words[link].push_back(sent_second(16'(far_finished_beats[link])));
        far_gap[link]++;
        return;
      end

      // BB_SCr after every 2^BB_SC_N R_RDYs and after one that empties the receive buffer
      if (far_rrdy_owed[link] > 0) begin
        far_rrdy_owed[link]--;
        far_rrdy_sent[link]++;
        far_scr_owed[link] = bb_sc_n > 0 && (far_rrdy_sent[link] % (1 << bb_sc_n) == 0 ||
                                            far_rx_held[link] == 0 && far_rrdy_owed[link] == 0);
        data = OS_R_RDY;
        return;
      end
      if (far_rx_freed[link] - far_rx_freed_sent[link] >= FREED_STEP ||
          far_rx_freed[link] != far_rx_freed_sent[link] && far_rx_held[link] == 0 || cycle - far_freed_last[link] >= COUNT_REPEAT) begin
        far_freed_last[link] = cycle;
        far_rx_freed_sent[link] = far_rx_freed[link];
        data = freed_first(16'(far_rx_freed[link]));
        far_set_words[link].push_back(freed_second(16'(far_rx_freed[link])));
        far_gap[link]++;
        return;
      end
      if (far_marker_owed[link]) begin
        logic [23:0] value;
        far_marker_owed[link] = 1'b0;
        value = far_time(cycle);
        data = marker_first(value, far_member[link]);
        far_set_words[link].push_back(marker_second(value));
        far_set_words[link].push_back(marker_third(value));
        far_gap[link] += 2;
        if (far_marker_round != far_round) begin
          far_marker_round = far_round;
          far_round_marker = cycle;
          far_round_markers++;
        end
        far_marker_count++;
        if (cycle - far_round_start > 20) far_marker_waits++;
        record_value[link][record_next[link]] = value - time_phase;
        record_cycle[link][record_next[link]] = cycle;
        record_round[link][record_next[link]] = far_round;
        record_next[link] = (record_next[link] + 1) % MARKER_RECORDS;
        far_last_marker[link] = cycle;
        if (far_markers_lost[link] > 0) begin
          far_markers_lost[link]--;
          data = OS_IDLE;
          far_set_words[link].delete();
          far_set_words[link].push_back(OS_IDLE);
          far_set_words[link].push_back(OS_IDLE);
        end
        return;
      end

      // TIME pairs in dispatch order, at least 5 cycles apart and 4 after the dispatch
      tag = far_pending[link];
      if (far_gap[link] > GAP_WORDS && tag > 0 && far_sequence[tag] == far_timed && cycle >= far_last_time + 5 &&
          cycle >= frames[tag].dispatched + 4) begin
        far_pending[link] = -1;
        far_tag[link] = tag;
        far_in_frame[link] = 1'b1;
        far_index[link] = 1;
        far_time_value[link] = far_time(cycle)[15:0];
        data = time_first(far_time_value[link]);
        frames[tag].time_cycle = cycle;
        frames[tag].transmitted = 1'b1;
        far_last_time = cycle;
        far_timed++;
      end
    endfunction

    // The share draw is skipped at a share of zero, so that other runs keep their frames
    function int load_words();
      if (minimum_frames) return MIN_WORDS;
      if (maximum_percent > 0 && chance(maximum_percent)) return MAX_WORDS;
      return random_range(MIN_WORDS, MAX_WORDS);
    endfunction

    // One edge of the far end: marker rounds from the design's first marker on, the words that
    // have crossed the channel, dispatch, and a word on every link at the 2GFC word rate
    function void far_end_step();
      logic [31:0] data;
      logic [3:0] ctrl;
      if (!far_end) return;
      if (far_round_next < 0 && marker_constant_valid) far_round_next = cycle;
      if (far_trunk && far_round_next >= 0 && cycle >= far_round_next) begin
        far_round++;
        far_round_start = far_round_next;
        far_round_next += far_period > 0 ? far_period : marker_period;
        for (int link = 0; link < LINKS; link++) far_marker_owed[link] = far_up[link];
      end
      if (near_loaded && source_queue.size() < 2) source_queue.push_back(random_frame(load_words(), 0, 1'b1));
      if (far_loaded && far_queue.size() < 2) far_queue.push_back(random_frame(load_words(), 0, 1'b1));
      for (int link = 0; link < LINKS; link++)
        while (far_inbound_time[link].size() > 0 && far_inbound_time[link][0] + channel_latency[link] <= cycle) begin
          far_take(link, far_inbound_data[link][0], far_inbound_ctrl[link][0], cycle);
          void'(far_inbound_data[link].pop_front());
          void'(far_inbound_ctrl[link].pop_front());
          void'(far_inbound_time[link].pop_front());
        end
      far_merge_step();
      far_dispatch();
      for (int link = 0; link < LINKS; link++) begin
        far_phase[link] += 1000;
        if (far_phase[link] >= 2214) begin
          far_phase[link] -= 2214;
          far_word(link, data, ctrl);
          channel_push(link, data, ctrl);
        end
      end
    endfunction

    // A MARKER_PERIOD write at the far end applies from its next round, which goes out the new
    // period after its last one, or at once if that time has passed
    function void far_write_period(int period);
      far_period = period;
      if (far_trunk && far_round_start >= 0) begin
        far_round_next = far_round_start + period;
        if (far_round_next < cycle) far_round_next = cycle;
      end
    endfunction

    // CTRL.trunk_enable written at the far end, every link still enabled. When it falls every
    // link leaves its merge, the frames held there and not yet granted are discarded, and the
    // rounds stop. When it rises the trunk forms afresh from a round at once, and no marker
    // received while it was low counts.
    function void far_trunk_write(bit enable);
      if (!enable && far_trunk) begin
        for (int i = far_read_next; i < near_order.size(); i++)
          if (near_order[i] != far_read_tag && far_frame_sof.exists(near_order[i])) far_drop[near_order[i]] = 1'b1;
        for (int link = 0; link < LINKS; link++) begin
          far_member[link] = 1'b0;
          far_marker_owed[link] = 1'b0;
        end
      end
      if (enable && !far_trunk) begin
        for (int link = 0; link < LINKS; link++) begin
          far_member[link] = 1'b0;
          far_latency_valid[link] = 1'b0;
        end
        far_round_next = cycle;
      end
      far_trunk = enable;
    endfunction

    // source and sink

    // Marker rounds that every enabled link has received since the trunk was enabled
    function int markers_round();
      int round;
      round = 1000;
      for (int link = 0; link < LINKS; link++)
        if (link_enabled[link] && rx_markers[link] < round) round = rx_markers[link];
      return round;
    endfunction

    function bit any_link_possible();
      for (int link = 0; link < LINKS; link++)
        if (peer_member[link]) return 1'b1;
      return 1'b0;
    endfunction

    // A link that is certainly eligible: up and a member at both ends for a while, credit for a
    // maximum frame, and every dispatched frame sent, so its transmit buffer is empty
    function bit clearly_eligible(int link);
      if (!core_live || forming || formed_cycle < 0 || !link_enabled[link] || !peer_member[link] || leaving[link] || far_rounds_stopped)
        return 1'b0;
      if (peer_on[link] < 0 || cycle - peer_on[link] < 300 || cycle - link_down_cycle < 3000 || cycle - enable_changed < 3000) return 1'b0;
      if (cut_active[link] || cycle - cut_end[link] < 3000) return 1'b0;
      if (outbound_count() - sent_total - skipped_total != 0) return 1'b0;
      if (cycle - stall_end[link] < 3000) return 1'b0;
      return credit_count[link] < BB_CREDIT && outstanding_beats(link) <= BEAT_LIMIT;
    endfunction

    function void source_step();
      int link;
      int eligible;
      eligible = -1;
      if (core_live && source_valid && source_beat == 0 && in_sw_in_ready !== 1'b1)
        for (int other = 0; other < LINKS; other++) begin
          if (!clearly_eligible(other)) eligible_since[other] = -1;
          else if (eligible_since[other] < 0) eligible_since[other] = cycle;
          if (eligible_since[other] >= 0 && cycle - eligible_since[other] >= 24) eligible = other;
        end
      else
        for (int other = 0; other < LINKS; other++) eligible_since[other] = -1;
      if (eligible >= 0) begin
        ready_low_cycles++;
        if (ready_low_cycles == 64)
          fail($sformatf("sw_in_ready stays low for 64 cycles before frame %0d while link %0d is eligible (%0d frames and %0d beats outstanding)",
                         source_tag, eligible, credit_count[eligible], outstanding_beats(eligible)));
      end else ready_low_cycles = 0;
      if (core_live && source_valid && source_beat > 0 && in_sw_in_ready !== 1'b1) begin
        if (frames[source_tag].stalled_at < 0) frames[source_tag].stalled_at = source_beat;
        link = frames[source_tag].link;
        if (link >= 0 && tx_state[link] == S_IN_FRAME && tx_tag[link] == source_tag &&
            source_beat - tx_index[link] / 2 < 200)
          fail($sformatf("sw_in_ready low in frame %0d while link %0d's transmit buffer holds about %0d of 256 beats",
                         source_tag, link, source_beat - tx_index[link] / 2));
      end
      if (core_live && source_valid && in_sw_in_ready === 1'b1) begin
        progress_cycle = cycle;
        if (source_beat == 0) begin
          if (!any_link_possible())
            fail($sformatf("frame %0d taken on sw_in while no link can be a member at both ends", source_tag));
          frames[source_tag].state = FS_DISPATCHED;
          frames[source_tag].dispatched = cycle;
          frames[source_tag].order = outbound_count();
          if (far_end) near_order.push_back(source_tag);
          else dispatch_order.push_back(source_tag);
          pending_frames++;
          tally_in++;
        end
        source_beat++;
        if (source_beat == frame_beats(frames[source_tag].words)) begin
          source_valid = 1'b0;
          source_gap = random_range(source_gap_min, source_gap_max);
        end else if (source_tag == pause_tag && source_beat == pause_beat) begin
          source_valid = 1'b0;
          source_hold = pause_cycles;
          pause_tag = -1;
        end
      end
      if (!source_valid) begin
        if (source_hold > 0) begin
          source_hold--;
          if (source_hold == 0) source_valid = 1'b1;
        end else if (source_gap > 0) source_gap--;
        else if (source_enable && source_queue.size() > 0) begin
          source_tag = source_queue.pop_front();
          source_beat = 0;
          source_valid = 1'b1;
        end
      end
    endfunction

    function void output_frame_start(int tag);
      longint bound;
      longint offset;
      int earlier;
      frames[tag].first_out = cycle;

      // order against every frame dispatched before it
      if (!frames[tag].time_bad && !frames[tag].reorder_allowed) begin
        for (int i = order_position; i < frames[tag].order; i++) begin
          earlier = dispatch_order[i];
          if (frames[earlier].state != FS_DISPATCHED || frames[earlier].time_bad || frames[earlier].reorder_allowed) continue;
          if (frames[earlier].dropped || frames[earlier].loss_allowed) resolve(earlier, FS_LOST);
          else if (frames[earlier].discard_allowed || held_past(earlier)) begin
            resolve_discarded(earlier);
            passed_over[earlier] = tag;
          end else begin
            fail($sformatf("frame %0d (link %0d, dispatched %0d, SOF in %0d, EOF in %0d) comes out before frame %0d (link %0d, dispatched %0d, SOF in %0d, EOF in %0d)",
                           tag, frames[tag].link, frames[tag].dispatched, frames[tag].sof_received, frames[tag].eof_received,
                           earlier, frames[earlier].link, frames[earlier].dispatched, frames[earlier].sof_received, frames[earlier].eof_received));
            resolve(earlier, FS_LOST);
          end
        end
      end

      // A frame whose TIME was spoiled is ordered by its SOF stamp less its link's latency, which
      // misses its transmit time by up to TIME_MARGIN cycles, so every frame sent more than that
      // before it goes first.
      if (frames[tag].time_bad && frames[tag].sof_received >= 0 && tb_latency_valid[frames[tag].link] && frames[tag].time_cycle >= 0) begin
        for (int i = order_position; i < frames[tag].order; i++) begin
          earlier = dispatch_order[i];
          if (frames[earlier].state != FS_DISPATCHED || frames[earlier].time_bad || frames[earlier].reorder_allowed ||
              frames[earlier].dropped || frames[earlier].loss_allowed || frames[earlier].discard_allowed ||
              frames[earlier].time_cycle < 0 || frames[earlier].time_cycle + TIME_MARGIN >= frames[tag].time_cycle)
            continue;
          fail($sformatf("frame %0d with a spoiled TIME (link %0d, SOF in %0d, sent in %0d) comes out before frame %0d (link %0d, sent in %0d)",
                         tag, frames[tag].link, frames[tag].sof_received, frames[tag].time_cycle, earlier, frames[earlier].link,
                         frames[earlier].time_cycle));
        end
      end

      // Likewise no frame sent more than TIME_MARGIN cycles after it goes ahead of it
      if (!frames[tag].time_bad && frames[tag].time_cycle >= 0)
        for (int i = order_position; i < dispatch_order.size(); i++) begin
          int spoiled;
          spoiled = dispatch_order[i];
          if (spoiled == tag || frames[spoiled].state != FS_DISPATCHED || !frames[spoiled].time_bad || !frames[spoiled].sof_delivered ||
              frames[spoiled].sof_received < 0 || frames[spoiled].dropped || frames[spoiled].loss_allowed ||
              frames[spoiled].discard_allowed || frames[spoiled].truncated || !tb_latency_valid[frames[spoiled].link] ||
              frames[spoiled].time_cycle < 0)
            continue;
          if (frames[spoiled].time_cycle + TIME_MARGIN < frames[tag].time_cycle)
            fail($sformatf("frame %0d (link %0d, sent in %0d) comes out before frame %0d with a spoiled TIME (link %0d, SOF in %0d, sent in %0d)",
                           tag, frames[tag].link, frames[tag].time_cycle, spoiled, frames[spoiled].link,
                           frames[spoiled].sof_received, frames[spoiled].time_cycle));
        end
      while (order_position < dispatch_order.size() && frames[dispatch_order[order_position]].state != FS_DISPATCHED)
        order_position++;

      // hold time, once the three frames of the link that may have been granted before the
      // release have come out
      if (hold_released >= 0 && frames[tag].link >= 0 && outputs_after_hold[frames[tag].link] >= 3 && frames[tag].sof_received >= 0 &&
          cycle - frames[tag].sof_received > hold_time + 100)
        fail($sformatf("frame %0d comes out %0d cycles after its SOF, HOLD_TIME is %0d", tag,
                       cycle - frames[tag].sof_received, hold_time));
      if (hold_released >= 0 && frames[tag].link >= 0) outputs_after_hold[frames[tag].link]++;

      // release latency
      if (latency_checks && formed_cycle >= 0 && frames[tag].dispatched > formed_cycle && !forming &&
          !frames[tag].truncated && !frames[tag].time_bad && frames[tag].eof_delivered && frames[tag].link >= 0 &&
          last_ready_low < frames[tag].sof_received) begin
        offset = tb_offset(frames[tag].link);
        if (line_rate) offset += 3;

        bound = max2(max2(frames[tag].eof_received + offset + 9, frames[tag].sof_received + offset + guard_cycles + 10),
                     out_last_end + 2);
        if (strict_release && tb_latency[frames[tag].link] == largest_latency() && out_last_end + 2 < frames[tag].eof_received &&
            cycle > frames[tag].eof_received + 9)
          fail($sformatf("frame %0d on offset-0 link %0d starts on sw_out %0d cycles after its EOF", tag, frames[tag].link,
                         cycle - frames[tag].eof_received));
        if (cycle > bound)
          fail($sformatf("frame %0d from link %0d starts on sw_out at cycle %0d, bound %0d (SOF in %0d, EOF in %0d, offset %0d, last frame out %0d from link %0d with %0d beats, the one before from link %0d)",
                         tag, frames[tag].link, cycle, bound, frames[tag].sof_received, frames[tag].eof_received, offset, out_last_end,
                         out_link_last, out_last_beats, out_link_before));
        if (frames[tag].words >= 2 * READY_BEATS - 100 && frames[tag].words < 2 * READY_BEATS &&
            out_last_end + 2 <= frames[tag].eof_received + offset) begin
          worst_release = max2(worst_release, cycle - frames[tag].eof_received - offset);
          release_samples++;
        end
      end
    endfunction

    function void output_beat_check(int tag, int beat);
      int words;
      int beats;
      logic [63:0] expected;
      words = frames[tag].words + frames[tag].extra_words;
      beats = frame_beats(frames[tag].truncated ? words + 1 : words);
      if (out_frame_failed) return;
      if (beat >= beats) begin
        fail($sformatf("frame %0d on sw_out is longer than its %0d beats", tag, beats));
        out_frame_failed = 1'b1;
        return;
      end
      if (frames[tag].truncated || cut_unknown.exists(tag)) begin
        expected[63:32] = received_or_crc(frames[tag], 2 * beat);
        expected[31:0] = (in_sw_out_last && in_sw_out_half) ? 32'h0 : received_or_crc(frames[tag], 2 * beat + 1);
        if (2 * beat + (in_sw_out_last && in_sw_out_half ? 0 : 1) > words) expected = ~in_sw_out_data;
      end else begin
        expected[63:32] = received_or_crc(frames[tag], 2 * beat);
        expected[31:0] = 2 * beat + 1 < words ? received_or_crc(frames[tag], 2 * beat + 1) : 32'h0;
        if ((beat == beats - 1) != in_sw_out_last) begin
          fail($sformatf("frame %0d beat %0d of %0d: last is %b", tag, beat, beats, in_sw_out_last));
          out_frame_failed = 1'b1;
        end
        if (in_sw_out_last && in_sw_out_half != words[0]) begin
          fail($sformatf("frame %0d of %0d words: half is %b on its last beat", tag, words, in_sw_out_half));
          out_frame_failed = 1'b1;
        end
      end
      if (in_sw_out_data != expected) begin
        fail($sformatf("frame %0d beat %0d is %016h, expected %016h%s", tag, beat, in_sw_out_data, expected,
                       frames[tag].truncated ? " (truncated frame, prefix)" : ""));
        out_frame_failed = 1'b1;
      end
    endfunction

    function void output_frame_end(int tag);
      int link;

      // A frame cut by its link's disable ends early, in EOFa with sw_out_error
      if (cut_unknown.exists(tag) && !frames[tag].truncated) begin
        if (in_sw_out_error === 1'b1 && int'(in_sw_out_eof) == EOFA) mark_truncated(tag, frames[tag].link);
        else if (out_beat != frame_beats(frames[tag].words + frames[tag].extra_words))
          fail($sformatf("frame %0d, received as its link was disabled, ends after %0d of its %0d beats without EOFa and sw_out_error",
                         tag, out_beat, frame_beats(frames[tag].words + frames[tag].extra_words)));
      end
      if (truncation_open.exists(tag)) begin
        truncation_open.delete(tag);
        truncated_unsure[frames[tag].link]--;
        tally_truncated[frames[tag].link]++;
      end
      if (in_sw_out_error != output_error(frames[tag]))
        fail($sformatf("frame %0d ends with sw_out_error %b, expected %b (damaged %b, truncated %b, time %s, EOF %0d)", tag,
                       in_sw_out_error, output_error(frames[tag]), frames[tag].damaged, frames[tag].truncated,
                       frames[tag].time_bad ? "bad" : "good", frames[tag].eof));
      if (int'(in_sw_out_eof) != output_eof(frames[tag]))
        fail($sformatf("frame %0d ends with EOF code %0d, expected %0d", tag, in_sw_out_eof, output_eof(frames[tag])));
      if (frames[tag].truncated && in_sw_out_error !== 1'b1)
        fail($sformatf("truncated frame %0d comes out without sw_out_error", tag));
      frames[tag].last_out = cycle;
      frames[tag].out_beats = out_beat;
      frames[tag].out_half = in_sw_out_half === 1'b1;
      if (strict_gaps && frames[tag].idle_inside > 0 && !frames[tag].held_inside && !frames[tag].truncated && last_ready_low < frames[tag].first_out)
        fail($sformatf("frame %0d from link %0d has %0d idle cycles inside it on sw_out, with its words at line rate", tag, frames[tag].link,
                       frames[tag].idle_inside));
      resolve(tag, FS_OUTPUT);
      tally_out++;
      link = frames[tag].link;
      if (link >= 0) freed[link]++;
      out_last_end = cycle;
      out_link_before = out_link_last;
      out_link_last = link;
      out_last_beats = out_beat;
    endfunction

    function void sink_step();
      logic [10:0] flags;
      int tag;
      int earlier;
      flags = {in_sw_out_first, in_sw_out_last, in_sw_out_half, in_sw_out_sof, in_sw_out_eof, in_sw_out_error, in_sw_out_valid};
      if (core_live && previous_stalled) begin
        if (in_sw_out_valid !== 1'b1) fail("sw_out_valid falls before the beat is taken");
        else if (in_sw_out_data !== previous_data || flags !== previous_flags)
          fail($sformatf("sw_out changes while stalled: %016h %b, was %016h %b", in_sw_out_data, flags, previous_data, previous_flags));
      end
      if (core_live && $isunknown(in_sw_out_valid)) fail("sw_out_valid is unknown");
      if (core_live && forming && in_sw_out_valid === 1'b1)
        fail("sw_out_valid while the trunk forms, before every enabled link can have its offset");
      if (core_live && out_in_frame && out_tag > 0 && in_sw_out_valid !== 1'b1 && in_sw_out_ready === 1'b1)
        frames[out_tag].idle_inside++;

      if (core_live && in_sw_out_valid === 1'b1 && in_sw_out_ready === 1'b1) begin
        if (cycle >= trace_from && cycle <= trace_to)
          $display("trace %0d sw_out %016h first %b last %b half %b sof %0d eof %0d error %b", cycle, in_sw_out_data,
                   in_sw_out_first, in_sw_out_last, in_sw_out_half, in_sw_out_sof, in_sw_out_eof, in_sw_out_error);
        progress_cycle = cycle;
        activity_cycle = cycle;
        if (in_sw_out_first !== 1'b1 && in_sw_out_sof != 3'd0) fail($sformatf("sw_out_sof is %0d on a beat that is not first", in_sw_out_sof));
        if (in_sw_out_last !== 1'b1 && in_sw_out_eof != 3'd0) fail($sformatf("sw_out_eof is %0d on a beat that is not last", in_sw_out_eof));
        if (in_sw_out_last !== 1'b1 && in_sw_out_half === 1'b1) fail("sw_out_half on a beat that is not last");
        if (in_sw_out_last !== 1'b1 && in_sw_out_error !== 1'b0) fail("sw_out_error is not low on a beat that is not last");
        if (in_sw_out_half === 1'b1 && in_sw_out_data[31:0] != 32'h0) fail("bits 31:0 of a half beat are not zero");

        if (!out_in_frame) begin
          if (in_sw_out_first !== 1'b1) fail("sw_out beat outside a frame without first");
          out_in_frame = 1'b1;
          out_beat = 0;
          out_frame_failed = 1'b0;
          tag = int'(in_sw_out_data[55:32]);

          // A frame that may have been discarded comes out after a later one went ahead of it.
          // It is taken back as output, so that the counters still match the rest of the run.
          if (in_sw_out_data[63:56] == TAG_MARK && tag > 0 && tag < next_tag && frames[tag].state == FS_DISCARDED &&
              passed_over.exists(tag)) begin
            earlier = passed_over[tag];
            fail($sformatf("frame %0d (link %0d, sent at %0d, SOF in %0d) comes out after frame %0d (link %0d, sent at %0d)", tag,
                           frames[tag].link, frames[tag].time_cycle, frames[tag].sof_received, earlier, frames[earlier].link,
                           frames[earlier].time_cycle));
            passed_over.delete(tag);
            frames[tag].state = FS_DISPATCHED;
            pending_frames++;
            tally_discarded--;
            if (frames[tag].link >= 0) discarded_on[frames[tag].link]--;
          end
          if (in_sw_out_data[63:56] != TAG_MARK || tag <= 0 || tag >= next_tag) begin
            fail($sformatf("frame on sw_out that never came in (first beat %016h)", in_sw_out_data));
            out_tag = -1;
          end else if (frames[tag].state != FS_DISPATCHED) begin
            fail($sformatf("frame %0d comes out although it was %s", tag,
                           frames[tag].state == FS_OUTPUT ? "already given" :
                           frames[tag].state == FS_DISCARDED ? "taken as discarded" : "lost"));
            out_tag = -1;
          end else begin
            out_tag = tag;
            if (int'(in_sw_out_sof) != frames[tag].sof) fail($sformatf("frame %0d SOF code %0d, sent with %0d", tag, in_sw_out_sof, frames[tag].sof));
            output_frame_start(tag);
          end
        end else if (in_sw_out_first === 1'b1) fail("sw_out_first inside a frame");
        // A gap inside a frame is a fault once the top has known the frame's length for a credit
        // loop of 7 cycles. The top sees a frame done about 8 cycles after its EOF.
        else if (out_tag > 0 && cycle > out_last_beat + 1 && last_ready_low < out_last_beat && !frames[out_tag].truncated &&
                 frames[out_tag].eof_delivered && out_last_beat >= frames[out_tag].eof_received + 15)
          fail($sformatf("frame %0d leaves %0d idle cycles before its beat %0d on sw_out (EOF taken %0d cycles before its first beat)",
                         out_tag, cycle - out_last_beat - 1, out_beat, frames[out_tag].first_out - frames[out_tag].eof_received));
        out_last_beat = cycle;
        if (out_tag > 0 && out_tag == sink_hold_tag && out_beat == sink_hold_beat) sink_hold_left = 12;
        if (out_tag > 0) output_beat_check(out_tag, out_beat);
        out_beat++;
        if (in_sw_out_last === 1'b1) begin
          if (out_tag > 0) output_frame_end(out_tag);
          out_in_frame = 1'b0;
        end
      end

      previous_stalled = core_live && in_sw_out_valid === 1'b1 && in_sw_out_ready !== 1'b1;
      previous_data = in_sw_out_data;
      previous_flags = flags;
      if (in_sw_out_ready !== 1'b1) last_ready_low = cycle;
      sink_ready_next = !sink_hold && sink_hold_left == 0 && chance(sink_ready_percent);
      if (sink_hold_left > 0) sink_hold_left--;
    endfunction

    // core reset

    function void core_reset_model();
      for (int i = order_position; i < dispatch_order.size(); i++) resolve(dispatch_order[i], FS_LOST);
      for (int i = far_read_next; i < near_order.size(); i++) resolve(near_order[i], FS_LOST);
      order_position = dispatch_order.size();
      far_read_next = near_order.size();
      far_read_tag = -1;
      sof_next = outbound_count();
      sent_total = outbound_count();
      skipped_total = 0;
      ready_low_cycles = 0;
      if (source_valid && source_beat > 0) source_valid = 1'b0;
      else if (source_valid) source_beat = 0;
      source_hold = 0;
      pause_tag = -1;
      source_gap = 0;
      out_in_frame = 1'b0;
      out_tag = -1;
      previous_stalled = 1'b0;
      out_last_end = -100000;
      out_link_last = -1;
      out_link_before = -1;
      time_constant_valid = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        rx_state[link] = S_BETWEEN;
        rx_tag[link] = -1;
      end
      marker_constant_valid = 1'b0;
      link_enabled = 4'b0;
      enable_changed = cycle;
      trunk_enabled = 1'b0;
      forming = 1'b0;
      formed_cycle = -1;
      trunk_enable_cycle = -1;
      round_restart();
      gap_check = 1'b0;
      guard_cycles = 16;
      hold_time = 5880000;
      marker_period = 11760;
      bb_sc_n = 4;
      skew_tolerance = 16;
      tally_in = 0;
      tally_out = 0;
      tally_discarded = 0;
      for (int link = 0; link < LINKS; link++) begin
        tx_state[link] = S_BETWEEN;
        tx_gap[link] = 0;
        tx_late_idle[link] = -1;
        tx_had_frame[link] = 1'b0;
        tx_tag[link] = -1;
        tx_frames_up[link] = 0;
        tx_rrdy_up[link] = 0;
        sent_owed[link] = 1'b0;
        sent_beats[link] = 0;
        underrun_beats[link] = 0;
        freed_last_sent[link] = '0;
        freed_allowance[link] = 0;
        scs_owed[link] = 1'b0;
        scr_owed[link] = 1'b0;
        scr_allowed[link] = 1'b0;
        tx_last_marker[link] = -1;
        tx_marker_late[link] = 1'b0;
        tx_last_order[link] = -1;
        tx_rrdy[link] = 0;
        tx_frames_session[link] = 0;
        dropped_on[link] = 0;
        freed[link] = 0;
        lost_found[link] = 0;
        discardable[link] = 0;
        discarded_on[link] = 0;
        dropping[link] = 1'b0;
        time_spoiled[link] = 1'b0;
        rx_received[link] = 0;
        lost_ready[link] = 0;
        lost_batch_size[link] = 0;
        lost_batch_head[link] = 0;
        rx_sequence[link] = W_OLS;
        rx_sequence_cycle[link] = cycle;
        rx_run_count[link] = 0;
        rx_run_word[link] = '0;
        lrr_sent[link] = 1'b0;
        eligible_since[link] = -1;
        held_words[link].delete();
        held_capture[link] = 0;
        held_replaying[link] = 1'b0;
        link_reset_model(link);
        link_reset_seen[link] = 1'b0;
        tx_down[link] = 1'b0;
        rrdy_offset[link] = 0;
        rrdy_unknown[link] = 1'b0;
        disable_written[link] = -1;
        tb_latency_valid[link] = 1'b0;
        for (int i = 0; i < MARKER_RECORDS; i++) record_cycle[link][i] = -1;
        member_model[link] = 1'b0;
        member_sent[link] = 1'b0;
        latency_round[link] = -1;
        latency_round_previous[link] = -1;
        last_marker_sent[link] = -2;
        good_markers[link] = 0;
        last_good_marker[link] = -1;
        peer_member[link] = 1'b0;
        peer_on[link] = -1;
        peer_off[link] = -1;
        tally_rx[link] = 0;
        tally_crc[link] = 0;
        tally_truncated[link] = 0;
        truncated_unsure[link] = 0;
        tally_underrun[link] = 0;
        tally_recovered[link] = 0;
        tally_lost[link] = 0;
      end
    endfunction

    function void check_outputs_in_reset();
      if (in_sw_in_ready !== 1'b0) fail("sw_in_ready is not low while the core domain is in reset");
      if (in_sw_out_valid !== 1'b0) fail("sw_out_valid is not low while the core domain is in reset");
      for (int link = 0; link < LINKS; link++)
        if (in_tx_valid[link] !== 1'b0) fail($sformatf("link%0d_tx_valid is not low while the core domain is in reset", link));
    endfunction

    function new();
      for (int link = 0; link < LINKS; link++) begin
        ring_head[link] = 0;
        ring_count[link] = 0;
        tx_phase[link] = 700 * link;
        insert_idle[link] = 0;
        delete_idle[link] = 0;
        fault_flip[link] = 0;
        fault_flip_crc[link] = 0;
        fault_drop_rrdy[link] = 0;
        fault_drop_scr[link] = 0;
        noise_until[link] = -1;
        scs_quiet_from[link] = 0;
        scs_heard[link] = -100000;
        scs_waiting[link] = 1'b0;
        scs_wait_end[link] = -100000;
        scs_wait_length[link] = 0;
        phased_drop[link] = 1'b0;
        hit_kind[link] = -1;
        hit_word[link] = 0;
        hit_byte[link] = 0;
        hits_done[link] = 0;
        freed_drop_until[link] = -1;
        sent_drop[link] = 0;
        freed_dropped[link] = 0;
        hold_crc[link] = 0;
        move_inside[link] = 1'b0;
        latency_seen[link] = 0;
        rx_time_ok[link] = 1'b0;
        rx_frame_time_ok[link] = 1'b0;
        rx_last_sof[link] = -100000;
        rx_valid_back[link] = 0;
        tx_time_cycle[link] = -1;
        tx_sof_cycle[link] = -1;
        tx_down_cycle[link] = -100000;
        fault_drop_frame[link] = 0;
        fault_bad_marker[link] = 0;
        fault_delay_marker[link] = 0;
        fault_bad_time[link] = 0;
        fault_extend[link] = 0;
        fault_forge[link] = 0;
        forge_ahead[link] = 0;
        fault_violation[link] = 0;
        violation_ctrl[link] = 4'b0100;
        violation_word[link] = 20;
        forge_check_bits[link].delete();
        lone_time[link] = 1'b0;
        lone_turn[link] = 1'b0;
        fault_drop_eof[link] = 0;
        fault_bad_sof[link] = 0;
        bad_sof_now[link] = 1'b0;
        marker_fault_round[link] = 0;
        marker_fault_delay[link] = 0;
        join_fault[link] = 0;
        tx_round[link] = 0;
        rx_markers[link] = 0;
        leaving[link] = 1'b0;
        violation_at[link] = -1;
        slow_armed[link] = 1'b0;
        slow_active[link] = 1'b0;
        slow_next[link] = 0;
        slow_end[link] = -100000;
        cut_armed[link] = 1'b0;
        cut_active[link] = 1'b0;
        cuts_done[link] = 0;
        cut_start[link] = -100000;
        cut_end[link] = -100000;
        stall_start[link] = -100000;
        stall_end[link] = -100000;
        stop_expected[link] = 1'b0;
        ols_required[link] = 1'b0;
        rx_noise[link] = 1'b0;
        disabled_from[link] = -1;
        disable_written[link] = -1;
        silent_enable[link] = -1;
        first_nos[link] = -1;
        rx_state[link] = S_BETWEEN;
        rx_gap[link] = 0;
        rx_tag[link] = -1;
        rx_last_valid[link] = 0;
        tx_frames[link] = 0;
        tx_markers[link] = 0;
        record_next[link] = 0;
        for (int i = 0; i < MARKER_RECORDS; i++) record_cycle[link][i] = -1;
        tb_latency[link] = 0;
        tb_latency_previous[link] = 0;
        present_valid[link] = 1'b0;
        present_data[link] = OS_IDLE;
        present_ctrl[link] = CTRL_SET;
        drive_tx_ready[link] = 1'b0;
        first_lr[link] = -1;
        line_up_at[link] = -1;
        code_hit[link] = -1;
        empty_target[link] = -1;
      end
      core_reset_model();
    endfunction

    // One rising edge of core_clk
    function void step();
      bit reset_acted;
      cycle++;
      reset_acted = core_reset_edges >= 2;
      if (!in_core_rst_n && core_reset_edges < 2) core_reset_edges++;
      if (!in_core_rst_n) begin
        core_release = 0;
        if (!reset_seen) core_reset_model();
        reset_seen = 1'b1;
      end else if (core_reset_pulse && reset_acted) begin
        // A reset asserted and released between two edges acts all the same, and this edge is
        // the first after its release.
        core_release = 1;
        core_reset_model();
        reset_seen = 1'b0;
      end else begin
        reset_seen = 1'b0;
        if (core_release < 4) core_release++;
      end
      core_reset_pulse = 1'b0;

      // With scan_mode high the reset synchronizers are bypassed, so the core domain leaves
      // reset at the first edge after core_rst_n rises, two edges early.
      if (in_core_rst_n && scan_mode_drive && core_release < 3) core_release = 3;
      core_release_first = reset_acted && in_core_rst_n && core_release == 4 && !transmit_live;
      transmit_live = reset_acted && in_core_rst_n && core_release >= 4;
      core_live = reset_acted && in_core_rst_n && core_release >= 3;
      if (reset_acted && !core_live) check_outputs_in_reset();
      else if (reset_acted) begin
        if ($isunknown(in_sw_in_ready)) fail("sw_in_ready is unknown");
        for (int link = 0; link < LINKS; link++)
          if ($isunknown(in_tx_valid[link])) fail($sformatf("link%0d_tx_valid is unknown", link));
      end

      // A transmitter always has a word for the PCS, OLS from the first cycle after the core
      // domain leaves reset. That is the cycle after the second edge, sampled at the fourth.
      if (transmit_live)
        for (int link = 0; link < LINKS; link++) begin
          if (in_tx_ready[link] === 1'b1 && in_tx_valid[link] !== 1'b1)
            fail($sformatf("link%0d_tx_valid is low while the PCS is ready", link));
          if (ols_required[link] && {in_tx_valid[link], in_tx_data[link], in_tx_ctrl[link]} !== {1'b1, OS_OLS, CTRL_SET})
            fail($sformatf("stopped link %0d offers %b %08h/%b, not OLS", link, in_tx_valid[link], in_tx_data[link], in_tx_ctrl[link]));
          if (core_release_first && {in_tx_valid[link], in_tx_data[link], in_tx_ctrl[link]} !== {1'b1, OS_OLS, CTRL_SET})
            fail($sformatf("link %0d offers %b %08h/%b in the first cycle after the core domain leaves reset, not OLS", link,
                           in_tx_valid[link], in_tx_data[link], in_tx_ctrl[link]));
        end

      far_end_step();
      for (int link = 0; link < LINKS; link++) begin
        int state_before;
        if (core_live && in_tx_valid[link] === 1'b1 && in_tx_ready[link] === 1'b1) transmit_word(link, in_tx_data[link], in_tx_ctrl[link]);
        state_before = rx_state[link];
        deliver(link);

        // The delay line moves a link's latency only between frames and sets, as a PCS does
        if (channel_latency[link] != latency_seen[link] && state_before != S_BETWEEN)
          fail($sformatf("the channel moves link %0d's latency from %0d to %0d inside a frame or set", link, latency_seen[link],
                         channel_latency[link]));
        latency_seen[link] = channel_latency[link];
        if (cycle >= trace_from && cycle <= trace_to)
          $display("trace %0d link %0d tx %b %08h/%b rx %b %08h/%b latency %0d", cycle, link,
                   in_tx_valid[link] === 1'b1 && in_tx_ready[link] === 1'b1, in_tx_data[link], in_tx_ctrl[link],
                   present_valid[link], present_data[link], present_ctrl[link], channel_latency[link]);
      end
      // Formation ends when the fifth marker round is sent, if a link has joined by then
      if (forming && trunk_enable_cycle >= 0 && cycle >= trunk_enable_cycle + FORMATION_PERIODS * marker_period)
        for (int link = 0; link < LINKS; link++)
          if (forming && link_enabled[link] && member_model[link]) begin
            forming = 1'b0;
            formed_cycle = cycle;
          end

      // in loopback the offered load comes from this side alone
      if (near_loaded && !far_end && source_queue.size() < 2) source_queue.push_back(random_frame(load_words(), 0, 1'b1));
      source_step();
      sink_step();

      if (cycle - progress_cycle > STALL_LIMIT && !finished) begin
        fail($sformatf("watchdog: nothing has moved for %0d cycles", STALL_LIMIT));
        stop = 1'b1;
      end
      if (cycle > run_limit && !finished) begin
        fail($sformatf("watchdog: run longer than %0d cycles", run_limit));
        stop = 1'b1;
      end

      // A TIME word not taken within 1,300 cycles of its frame's turn takes its link down. The
      // turn can come before the PCS stalls, while the link still sends its previous frame.
      for (int link = 0; link < LINKS; link++)
        if (cycle >= stall_start[link] && cycle < stall_end[link] &&
            (cycle >= stall_start[link] + 1300 || cycle >= waiting_turn() + 1300)) link_down_cycle = cycle;

      // line rate is one word in 2.214 cycles
      for (int link = 0; link < LINKS; link++) begin
        tx_phase[link] += 1000;
        drive_tx_ready[link] = (!line_rate || tx_phase[link] >= 2214) && !(cycle >= stall_start[link] && cycle < stall_end[link]) &&
                               !(slow_active[link] && cycle + 1 < slow_next[link]);
        if (tx_phase[link] >= 2214) tx_phase[link] -= 2214;
      end
      if (source_valid) begin
        drive_sw_in_data = input_beat(frames[source_tag], source_beat);
        drive_sw_in_first = source_beat == 0;
        drive_sw_in_last = source_beat == frame_beats(frames[source_tag].words) - 1;
        drive_sw_in_half = source_beat == frame_beats(frames[source_tag].words) - 1 && frames[source_tag].words[0];
        drive_sw_in_sof = 3'(frames[source_tag].sof);
        drive_sw_in_eof = 3'(frames[source_tag].eof);

        // The codes are read on the first and last beat only, so the other beats carry other codes
        if (!drive_sw_in_first) drive_sw_in_sof = 3'(cycle * 5 + 3);
        if (!drive_sw_in_last) drive_sw_in_eof = 3'(cycle * 3 + 1);
      end else begin
        drive_sw_in_data[63:32] = random_word();
        drive_sw_in_data[31:0] = random_word();
        drive_sw_in_first = random_word() % 2 == 0;
        drive_sw_in_last = random_word() % 2 == 0;
        drive_sw_in_half = random_word() % 2 == 0;
        drive_sw_in_sof = 3'(random_word());
        drive_sw_in_eof = 3'(random_word());
      end
    endfunction

    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [3:0] strobe,
                              output logic [31:0] rdata, output bit error, output bit aborted);
      int ticket;
      apb_request_write = write;
      apb_request_address = address;
      apb_request_data = wdata;
      apb_request_strobe = strobe;
      apb_requests++;
      ticket = apb_requests;
      while (apb_responses < ticket) next_apb_edge();
      rdata = apb_response_data;
      error = apb_response_error;
      aborted = apb_response_aborted;
    endtask

    // register mirror
    function void mirror_write(logic [11:0] address, logic [31:0] value);
      case (address)
        REG_CTRL: begin
          if (value[7:4] != link_enabled) begin
            for (int link = 0; link < LINKS; link++)
              if (value[4 + link] && !link_enabled[link] && round_missed(link)) begin
                good_markers[link] = 0;
                tb_latency_valid[link] = 1'b0;
                member_model[link] = 1'b0;
                member_sent[link] = 1'b0;
              end else if (!value[4 + link] && link_enabled[link]) begin
                link_down_cycle = cycle;
                disable_written[link] = cycle;
              end
            link_enabled = value[7:4];
            enable_changed = cycle;
          end
          if (value[0] && !trunk_enabled) begin
            forming = 1'b1;
            formed_cycle = -1;
            trunk_enable_cycle = cycle;
            round_restart();
            for (int link = 0; link < LINKS; link++) begin
              good_markers[link] = 0;
              tx_round[link] = 0;
              rx_markers[link] = 0;
              tb_latency_valid[link] = 1'b0;
              member_model[link] = 1'b0;
            end
          end
          trunk_enabled = value[0];
        end
        REG_BB_SC_N: bb_sc_n = int'(value[3:0]);
        REG_GUARD: guard_cycles = int'(value[7:0]);
        REG_HOLD_TIME: hold_time = int'(value[22:0]);
        REG_MARKER_PERIOD: begin
          if (trunk_enabled && int'(value[23:0]) != marker_period) begin
            period_written = cycle;
            period_before = marker_period;
            round_origin_due = 1'b1;
          end
          marker_period = int'(value[23:0]);
        end
        REG_SKEW_TOLERANCE: skew_tolerance = int'(value[7:0]);
        default: ;
      endcase
    endfunction

    // A marker counts in the round in which it was sent, which its transmit time gives: rounds
    // start when the trunk is enabled and then every MARKER_PERIOD cycles, and a marker leaves
    // within a maximum frame or a stall of its round's start.
    function int round_of(longint sent);
      if (trunk_enable_cycle < 0 || marker_period <= 0) return 0;
      if (round_origin >= 0) return round_origin_number + int'((sent - round_origin) / marker_period);
      return int'((sent - trunk_enable_cycle) / marker_period) + 1;
    endfunction

    function void round_restart();
      period_written = -1;
      round_origin_due = 1'b0;
      round_origin = -1;
      round_last = 0;
    endfunction

    // Markers keep to MARKER_PERIOD within a maximum frame's wait. Across a write of the
    // register the spacing may follow either period. A write that lowers the period after the
    // new period has passed sends the next round at once, so any spacing between the two is
    // allowed then.
    function bit spacing_wrong(longint spacing, bit across_write);
      bit wrong;
      wrong = spacing > marker_period + 1300 || spacing < marker_period - 1300;
      if (across_write)
        wrong = wrong && (spacing > period_before + 1300 || spacing < period_before - 1300) &&
                !(marker_period < period_before && spacing >= marker_period - 1300 && spacing <= period_before + 1300);
      return wrong;
    endfunction

    // A link disabled and enabled again between two marker rounds may join on the rounds on
    // either side, which are consecutive. Within 50 cycles of a round either is allowed.
    function bit round_missed(int link);
      longint first_round;
      longint last_round;
      if (!trunk_enabled || trunk_enable_cycle < 0 || disable_written[link] < 0) return 1'b1;
      first_round = (disable_written[link] + 50 - trunk_enable_cycle) / marker_period;
      last_round = (cycle - 50 - trunk_enable_cycle) / marker_period;
      return last_round > first_round;
    endfunction

    task reg_write(logic [11:0] address, logic [31:0] value);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      logic [3:0] disabled;
      disabled = address == REG_CTRL ? link_enabled & ~value[7:4] : 4'b0000;
      mirror_write(address, value);
      apb_access(1'b1, address, value, 4'hF, rdata, error, aborted);

      // The distributor may still give a link frames until the disable reaches the core domain,
      // some cycles into the access, and the link then drops them in their turn.
      if (disabled != 4'b0000) link_down_cycle = cycle;
      if (error) fail($sformatf("write of %08h to %03h completes with apb_pslverr", value, address));
    endtask

    task reg_read(logic [11:0] address, output logic [31:0] value);
      bit error;
      bit aborted;
      apb_access(1'b0, address, '0, 4'h0, value, error, aborted);
      if (error) fail($sformatf("read of %03h completes with apb_pslverr", address));
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] expected, string name);
      logic [31:0] value;
      reg_read(address, value);
      if (value !== expected) fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, value, expected));
    endtask

    // test steps

    // The two-state simulator lets a wait on an event of this class return at once when the
    // event fired earlier while no process waited on it. Every wait for an edge therefore also
    // needs the edge's count to move, so that both simulators resume at the same edge.
    task next_core_edge();
      longint start;
      start = cycle;
      do @(core_edge); while (cycle == start);
    endtask

    task next_apb_edge();
      longint start;
      start = apb_cycle;
      do @(apb_edge); while (apb_cycle == start);
    endtask

    task wait_cycles(int count);
      repeat (count) next_core_edge();
    endtask

    task set_links(bit rate_limited, int latency0, int latency1, int latency2, int latency3);
      line_rate = rate_limited;
      channel_latency[0] = latency0;
      channel_latency[1] = latency1;
      channel_latency[2] = latency2;
      channel_latency[3] = latency3;
      for (int link = 0; link < LINKS; link++) latency_seen[link] = channel_latency[link];
    endtask

    function void set_resets(logic core, logic apb);
      core_reset_drive = core;
      apb_reset_drive = apb;
      -> reset_change;
    endfunction

    task power_on();
      set_resets(1'b0, 1'b0);
      repeat (4) next_apb_edge();
      #(apb_period_ns * 0.3);
      set_resets(core_reset_drive, 1'b1);
      next_core_edge();
      #(core_period_ns * 0.4);
      set_resets(1'b1, apb_reset_drive);
      wait_cycles(4);
      repeat (4) next_apb_edge();
    endtask

    task read_status(output logic [31:0] value);
      reg_read(REG_STATUS, value);
    endtask

    task wait_status(logic [31:0] expected, logic [31:0] mask, int limit, string what);
      logic [31:0] value;
      longint start;
      start = cycle;
      forever begin
        read_status(value);
        if ((value & mask) == expected) break;
        if (cycle - start > limit) begin
          fail($sformatf("%s: STATUS reads %08h after %0d cycles, waiting for %08h under mask %08h", what, value, cycle - start,
                         expected, mask));
          break;
        end
        wait_cycles(40);
      end
    endtask

    function logic [31:0] status_formed(logic [3:0] mask);
      return {15'b0, 1'b1, 4'b0, mask, mask, mask};
    endfunction

    task form_trunk(logic [3:0] mask, bit at_once);
      longint start;
      start = cycle;
      if (at_once) reg_write(REG_CTRL, {24'b0, mask, 4'b0001});
      else begin
        reg_write(REG_CTRL, {24'b0, mask, 4'b0000});
        wait_status({28'b0, mask}, 32'h0000_000F, 4000, "links coming up");
        reg_write(REG_CTRL, {24'b0, mask, 4'b0001});
      end
      wait_status(status_formed(mask), 32'h0001_0FFF, 4 * marker_period + 6000, "trunk formation");
      note($sformatf("trunk formed on links %b in %0d cycles", mask, cycle - start));
    endtask

    // Reads LATENCY and OFFSET right after a marker round and checks them against the markers seen
    task check_latencies(string when);
      logic [31:0] latency [LINKS];
      logic [31:0] offset [LINKS];
      longint start;
      longint largest;
      bit fresh;
      // Read after a whole round has arrived: every enabled link has sent its marker of the
      // round and received it since this check began, so all the latencies come from one round.
      start = cycle;
      forever begin
        longint first_sent;
        longint last_sent;
        fresh = 1'b1;
        first_sent = cycle;
        last_sent = 0;
        for (int link = 0; link < LINKS; link++)
          if (link_enabled[link]) begin
            longint sent;
            sent = far_end ? far_last_marker[link] : tx_last_marker[link];
            if (last_good_marker[link] <= start || last_marker_sent[link] != sent) fresh = 1'b0;
            if (sent < first_sent) first_sent = sent;
            if (sent > last_sent) last_sent = sent;
          end
        if (last_sent - first_sent > marker_period / 2) fresh = 1'b0;
        if (fresh || cycle - start > 3 * marker_period + 4000) break;
        wait_cycles(20);
      end
      wait_cycles(60);
      for (int link = 0; link < LINKS; link++) reg_read(REG_LATENCY + 12'(4 * link), latency[link]);
      for (int link = 0; link < LINKS; link++) reg_read(REG_OFFSET + 12'(4 * link), offset[link]);

      // back to our own time base, where loopback latencies are small and positive
      for (int link = 0; link < LINKS; link++) begin
        if (latency[link][31:24] != 8'h0) fail($sformatf("LATENCY[%0d] has bits above 23 set: %08h", link, latency[link]));
        if (link_enabled[link]) latency[link] = {8'h0, latency[link][23:0] + time_phase};
      end
      largest = 0;
      for (int link = 0; link < LINKS; link++)
        if (link_enabled[link]) largest = max2(largest, longint'(latency[link]));
      for (int link = 0; link < LINKS; link++) begin
        if (!link_enabled[link]) continue;
        if (!tb_latency_valid[link]) fail($sformatf("%s: link %0d has had no good marker", when, link));
        else if (longint'(latency[link]) != tb_latency[link])
          fail($sformatf("%s: LATENCY[%0d] reads %0d, the last marker took %0d cycles", when, link, latency[link], tb_latency[link]));
        if (offset[link][31] !== 1'b1) fail($sformatf("%s: OFFSET[%0d] is not valid (%08h)", when, link, offset[link]));
        if (offset[link][30:12] != '0) fail($sformatf("%s: OFFSET[%0d] has unused bits set (%08h)", when, link, offset[link]));
        if (longint'(offset[link][11:0]) != largest - longint'(latency[link]))
          fail($sformatf("%s: OFFSET[%0d] reads %0d, the largest latency %0d less its own %0d is %0d", when, link,
                         offset[link][11:0], largest, latency[link], largest - longint'(latency[link])));
      end
      note($sformatf("%s: latencies %0d %0d %0d %0d, offsets %0d %0d %0d %0d", when, latency[0], latency[1], latency[2],
                     latency[3], offset[0][11:0], offset[1][11:0], offset[2][11:0], offset[3][11:0]));
    endtask

    function int required_pending();
      int count;
      count = 0;
      for (int i = order_position; i < dispatch_order.size(); i++)
        if (frames[dispatch_order[i]].state == FS_DISPATCHED && !may_vanish(dispatch_order[i])) count++;
      return count;
    endfunction

    // Every enabled link has had back in FREED all the beats that it sent, or more where a
    // lengthened frame wrote beats of its own
    function bit counts_settled();
      for (int link = 0; link < LINKS; link++)
        if (link_enabled[link] && outstanding_beats(link) > 0) return 1'b0;
      return 1'b1;
    endfunction

    // Waits until every frame is out or accounted for, and the links are quiet
    task drain(int limit);
      longint start;
      start = cycle;
      while (cycle - start < limit) begin
        wait_cycles(100);
        if (source_queue.size() == 0 && !source_valid && !out_in_frame && required_pending() == 0 &&
            cycle - activity_cycle > 500 && cycle - rrdy_delivered_cycle > 500 && counts_settled()) break;
        if (source_queue.size() == 0 && !source_valid && !out_in_frame && required_pending() == 0 &&
            cycle - max2(progress_cycle, rrdy_delivered_cycle) > 3000) break;
      end
      for (int i = order_position; i < dispatch_order.size(); i++) begin
        int tag;
        tag = dispatch_order[i];
        if (frames[tag].state != FS_DISPATCHED) continue;
        if (frames[tag].dropped || frames[tag].loss_allowed) resolve(tag, FS_LOST);
        else if (frames[tag].discard_allowed || held_past(tag)) resolve_discarded(tag);
        else begin
          fail($sformatf("frame %0d (%0d words, link %0d, %s) never came out", tag, frames[tag].words, frames[tag].link,
                         frames[tag].eof_delivered ? "received whole" : frames[tag].transmitted ? "sent" : "not sent"));
          resolve(tag, FS_LOST);
        end
      end
      while (order_position < dispatch_order.size() && frames[dispatch_order[order_position]].state != FS_DISPATCHED)
        order_position++;
    endtask

    // Compares the counters with the bench's tallies, then clears them
    task check_counters(string when);
      logic [31:0] value;
      longint start;

      // every beat sent comes back in FREED once the frames are out, at the latest with the
      // repeat after 1,024 cycles
      start = cycle;
      while (!counts_settled() && cycle - start < COUNT_REPEAT + 600) wait_cycles(20);
      for (int link = 0; link < LINKS; link++)
        if (link_enabled[link] && outstanding_beats(link) > 0)
          fail($sformatf("%s: link %0d has sent %0d beats since it came up, and the last FREED received shows %0d", when, link,
                         sent_beats[link] & 16'hFFFF, freed_seen[link]));
      reg_expect(REG_FRAMES_IN, 32'(tally_in), {when, ": FRAMES_IN"});
      reg_expect(REG_FRAMES_OUT, 32'(tally_out), {when, ": FRAMES_OUT"});
      reg_expect(REG_DISCARDED, 32'(tally_discarded), {when, ": DISCARDED"});
      for (int link = 0; link < LINKS; link++) begin
        reg_expect(REG_FRAMES_RX + 12'(4 * link), 32'(tally_rx[link]), $sformatf("%s: FRAMES_RX[%0d]", when, link));
        reg_expect(REG_CRC_ERRORS + 12'(4 * link), 32'(tally_crc[link]), $sformatf("%s: CRC_ERRORS[%0d]", when, link));
        reg_expect(REG_TRUNCATED + 12'(4 * link), 32'(tally_truncated[link]), $sformatf("%s: TRUNCATED[%0d]", when, link));
        reg_expect(REG_UNDERRUNS + 12'(4 * link), 32'(tally_underrun[link]), $sformatf("%s: UNDERRUNS[%0d]", when, link));
        // RECOVERED counts the lost frames that the receiver returned R_RDYs for. The register
        // table calls it credits recovered, so R_RDYs recovered by BB_SCr are accepted as well.
        reg_read(REG_RECOVERED + 12'(4 * link), value);
        if (value != 32'(tally_lost[link]) && value != 32'(tally_lost[link] + tally_recovered[link]))
          fail($sformatf("%s: RECOVERED[%0d] reads %0d, expected %0d lost frames (or %0d with %0d R_RDYs recovered by BB_SCr)", when,
                         link, value, tally_lost[link], tally_lost[link] + tally_recovered[link], tally_recovered[link]));
      end

      // R_RDY for every frame freed or found lost
      for (int link = 0; link < LINKS; link++)
        if (!rrdy_unknown[link] && tx_rrdy[link] + rrdy_offset[link] != freed[link] + lost_found[link] + discarded_on[link])
          fail($sformatf("%s: link %0d sent %0d R_RDYs since it was last down with nothing held, for %0d frames output, %0d discarded and %0d found lost",
                         when, link, tx_rrdy[link] + rrdy_offset[link], freed[link], discarded_on[link], lost_found[link]));

      // clear by writing
      reg_write(REG_FRAMES_IN, 32'hFFFF_FFFF);
      reg_write(REG_FRAMES_OUT, 32'h0);
      reg_write(REG_DISCARDED, 32'h1);
      for (int link = 0; link < LINKS; link++) begin
        reg_write(REG_FRAMES_RX + 12'(4 * link), 32'h0);
        reg_write(REG_CRC_ERRORS + 12'(4 * link), 32'h0);
        reg_write(REG_TRUNCATED + 12'(4 * link), 32'h0);
        reg_write(REG_UNDERRUNS + 12'(4 * link), 32'h0);
        reg_write(REG_RECOVERED + 12'(4 * link), 32'h0);
        tally_rx[link] = 0;
        tally_crc[link] = 0;
        tally_truncated[link] = 0;
        truncated_unsure[link] = 0;
        tally_underrun[link] = 0;
        tally_recovered[link] = 0;
        tally_lost[link] = 0;
      end
      tally_in = 0;
      tally_out = 0;
      tally_discarded = 0;
      reg_expect(REG_FRAMES_IN, 32'h0, {when, ": FRAMES_IN after clearing"});
      reg_expect(REG_FRAMES_RX + 12'h4, 32'h0, {when, ": FRAMES_RX[1] after clearing"});
      reg_expect(REG_RECOVERED, 32'h0, {when, ": RECOVERED[0] after clearing"});
    endtask

    // Reset values, unmapped and read-only addresses, strobes and unused bits
    task check_register_map();
      logic [11:0] registers [$];
      logic [11:0] unmapped [$];
      logic [31:0] value;
      logic [31:0] expected;
      bit error;
      bit aborted;
      registers = '{REG_ID, REG_CTRL, REG_STATUS, REG_BB_SC_N, REG_GUARD, REG_HOLD_TIME, REG_MARKER_PERIOD,
                    REG_SKEW_TOLERANCE, REG_SKEW_MAX, REG_FRAMES_IN, REG_FRAMES_OUT, REG_DISCARDED};
      for (int link = 0; link < LINKS; link++) begin
        registers.push_back(REG_LATENCY + 12'(4 * link));
        registers.push_back(REG_OFFSET + 12'(4 * link));
        registers.push_back(REG_FRAMES_RX + 12'(4 * link));
        registers.push_back(REG_CRC_ERRORS + 12'(4 * link));
        registers.push_back(REG_TRUNCATED + 12'(4 * link));
        registers.push_back(REG_UNDERRUNS + 12'(4 * link));
        registers.push_back(REG_RECOVERED + 12'(4 * link));
      end
      foreach (registers[i]) reg_expect(registers[i], reset_value(registers[i]), "reset value");

      unmapped = '{12'h024, 12'h03C, 12'h060, 12'h0FC, 12'h15C, 12'h200, 12'h7F0, 12'hFFC, 12'h002};
      foreach (unmapped[i]) begin
        apb_access(1'b0, unmapped[i], '0, 4'h0, value, error, aborted);
        if (!error || value != 32'h0) fail($sformatf("read of unmapped %03h: apb_pslverr %b, data %08h", unmapped[i], error, value));
        apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, value, error, aborted);
        if (!error) fail($sformatf("write to unmapped %03h completes without apb_pslverr", unmapped[i]));
      end
      foreach (registers[i]) begin
        if (!register_read_only(registers[i])) continue;
        apb_access(1'b1, registers[i], 32'hFFFF_FFFF, 4'hF, value, error, aborted);
        if (!error) fail($sformatf("write to read-only %03h completes without apb_pslverr", registers[i]));
      end
      foreach (registers[i]) if (register_read_only(registers[i])) reg_expect(registers[i], reset_value(registers[i]), "read-only after a write");

      // every writable bit and no other
      registers = '{REG_BB_SC_N, REG_GUARD, REG_HOLD_TIME, REG_MARKER_PERIOD, REG_SKEW_TOLERANCE, REG_SKEW_MAX};
      foreach (registers[i]) begin
        reg_write(registers[i], 32'hFFFF_FFFF);
        reg_expect(registers[i], writable_mask(registers[i]), "all ones written");
        reg_write(registers[i], 32'h0);
        reg_expect(registers[i], 32'h0, "zero written");
      end
      reg_write(REG_CTRL, 32'hFFFF_FFF0);
      reg_expect(REG_CTRL, 32'h0000_00F0, "CTRL with link enables written");
      reg_write(REG_CTRL, 32'h0);

      // byte strobes
      reg_write(REG_MARKER_PERIOD, 32'h0012_3456);
      apb_access(1'b1, REG_MARKER_PERIOD, 32'h00AB_CDEF, 4'b0000, value, error, aborted);
      reg_expect(REG_MARKER_PERIOD, 32'h0012_3456, "write with no strobe");
      apb_access(1'b1, REG_MARKER_PERIOD, 32'h00AB_CDEF, 4'b0010, value, error, aborted);
      reg_expect(REG_MARKER_PERIOD, 32'h0012_CD56, "write of byte 1");
      apb_access(1'b1, REG_MARKER_PERIOD, 32'h00AB_CDEF, 4'b0101, value, error, aborted);
      reg_expect(REG_MARKER_PERIOD, 32'h00AB_CDEF, "write of bytes 0 and 2");
      apb_access(1'b1, REG_HOLD_TIME, 32'h5566_7788, 4'b1000, value, error, aborted);
      reg_expect(REG_HOLD_TIME, 32'h0000_0000, "write of byte 3 alone");
      apb_access(1'b1, REG_SKEW_MAX, 32'h0000_0A00, 4'b0010, value, error, aborted);
      reg_expect(REG_SKEW_MAX, 32'h0000_0A00, "write of byte 1 of SKEW_MAX");

      // back to the reset values
      registers = '{REG_BB_SC_N, REG_GUARD, REG_HOLD_TIME, REG_MARKER_PERIOD, REG_SKEW_TOLERANCE, REG_SKEW_MAX};
      foreach (registers[i]) reg_write(registers[i], reset_value(registers[i]));
      foreach (registers[i]) reg_expect(registers[i], reset_value(registers[i]), "restored");
    endtask

    // With BB_SC_N at 0 and no faults, every frame received since its link came up has had
    // its R_RDY once the output is drained, whether it was output or discarded
    task check_ready_returned(string when);
      wait_cycles(200);
      for (int link = 0; link < LINKS; link++)
        if (tx_rrdy_up[link] != rx_count[link])
          fail($sformatf("%s: link %0d sent %0d R_RDYs for %0d frames received since it came up", when, link, tx_rrdy_up[link],
                         rx_count[link]));
    endtask

    task configure(int period, int bb_sc);
      reg_write(REG_MARKER_PERIOD, period);
      reg_write(REG_BB_SC_N, bb_sc);
    endtask

    // share of line-rate word slots
    function real link_rate(int frames_sent, int words_per_frame, longint cycles);
      return 100.0 * frames_sent * words_per_frame * LINE_WORD_CYCLES / cycles;
    endfunction

    task finish_run();
      finished = 1'b1;
      $display("[%s] %0d frames dispatched, %0d cycles, %0d errors", test_name, dispatch_order.size(), cycle, error_count);
      if (error_count > 0) $display("BENCH FAIL");
      else $display("BENCH PASS");
      $finish;
    endtask

    // runs

    task run_mixed();
      int first_link;
      set_links(1'b1, 9, 44, 87, 23);
      other_form_percent = 30;
      power_on();
      check_register_map();
      configure(2500, 4);
      form_trunk(4'hF, 1'b1);
      check_latencies("formed");

      // round robin over idle links
      source_gap_min = 200;
      source_gap_max = 200;
      queue_frames(8, 20, 40, 0);
      drain(20000);
      first_link = frames[dispatch_order[0]].link;
      for (int i = 0; i < 8; i++)
        if (frames[dispatch_order[i]].link != (first_link + i) % LINKS)
          fail($sformatf("spaced frame %0d went to link %0d, expected round robin from link %0d", i, frames[dispatch_order[i]].link, first_link));

      // mixed traffic
      source_gap_min = 0;
      source_gap_max = 30;
      sink_ready_percent = 85;
      queue_frames(130, MIN_WORDS, MAX_WORDS, 0);
      drain(300000);
      sink_ready_percent = 100;
      check_counters("mixed traffic");
      check_latencies("after traffic");

      // minimum frames across the wrap of the 16-bit time set
      begin
        logic [15:0] now;
        longint wait_for;
        now = cycle[15:0] + time_constant;
        wait_for = (16'hFFF0 - now) & 16'hFFFF;
        if (wait_for < 20000) begin
          wait_cycles(int'(wait_for));
          note("minimum frames across the wrap of the time set");
          source_gap_min = 1;
          source_gap_max = 1;
          for (int i = 0; i < 8; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
          drain(20000);
          check_counters("time set wrap");
        end else note($sformatf("the time set wraps %0d cycles from here, too far for this run", wait_for));
      end
    endtask

    task run_rates();
      longint window_start;
      longint window_end;
      int sent_start [LINKS];
      int count;
      int first;
      set_links(1'b1, 47, 50, 53, 56);
      power_on();
      configure(2000, 4);
      form_trunk(4'hF, 1'b0);

      // single minimum frames, then single 8-beat frames, with the output free
      strict_release = 1'b1;
      source_gap_min = 350;
      source_gap_max = 350;
      for (int i = 0; i < 8; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
      for (int i = 0; i < 4; i++) source_queue.push_back(random_frame(16, 0, 1'b0));
      drain(40000);
      strict_release = 1'b0;

      // minimum frames on all four links
      source_gap_min = 0;
      source_gap_max = 0;
      first = dispatch_order.size();
      for (int i = 0; i < 400; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b1));
      while (!(dispatch_order.size() >= first + 100)) next_core_edge();
      window_start = cycle;
      for (int link = 0; link < LINKS; link++) sent_start[link] = tx_frames[link];
      gap_check = 1'b1;
      while (!(dispatch_order.size() >= first + 360)) next_core_edge();
      gap_check = 1'b0;
      window_end = cycle;
      for (int link = 0; link < LINKS; link++) begin
        real rate;
        count = tx_frames[link] - sent_start[link];
        rate = link_rate(count, link_frame_words(MIN_WORDS) + GAP_WORDS, window_end - window_start);
        $display("RATE minimum frames, link %0d: %0d frames in %0d cycles, %0.1f%% of line rate (17 words a frame)",
                 link, count, window_end - window_start, rate);
        if (rate < 90.0) fail($sformatf("link %0d carries minimum frames at %0.1f%% of line rate", link, rate));
      end
      drain(100000);
      check_counters("minimum frames");

      // maximum frames in both directions of every link
      first = dispatch_order.size();
      for (int i = 0; i < 32; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      while (!(dispatch_order.size() >= first + 8)) next_core_edge();
      window_start = cycle;
      for (int link = 0; link < LINKS; link++) sent_start[link] = tx_frames[link];
      while (!(dispatch_order.size() >= first + 28)) next_core_edge();
      window_end = cycle;
      for (int link = 0; link < LINKS; link++) begin
        real rate;
        count = tx_frames[link] - sent_start[link];
        rate = link_rate(count, link_frame_words(MAX_WORDS) + GAP_WORDS, window_end - window_start);
        $display("RATE maximum frames, link %0d: %0d frames in %0d cycles, %0.1f%% of line rate (%0.1f%% expected at %0d cycles of latency)",
                 link, count, window_end - window_start, rate, one_way_share(channel_latency[link]), channel_latency[link]);
        if (rate < one_way_share(channel_latency[link]) - 10.0)
          fail($sformatf("link %0d carries maximum frames at %0.1f%% of line rate, below %0.1f%%", link, rate,
                         one_way_share(channel_latency[link]) - 10.0));
      end
      drain(100000);
      check_counters("maximum frames");
    endtask

    task run_backpressure();
      longint release_cycle;
      longint largest_gap;
      int first_order;
      set_links(1'b0, 3, 17, 29, 61);
      power_on();
      configure(2500, 4);
      form_trunk(4'b0010, 1'b0);

      // frames queued on one partition behind an output hold-off
      sink_hold = 1'b1;
      source_gap_min = 0;
      source_gap_max = 3;
      first_order = dispatch_order.size();
      queue_frames(12, MIN_WORDS, 30, 0);
      while (!(dispatch_order.size() >= first_order + 12)) next_core_edge();
      wait_cycles(600);
      for (int i = first_order; i < first_order + 12; i++)
        if (!frames[dispatch_order[i]].eof_delivered) fail($sformatf("frame %0d did not reach link 1's receiver during the hold-off", dispatch_order[i]));
      release_cycle = cycle;
      sink_hold = 1'b0;
      drain(20000);
      // one idle cycle at most between them
      largest_gap = 0;
      for (int i = first_order + 1; i < first_order + 12; i++) begin
        longint gap;
        gap = frames[dispatch_order[i]].first_out - frames[dispatch_order[i - 1]].last_out - 1;
        largest_gap = max2(largest_gap, gap);
        if (gap > 1)
          fail($sformatf("frame %0d, queued on one partition, starts %0d idle cycles after frame %0d of %0d beats", dispatch_order[i],
                         gap, dispatch_order[i - 1], frame_beats(frames[dispatch_order[i - 1]].words)));
      end
      note($sformatf("12 frames from link 1 after the hold-off: largest gap %0d idle cycles", largest_gap));

      // the other links join
      form_trunk(4'hF, 1'b1);
      check_latencies("joined");

      // three frames on alternating links, sw_out_ready low for 12 cycles inside the second
      begin
        int refill [3];
        for (int i = 0; i < 3; i++) begin
          refill[i] = random_frame(16, 0, 1'b0);
          source_queue.push_back(refill[i]);
        end
        sink_hold_tag = refill[1];
        sink_hold_beat = 4;
        source_gap_min = 0;
        source_gap_max = 0;
        drain(20000);
        sink_hold_tag = -1;
        if (frames[refill[0]].link == frames[refill[1]].link || frames[refill[1]].link == frames[refill[2]].link)
          fail("the three refill frames did not go to alternating links");
        if (frames[refill[2]].eof_received + 40 < frames[refill[1]].last_out &&
            frames[refill[2]].first_out - frames[refill[1]].last_out > 2)
          fail($sformatf("after the 12-cycle hold the third frame follows the second after %0d idle cycles",
                         frames[refill[2]].first_out - frames[refill[1]].last_out - 1));
      end

      // random backpressure
      sink_ready_percent = 50;
      source_gap_max = 20;
      first_order = dispatch_order.size();
      queue_frames(60, MIN_WORDS, MAX_WORDS, 0);
      while (!(dispatch_order.size() >= first_order + 40)) next_core_edge();
      sink_hold = 1'b1;
      wait_cycles(1500);
      sink_hold = 1'b0;
      queue_frames(60, MIN_WORDS, 60, 0);
      drain(300000);
      sink_ready_percent = 100;
      check_counters("backpressure");
      transmit_buffer();
    endtask

    task run_errors();
      set_links(1'b1, 15, 33, 8, 70);
      other_form_percent = 50;
      power_on();
      configure(2500, 4);

      form_trunk(4'hF, 1'b0);
      source_gap_min = 0;
      source_gap_max = 40;
      fault_flip[0] = 2;
      fault_flip[1] = 1;
      fault_flip_crc[2] = 1;
      fault_flip[3] = 2;
      fault_bad_time[0] = 2;
      fault_bad_time[1] = 2;
      fault_bad_time[2] = 4;
      fault_bad_time[3] = 2;
      queue_frames(60, MIN_WORDS, MAX_WORDS, 8);
      for (int i = 0; i < 4; i++) source_queue.push_back(new_frame(MAX_WORDS, 1, 1, P_RANDOM));
      fault_extend[2] = 1;
      fault_extend[0] = 1;
      fault_violation[3] = 1;
      fault_violation[1] = 1;

      // a K flag on the last byte of a content word alone
      fault_violation[2] = 1;
      violation_ctrl[2] = 4'b0001;
      fault_drop_eof[0] = 1;
      slow_armed[3] = 1'b1;
      for (int link = 0; link < LINKS; link++) fault_bad_time[link] += 2;
      queue_frames(40, MIN_WORDS, 200, 8);

      // two frames one word short of the maximum get one word more, reaching the length limit exactly
      fault_stretch = 2;
      for (int i = 0; i < 4; i++) source_queue.push_back(new_frame(MAX_WORDS - 1, 2, 0, P_ORDERED_SETS));
      queue_frames(20, MIN_WORDS, 100, 0);
      drain(300000);
      for (int link = 0; link < LINKS; link++)
        if (fault_flip[link] + fault_flip_crc[link] + fault_bad_time[link] + fault_extend[link] + fault_violation[link] +
            fault_drop_eof[link] > 0 ||
            slow_armed[link])
          fail($sformatf("link %0d: not every planned fault was applied", link));
      if (fault_stretch > 0) fail("the frames at the length limit were not all lengthened");
      check_counters("errors");
      check_latencies("after errors");
      time_set();
      underrun_case();
    endtask

    // The switch core breaks its no-gap rule: the beats of a frame stop on sw_in for 400 cycles
    // after its first 20. Its link runs out of beats, ends the frame with EOFa, counts an
    // underrun and skips the rest. Four such frames, one on each link in dispatch order.
    task underrun_case();
      int tag;
      quiet_links();
      set_links(1'b1, 20, 30, 40, 50);
      power_on();
      configure(2000, 4);
      form_trunk(4'hF, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;
      for (int i = 0; i < LINKS; i++) begin
        tag = random_frame(300, 0, 1'b0);
        pause_tag = tag;
        pause_beat = 20;
        underrun_after[tag] = 2 * pause_beat;
        pause_cycles = 400;
        source_queue.push_back(tag);
        while (!(pause_tag < 0 && source_hold == 0)) next_core_edge();
        drain(20000);
      end
      for (int link = 0; link < LINKS; link++)
        if (tally_underrun[link] != 1)
          fail($sformatf("link %0d ran out of beats %0d times, expected once", link, tally_underrun[link]));
      check_counters("underruns");
    endtask

    task run_linkdrop();
      int first;
      set_links(1'b1, 12, 30, 48, 66);
      power_on();
      configure(2500, 4);
      form_trunk(4'hF, 1'b0);
      source_gap_min = 0;
      source_gap_max = 20;
      queue_frames(30, MIN_WORDS, MAX_WORDS, 0);
      while (!(dispatch_order.size() >= 20)) next_core_edge();

      // link 1 goes quiet in the middle of a frame
      cut_armed[1] = 1'b1;
      cut_replace[1] = 1'b0;
      cut_length[1] = 420;
      cut_at_word[1] = 40;
      first = dispatch_order.size();
      queue_frames(20, 150, MAX_WORDS, 0);
      while (!(cuts_done[1] > 0)) next_core_edge();
      for (int i = first; i < dispatch_order.size(); i++) frames[dispatch_order[i]].loss_allowed = 1'b1;
      while (!(!cut_active[1])) next_core_edge();
      for (int i = first; i < dispatch_order.size(); i++) frames[dispatch_order[i]].loss_allowed = 1'b1;
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 4 * marker_period + 4000, "link 1 back after the cut");

      // link 2 sees NOS in place of the rest of a frame
      queue_frames(20, MIN_WORDS, MAX_WORDS, 0);
      cut_armed[2] = 1'b1;
      cut_replace[2] = 1'b1;
      cut_length[2] = 60;
      cut_at_word[2] = 40;
      first = dispatch_order.size();
      queue_frames(20, 150, MAX_WORDS, 0);
      while (!(cuts_done[2] > 0)) next_core_edge();
      for (int i = first; i < dispatch_order.size(); i++) frames[dispatch_order[i]].loss_allowed = 1'b1;
      while (!(!cut_active[2])) next_core_edge();
      for (int i = first; i < dispatch_order.size(); i++) frames[dispatch_order[i]].loss_allowed = 1'b1;
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 4 * marker_period + 4000, "link 2 back after NOS");
      queue_frames(30, MIN_WORDS, 300, 0);
      drain(300000);
      if (tally_truncated[1] == 0 || tally_truncated[2] == 0) fail("a cut link did not truncate a frame");
      check_counters("link drop");

      // Each PCS in turn stalls, link 3 first, so every link drops frames in its turn
      pcs_stall_case(3);
      for (int link = 0; link < 3; link++) pcs_stall_case(link);
      down_behind_stall();
    endtask

    // Link 0 goes down and comes up again while link 1's stalled PCS holds the turn. The frames
    // that link 0 held when it went down keep it down until each is dropped in its turn.
    task down_behind_stall();
      int first;
      source_gap_min = 0;
      source_gap_max = 10;
      first = dispatch_order.size();
      queue_frames(120, MIN_WORDS, 60, 0);
      while (!(tx_state[1] == S_BETWEEN && tx_gap[1] == 1)) next_core_edge();
      stall_start[1] = cycle;
      stall_end[1] = cycle + 1600;
      note("link 1's PCS stops taking words for 1600 cycles");
      wait_cycles(200);
      cut_active[0] = 1'b1;
      cut_replace[0] = 1'b0;
      cut_start[0] = cycle;
      cut_end[0] = cycle + 300;
      note("link 0 cut for 300 cycles");
      while (!(!cut_active[0])) next_core_edge();
      for (int i = first; i < dispatch_order.size(); i++) frames[dispatch_order[i]].loss_allowed = 1'b1;
      wait_cycles(1400);
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 6 * marker_period + 6000, "links 0 and 1 back after the cut and the stall");
      queue_frames(30, MIN_WORDS, 300, 0);
      drain(300000);
      check_counters("link down behind a stalled turn");
    endtask

    // The PCS of one link takes nothing for 1,600 cycles, from just after an EOF, while frames
    // keep coming. The link's frame whose turn comes must take its link down after 1,300 cycles
    // and be dropped in turn, so the frames of the other links go on.
    task pcs_stall_case(int link);
      int first;
      int others_before;
      int others_sent;
      int dropped;
      source_gap_min = 0;
      source_gap_max = 10;
      queue_frames(120, MIN_WORDS, 60, 0);
      first = dispatch_order.size();
      while (!(tx_state[link] == S_BETWEEN && tx_gap[link] == 1)) next_core_edge();
      others_before = 0;
      for (int other = 0; other < LINKS; other++) if (other != link) others_before += tx_frames[other];
      stall_start[link] = cycle;
      stall_end[link] = cycle + 1600;
      note($sformatf("link %0d's PCS stops taking words for 1600 cycles", link));
      wait_cycles(1600);
      dropped = 0;
      for (int i = first; i < dispatch_order.size(); i++) if (frames[dispatch_order[i]].skipped) dropped++;
      if (dropped == 0) fail($sformatf("no frame of the stalled link %0d was dropped in its turn", link));
      others_sent = 0;
      for (int other = 0; other < LINKS; other++) if (other != link) others_sent += tx_frames[other];
      others_sent -= others_before;
      if (others_sent < 8)
        fail($sformatf("the other links sent %0d frames in the 1600 cycles that link %0d was stalled", others_sent, link));
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 6 * marker_period + 6000,
                  $sformatf("link %0d back after its PCS stalled", link));
      queue_frames(30, MIN_WORDS, 300, 0);
      drain(300000);
      check_counters($sformatf("stalled PCS of link %0d", link));
    endtask

    // Forms the trunk while frames wait on sw_in. Each link joins in the second of two
    // consecutive rounds that agree, and STATUS shows the trunk formed one round later at most,
    // when the join reports have come back. Links that have joined may carry frames before the
    // others, which the merge holds until every enabled link has its offset.
    task formation_case(logic [3:0] mask, int accept_round, string name);
      reg_write(REG_CTRL, {24'b0, mask, 4'b0000});
      wait_status({28'b0, mask}, 32'h0000_000F, 4000, {name, ": links coming up"});
      source_gap_min = 0;
      source_gap_max = 10;
      queue_frames(30, MIN_WORDS, 100, 0);
      reg_write(REG_CTRL, {24'b0, mask, 4'b0001});
      wait_status(status_formed(mask), 32'h0001_0FFF, (accept_round + 4) * marker_period, name);
      if (markers_round() > accept_round + 1)
        fail($sformatf("%s: the trunk forms in round %0d, expected by round %0d", name, markers_round(), accept_round + 1));
      note($sformatf("%s: trunk formed in marker round %0d", name, markers_round()));
      check_latencies(name);
      drain(100000);
      check_counters(name);
    endtask

    task run_markers();
      int joined;
      set_links(1'b1, 20, 35, 50, 140);

      // link 0's marker of round 2 held 10 cycles after it was stamped, SKEW_TOLERANCE at 4
      power_on();
      configure(1500, 4);
      reg_write(REG_SKEW_TOLERANCE, 4);
      marker_fault_round[0] = 2;
      marker_fault_delay[0] = 10;
      formation_case(4'b0111, 4, "stale marker");

      // Link 1's marker of round 2 lost. Rounds 3 and 4 are the first two consecutive ones, so
      // link 1 joins in round 4.
      power_on();
      configure(1500, 4);
      marker_fault_round[1] = 2;
      marker_fault_delay[1] = 0;
      formation_case(4'b0111, 4, "lost marker");

      // link 0's first join report lost, two links
      power_on();
      configure(1500, 4);
      join_fault[0] = 1;
      formation_case(4'b0011, 2, "lost join report");
      joined = 0;
      foreach (dispatch_order[i]) if (frames[dispatch_order[i]].link == 0) joined++;
      if (joined == 0) fail("lost join report: link 0 never carries a frame");

      power_on();
      configure(2000, 4);

      // formation with a corrupted marker on link 1 and a late one on link 2
      reg_write(REG_CTRL, 32'h0000_0070);
      wait_status(32'h0000_0007, 32'h0000_000F, 4000, "links 0 to 2 coming up");
      fault_bad_marker[1] = 1;
      fault_delay_marker[2] = 700;
      source_gap_max = 10;
      queue_frames(60, MIN_WORDS, 200, 0);
      reg_write(REG_CTRL, 32'h0000_0071);
      wait_status(status_formed(4'b0111), 32'h0001_0FFF, 6 * marker_period + 6000, "formation with bad markers");
      check_latencies("formed with bad markers");

      // link 3, the slowest, joins the running trunk
      queue_frames(100, MIN_WORDS, 300, 0);
      reg_write(REG_CTRL, 32'h0000_00F1);
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 6 * marker_period + 6000, "link 3 joining");
      queue_frames(30, MIN_WORDS, 300, 0);
      drain(300000);
      joined = 0;
      foreach (dispatch_order[i]) if (frames[dispatch_order[i]].link == 3) joined++;
      if (joined == 0) fail("no frame went to link 3 after it joined");
      check_latencies("link 3 joined");

      // a bad marker in the running trunk leaves the member alone
      fault_bad_marker[0] = 1;
      queue_frames(60, MIN_WORDS, 200, 0);
      while (!(fault_bad_marker[0] == 0)) next_core_edge();
      wait_cycles(200);
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 10, "after one bad marker");
      drain(300000);
      check_counters("markers");

      // two bad markers in a row take link 2 out of the merge, and good ones bring it back
      leaving[2] = 1'b1;
      fault_bad_marker[2] = 2;
      source_gap_min = 20;
      source_gap_max = 120;
      queue_frames(100, MIN_WORDS, 100, 0);
      begin
        logic [31:0] status;
        bit left;
        longint start;
        left = 1'b0;
        start = cycle;
        while (cycle - start < 6 * marker_period) begin
          read_status(status);
          if (!status[6]) left = 1'b1;
          if (left && status[6]) break;
          wait_cycles(100);
        end
        if (!left) fail("link 2 stays a member after missing two marker rounds");
        else note("link 2 left the merge after two bad markers and came back");
      end
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 4 * marker_period, "link 2 back");
      wait_cycles(500);
      leaving[2] = 1'b0;
      drain(300000);
      check_counters("member leaving");
      dead_link();
    endtask

    // marker rounds after a change of schedule

    // Every marker sent while the watch is on is judged as it leaves. Its round starts a whole
    // number of periods after round_zero, and those sent before that is known wait for it.
    bit marker_watch = 1'b0;
    string watch_name;
    bit watch_members;
    longint round_zero = -1;
    int unjudged_link [$];
    longint unjudged_cycle [$];
    string unjudged_name [$];
    longint marker_wait_worst = 0;

    function void marker_watch_start(string name, bit members);
      marker_watch = 1'b1;
      watch_name = name;
      watch_members = members;
    endfunction

    function void marker_watch_reset();
      marker_watch = 1'b0;
      round_zero = -1;
      marker_wait_worst = 0;
      unjudged_link.delete();
      unjudged_cycle.delete();
      unjudged_name.delete();
    endfunction

    // A marker leaves within 1,310 cycles of its round's start. A few cycles of word phase are
    // allowed before the start.
    function void marker_judge(string name, int link, longint sent);
      longint lateness;
      lateness = ((sent - round_zero + 8) % marker_period + marker_period) % marker_period - 8;
      if (lateness > marker_wait_worst) marker_wait_worst = lateness;
      if (lateness > 1310)
        fail($sformatf("%s: link %0d sends a marker at cycle %0d, %0d cycles after its round's start", name, link, sent, lateness));
    endfunction

    function void round_zero_set(longint start);
      round_zero = start;
      foreach (unjudged_link[i]) marker_judge(unjudged_name[i], unjudged_link[i], unjudged_cycle[i]);
      unjudged_link.delete();
      unjudged_cycle.delete();
      unjudged_name.delete();
    endfunction

    // While every link is a member, each marker says so
    function void marker_seen(int link, longint sent);
      if (watch_members && !member_sent[link])
        fail($sformatf("%s: link %0d sends a marker with m = 0 at cycle %0d", watch_name, link, sent));
      if (round_zero >= 0) marker_judge(watch_name, link, sent);
      else begin
        unjudged_link.push_back(link);
        unjudged_cycle.push_back(sent);
        unjudged_name.push_back(watch_name);
      end
    endfunction

    // Every link stays a member for the given cycles, by STATUS and by the markers sent
    task members_kept(string name, longint cycles, output bit kept);
      logic [31:0] status;
      longint start;
      start = cycle;
      kept = 1'b1;
      marker_watch_start(name, 1'b1);
      while (cycle - start < cycles) begin
        read_status(status);
        if ((status & 32'h0001_0FFF) != status_formed(4'hF)) begin
          fail($sformatf("%s: STATUS reads %08h %0d cycles on, with every link a member before", name, status, cycle - start));
          kept = 1'b0;
          break;
        end
        wait_cycles(50);
      end
      watch_members = 1'b0;
    endtask

    // Frames on every link, all out in order
    task frames_flow(string name, int count);
      int first;
      int carried [LINKS];
      first = dispatch_order.size();
      source_gap_min = 0;
      source_gap_max = 20;
      queue_frames(count, MIN_WORDS, 300, 0);
      drain(100000);
      for (int link = 0; link < LINKS; link++) carried[link] = 0;
      for (int i = first; i < dispatch_order.size(); i++) carried[frames[dispatch_order[i]].link]++;
      for (int link = 0; link < LINKS; link++)
        if (carried[link] == 0) fail($sformatf("%s: link %0d carries none of %0d frames", name, link, count));
      check_counters(name);
    endtask

    // MARKER_PERIOD raised from `from` to `to` cycles in a trunk of four links without traffic,
    // with the write landing `after` cycles after a round. A write takes about 17 cycles and
    // lands in the core domain a few cycles before it completes, so it starts 12 cycles early.
    task period_case(int from, int to, int after, string name);
      longint round;
      bit kept;
      power_on();
      configure(from, 4);
      form_trunk(4'hF, 1'b0);
      round = tx_last_marker[0];
      while (tx_last_marker[0] == round) next_core_edge();
      round = tx_last_marker[0];
      wait_cycles(after - 12 - int'(cycle - round));
      marker_watch_reset();
      reg_write(REG_MARKER_PERIOD, to);
      note($sformatf("%s: the write of MARKER_PERIOD completes %0d cycles after the round", name, cycle - round));
      members_kept(name, 5 * to, kept);
      marker_watch_reset();
      if (!kept) return;
      check_latencies(name);
      frames_flow(name, 40);
    endtask

    task period_rise();
      quiet_links();
      set_links(1'b1, 20, 24, 28, 32);
      period_case(2500, 4000, 834, "period 2,500 to 4,000");
      period_case(2000, 3000, 1600, "period 2,000 to 3,000");
    endtask

    // The far end's core domain is reset and configured again: its time base goes back by the
    // time it has been up, its merge forgets our markers, and its first round follows the
    // configuration. Nothing is in flight, and the links stay up, since only the schedule is
    // under test. Every link must be a member again within eight rounds and stay one.
    task far_restart();
      longint start;
      longint restart;
      int round;
      bit kept;
      quiet_links();
      set_links(1'b1, 50, 80, 110, 140);
      start = cycle;
      far_end_start();
      far_frames_both_ways("far end restart, before", 16);

      // just after a far round has arrived everywhere
      round = far_round;
      while (far_round == round) next_core_edge();
      while (!(last_good_marker[0] > far_last_marker[0] && last_good_marker[1] > far_last_marker[1] &&
               last_good_marker[2] > far_last_marker[2] && last_good_marker[3] > far_last_marker[3]))
        next_core_edge();
      restart = cycle;
      time_phase -= 24'(restart - start);
      far_round = 0;
      far_round_next = restart + 600;
      for (int link = 0; link < LINKS; link++) begin
        far_marker_owed[link] = 1'b0;
        far_member[link] = 1'b0;
        far_peer[link] = 1'b0;
        far_latency_valid[link] = 1'b0;
      end
      note($sformatf("far end restarts its time base %0d cycles back", restart - start));

      far_rejoin("far end restart", far_round + 8, restart, kept);
      if (kept) far_frames_both_ways("far end restart, after", 16);
    endtask

    // Every link is a member once the far end has sent rounds up to `last`, and stays one
    task far_rejoin(string name, int last, longint change, output bit kept);
      logic [31:0] status;
      longint rejoined;
      rejoined = -1;
      kept = 1'b0;
      while (far_round <= last) begin
        read_status(status);
        if ((status & 32'h0001_0FFF) != status_formed(4'hF)) rejoined = -1;
        else if (rejoined < 0) rejoined = cycle;
        wait_cycles(100);
      end
      if (rejoined < 0) begin
        fail($sformatf("%s: STATUS reads %08h %0d cycles after the change, eight rounds of the far end on", name, status, cycle - change));
        return;
      end
      note($sformatf("%s: every link a member again %0d cycles after the change", name, rejoined - change));
      check_latencies(name);
      marker_watch_reset();
      members_kept({name, ", after"}, 2 * marker_period, kept);
      marker_watch_reset();
    endtask

    // MARKER_PERIOD raised from 2,000 to 3,000 here, 1,600 cycles after a round, and at the
    // far end two of its rounds later, from its next round on. Until then our receiver has
    // the new period and the far end sends at the old one. No member leaves.
    task period_one_end();
      longint round;
      longint written;
      int far_written;
      bit kept;
      quiet_links();
      set_links(1'b1, 50, 80, 110, 140);
      far_end_start();
      round = tx_last_marker[0];
      while (tx_last_marker[0] == round) next_core_edge();
      round = tx_last_marker[0];
      wait_cycles(1600 - 12 - int'(cycle - round));
      marker_watch_reset();
      reg_write(REG_MARKER_PERIOD, 3000);
      written = cycle;
      far_written = far_round + 2;
      members_kept("one end, before the far end", far_round_next + 2000 - cycle, kept);
      if (!kept) return;
      while (far_round < far_written) next_core_edge();
      far_period = 3000;
      far_round_next += 1000;
      note($sformatf("one end: MARKER_PERIOD 3,000 here %0d cycles after a round, and at the far end %0d cycles later",
                     written - round, cycle - written));
      members_kept("one end, after the far end", 6 * 3000, kept);
      marker_watch_reset();
      if (!kept) return;
      check_latencies("one end");
      far_frames_both_ways("one end", 16);
    endtask

    // MARKER_PERIOD raised from 2,000 to 3,000 at the far end first and here four or five of its
    // rounds later. Until our write its rounds come 1,000 cycles after our estimate, and in each
    // of them link 1's marker waits 550 to 650 cycles behind a frame there while the other links'
    // markers leave at once. The late marker lies more than three quarters of our period after
    // our estimate but within MARKER_PERIOD - 1,310 of the round's other markers, so it counts
    // in their round. No member may leave at either end and no frame may be discarded.
    // A marker of link 1 that is not counted costs only a missed round when the next one counts,
    // so link 1's latency is moved by one word before each of those rounds, and LATENCY[1] must
    // follow it every round.
    task period_far_raise();
      string name;
      logic [31:0] discarded;
      longint far_written;
      longint near_written;
      longint start;
      longint dispatch_at;
      int rounds;
      int round;
      int target;
      int words;
      int tag;
      int waited [LINKS];
      bit kept;
      name = "far raise";
      quiet_links();
      set_links(1'b1, 40, 60, 90, 130);
      far_end_start();
      far_frames_both_ways({name, ", before"}, 16);
      marker_watch_reset();
      kept = 1'b1;

      // the far end at 3,000 at a random moment of one of its rounds
      round = far_round_markers;
      while (far_round_markers == round) next_core_edge();
      wait_cycles(random_range(200, 1500));
      far_write_period(3000);
      far_written = cycle;
      rounds = random_range(4, 5);
      note($sformatf("%s: MARKER_PERIOD 3,000 at the far end, %0d of its rounds before ours", name, rounds));

      // One frame on link 1 of the far end, dispatched so that it ends just after the round's
      // start. The marker follows the EOF and the SCs and SENT sets, eight words in all at
      // 2.214 cycles a word, and the frame's TIME word goes out about six cycles after dispatch.
      for (int number = 0; number < rounds; number++) begin
        if (number % 2 == 0) insert_idle[1]++;
        else delete_idle[1]++;
        start = far_round_next;
        target = random_range(560, 640);
        words = random_range(300, 480);
        dispatch_at = start + target - (words + 8) * 2214 / 1000 - 6;
        far_raise_watch(name, dispatch_at, kept);
        if (insert_idle[1] > 0 || delete_idle[1] > 0) fail($sformatf("%s: the channel could not move link 1's latency", name));
        if (far_eligible(1) && far_queue.size() == 0 && cycle >= far_input_free) begin
          far_last_link = 0;
          tag = random_frame(words, 0, 1'b0);
          far_queue.push_back(tag);
          next_core_edge();
          if (frames[tag].link != 1) fail($sformatf("%s: the frame meant for link 1 of the far end went to link %0d", name, frames[tag].link));
        end else
          fail($sformatf("%s: link 1 of the far end cannot take a frame ahead of round %0d", name, far_round + 1));
        check_latencies($sformatf("%s, far round %0d", name, far_round + 1));
        far_raise_watch(name, start + 800, kept);
        for (int link = 0; link < LINKS; link++)
          waited[link] = far_last_marker[link] >= start ? int'(far_last_marker[link] - start) : -1;
        note($sformatf("%s: far round %0d, markers leave %0d %0d %0d %0d cycles after its start, %0d after our estimate on link 1",
                       name, far_round, waited[0], waited[1], waited[2], waited[3], waited[1] + 1000));
        if (waited[1] < 550 || waited[1] > 650) fail($sformatf("%s: link 1's marker waited %0d cycles, not 550 to 650", name, waited[1]));
        for (int link = 0; link < LINKS; link++)
          if (link != 1 && (waited[link] < 0 || waited[link] > 40))
            fail($sformatf("%s: link %0d's marker waited %0d cycles where it should leave at once", name, link, waited[link]));
      end

      // ours at 3,000 once the last of those rounds has arrived
      far_raise_watch(name, start + 800 + random_range(0, 1500), kept);
      reg_write(REG_MARKER_PERIOD, 3000);
      near_written = cycle;
      note($sformatf("%s: MARKER_PERIOD 3,000 here %0d cycles after the far end", name, near_written - far_written));
      far_raise_watch(name, near_written + 6 * 3000 + 500, kept);
      if (kept) note($sformatf("%s: every link a member at both ends for %0d cycles from the far end's write", name, cycle - far_written));

      reg_read(REG_DISCARDED, discarded);
      if (discarded != 0) fail($sformatf("%s: DISCARDED reads %0d", name, discarded));
      if (far_discarded != 0) fail($sformatf("%s: the far end discarded %0d of our frames", name, far_discarded));

      // The far end's model compares 16-bit transmit times with the last frame it gave, which
      // is more than half that range back by now, so its order starts afresh.
      far_read_any = 1'b0;
      if (kept) far_frames_both_ways({name, ", after"}, 16);
      far_end_stop();
    endtask

    // Every link a member at both ends up to the given cycle, by STATUS here and by the far
    // end's own state, then edge by edge to that cycle
    task far_raise_watch(string name, longint last_cycle, inout bit kept);
      logic [31:0] status;
      while (cycle < last_cycle - 60) begin
        read_status(status);
        if (kept && (status & 32'h0001_0FFF) != status_formed(4'hF)) begin
          fail($sformatf("%s: STATUS reads %08h at far round %0d", name, status, far_round));
          kept = 1'b0;
        end
        for (int link = 0; link < LINKS; link++)
          if (kept && (!far_member[link] || !far_peer[link])) begin
            fail($sformatf("%s: link %0d is %s at the far end at far round %0d", name, link,
                           far_member[link] ? "taken there as no member here" : "no member", far_round));
            kept = 1'b0;
          end
        wait_cycles(40);
      end
      while (cycle < last_cycle) next_core_edge();
    endtask

    task far_frames_both_ways(string name, int count);
      source_gap_min = 0;
      source_gap_max = 20;
      queue_frames(count, MIN_WORDS, 300, 0);
      for (int i = 0; i < count; i++) far_queue.push_back(random_frame(random_words(MIN_WORDS, 300), 0, 1'b0));
      drain(100000);
      far_end_settled(name);
      check_counters(name);
    endtask

    // Every link a member at the far end, and a member here by our last marker there
    task far_formed(string what, int limit);
      longint start;
      bit formed;
      start = cycle;
      forever begin
        formed = far_trunk;
        for (int link = 0; link < LINKS; link++) if (!far_member[link] || !far_peer[link]) formed = 1'b0;
        if (formed) break;
        if (cycle - start > limit) begin
          fail($sformatf("%s: the far end has members %b and takes ours as %b after %0d cycles", what,
                         {far_member[3], far_member[2], far_member[1], far_member[0]}, {far_peer[3], far_peer[2], far_peer[1], far_peer[0]},
                         cycle - start));
          break;
        end
        wait_cycles(20);
      end
    endtask

    // Until every frame offered on either side is out at the other or discarded at the far end,
    // and the far end's credit is back
    task far_drain(string name);
      longint start;
      near_loaded = 1'b0;
      far_loaded = 1'b0;
      start = cycle;
      while (cycle - start < 100000 &&
             (far_queue.size() > 0 || source_queue.size() > 0 || source_valid || far_read_next < near_order.size()))
        wait_cycles(100);
      drain(100000);
      for (int i = far_read_next; i < near_order.size(); i++) begin
        fail($sformatf("%s: frame %0d (link %0d, %s) never came out at the far end", name, near_order[i], frames[near_order[i]].link,
                       frames[near_order[i]].transmitted ? "sent" : "not sent"));
        resolve(near_order[i], FS_LOST);
      end
      far_read_next = near_order.size();
      far_end_settled(name);
    endtask

    // Back to loopback, as the other tests expect the bench. The far end's words still in the
    // channel are dropped, and the design is reset with its links off, so that nothing of the
    // far end's session reaches the next test.
    task far_end_stop();
      quiet_links();
      far_end_reset();
      far_end = 1'b0;
      time_phase = FAR_PHASE;
      for (int link = 0; link < LINKS; link++) begin
        ring_head[link] = 0;
        ring_count[link] = 0;
        rx_gap[link] = 0;
      end
      power_on();
    endtask

    // The far end switches its trunk off (CTRL 0xF0, every link still enabled) while we go on
    // being offered frames of every size for ten periods. Its rounds stop and it discards what
    // reaches it. Every member must leave here within a bound after the far end's last round,
    // the distributor then gives no link a frame and sw_in waits. The far end's trunk then forms
    // again and frames flow both ways.
    task far_trunk_off();
      int period;
      int latency [LINKS];
      int largest;
      int near_first;
      int sent;
      int sent_after_off;
      int taken_late;
      int sent_late;
      longint off_written;
      longint last_round;
      longint bound;
      longint cleared;
      longint read_start;
      longint enabled_again;
      logic [31:0] status;
      logic [31:0] near_in;
      bit reported;
      period = 2000;
      quiet_links();
      largest = 0;
      for (int link = 0; link < LINKS; link++) begin
        latency[link] = random_range(40, 160);
        if (latency[link] > largest) largest = latency[link];
      end
      set_links(1'b1, latency[0], latency[1], latency[2], latency[3]);
      far_end_start();
      far_period = period;
      note($sformatf("far trunk off: latencies %0d %0d %0d %0d", latency[0], latency[1], latency[2], latency[3]));
      far_frames_both_ways("far trunk off, before", 16);

      // frames of every size offered here, and the far end's trunk off after a while
      near_first = near_order.size();
      far_given = 0;
      far_discarded = 0;
      source_gap_min = 0;
      source_gap_max = 20;
      near_loaded = 1'b1;
      wait_cycles(random_range(period, 2 * period));
      off_written = cycle;
      far_trunk_write(1'b0);
      far_rounds_stopped = 1'b1;
      last_round = far_round_marker;

      // The far end's last round started when its first marker word was taken there, with no
      // frame ahead of it, since the far end sends none. Its markers reach us within the largest
      // one-way latency, so the round has opened here by then. With no marker since, rounds are
      // passed over two, three and four periods after it opened, the last two counted as missed
      // by every link, and the second miss takes every member out. The evaluation takes about
      // 35 cycles, and 100 are allowed for it and the STATUS read.
      bound = last_round + largest + 4 * period + 100;
      cleared = -1;
      reported = 1'b0;
      while (cycle - off_written < 10 * period) begin
        read_start = cycle;
        read_status(status);
        if ((status & 32'h0000_0FF0) == 0 && cleared < 0) cleared = read_start;
        if ((status & 32'h0000_0FF0) != 0 && !reported && (read_start >= bound || cleared >= 0)) begin
          fail($sformatf("far trunk off: STATUS reads %08h %0d cycles after the far end's last round started, every member gone after %0d",
                         status, read_start - last_round, bound - last_round));
          reported = 1'b1;
        end
        wait_cycles(30);
      end
      if (cleared >= 0)
        note($sformatf("far trunk off: every member gone %0d cycles after the far end's last round started (bound %0d)",
                       cleared - last_round, bound - last_round));

      // what we sent after the far end's trunk went off, and after the bound
      sent_after_off = 0;
      taken_late = 0;
      sent_late = 0;
      for (int i = near_first; i < near_order.size(); i++) begin
        int tag;
        tag = near_order[i];
        if (frames[tag].transmitted && frames[tag].time_cycle > off_written) sent_after_off++;
        if (frames[tag].dispatched > bound) begin
          taken_late++;
          if (frames[tag].transmitted) sent_late++;
        end
      end
      note($sformatf("far trunk off: %0d frames sent after the far end's trunk went off, %0d taken on sw_in after the bound and %0d of those sent",
                     sent_after_off, taken_late, sent_late));
      if (taken_late > 1)
        fail($sformatf("far trunk off: %0d frames taken on sw_in after every member must have left, where only the first beats of one may be",
                       taken_late));
      if (!(source_valid && source_beat <= 2))
        fail("far trunk off: sw_in is not waiting ten periods after the far end's trunk went off");

      // each of our frames that reached the far end came out there or was discarded and counted
      near_loaded = 1'b0;
      wait_cycles(3000);
      sent = 0;
      for (int i = near_first; i < near_order.size(); i++) if (frames[near_order[i]].transmitted) sent++;
      if (sent != far_given + far_discarded || far_read_next != near_first + sent)
        fail($sformatf("far trunk off: of %0d frames sent, the far end gave %0d and discarded %0d", sent, far_given, far_discarded));

      // the far end's trunk on again, and every frame still waiting here out there
      far_trunk_write(1'b1);
      enabled_again = cycle;
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 8 * period + 6000, "far trunk off, enabled again");
      far_formed("far trunk off, enabled again", 4 * period);
      far_rounds_stopped = 1'b0;
      note($sformatf("far trunk off: every link a member at both ends %0d cycles after the far end's trunk came back", cycle - enabled_again));
      far_drain("far trunk off, after");
      sent_late = 0;
      for (int i = near_first; i < near_order.size(); i++)
        if (frames[near_order[i]].dispatched > bound && frames[near_order[i]].time_cycle >= 0 &&
            frames[near_order[i]].time_cycle < enabled_again)
          sent_late++;
      if (sent_late > 0)
        fail($sformatf("far trunk off: %0d frames taken on sw_in after every member must have left were sent before the far end's trunk came back",
                       sent_late));
      reg_read(REG_FRAMES_IN, near_in);
      if (near_in != 32'(far_given + far_discarded))
        fail($sformatf("far trunk off: FRAMES_IN reads %0d here, and the far end gave %0d and discarded %0d", near_in, far_given,
                       far_discarded));
      note($sformatf("far trunk off: %0d frames taken here, %0d given at the far end and %0d discarded there", near_in, far_given,
                     far_discarded));
      check_counters("far trunk off, after");
      far_frames_both_ways("far trunk off, again", 16);
      far_end_stop();
    endtask

    // MARKER_PERIOD 5,300 to 2,000 at both ends of a loaded trunk. In `trials` trials the write
    // here starts as the far end's PCS takes the first marker word of one of its rounds, and the
    // far end is written 40 to 240 cycles later. In as many more the two ends swap roles, so that
    // our receiver also sees the other end's schedule move before its own write, as the far
    // end's does. One more trial writes the two ends 65 cycles apart at a random moment. Frames
    // of 6 to 534 words are offered at both ends, so that some markers wait behind frames and
    // others do not. No member may leave, no frame may be discarded, and frames stay in order.
    task period_both_loaded();
      int total;
      int lost;
      bit clean;
      longint started;
      longint limit_before;
      quiet_links();
      set_links(1'b1, 40, 60, 90, 130);
      total = 2 * trials + 1;
      started = cycle;
      limit_before = run_limit;
      run_limit = max2(run_limit, cycle + 40000 * total + 60000);
      far_end_reset();
      far_end = 1'b1;
      time_phase = FAR_END_PHASE;
      power_on();
      configure(5300, 4);
      far_period = 5300;
      form_trunk(4'hF, 1'b0);
      far_formed("period both loaded, formation", 4 * 5300);
      lost = 0;
      for (int trial = 0; trial < total && !stop; trial++) begin
        if (trial == 0) period_trial(trial, 0, 65, clean);
        else period_trial(trial, 2 - trial % 2, random_range(40, 240), clean);
        if (!clean) lost++;
      end

      note($sformatf("period both loaded: %0d of %0d trials lost a member or a frame", lost, total));

      // the tests after this one keep the run's budget they had
      far_end_stop();
      run_limit = limit_before + (cycle - started);
    endtask

    // One trial. In order 0 we are written at a random moment and the far end `apart` cycles
    // later, in order 1 we are written as the far end's round begins and the far end later, and
    // in order 2 the far end is written as our round begins and we are later.
    task period_trial(int number, int order, int apart, output bit clean);
      string name;
      string how;
      string verdict;
      longint written;
      longint near_written;
      longint later;
      longint left;
      longint start;
      logic [31:0] status;
      logic [31:0] left_status;
      logic [31:0] discarded;
      int errors;
      int waits;
      int markers;
      int round;
      int first;
      name = $sformatf("period trial %0d", number);

      // the trunk whole at 5,300, also after the last trial's return
      read_status(status);
      if ((status & 32'h0001_0FFF) != status_formed(4'hF)) begin
        fail($sformatf("%s: STATUS reads %08h with MARKER_PERIOD back at 5,300 at both ends", name, status));
        wait_status(status_formed(4'hF), 32'h0001_0FFF, 8 * 5300, {name, ", back at 5,300"});
      end
      far_formed({name, ", back at 5,300"}, 8 * 5300);
      errors = error_count;
      first = dispatch_order.size();

      // loaded at both ends for a while before the writes
      source_gap_min = 0;
      source_gap_max = 200;
      far_gap_max = 200;
      near_loaded = 1'b1;
      far_loaded = 1'b1;
      wait_cycles(1500);
      if (order == 0) wait_cycles(random_range(0, 5300));
      else if (order == 1) begin
        round = far_round_markers;
        while (far_round_markers == round) next_core_edge();
      end else begin
        round = near_round_markers;
        while (near_round_markers == round) next_core_edge();
      end
      waits = far_marker_waits;
      markers = far_marker_count;

      written = cycle;
      if (order < 2) begin
        near_written = cycle;
        reg_write(REG_MARKER_PERIOD, 2000);
        wait_cycles(int'(written + apart - cycle));
        far_write_period(2000);
      end else begin
        far_write_period(2000);
        wait_cycles(apart);
        near_written = cycle;
        reg_write(REG_MARKER_PERIOD, 2000);
      end
      later = written + apart;

      // Every link a member at both ends for eight rounds of 2,000 after the later write. The
      // far end's receiver is modelled as one that puts each of our markers in its own round, so
      // there it takes a marker of ours on every link in every round: once our first round of
      // 2,000 has gone, markers of a link are at most a period and a wait apart.
      left = -1;
      left_status = '0;
      while (cycle - later < 8 * 2000 + 500) begin
        read_status(status);
        if (left < 0 && (status & 32'h0001_0FFF) != status_formed(4'hF)) begin
          left = cycle;
          left_status = status;
          fail($sformatf("%s: %0d cycles after the write here, STATUS reads %08h", name, cycle - near_written, status));
        end
        for (int link = 0; link < LINKS; link++) begin
          if (left < 0 && !far_member[link]) begin
            left = cycle;
            fail($sformatf("%s: %0d cycles after the write here, link %0d is no member at the far end", name, cycle - near_written, link));
          end
          if (left < 0 && !far_peer[link]) begin
            left = cycle;
            fail($sformatf("%s: %0d cycles after the write here, our marker on link %0d shows it no member here", name,
                           cycle - near_written, link));
          end
          if (left < 0 && cycle > near_written + 5300 + 2000 && cycle - tx_last_marker[link] > 2000 + 1310 + 100) begin
            left = cycle;
            fail($sformatf("%s: link %0d sends no marker for %0d cycles, %0d cycles after the write here", name, link,
                           cycle - tx_last_marker[link], cycle - near_written));
          end
        end
        wait_cycles(40);
      end
      waits = far_marker_waits - waits;
      markers = far_marker_count - markers;
      far_drain(name);

      // Frames discarded here have been reported already, as frames out of order. They are
      // taken as discarded from here on, so that the next trial is judged on its own.
      reg_read(REG_DISCARDED, discarded);
      if (discarded != 0) begin
        fail($sformatf("%s: DISCARDED reads %0d", name, discarded));
        for (int i = first; i < dispatch_order.size(); i++) begin
          int tag;
          tag = dispatch_order[i];
          if (frames[tag].state != FS_LOST || frames[tag].link < 0) continue;
          frames[tag].state = FS_DISCARDED;
          tally_discarded++;
          discarded_on[frames[tag].link]++;
          if (!frames[tag].discard_allowed) discardable[frames[tag].link]++;
          frames[tag].discard_allowed = 1'b1;
        end
      end
      if (far_discarded != 0) fail($sformatf("%s: the far end discarded %0d of our frames", name, far_discarded));
      far_discarded = 0;
      check_counters(name);
      clean = left < 0 && error_count == errors;
      if (order == 0) how = "here at a random moment and at the far end";
      else if (order == 1) how = "here as a round of the far end began and at the far end";
      else how = "at the far end as a round of ours began and here";
      if (clean) verdict = "every link a member throughout";
      else if (left >= 0) verdict = $sformatf("FAILED, STATUS %08h %0d cycles after the write here", left_status, left - near_written);
      else verdict = "FAILED";
      note($sformatf("%s: MARKER_PERIOD 2,000 %s, %0d cycles apart; %0d of the far end's %0d markers since waited; %s", name, how,
                     apart, waits, markers, verdict));

      // back to 5,300 at both ends with the links idle, just after a round of the far end
      round = far_round_markers;
      while (far_round_markers == round) next_core_edge();
      wait_cycles(100);
      reg_write(REG_MARKER_PERIOD, 5300);
      far_write_period(5300);
      start = cycle;
      while (cycle - start < 2 * 5300 + 500) begin
        read_status(status);
        if ((status & 32'h0001_0FFF) != status_formed(4'hF)) begin
          fail($sformatf("%s: %0d cycles after MARKER_PERIOD went back to 5,300 at both ends, STATUS reads %08h", name, cycle - start,
                         status));
          break;
        end
        wait_cycles(100);
      end
    endtask

    // MARKER_PERIOD 2,250 at both ends of a trunk loaded both ways, three in four frames of
    // maximum size, then 2,000 here and at the far end ten of its rounds later. Until the far
    // end's write its rounds come 250 cycles a round later than our prediction. In the first two
    // of them every marker of the far end leaves at once. In the other eight, link 2's marker
    // follows a maximum frame whose TIME went out 60 to 100 cycles before the round's start, so
    // it leaves 1,100 to 1,250 cycles after the start, and the other links' markers leave at
    // once. For that the far end's switch core holds its frames back before each round and
    // offers the maximum frame when link 2 is idle. Every marker still leaves within 1,310
    // cycles of its round's start. No member may leave at either end, and no frame may be
    // discarded, lost or reordered.
    task period_near_first();
      string name;
      string seen;
      longint started;
      longint limit_before;
      longint first_round;
      longint write_at;
      longint near_written;
      longint far_written;
      longint start;
      longint left;
      longint formed_again;
      logic [31:0] status;
      logic [31:0] seen_last;
      logic [31:0] discarded;
      int errors;
      int first;
      int round;
      int tag;
      int planned;
      int markers;
      int waits;
      int longest;
      int waited [LINKS];
      bit late;
      bit as_planned;
      bit watching;
      name = "near first";
      quiet_links();
      set_links(1'b1, 40, 60, 90, 130);
      started = cycle;
      limit_before = run_limit;
      run_limit = max2(run_limit, cycle + 150000);
      far_end_reset();
      far_end = 1'b1;
      time_phase = FAR_END_PHASE;
      power_on();
      configure(2250, 4);
      far_period = 2250;
      form_trunk(4'hF, 1'b0);
      far_formed({name, ", formation"}, 4 * 2250);
      errors = error_count;
      first = dispatch_order.size();

      // both ends loaded without a pause
      maximum_percent = 75;
      source_gap_min = 0;
      source_gap_max = 0;
      far_gap_max = 0;
      near_loaded = 1'b1;
      far_loaded = 1'b1;
      wait_cycles(2 * 2250 + random_range(0, 2250));

      // Ours is written after every marker of a far round has arrived and before the next
      // round, so that the next one is the first that our receiver starts afresh.
      round = far_round;
      while (far_round == round) next_core_edge();
      first_round = far_round_start + 2250;
      write_at = far_round_start + random_range(1450, 1850);
      far_written = -1;
      left = -1;
      formed_again = -1;
      seen = "";
      seen_last = '0;
      planned = 0;
      markers = 0;
      waits = 0;
      longest = 0;
      watching = 1'b1;
      fork
        begin
          while (cycle < write_at) next_core_edge();
          reg_write(REG_MARKER_PERIOD, 2000);
          near_written = cycle;
          while (watching) begin
            read_status(status);
            if ((status & 32'h0001_0FFF) != status_formed(4'hF)) begin
              if (left < 0) begin
                left = cycle;
                fail($sformatf("%s: STATUS reads %08h %0d cycles after the write here", name, status, cycle - near_written));
              end
              if ((status & 32'h0001_0FFF) != seen_last && seen.len() < 60) seen = {seen, $sformatf(" %05h", status & 32'h0001_0FFF)};
              seen_last = status & 32'h0001_0FFF;
              formed_again = -1;
            end else if (left >= 0 && formed_again < 0) formed_again = cycle;
            for (int link = 0; link < LINKS; link++)
              if (left < 0 && (!far_member[link] || !far_peer[link])) begin
                left = cycle;
                fail($sformatf("%s: link %0d is %s at the far end %0d cycles after the write here", name, link,
                               far_member[link] ? "taken there as no member here" : "no member", cycle - near_written));
              end
            wait_cycles(40);
          end
        end
        begin
          start = first_round;
          for (int number = 1; number <= 10; number++) begin
            late = number > 2;
            if (late) begin
              while (cycle < start - random_range(60, 100)) begin
                far_hold_for(start);
                next_core_edge();
              end
              if (far_holding && far_eligible(2) && !far_in_frame[2] && far_pending[2] < 0 && cycle >= far_input_free) begin
                tag = random_frame(MAX_WORDS, 0, 1'b1);
                far_queue.push_back(tag);
                next_core_edge();
              end
            end else
              while (cycle <= start) begin
                far_hold_for(start);
                next_core_edge();
              end
            if (!far_loaded) begin
              foreach (far_held[i]) far_queue.push_back(far_held[i]);
              far_held.delete();
              far_holding = 1'b0;
              far_loaded = 1'b1;
            end

            // the round's markers, while the hold for the next round may begin
            while (cycle < start + 1320) begin
              if (number < 10) far_hold_for(start + 2250);
              next_core_edge();
            end
            as_planned = 1'b1;
            for (int link = 0; link < LINKS; link++) begin
              waited[link] = far_last_marker[link] >= start ? int'(far_last_marker[link] - start) : -1;
              markers++;
              if (waited[link] > 20) waits++;
              if (waited[link] > longest) longest = waited[link];
              if (waited[link] < 0 || waited[link] > 1310)
                fail($sformatf("%s: link %0d of the far end sends no marker within 1,310 cycles of its round %0d", name, link, far_round));
              if (late && link == 2 ? waited[link] < 1100 || waited[link] > 1250 : waited[link] > 20) as_planned = 1'b0;
            end
            if (as_planned) planned++;
            else if (left < 0)
              fail($sformatf("%s: far round %0d has markers %0d %0d %0d %0d cycles after its start, not as planned", name, far_round,
                             waited[0], waited[1], waited[2], waited[3]));
            note($sformatf("%s: far round %0d, markers leave %0d %0d %0d %0d cycles after its start", name, far_round, waited[0],
                           waited[1], waited[2], waited[3]));
            start += 2250;
          end

          wait_cycles(random_range(0, 600));
          far_write_period(2000);
          far_written = cycle;
          while (cycle - far_written < 8 * 2000 + 500) next_core_edge();
          watching = 1'b0;
        end
      join
      far_drain(name);

      // Frames discarded here have been reported already, as frames out of order, and are
      // taken as discarded from here on, so that the counters are judged on the rest.
      reg_read(REG_DISCARDED, discarded);
      if (discarded != 0) begin
        fail($sformatf("%s: DISCARDED reads %0d", name, discarded));
        for (int i = first; i < dispatch_order.size(); i++) begin
          tag = dispatch_order[i];
          if (frames[tag].state != FS_LOST || frames[tag].link < 0) continue;
          frames[tag].state = FS_DISCARDED;
          tally_discarded++;
          discarded_on[frames[tag].link]++;
          if (!frames[tag].discard_allowed) discardable[frames[tag].link]++;
          frames[tag].discard_allowed = 1'b1;
        end
      end
      if (far_discarded != 0) fail($sformatf("%s: the far end discarded %0d of our frames", name, far_discarded));
      check_counters(name);
      note($sformatf("%s: MARKER_PERIOD 2,000 here and at the far end %0d cycles later; %0d of 10 far rounds as planned, %0d of %0d far markers waited, the longest %0d cycles; %s",
                     name, far_written - near_written, planned, waits, markers, longest,
                     left < 0 && error_count == errors ? "every link a member throughout" :
                     left < 0 ? "FAILED" :
                     $sformatf("FAILED, STATUS%s from %0d cycles after the write here, %s, DISCARDED %0d", seen, left - near_written,
                               formed_again >= 0 ? $sformatf("formed again at %0d", formed_again - near_written) : "not formed again",
                               discarded)));

      // back to 2,250 at both ends with the links idle, just after a round of the far end
      round = far_round_markers;
      while (far_round_markers == round) next_core_edge();
      wait_cycles(100);
      reg_write(REG_MARKER_PERIOD, 2250);
      far_write_period(2250);
      start = cycle;
      while (cycle - start < 2 * 2250 + 500) begin
        read_status(status);
        if ((status & 32'h0001_0FFF) != status_formed(4'hF)) begin
          fail($sformatf("%s: %0d cycles after MARKER_PERIOD went back to 2,250 at both ends, STATUS reads %08h", name, cycle - start,
                         status));
          break;
        end
        wait_cycles(100);
      end

      // the tests after this one keep the run's budget they had
      far_end_stop();
      run_limit = limit_before + (cycle - started);
    endtask

    // The far end's switch core before a round that starts at `round_start`. From 1,750 cycles
    // before the start it offers nothing more once link 2 is next in turn, so that link 2 is idle
    // at the start. From 1,500 cycles before, while another link is next, it offers minimum
    // frames until link 2 is, so that every other link is idle at the start as well.
    function void far_hold_for(longint round_start);
      if (far_holding || cycle < round_start - 1750 || far_last_link != 1 && cycle < round_start - 1500) return;
      if (far_loaded) begin
        far_loaded = 1'b0;
        far_held = far_queue;
        far_queue.delete();
      end
      if (far_last_link == 1) begin
        foreach (far_queue[i]) far_held.push_back(far_queue[i]);
        far_queue.delete();
        far_holding = 1'b1;
      end else if (far_queue.size() == 0) far_queue.push_back(random_frame(MIN_WORDS, 0, 1'b1));
    endfunction

    // Loopback with one link 479 cycles slower than the others, inside SKEW_MAX, and CTRL
    // written 0xF1 at once. Every link comes up after the first round starts, the slow one
    // about 1,500 cycles after. Markers keep to their rounds, also under maximum frames on
    // every link, and no member leaves. A link enabled again while the others idle rejoins.
    // The rounds' phase is taken from the fast links' markers in a round without traffic,
    // which leave as the round starts.
    task slow_link_rounds();
      logic [31:0] status;
      longint start;
      longint first;
      int count;
      bit kept;
      quiet_links();
      set_links(1'b1, 20, 20, 20, 499);
      power_on();
      configure(1882, 4);
      marker_watch_reset();
      marker_watch_start("slow link, formation", 1'b0);
      reg_write(REG_CTRL, 32'h0000_00F1);
      start = cycle;
      forever begin
        read_status(status);
        if ((status & 32'h0001_0FFF) == status_formed(4'hF)) break;
        if (cycle - start > 4 * marker_period + 6000) begin
          fail($sformatf("slow link: STATUS reads %08h %0d cycles after CTRL was written 0xF1", status, cycle - start));
          marker_watch_reset();
          return;
        end
        wait_cycles(20);
      end
      note($sformatf("slow link: trunk formed %0d cycles after CTRL was written", cycle - start));

      // the next round without traffic
      count = tx_markers[0];
      while (tx_markers[0] == count) next_core_edge();
      wait_cycles(20);
      first = tx_last_marker[0];
      for (int link = 1; link < 3; link++) if (tx_last_marker[link] < first) first = tx_last_marker[link];
      round_zero_set(first);
      marker_watch_start("slow link, formed", 1'b0);
      check_latencies("slow link");

      source_gap_min = 0;
      source_gap_max = 0;
      for (int i = 0; i < 48; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      members_kept("slow link, maximum frames", 8 * marker_period, kept);
      if (kept) begin
        marker_watch_start("slow link, maximum frames", 1'b0);
        drain(100000);
        check_counters("slow link, maximum frames");
        note($sformatf("slow link: markers leave at most %0d cycles after their round's start", marker_wait_worst));
        enable_again(3, kept);
      end
      if (kept) enable_again(0, kept);
      marker_watch_reset();
      if (kept) frames_flow("slow link, after the enables", 40);
    endtask

    task enable_again(int link, output bit rejoined);
      logic [31:0] status;
      longint start;
      string name;
      name = $sformatf("slow link, link %0d enabled again", link);
      marker_watch_start(name, 1'b0);
      reg_write(REG_CTRL, 32'h0000_00F1 & ~(32'h10 << link));
      wait_cycles(500);
      reg_write(REG_CTRL, 32'h0000_00F1);
      start = cycle;
      rejoined = 1'b0;
      while (cycle - start <= 8 * marker_period) begin
        read_status(status);
        if ((status & 32'h0001_0FFF) == status_formed(4'hF)) begin
          rejoined = 1'b1;
          note($sformatf("%s: a member again %0d cycles after the enable", name, cycle - start));
          return;
        end
        wait_cycles(20);
      end
      fail($sformatf("%s: STATUS reads %08h %0d cycles after the enable", name, status, cycle - start));
    endtask

    // With sw_out held, each link must fill the far end's buffer up to its credit. Frames held
    // there are those sent, less those freed by an R_RDY, less those lost on the way.
    task check_credit_stall(string what, int per_link_frames);
      int held;
      int gap_min;
      int gap_max;
      gap_min = source_gap_min;
      gap_max = source_gap_max;
      source_gap_min = 0;
      source_gap_max = 0;
      wait_cycles(3000);
      source_gap_min = gap_min;
      source_gap_max = gap_max;
      for (int link = 0; link < LINKS; link++) begin
        held = tx_frames_session[link] - tx_rrdy[link] - dropped_on[link] + lost_found[link];

        // Limited by beats, a link stops once its next maximum frame no longer fits. The merge may
        // read a few beats ahead into its output FIFO while sw_out is held, which frees them.
        if (per_link_frames < 0) begin
          if (outstanding_beats(link) <= BEAT_LIMIT)
            fail($sformatf("%s: link %0d stops with %0d beats outstanding at the far end, which leaves room for a maximum frame",
                           what, link, outstanding_beats(link)));
        end else if (held != per_link_frames)
          fail($sformatf("%s: link %0d fills the far end with %0d frames, expected %0d (sent %0d, R_RDYs %0d, taken out %0d, outstanding %0d)",
                         what, link, held, per_link_frames, tx_frames_session[link], tx_rrdy[link], freed[link], credit_count[link]));
      end
      if (cycle - progress_cycle < 1000 && source_queue.size() > 0)
        fail($sformatf("%s: sw_in still takes beats with every link out of credit, %0d frames dispatched and not sent, last beat at cycle %0d",
                       what, dispatch_order.size() - sent_total - skipped_total, progress_cycle));
      note($sformatf("%s: %0d frames taken, sw_in held", what, dispatch_order.size()));
    endtask

    task run_credit();
      set_links(1'b0, 8, 16, 24, 32);
      power_on();
      configure(2000, 4);
      form_trunk(4'hF, 1'b0);

      // an R_RDY lost while link 0 holds two frames, with no traffic after it
      sink_hold = 1'b1;
      for (int i = 0; i < 8; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
      wait_cycles(600);
      fault_drop_rrdy[0] = 1;
      sink_hold = 1'b0;
      drain(20000);
      sink_hold = 1'b1;
      for (int i = 0; i < 200; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b1));
      check_credit_stall("frame credit after an R_RDY lost with the buffer emptied", BB_CREDIT);
      sink_hold = 1'b0;
      drain(100000);

      // A maximum frame lost at the end of a burst on link 1, with no frame after it on that
      // link. Only the counted BB_SCs after its EOF can return its 2,136 bytes. The output is
      // held meanwhile, so the R_RDY for the lost frame must wait for those of the frames held.
      fault_bad_sof[1] = 1;
      for (int burst = 0; burst < 8 && fault_bad_sof[1] > 0; burst++) begin
        sink_hold = 1'b1;
        for (int i = 0; i < 6; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
        source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
        wait_cycles(2500);
        sink_hold = 1'b0;
        drain(30000);
      end
      if (fault_bad_sof[1] > 0) fail("no maximum frame went to link 1 for the lost-frame case");
      wait_cycles(1000);
      if (tally_lost[1] != 1) fail($sformatf("the lost maximum frame on link 1 was found %0d times by BB_SCs", tally_lost[1]));
      if (credit_count[1] != 0 || outstanding_beats(1) != 0)
        fail($sformatf("link 1 still has %0d frames and %0d beats outstanding after the lost frame", credit_count[1], outstanding_beats(1)));
      begin
        int sent_before;
        sent_before = tx_frames[1];
        for (int i = 0; i < 8; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
        drain(60000);
        if (tx_frames[1] < sent_before + 2) fail("link 1 carries no more maximum frames after losing one");
      end
      check_counters("lost frames and R_RDYs");
      recovery_count_case();

      // BB_SC_N changes only across a reset, where both ends start their counts again
      power_on();
      configure(2000, 1);
      form_trunk(4'hF, 1'b0);

      // frame credit runs out
      sink_hold = 1'b1;
      for (int i = 0; i < 200; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b1));
      check_credit_stall("frame credit", BB_CREDIT);
      sink_hold = 1'b0;
      drain(100000);

      // byte credit runs out
      sink_hold = 1'b1;
      for (int i = 0; i < 20; i++) source_queue.push_back(random_frame(250, 0, 1'b0));
      check_credit_stall("byte credit", -1);
      sink_hold = 1'b0;
      drain(100000);
      check_counters("credit exhaustion");

      // a lost R_RDY and a lost frame
      fault_drop_rrdy[0] = 1;
      fault_drop_rrdy[3] = 2;
      fault_drop_frame[2] = 1;
      source_gap_max = 20;
      queue_frames(40, MIN_WORDS, 120, 0);
      drain(100000);
      if (tally_recovered[0] != 1 || tally_recovered[3] != 2) fail("the lost R_RDYs were not all found by BB_SCr");
      if (tally_lost[2] != 1) fail("the lost frame was not found by BB_SCs");

      // the same faults on the other links
      fault_drop_rrdy[1] = 1;
      fault_drop_rrdy[2] = 1;
      fault_drop_frame[0] = 1;
      fault_drop_frame[1] = 1;
      fault_drop_frame[3] = 1;
      queue_frames(40, MIN_WORDS, 120, 0);
      drain(100000);
      if (tally_recovered[1] != 1 || tally_recovered[2] != 1) fail("the lost R_RDYs on links 1 and 2 were not both found by BB_SCr");
      if (tally_lost[0] != 1 || tally_lost[1] != 1 || tally_lost[3] != 1)
        fail($sformatf("lost frames on links 0, 1 and 3 found %0d, %0d and %0d times by BB_SCs", tally_lost[0], tally_lost[1], tally_lost[3]));

      // counts five ahead with a bad check must be ignored
      fault_forge[1] = 2;
      queue_frames(30, MIN_WORDS, 120, 0);
      drain(100000);
      if (fault_forge[1] > 0) fail("the BB_SCs and BB_SCr with a bad check were not sent");

      // All credit is back. BB_SCr words with a bad check reach link 1 while it has frames
      // outstanding, so one taken as good would show as frames beyond its credit.
      sink_hold = 1'b1;
      for (int i = 0; i < 200; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b1));
      begin
        longint start;
        start = cycle;
        while (credit_count[1] < 8 && cycle - start < 4000) next_core_edge();
        forge_check_bits[1] = '{0, 2, 5, 7};
      end
      check_credit_stall("frame credit after recovery", BB_CREDIT);
      if (forge_check_bits[1].size() > 0) fail("the BB_SCr words with a bad check bit were not all sent");
      sink_hold = 1'b0;
      drain(100000);
      check_counters("credit recovery");
      recovery_limit_case(0);
      credit_rounding();
    endtask

    // A BB_SCs with a good check, 100 frames ahead, reaches an idle link whose receiver holds no
    // frame and owes no R_RDY. It recovers exactly DESC_DEPTH frames. The channel takes the
    // R_RDYs out, because the far end has nothing outstanding for them to free.
    task recovery_limit_case(int link);
      int ready_before;
      ready_before = tx_rrdy[link];
      fault_drop_rrdy[link] = DESC_DEPTH;
      forge_ahead[link] = 100;
      while (forge_ahead[link] > 0) next_core_edge();
      wait_cycles(2000);
      if (tx_rrdy[link] - ready_before != DESC_DEPTH)
        fail($sformatf("link %0d sends %0d R_RDYs after a BB_SCs 100 frames ahead with an empty buffer, expected %0d", link,
                       tx_rrdy[link] - ready_before, DESC_DEPTH));
      fault_drop_rrdy[link] = 0;
      check_counters("recovery limit");
    endtask

    // RECOVERED must read back past 0x0FFF, so every link gets 96 forged BB_SCs, each 64 frames
    // ahead, and recovers DESC_DEPTH frames from each (4,224 in all). Four rounds of 64 bring
    // the counts back to where the links' own BB_SCs agree with them.
    task recovery_count_case();
      int ready_before [LINKS];
      longint start;
      bit stuck;
      stuck = 1'b0;
      for (int round = 0; round < 96 && !stuck; round++) begin
        for (int link = 0; link < LINKS; link++) begin
          ready_before[link] = tx_rrdy[link];
          fault_drop_rrdy[link] = DESC_DEPTH;
          forge_ahead[link] = 64;
        end

        start = cycle;
        for (int link = 0; link < LINKS; link++) begin
          while (tx_rrdy[link] - ready_before[link] < DESC_DEPTH && cycle - start < 2000) next_core_edge();
          if (tx_rrdy[link] - ready_before[link] != DESC_DEPTH) begin
            fail($sformatf("link %0d sends %0d R_RDYs after BB_SCs %0d of 96, 64 frames ahead, expected %0d", link,
                           tx_rrdy[link] - ready_before[link], round + 1, DESC_DEPTH));
            stuck = 1'b1;
          end
        end
        wait_cycles(4);
      end

      for (int link = 0; link < LINKS; link++) fault_drop_rrdy[link] = 0;
      check_counters("recovered past 0x0FFF");
    endtask

    // Link partition on its own

    bit lone_running = 1'b0;
    logic lone_reset_drive = 1'b1;
    bit lone_enable_drive = 1'b0;
    bit lone_rx_valid_drive = 1'b0;
    logic [31:0] lone_rx_data_drive = OS_IDLE;
    logic [3:0] lone_rx_ctrl_drive = CTRL_SET;
    bit lone_beat_drive = 1'b0;
    logic [63:0] lone_data_drive = '0;
    bit lone_first_drive = 1'b0;
    bit lone_last_drive = 1'b0;
    bit lone_half_drive = 1'b0;
    logic [2:0] lone_sof_drive = '0;
    logic [2:0] lone_eof_drive = '0;
    bit lone_start_drive = 1'b0;
    bit lone_discard_drive = 1'b0;

    logic in_lone_tx_valid;
    logic [31:0] in_lone_tx_data;
    logic [3:0] in_lone_tx_ctrl;
    logic in_lone_up;
    logic in_lone_drained;
    logic in_lone_entry_free;
    logic in_lone_time_sent;
    logic in_lone_head_valid;
    logic in_lone_head_done;
    logic in_lone_head_error;
    logic in_lone_received;
    logic in_lone_crc_error;
    logic in_lone_underrun;

    longint lone_cycle = 0;

    // Frames for the transmitter. Word i of frame f is at f * 1024 + i, and the cycle in which
    // beat b went to dist_valid at f * 512 + b.
    logic [31:0] lone_words [int];
    longint lone_beat_at [int];
    int lone_frame_words [$];
    int lone_frame_sof [$];
    int lone_frame_eof [$];
    int lone_frame_empty [$];
    int lone_source_frame = 0;
    int lone_source_beat = 0;
    int lone_queued = 0;
    int lone_started = 0;
    bit lone_turn_open = 1'b0;
    bit lone_turns_held = 1'b0;

    // transmit monitor
    localparam int LONE_BETWEEN = 0;
    localparam int LONE_CONTENT = 1;
    localparam int LONE_AFTER_CRC = 2;
    localparam int LONE_SKIPPING = 3;
    int lone_tx_state = LONE_BETWEEN;
    int lone_tx_frame = 0;
    int lone_tx_index = 0;
    logic [31:0] lone_tx_crc;
    int lone_underrun_at = -1;
    logic [31:0] lone_crc_seen [int];
    int lone_underruns = 0;
    int lone_underrun_events = 0;
    int lone_complete = 0;

    // receive side
    logic [35:0] lone_rx_queue [$];
    bit lone_rx_turn = 1'b0;
    bit lone_loopback = 1'b0;
    int lone_received_events = 0;
    bit lone_resetting = 1'b0;
    int lone_crc_events = 0;
    bit lone_head_errors [$];
    int lone_discard_wait = 0;

    // An underrun must come where the buffer ran empty. A beat reaches the link about six
    // cycles after dist_valid, so one given longer ago than this was there in time.
    localparam int LONE_BEAT_CYCLES = 8;

    // trials of the disable against a frame's free
    localparam int DOWN_SWEEP = 14;
    localparam int DOWN_SWEEP_FROM = 22;

    function void lone_add_frame(logic [31:0] words [$], int sof, int eof, int empty_percent);
      int frame;
      frame = lone_frame_words.size();
      foreach (words[i]) lone_words[frame * 1024 + i] = words[i];
      lone_frame_words.push_back(words.size());
      lone_frame_sof.push_back(sof);
      lone_frame_eof.push_back(eof);
      lone_frame_empty.push_back(empty_percent);
    endfunction

    function void lone_close_frame();
      lone_tx_state = LONE_BETWEEN;
      lone_tx_frame++;
      progress_cycle = cycle;
    endfunction

    function void lone_check_word();
      word_kind_e kind;
      logic [31:0] data;
      int frame;
      int words;
      data = in_lone_tx_data;
      frame = lone_tx_frame;
      if (in_lone_tx_valid !== 1'b1) begin
        if (lone_tx_state != LONE_BETWEEN)
          fail($sformatf("lone partition: link_tx_valid low inside frame %0d after %0d words", frame, lone_tx_index));
        else
          fail("lone partition: link_tx_valid low while the PCS is ready");
        return;
      end
      kind = classify(data, in_lone_tx_ctrl, 1'b0);
      words = frame < lone_frame_words.size() ? lone_frame_words[frame] : 0;
      case (lone_tx_state)
        LONE_BETWEEN: begin
          if (kind == W_SOF) begin
            if (frame >= lone_started) fail("lone partition: a SOF with no frame that had its turn");
            else if (sof_code(data) != lone_frame_sof[frame])
              fail($sformatf("lone partition: frame %0d starts with SOF code %0d, sent with %0d", frame, sof_code(data),
                             lone_frame_sof[frame]));
            lone_tx_state = LONE_CONTENT;
            lone_tx_index = 0;
            lone_tx_crc = CRC_PRESET;
            lone_underrun_at = -1;
          end else if (kind == W_DATA || kind == W_EOF)
            fail($sformatf("lone partition: %s (%08h) between frames", kind_name(kind), data));
        end
        LONE_CONTENT: begin
          if (kind == W_DATA && lone_tx_index < words && data == lone_words[frame * 1024 + lone_tx_index]) begin
            lone_tx_crc = crc_update(lone_tx_crc, data);
            lone_tx_index++;
          end else if (kind == W_DATA && data == crc_word(lone_tx_crc)) begin
            lone_crc_seen[frame] = data;
            lone_tx_state = LONE_AFTER_CRC;
            if (lone_tx_index < words) begin
              int beat;
              lone_underrun_at = lone_tx_index;
              beat = lone_tx_index / 2;
              if (lone_tx_index % 2 != 0)
                fail($sformatf("lone partition: frame %0d runs out of beats after %0d words, inside a beat", frame, lone_tx_index));
              else if (lone_beat_at.exists(frame * 512 + beat) && lone_beat_at[frame * 512 + beat] + LONE_BEAT_CYCLES < lone_cycle)
                fail($sformatf("lone partition: frame %0d ends early after %0d words, but beat %0d came %0d cycles before its CRC",
                               frame, lone_tx_index, beat, lone_cycle - lone_beat_at[frame * 512 + beat]));
            end
          end else if (kind == W_DATA) begin
            fail($sformatf("lone partition: frame %0d word %0d is %08h, expected %08h or its CRC %08h", frame, lone_tx_index, data,
                           lone_tx_index < words ? lone_words[frame * 1024 + lone_tx_index] : 32'h0, crc_word(lone_tx_crc)));
            lone_tx_state = LONE_SKIPPING;
          end else begin
            fail($sformatf("lone partition: %s (%08h) inside frame %0d after %0d words", kind_name(kind), data, frame, lone_tx_index));
            if (kind == W_EOF) lone_close_frame();
            else lone_tx_state = LONE_SKIPPING;
          end
        end
        LONE_AFTER_CRC: begin
          if (kind != W_EOF) begin
            fail($sformatf("lone partition: %s (%08h) after the CRC of frame %0d", kind_name(kind), data, frame));
            lone_tx_state = LONE_SKIPPING;
          end else begin
            if (lone_underrun_at >= 0) begin
              lone_underruns++;
              if (eof_code(data, 1'b0) != EOFA)
                fail($sformatf("lone partition: frame %0d runs out of beats and ends in EOF code %0d, not EOFa", frame,
                               eof_code(data, 1'b0)));
            end else begin
              lone_complete++;
              if (eof_code(data, 1'b0) != lone_frame_eof[frame])
                fail($sformatf("lone partition: frame %0d ends in EOF code %0d, sent with %0d", frame, eof_code(data, 1'b0),
                               lone_frame_eof[frame]));
            end
            lone_close_frame();
          end
        end
        default: if (kind == W_EOF) lone_close_frame();
      endcase
    endfunction

    function void lone_drive();
      int frame;
      int words;
      lone_beat_drive = 1'b0;
      lone_start_drive = 1'b0;
      lone_discard_drive = 1'b0;

      // beats, with the frame's share of empty cycles and never more than the buffer holds
      frame = lone_source_frame;
      if (frame < lone_frame_words.size() && lone_queued < 250 && !chance(lone_frame_empty[frame])) begin
        int beat;
        words = lone_frame_words[frame];
        beat = lone_source_beat;
        lone_beat_drive = 1'b1;
        lone_data_drive[63:32] = lone_words[frame * 1024 + 2 * beat];
        lone_data_drive[31:0] = 2 * beat + 1 < words ? lone_words[frame * 1024 + 2 * beat + 1] : 32'h0;
        lone_first_drive = beat == 0;
        lone_last_drive = beat == frame_beats(words) - 1;
        lone_half_drive = lone_last_drive && words % 2 == 1;
        lone_sof_drive = 3'(lone_frame_sof[frame]);
        lone_eof_drive = 3'(lone_frame_eof[frame]);
        lone_beat_at[frame * 512 + beat] = lone_cycle;
        lone_queued++;
        lone_source_beat++;
        if (lone_source_beat == frame_beats(words)) begin
          lone_source_frame++;
          lone_source_beat = 0;
        end
      end

      // a frame has its turn in the cycle after its first beat
      if (lone_started < lone_frame_words.size() && !lone_turn_open && !lone_turns_held && lone_beat_at.exists(lone_started * 512) &&
          lone_beat_at[lone_started * 512] < lone_cycle) begin
        lone_start_drive = 1'b1;
        lone_started++;
        lone_turn_open = 1'b1;
      end

      // received frames are discarded once closed, a few cycles apart for the heads to move up
      if (lone_discard_wait > 0) lone_discard_wait--;
      else if (in_lone_head_valid === 1'b1 && in_lone_head_done === 1'b1) begin
        lone_discard_drive = 1'b1;
        lone_head_errors.push_back(in_lone_head_error === 1'b1);
        lone_discard_wait = 8;
      end

      // The link comes up in loopback, and then receives idles and the frames queued here at
      // about line rate
      if (lone_loopback) begin
        lone_rx_valid_drive = in_lone_tx_valid === 1'b1;
        lone_rx_data_drive = in_lone_tx_data;
        lone_rx_ctrl_drive = in_lone_tx_ctrl;
        return;
      end
      lone_rx_turn = !lone_rx_turn;
      lone_rx_valid_drive = lone_rx_turn;
      lone_rx_data_drive = OS_IDLE;
      lone_rx_ctrl_drive = CTRL_SET;
      if (lone_rx_turn && lone_rx_queue.size() > 0) {lone_rx_ctrl_drive, lone_rx_data_drive} = lone_rx_queue.pop_front();
    endfunction

    function void lone_step();
      lone_cycle++;

      // The partition's registers start from any state, and its outputs are sampled from its
      // first clock edge, before the reset has reached them, so they are not read until the
      // reset ends
      if (lone_resetting) begin
        lone_drive();
        return;
      end
      if (in_lone_underrun === 1'b1) lone_underrun_events++;
      if (in_lone_received === 1'b1) lone_received_events++;
      if (in_lone_crc_error === 1'b1) lone_crc_events++;
      if (in_lone_entry_free === 1'b1) lone_queued--;
      if (in_lone_time_sent === 1'b1) lone_turn_open = 1'b0;
      if (in_lone_up === 1'b1) lone_check_word();
      lone_drive();
    endfunction

    task lone_power_on();
      longint start;
      power_on();
      lone_resetting = 1'b1;
      lone_running = 1'b1;
      lone_reset_drive = 1'b0;
      lone_queued = 0;
      lone_turn_open = 1'b0;
      lone_tx_state = LONE_BETWEEN;
      lone_enable_drive = 1'b0;
      wait_cycles(6);
      lone_reset_drive = 1'b1;
      wait_cycles(6);
      lone_resetting = 1'b0;
      lone_enable_drive = 1'b1;
      lone_loopback = 1'b1;
      start = cycle;
      while (in_lone_up !== 1'b1 && cycle - start < 2000) next_core_edge();
      if (in_lone_up !== 1'b1) fail("lone partition: the link does not come up");
      lone_loopback = 1'b0;
      wait_cycles(20);
    endtask

    task lone_wait_frames(int count, int limit);
      longint start;
      start = cycle;
      while (lone_tx_frame < count && cycle - start < limit) next_core_edge();
      if (lone_tx_frame < count) fail($sformatf("lone partition: %0d of %0d frames sent after %0d cycles", lone_tx_frame, count, limit));
    endtask

    function void lone_receive(logic [31:0] content [$], logic [31:0] crc);
      lone_rx_queue.push_back({CTRL_SET, time_first(16'h3A5C)});
      lone_rx_queue.push_back({CTRL_SET, time_second(16'h3A5C)});
      lone_rx_queue.push_back({CTRL_SET, sof_word(2)});
      foreach (content[i]) lone_rx_queue.push_back({CTRL_DATA, content[i]});
      lone_rx_queue.push_back({CTRL_DATA, crc});
      lone_rx_queue.push_back({CTRL_SET, eof_word(1)});
    endfunction

    task lone_wait_heads(int count);
      longint start;
      start = cycle;
      while (lone_head_errors.size() < count && cycle - start < 1000) next_core_edge();
      if (lone_head_errors.size() < count) fail($sformatf("lone partition: %0d of %0d received frames closed", lone_head_errors.size(), count));
    endtask

    // The Fibre Channel CRC-32 of the content bytes 0x00 to 0x17, sent low byte first, is
    // 8295A696, so the CRC word on the link is 96A69582. The same frame must be received good,
    // and with the CRC word of the other bit order as a CRC error.
    task standard_crc();
      logic [31:0] content [$];
      lone_power_on();
      for (int i = 0; i < 6; i++) content.push_back({8'(4 * i), 8'(4 * i + 1), 8'(4 * i + 2), 8'(4 * i + 3)});
      lone_add_frame(content, 0, 1, 0);
      lone_wait_frames(1, 2000);
      if (!lone_crc_seen.exists(0)) fail("standard CRC: the frame carries no CRC word");
      else if (lone_crc_seen[0] != 32'h96A6_9582)
        fail($sformatf("standard CRC: the frame of bytes 00 to 17 carries CRC word %08h, expected 96A69582", lone_crc_seen[0]));

      lone_receive(content, 32'h96A6_9582);
      lone_wait_heads(1);
      lone_receive(content, 32'hF7CD_3B61);
      lone_wait_heads(2);
      wait_cycles(20);
      if (lone_received_events != 2) fail($sformatf("standard CRC: %0d of 2 frames counted as received", lone_received_events));
      if (lone_head_errors.size() == 2) begin
        if (lone_head_errors[0]) fail("standard CRC: the frame with CRC word 96A69582 is received with an error");
        if (!lone_head_errors[1]) fail("standard CRC: the frame with CRC word F7CD3B61 is received without an error");
      end
      if (lone_crc_events != 1) fail($sformatf("standard CRC: %0d CRC errors counted, expected 1", lone_crc_events));
      lone_running = 1'b0;
    endtask

    // Frames of 100 to 534 words start as soon as their first beat is in, and their beats come
    // with 40 to 80% of the cycles empty. Every frame goes out without a gap, each one whole or
    // ending in its CRC and EOFa where the buffer ran empty.
    task empty_buffer();
      int first;
      int frames_planned;
      longint start;
      lone_power_on();
      first = lone_frame_words.size();
      frames_planned = 12;
      for (int i = 0; i < frames_planned; i++) begin
        logic [31:0] words [$];
        int length;
        length = random_range(100, MAX_WORDS);
        for (int w = 0; w < length; w++) words.push_back(random_word());
        lone_add_frame(words, random_range(0, 7), random_eof(0), random_range(40, 80));
      end
      lone_wait_frames(first + frames_planned, 40000);

      // The source stays ahead of the framer's reports, so the last pulses get a few cycles more
      start = cycle;
      while (lone_source_frame < lone_frame_words.size() && cycle - start < 20000) next_core_edge();
      wait_cycles(20);
      note($sformatf("empty buffer: %0d frames whole, %0d ended by an underrun, %0d underrun events", lone_complete,
                     lone_underruns, lone_underrun_events));
      if (lone_underruns == 0) fail("empty buffer: no frame ran out of beats, the case is not reached");
      if (lone_underrun_events != lone_underruns)
        fail($sformatf("empty buffer: %0d underrun events for %0d frames that ended in EOFa", lone_underrun_events, lone_underruns));
      lone_running = 1'b0;
    endtask

    // The partition on its own raises link_drained soon after an idle link is disabled. It
    // keeps it low while the disabled link still has a frame in its transmit table, and
    // raises it once that frame has had its turn and been dropped.
    task drained_status();
      logic [31:0] words [$];
      longint start;
      int high_cycles;
      lone_power_on();
      if (in_lone_drained !== 1'b0) fail("drained status: link_drained is high while the link is up");

      // idle link disabled
      lone_enable_drive = 1'b0;
      start = cycle;
      while (in_lone_drained !== 1'b1 && cycle - start < 40) next_core_edge();
      if (in_lone_drained !== 1'b1)
        fail($sformatf("drained status: link_drained is still low %0d cycles after an idle link was disabled", cycle - start));

      // enabled again, and a frame queued without its turn
      lone_enable_drive = 1'b1;
      lone_loopback = 1'b1;
      start = cycle;
      while (in_lone_up !== 1'b1 && cycle - start < 2000) next_core_edge();
      if (in_lone_up !== 1'b1) fail("drained status: the link does not come up after the enable");
      lone_loopback = 1'b0;
      wait_cycles(20);
      if (in_lone_drained !== 1'b0) fail("drained status: link_drained is high while the link is up again");
      lone_turns_held = 1'b1;
      for (int i = 0; i < 20; i++) words.push_back(random_word());
      lone_add_frame(words, 1, 1, 0);
      start = cycle;
      while (lone_source_frame < lone_frame_words.size() && cycle - start < 200) next_core_edge();
      wait_cycles(10);

      // disabled with the frame still in the table
      lone_enable_drive = 1'b0;
      high_cycles = 0;
      repeat (60) begin
        next_core_edge();
        if (in_lone_drained !== 1'b0) high_cycles++;
      end
      if (high_cycles > 0)
        fail($sformatf("drained status: link_drained is high in %0d of 60 cycles while a frame waits in the transmit table", high_cycles));

      // the frame has its turn and is dropped, which empties the table
      lone_turns_held = 1'b0;
      start = cycle;
      while (in_lone_drained !== 1'b1 && cycle - start < 60) next_core_edge();
      if (in_lone_drained !== 1'b1)
        fail($sformatf("drained status: link_drained is still low %0d cycles after the queued frame had its turn", cycle - start));
      if (lone_queued != 0) fail($sformatf("drained status: %0d transmit buffer entries are not freed after the drop", lone_queued));
      lone_running = 1'b0;
    endtask

    // Every R_RDY and BB_SCr on link 0 is lost while 120 minimum frames go out, so link 0
    // spends its whole frame credit and its receiver frees every frame. Once the line is clean
    // nothing else is due at either end, and only the counts can bring the credit back.
    task lost_credit_counts();
      int sent_before;
      quiet_links();
      set_links(1'b1, 40, 40, 40, 40);
      power_on();
      configure(2000, 4);
      form_trunk(4'b0011, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;

      fault_drop_rrdy[0] = 100000;
      fault_drop_scr[0] = 100000;
      for (int i = 0; i < 120; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
      drain(40000);
      wait_cycles(300);
      if (credit_count[0] < BB_CREDIT)
        fail($sformatf("lost credit counts: link 0 has %0d frames outstanding after the losses, the case is not reached",
                       credit_count[0]));
      fault_drop_rrdy[0] = 0;
      fault_drop_scr[0] = 0;
      note($sformatf("lost credit counts: line clean, link 0 has %0d frames outstanding", credit_count[0]));

      sent_before = tx_frames[0];
      for (int i = 0; i < 120; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
      drain(60000);
      if (tx_frames[0] == sent_before) fail("lost credit counts: link 0 carries none of the 120 frames offered after the line is clean");
      else note($sformatf("lost credit counts: link 0 carries %0d of the 120 frames", tx_frames[0] - sent_before));

      sink_hold = 1'b1;
      for (int i = 0; i < 120; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
      wait_credit_spent("lost credit counts", 4'b0011);
      sink_hold = 1'b0;
      drain(60000);
      check_counters("lost credit counts");
    endtask

    // With the output held, every link of the mask fills its far end with exactly its frame
    // credit and then takes no frame
    task wait_credit_spent(string what, logic [3:0] mask);
      longint start;
      bit spent;
      start = cycle;
      do begin
        wait_cycles(20);
        spent = cycle - progress_cycle > 300 && dispatch_order.size() == sent_total + skipped_total;
        for (int link = 0; link < LINKS; link++) if (mask[link] && credit_count[link] < BB_CREDIT) spent = 1'b0;
      end while (!spent && cycle - start < 6000);
      wait_cycles(200);
      for (int link = 0; link < LINKS; link++)
        if (mask[link] && tx_frames_session[link] - tx_rrdy[link] - dropped_on[link] + lost_found[link] != BB_CREDIT)
          fail($sformatf("%s: link %0d fills the far end with %0d frames, expected %0d (%0d outstanding)", what, link,
                         tx_frames_session[link] - tx_rrdy[link] - dropped_on[link] + lost_found[link], BB_CREDIT, credit_count[link]));
    endtask

    // One byte in error in every word of all four lines for 6,000 cycles, while the receivers
    // free a full window of minimum frames each, then clean lines. Every R_RDY, BB_SCr and
    // FREED of that time is lost, and since no primitive sequence forms the links stay up.
    task noisy_lines();
      longint noise_end;
      longint down_before;
      int sent_before [LINKS];
      quiet_links();
      set_links(1'b1, 40, 40, 40, 40);
      power_on();
      configure(2000, 4);
      form_trunk(4'hF, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;

      // every link spends its frame credit, and no frame is left on a line
      sink_hold = 1'b1;
      for (int i = 0; i < 200; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
      wait_credit_spent("noisy lines: before the noise", 4'hF);
      for (int link = 0; link < LINKS; link++) sent_before[link] = tx_frames[link];

      noise_end = cycle + 6000;
      down_before = link_down_cycle;
      for (int link = 0; link < LINKS; link++) noise_until[link] = noise_end;
      sink_hold = 1'b0;
      while (cycle < noise_end) next_core_edge();
      if (link_down_cycle != down_before) fail($sformatf("noisy lines: a link goes down at cycle %0d in the noise", link_down_cycle));
      for (int link = 0; link < LINKS; link++)
        if (tx_frames[link] != sent_before[link]) fail($sformatf("noisy lines: link %0d sends a frame into the noise", link));
      note($sformatf("noisy lines: clean again, %0d %0d %0d %0d frames outstanding", credit_count[0], credit_count[1],
                     credit_count[2], credit_count[3]));

      // The noise spans three marker rounds, so the members leave and join again
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 4 * marker_period + 6000, "noisy lines: trunk after the noise");
      for (int i = 0; i < 120; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
      drain(40000);
      for (int link = 0; link < LINKS; link++)
        if (tx_frames[link] == sent_before[link]) fail($sformatf("noisy lines: link %0d carries no frame after the noise", link));

      sink_hold = 1'b1;
      for (int i = 0; i < 200; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
      wait_credit_spent("noisy lines: frame credit after the noise", 4'hF);
      sink_hold = 1'b0;
      drain(100000);
      check_counters("noisy lines");
    endtask

    // A disable that lands in the cycle in which a frame is freed. The frame belongs to the
    // session that ends, so the next session returns one R_RDY for each frame it receives.
    // Each trial sweeps the free against the disable by one cycle.
    task down_at_free();
      int link;
      int tag;
      int spacer;
      longint start;
      longint down_seen;
      link = 1;
      quiet_links();
      set_links(1'b0, 6, 6, 6, 6);
      power_on();
      configure(500, 0);
      form_trunk(4'b0011, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;
      held_rule[link] = 1'b1;
      for (int trial = 0; trial < DOWN_SWEEP; trial++) begin
        int delay;
        delay = trial / 2;
        for (int i = 0; i < 3; i++) begin
          spacer = new_frame(MIN_WORDS, 0, 0, P_RANDOM);
          source_queue.push_back(spacer);
          drain(20000);
          if (frames[spacer].link == 0) break;
        end

        // A frame of 30 or 31 beats granted and held, then freed as the disable lands. The
        // longer frame is freed a cycle later, which covers the cycles between two delays.
        sink_hold = 1'b1;
        tag = random_frame(60 + 2 * (trial % 2), 0, 1'b0);
        source_queue.push_back(tag);
        start = cycle;
        while (!(in_sw_out_valid === 1'b1 && in_sw_out_data[55:32] == 24'(tag)) && cycle - start < 3000) next_core_edge();
        if (frames[tag].link != link) fail($sformatf("down at free, trial %0d: frame %0d went to link %0d", trial, tag, frames[tag].link));
        next_apb_edge();
        fork
          begin
            wait_cycles(DOWN_SWEEP_FROM + delay);
            sink_hold = 1'b0;
          end
          begin
            repeat (16) next_apb_edge();
            reg_write(REG_CTRL, 32'h0000_0011);
          end
          begin
            start = cycle;
            while (!tx_down[link] && cycle - start < 1000) next_core_edge();
            down_seen = cycle;
          end
        join
        wait_cycles(100);
        note($sformatf("down at free, trial %0d: last beat out %0d cycles after link %0d went down", trial, frames[tag].last_out - down_seen,
                       link));
        reg_write(REG_CTRL, 32'h0000_0031);
        wait_status(status_formed(4'b0011), 32'h0001_0FFF, 4 * marker_period + 3000,
                    $sformatf("down at free, trial %0d: link %0d joining", trial, link));

        // three frames on the link in its new session
        for (int i = 0; i < 6; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
        drain(20000);
        check_ready_returned($sformatf("down at free, trial %0d", trial));
      end
      held_rule[link] = 1'b0;
      check_counters("down at free");
    endtask

    task run_drift();
      set_links(1'b1, 30, 60, 45, 20);
      power_on();
      configure(2000, 4);
      form_trunk(4'hF, 1'b0);
      check_latencies("before drift");

      // link 0 gains a word and link 1 loses one every 700 cycles, under traffic that
      // leaves the transmit buffers nearly empty
      source_gap_min = 8;
      source_gap_max = 16;
      queue_frames(360, MIN_WORDS, 24, 0);
      for (int step = 0; step < 10; step++) begin
        wait_cycles(700);
        insert_idle[0]++;
        delete_idle[1]++;
      end
      drain(200000);
      if (insert_idle[0] > 0 || delete_idle[1] > 0) fail("the channel could not move the latencies as planned");
      note($sformatf("channel latencies now %0d %0d %0d %0d", channel_latency[0], channel_latency[1], channel_latency[2], channel_latency[3]));
      check_latencies("after drift");
      check_counters("drift");

      // short frames offered faster than the links carry them, so the transmit buffers
      // hold different amounts of work on each link
      note("short frames above the links' rate");
      source_gap_min = 0;
      source_gap_max = 4;
      queue_frames(120, MIN_WORDS, 24, 0);
      drain(200000);
      check_counters("short frames above the links' rate");

      // Frame k on link 0, k+1 on link 1 a few cycles later, link 0 moved by +5 cycles and
      // link 1 by -5 between the marker round and the frames, first with the guard, then without.
      // Link 0 is the slower link here, so frame k reaches the merge several cycles after frame
      // k+1's corrected time. GUARD 16 must keep the order and GUARD 0 lets k+1 overtake, so the case
      // shows that the guard is what keeps the order.
      set_links(1'b0, 300, 200, 20, 20);
      power_on();
      configure(2500, 4);
      form_trunk(4'b0011, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;
      for (int guard_case = 0; guard_case < 2; guard_case++) begin
        int pair [2];
        int spacer;
        if (guard_case == 1) reg_write(REG_GUARD, 0);
        for (int i = 0; i < 3; i++) begin
          spacer = new_frame(MIN_WORDS, 0, 0, P_RANDOM);
          source_queue.push_back(spacer);
          drain(20000);
          if (frames[spacer].link == 1) break;
        end
        wait_round();
        pair[0] = new_frame(MIN_WORDS, 1, 1, P_RANDOM);
        pair[1] = new_frame(MIN_WORDS, 2, 1, P_RANDOM);
        frames[pair[0]].reorder_allowed = guard_case == 1;
        frames[pair[1]].reorder_allowed = guard_case == 1;
        insert_idle[0] += 5;
        delete_idle[1] += 5;
        wait_cycles(20);
        source_queue.push_back(pair[0]);
        source_queue.push_back(pair[1]);
        drain(20000);
        if (frames[pair[0]].link != 0 || frames[pair[1]].link != 1)
          fail($sformatf("opposite drift: the pair went to links %0d and %0d, not 0 and 1", frames[pair[0]].link, frames[pair[1]].link));
        else if (guard_case == 1 && frames[pair[1]].first_out > frames[pair[0]].first_out)
          fail("opposite drift with GUARD at 0: frame k+1 does not overtake frame k, so the case does not test the guard");
        else note($sformatf("opposite drift, GUARD %0d: frame %0s first", guard_case == 0 ? 16 : 0,
                            frames[pair[0]].first_out < frames[pair[1]].first_out ? "k" : "k+1"));
      end
      reg_write(REG_GUARD, 16);
      check_counters("opposite drift");
    endtask

    task wait_round();
      longint start;
      bit fresh;
      start = cycle;
      forever begin
        fresh = 1'b1;
        for (int link = 0; link < LINKS; link++)
          if (link_enabled[link] && last_good_marker[link] <= start) fresh = 1'b0;
        if (fresh || cycle - start > 2 * marker_period + 4000) break;
        wait_cycles(20);
      end
      wait_cycles(100);
    endtask

    // Clears of FRAMES_IN and FRAMES_OUT while minimum frames pass every few cycles, so that
    // some clears meet an event. The count read back may hold only events from the start of
    // the clearing write on. Which of the clear and a same-cycle event acts first cannot be
    // told from the ports, since the core cycle of the clear is not seen there.
    task clear_race_case();
      longint write_start;
      longint read_end;
      logic [31:0] value;
      logic [11:0] address;
      int upper;
      int tag;
      source_gap_min = 0;
      source_gap_max = 0;
      for (int i = 0; i < 360; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
      wait_cycles(400);
      for (int trial = 0; trial < 32; trial++) begin
        address = trial % 2 == 0 ? REG_FRAMES_IN : REG_FRAMES_OUT;
        wait_cycles(random_range(24, 40));
        write_start = cycle;
        reg_write(address, 32'h0);
        reg_read(address, value);
        read_end = cycle;
        upper = 0;
        for (int i = dispatch_order.size() - 1; i >= 0; i--) begin
          tag = dispatch_order[i];
          if (frames[tag].dispatched < write_start - 3000) break;
          if (address == REG_FRAMES_IN && frames[tag].dispatched >= write_start - 8 && frames[tag].dispatched <= read_end) upper++;
          if (address == REG_FRAMES_OUT && frames[tag].state == FS_OUTPUT && frames[tag].last_out >= write_start - 8 &&
              frames[tag].first_out <= read_end) upper++;
        end
        if (value > upper)
          fail($sformatf("%s reads %0d after a clear, but only %0d frames passed from the clearing write to the read",
                         address == REG_FRAMES_IN ? "FRAMES_IN" : "FRAMES_OUT", value, upper));
      end
      drain(50000);
      reg_write(REG_FRAMES_IN, 32'h0);
      reg_write(REG_FRAMES_OUT, 32'h0);
      tally_in = 0;
      tally_out = 0;
    endtask

    task run_holdoff();
      longint release_cycle;
      set_links(1'b0, 4, 12, 20, 28);
      power_on();
      configure(2500, 0);
      reg_write(REG_HOLD_TIME, 3000);
      form_trunk(4'hF, 1'b0);
      source_gap_max = 30;
      queue_frames(20, MIN_WORDS, 100, 0);
      drain(50000);

      // with BB_SC_N at 0 no BB_SCs or BB_SCr goes out, and forged ones five ahead are ignored
      fault_forge[0] = 2;
      fault_forge[2] = 2;
      queue_frames(20, MIN_WORDS, 100, 0);
      drain(50000);
      if (fault_forge[0] + fault_forge[2] > 0) fail("the forged BB_SCs and BB_SCr were not all sent");
      clear_race_case();

      // long hold-off with traffic
      sink_hold = 1'b1;
      queue_frames(220, MIN_WORDS, 60, 0);
      wait_cycles(9000);
      release_cycle = cycle;
      for (int i = order_position; i < dispatch_order.size(); i++)
        if (frames[dispatch_order[i]].state == FS_DISPATCHED &&
            (frames[dispatch_order[i]].sof_received < 0 || frames[dispatch_order[i]].sof_received < release_cycle - hold_time + 100)) begin
          frames[dispatch_order[i]].discard_allowed = 1'b1;
          if (frames[dispatch_order[i]].link >= 0) discardable[frames[dispatch_order[i]].link]++;
        end
      hold_released = release_cycle;
      outputs_after_hold = '{default: 0};
      sink_hold = 1'b0;
      drain(100000);
      note($sformatf("%0d frames discarded after the hold-off", tally_discarded));
      if (tally_discarded == 0) fail("no frame was discarded after a hold-off of three HOLD_TIMEs");
      hold_released = -1;
      check_counters("hold-off");

      // A HOLD_TIME of 100 cycles under heavy backpressure, so that frames of a link are
      // discarded while others of the same link are read out
      reg_write(REG_HOLD_TIME, 100);
      sink_ready_percent = 20;
      source_gap_max = 2;
      queue_frames(400, MIN_WORDS, 12, 0);
      drain(100000);
      sink_ready_percent = 100;
      note($sformatf("%0d frames discarded with HOLD_TIME at 100 cycles", tally_discarded));
      if (tally_discarded == 0) fail("no frame was discarded with HOLD_TIME at 100 cycles and sw_out_ready high one cycle in five");
      check_ready_returned("short hold time");
      check_counters("short hold time");

      // Every descriptor of the FIFO in use at once, and then again with other frames. The
      // first fill ends every frame in EOFa, the second in a normal EOF.
      reg_write(REG_HOLD_TIME, reset_value(REG_HOLD_TIME));
      sink_hold = 1'b1;
      for (int i = 0; i < 200; i++) source_queue.push_back(new_frame(MIN_WORDS + i % 2, random_range(0, 7), EOFA, P_RANDOM));
      check_credit_stall("descriptors full of aborted frames", BB_CREDIT);
      sink_hold = 1'b0;
      drain(100000);

      // credit is whole after the forged counts
      sink_hold = 1'b1;
      for (int i = 0; i < 200; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
      check_credit_stall("frame credit with BB_SC_N at 0", BB_CREDIT);
      sink_hold = 1'b0;
      drain(100000);
      check_counters("after the hold-off");
    endtask

    task run_resets();
      logic [31:0] value;
      bit error;
      bit aborted;
      logic [31:0] frames_in;
      int first;
      run_short_resets();
      set_links(1'b0, 6, 14, 22, 30);
      power_on();
      configure(2500, 4);
      form_trunk(4'hF, 1'b0);
      source_gap_max = 10;
      queue_frames(180, MIN_WORDS, 200, 0);
      while (!(dispatch_order.size() >= 60)) next_core_edge();

      // Core reset alone, in mid-traffic, asserted during a write. Either outcome of that write
      // is allowed, and the reset clears GUARD in both.
      fork
        apb_access(1'b1, REG_GUARD, 32'h0000_0033, 4'hF, value, error, aborted);
        begin
          repeat (2) next_apb_edge();
          #(apb_period_ns * 0.3);
          set_resets(1'b0, apb_reset_drive);
          note("core_rst_n asserted");
        end
      join
      note($sformatf("a write across the start of core reset completes %s", error ? "with apb_pslverr" : "normally"));

      // accesses that start and end inside the reset
      repeat (4) next_apb_edge();
      apb_access(1'b1, REG_CTRL, 32'h0000_00F1, 4'hF, value, error, aborted);
      if (!error) fail("a write during core reset completes without apb_pslverr");
      apb_access(1'b0, REG_GUARD, '0, 4'h0, value, error, aborted);
      if (!error) fail("a read during core reset completes without apb_pslverr");

      // a write that starts in reset and ends after it has no effect exactly when it reports apb_pslverr
      fork
        apb_access(1'b1, REG_SKEW_TOLERANCE, 32'h0000_002A, 4'hF, value, error, aborted);
        begin
          next_apb_edge();
          #(apb_period_ns * 0.6);
          set_resets(1'b1, apb_reset_drive);
          note("core_rst_n released");
        end
      join
      if (!error) mirror_write(REG_SKEW_TOLERANCE, 32'h2A);
      reg_expect(REG_SKEW_TOLERANCE, error ? 32'd16 : 32'h2A, "SKEW_TOLERANCE after a write across the end of core reset");
      reg_write(REG_SKEW_TOLERANCE, 16);
      reg_expect(REG_GUARD, 32'd16, "GUARD after core reset");

      // a second reset, and an access within three APB cycles of the core leaving it
      next_core_edge();
      #(core_period_ns * 0.3);
      set_resets(1'b0, apb_reset_drive);
      wait_cycles(6);
      #(core_period_ns * 0.6);
      set_resets(1'b1, apb_reset_drive);
      fork
        begin
          next_core_edge();
          next_core_edge();
          apb_access(1'b1, REG_GUARD, 32'h0000_0022, 4'hF, value, error, aborted);
          if (!error) mirror_write(REG_GUARD, 32'h22);
        end
      join
      reg_expect(REG_GUARD, error ? 32'd16 : 32'h22, "GUARD after a write right after core reset");
      reg_expect(REG_CTRL, 32'h0, "CTRL after core reset");
      reg_expect(REG_STATUS, 32'h0, "STATUS after core reset");
      reg_expect(REG_MARKER_PERIOD, reset_value(REG_MARKER_PERIOD), "MARKER_PERIOD after core reset");
      reg_expect(REG_FRAMES_IN, 32'h0, "FRAMES_IN after core reset");
      reg_expect(REG_FRAMES_OUT, 32'h0, "FRAMES_OUT after core reset");
      for (int link = 0; link < LINKS; link++) reg_expect(REG_OFFSET + 12'(4 * link), 32'h0, "OFFSET after core reset");
      wait_cycles(300);
      if (dispatch_order.size() != order_position) fail("sw_in took a frame after core reset with no link enabled");
      reg_write(REG_GUARD, 16);
      configure(2500, 4);
      first = dispatch_order.size();
      form_trunk(4'hF, 1'b0);
      while (!(dispatch_order.size() >= first + 60)) next_core_edge();

      // APB reset alone, in mid-traffic
      reg_read(REG_FRAMES_IN, frames_in);
      fork
        begin
          apb_access(1'b1, REG_GUARD, 32'h0000_0014, 4'hF, value, error, aborted);
        end
        begin
          repeat (2) next_apb_edge();
          #(apb_period_ns * 0.3);
          set_resets(core_reset_drive, 1'b0);
          note("apb_rst_n asserted");
        end
      join
      repeat (5) next_apb_edge();

      // the first access is on the bus in the cycle in which the reset is released
      apb_request_release = 1'b1;
      reg_read(REG_CTRL, value);
      if (value != 32'h0000_00F1) fail($sformatf("CTRL reads %08h after APB reset, expected 000000f1", value));
      reg_read(REG_GUARD, value);
      if (value != 32'd16 && value != 32'h14) fail($sformatf("GUARD reads %08h after an aborted write of 14", value));
      guard_cycles = int'(value);
      reg_read(REG_FRAMES_IN, value);
      if (value < frames_in) fail($sformatf("FRAMES_IN went from %0d to %0d across an APB reset", frames_in, value));
      reg_expect(REG_STATUS, status_formed(4'hF), "STATUS after APB reset");
      drain(300000);
      check_counters("resets");
      short_reset_sweep("after traffic", 1'b0);
      short_reset_sweep("after traffic", 1'b1);
      scan_mode_reset_case();
    endtask

    // With scan_mode high and scan_en low, the reset synchronizers are bypassed and the core
    // domain leaves reset at the first edge after core_rst_n rises. The step checks that every
    // transmitter offers OLS from the next cycle on.
    task scan_mode_reset_case();
      reg_write(REG_GUARD, 32'h21);
      next_core_edge();
      #(core_period_ns * 0.3);
      scan_mode_drive = 1'b1;
      set_resets(core_reset_drive, apb_reset_drive);
      wait_cycles(20);
      reg_expect(REG_GUARD, 32'h21, "GUARD with scan_mode raised");
      next_core_edge();
      #(core_period_ns * 0.3);
      set_resets(1'b0, apb_reset_drive);
      repeat (3) next_core_edge();
      #(core_period_ns * 0.3);
      set_resets(1'b1, apb_reset_drive);
      wait_cycles(8);
      repeat (4) next_apb_edge();
      reg_expect(REG_GUARD, 32'd16, "GUARD after a core reset with scan_mode high");
      reg_write(REG_GUARD, 32'h22);
      reg_expect(REG_GUARD, 32'h22, "GUARD written after a core reset with scan_mode high");
      next_core_edge();
      #(core_period_ns * 0.3);
      scan_mode_drive = 1'b0;
      set_resets(core_reset_drive, apb_reset_drive);
      wait_cycles(20);
      reg_expect(REG_GUARD, 32'h22, "GUARD after scan_mode falls");
      reg_write(REG_GUARD, 16);
    endtask

    task run_short_resets();
      set_links(1'b0, 6, 14, 22, 30);
      power_on();
      configure(2500, 4);
      form_trunk(4'hF, 1'b0);
      short_reset_sweep("after power-on", 1'b0);
    endtask


    // A core reset of one cycle, or one that starts and ends between two edges, at each point
    // of a write. Either outcome is allowed, but a write that reports apb_pslverr must leave
    // the register at its reset value.
    task short_reset_sweep(string when, bit within_cycle);
      logic [31:0] value;
      bit error;
      bit aborted;
      note($sformatf("%s core resets across a write, %s", within_cycle ? "sub-cycle" : "one-cycle", when));
      for (int delay = 0; delay < 14; delay++) begin
        logic [31:0] written;
        written = 32'h20 + delay;
        fork
          apb_access(1'b1, REG_SKEW_TOLERANCE, written, 4'hF, value, error, aborted);
          begin
            repeat (delay) next_core_edge();
            #(core_period_ns * (within_cycle ? 0.2 : 0.3));
            set_resets(1'b0, apb_reset_drive);
            if (within_cycle) #(core_period_ns * 0.4);
            else begin
              next_core_edge();
              #(core_period_ns * 0.3);
            end
            set_resets(1'b1, apb_reset_drive);
          end
        join
        repeat (8) next_apb_edge();
        reg_read(REG_SKEW_TOLERANCE, value);
        if (error && value != 32'd16)
          fail($sformatf("%s: a write of %0h across a short core reset reports apb_pslverr, and SKEW_TOLERANCE reads %0h", when, written, value));
        else if (value != 32'd16 && value != written)
          fail($sformatf("%s: SKEW_TOLERANCE reads %0h after a write of %0h across a short core reset", when, value, written));
        mirror_write(REG_SKEW_TOLERANCE, value);
      end
    endtask

    task run_workload();
      longint window_start;
      longint window_end;
      longint bytes;
      int first;
      int steady_first;
      int steady_last;
      real mbytes;
      blank_noise = 1'b0;
      set_links(1'b0, 5, 18, 31, 44);
      power_on();
      configure(4000, 4);
      form_trunk(4'hF, 1'b0);

      // Release latency, one frame at a time. Frames of 210 beats or more are read before their
      // EOF, so the largest frame that waits for its EOF is used.
      source_gap_min = 500;
      source_gap_max = 500;
      for (int i = 0; i < 8; i++) source_queue.push_back(random_frame(2 * READY_BEATS - 2, 0, 1'b0));
      drain(40000);
      source_gap_min = 0;
      source_gap_max = 0;

      // full load
      first = dispatch_order.size();
      for (int i = 0; i < 40; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      steady_first = first + 8;
      steady_last = first + 32;
      wait (frames[dispatch_order.size() > steady_first ? dispatch_order[steady_first] : dispatch_order[0]].state == FS_OUTPUT &&
            dispatch_order.size() > steady_first);
      while (!(dispatch_order.size() > steady_last && frames[dispatch_order[steady_last]].state == FS_OUTPUT)) next_core_edge();
      window_start = frames[dispatch_order[steady_first]].first_out;
      window_end = frames[dispatch_order[steady_last]].last_out;
      bytes = 0;
      for (int i = steady_first; i <= steady_last; i++) bytes += 4 * frames[dispatch_order[i]].words;
      mbytes = 1000.0 * bytes / ((window_end - window_start + 1) * core_period_ns);
      $display("FIGURE full_load_start_ns %0.1f", window_start * core_period_ns);
      $display("FIGURE full_load_end_ns %0.1f", window_end * core_period_ns);
      $display("FIGURE merge_mbytes_per_s %0.1f", mbytes);
      if (mbytes < MERGE_LIMIT_MBYTES) fail($sformatf("the merge carries %0.1f MB/s, below %0.1f MB/s", mbytes, MERGE_LIMIT_MBYTES));
      drain(100000);

      // idle: links carry idles, switch core quiet, between two marker rounds
      while (!(tx_last_marker[0] > cycle - 50)) next_core_edge();
      wait_cycles(200);
      window_start = cycle;
      wait_cycles(marker_period - 1000);
      window_end = cycle;
      $display("FIGURE idle_start_ns %0.1f", window_start * core_period_ns);
      $display("FIGURE idle_end_ns %0.1f", window_end * core_period_ns);
      if (release_samples == 0) fail("no frame met the conditions for the release latency");
      $display("FIGURE merge_latency_cycles %0d", worst_release);
      note($sformatf("release latency from %0d frames of 209 beats that found the output free", release_samples));
      check_counters("workload");
    endtask

    // Before a core reset in the middle of a run, the links are disabled and the channels left
    // to empty. A marker still on its way when the reset ends would otherwise arrive at a
    // receiver that has no record of sending it.
    task quiet_links();
      if (!core_live) return;
      reg_write(REG_CTRL, 32'h0);
      wait_cycles(400);
    endtask

    // Sends frames of one length with the output held, one at a time once the link is near
    // its limit, while the beats outstanding at the far end after the next frame stay within
    // the given total. Every frame must be sent, since the credit allows each of them.
    task fill_far_end(int link, int words, int total);
      int tag;
      int sent;
      int bulk;
      longint start;
      bulk = (total - outstanding_beats(link)) / frame_beats(words) - 4;
      for (int i = 0; i < bulk; i++) source_queue.push_back(random_frame(words, 0, 1'b0));
      start = cycle;
      while (source_queue.size() > 0 || source_valid || tx_state[link] != S_BETWEEN) begin
        next_core_edge();
        if (cycle - start > 20000) break;
      end
      wait_cycles(300);
      while (outstanding_beats(link) + frame_beats(words) <= total) begin
        sent = tx_frames[link];
        tag = random_frame(words, 0, 1'b0);
        source_queue.push_back(tag);
        start = cycle;
        while (tx_frames[link] == sent && cycle - start < 2000) next_core_edge();
        if (tx_frames[link] == sent) begin
          fail($sformatf("link %0d holds back a frame of %0d words with %0d beats outstanding at the far end, which the credit allows",
                         link, words, outstanding_beats(link)));
          return;
        end
        wait_cycles(150);
      end
    endtask

    // Far-end space counted in 64-bit beats. A frame of 60 bytes takes 8 beats, so a link
    // stops with 246 to 253 beats outstanding and must then keep a maximum frame back. Frames
    // of 56 bytes are sent up to 245 beats, and a maximum frame then fills the far end's 512
    // beats, less the few that the merge has read ahead while sw_out is held.
    task credit_rounding();
      int big;
      int sent;
      longint start;
      quiet_links();
      set_links(1'b0, 6, 14, 22, 30);
      power_on();
      configure(2500, 4);
      form_trunk(4'b0001, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;

      // 60-byte frames
      sink_hold = 1'b1;
      fill_far_end(0, 15, BEAT_LIMIT + 8);
      if (outstanding_beats(0) <= BEAT_LIMIT || outstanding_beats(0) > BEAT_LIMIT + 8)
        fail($sformatf("60-byte frames: link 0 has %0d frames and %0d beats outstanding, expected 246 to 253", credit_count[0],
                       outstanding_beats(0)));
      sent = tx_frames[0];
      big = random_frame(MAX_WORDS, 0, 1'b0);
      source_queue.push_back(big);
      wait_cycles(2500);
      if (tx_frames[0] != sent || frames[big].transmitted)
        fail("link 0 sends a maximum frame after 31 frames of 60 bytes, which hold 248 of the far end's 512 beats");
      else note("a maximum frame waits behind 31 frames of 60 bytes");
      sink_hold = 1'b0;
      drain(40000);

      // 56-byte frames up to 245 beats, then a maximum frame
      sink_hold = 1'b1;
      fill_far_end(0, 14, BEAT_LIMIT);
      if (outstanding_beats(0) < BEAT_LIMIT - 6 || outstanding_beats(0) > BEAT_LIMIT)
        fail($sformatf("56-byte frames: link 0 has %0d beats outstanding, expected %0d to %0d", outstanding_beats(0), BEAT_LIMIT - 6,
                       BEAT_LIMIT));
      big = random_frame(MAX_WORDS, 0, 1'b0);
      source_queue.push_back(big);
      start = cycle;
      while (!frames[big].eof_delivered && cycle - start < 4000) next_core_edge();
      wait_cycles(300);
      if (!frames[big].eof_delivered)
        fail($sformatf("link 0 keeps a maximum frame back with %0d beats outstanding, which leaves room for it", outstanding_beats(0)));
      else if (outstanding_beats(0) > RX_BUFFER_BEATS || outstanding_beats(0) < RX_BUFFER_BEATS - 6)
        fail($sformatf("after the maximum frame link 0 has %0d beats outstanding, expected 506 to 512", outstanding_beats(0)));
      else note($sformatf("the far end holds %0d of its 512 beats", outstanding_beats(0)));
      sink_hold = 1'b0;
      drain(40000);
      check_counters("credit in beats");
    endtask

    // Two links at line rate. Link 0's PCS takes nothing for 800 cycles, so a minimum frame
    // waits there for its TIME word, and the maximum frame dispatched after it to link 1
    // waits for its turn with the transmit buffer full. Then link 0 alone carries a maximum
    // frame behind the 48 beats left of a longer one.
    task transmit_buffer();
      int spacer;
      int short_frame;
      int long_frame;
      quiet_links();
      set_links(1'b1, 20, 20, 20, 20);
      power_on();
      configure(2000, 4);
      form_trunk(4'b0011, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;

      for (int i = 0; i < 3; i++) begin
        spacer = new_frame(MIN_WORDS, 0, 0, P_RANDOM);
        source_queue.push_back(spacer);
        drain(20000);
        if (frames[spacer].link == 1) break;
      end
      stall_start[0] = cycle + 1;
      stall_end[0] = cycle + 801;
      short_frame = random_frame(MIN_WORDS, 0, 1'b0);
      long_frame = random_frame(MAX_WORDS, 0, 1'b0);
      source_queue.push_back(short_frame);
      source_queue.push_back(long_frame);
      drain(30000);
      if (frames[short_frame].link != 0 || frames[long_frame].link != 1)
        fail($sformatf("the frames went to links %0d and %0d, not 0 and 1", frames[short_frame].link, frames[long_frame].link));
      else if (frames[long_frame].stalled_at < 0)
        fail("the maximum frame waiting for its turn on link 1 is taken whole on sw_in, 267 beats for 256 entries");
      else if (frames[long_frame].stalled_at < 240)
        fail($sformatf("sw_in_ready falls after %0d beats of the maximum frame waiting on link 1, whose transmit buffer was empty",
                       frames[long_frame].stalled_at));
      else note($sformatf("the maximum frame waiting on link 1 stops on sw_in after %0d beats", frames[long_frame].stalled_at));

      reg_write(REG_CTRL, 32'h0000_0011);
      wait_cycles(300);
      short_frame = random_frame(200, 0, 1'b0);
      long_frame = random_frame(MAX_WORDS, 0, 1'b0);
      source_queue.push_back(short_frame);
      source_queue.push_back(long_frame);
      drain(30000);
      if (frames[long_frame].stalled_at < 0)
        fail("the maximum frame behind a 100-beat frame on link 0 is taken whole on sw_in");
      else note($sformatf("the maximum frame behind a 100-beat frame stops on sw_in after %0d beats", frames[long_frame].stalled_at));
      check_counters("transmit buffer");
    endtask

    // Frames A, B, C and D go to links 0, 1, 0 and 1 back to back, and the time set of B (or
    // of A) is spoiled. The spoiled frame is ordered by its SOF stamp less its link's latency,
    // which lies within a cycle of its transmit time and at least 3 cycles from that of the
    // other frame of the pair, so the order stays A, B, C, D, with sw_out_error on the
    // spoiled frame.
    task time_set();
      int spacer;
      int group [4];
      int spoiled;
      int low;
      int first;
      int other;

      // The second pair of links starts each group with bit 10 of the local time set, so that
      // the estimate of a frame without its time set carries it, and its first two groups start
      // on link 3, so that link 2 also sends the spoiled frame behind another
      for (int pair = 0; pair < 2; pair++) begin
        low = 2 * pair;
        quiet_links();
        set_links(1'b1, 40, 40, 40, 40);
        power_on();
        configure(2000, 4);
        form_trunk(4'b0011 << low, 1'b0);
        source_gap_min = 0;
        source_gap_max = 0;
        for (int trial = 0; trial < 4; trial++) begin
          first = (pair == 1 && trial < 2) ? low + 1 : low;
          other = first == low ? low + 1 : low;
          for (int i = 0; i < 3; i++) begin
            spacer = new_frame(MIN_WORDS, 0, 0, P_RANDOM);
            source_queue.push_back(spacer);
            drain(20000);
            if (frames[spacer].link == other) break;
          end
          if (pair == 1)
            while (((cycle + marker_constant) & 24'h7FF) < 24'h410 || ((cycle + marker_constant) & 24'h7FF) > 24'h500) next_core_edge();
          spoiled = trial % 2 == 0 ? 1 : 0;
          fault_bad_time[spoiled == 0 ? first : other] = 1;
          for (int i = 0; i < 4; i++) begin
            group[i] = random_frame(MIN_WORDS + 2 * trial, 0, 1'b0);
            source_queue.push_back(group[i]);
          end
          drain(20000);
          for (int i = 0; i < 4; i++)
            if (frames[group[i]].link != (i % 2 == 0 ? first : other))
              fail($sformatf("spoiled time set, trial %0d: frame %0d went to link %0d, not %0d", trial, i, frames[group[i]].link,
                             i % 2 == 0 ? first : other));
          if (!frames[group[spoiled]].time_bad)
            fail($sformatf("spoiled time set, trial %0d: the time set of frame %0d was not spoiled", trial, spoiled));
          for (int i = 1; i < 4; i++)
            if (frames[group[i]].state != FS_OUTPUT || frames[group[i - 1]].state != FS_OUTPUT ||
                frames[group[i]].first_out < frames[group[i - 1]].last_out)
              fail($sformatf("spoiled time set in frame %0d, trial %0d: frame %0d (sent in %0d) does not come out after frame %0d (sent in %0d)",
                             spoiled, trial, i, frames[group[i]].time_cycle, i - 1, frames[group[i - 1]].time_cycle));
        end
        check_counters("spoiled time sets");
      end
    endtask

    // All four links are enabled with the trunk, and link 3's fibre is broken. Links 0 to 2
    // join and formation ends with them when the fifth round is sent. Then the fibre is
    // mended and link 3 joins the running trunk.
    task dead_link();
      logic [31:0] status;
      int joined;
      int first;
      quiet_links();
      set_links(1'b1, 20, 30, 40, 50);
      power_on();
      configure(1500, 4);
      cut_active[3] = 1'b1;
      cut_replace[3] = 1'b0;
      cut_start[3] = cycle;
      cut_end[3] = cycle + 10000000;
      note("link 3's fibre is broken");
      first = dispatch_order.size();
      source_gap_min = 0;
      source_gap_max = 10;
      queue_frames(40, MIN_WORDS, 100, 0);
      reg_write(REG_CTRL, 32'h0000_00F1);
      wait_status(status_formed(4'b0111), 32'h0001_0FFF, (FORMATION_PERIODS + 1) * marker_period,
                  "formation with link 3's fibre broken");
      read_status(status);
      if ((status & 32'h0001_0FFF) != status_formed(4'b0111)) begin
        note("link 3 is disabled to let the trunk form");
        latency_checks = 1'b0;
        reg_write(REG_CTRL, 32'h0000_0071);
        wait_status(status_formed(4'b0111), 32'h0001_0FFF, 2 * marker_period, "formation with link 3 disabled");
      end
      drain(60000);
      for (int i = first; i < dispatch_order.size(); i++)
        if (frames[dispatch_order[i]].link == 3) fail($sformatf("frame %0d went to link 3, whose fibre is broken", dispatch_order[i]));

      cut_end[3] = cycle + 1;
      note("link 3's fibre is mended");
      wait_cycles(20);
      if (!link_enabled[3]) reg_write(REG_CTRL, 32'h0000_00F1);
      first = dispatch_order.size();
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 6 * marker_period, "link 3 joining after its fibre is mended");
      latency_checks = 1'b1;
      queue_frames(40, MIN_WORDS, 100, 0);
      drain(60000);
      joined = 0;
      for (int i = first; i < dispatch_order.size(); i++) if (frames[dispatch_order[i]].link == 3) joined++;
      if (joined == 0) fail("no frame went to link 3 after its fibre was mended");
      check_counters("dead link at formation");
    endtask

    // Content rate of each link from the SOFs it sent in the window, counted from its first SOF
    // to its last, so that a frame cut by either end of the window does not count
    function real link_mbytes(int link);
      return sof_mbytes(sof_history[link]);
    endfunction

    function real sof_mbytes(longint history [$]);
      if (history.size() < 2) return 0.0;
      return 1000.0 * (history.size() - 1) * MAX_BYTES / ((history[history.size() - 1] - history[0]) * core_period_ns);
    endfunction

    // The two-state simulator lost some of these writes when the task that waits on the window
    // made them itself, so they are made in a function.
    function void rate_window(bit open);
      if (open) begin
        for (int link = 0; link < LINKS; link++) sof_history[link].delete();
        for (int link = 0; link < LINKS; link++) near_sof_history[link].delete();
        late_times = 0;
      end
      sof_record = open;
      gap_check = open;
      gap_count_only = open;
    endfunction

    function real link_share(int link);
      return 100.0 * link_mbytes(link) * LINKS / full_links_mbytes(core_period_ns);
    endfunction

    // Maximum frames back to back on sw_in. The window runs over the dispatch of frames 8 to 35
    // of 44, and sw_out is measured over frames 8 to 31. Prints each link's rate, the total of
    // the links and the rate on sw_out, the last as FIGURE NAME_mbytes_per_s.
    task maximum_frames(string what, string name, bit early);
      int first;
      int steady_first;
      int steady_last;
      longint window_start;
      longint window_end;
      longint bytes;
      real mbytes;
      real total;
      source_gap_min = 0;
      source_gap_max = 0;
      first = dispatch_order.size();
      for (int i = 0; i < 44; i++)
        if (far_end) far_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
        else source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      steady_first = first + 8;
      steady_last = first + 31;
      while (!(dispatch_order.size() > steady_first)) next_core_edge();
      window_start = cycle;
      rate_window(1'b1);
      while (!(dispatch_order.size() > steady_last + 4)) next_core_edge();
      rate_window(1'b0);
      window_end = cycle;
      $display("FIGURE %s_late_times %0d", name, late_times);
      total = 0.0;
      for (int link = 0; link < LINKS; link++) begin
        total += link_mbytes(link);
        $display("RATE %s, link %0d: %0d SOFs in %0d cycles, %0.1f MB/s, %0.1f%% of line rate", what, link,
                 sof_history[link].size(), window_end - window_start, link_mbytes(link), link_share(link));
        if (sof_history[link].size() < 2) fail($sformatf("%s: link %0d sends fewer than two frames in the window", what, link));
      end
      $display("RATE %s, all links: %0.1f MB/s, against %0.1f MB/s for four full links", what, total,
               full_links_mbytes(core_period_ns));
      $display("FIGURE %s_links_mbytes_per_s %0.1f", name, total);
      while (!(frames[dispatch_order[steady_last]].state == FS_OUTPUT)) next_core_edge();
      bytes = 0;
      for (int i = steady_first; i <= steady_last; i++) bytes += 4 * frames[dispatch_order[i]].words;
      mbytes = 1000.0 * bytes / ((frames[dispatch_order[steady_last]].last_out - frames[dispatch_order[steady_first]].first_out + 1) *
                                 core_period_ns);
      $display("FIGURE %s_mbytes_per_s %0.1f", name, mbytes);

      // Frames that arrive at line rate are released before their EOF, once 210 of their
      // beats are written, and leave with no idle cycle inside them
      if (line_rate && early) begin
        longint earliest;
        longint latest;
        earliest = 100000;
        latest = -100000;
        for (int i = steady_first; i <= steady_last; i++) begin
          int tag;
          tag = dispatch_order[i];
          if (frames[tag].eof_received < 0) continue;
          earliest = frames[tag].first_out - frames[tag].eof_received < earliest ? frames[tag].first_out - frames[tag].eof_received : earliest;
          latest = frames[tag].first_out - frames[tag].eof_received > latest ? frames[tag].first_out - frames[tag].eof_received : latest;
          if (frames[tag].first_out >= frames[tag].eof_received)
            fail($sformatf("%s: frame %0d on link %0d starts on sw_out %0d cycles after its EOF, not before it", what, tag,
                           frames[tag].link, frames[tag].first_out - frames[tag].eof_received));
          if (frames[tag].idle_inside > 0)
            fail($sformatf("%s: frame %0d on link %0d has %0d idle cycles inside it", what, tag, frames[tag].link, frames[tag].idle_inside));
        end
        $display("RATE %s: first beats on sw_out %0d to %0d cycles from the EOF at the link port", what, earliest, latest);
      end
    endtask

    // Share of line rate that a link of one-way latency L keeps with maximum frames in one
    // direction: a frame every max(1,206, 998 + 2L) cycles
    function real one_way_share(int latency);
      real period;
      period = MAX_FRAME_SLOTS * LINE_WORD_CYCLES;
      return 100.0 * period / (998.0 + 2.0 * latency > period ? 998.0 + 2.0 * latency : period);
    endfunction

    // Every beat and frame that the far end sent has come back in FREED and R_RDY
    task far_end_settled(string when);
      longint start;
      start = cycle;
      while (cycle - start < COUNT_REPEAT + 600) begin
        bit settled;
        settled = 1'b1;
        for (int link = 0; link < LINKS; link++)
          if (far_outstanding[link] > 0 || int'($signed(16'(far_sent_beats[link]) - far_freed[link])) > 0) settled = 1'b0;
        if (settled) break;
        wait_cycles(20);
      end
      for (int link = 0; link < LINKS; link++) begin
        if (far_outstanding[link] > 0)
          fail($sformatf("%s: the far end still waits for %0d R_RDYs on link %0d", when, far_outstanding[link], link));
        if (int'($signed(16'(far_sent_beats[link]) - far_freed[link])) > 0)
          fail($sformatf("%s: the far end sent %0d beats on link %0d and the last FREED shows %0d", when,
                         far_sent_beats[link] & 16'hFFFF, link, far_freed[link]));
      end
    endtask

    // The trunk formed against a far end modelled in the channel
    task far_end_start();
      far_end_reset();
      far_end = 1'b1;
      time_phase = FAR_END_PHASE;
      power_on();
      configure(2000, 4);
      form_trunk(4'hF, 1'b0);
    endtask

    // Maximum frames at line rate on four links without skew, one way. The far end is a model
    // of the interface's transmitter in the channel, so the design's own transmitter and
    // distributor carry line rate only in the loopback runs (rates, workload) and in both_ways.
    task run_line_rate();
      quiet_links();
      set_links(1'b1, 50, 50, 50, 50);
      far_end_start();
      maximum_frames("maximum frames one way", "line_rate", 1'b1);
      $display("FIGURE line_rate_limit_mbytes_per_s %0.1f", LINE_RATE_GOAL_MBYTES);
      begin
        real total;
        total = 0.0;
        for (int link = 0; link < LINKS; link++) total += link_mbytes(link);
        if (total < LINE_RATE_GOAL_MBYTES)
          fail($sformatf("four links carry maximum frames at %0.1f MB/s, below the goal of %0.1f MB/s", total, LINE_RATE_GOAL_MBYTES));
      end
      drain(100000);
      far_end_settled("line rate");
      check_counters("line rate");
    endtask

    // The same with 4 us of skew, again from the modelled far end. The links are 466 cycles
    // apart, inside SKEW_MAX (482 cycles), because a measured latency moves by up to a word
    // time with the word phase and a link past SKEW_MAX never joins.
    task run_line_rate_skew();
      quiet_links();
      set_links(1'b1, 50, 205, 360, 516);
      far_end_start();
      check_latencies("with 4 us of skew");
      maximum_frames("maximum frames one way, 4 us of skew", "line_rate_skew", 1'b0);

      // The slowest link waits for the credit of its frame's first beats, and the interface
      // gives its rate, 59% at 520 cycles. The faster links' frames also wait in the merge for
      // the slower links' frames sent before them, for which it gives no figure. A few points
      // are allowed for the "about" in the figure.
      for (int link = 0; link < LINKS; link++) begin
        $display("RATE maximum frames one way, 4 us of skew, link %0d: %0.1f%% of line rate, %0.1f%% alone at %0d cycles of latency",
                 link, link_share(link), one_way_share(channel_latency[link]), channel_latency[link]);
        if (link == 3 && link_share(link) < one_way_share(channel_latency[link]) - 3.0)
          fail($sformatf("link %0d at %0d cycles of latency carries maximum frames at %0.1f%% of line rate, where the interface gives %0.1f%%",
                         link, channel_latency[link], link_share(link), one_way_share(channel_latency[link])));
      end
      drain(100000);
      far_end_settled("line rate with skew");
      check_counters("line rate with skew");
    endtask

    // Mean cycles between a link's SOFs in the window, over an even number of intervals.
    // Directions that start out of phase keep alternating between a longer and a shorter
    // period, so an odd count would lean toward one of them.
    function real sof_period(longint history [$]);
      int intervals;
      intervals = history.size() - 1;
      intervals -= intervals % 2;
      if (intervals < 2) return 0.0;
      return real'(history[intervals] - history[0]) / intervals;
    endfunction

    // Maximum frames in both directions at 50 cycles of latency. The design sends from sw_in
    // on all four links while the modelled far end sends its own frames back, each side with
    // its own frame and beat credit and with its R_RDY, FREED and BB_SCr in its own gaps. The
    // far end starts half a frame after us, out of phase. The interface gives a frame about
    // every 1,263 cycles on each link in each direction, whatever the phase at the start. The
    // window runs while both sides still have frames waiting, from the 9th dispatch of each to
    // the 41st of either.
    task run_both_ways();
      int near_first;
      int far_first;
      int far_frames [$];
      real total [2];
      real period;
      real mbytes;
      longint window_start;
      longint start;
      quiet_links();
      set_links(1'b1, 50, 50, 50, 50);
      far_end_start();
      source_gap_min = 0;
      source_gap_max = 0;
      near_first = near_order.size();
      far_first = dispatch_order.size();
      for (int i = 0; i < 48; i++) begin
        source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
        far_frames.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      end
      wait_cycles(BOTH_WAYS_LAG);
      foreach (far_frames[i]) far_queue.push_back(far_frames[i]);
      while (!(near_order.size() > near_first + 8 && dispatch_order.size() > far_first + 8)) next_core_edge();
      window_start = cycle;
      rate_window(1'b1);
      while (!(near_order.size() > near_first + 40 || dispatch_order.size() > far_first + 40)) next_core_edge();
      rate_window(1'b0);
      $display("FIGURE both_ways_late_times %0d", late_times);

      // each direction per link, then the totals
      total[0] = 0.0;
      total[1] = 0.0;
      for (int link = 0; link < LINKS; link++)
        for (int direction = 0; direction < 2; direction++) begin
          longint history [$];
          history = direction == 0 ? near_sof_history[link] : sof_history[link];
          period = sof_period(history);
          mbytes = period > 0.0 ? 1000.0 * MAX_BYTES / (period * core_period_ns) : 0.0;
          total[direction] += mbytes;
          $display("RATE maximum frames both ways, %s, link %0d: %0d SOFs in %0d cycles, a frame every %0.1f cycles, %0.1f MB/s, %0.1f%% of line rate",
                   direction == 0 ? "design to far end" : "far end to design", link, history.size(), cycle - window_start, period,
                   mbytes, 100.0 * mbytes * LINKS / full_links_mbytes(core_period_ns));
          if (period == 0.0)
            fail($sformatf("maximum frames both ways: link %0d sends fewer than three frames %s in the window", link,
                           direction == 0 ? "toward the far end" : "from the far end"));
          else if (period < BOTH_WAYS_PERIOD - BOTH_WAYS_TOLERANCE || period > BOTH_WAYS_PERIOD + BOTH_WAYS_TOLERANCE)
            fail($sformatf("maximum frames both ways: link %0d carries a frame %s every %0.1f cycles, where the interface gives about %0d (within %0d)",
                           link, direction == 0 ? "toward the far end" : "from the far end", period, BOTH_WAYS_PERIOD,
                           BOTH_WAYS_TOLERANCE));
        end
      $display("RATE maximum frames both ways: %0.1f MB/s toward the far end and %0.1f MB/s from it, %0.1f MB/s in all, against %0.1f MB/s for four full links each way",
               total[0], total[1], total[0] + total[1], full_links_mbytes(core_period_ns));
      $display("FIGURE both_ways_outbound_mbytes_per_s %0.1f", total[0]);
      $display("FIGURE both_ways_inbound_mbytes_per_s %0.1f", total[1]);
      $display("FIGURE both_ways_links_mbytes_per_s %0.1f", total[0] + total[1]);

      // every frame of either side read out at the other, and its credit back
      drain(100000);
      start = cycle;
      while (far_read_next < near_order.size() && cycle - start < 20000) wait_cycles(20);
      for (int i = far_read_next; i < near_order.size(); i++) begin
        fail($sformatf("maximum frames both ways: frame %0d (link %0d, %s) never reached the far end's output", near_order[i],
                       frames[near_order[i]].link, frames[near_order[i]].transmitted ? "sent" : "not sent"));
        resolve(near_order[i], FS_LOST);
      end
      far_read_next = near_order.size();
      far_end_settled("both ways");
      check_counters("both ways");
    endtask

    // Maximum frames at line rate with faults that show only after early release. A content
    // word of one frame is hit after its 230th beat and the next frame ends in EOFa. Both are
    // read out before their EOF, and their last beats carry the outcome.
    task early_errors();
      int group [8];
      int first;
      int cut_tag;
      int sent_before;
      quiet_links();
      set_links(1'b1, 50, 50, 50, 50);
      power_on();
      configure(2000, 4);
      form_trunk(4'hF, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;
      strict_gaps = 1'b1;
      for (int i = 0; i < 8; i++) begin
        group[i] = new_frame(MAX_WORDS, random_range(0, 7), i == 5 ? EOFA : random_eof(0), P_RANDOM);
        source_queue.push_back(group[i]);
      end
      frames[group[4]].damaged = 1'b1;
      frames[group[4]].flip_index = 2 * 230 + random_range(0, 40);
      frames[group[4]].flip_mask = 32'h1 << random_range(0, 31);
      drain(40000);
      for (int i = 4; i < 6; i++) begin
        if (frames[group[i]].state != FS_OUTPUT)
          fail($sformatf("early release: frame %0d with a %s never came out", i, i == 4 ? "CRC error" : "EOFa"));
        else if (frames[group[i]].first_out >= frames[group[i]].eof_received)
          fail($sformatf("early release: frame %0d with a %s starts on sw_out %0d cycles after its EOF at the link port", i,
                         i == 4 ? "CRC error" : "EOFa", frames[group[i]].first_out - frames[group[i]].eof_received));
      end
      note($sformatf("early release: the frame with a CRC error starts %0d cycles and the EOFa frame %0d cycles before their EOF",
                     frames[group[4]].eof_received - frames[group[4]].first_out, frames[group[5]].eof_received - frames[group[5]].first_out));
      check_counters("CRC error and EOFa after early release");

      // Link 0 falls silent after 220 beats of a maximum frame. The frame leaves with the 439
      // words received before its last one, in 220 beats, ending in EOFa with sw_out_error.
      first = dispatch_order.size();
      cut_armed[0] = 1'b1;
      cut_replace[0] = 1'b0;
      cut_length[0] = 600;
      cut_at_word[0] = 439;
      for (int i = 0; i < 8; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      while (!(cuts_done[0] > 0)) next_core_edge();
      cut_tag = rx_tag[0];
      for (int i = first; i < dispatch_order.size(); i++)
        if (dispatch_order[i] != cut_tag) frames[dispatch_order[i]].loss_allowed = 1'b1;
      while (!(!cut_active[0])) next_core_edge();
      for (int i = first; i < dispatch_order.size(); i++)
        if (dispatch_order[i] != cut_tag) frames[dispatch_order[i]].loss_allowed = 1'b1;
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 4 * marker_period + 4000, "link 0 back after a cut in a released frame");
      drain(40000);
      if (frames[cut_tag].state != FS_OUTPUT)
        fail($sformatf("frame %0d, cut after 220 beats, never came out", cut_tag));
      else begin
        if (frames[cut_tag].rx_words != 440)
          fail($sformatf("frame %0d was cut after %0d words, not 440", cut_tag, frames[cut_tag].rx_words));
        if (frames[cut_tag].out_beats != 220 || !frames[cut_tag].out_half)
          fail($sformatf("frame %0d, cut after 440 words, leaves in %0d beats with half %b, expected 220 beats with half set", cut_tag,
                         frames[cut_tag].out_beats, frames[cut_tag].out_half));
        note($sformatf("frame %0d, cut after 440 words, leaves in %0d beats with %0d idle cycles inside", cut_tag,
                       frames[cut_tag].out_beats, frames[cut_tag].idle_inside));
      end
      if (credit_count[0] != 0 || outstanding_beats(0) > 0)
        fail($sformatf("link 0 comes back with %0d frames and %0d beats outstanding", credit_count[0], outstanding_beats(0)));
      sent_before = tx_frames[0];
      for (int i = 0; i < 8; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      drain(40000);
      if (tx_frames[0] < sent_before + 2)
        fail($sformatf("link 0 carries %0d maximum frames after it came back, expected 2", tx_frames[0] - sent_before));
      strict_gaps = 1'b0;
      check_counters("link lost in a released frame");
    endtask

    // A frame of exactly 210 beats and one of 209, each alone, with its CRC word held 12
    // cycles in the channel. The first is ready once its beats are written and leaves
    // before its EOF; the second only when its EOF closes it.
    task threshold();
      int tag;
      int words [2];
      quiet_links();
      set_links(1'b1, 40, 40, 40, 40);
      power_on();
      configure(2000, 4);
      form_trunk(4'hF, 1'b0);
      words = '{2 * READY_BEATS, 2 * READY_BEATS - 2};
      source_gap_min = 0;
      source_gap_max = 0;
      for (int trial = 0; trial < 4; trial++) begin
        tag = random_frame(words[trial % 2], 0, 1'b0);
        for (int link = 0; link < LINKS; link++) hold_crc[link] = 12;
        source_queue.push_back(tag);
        drain(20000);
        for (int link = 0; link < LINKS; link++) hold_crc[link] = 0;
        if (frames[tag].state != FS_OUTPUT) fail($sformatf("threshold: frame %0d of %0d beats never came out", tag, words[trial % 2] / 2));
        else if (trial % 2 == 0 && frames[tag].first_out >= frames[tag].eof_received)
          fail($sformatf("threshold: frame %0d of %0d beats starts on sw_out %0d cycles after its EOF, not before it", tag,
                         READY_BEATS, frames[tag].first_out - frames[tag].eof_received));
        else if (trial % 2 == 1 && frames[tag].first_out <= frames[tag].eof_received)
          fail($sformatf("threshold: frame %0d of %0d beats starts on sw_out %0d cycles before its EOF", tag, READY_BEATS - 1,
                         frames[tag].eof_received - frames[tag].first_out));
        else note($sformatf("threshold: frame of %0d beats starts on sw_out %0d cycles from its EOF at the link port", words[trial % 2] / 2,
                            frames[tag].first_out - frames[tag].eof_received));
      end
      check_counters("readiness threshold");
    endtask

    // Waits for a link's beats sent less its last FREED received to come back to zero and
    // gives the cycles it took, or -1
    task wait_counts(int link, int limit, output longint took);
      longint start;
      start = cycle;
      while (outstanding_beats(link) > 0 && cycle - start < limit) next_core_edge();
      took = outstanding_beats(link) > 0 ? -1 : cycle - start;
    endtask

    // Lost count words cost time only. The last FREED after a burst is lost and the repeat
    // after 1,024 cycles brings it back. A SENT after a frame lost on the line is lost, and
    // the next SENT, after the next frame or the 1,024-cycle repeat, frees its beats.
    task lost_counts();
      int last;
      int sent_before;
      longint took;
      quiet_links();
      set_links(1'b1, 30, 30, 30, 30);
      power_on();
      configure(4000, 4);
      form_trunk(4'hF, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;

      // lost FREED
      for (int i = 0; i < 8; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      while (!(dispatch_order.size() > 0 && source_queue.size() == 0 && !source_valid)) next_core_edge();
      last = -1;
      foreach (dispatch_order[i]) if (frames[dispatch_order[i]].link == 1 || last < 0 && i == dispatch_order.size() - 1) last = dispatch_order[i];
      while (!(frames[last].link >= 0 && frames[last].first_out >= 0)) next_core_edge();
      for (int i = 0; i < dispatch_order.size(); i++)
        if (frames[dispatch_order[i]].link == 1 && frames[dispatch_order[i]].order > frames[last].order) last = dispatch_order[i];
      freed_drop_until[1] = cycle + 100000;
      while (!(frames[last].state == FS_OUTPUT)) next_core_edge();
      wait_cycles(300);
      freed_drop_until[1] = cycle;
      if (outstanding_beats(1) <= 0 || freed_dropped[1] == 0)
        fail($sformatf("lost FREED: link 1 shows %0d beats outstanding after %0d FREED dropped, the case is not reached",
                       outstanding_beats(1), freed_dropped[1]));
      wait_counts(1, 2000, took);
      if (took < 0 || took > COUNT_REPEAT)
        fail($sformatf("lost FREED: link 1 still has %0d beats outstanding 2,000 cycles after its last FREED was dropped", outstanding_beats(1)));
      else note($sformatf("lost FREED: the repeat came %0d cycles after the drop window", took));
      wait_cycles(2000 - int'(took < 0 ? 2000 : took));
      sent_before = tx_frames[1];
      for (int i = 0; i < 4; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      drain(30000);
      if (tx_frames[1] == sent_before) fail("lost FREED: no maximum frame went to link 1 after the repeat");

      // lost SENT behind a lost frame, then the SENT of the next frame
      for (int part = 0; part < 2; part++) begin
        fault_bad_sof[2] = 1;
        source_gap_min = 400;
        source_gap_max = 400;
        for (int i = 0; i < 4; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
        while (!(fault_bad_sof[2] == 0)) next_core_edge();
        sent_drop[2] = 1;
        drain(30000);
        if (sent_drop[2] > 0) fail("lost SENT: the SENT after the lost frame was not dropped");
        if (part == 0) begin
          for (int i = 0; i < 4; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
          drain(30000);
          wait_counts(2, 600, took);
          if (took < 0) fail($sformatf("lost SENT: the next frame's SENT leaves link 2 with %0d beats outstanding", outstanding_beats(2)));
        end else begin
          wait_counts(2, COUNT_REPEAT + 600, took);
          if (took < 0) fail($sformatf("lost SENT: the repeat leaves link 2 with %0d beats outstanding", outstanding_beats(2)));
          else note($sformatf("lost SENT: link 2's beats came back %0d cycles after the drain", took));
        end
      end
      if (tally_lost[2] != 2) fail($sformatf("the two lost frames on link 2 were found %0d times by BB_SCs", tally_lost[2]));
      source_gap_min = 0;
      source_gap_max = 0;
      sent_before = tx_frames[2];
      for (int i = 0; i < 4; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      drain(30000);
      if (tx_frames[2] == sent_before) fail("lost SENT: no maximum frame went to link 2 afterwards");
      check_counters("lost count words");
    endtask

    // Hits the next set of one kind on every link at once, word by word and byte by byte
    task hit_sets(word_kind_e kind, int word, int count_from);
      for (int link = 0; link < LINKS; link++) begin
        hit_kind[link] = kind;
        hit_word[link] = word;
        hit_byte[link] = (link + count_from) % 4;
      end
    endtask

    function bit hits_pending();
      for (int link = 0; link < LINKS; link++) if (hit_kind[link] >= 0) return 1'b1;
      return 1'b0;
    endfunction

    // A single-byte error in each byte of each word of TIME, SENT, FREED and MARKER. The set
    // is ignored and taken for no other: a hit TIME leaves its frame with sw_out_error, in
    // order within 12 cycles, a hit marker gives no latency, a hit count changes no credit.
    task set_errors();
      int done_before;
      int sent_before [LINKS];
      logic [31:0] latency;
      quiet_links();
      set_links(1'b1, 40, 40, 40, 40);
      power_on();
      configure(1500, 4);
      form_trunk(4'hF, 1'b0);
      done_before = 0;
      for (int link = 0; link < LINKS; link++) done_before += hits_done[link];

      // TIME and SENT under minimum frames on every link
      source_gap_min = 20;
      source_gap_max = 40;
      for (int set = 0; set < 2; set++)
        for (int word = 0; word < 2; word++) begin
          hit_sets(set == 0 ? W_TIME1 : W_SENT1, word, 0);
          queue_frames(12, MIN_WORDS, 40, 0);
          while (hits_pending() && source_queue.size() > 0) next_core_edge();
          drain(20000);
          if (hits_pending()) fail($sformatf("set errors: not every %s was hit", set == 0 ? "TIME" : "SENT"));
        end

      // FREED with the output held, when each link has one maximum frame out and only the
      // repeated FREED goes. A count taken in error would let a second frame start.
      source_gap_min = 0;
      source_gap_max = 0;
      for (int word = 0; word < 2; word++) begin
        sink_hold = 1'b1;
        for (int link = 0; link < LINKS; link++) sent_before[link] = tx_frames[link];
        for (int i = 0; i < 8; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
        wait_cycles(3000);
        hit_sets(W_FREED1, word, 0);
        wait_cycles(COUNT_REPEAT + 400);
        if (hits_pending()) fail("set errors: not every FREED was hit");
        for (int link = 0; link < LINKS; link++)
          if (tx_frames[link] - sent_before[link] != 1)
            fail($sformatf("set errors: link %0d sends %0d maximum frames with the output held, expected 1", link,
                           tx_frames[link] - sent_before[link]));
        sink_hold = 1'b0;
        drain(40000);
      end

      // MARKER, a round missed on each link in turn
      for (int word = 0; word < 3; word++) begin
        hit_sets(W_MARKER1, word, word);
        while (hits_pending()) next_core_edge();
        wait_cycles(200);
        for (int link = 0; link < LINKS; link++) begin
          reg_read(REG_LATENCY + 12'(4 * link), latency);
          if (latency[23:0] + time_phase != 24'(tb_latency[link]))
            fail($sformatf("set errors: LATENCY[%0d] reads %0d after a hit marker, the last good marker took %0d", link,
                           24'(latency[23:0] + time_phase), tb_latency[link]));
        end
        wait_round();
        wait_status(status_formed(4'hF), 32'h0001_0FFF, 10, "after one hit marker on each link");
      end
      for (int link = 0; link < LINKS; link++) done_before -= hits_done[link];
      if (done_before != -36) fail($sformatf("set errors: %0d of 36 bytes were hit", -done_before));
      check_latencies("after hit markers");
      check_counters("single-byte errors in sets of our own");
    endtask

    // A latency move that arrives while a released maximum frame comes in. The delay line
    // applies it in the next gap, as a PCS does, and no frame has an idle cycle inside. Then
    // the model's case: the words held back by one word time inside such a frame, which may
    // leave an idle cycle in that frame alone.
    task latency_move();
      quiet_links();
      set_links(1'b1, 50, 50, 50, 50);
      power_on();
      configure(2000, 4);
      form_trunk(4'hF, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;
      strict_gaps = 1'b1;
      for (int i = 0; i < 12; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      for (int step = 0; step < 2; step++) begin
        while (!(rx_state[0] == S_IN_FRAME && rx_index[0] >= 440)) next_core_edge();
        if (step == 0) insert_idle[0]++;
        else delete_idle[0]++;
        note($sformatf("latency move asked for on link 0 inside a frame, at word %0d", rx_index[0]));
        while (!(rx_state[0] != S_IN_FRAME)) next_core_edge();
        wait_cycles(40);
      end
      drain(40000);
      if (insert_idle[0] > 0 || delete_idle[0] > 0) fail("the channel did not move link 0's latency in the gaps");
      move_inside[0] = 1'b1;
      for (int i = 0; i < 8; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      drain(40000);
      if (move_inside[0]) fail("no frame on link 0 was held back inside");
      delete_idle[0]++;
      drain(20000);
      strict_gaps = 1'b0;
      check_counters("latency moves");
    endtask

    // stopped links

    // The root-gate check, bound into the top in RTL runs, takes the expectation at the edge
    // after this is called, so every step that may open the gate waits two cycles after it.
    task expect_running(int link);
      stop_expected[link] = 1'b0;
      wait_cycles(2);
    endtask

    task read_link_counters(int link, output logic [31:0] values [5]);
      for (int i = 0; i < 5; i++) reg_read(REG_FRAMES_RX + 12'(16 * i + 4 * link), values[i]);
    endtask

    // Waits until every frame that the disabled link received has been output or is known to be
    // gone, and the turns of the frames queued for it have passed, then expects its partition
    // stopped
    task wait_stopped(int link, int settle);
      longint start;
      bit holding;
      start = cycle;
      forever begin
        holding = 1'b0;
        for (int i = order_position; i < dispatch_order.size(); i++) begin
          int tag;
          tag = dispatch_order[i];
          if (frames[tag].state != FS_DISPATCHED || frames[tag].link != link) continue;
          if (!may_vanish(tag)) holding = 1'b1;

          // A received frame that may be discarded, such as the one cut by the disable, holds the
          // link for as long as the merge can still output it. Once sw_out has offered nothing
          // for 3,000 cycles it is taken as gone, so a later output of it fails.
          else if (!frames[tag].dropped && frames[tag].sof_received >= 0) begin
            if (out_in_frame || in_sw_out_valid === 1'b1 || cycle - out_last_beat <= 3000) holding = 1'b1;
            else if (frames[tag].loss_allowed) resolve(tag, FS_LOST);
            else resolve_discarded(tag);
          end
        end
        if (!holding || cycle - start > 20000) break;
        wait_cycles(50);
      end
      if (holding) fail($sformatf("link %0d still holds received frames %0d cycles after it was disabled", link, cycle - start));
      wait_cycles(settle);
      stop_expected[link] = 1'b1;
      ols_required[link] = 1'b1;
    endtask

    // Link 2 is disabled with frames both ways and a backlog on sw_out, stays stopped under
    // noise on its receiver and stretches of tx_ready low, is enabled against a silent far end,
    // goes through each reset while stopped, and is disabled and enabled again in quick turns.
    task run_stopped();
      int link;
      logic [31:0] status;
      logic [31:0] counts_before [5];
      logic [31:0] counts_after [5];
      int held [$];
      int first;
      int carried;
      link = 2;
      set_links(1'b1, 14, 26, 20, 38);
      power_on();
      configure(2000, 4);
      form_trunk(4'hF, 1'b0);

      // disable in mid-traffic, with received frames of the link held behind sw_out
      source_gap_min = 0;
      source_gap_max = 6;
      queue_frames(120, MIN_WORDS, 120, 0);
      first = dispatch_order.size();
      while (!(dispatch_order.size() >= first + 30)) next_core_edge();
      sink_hold = 1'b1;
      wait_cycles(250);
      for (int i = order_position; i < dispatch_order.size(); i++) begin
        int tag;
        tag = dispatch_order[i];
        if (frames[tag].link != link || frames[tag].state != FS_DISPATCHED) continue;
        if (frames[tag].eof_delivered) begin
          held.push_back(tag);
          frames[tag].discard_allowed = 1'b1;
          discardable[link]++;
        end else begin
          frames[tag].loss_allowed = 1'b1;
          cut_unknown[tag] = 1'b1;
        end
      end
      if (held.size() == 0) fail($sformatf("link %0d holds no received frame when it is disabled", link));
      disabled_from[link] = cycle;
      reg_write(REG_CTRL, 32'h0000_00B1);
      wait_cycles(300);
      sink_hold = 1'b0;
      wait_stopped(link, 200);
      begin
        int output_count;
        output_count = 0;
        foreach (held[i]) if (frames[held[i]].state == FS_OUTPUT) output_count++;
        note($sformatf("link %0d disabled with %0d received frames held: %0d came out, %0d were discarded; %0d frames dropped in their turn so far",
                       link, held.size(), output_count, held.size() - output_count, skipped_total));
      end

      // The counters of the disabled link may hold a frame received between the write and its
      // effect, and the frame cut then
      read_link_counters(link, counts_before);
      if (counts_before[0] < tally_rx[link] || counts_before[0] > tally_rx[link] + 2)
        fail($sformatf("FRAMES_RX[%0d] reads %0d after the disable, the bench counted %0d", link, counts_before[0], tally_rx[link]));
      if (counts_before[2] < tally_truncated[link] || counts_before[2] > tally_truncated[link] + truncated_unsure[link] + 1)
        fail($sformatf("TRUNCATED[%0d] reads %0d after the disable, the bench counted %0d and %0d more that the receiver may have ignored",
                       link, counts_before[2], tally_truncated[link], truncated_unsure[link]));
      tally_rx[link] = int'(counts_before[0]);
      tally_truncated[link] = int'(counts_before[2]);
      truncated_unsure[link] = 0;
      truncation_open.delete();
      begin
        logic [31:0] discarded;
        reg_read(REG_DISCARDED, discarded);
        if (discarded < tally_discarded || discarded > tally_discarded + 2)
          fail($sformatf("DISCARDED reads %0d after link %0d was disabled, the bench counted %0d", discarded, link, tally_discarded));
        tally_discarded = int'(discarded);
      end
      read_status(status);
      if (status[link] || status[4 + link]) fail($sformatf("STATUS reads %08h with link %0d stopped", status, link));

      // stopped: noise on the receiver, tx_ready held low for stretches, the other links at full rate
      drain(60000);
      begin
        longint window_start;
        int sent_start [LINKS];
        rx_noise[link] = 1'b1;
        source_gap_min = 0;
        source_gap_max = 0;
        first = dispatch_order.size();
        for (int i = 0; i < 400; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b1));
        while (!(dispatch_order.size() >= first + 60)) next_core_edge();
        window_start = cycle;
        for (int other = 0; other < LINKS; other++) sent_start[other] = tx_frames[other];
        gap_check = 1'b1;
        for (int stretch = 0; stretch < 4; stretch++) begin
          stall_start[link] = cycle + 1;
          stall_end[link] = cycle + 1 + random_range(100, 400);
          wait_cycles(random_range(500, 700));
        end
        gap_check = 1'b0;
        for (int other = 0; other < LINKS; other++) begin
          real rate;
          if (other == link) continue;
          rate = link_rate(tx_frames[other] - sent_start[other], link_frame_words(MIN_WORDS) + GAP_WORDS, cycle - window_start);
          $display("RATE minimum frames with link %0d stopped, link %0d: %0.1f%% of line rate", link, other, rate);
          if (rate < 90.0) fail($sformatf("link %0d carries minimum frames at %0.1f%% of line rate while link %0d is stopped", other, rate, link));
        end
        if (tx_frames[link] != sent_start[link]) fail($sformatf("stopped link %0d sent a frame", link));
        rx_noise[link] = 1'b0;
        drain(100000);
      end
      read_link_counters(link, counts_after);
      for (int i = 0; i < 5; i++)
        if (counts_after[i] != counts_before[i])
          fail($sformatf("counter %03h of stopped link %0d went from %0d to %0d", REG_FRAMES_RX + 12'(16 * i + 4 * link), link, counts_before[i], counts_after[i]));
      reg_expect(REG_STATUS, status, "STATUS after noise on the stopped link");
      check_counters("link stopped under noise");
      read_link_counters(link, counts_after);
      foreach (counts_after[i]) if (counts_after[i] != 0) fail($sformatf("counter %0d of stopped link %0d reads %0d after clearing", i, link, counts_after[i]));

      // enabled against a far end silent since well before the enable
      cut_active[link] = 1'b1;
      cut_replace[link] = 1'b0;
      cut_start[link] = cycle;
      cut_end[link] = cycle + 10000000;
      wait_cycles(600);
      expect_running(link);
      ols_required[link] = 1'b0;
      disabled_from[link] = -1;
      first_nos[link] = -1;
      silent_enable[link] = cycle;
      cut_start[link] = cycle;
      reg_write(REG_CTRL, 32'h0000_00F1);
      while (!(first_nos[link] >= 0 || cycle - silent_enable[link] > 600)) next_core_edge();
      if (first_nos[link] < 0) fail($sformatf("link %0d sends no NOS within 600 cycles of its enable with the far end silent", link));
      else note($sformatf("link %0d sends NOS %0d cycles after the write that enabled it", link, first_nos[link] - silent_enable[link]));
      silent_enable[link] = -1;
      cut_end[link] = cycle + 1;
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 6 * marker_period + 6000, $sformatf("link %0d joining after its stop", link));
      first = dispatch_order.size();
      source_gap_max = 10;
      queue_frames(40, MIN_WORDS, 100, 0);
      drain(60000);
      carried = 0;
      for (int i = first; i < dispatch_order.size(); i++) if (frames[dispatch_order[i]].link == link) carried++;
      if (carried == 0) fail($sformatf("no frame went to link %0d after it was enabled again", link));

      stopped_resets(link);
      quick_turns(link);
    endtask

    // Each reset with link 2 stopped, an access in the first cycle after it, and the link
    // enabled again
    task stopped_resets(int link);
      logic [31:0] value;
      logic [31:0] counts_before [5];
      logic [31:0] counts_after [5];
      bit error;
      bit aborted;

      // APB reset, with the other links carrying the trunk
      reg_write(REG_CTRL, 32'h0000_00B1);
      wait_stopped(link, 100);
      read_link_counters(link, counts_before);
      expect_running(link);
      next_apb_edge();
      #(apb_period_ns * 0.3);
      set_resets(core_reset_drive, 1'b0);
      repeat (5) next_apb_edge();
      apb_request_release = 1'b1;
      reg_read(REG_CTRL, value);
      if (value != 32'h0000_00B1) fail($sformatf("CTRL reads %08h in the first access after an APB reset, expected 000000b1", value));
      wait_cycles(40);
      stop_expected[link] = 1'b1;
      read_link_counters(link, counts_after);
      for (int i = 0; i < 5; i++)
        if (counts_after[i] != counts_before[i])
          fail($sformatf("counter %0d of stopped link %0d went from %0d to %0d across an APB reset", i, link, counts_before[i], counts_after[i]));
      wait_cycles(200);
      expect_running(link);
      ols_required[link] = 1'b0;
      reg_write(REG_CTRL, 32'h0000_00F1);
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 6 * marker_period + 6000, "link joining after an APB reset while stopped");
      drain(20000);
      check_counters("APB reset with a link stopped");

      // Core resets of several cycles, one cycle and part of a cycle. The links are quieted
      // first, so every partition is stopped when the reset comes.
      quiet_links();
      for (int kind = 0; kind < 3; kind++) begin
        for (int other = 0; other < LINKS; other++) stop_expected[other] = 1'b1;
        wait_cycles(100);
        for (int other = 0; other < LINKS; other++) stop_expected[other] = 1'b0;
        wait_cycles(2);
        next_core_edge();
        #(core_period_ns * 0.3);
        set_resets(1'b0, apb_reset_drive);
        if (kind == 0) begin
          wait_cycles(6);
          #(core_period_ns * 0.6);
        end else if (kind == 1) begin
          next_core_edge();
          #(core_period_ns * 0.3);
        end else #(core_period_ns * 0.4);
        set_resets(1'b1, apb_reset_drive);

        // the access starts in the first APB cycle after the core domain leaves reset
        next_core_edge();
        next_core_edge();
        apb_access(1'b1, REG_CTRL, 32'h0000_0010 << link, 4'hF, value, error, aborted);
        note($sformatf("%s core reset with the links stopped: the write right after it completes %s",
                       kind == 0 ? "a long" : kind == 1 ? "a one-cycle" : "a sub-cycle", error ? "with apb_pslverr" : "normally"));
        if (error) apb_access(1'b1, REG_CTRL, 32'h0000_0010 << link, 4'hF, value, error, aborted);
        mirror_write(REG_CTRL, 32'h0000_0010 << link);
        if (error) fail("a second write after a core reset completes with apb_pslverr");
        wait_cycles(60);
        for (int other = 0; other < LINKS; other++) if (other != link) stop_expected[other] = 1'b1;
        wait_status(32'h1 << link, 32'h0000_000F, 3000, $sformatf("link %0d coming up after a core reset", link));
        for (int other = 0; other < LINKS; other++) stop_expected[other] = 1'b0;
        quiet_links();
      end
    endtask

    // Disable and enable written back to back, then enable and disable, each with 0 to 5
    // cycles more between the writes. A disabled link must end stopped at OLS, an enabled one up.
    task quick_turns(int link);
      longint spacing;
      reg_write(REG_CTRL, 32'h0000_0010 << link);
      wait_status(32'h1 << link, 32'h0000_000F, 3000, "link coming up before the quick turns");
      for (int extra = 0; extra < 6; extra++) begin
        spacing = cycle;
        reg_write(REG_CTRL, 32'h0);
        spacing = cycle - spacing;
        wait_cycles(extra);
        reg_write(REG_CTRL, 32'h0000_0010 << link);
        wait_status(32'h1 << link, 32'h0000_000F, 3000,
                    $sformatf("link %0d disabled and enabled %0d cycles after the disable was written", link, spacing + extra));
      end
      for (int extra = 0; extra < 6; extra++) begin
        reg_write(REG_CTRL, 32'h0);
        wait_cycles(300);
        stop_expected[link] = 1'b1;
        ols_required[link] = 1'b1;
        wait_cycles(100);
        expect_running(link);
        ols_required[link] = 1'b0;
        reg_write(REG_CTRL, 32'h0000_0010 << link);
        wait_cycles(extra);
        reg_write(REG_CTRL, 32'h0);
        wait_cycles(300);
        stop_expected[link] = 1'b1;
        ols_required[link] = 1'b1;
        wait_cycles(300);
        ols_required[link] = 1'b0;
        expect_running(link);
      end
      note($sformatf("quick turns on link %0d: %0d core cycles between back-to-back writes", link, spacing));
    endtask

    // buffer rule of the link states, damaged codes, emptied frames, enable against the root gate

    // Frames of a link that its receive buffer certainly holds: received, not yet out, and not
    // within the read-ahead of sw_out
    function int held_frames(int link);
      int count;
      int tag;
      count = 0;
      for (int i = order_position; i < dispatch_order.size(); i++) begin
        tag = dispatch_order[i];
        if (frames[tag].state == FS_DISPATCHED && frames[tag].link == link && frames[tag].sof_delivered && !may_vanish(tag))
          count++;
      end
      return count - read_ahead(link);
    endfunction

    function void buffer_state_check(int link, word_kind_e kind);
      bit is_primitive;
      int held;
      is_primitive = kind == W_NOS || kind == W_OLS || kind == W_LR || kind == W_LRR;
      if (link_enabled[link]) begin
        held = held_frames(link);
        if ((kind == W_LR || kind == W_LRR) && first_lr[link] < 0) first_lr[link] = cycle;
        if ((kind == W_LR || kind == W_LRR) && held > 0)
          fail($sformatf("link %0d sends %s while its receive buffer holds %0d frames", link, kind_name(kind), held));
        if (!is_primitive && tx_was_primitive[link] && held > 0)
          fail($sformatf("link %0d comes up (%s after a primitive sequence) while its receive buffer holds %0d frames", link,
                         kind_name(kind), held));
        if (!is_primitive && tx_was_primitive[link] && line_up_at[link] < 0) line_up_at[link] = cycle;
      end
      tx_was_primitive[link] = is_primitive;
    endfunction

    // The code byte of the next word of the chosen kind becomes that of BB_SCs, BB_SCr or IDLE.
    // The data bytes stay, so their XOR no longer fits the new kind.
    function logic [31:0] damage_code(int link, logic [31:0] data);
      logic [31:0] word;
      word = data;
      case (data[23:16])
        8'h96:   word[23:16] = code_variant[link] ? 8'h95 : 8'hA6;
        8'hA6:   word[23:16] = code_variant[link] ? 8'h95 : 8'h96;
        default: word[23:16] = code_variant[link] ? 8'hA6 : 8'h96;
      endcase
      note($sformatf("channel damages the code byte of a %s on link %0d: %08h for %08h", kind_name(word_kind_e'(code_hit[link])), link,
                     word, data));
      code_hit[link] = -1;
      code_hits_done[link]++;
      return word;
    endfunction

    // Link enable toggled while the link's own receiver holds a maximum frame behind sw_out.
    // The link answers OLS with OLS until the frame has left, then goes through LR and LRR, and
    // the maximum frames after it are all taken.
    task held_enable();
      int link;
      int tag;
      int sent_before;
      logic [31:0] status;
      longint start;
      quiet_links();
      set_links(1'b1, 30, 30, 30, 30);
      power_on();
      configure(2000, 4);
      form_trunk(4'hF, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;

      // maximum frame granted and held at sw_out
      sink_hold = 1'b1;
      tag = random_frame(MAX_WORDS, 0, 1'b0);
      source_queue.push_back(tag);
      start = cycle;
      while (!(frames[tag].eof_delivered && in_sw_out_valid === 1'b1 && in_sw_out_data[55:32] == 24'(tag)) && cycle - start < 6000)
        next_core_edge();
      if (!frames[tag].eof_delivered || in_sw_out_valid !== 1'b1) begin
        fail($sformatf("held enable: maximum frame %0d is not held at sw_out", tag));
        sink_hold = 1'b0;
        return;
      end
      link = frames[tag].link;
      held_rule[link] = 1'b1;
      first_lr[link] = -1;
      line_up_at[link] = -1;

      // disable and enable again
      reg_write(REG_CTRL, 32'h0000_00F1 & ~(32'h10 << link));
      wait_cycles(300);
      reg_write(REG_CTRL, 32'h0000_00F1);
      start = cycle;
      while (cycle - start < 3000) begin
        read_status(status);
        if (status[link] || status[4 + link])
          fail($sformatf("held enable: STATUS reads %08h %0d cycles after link %0d was enabled with a frame held", status,
                         cycle - start, link));
        wait_cycles(200);
      end
      if (first_lr[link] >= 0 || line_up_at[link] >= 0)
        fail($sformatf("held enable: link %0d left OLS while its frame was held", link));

      // the frame leaves, then LR, LRR and IDLE
      sink_hold = 1'b0;
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 4 * marker_period + 6000, "held enable: trunk whole after the frame left");
      if (frames[tag].state != FS_OUTPUT) fail($sformatf("held enable: frame %0d never came out", tag));
      else if (first_lr[link] < 0 || line_up_at[link] < 0) fail($sformatf("held enable: link %0d did not go through LR and LRR", link));
      else note($sformatf("held enable: link %0d sends LR %0d cycles after its frame's last beat on sw_out, and is up %0d cycles later",
                          link, first_lr[link] - frames[tag].last_out, line_up_at[link] - first_lr[link]));
      held_rule[link] = 1'b0;

      // maximum frames on every link
      sent_before = tx_frames[link];
      for (int i = 0; i < 12; i++) source_queue.push_back(random_frame(MAX_WORDS, 0, 1'b0));
      drain(60000);
      if (tx_frames[link] - sent_before < 2)
        fail($sformatf("held enable: link %0d carries %0d of 12 maximum frames after it came up", link, tx_frames[link] - sent_before));
      check_counters("held enable");
    endtask

    // A damaged code byte on each kind of word between frames, on every link at once, then the
    // frame credit filled. No word is taken for another kind, so there is no false recovery and
    // every link stops at exactly BB_Credit frames.
    task code_errors();
      word_kind_e kinds [8];
      bit pending;
      longint start;
      quiet_links();
      set_links(1'b0, 8, 16, 24, 32);
      power_on();
      configure(1500, 4);
      form_trunk(4'hF, 1'b0);
      kinds = '{W_BB_SCS, W_BB_SCR, W_IDLE, W_R_RDY, W_TIME1, W_SENT1, W_FREED1, W_MARKER1};
      source_gap_min = 10;
      source_gap_max = 30;
      foreach (kinds[k])
        for (int variant = 0; variant < 2; variant++) begin
          for (int link = 0; link < LINKS; link++) begin
            code_hit[link] = kinds[k];
            code_variant[link] = variant[0];
          end
          queue_frames(12, MIN_WORDS, 40, 0);
          start = cycle;
          do begin
            wait_cycles(20);
            pending = 1'b0;
            for (int link = 0; link < LINKS; link++) if (code_hit[link] >= 0) pending = 1'b1;
            if (pending && source_queue.size() == 0 && !source_valid) queue_frames(4, MIN_WORDS, 40, 0);
          end while (pending && cycle - start < 2 * marker_period + 2000);
          if (pending) fail($sformatf("code errors: not every %s was damaged", kind_name(kinds[k])));
          for (int link = 0; link < LINKS; link++) code_hit[link] = -1;
          drain(20000);

          // A member that misses two rounds in a row leaves the merge, so hit markers get a
          // good round between them
          if (kinds[k] == W_MARKER1) wait_round();
        end
      begin
        int done;
        done = 0;
        for (int link = 0; link < LINKS; link++) done += code_hits_done[link];
        note($sformatf("code errors: %0d words damaged", done));
      end
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 2 * marker_period + 2000, "code errors: trunk after the damaged words");

      // exact frame credit
      sink_hold = 1'b1;
      for (int i = 0; i < 200; i++) source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
      check_credit_stall("frame credit after damaged code bytes", BB_CREDIT);
      sink_hold = 1'b0;
      drain(100000);
      check_latencies("after damaged code bytes");
      check_counters("damaged code bytes");
    endtask

    // A link lost in a maximum frame while its beats still come from sw_in, with the line back
    // well before the last one. The framer skips the rest, link_up stays low until the last
    // beat is taken, and the distributor's beat count then lets the link fill the far end to
    // exactly the credit.
    task cut_from_source();
      int tag;
      int link;
      int reads;
      longint last_taken;
      logic [31:0] status;
      quiet_links();
      set_links(1'b1, 10, 10, 10, 10);
      power_on();
      configure(2000, 4);
      form_trunk(4'hF, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;
      tag = random_frame(MAX_WORDS, 0, 1'b0);
      source_queue.push_back(tag);
      while (!(frames[tag].link >= 0)) next_core_edge();
      link = frames[tag].link;
      held_rule[link] = 1'b1;
      line_up_at[link] = -1;
      cut_armed[link] = 1'b1;
      cut_replace[link] = 1'b1;
      cut_length[link] = 40;
      cut_at_word[link] = 8;

      // STATUS while the rest of the frame comes in. A read that completes before the last beat
      // is taken saw the link earlier still.
      last_taken = -1;
      reads = 0;
      fork
        begin
          while (source_valid && source_tag == tag) begin
            next_core_edge();

            // the NOS that follows word 8 truncates the frame at once
            if (cuts_done[link] > 0) mark_truncated(tag, link);
          end
          last_taken = cycle;
        end
        while (last_taken < 0) begin
          read_status(status);
          if (last_taken < 0 && cuts_done[link] > 0 && cycle > cut_end[link]) begin
            reads++;
            if (status[link])
              fail($sformatf("cut from sw_in: STATUS shows link %0d up at cycle %0d, before the last beat of frame %0d is taken", link,
                             cycle, tag));
          end
        end
      join
      if (cuts_done[link] == 0 || cut_end[link] >= last_taken)
        fail($sformatf("cut from sw_in: the line of link %0d was not back before the last beat of frame %0d (cut until %0d, last beat %0d)",
                       link, tag, cut_end[link], last_taken));
      else if (line_up_at[link] < 0 || line_up_at[link] >= last_taken || reads == 0)
        fail($sformatf("cut from sw_in: case not reached, link %0d up at %0d, last beat at %0d, %0d STATUS reads between", link,
                       line_up_at[link], last_taken, reads));
      else note($sformatf("cut from sw_in: line of link %0d back at %0d and up at %0d, last beat of frame %0d taken at %0d, %0d STATUS reads between",
                          link, cut_end[link], line_up_at[link], tag, last_taken, reads));
      for (int i = 0; i < dispatch_order.size(); i++)
        if (frames[dispatch_order[i]].link == link && frames[dispatch_order[i]].order > frames[tag].order &&
            frames[dispatch_order[i]].dispatched <= last_taken)
          fail($sformatf("cut from sw_in: frame %0d went to link %0d before the last beat of the cut frame", dispatch_order[i], link));
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 4 * marker_period + 4000, "cut from sw_in: trunk whole again");
      held_rule[link] = 1'b0;
      drain(20000);

      // the link alone, filled with 60-byte frames to 246 to 253 beats, as the credit allows
      reg_write(REG_CTRL, 32'h0000_0001 | (32'h10 << link));
      wait_cycles(400);
      sink_hold = 1'b1;
      fill_far_end(link, 15, BEAT_LIMIT + 8);
      if (outstanding_beats(link) <= BEAT_LIMIT || outstanding_beats(link) > BEAT_LIMIT + 8)
        fail($sformatf("cut from sw_in: link %0d stops with %0d beats outstanding, expected 246 to 253", link, outstanding_beats(link)));
      sink_hold = 1'b0;
      drain(40000);
      check_counters("cut from sw_in");
    endtask

    // Frames that keep no content word, on a trunk of link 1: its SOF followed at once by an
    // IDLE, then by silence. Four frames of 30 beats are held ahead of each at sw_out, so it is
    // not the oldest frame without a grant, and no R_RDY may leave until sw_out runs again.
    task empty_frames();
      int link;
      int group [6];
      int ready_before;
      longint start;
      string name;
      link = 1;
      quiet_links();
      set_links(1'b0, 10, 10, 10, 10);
      power_on();
      configure(2500, 4);
      form_trunk(4'b0010, 1'b0);
      source_gap_min = 30;
      source_gap_max = 30;
      for (int silent = 0; silent < 2; silent++) begin
        if (silent) name = "SOF followed by silence";
        else name = "SOF followed by an ordered set";
        sink_hold = 1'b1;
        ready_before = tx_rrdy[link];
        for (int i = 0; i < 6; i++) begin
          group[i] = random_frame(i == 4 ? 40 : 60, 0, 1'b0);
          source_queue.push_back(group[i]);
        end
        empty_target[link] = group[4];
        empty_silent[link] = silent[0];
        start = cycle;
        while (!(frames[group[5]].eof_delivered) && cycle - start < 4000) next_core_edge();
        wait_cycles(300);
        if (empty_target[link] >= 0 || frames[group[4]].state != FS_DISCARDED)
          fail($sformatf("%s: frame %0d was not emptied", name, group[4]));
        if (tx_rrdy[link] != ready_before)
          fail($sformatf("%s: link %0d sends %0d R_RDYs while its frames are held, before the empty frame is the oldest without a grant",
                         name, link, tx_rrdy[link] - ready_before));
        sink_hold = 1'b0;
        drain(20000);
        wait_cycles(300);
        if (tx_rrdy[link] - ready_before != 6)
          fail($sformatf("%s: link %0d sends %0d R_RDYs for 6 frames received", name, link, tx_rrdy[link] - ready_before));
        check_counters(name);
      end

      empty_behind_grants(link);
      for (int other = 0; other < LINKS; other++)
        if (other != link) begin
          quiet_links();
          power_on();
          configure(2000, 4);
          form_trunk(4'b0001 << other, 1'b0);
          empty_behind_grants(other);
        end
    endtask

    // One link alone, with sw_out held. Two frames longer than the output FIFO are granted and
    // stay in the receive buffer, then 33 frames emptied on the line and one short frame follow.
    // Each empty frame is discarded as the third head, and its R_RDY waits for the two held
    // frames. More than 32 R_RDYs then wait at once, and all 36 must go out once sw_out runs.
    task empty_behind_grants(int link);
      int held [2];
      int last;
      int ready_before;
      longint start;
      string name;
      name = $sformatf("33 empty frames behind two granted frames on link %0d", link);
      source_gap_min = 30;
      source_gap_max = 30;
      sink_hold = 1'b1;
      ready_before = tx_rrdy[link];
      foreach (held[i]) begin
        held[i] = random_frame(60, 0, 1'b0);
        source_queue.push_back(held[i]);
      end
      for (int i = 0; i < 33; i++) begin
        int tag;
        tag = random_frame(MIN_WORDS, 0, 1'b0);
        empty_tags[tag] = 1'b1;
        source_queue.push_back(tag);
      end
      last = random_frame(MIN_WORDS, 0, 1'b0);
      source_queue.push_back(last);

      start = cycle;
      while (!frames[last].eof_delivered && cycle - start < 6000) next_core_edge();
      wait_cycles(300);
      if (empty_tags.size() > 0) fail($sformatf("%s: %0d frames were not emptied", name, empty_tags.size()));
      if (frames[held[0]].state != FS_DISPATCHED || frames[held[1]].state != FS_DISPATCHED)
        fail($sformatf("%s: a held frame left with the output held", name));
      if (tx_rrdy[link] != ready_before)
        fail($sformatf("%s: %0d R_RDYs go out while the two oldest frames are held", name, tx_rrdy[link] - ready_before));

      sink_hold = 1'b0;
      drain(20000);
      wait_cycles(300);
      if (tx_rrdy[link] - ready_before != 36)
        fail($sformatf("%s: link %0d sends %0d R_RDYs for 36 frames received", name, link, tx_rrdy[link] - ready_before));
      check_counters(name);
    endtask

    // Link 2 alone, with sw_out held. Behind a frame of 100 beats come three frames cut to one
    // beat by a code violation at their third word, and a frame of 20 beats. Once sw_out runs,
    // the short frames are read on consecutive cycles, so each one starts while the two before
    // it have been read and the older one is still in the read pipeline. A freed count that
    // runs ahead of the beats sent fails the FREED check of the transmit monitor.
    task one_beat_frames();
      int link;
      int group [5];
      longint start;
      link = 2;
      quiet_links();
      set_links(1'b0, 10, 10, 10, 10);
      power_on();
      configure(2500, 4);
      form_trunk(4'b0100, 1'b0);
      source_gap_min = 30;
      source_gap_max = 30;
      sink_hold = 1'b1;
      group[0] = random_frame(200, 0, 1'b0);
      source_queue.push_back(group[0]);
      start = cycle;
      while (frames[group[0]].sof_received < 0 && cycle - start < 2000) next_core_edge();

      // the violation goes into the next three frames of 60 words or more
      fault_violation[link] = 3;
      violation_word[link] = 2;
      for (int i = 1; i < 4; i++) group[i] = random_frame(60, 0, 1'b0);
      group[4] = random_frame(40, 0, 1'b0);
      for (int i = 1; i < 5; i++) source_queue.push_back(group[i]);
      start = cycle;
      while (!(frames[group[4]].eof_delivered) && cycle - start < 4000) next_core_edge();
      wait_cycles(300);
      sink_hold = 1'b0;
      drain(20000);
      violation_word[link] = 20;
      if (fault_violation[link] > 0) fail("one-beat frames: not every violation was applied");
      for (int i = 1; i < 4; i++)
        if (frames[group[i]].state != FS_OUTPUT || frames[group[i]].out_beats != 1 || !frames[group[i]].out_half)
          fail($sformatf("one-beat frames: frame %0d, cut after two words, leaves in %0d beats with half %b, expected one half beat",
                         group[i], frames[group[i]].out_beats, frames[group[i]].out_half));
      check_counters("one-beat frames");
    endtask

    // Link 1 alone. Four frames are held at sw_out when the next one is lost, and three longer
    // ones follow the BB_SCs that shows the loss. The R_RDY of the lost frame is owed once the
    // four have left, while the three are still held. Every frame held is longer than the
    // output FIFO, so none leaves the buffer while sw_out is held.
    task recovery_order();
      int link;
      int held [4];
      int later [3];
      int ready_before;
      longint start;
      link = 1;
      quiet_links();
      set_links(1'b0, 10, 10, 10, 10);
      power_on();
      configure(2500, 4);
      form_trunk(4'b0010, 1'b0);
      source_gap_min = 30;
      source_gap_max = 30;
      sink_hold = 1'b1;
      ready_before = tx_rrdy[link];

      foreach (held[i]) begin
        held[i] = random_frame(60, 0, 1'b0);
        source_queue.push_back(held[i]);
      end
      start = cycle;
      while (!frames[held[3]].eof_delivered && cycle - start < 3000) next_core_edge();
      fault_drop_frame[link] = 1;
      source_queue.push_back(random_frame(MIN_WORDS, 0, 1'b0));
      foreach (later[i]) begin
        later[i] = random_frame(120, 0, 1'b0);
        source_queue.push_back(later[i]);
      end
      while (!frames[later[2]].eof_delivered && cycle - start < 6000) next_core_edge();
      if (tally_lost[link] != 1) fail($sformatf("recovery order: the lost frame on link %0d was found %0d times", link, tally_lost[link]));
      wait_cycles(200);
      if (tx_rrdy[link] != ready_before)
        fail($sformatf("recovery order: link %0d sends %0d R_RDYs with every frame held", link, tx_rrdy[link] - ready_before));

      // the four frames out, and the output held again behind them
      sink_hold = 1'b0;
      while (frames[held[3]].state == FS_DISPATCHED && cycle - start < 9000) next_core_edge();
      sink_hold = 1'b1;
      wait_cycles(1000);
      if (frames[later[0]].state != FS_DISPATCHED)
        fail($sformatf("recovery order: frame %0d left with the output held", later[0]));
      if (tx_rrdy[link] - ready_before != 5)
        fail($sformatf("recovery order: link %0d sends %0d R_RDYs for four frames out and one lost ahead of three held", link,
                       tx_rrdy[link] - ready_before));
      sink_hold = 1'b0;
      drain(20000);
      check_counters("recovery order");
    endtask

    // Link 0 alone, with BB_SC_N at 10, while every second IDLE that it receives is a TIME word
    // with no second word. Such words still count toward the link coming up. R_RDY 512 goes out
    // with frames still held, where only an R_RDY that ends a group of 1,024 may bring a BB_SCr.
    task long_window();
      int link;
      int last;
      longint start;
      link = 0;
      quiet_links();

      // A short loop, so that fewer than eight LRRs reach the receiver once it is up
      set_links(1'b0, 2, 8, 8, 8);
      power_on();
      configure(2000, 10);
      lone_time[link] = 1'b1;
      form_trunk(4'b0001, 1'b0);
      lone_time[link] = 1'b0;

      source_gap_min = 0;
      source_gap_max = 4;
      queue_frames(505, MIN_WORDS, MIN_WORDS, 0);
      drain(40000);
      if (tx_rrdy_up[link] != 505)
        fail($sformatf("long window: link %0d has sent %0d R_RDYs since it came up, expected 505", link, tx_rrdy_up[link]));

      sink_hold = 1'b1;
      for (int i = 0; i < 30; i++) begin
        last = random_frame(12, 0, 1'b0);
        source_queue.push_back(last);
      end
      start = cycle;
      while (!frames[last].eof_delivered && cycle - start < 4000) next_core_edge();
      wait_cycles(100);
      sink_hold = 1'b0;
      drain(20000);
      if (tx_rrdy_up[link] != 535)
        fail($sformatf("long window: link %0d has sent %0d R_RDYs since it came up, expected 535", link, tx_rrdy_up[link]));
      check_counters("BB_SCr group of 1,024");
    endtask

    // BB_SC_N 10 on link 0, with sw_out slowed so that the receive buffer holds frames at
    // nearly every R_RDY. Of the 600 R_RDYs none ends a group of 1,024, so a BB_SCr may only
    // follow one that can have emptied the buffer.
    task ready_groups();
      int link;
      int held_sent;
      link = 0;
      quiet_links();
      set_links(1'b0, 24, 24, 24, 24);
      power_on();
      configure(2000, 10);
      form_trunk(4'b0001, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;
      sink_ready_percent = 8;
      scr_sent_ready[link].delete();
      scr_sent_owed[link].delete();
      queue_frames(600, MIN_WORDS, MIN_WORDS, 0);
      drain(60000);
      sink_ready_percent = 100;
      if (tx_rrdy_up[link] != 600)
        fail($sformatf("ready groups: link %0d has sent %0d R_RDYs since it came up, expected 600", link, tx_rrdy_up[link]));

      // With two or more frames unanswered the buffer cannot have emptied at that R_RDY, and
      // no BB_SCs is answered while it holds a frame
      held_sent = 0;
      for (int i = 0; i < scr_sent_ready[link].size(); i++) begin
        if (scr_sent_ready[link][i] % 1024 == 0 || scr_sent_owed[link][i] < 2) continue;
        held_sent++;
        fail($sformatf("ready groups: link %0d sends a BB_SCr after R_RDY %0d with %0d received frames still unanswered", link,
                       scr_sent_ready[link][i], scr_sent_owed[link][i]));
      end
      note($sformatf("ready groups: link %0d sent %0d BB_SCrs for %0d R_RDYs, %0d of them with frames held", link,
                     scr_sent_ready[link].size(), tx_rrdy_up[link], held_sent));
      check_counters("ready groups");
    endtask

    // CTRL.link_enable of link 1 written again while its partition drains a held frame, with
    // sw_out started 0 to 31 cycles ahead of a write at a fixed APB time, so that the enable
    // falls before, in and after the cycle in which the root gate's close is decided. The link comes up, sends a marker
    // in the first round after the enable, and joins.
    task enable_race();
      int link;
      int tag;
      int spacer;
      int markers_before;
      int other_markers;
      longint start;
      link = 1;
      quiet_links();
      set_links(1'b0, 6, 6, 6, 6);
      power_on();
      configure(500, 4);
      form_trunk(4'b0011, 1'b0);
      source_gap_min = 0;
      source_gap_max = 0;
      held_rule[link] = 1'b1;
      for (int delay = 0; delay < 32; delay++) begin
        for (int i = 0; i < 3; i++) begin
          spacer = new_frame(MIN_WORDS, 0, 0, P_RANDOM);
          source_queue.push_back(spacer);
          drain(20000);
          if (frames[spacer].link == 0) break;
        end

        // a frame of 30 beats granted and held, then the disable
        sink_hold = 1'b1;
        tag = random_frame(60, 0, 1'b0);
        source_queue.push_back(tag);
        start = cycle;
        while (!(in_sw_out_valid === 1'b1 && in_sw_out_data[55:32] == 24'(tag)) && cycle - start < 3000) next_core_edge();
        if (frames[tag].link != link) fail($sformatf("enable race, delay %0d: frame %0d went to link %0d", delay, tag, frames[tag].link));
        reg_write(REG_CTRL, 32'h0000_0011);

        // The trials keep nearly one phase to the marker rounds, and this wait puts a round's
        // requests within 12 cycles of the enable
        wait_cycles(208);

        // The write is put on the bus a fixed number of APB cycles after an APB edge, and sw_out
        // runs again a swept number of core cycles after that edge, so the enable moves against
        // the drain by single core cycles
        next_apb_edge();
        fork
          begin
            wait_cycles(delay);
            sink_hold = 1'b0;
          end
          begin
            repeat (16) next_apb_edge();
            reg_write(REG_CTRL, 32'h0000_0031);
          end
        join
        markers_before = tx_markers[link];
        other_markers = tx_markers[0];
        start = cycle;
        while (!(tx_markers[link] > markers_before || tx_markers[0] >= other_markers + 2) && cycle - start < 4 * marker_period)
          next_core_edge();
        if (tx_markers[link] == markers_before)
          fail($sformatf("enable race, delay %0d: link %0d sends no marker in the first round after its enable", delay, link));
        wait_status(status_formed(4'b0011), 32'h0001_0FFF, 4 * marker_period + 3000,
                    $sformatf("enable race, delay %0d: link %0d joining", delay, link));
      end
      held_rule[link] = 1'b0;
      drain(20000);
      check_counters("enable race");
    endtask

    // Links 0 and 1 receive 12 frames whole while sw_out_ready is low, then link 1 is disabled
    // and the output released. A disabled link's held frames leave through the merge as usual,
    // so all 12 come out in transmit order and none is discarded.
    task held_through_disable();
      int tags [$];
      int held [LINKS];
      int previous;
      logic [31:0] discarded;
      longint start;
      quiet_links();
      set_links(1'b1, 24, 40, 24, 24);
      power_on();
      configure(2000, 4);
      form_trunk(4'b0011, 1'b0);
      source_gap_min = 0;
      source_gap_max = 4;

      // twelve frames received whole behind the held output
      sink_hold = 1'b1;
      for (int i = 0; i < 12; i++) begin
        tags.push_back(random_frame(random_range(MIN_WORDS, 60), 0, 1'b1));
        source_queue.push_back(tags[i]);
      end
      start = cycle;
      forever begin
        bit whole;
        whole = 1'b1;
        foreach (tags[i]) if (!frames[tags[i]].eof_delivered) whole = 1'b0;
        if (whole || cycle - start > 8000) break;
        wait_cycles(10);
      end
      for (int link = 0; link < LINKS; link++) held[link] = 0;
      foreach (tags[i]) begin
        if (!frames[tags[i]].eof_delivered)
          fail($sformatf("held through disable: frame %0d (link %0d) is not received whole after %0d cycles", tags[i],
                         frames[tags[i]].link, cycle - start));
        else held[frames[tags[i]].link]++;
      end
      if (held[1] < 4)
        fail($sformatf("held through disable: link 1 holds %0d of the 12 frames, and more than the 3 that may be granted are needed",
                       held[1]));

      // link 1 disabled, then the output released
      reg_write(REG_CTRL, 32'h0000_0011);
      wait_cycles(300);
      sink_hold = 1'b0;
      drain(20000);

      foreach (tags[i])
        if (frames[tags[i]].state == FS_DISCARDED)
          fail($sformatf("held through disable: frame %0d of link %0d, received whole before the disable, was discarded", tags[i],
                         frames[tags[i]].link));
        else if (frames[tags[i]].state != FS_OUTPUT)
          fail($sformatf("held through disable: frame %0d of link %0d, received whole before the disable, did not come out", tags[i],
                         frames[tags[i]].link));
      previous = -1;
      tags.sort() with (frames[item].first_out);
      foreach (tags[i]) begin
        if (frames[tags[i]].first_out < 0) continue;
        if (previous >= 0 && frames[tags[i]].time_cycle < frames[previous].time_cycle)
          fail($sformatf("held through disable: frame %0d (link %0d, sent at %0d) comes out after frame %0d (link %0d, sent at %0d)",
                         tags[i], frames[tags[i]].link, frames[tags[i]].time_cycle, previous, frames[previous].link,
                         frames[previous].time_cycle));
        previous = tags[i];
      end
      reg_read(REG_DISCARDED, discarded);
      if (discarded != 0)
        fail($sformatf("held through disable: DISCARDED reads %0d after link 1 was disabled with its frames held", discarded));
      begin
        int output_count;
        output_count = 0;
        foreach (tags[i]) if (frames[tags[i]].state == FS_OUTPUT) output_count++;
        note($sformatf("held through disable: link 0 held %0d frames and link 1 held %0d, %0d of the 12 came out", held[0],
                       held[1], output_count));
      end
      check_counters("held through disable");
    endtask

    // Link 3 is 300 cycles slower than the others and so has offset 0 while they have 300.
    // Twelve frames are received whole behind the held output, link 3 is disabled, and
    // sw_out is released once a round without it has moved the other offsets to 0. Link 3
    // keeps offset 0 for its held frames, whose stamps are then long past, so all twelve
    // leave at once in transmit order.
    task offset_after_leave();
      int tags [$];
      int held [LINKS];
      int previous;
      logic [31:0] offset;
      logic [31:0] discarded;
      longint start;
      longint release_cycle;
      longint last_out;
      quiet_links();
      set_links(1'b0, 24, 24, 24, 324);
      power_on();
      configure(2000, 4);
      form_trunk(4'b1111, 1'b0);
      reg_read(REG_OFFSET, offset);
      if (offset != 32'h8000_012C)
        fail($sformatf("offset after leave: OFFSET[0] reads %08h with link 3 300 cycles slower, expected 8000012C", offset));
      source_gap_min = 0;
      source_gap_max = 0;

      // twelve frames received whole, three on each link
      sink_hold = 1'b1;
      for (int i = 0; i < 12; i++) begin
        tags.push_back(random_frame(12, 0, 1'b1));
        source_queue.push_back(tags[i]);
      end
      start = cycle;
      forever begin
        bit whole;
        whole = 1'b1;
        foreach (tags[i]) if (!frames[tags[i]].eof_delivered) whole = 1'b0;
        if (whole || cycle - start > 4000) break;
        wait_cycles(10);
      end
      for (int link = 0; link < LINKS; link++) held[link] = 0;
      foreach (tags[i]) if (frames[tags[i]].eof_delivered) held[frames[tags[i]].link]++;
      if (held[3] == 0)
        fail($sformatf("offset after leave: link 3 holds none of the 12 frames (%0d %0d %0d %0d)", held[0], held[1], held[2], held[3]));

      // link 3 disabled, and a round evaluated without it
      reg_write(REG_CTRL, 32'h0000_0071);
      start = cycle;
      do begin
        wait_cycles(20);
        reg_read(REG_OFFSET, offset);
      end while (offset == 32'h8000_012C && cycle - start < 3 * marker_period);
      if (offset != 32'h8000_0000)
        fail($sformatf("offset after leave: OFFSET[0] reads %08h %0d cycles after link 3 was disabled, expected 80000000", offset,
                       cycle - start));
      sink_hold = 1'b0;
      release_cycle = cycle;
      drain(20000);

      // Every stamp is more than the offsets and GUARD in the past, so the frames follow one
      // another as soon as the output is free. The bound allows 9 cycles for the first and
      // two idle cycles between frames of up to 6 beats.
      last_out = release_cycle;
      foreach (tags[i])
        if (frames[tags[i]].state != FS_OUTPUT)
          fail($sformatf("offset after leave: frame %0d of link %0d, received whole before the disable, did not come out", tags[i],
                         frames[tags[i]].link));
        else if (frames[tags[i]].first_out > last_out) last_out = frames[tags[i]].first_out;
      if (last_out - release_cycle > 9 + 12 * 8)
        fail($sformatf("offset after leave: the last of the held frames starts on sw_out %0d cycles after sw_out_ready rose",
                       last_out - release_cycle));
      previous = -1;
      tags.sort() with (frames[item].first_out);
      foreach (tags[i]) begin
        if (frames[tags[i]].first_out < 0) continue;
        if (previous >= 0 && frames[tags[i]].time_cycle < frames[previous].time_cycle)
          fail($sformatf("offset after leave: frame %0d (link %0d, sent at %0d) comes out after frame %0d (link %0d, sent at %0d)",
                         tags[i], frames[tags[i]].link, frames[tags[i]].time_cycle, previous, frames[previous].link,
                         frames[previous].time_cycle));
        previous = tags[i];
      end
      reg_read(REG_DISCARDED, discarded);
      if (discarded != 0)
        fail($sformatf("offset after leave: DISCARDED reads %0d after link 3 was disabled with its frames held", discarded));
      note($sformatf("offset after leave: frames held %0d %0d %0d %0d, the last out %0d cycles after the release", held[0], held[1],
                     held[2], held[3], last_out - release_cycle));
      check_counters("offset after leave");
    endtask

    // Link 3, the slowest member, misses two marker rounds and leaves while minimum frames flow
    // on every link, and rejoins before the next event. Before each leave the far end pauses and
    // starts again with link 3 first and links 1 and 2 a few cycles behind, and the restart moves
    // by about two cycles against the round from one event to the next. Over the events link 3's
    // frames reach us at about every second cycle of the 40 before the leave, each just ahead of
    // frames of links 1 and 2. Link 0 rests until the round starts, so that its marker goes out
    // at once and the round here closes a fixed time after the far end's starts.
    localparam int LEAVE_EVENTS = 30;
    localparam int LEAVE_SWEEP_FROM = -112;
    localparam int LEAVE_SWEEP = 54;

    task slowest_leave();
      string name;
      longint started;
      longint limit_before;
      longint previous_start;
      longint round_start;
      longint restart;
      longint read_start;
      longint last_member;
      longint opened;
      longint bound;
      longint sof;
      longint low [$];
      longint high [$];
      int first_index [$];
      int last_index [$];
      int before_count;
      int inside_count;
      int inside_discarded;
      int paired;
      int widest;
      int narrowest;
      int tag;
      logic [31:0] status;
      logic [31:0] offset;
      name = "slowest leave";
      quiet_links();
      set_links(1'b1, 30, 50, 70, 90);
      started = cycle;
      limit_before = run_limit;
      run_limit = max2(run_limit, cycle + (LEAVE_EVENTS + 6) * 4 * 2000);

      // The channel still holds the OLS that the disabled links sent in loopback, 324 cycles of
      // it on link 3 after offset_after_leave, and the far end's words must not queue behind it
      for (int link = 0; link < LINKS; link++) begin
        ring_head[link] = 0;
        ring_count[link] = 0;
        rx_gap[link] = 0;
      end
      far_end_start();
      far_formed({name, ", formation"}, 4 * marker_period);
      check_latencies(name);
      minimum_frames = 1'b1;
      previous_start = -2 * marker_period;

      for (int event_index = 0; event_index < LEAVE_EVENTS; event_index++) begin
        // link 3's markers of the next two rounds lost
        while (far_round_start < previous_start + marker_period || far_last_marker[3] < far_round_start) next_core_edge();
        far_markers_lost[3] = 2;
        round_start = far_round_start + 3 * marker_period;
        restart = round_start + LEAVE_SWEEP_FROM + LEAVE_SWEEP * event_index / LEAVE_EVENTS;
        wait_status(status_formed(4'hF), 32'h0001_0FFF, 2 * marker_period, {name, ", link 3 back"});
        far_formed({name, ", link 3 back"}, 3 * marker_period);

        // minimum frames without a pause on every link, then the pause before the restart
        while (cycle < restart - 400) next_core_edge();
        far_loaded = 1'b1;
        while (cycle < restart - 110) next_core_edge();
        for (int link = 1; link < LINKS; link++) far_rest_until[link] = restart;
        far_rest_until[0] = round_start + 1;
        far_last_link = 2;
        leaving[3] = 1'b1;
        first_index.push_back(dispatch_order.size());

        // The round before opened at its first marker here or later, and is evaluated once a
        // marker of the next round arrives or a period after it opened, whichever comes first
        opened = -1;
        for (int link = 0; link < 3; link++)
          if (last_marker_sent[link] >= round_start - marker_period && (opened < 0 || last_good_marker[link] < opened))
            opened = last_good_marker[link];

        // STATUS read after read until link 3 is out
        while (cycle < round_start) next_core_edge();
        last_member = -1;
        do begin
          read_start = cycle;
          read_status(status);
          if (status[7]) last_member = read_start;
        end while (status[7] && cycle - round_start < 1000);
        high.push_back(cycle);
        if (status[7]) fail($sformatf("%s: link 3 is still a member %0d cycles after the far end's round, its markers of the two rounds before lost",
                                      name, cycle - round_start));
        else begin
          if ((status & 32'h0001_00FF) != 32'h0001_007F)
            fail($sformatf("%s: STATUS reads %08h as link 3 leaves, expected every link up and links 0 to 2 members of the formed trunk",
                           name, status));
          reg_read(REG_OFFSET + 12'hC, offset);
          if (offset != 32'h0)
            fail($sformatf("%s: OFFSET[3] reads %08h after link 3 left, expected 0", name, offset));
        end
        bound = opened >= 0 ? opened + marker_period : -1;
        for (int link = 0; link < 3; link++)
          if (last_marker_sent[link] >= round_start && (bound < 0 || last_good_marker[link] < bound)) bound = last_good_marker[link];
        low.push_back(max2(last_member, bound));

        // the far end gives link 3 frames until our marker tells it that link 3 left
        wait_cycles(150);
        far_loaded = 1'b0;
        while (far_peer[3] && cycle - round_start < 2 * marker_period + 500) next_core_edge();
        if (far_peer[3]) fail($sformatf("%s: the far end still takes link 3 as a member here %0d cycles after it left", name,
                                        cycle - high[event_index]));
        leaving[3] = 1'b0;
        last_index.push_back(dispatch_order.size());
        previous_start = round_start;
      end
      wait_status(status_formed(4'hF), 32'h0001_0FFF, 3 * marker_period, {name, ", link 3 back"});
      far_formed({name, ", link 3 back"}, 3 * marker_period);
      far_drain(name);

      // Link 3's frames around each leave. The leave lies after the last read that showed link 3
      // a member and after the round's evaluation began, and no later than the end of the first
      // read that showed it out.
      before_count = 0;
      inside_count = 0;
      inside_discarded = 0;
      paired = 0;
      widest = 0;
      narrowest = 1000;
      for (int event_index = 0; event_index < LEAVE_EVENTS; event_index++) begin
        if (high[event_index] - low[event_index] > widest) widest = int'(high[event_index] - low[event_index]);
        if (high[event_index] - low[event_index] < narrowest) narrowest = int'(high[event_index] - low[event_index]);
        for (int i = first_index[event_index]; i < last_index[event_index]; i++) begin
          tag = dispatch_order[i];
          sof = frames[tag].sof_received;
          if (frames[tag].link != 3 || sof < 0) continue;
          if (frames[tag].state == FS_DISCARDED && sof < low[event_index] - 2)
            fail($sformatf("%s: frame %0d of link 3 is discarded, its SOF in %0d at least %0d cycles before the leave", name, tag, sof,
                           low[event_index] - sof));
          if (frames[tag].state == FS_OUTPUT && sof > high[event_index] + 2)
            fail($sformatf("%s: frame %0d of link 3 comes out, its SOF in %0d at least %0d cycles after the leave", name, tag, sof,
                           sof - high[event_index]));
          if (sof < low[event_index] - 40 || sof > high[event_index]) continue;
          if (sof < low[event_index]) before_count++;
          else begin
            inside_count++;
            if (frames[tag].state == FS_DISCARDED) inside_discarded++;
          end
          for (int j = i + 1; j < last_index[event_index]; j++)
            if (frames[dispatch_order[j]].link != 3 && frames[dispatch_order[j]].time_cycle > frames[tag].time_cycle &&
                frames[dispatch_order[j]].time_cycle <= frames[tag].time_cycle + 20) begin
              paired++;
              break;
            end
        end
      end
      check_counters(name);
      note($sformatf("%s: %0d leave events, each bounded to a span of %0d to %0d cycles; link 3 frames with their SOF in the 40 cycles before that span: %0d, inside it: %0d (%0d discarded); %0d of them had a frame of another link sent 1 to 20 cycles later",
                     name, LEAVE_EVENTS, narrowest, widest, before_count, inside_count, inside_discarded, paired));
      far_end_stop();
      run_limit = limit_before + (cycle - started);
    endtask

    // Link 0 is disabled just after a marker round and enabled again before the next. The far
    // end, whose last marker from us had m = 1, sends a maximum frame on link 0 right after the
    // next round's marker, while a maximum frame on link 1 holds that link's marker back. The
    // round is then evaluated, and link 0 joins, while the frame is open. Membership counts as
    // of the SOF, so the frame is discarded at receipt and counted in DISCARDED.
    task frame_across_join();
      int blocker;
      int target;
      longint round_start;
      longint outside_read;
      longint member_read;
      longint output_seen;
      longint start;
      logic [31:0] status;
      logic [31:0] discarded;
      quiet_links();
      set_links(1'b1, 50, 50, 50, 50);
      far_end_start();
      sink_hold = 1'b0;
      sink_ready_percent = 100;

      // off and on again between two rounds
      round_start = far_round_next;
      while (cycle < round_start + 200) next_core_edge();
      reg_write(REG_CTRL, 32'h0000_00E1);
      wait_cycles(300);
      reg_write(REG_CTRL, 32'h0000_00F1);
      round_start += marker_period;
      do begin
        wait_cycles(20);
        read_status(status);
      end while (!(status[0] && far_up[0]) && cycle < round_start - 650);
      if (!status[0] || !far_up[0] || status[4])
        fail($sformatf("frame across join: STATUS reads %08h %0d cycles before the round, with link 0 %s at the far end", status,
                       round_start - cycle, far_up[0] ? "up" : "down"));

      // link 1's marker held back behind a maximum frame
      while (cycle < round_start - 600) next_core_edge();
      far_last_link = 0;
      blocker = random_frame(MAX_WORDS, 0, 1'b0);
      far_queue.push_back(blocker);

      // a maximum frame on link 0 right after the round's marker, then two short ones
      while (cycle < round_start + 1) next_core_edge();
      far_last_link = LINKS - 1;
      target = random_frame(MAX_WORDS, 0, 1'b0);
      far_queue.push_back(target);
      for (int i = 0; i < 2; i++) far_queue.push_back(random_frame(60, 0, 1'b1));
      while (frames[target].link < 0 && cycle - round_start < 100) next_core_edge();
      if (frames[blocker].link != 1 || frames[target].link != 0)
        fail($sformatf("frame across join: frames %0d and %0d went to links %0d and %0d, not 1 and 0", blocker, target,
                       frames[blocker].link, frames[target].link));
      if (!frames[target].discard_allowed && frames[target].link >= 0) begin
        frames[target].discard_allowed = 1'b1;
        discardable[frames[target].link]++;
      end

      // STATUS until the frame closes, and sw_out for any beat of it
      outside_read = -1;
      member_read = -1;
      output_seen = -1;
      start = cycle;
      fork
        while (!frames[target].eof_delivered && cycle - start < 3000) begin
          longint read_start;
          read_start = cycle;
          read_status(status);
          if (frames[target].sof_received >= 0 && read_start > frames[target].sof_received && status[0] && !status[4] &&
              member_read < 0)
            outside_read = read_start;
          if (status[4] && member_read < 0) member_read = cycle;
        end
        while (cycle - start < 4000) begin
          next_core_edge();
          if (output_seen < 0 && in_sw_out_valid === 1'b1 && in_sw_out_first === 1'b1 && in_sw_out_data[55:32] == 24'(target))
            output_seen = cycle;
        end
      join
      if (frames[target].sof_received < 0 || !frames[target].eof_delivered)
        fail($sformatf("frame across join: frame %0d was not received whole on link 0", target));
      else if (outside_read < 0 || member_read < 0 || member_read >= frames[target].eof_received)
        fail($sformatf("frame across join: link 0 did not join while frame %0d was open (SOF in %0d, EOF in %0d, last read as up and not a member at %0d, first as a member by %0d)",
                       target, frames[target].sof_received, frames[target].eof_received, outside_read, member_read));
      else
        note($sformatf("frame across join: frame %0d on link 0 has its SOF in %0d, link 0 reads as not a member at %0d and as a member by %0d, EOF in %0d",
                       target, frames[target].sof_received, outside_read, member_read, frames[target].eof_received));
      if (output_seen >= 0)
        fail($sformatf("frame across join: frame %0d, whose SOF came in before link 0 joined, starts on sw_out at cycle %0d", target,
                       output_seen));

      drain(20000);
      reg_read(REG_DISCARDED, discarded);
      if (discarded != 1)
        fail($sformatf("frame across join: DISCARDED reads %0d, where the frame received before link 0 joined makes 1", discarded));
      far_end_settled("frame across join");
      check_counters("frame across join");
    endtask

    // The fastest link loses its markers of two rounds in a row while short frames flow. With
    // MARKER_PERIOD at 2,620 cycles or more its marker of the next round never counts in the
    // round before, so it must leave at the evaluation of the second missed round and join again
    // at that of the second good round after, while every other link stays a member. A round
    // that lacks a marker is evaluated once a marker of a later round arrives, or a period after
    // it opened, and a join happens at the evaluation that follows the round's last marker. The
    // evaluation takes about 35 cycles and the marker's other two words up to 6 at line rate, so
    // STATUS must show the change within LOST_SETTLE cycles of the deciding marker's first word.
    // The other 19 cycles cover the way from the port to the register.
    localparam int LOST_SETTLE = 60;
    localparam int LOST_EVENTS = 2;
    localparam int LOST_EVENTS_DISABLED = 7;

    longint lost_leave_worst = 0;
    longint lost_join_worst = 0;

    function void lost_twice_frames();
      if (source_queue.size() < 2) source_queue.push_back(random_frame(random_words(MIN_WORDS, 24), 0, 1'b1));
    endfunction

    // One event on link `lossy` of the enabled links `mask`, armed once `rest` + 1 of its
    // markers have gone out. Rounds are counted from the last of these (round 0), so rounds 1
    // and 2 are lost and rounds 3 and 4 are good.
    task lost_twice(string name, int lossy, logic [3:0] mask, int rest);
      logic [31:0] status;
      logic [31:0] offset;
      logic [31:0] keep_mask;
      logic [31:0] keep_value;
      logic [3:0] others;
      longint zero;
      longint read_start;
      longint seen [LINKS];
      longint first_arrival [5];
      longint last_arrival [5];
      int arrivals [5];
      int round;
      longint read_from [$];
      longint read_to [$];
      bit read_member [$];
      bit offset_read;
      bit early_failed;
      bit late_failed;
      bit join_failed;
      bit others_failed;
      longint leave_earliest;
      longint last_in;
      longint first_out;
      longint last_out;
      longint first_back;

      for (int i = 0; i <= rest; i++) begin
        int count;
        count = tx_markers[lossy];
        while (tx_markers[lossy] == count) begin
          lost_twice_frames();
          next_core_edge();
        end
      end
      fault_bad_marker[lossy] = 2;
      zero = tx_last_marker[lossy];
      // A disabled link keeps the member-at-far-end bit of its last marker, here 1
      others = 4'hF & ~(4'b0001 << lossy);
      keep_mask = {15'b0, 1'b1, 4'b0, others, others, 4'hF};
      keep_value = {15'b0, 1'b1, 4'b0, others, others & mask, mask};

      // STATUS read after read until every link has had its marker of round 4
      for (int r = 0; r < 5; r++) begin
        first_arrival[r] = -1;
        last_arrival[r] = -1;
        arrivals[r] = 0;
      end
      for (int link = 0; link < LINKS; link++) seen[link] = last_good_marker[link];
      offset_read = 1'b0;
      others_failed = 1'b0;
      forever begin
        lost_twice_frames();
        if (cycle > zero + 3 * marker_period - 400) leaving[lossy] = 1'b1;
        read_start = cycle;
        read_status(status);
        read_from.push_back(read_start);
        read_to.push_back(cycle);
        read_member.push_back(status[4 + lossy]);
        if (!others_failed && (status & keep_mask) != keep_value) begin
          others_failed = 1'b1;
          fail($sformatf("%s: STATUS reads %08h with link %0d's markers lost, expected %08h under mask %08h", name, status, lossy,
                         keep_value, keep_mask));
        end

        // markers received since the last read, placed in rounds by their transmit time
        for (int link = 0; link < LINKS; link++)
          if (mask[link] && last_good_marker[link] != seen[link]) begin
            seen[link] = last_good_marker[link];
            round = int'((last_marker_sent[link] - zero + marker_period / 2) / marker_period);
            if (round >= 1 && round <= 4) begin
              if (first_arrival[round] < 0 || seen[link] < first_arrival[round]) first_arrival[round] = seen[link];
              if (seen[link] > last_arrival[round]) last_arrival[round] = seen[link];
              arrivals[round]++;
            end
          end

        if (!status[4 + lossy] && !offset_read && first_arrival[3] >= 0) begin
          offset_read = 1'b1;
          reg_read(REG_OFFSET + 12'(4 * lossy), offset);
          if (offset != 32'h0) fail($sformatf("%s: OFFSET[%0d] reads %08h after link %0d left, expected 0", name, lossy, offset, lossy));
        end
        if (arrivals[4] == $countones(mask) && cycle > last_arrival[4] + LOST_SETTLE + 200) break;
        if (cycle > zero + 5 * marker_period + 3000) begin
          fail($sformatf("%s: markers of rounds 3 and 4 after the loss arrived on %0d and %0d links", name, arrivals[3], arrivals[4]));
          break;
        end
      end
      leaving[lossy] = 1'b0;
      if (arrivals[3] < $countones(mask) || arrivals[4] < $countones(mask)) return;

      // The second missed round cannot be evaluated before a marker of round 3 arrives or a
      // period after its own first marker
      leave_earliest = first_arrival[2] + marker_period;
      if (first_arrival[3] < leave_earliest) leave_earliest = first_arrival[3];
      early_failed = 1'b0;
      late_failed = 1'b0;
      join_failed = 1'b0;
      last_in = -1;
      first_out = -1;
      last_out = -1;
      first_back = -1;
      foreach (read_from[i]) begin
        if (read_to[i] <= leave_earliest && !read_member[i] && !early_failed) begin
          early_failed = 1'b1;
          fail($sformatf("%s: link %0d is out of the merge %0d cycles before the first marker of round 3 arrives, after one missed round",
                         name, lossy, first_arrival[3] - read_to[i]));
        end
        if (read_from[i] >= first_arrival[3] + LOST_SETTLE && read_to[i] <= first_arrival[4] && read_member[i] && !late_failed) begin
          late_failed = 1'b1;
          fail($sformatf("%s: link %0d is still a member %0d cycles after the first marker of round 3 arrived, its markers of rounds 1 and 2 lost",
                         name, lossy, read_from[i] - first_arrival[3]));
        end
        if (read_from[i] >= last_arrival[4] + LOST_SETTLE && !read_member[i] && !join_failed) begin
          join_failed = 1'b1;
          fail($sformatf("%s: link %0d is not a member %0d cycles after its marker of round 4 completed the round",
                         name, lossy, read_from[i] - last_arrival[4]));
        end
        if (read_member[i] && first_out < 0) last_in = read_from[i];
        if (!read_member[i] && first_out < 0 && read_from[i] >= first_arrival[3]) first_out = read_to[i];
        if (!read_member[i] && first_out >= 0) last_out = read_from[i];
        if (read_member[i] && first_out >= 0 && first_back < 0) first_back = read_to[i];
      end
      if (first_out >= 0) lost_leave_worst = max2(lost_leave_worst, first_out - first_arrival[3]);
      if (first_back >= 0) lost_join_worst = max2(lost_join_worst, first_back - last_arrival[4]);
      if (first_out >= 0 && first_back >= 0)
        note($sformatf("%s: link %0d out between %0d and %0d cycles after the first marker of round 3, back between %0d and %0d after the last of round 4",
                       name, lossy, last_in - first_arrival[3], first_out - first_arrival[3], last_out - last_arrival[4],
                       first_back - last_arrival[4]));
    endtask

    // The periods lie 120 to 520 cycles above 2,620, the smallest period at which the next
    // round's marker never counts in the round before. With link 0 disabled the events are 5 to
    // 7 rounds apart, so that its last marker lies a different number of periods back at each.
    task fastest_lost_twice();
      string name;
      longint started;
      longint limit_before;
      int periods [2];
      quiet_links();
      started = cycle;
      limit_before = run_limit;
      run_limit = max2(run_limit, cycle + 300000);
      source_gap_min = 20;
      source_gap_max = 150;
      periods[0] = 3110;
      periods[1] = 3140;

      // every link enabled, link 0 the fastest
      set_links(1'b1, 20, 140, 200, 260);
      foreach (periods[index]) begin
        name = $sformatf("fastest lost twice, period %0d", periods[index]);
        power_on();
        configure(periods[index], 4);
        form_trunk(4'hF, 1'b0);
        for (int event_index = 0; event_index < LOST_EVENTS; event_index++) lost_twice(name, 0, 4'hF, event_index % 2);
        drain(100000);
        check_latencies(name);
        check_counters(name);
      end

      // link 0 disabled once the trunk has formed, link 1 the fastest of the others
      name = "fastest lost twice, link 0 disabled";
      set_links(1'b1, 20, 30, 150, 270);
      power_on();
      configure(2740, 4);
      form_trunk(4'hF, 1'b0);
      reg_write(REG_CTRL, 32'h0000_00E1);
      for (int event_index = 0; event_index < LOST_EVENTS_DISABLED; event_index++) lost_twice(name, 1, 4'hE, event_index % 3);
      drain(100000);
      check_latencies(name);
      check_counters(name);
      note($sformatf("fastest lost twice: out at most %0d cycles after the first marker of round 3, back at most %0d after the last of round 4",
                     lost_leave_worst, lost_join_worst));
      run_limit = limit_before + (cycle - started);
    endtask

    // Link 1, the slowest member by about 240 cycles, leaves by SKEW_MAX while minimum frames
    // flow on links 1 to 3, and rejoins two rounds later. Link 0 is enabled but its fibre is
    // broken, so each round is evaluated when the next round's first marker arrives on link 2
    // or 3, at any point of link 1's frame stream. Between leaves link 1's line is made 0 to 20
    // words longer, a few words at a time, and the frames start again at a point of the round
    // that the seed picks, so that link 1's frames meet the evaluation at many phases.
    localparam int SKEW_LEAVES = 40;
    localparam int SKEW_LOW = 100;
    localparam int SKEW_DELAY = 289;
    localparam int SKEW_WORDS = 20;

    longint skew_latency [LINKS];

    // Lengthening of link 1's line in words, folded so that it climbs and falls 3 words a step
    function int skew_lengthening(int position);
      int folded;
      folded = position % (2 * SKEW_WORDS);
      return folded <= SKEW_WORDS ? folded : 2 * SKEW_WORDS - folded;
    endfunction

    // The PCS adds or drops IDLEs between frames, a word time each
    function void skew_line(int words);
      int change;
      change = SKEW_DELAY + 2 * words - channel_latency[1];
      if (change > 0) insert_idle[1] = change / 2;
      else delete_idle[1] = -change / 2;
    endfunction

    // First marker of the round started at the given cycle to arrive on link 2 or 3, or -1
    function longint skew_arrival(longint start);
      longint first;
      first = -1;
      for (int link = 2; link < LINKS; link++)
        if (last_marker_sent[link] >= start && (first < 0 || last_good_marker[link] < first)) first = last_good_marker[link];
      return first;
    endfunction

    // Our next marker round after the given cycle: its first marker word sent, and the round
    // opened here by its first marker on link 2 or 3
    task skew_round(longint later_than, output longint start, output longint opened);
      while (near_round_marker <= later_than) next_core_edge();
      start = near_round_marker;
      while ((skew_arrival(start) < 0 || cycle < start + 150 && !(last_marker_sent[2] >= start && last_marker_sent[3] >= start)) &&
             cycle < start + marker_period)
        next_core_edge();
      opened = skew_arrival(start);
      if (opened < 0) fail($sformatf("no marker of the round sent at cycle %0d arrives on link 2 or 3", start));
    endtask

    function void skew_status(string what, logic [31:0] status);
      if ((status & 32'h0001_0DDF) != 32'h0001_0CCE)
        fail($sformatf("%s: STATUS reads %08h, expected links 1 to 3 up, links 2 and 3 members at both ends, link 0 down and the trunk formed",
                       what, status));
    endfunction

    // STATUS read after read until link 1's membership is as given. Returns the start of the
    // last read before the change and the end of the first read after it.
    task skew_watch(string what, bit member, longint limit, output longint unchanged, output longint changed);
      logic [31:0] status;
      longint read_start;
      unchanged = -1;
      do begin
        read_start = cycle;
        read_status(status);
        skew_status(what, status);
        if (status[5] != member) unchanged = read_start;
      end while (status[5] != member && cycle < limit);
      changed = cycle;
      if (status[5] != member) fail($sformatf("%s: link 1 is %s a member at cycle %0d", what, member ? "still not" : "still", cycle));
    endtask

    // The round's evaluation begins no earlier than the first marker of the next round here,
    // or a period after the round opened
    function longint skew_trigger(longint start, longint opened);
      longint trigger;
      longint next;
      trigger = opened + marker_period;
      if (near_round_marker > start + marker_period / 2) begin
        next = skew_arrival(near_round_marker);
        if (next >= 0 && next < trigger) trigger = next;
      end
      return trigger;
    endfunction

    task skew_read_latencies(string what);
      logic [31:0] value;
      for (int link = 1; link < LINKS; link++) begin
        reg_read(REG_LATENCY + 12'(4 * link), value);
        skew_latency[link] = longint'(24'(value[23:0] + time_phase));
      end
    endtask

    // OFFSET of links 1 to 3 against the latencies last read. Link 1 counts in the largest
    // latency, or does not, as given, and is a member or not.
    task skew_offsets(string what, bit counted, bit member);
      logic [31:0] offset;
      longint largest;
      largest = max2(skew_latency[2], skew_latency[3]);
      if (counted) largest = max2(largest, skew_latency[1]);
      reg_read(REG_OFFSET + 12'h4, offset);
      if (offset[30:0] != '0) fail($sformatf("%s: OFFSET[1] reads %08h, expected 0 in bits 30:0", what, offset));
      if (member && offset[31] !== 1'b1) fail($sformatf("%s: OFFSET[1] reads %08h with link 1 a member, expected 80000000", what, offset));
      for (int link = 2; link < LINKS; link++) begin
        reg_read(REG_OFFSET + 12'(4 * link), offset);
        if (offset != {1'b1, 19'b0, 12'(largest - skew_latency[link])})
          fail($sformatf("%s: OFFSET[%0d] reads %08h, expected %0d (latencies %0d %0d %0d, link 1 %s)", what, link, offset,
                         largest - skew_latency[link], skew_latency[1], skew_latency[2], skew_latency[3],
                         counted ? "counted" : "not counted"));
      end
    endtask

    task skew_max_leave();
      string name;
      string phases;
      longint started;
      longint limit_before;
      longint start;
      longint opened;
      longint written;
      longint trigger;
      longint unchanged;
      longint changed;
      longint sof;
      longint nearest;
      longint low [$];
      longint high [$];
      longint triggers [$];
      int first_index [$];
      int last_index [$];
      int position;
      int restart;
      int near_count;
      int near_discarded;
      int widest;
      int narrowest;
      int tag;
      logic [31:0] status;
      name = "skew max leave";
      quiet_links();
      started = cycle;
      limit_before = run_limit;
      run_limit = max2(run_limit, cycle + (4 * SKEW_LEAVES + 24) * 2000);
      set_links(1'b1, 20, SKEW_DELAY, 50, 55);
      power_on();
      configure(2000, 4);
      sink_hold = 1'b0;
      sink_ready_percent = 100;
      source_gap_min = 0;
      source_gap_max = 0;
      minimum_frames = 1'b1;

      // link 0's fibre broken
      cut_active[0] = 1'b1;
      cut_replace[0] = 1'b0;
      cut_start[0] = cycle;
      cut_end[0] = cycle + 100000000;

      // trunk of links 1 to 3
      reg_write(REG_CTRL, 32'h0000_00F1);
      wait_status(status_formed(4'b1110), 32'h0001_0FFF, (FORMATION_PERIODS + 1) * marker_period + 6000, {name, ", formation"});
      skew_read_latencies({name, ", formation"});
      for (int link = 1; link < LINKS; link++)
        if (skew_latency[link] != tb_latency[link])
          fail($sformatf("%s, formation: LATENCY[%0d] reads %0d, the last marker took %0d cycles", name, link, skew_latency[link],
                         tb_latency[link]));
      if (skew_latency[1] - skew_latency[2] != 239 || skew_latency[1] - skew_latency[3] != 234)
        fail($sformatf("%s, formation: latencies %0d %0d %0d, expected link 1 239 and 234 cycles above links 2 and 3", name,
                       skew_latency[1], skew_latency[2], skew_latency[3]));
      skew_offsets({name, ", formation"}, 1'b1, 1'b1);

      // link 1's line for the first leave, then frames once a round has measured it
      position = random_range(0, 2 * SKEW_WORDS - 1);
      restart = random_range(0, 39);
      skew_line(skew_lengthening(position));
      skew_round(near_round_marker, start, opened);
      skew_round(start + marker_period / 2, start, opened);
      near_loaded = 1'b1;

      for (int leave = 0; leave < SKEW_LEAVES; leave++) begin
        string what;
        what = $sformatf("%s %0d", name, leave);
        if (insert_idle[1] != 0 || delete_idle[1] != 0)
          fail($sformatf("%s: link 1's line is still %0d words from its length for this leave", what, insert_idle[1] + delete_idle[1]));
        first_index.push_back(dispatch_order.size());

        // SKEW_MAX lowered in the middle of the round
        written = opened + random_range(600, 1400);
        while (cycle < written) next_core_edge();
        leaving[1] = 1'b1;
        reg_write(REG_SKEW_MAX, SKEW_LOW);

        // link 1 out at the round's evaluation, with OFFSET as that round set it
        while (cycle < start + marker_period - 150) next_core_edge();
        skew_watch({what, ", leave"}, 1'b0, start + marker_period + 1000, unchanged, changed);
        trigger = skew_trigger(start, opened);
        if (changed < trigger)
          fail($sformatf("%s: link 1 is out in a read that ended %0d cycles before the round's evaluation could begin", what,
                         trigger - changed));
        low.push_back(max2(unchanged, trigger));
        high.push_back(changed);
        triggers.push_back(trigger);
        skew_read_latencies({what, ", leaving round"});
        skew_offsets({what, ", leaving round"}, 1'b1, 1'b0);

        // no more frames offered once those around the leave are through
        while (cycle < changed + 700) next_core_edge();
        near_loaded = 1'b0;

        // the round after counts links 2 and 3 alone
        skew_round(start + 3 * marker_period / 2, start, opened);
        wait_cycles(60);
        read_status(status);
        skew_status({what, ", round after"}, status);
        if (status[5]) fail($sformatf("%s: link 1 is a member again at the round after it left, SKEW_MAX still %0d", what, SKEW_LOW));
        skew_read_latencies({what, ", round after"});
        skew_offsets({what, ", round after"}, 1'b0, 1'b0);

        // SKEW_MAX back, and link 1's line set for the next leave while it carries no frame
        written = opened + random_range(600, 1400);
        while (cycle < written) next_core_edge();
        reg_write(REG_SKEW_MAX, 482);
        leaving[1] = 1'b0;
        last_index.push_back(dispatch_order.size());
        position += 3;
        skew_line(skew_lengthening(position));

        // link 1 back at that round's evaluation
        while (cycle < start + marker_period - 150) next_core_edge();
        skew_watch({what, ", rejoin"}, 1'b1, start + marker_period + 1000, unchanged, changed);
        trigger = skew_trigger(start, opened);
        if (changed < trigger)
          fail($sformatf("%s: link 1 is a member in a read that ended %0d cycles before the round's evaluation could begin", what,
                         trigger - changed));
        skew_offsets({what, ", rejoin"}, 1'b1, 1'b1);

        // Frames again once link 1's marker with m = 1 is back, a round later, and link 1 leaves
        // next at the round after that. The frames start with every transmit buffer empty, 400
        // cycles into the round, after that marker. A link that becomes eligible while the others
        // hold 48 beats each takes a run of about 16 frames, and the TIME order then keeps the
        // links sending in runs, with link 1 idle at the leave.
        if (leave < SKEW_LEAVES - 1) begin
          skew_round(start + 3 * marker_period / 2, start, opened);
          while (cycle < start + 400 + restart || !(peer_member[1] && peer_on[1] > written) && cycle < opened + marker_period)
            next_core_edge();
          if (!(peer_member[1] && peer_on[1] > written))
            fail($sformatf("%s: link 1's markers still carry m = 0 a round after it rejoined", what));
          read_status(status);
          skew_status({what, ", round before the next leave"}, status);
          if (!status[5]) fail($sformatf("%s: link 1 is not a member in the round before the next leave", what));
          near_loaded = 1'b1;
        end
      end
      drain(60000);

      // Link 1's frames around each leave. The leave lies after the last read that showed link 1
      // a member and after the round's evaluation could begin, and no later than the end of the
      // first read that showed it out.
      near_count = 0;
      near_discarded = 0;
      widest = 0;
      narrowest = 1000;
      phases = "";
      for (int leave = 0; leave < SKEW_LEAVES; leave++) begin
        if (high[leave] - low[leave] > widest) widest = int'(high[leave] - low[leave]);
        if (high[leave] - low[leave] < narrowest) narrowest = int'(high[leave] - low[leave]);
        nearest = -1000;
        for (int i = first_index[leave]; i < last_index[leave]; i++) begin
          tag = dispatch_order[i];
          sof = frames[tag].sof_received;
          if (frames[tag].link != 1 || sof < 0) continue;
          if (frames[tag].state == FS_DISCARDED && sof < low[leave] - 2)
            fail($sformatf("%s: frame %0d of link 1 is discarded, its SOF in %0d at least %0d cycles before the leave", name, tag, sof,
                           low[leave] - sof));
          if (frames[tag].state == FS_OUTPUT && sof > high[leave] + 2)
            fail($sformatf("%s: frame %0d of link 1 comes out, its SOF in %0d at least %0d cycles after the leave", name, tag, sof,
                           sof - high[leave]));
          if (sof <= high[leave] && sof - triggers[leave] > nearest) nearest = sof - triggers[leave];
          if (sof >= low[leave] - 12 && sof <= high[leave]) begin
            near_count++;
            if (frames[tag].state == FS_DISCARDED) near_discarded++;
          end
        end
        phases = {phases, $sformatf(" %0d", nearest)};
      end
      check_counters(name);
      note($sformatf("%s: %0d leaves, each bounded to a span of %0d to %0d cycles; link 1 frames with their SOF from 12 cycles before that span to its end: %0d (%0d discarded)",
                     name, SKEW_LEAVES, narrowest, widest, near_count, near_discarded));
      note($sformatf("%s: last SOF on link 1 before each leave, from the earliest start of the evaluation:%s", name, phases));

      // link 0's fibre mended once the links are off
      minimum_frames = 1'b0;
      quiet_links();
      cut_end[0] = cycle + 1;
      run_limit = limit_before + (cycle - started);
    endtask

  endclass

  tpg_bench bench;

  // Links that the testbench expects stopped, for the root-gate check of RTL runs
  logic [3:0] link_stop_expected = '0;

  // Core clock process
  always @(posedge core_clk) begin
    if (bench != null && !bench.finished) begin
      bench.in_core_rst_n = core_rst_n;
      for (int link = 0; link < LINKS; link++) begin
        bench.in_tx_valid[link] = tx_valid[link];
        bench.in_tx_data[link] = tx_data[link];
        bench.in_tx_ctrl[link] = tx_ctrl[link];
        bench.in_tx_ready[link] = tx_ready[link];
      end
      bench.in_sw_in_ready = sw_in_ready;
      bench.in_sw_out_data = sw_out_data;
      bench.in_sw_out_valid = sw_out_valid;
      bench.in_sw_out_ready = sw_out_ready;
      bench.in_sw_out_first = sw_out_first;
      bench.in_sw_out_last = sw_out_last;
      bench.in_sw_out_half = sw_out_half;
      bench.in_sw_out_sof = sw_out_sof;
      bench.in_sw_out_eof = sw_out_eof;
      bench.in_sw_out_error = sw_out_error;
      bench.step();
      for (int link = 0; link < LINKS; link++) begin
        link_stop_expected[link] <= bench.stop_expected[link];
        tx_ready[link] <= bench.drive_tx_ready[link];
        rx_valid[link] <= bench.present_valid[link];
        rx_data[link] <= bench.present_data[link];
        rx_ctrl[link] <= bench.present_ctrl[link];
        if (!bench.present_valid[link] && bench.blank_noise) begin
          blank_state = blank_state ^ (blank_state << 13);
          blank_state = blank_state ^ (blank_state >> 17);
          blank_state = blank_state ^ (blank_state << 5);
          rx_data[link] <= blank_state;
          rx_ctrl[link] <= blank_state[7:4];
        end
      end
      sw_in_valid <= bench.source_valid;
      sw_in_data <= bench.drive_sw_in_data;
      sw_in_first <= bench.drive_sw_in_first;
      sw_in_last <= bench.drive_sw_in_last;
      sw_in_half <= bench.drive_sw_in_half;
      sw_in_sof <= bench.drive_sw_in_sof;
      sw_in_eof <= bench.drive_sw_in_eof;
      sw_out_ready <= bench.sink_ready_next;
      -> bench.core_edge;
      if (bench.stop) bench.finish_run();
    end
  end

  // core resets that fall between two edges
  always @(negedge core_rst_n) if (bench != null) bench.core_reset_pulse = 1'b1;

  // Clock and ports of the lone partition. Its clock is switched between edges of core_clk.
  always @(negedge core_clk) if (bench != null) lone_on <= bench.lone_running;

  always @(posedge lone_clk) begin
    if (bench != null) begin
      bench.in_lone_tx_valid = lone_tx_valid;
      bench.in_lone_tx_data = lone_tx_data;
      bench.in_lone_tx_ctrl = lone_tx_ctrl;
      bench.in_lone_up = lone_up;
      bench.in_lone_drained = lone_drained;
      bench.in_lone_entry_free = lone_entry_free;
      bench.in_lone_time_sent = lone_time_sent;
      bench.in_lone_head_valid = lone_head_valid;
      bench.in_lone_head_done = lone_head_done;
      bench.in_lone_head_error = lone_head_error;
      bench.in_lone_received = lone_received;
      bench.in_lone_crc_error = lone_crc_error;
      bench.in_lone_underrun = lone_underrun;
      bench.lone_step();
      lone_release <= bench.lone_reset_drive;
      lone_time <= lone_time + 24'd1;
      lone_enable <= bench.lone_enable_drive;
      lone_rx_valid <= bench.lone_rx_valid_drive;
      lone_rx_data <= bench.lone_rx_data_drive;
      lone_rx_ctrl <= bench.lone_rx_ctrl_drive;
      lone_beat <= bench.lone_beat_drive;
      lone_data <= bench.lone_data_drive;
      lone_first <= bench.lone_first_drive;
      lone_last <= bench.lone_last_drive;
      lone_half <= bench.lone_half_drive;
      lone_sof <= bench.lone_sof_drive;
      lone_eof <= bench.lone_eof_drive;
      lone_start <= bench.lone_start_drive;
      lone_discard <= bench.lone_discard_drive;
    end
  end

  // APB master and APB-domain checks

  // One process owns the bus and wakes the tests only after it has handled the edge. A request
  // made in the time step of an edge is then taken at the next edge, and a response is seen at
  // the edge that completes it, whatever order the simulator runs processes in.
  typedef enum {APB_IDLE, APB_SETUP, APB_ACCESS} apb_phase_e;
  apb_phase_e apb_phase = APB_IDLE;
  int apb_waited = 0;

  always @(posedge apb_clk) begin
    bit done;
    if (bench != null) begin
      if (bench.apb_reset_edges >= 2 && !apb_rst_n && apb_pready === 1'b1) bench.fail("apb_pready is high while apb_rst_n is asserted");
      if (!apb_rst_n && bench.apb_reset_edges < 2) bench.apb_reset_edges++;
      done = 1'b0;
      case (apb_phase)
        APB_IDLE:
          if (bench.apb_requests != bench.apb_responses && bench.apb_reset_edges >= 2) begin
            if (!apb_rst_n && !bench.apb_request_release) begin
              bench.apb_response_aborted = 1'b1;
              bench.apb_response_error = 1'b0;
              bench.apb_responses++;
            end else begin
              // The release comes between edges, with the setup phase already on the bus. A reset
              // that rises in the time step of an edge is taken at that edge by one simulator and
              // at the next by another.
              if (bench.apb_request_release)
                fork
                  begin
                    #(apb_period_ns * 0.3);
                    apb_rst_n = 1'b1;
                    bench.apb_reset_drive = 1'b1;
                  end
                join_none
              bench.apb_request_release = 1'b0;
              bench.apb_response_aborted = 1'b0;
              bench.apb_response_error = 1'b0;
              bench.apb_response_data = '0;
              apb_psel <= 1'b1;
              apb_penable <= 1'b0;
              apb_paddr <= bench.apb_request_address;
              apb_pwrite <= bench.apb_request_write;
              apb_pwdata <= bench.apb_request_write ? bench.apb_request_data : bench.random_word();
              apb_pstrb <= bench.apb_request_write ? bench.apb_request_strobe : 4'b0;
              apb_pprot <= 3'(bench.random_word());
              apb_phase = APB_SETUP;
            end
          end
        APB_SETUP:
          if (!apb_rst_n) begin
            bench.apb_response_aborted = 1'b1;
            done = 1'b1;
          end else begin
            apb_penable <= 1'b1;
            apb_waited = 0;
            apb_phase = APB_ACCESS;
          end
        default:
          if (!apb_rst_n) begin
            bench.apb_response_aborted = 1'b1;
            done = 1'b1;
          end else if (apb_pready === 1'b1) begin
            bench.apb_response_data = apb_prdata;
            bench.apb_response_error = apb_pslverr;
            if ($isunknown(apb_pslverr)) bench.fail($sformatf("apb_pslverr unknown at %03h", bench.apb_request_address));
            done = 1'b1;
          end else begin
            apb_waited++;
            if (apb_waited > 200) begin
              bench.fail($sformatf("APB access to %03h gets no apb_pready", bench.apb_request_address));
              bench.apb_response_aborted = 1'b1;
              done = 1'b1;
            end
          end
      endcase
      if (done) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        bench.progress_cycle = bench.cycle;
        bench.apb_responses++;
        apb_phase = APB_IDLE;
      end
      bench.apb_cycle++;
      -> bench.apb_edge;
    end
  end

  initial begin
    string tests [$];
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("period_ns=%f", core_period_ns)) ;
    bench = new();
    bench.test_name = test_name;
    if ($value$plusargs("trace_from=%d", bench.trace_from)) ;
    if ($value$plusargs("trace_to=%d", bench.trace_to)) ;
    if ($value$plusargs("trials=%d", bench.trials)) ;
    bench.core_period_ns = core_period_ns;
    bench.apb_period_ns = apb_period_ns;
    bench.random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (bench.random_state == 0) bench.random_state = 32'h1;
    fork
      forever begin
        @(bench.reset_change);
        core_rst_n <= bench.core_reset_drive;
        apb_rst_n <= bench.apb_reset_drive;
        scan_mode <= bench.scan_mode_drive;
      end
    join_none
    $display("[%s] core clock %0.3f ns, APB clock %0.1f ns, seed %0d", test_name, core_period_ns, apb_period_ns, seed);
    // A run may name several tests, separated by commas, which run one after another with the
    // links quieted between them. Sign-off takes twelve runs at most.
    tests = {};
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
    end
    foreach (tests[index]) begin
      if (index > 0) bench.quiet_links();
      case (tests[index])
        "mixed": bench.run_mixed();
        "rates": bench.run_rates();
        "backpressure": bench.run_backpressure();
        "errors": bench.run_errors();
        "linkdrop": bench.run_linkdrop();
        "markers": bench.run_markers();
        "period_rise": bench.period_rise();
        "far_restart": bench.far_restart();
        "period_one_end": bench.period_one_end();
        "slow_link_rounds": bench.slow_link_rounds();
        "credit": bench.run_credit();
        "standard_crc": bench.standard_crc();
        "empty_buffer": bench.empty_buffer();
        "drained_status": bench.drained_status();
        "lost_credit_counts": bench.lost_credit_counts();
        "noisy_lines": bench.noisy_lines();
        "down_at_free": bench.down_at_free();
        "drift": bench.run_drift();
        "holdoff": bench.run_holdoff();
        "resets": bench.run_resets();
        "workload": bench.run_workload();
        "line_rate": bench.run_line_rate();
        "line_rate_skew": bench.run_line_rate_skew();
        "both_ways": bench.run_both_ways();
        "credit_rounding": bench.credit_rounding();
        "transmit_buffer": bench.transmit_buffer();
        "time_set": bench.time_set();
        "dead_link": bench.dead_link();
        "stopped": bench.run_stopped();
        "early_errors": bench.early_errors();
        "threshold": bench.threshold();
        "lost_counts": bench.lost_counts();
        "set_errors": bench.set_errors();
        "latency_move": bench.latency_move();
        "held_enable": bench.held_enable();
        "code_errors": bench.code_errors();
        "cut_from_source": bench.cut_from_source();
        "empty_frames": bench.empty_frames();
        "one_beat_frames": bench.one_beat_frames();
        "enable_race": bench.enable_race();
        "recovery_order": bench.recovery_order();
        "long_window": bench.long_window();
        "ready_groups": bench.ready_groups();
        "held_through_disable": bench.held_through_disable();
        "offset_after_leave": bench.offset_after_leave();
        "slowest_leave": bench.slowest_leave();
        "skew_max_leave": bench.skew_max_leave();
        "frame_across_join": bench.frame_across_join();
        "fastest_lost_twice": bench.fastest_lost_twice();
        "far_trunk_off": bench.far_trunk_off();
        "period_both_loaded": bench.period_both_loaded();
        "period_far_raise": bench.period_far_raise();
        "period_near_first": bench.period_near_first();
        default: bench.fail($sformatf("unknown test %s", tests[index]));
        endcase
    end
    bench.finish_run();
  end

endmodule
