// Link partition: one 2GFC inter-switch link of the trunk
module tpg_link #(
  parameter int DESC_DEPTH = tpg_pkg::DESC_DEPTH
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
  input  logic        dist_ahead,
  input  logic        dist_valid,
  input  logic [63:0] dist_data,
  input  logic        dist_first,
  input  logic        dist_last,
  input  logic        dist_half,
  input  logic [2:0]  dist_sof,
  input  logic [2:0]  dist_eof,
  input  logic        dist_start,

  // transmit status to the distributor
  output logic        link_up,
  output logic        link_peer_member,
  output logic        link_tx_entry_free,
  output logic        link_tx_frame_sent,
  output logic        link_tx_time_sent,
  output logic        link_credit_return,
  output logic [15:0] link_freed,
  output logic        link_drained,

  // marker measurement to the skew unit
  output logic        link_marker_valid,
  output logic [23:0] link_marker_latency,

  // three oldest descriptors to the merge
  output logic        head0_valid,
  output logic        head0_done,
  output logic        head0_ready,
  output logic        head0_error,
  output logic [23:0] head0_tx_time,
  output logic [23:0] head0_stamp,
  output logic [8:0]  head0_beats,
  output logic        head1_valid,
  output logic        head1_done,
  output logic        head1_ready,
  output logic        head1_error,
  output logic [23:0] head1_tx_time,
  output logic [23:0] head1_stamp,
  output logic [8:0]  head1_beats,
  output logic        head2_valid,
  output logic        head2_done,
  output logic        head2_ready,
  output logic        head2_error,
  output logic [23:0] head2_tx_time,
  output logic [23:0] head2_stamp,
  output logic [8:0]  head2_beats,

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


  localparam int COUNT_WIDTH = $clog2(DESC_DEPTH + 1);

  // Frames queued in the transmit buffer. The distributor adds a frame only while at most
  // 48 beats are queued, which allows 16 minimum frames, one partly sent and the new one.
  localparam int TX_FRAMES = 18;
  localparam int FRAME_WIDTH = $clog2(TX_FRAMES);

  assign scan_out = '0;

  // Reset. Every clock gate in the partition is also open while rst_n is low. A synchronizer
  // that powers up low gives no reset edge, and the registers behind a closed gate would
  // otherwise keep their power-up state after reset.
  logic rst_n;

  tpg_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (rst_n)
  );

  // registers at the top edge
  logic [23:0] time_local;
  logic [7:0]  time_low;
  logic [15:0] time_high;
  logic        enable_reg;
  logic        member_reg;
  logic [3:0]  bb_sc_n_reg;
  logic        marker_request;
  logic        start_reg;
  logic        grant_reg;
  logic        discard_reg;
  logic        credit_reg;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_low <= '0;
      marker_request <= 1'b0;
      start_reg <= 1'b0;
      grant_reg <= 1'b0;
      discard_reg <= 1'b0;
      credit_reg <= 1'b0;
    end else begin
      time_low <= top_time[7:0];
      marker_request <= top_marker_req;
      start_reg <= dist_start;
      grant_reg <= merge_grant;
      discard_reg <= merge_discard;
      credit_reg <= merge_credit;
    end
  end

  // The high bits of the time move once in 256 cycles, so they are clocked only when the top's
  // value differs. The enable comes from ports through one 16-bit compare, which fits the input
  // budget.
  logic time_clk;

  tpg_clock_gate u_time_gate (
    .clk         (core_clk),
    .enable      ((top_time[23:8] != time_high) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (time_clk)
  );

  always_ff @(posedge time_clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high <= '0;
    end else begin
      time_high <= top_time[23:8];
    end
  end

  assign time_local = {time_high, time_low};

  // Configuration and membership copies, clocked only when the top's value differs. The
  // enable comes from ports through one 6-bit compare, which fits the input budget.
  logic config_clk;

  tpg_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (({top_enable, top_member, top_bb_sc_n} != {enable_reg, member_reg, bb_sc_n_reg}) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_reg <= 1'b0;
      member_reg <= 1'b0;
      bb_sc_n_reg <= '0;
    end else begin
      enable_reg <= top_enable;
      member_reg <= top_member;
      bb_sc_n_reg <= top_bb_sc_n;
    end
  end

  // receive decode
  logic [31:0] check_word;
  logic        check_start;
  logic        check_update;
  logic        check_end;
  logic        frame_sof;
  logic        frame_data;
  logic [31:0] frame_word;
  logic        frame_eof;
  logic [2:0]  frame_eof_code;
  logic        frame_truncate;
  logic [2:0]  sof_code;
  logic [23:0] sof_stamp;
  logic [23:0] sof_base;
  logic [15:0] sof_time;
  logic        sof_time_good;
  logic        rx_r_rdy;
  logic        rx_bb_scs;
  logic        rx_bb_scr;
  logic [7:0]  rx_bb_count;
  logic        rx_sent;
  logic        rx_freed;
  logic [15:0] rx_beat_count;
  logic        line_active;
  logic [1:0]  line_primitive;
  logic        buffer_empty;
  logic        line_up;
  logic        transmit_held;
  logic        transmit_stuck;
  logic        crc_good;
  logic        rx_valid_enabled;

  // A disabled link ignores every received word. Its state then stays still until the top
  // stops its clock, and no marker can raise a pulse toward the top meanwhile.
  assign rx_valid_enabled = link_rx_valid && enable_reg;

  link_rx_decode u_rx_decode (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .link_rx_data   (link_rx_data),
    .link_rx_ctrl   (link_rx_ctrl),
    .link_rx_valid  (rx_valid_enabled),
    .link_enable    (enable_reg),
    .transmit_stuck (transmit_stuck),
    .time_local     (time_local),
    .buffer_empty   (buffer_empty),
    .check_word     (check_word),
    .check_start    (check_start),
    .check_update   (check_update),
    .check_end      (check_end),
    .frame_sof      (frame_sof),
    .frame_data     (frame_data),
    .frame_word     (frame_word),
    .frame_eof      (frame_eof),
    .frame_eof_code (frame_eof_code),
    .frame_truncate (frame_truncate),
    .sof_code       (sof_code),
    .sof_stamp      (sof_stamp),
    .sof_base       (sof_base),
    .sof_time       (sof_time),
    .sof_time_good  (sof_time_good),
    .rx_r_rdy       (rx_r_rdy),
    .rx_bb_scs      (rx_bb_scs),
    .rx_bb_scr      (rx_bb_scr),
    .rx_bb_count    (rx_bb_count),
    .rx_sent        (rx_sent),
    .rx_freed       (rx_freed),
    .rx_beat_count  (rx_beat_count),
    .marker_valid   (link_marker_valid),
    .marker_latency (link_marker_latency),
    .peer_member    (link_peer_member),
    .line_active    (line_active),
    .line_primitive (line_primitive),
    .link_up        (line_up)
  );

  link_rx_crc u_rx_crc (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .check_word   (check_word),
    .check_start  (check_start),
    .check_update (check_update),
    .check_end    (check_end),
    .crc_good     (crc_good)
  );

  // receive write and descriptors
  logic [COUNT_WIDTH-1:0] held_count;
  logic                   store_start;
  logic                   open_valid;
  logic [9:0]             open_start;
  logic [8:0]             open_beats;
  logic [23:0]            open_tx_time;
  logic                   open_error;
  logic                   open_close;
  logic [2:0]             close_eof_code;
  logic                   close_error;
  logic                   close_half;
  logic                   frame_closed;
  logic [9:0]             write_position;
  logic [9:0]             freed_position;
  logic                   open_drop;
  logic                   rx_write_clk;
  logic                   rx_ram_write;
  logic [8:0]             rx_write_address;
  logic [63:0]            rx_write_data;
  logic                   free_oldest;
  logic                   free_second;
  logic                   free_third;
  logic                   pop_request;
  logic                   issued_set;
  logic                   head0_granted;
  logic                   head0_issued;
  logic [9:0]             head0_start;
  logic                   head0_half;
  logic [2:0]             head0_sof;
  logic [2:0]             head0_eof;
  logic                   head1_granted;
  logic                   head1_issued;
  logic [9:0]             head1_start;
  logic                   head1_half;
  logic [2:0]             head1_sof;
  logic [2:0]             head1_eof;
  logic                   head2_granted;
  logic                   head2_issued;
  logic [9:0]             head2_start;
  logic                   head2_half;
  logic [2:0]             head2_sof;
  logic [2:0]             head2_eof;

  assign buffer_empty = held_count == '0;

  link_rx_write #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_rx_write (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .frame_sof      (frame_sof),
    .frame_data     (frame_data),
    .frame_word     (frame_word),
    .frame_eof      (frame_eof),
    .frame_eof_code (frame_eof_code),
    .frame_truncate (frame_truncate),
    .sof_base       (sof_base),
    .sof_time       (sof_time),
    .sof_time_good  (sof_time_good),
    .crc_good       (crc_good),
    .held_count     (held_count),
    .freed_position (freed_position),
    .open_drop      (open_drop),
    .store_start    (store_start),
    .open_valid     (open_valid),
    .open_start     (open_start),
    .open_beats     (open_beats),
    .open_tx_time   (open_tx_time),
    .open_error     (open_error),
    .open_close     (open_close),
    .close_eof_code (close_eof_code),
    .close_error    (close_error),
    .close_half     (close_half),
    .frame_closed   (frame_closed),
    .write_position (write_position),
    .ram_clk        (rx_write_clk),
    .ram_write      (rx_ram_write),
    .ram_address    (rx_write_address),
    .ram_data       (rx_write_data)
  );

  link_desc #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_desc (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .store_start    (store_start),
    .open_valid     (open_valid),
    .open_start     (open_start),
    .open_beats     (open_beats),
    .open_tx_time   (open_tx_time),
    .open_error     (open_error),
    .sof_code       (sof_code),
    .sof_stamp      (sof_stamp),
    .open_close     (open_close),
    .close_eof_code (close_eof_code),
    .close_error    (close_error),
    .close_half     (close_half),
    .open_drop      (open_drop),
    .grant          (grant_reg),
    .discard        (discard_reg),
    .pop_request    (pop_request),
    .issued_set     (issued_set),
    .held_count     (held_count),
    .free_oldest    (free_oldest),
    .free_second    (free_second),
    .free_third     (free_third),
    .head0_granted  (head0_granted),
    .head0_issued   (head0_issued),
    .head0_start    (head0_start),
    .head0_half     (head0_half),
    .head0_sof      (head0_sof),
    .head0_eof      (head0_eof),
    .head1_granted  (head1_granted),
    .head1_issued   (head1_issued),
    .head1_start    (head1_start),
    .head1_half     (head1_half),
    .head1_sof      (head1_sof),
    .head1_eof      (head1_eof),
    .head2_granted  (head2_granted),
    .head2_issued   (head2_issued),
    .head2_start    (head2_start),
    .head2_half     (head2_half),
    .head2_sof      (head2_sof),
    .head2_eof      (head2_eof),
    .head0_valid    (head0_valid),
    .head0_done     (head0_done),
    .head0_ready    (head0_ready),
    .head0_error    (head0_error),
    .head0_tx_time  (head0_tx_time),
    .head0_stamp    (head0_stamp),
    .head0_beats    (head0_beats),
    .head1_valid    (head1_valid),
    .head1_done     (head1_done),
    .head1_ready    (head1_ready),
    .head1_error    (head1_error),
    .head1_tx_time  (head1_tx_time),
    .head1_stamp    (head1_stamp),
    .head1_beats    (head1_beats),
    .head2_valid    (head2_valid),
    .head2_done     (head2_done),
    .head2_ready    (head2_ready),
    .head2_error    (head2_error),
    .head2_tx_time  (head2_tx_time),
    .head2_stamp    (head2_stamp),
    .head2_beats    (head2_beats)
  );

  // receive read
  logic        rx_read_clk;
  logic        rx_ram_read;
  logic [8:0]  rx_read_address;
  logic [63:0] rx_read_data;

  link_rx_read u_rx_read (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .credit        (credit_reg),
    .head0_valid   (head0_valid),
    .head0_done    (head0_done),
    .head0_ready   (head0_ready),
    .head0_granted (head0_granted),
    .head0_issued  (head0_issued),
    .head0_error   (head0_error),
    .head0_half    (head0_half),
    .head0_sof     (head0_sof),
    .head0_eof     (head0_eof),
    .head0_start   (head0_start),
    .head0_beats   (head0_beats),
    .head1_valid   (head1_valid),
    .head1_done    (head1_done),
    .head1_ready   (head1_ready),
    .head1_granted (head1_granted),
    .head1_issued  (head1_issued),
    .head1_error   (head1_error),
    .head1_half    (head1_half),
    .head1_sof     (head1_sof),
    .head1_eof     (head1_eof),
    .head1_start   (head1_start),
    .head1_beats   (head1_beats),
    .head2_valid   (head2_valid),
    .head2_done    (head2_done),
    .head2_ready   (head2_ready),
    .head2_granted (head2_granted),
    .head2_issued  (head2_issued),
    .head2_error   (head2_error),
    .head2_half    (head2_half),
    .head2_sof     (head2_sof),
    .head2_eof     (head2_eof),
    .head2_start   (head2_start),
    .head2_beats   (head2_beats),
    .issued_set    (issued_set),
    .pop_request   (pop_request),
    .open_valid    (open_valid),
    .open_start    (open_start),
    .write_position (write_position),
    .freed_position (freed_position),
    .ram_clk       (rx_read_clk),
    .ram_read      (rx_ram_read),
    .ram_address   (rx_read_address),
    .ram_data      (rx_read_data),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_first      (rd_first),
    .rd_last       (rd_last),
    .rd_half       (rd_half),
    .rd_sof        (rd_sof),
    .rd_eof        (rd_eof),
    .rd_error      (rd_error)
  );

  link_rx_buffer u_rx_buffer (
    .write_clk     (rx_write_clk),
    .write_enable  (rx_ram_write),
    .write_address (rx_write_address),
    .write_data    (rx_write_data),
    .read_clk      (rx_read_clk),
    .read_enable   (rx_ram_read),
    .read_address  (rx_read_address),
    .read_data     (rx_read_data)
  );

  // transmit write
  logic                   tx_write_clk;
  logic                   tx_ram_write;
  logic [7:0]             tx_write_address;
  logic [63:0]            tx_write_data;
  logic [8:0]             tx_write_pointer;
  logic [FRAME_WIDTH-1:0] frame_read;
  logic [FRAME_WIDTH:0]   frame_write;
  logic                   frame_filling;
  logic [2:0]             queued_sof;
  logic [8:0]             queued_end;
  logic                   queued_half;
  logic [2:0]             queued_eof;

  link_tx_write #(
    .TX_FRAMES (TX_FRAMES)
  ) u_tx_write (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .dist_ahead    (dist_ahead),
    .dist_valid    (dist_valid),
    .dist_data     (dist_data),
    .dist_first    (dist_first),
    .dist_last     (dist_last),
    .dist_half     (dist_half),
    .dist_sof      (dist_sof),
    .dist_eof      (dist_eof),
    .ram_clk       (tx_write_clk),
    .ram_write     (tx_ram_write),
    .ram_address   (tx_write_address),
    .ram_data      (tx_write_data),
    .write_pointer (tx_write_pointer),
    .frame_read    (frame_read),
    .frame_write   (frame_write),
    .frame_filling (frame_filling),
    .frame_sof     (queued_sof),
    .frame_end     (queued_end),
    .frame_half    (queued_half),
    .frame_eof     (queued_eof)
  );

  // transmit buffer and framer
  logic        tx_read_clk;
  logic        tx_ram_read;
  logic [7:0]  tx_read_address;
  logic [63:0] tx_read_data;
  logic        r_rdy_due;
  logic        bb_scs_due;
  logic        bb_scr_due;
  logic [7:0]  frames_sent;
  logic [7:0]  ready_sent;
  logic        r_rdy_sent;
  logic        bb_scs_sent;
  logic        bb_scr_sent;
  logic        sof_sent;
  logic        eof_sent;
  logic        sent_due;
  logic [15:0] sent_value;
  logic        freed_due;
  logic [15:0] freed_value;
  logic        sent_emitted;
  logic        freed_emitted;
  logic        beat_taken;
  logic        frame_finished;
  logic        set_pending;

  link_tx_buffer u_tx_buffer (
    .write_clk     (tx_write_clk),
    .write_enable  (tx_ram_write),
    .write_address (tx_write_address),
    .write_data    (tx_write_data),
    .read_clk      (tx_read_clk),
    .read_enable   (tx_ram_read),
    .read_address  (tx_read_address),
    .read_data     (tx_read_data)
  );

  link_tx_frame #(
    .TX_FRAMES (TX_FRAMES)
  ) u_tx_frame (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .link_tx_data       (link_tx_data),
    .link_tx_ctrl       (link_tx_ctrl),
    .link_tx_valid      (link_tx_valid),
    .link_tx_ready      (link_tx_ready),
    .time_local         (time_local),
    .member             (member_reg),
    .marker_request     (marker_request),
    .link_enable        (enable_reg),
    .line_active        (line_active),
    .line_primitive     (line_primitive),
    .start              (start_reg),
    .transmit_held      (transmit_held),
    .transmit_stuck     (transmit_stuck),
    .r_rdy_due          (r_rdy_due),
    .bb_scs_due         (bb_scs_due),
    .bb_scr_due         (bb_scr_due),
    .frames_sent        (frames_sent),
    .ready_sent         (ready_sent),
    .r_rdy_sent         (r_rdy_sent),
    .bb_scs_sent        (bb_scs_sent),
    .bb_scr_sent        (bb_scr_sent),
    .sof_sent           (sof_sent),
    .eof_sent           (eof_sent),
    .sent_due           (sent_due),
    .sent_value         (sent_value),
    .freed_due          (freed_due),
    .freed_value        (freed_value),
    .sent_emitted       (sent_emitted),
    .freed_emitted      (freed_emitted),
    .beat_taken         (beat_taken),
    .frame_finished     (frame_finished),
    .set_pending        (set_pending),
    .beat_write         (tx_ram_write),
    .write_pointer      (tx_write_pointer),
    .ram_clk            (tx_read_clk),
    .ram_read           (tx_ram_read),
    .ram_address        (tx_read_address),
    .ram_data           (tx_read_data),
    .frame_read         (frame_read),
    .frame_write        (frame_write),
    .frame_filling      (frame_filling),
    .frame_sof          (queued_sof),
    .frame_end          (queued_end),
    .frame_half         (queued_half),
    .frame_eof          (queued_eof),
    .link_tx_entry_free (link_tx_entry_free),
    .link_tx_frame_sent (link_tx_frame_sent),
    .link_tx_time_sent  (link_tx_time_sent),
    .event_underrun     (event_underrun)
  );

  // credit
  link_credit #(
    .DESC_DEPTH (DESC_DEPTH)
  ) u_credit (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .line_active            (line_active),
    .bb_sc_n                (bb_sc_n_reg),
    .rx_r_rdy               (rx_r_rdy),
    .rx_bb_scs              (rx_bb_scs),
    .rx_bb_scr              (rx_bb_scr),
    .rx_bb_count            (rx_bb_count),
    .frame_received         (frame_sof),
    .frame_stored           (store_start),
    .free_oldest            (free_oldest),
    .free_second            (free_second),
    .free_third             (free_third),
    .held_count             (held_count),
    .r_rdy_sent             (r_rdy_sent),
    .bb_scs_sent            (bb_scs_sent),
    .bb_scr_sent            (bb_scr_sent),
    .sof_sent               (sof_sent),
    .eof_sent               (eof_sent),
    .r_rdy_due              (r_rdy_due),
    .bb_scs_due             (bb_scs_due),
    .bb_scr_due             (bb_scr_due),
    .frames_sent            (frames_sent),
    .ready_sent             (ready_sent),
    .link_credit_return     (link_credit_return),
    .event_credit_recovered (event_credit_recovered)
  );

  // beat credit
  link_beat_credit u_beat_credit (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .line_active    (line_active),
    .transmit_held  (transmit_held),
    .beat_taken     (beat_taken),
    .frame_finished (frame_finished),
    .sent_emitted   (sent_emitted),
    .sent_due       (sent_due),
    .sent_value     (sent_value),
    .rx_sent        (rx_sent),
    .rx_freed       (rx_freed),
    .rx_beat_count  (rx_beat_count),
    .frame_closed   (frame_closed),
    .closed_beats   (open_beats),
    .freed_position (freed_position),
    .write_position (write_position),
    .buffer_empty   (buffer_empty && !open_valid),
    .freed_emitted  (freed_emitted),
    .freed_due      (freed_due),
    .freed_value    (freed_value),
    .link_freed     (link_freed)
  );

  // The link stays down for the top while the framer still holds frames from before it went down
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= line_up && !transmit_held;
    end
  end

  // receive events
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frame_received <= 1'b0;
      event_crc_error <= 1'b0;
      event_truncated <= 1'b0;
    end else begin
      event_frame_received <= frame_eof || frame_truncate;
      event_crc_error <= frame_eof && !crc_good;
      event_truncated <= frame_truncate;
    end
  end

  // Drained status for the top's root gate
  //
  // The partition is drained when its link has been disabled for two cycles, the framer
  // presents OLS with its valid high and no set is half sent, no frame is queued, held or on
  // its way in either direction, no turn is open, nothing is owed to the far end (R_RDY,
  // BB_SCs, BB_SCr, SENT or FREED), and every pulse to the top is low. With the top quiet and the receive port ignored, none of this can change, so the
  // clock may stop in any cycle after the top has seen the status.
  logic enable_last;
  logic turn_open;
  logic transmit_empty;
  logic receive_empty;
  logic pulses_quiet;
  logic presenting_offline;
  logic drained_now;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
      turn_open <= 1'b0;
    end else begin
      enable_last <= enable_reg;
      if (start_reg) begin
        turn_open <= 1'b1;
      end else if (link_tx_time_sent) begin
        turn_open <= 1'b0;
      end
    end
  end

  // The distributor queues at most 17 frames on a link, so equal table indices mean an empty table
  assign transmit_empty = (frame_read == frame_write[FRAME_WIDTH-1:0]) && !frame_filling && !tx_ram_write
                        && !turn_open && !start_reg && !transmit_stuck;
  assign receive_empty = (held_count == '0) && !open_valid && !frame_sof && !frame_data && !frame_eof
                       && !frame_truncate && !store_start && !grant_reg && !discard_reg && !credit_reg;
  assign pulses_quiet = !link_tx_entry_free && !link_tx_frame_sent && !link_tx_time_sent && !link_credit_return
                      && !link_marker_valid && !rd_valid && !event_frame_received && !event_crc_error
                      && !event_truncated && !event_underrun && !event_credit_recovered && !rx_r_rdy
                      && !rx_bb_scs && !rx_bb_scr && !rx_sent && !rx_freed;
  assign presenting_offline = link_tx_valid && (link_tx_ctrl == 4'b1000) && (link_tx_data == 32'hBC35_8A55);
  assign drained_now = !enable_reg && !enable_last && !line_active && !line_up && !link_up && !marker_request
                     && !r_rdy_due && !bb_scs_due && !bb_scr_due && !sent_due && !freed_due && !set_pending
                     && transmit_empty && receive_empty && pulses_quiet && presenting_offline;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_drained <= 1'b0;
    end else begin
      link_drained <= drained_now;
    end
  end

endmodule
