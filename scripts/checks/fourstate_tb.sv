// Four-state reset check of the port group: control outputs known after reset
`timescale 1ns/1ps

module check_fourstate_tb;

  localparam real CORE_PERIOD = 8.503;
  localparam real APB_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 600;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // Link ports
  logic [31:0] link_rx_data  [4];
  logic [3:0]  link_rx_ctrl  [4];
  logic [3:0]  link_rx_valid = '0;
  logic [31:0] link_tx_data  [4];
  logic [3:0]  link_tx_ctrl  [4];
  logic [3:0]  link_tx_valid;
  logic [3:0]  link_tx_ready = '1;

  // Streams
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
  logic        sw_out_ready = 1'b1;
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

  // Scan, held off as in operation
  logic [19:0] scan_out;

  initial begin
    for (int link = 0; link < 4; link++) begin
      link_rx_data[link] = '0;
      link_rx_ctrl[link] = '0;
    end
  end

  tpg dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .link0_rx_data  (link_rx_data[0]),
    .link0_rx_ctrl  (link_rx_ctrl[0]),
    .link0_rx_valid (link_rx_valid[0]),
    .link0_tx_data  (link_tx_data[0]),
    .link0_tx_ctrl  (link_tx_ctrl[0]),
    .link0_tx_valid (link_tx_valid[0]),
    .link0_tx_ready (link_tx_ready[0]),
    .link1_rx_data  (link_rx_data[1]),
    .link1_rx_ctrl  (link_rx_ctrl[1]),
    .link1_rx_valid (link_rx_valid[1]),
    .link1_tx_data  (link_tx_data[1]),
    .link1_tx_ctrl  (link_tx_ctrl[1]),
    .link1_tx_valid (link_tx_valid[1]),
    .link1_tx_ready (link_tx_ready[1]),
    .link2_rx_data  (link_rx_data[2]),
    .link2_rx_ctrl  (link_rx_ctrl[2]),
    .link2_rx_valid (link_rx_valid[2]),
    .link2_tx_data  (link_tx_data[2]),
    .link2_tx_ctrl  (link_tx_ctrl[2]),
    .link2_tx_valid (link_tx_valid[2]),
    .link2_tx_ready (link_tx_ready[2]),
    .link3_rx_data  (link_rx_data[3]),
    .link3_rx_ctrl  (link_rx_ctrl[3]),
    .link3_rx_valid (link_rx_valid[3]),
    .link3_tx_data  (link_tx_data[3]),
    .link3_tx_ctrl  (link_tx_ctrl[3]),
    .link3_tx_valid (link_tx_valid[3]),
    .link3_tx_ready (link_tx_ready[3]),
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // Control outputs, as one vector
  // The data and sideband outputs (sw_out_data, _half, _sof, _eof, _error, linkL_tx_data and
  // apb_prdata) are only read while the valid or ready that qualifies them is high, so they may
  // stay unknown. scan_out carries nothing in operation.
  localparam int CONTROLS = 6 + 4 * 5;
  logic [CONTROLS-1:0] control;
  assign control = {sw_in_ready, sw_out_valid, sw_out_first, sw_out_last, apb_pready, apb_pslverr,
                    link_tx_valid[3], link_tx_ctrl[3], link_tx_valid[2], link_tx_ctrl[2],
                    link_tx_valid[1], link_tx_ctrl[1], link_tx_valid[0], link_tx_ctrl[0]};

  function automatic string control_name(int bit_index);
    string names [6];
    int link;
    names = '{"sw_in_ready", "sw_out_valid", "sw_out_first", "sw_out_last", "apb_pready", "apb_pslverr"};
    if (bit_index >= 20) return names[CONTROLS - 1 - bit_index];
    link = bit_index / 5;
    if (bit_index % 5 == 4) return $sformatf("link%0d_tx_valid", link);
    return $sformatf("link%0d_tx_ctrl[%0d]", link, bit_index % 5);
  endfunction

  // Checked on every falling core edge once the resets have been held long enough to act
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_count [CONTROLS];
  realtime first_unknown [CONTROLS];

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      for (int b = 0; b < CONTROLS; b++) begin
        if ($isunknown(control[b])) begin
          if (unknown_count[b] == 0) first_unknown[b] = $realtime;
          unknown_count[b]++;
        end
      end
    end
  end

  int unknown_outputs = 0;

  task automatic report_unknown();
    for (int b = CONTROLS - 1; b >= 0; b--) begin
      if (unknown_count[b] > 0) unknown_outputs++;
      if (unknown_count[b] > 0)
        $display("fourstate: %s unknown in %0d cycles, first at %0t", control_name(b), unknown_count[b], first_unknown[b]);
    end
  endtask

  // One register read, to move the APB handshake through both domains
  task automatic apb_read(input logic [11:0] address);
    int waited;
    @(posedge apb_clk);
    apb_paddr <= address;
    apb_psel <= 1'b1;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    if (apb_pready !== 1'b1) $display("fourstate: no apb_pready within 100 APB cycles");
    else $display("fourstate: read of %03h gives %h, pslverr %b, after %0d APB cycles", address, apb_prdata, apb_pslverr, waited);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (RESET_CYCLES) @(posedge apb_clk);
    checking = 1'b1;
    repeat (4) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    apb_read(12'h000);
    repeat (RUN_CYCLES) @(posedge core_clk);
    $display("fourstate: link_tx_valid %b, sw_in_ready %b, sw_out_valid %b at the end", link_tx_valid, sw_in_ready, sw_out_valid);
    report_unknown();
    $display("fourstate: %0d cycles checked, %0d control bits of %0d ever unknown", checked_cycles, unknown_outputs, CONTROLS);
    $display("FOURSTATE %s %0d", unknown_outputs == 0 && checked_cycles > 0 ? "PASS" : "FAIL", unknown_outputs);
    $finish;
  end

endmodule
