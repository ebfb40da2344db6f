// Register file in the core domain, reached from the APB slave through a
// four-phase handshake. A synchronized request has its held fields captured
// in the next cycle, and the access is done in the cycle after that, which
// also registers the answer and raises acknowledge until the request falls.
// core_running rises only once the request has been seen low after a reset,
// so a request left from before the reset is never carried out.
module tpg_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // request from the APB domain
  input  logic        request,
  input  logic [11:0] request_address,
  input  logic        request_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strobe,
  // verilator lint_on UNUSEDSIGNAL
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

  localparam logic [31:0] DESIGN_ID = 32'h5450_4701;
  localparam int COUNTERS = 23;

  // Bits that some register can return. The others are tied low in the
  // answer rather than held in flops.
  localparam logic [31:0] READ_BITS = DESIGN_ID | 32'h80FF_FFFF;

  logic                request_synced;
  logic                start;
  logic                command_valid;
  logic [11:0]         command_address;
  logic                command_write;
  logic [23:0]         command_data;
  logic [2:0]          command_strobe;
  logic                register_write;
  logic [23:0]         byte_mask;
  logic [23:0]         merged_data;
  logic [31:0]         read_data;
  logic                mapped;
  logic                writable;
  logic [4:0]          counter_index;
  logic                counter_window;
  logic [COUNTERS-1:0] counter_event;
  logic [15:0]         counter [COUNTERS];
  logic [15:0]         counter_read;
  logic [31:0]         answer_data;

  // The synchronizer resets high, so a request that is still high when the
  // reset ends is not taken for a new one.
  tpg_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_synced)
  );

  // Running once the request is seen low
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else if (!request_synced) begin
      core_running <= 1'b1;
    end
  end

  // Command capture
  assign start = request_synced & core_running & ~command_valid & ~acknowledge;

  // Command, configuration and answer registers, clocked only around an access. Reset opens
  // this gate and the counters' gates too, so that their registers take the reset at an edge.
  logic access_clk;

  tpg_clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (start || command_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= start;
    end
  end

  // Only the low three bytes are captured, because no register has a
  // writable field above bit 23.
  always_ff @(posedge access_clk) begin
    if (start) begin
      command_address <= request_address;
      command_write <= request_write;
      command_data <= request_wdata[23:0];
      command_strobe <= request_strobe[2:0];
    end
  end

  // Address decode and read data
  assign counter_index = command_address[6:2];

  always_comb begin
    counter_read = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_index == 5'(index)) begin
        counter_read = counter[index];
      end
    end
  end

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    writable = 1'b0;
    casez (command_address)
      12'h000: begin
        read_data = DESIGN_ID;
      end
      12'h004: begin
        read_data[0] = cfg_trunk_enable;
        read_data[7:4] = cfg_link_enable;
        writable = 1'b1;
      end
      12'h008: begin
        read_data[3:0] = status_link_up;
        read_data[7:4] = status_member;
        read_data[11:8] = status_peer_member;
        read_data[16] = status_trunk_formed;
      end
      12'h00C: begin
        read_data[3:0] = cfg_bb_sc_n;
        writable = 1'b1;
      end
      12'h010: begin
        read_data[7:0] = cfg_guard;
        writable = 1'b1;
      end
      12'h014: begin
        read_data[22:0] = cfg_hold_time;
        writable = 1'b1;
      end
      12'h018: begin
        read_data[23:0] = cfg_marker_period;
        writable = 1'b1;
      end
      12'h01C: begin
        read_data[7:0] = cfg_skew_tolerance;
        writable = 1'b1;
      end
      12'h020: begin
        read_data[11:0] = cfg_skew_max;
        writable = 1'b1;
      end
      12'b0000_0100_??00: begin
        read_data[23:0] = status_latency[command_address[3:2]];
      end
      12'b0000_0101_??00: begin
        read_data[11:0] = status_offset[command_address[3:2]];
        read_data[31] = status_offset_valid[command_address[3:2]];
      end
      12'b0001_00??_??00, 12'b0001_0100_??00, 12'h150, 12'h154, 12'h158: begin
        read_data[15:0] = counter_read;
        writable = 1'b1;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // Configuration writes, merged byte by byte
  assign register_write = command_valid & command_write;
  assign byte_mask = {{8{command_strobe[2]}}, {8{command_strobe[1]}}, {8{command_strobe[0]}}};
  assign merged_data = (read_data[23:0] & ~byte_mask) | (command_data & byte_mask);

  always_ff @(posedge access_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_trunk_enable <= 1'b0;
      cfg_link_enable <= '0;
      cfg_bb_sc_n <= 4'd4;
      cfg_guard <= 8'd16;
      cfg_hold_time <= 23'd5880000;
      cfg_marker_period <= 24'd11760;
      cfg_skew_tolerance <= 8'd16;
      cfg_skew_max <= 12'd482;
    end else if (register_write) begin
      case (command_address)
        12'h004: begin
          cfg_trunk_enable <= merged_data[0];
          cfg_link_enable <= merged_data[7:4];
        end
        12'h00C: cfg_bb_sc_n <= merged_data[3:0];
        12'h010: cfg_guard <= merged_data[7:0];
        12'h014: cfg_hold_time <= merged_data[22:0];
        12'h018: cfg_marker_period <= merged_data[23:0];
        12'h01C: cfg_skew_tolerance <= merged_data[7:0];
        12'h020: cfg_skew_max <= merged_data[11:0];
        default: ;
      endcase
    end
  end

  // Event counters, in address order from 0x100
  assign counter_event = {
    event_discarded,
    event_frame_out,
    event_frame_in,
    event_credit_recovered,
    event_underrun,
    event_truncated,
    event_crc_error,
    event_frame_received
  };

  // A write of any value clears a counter, whatever its strobes, and the
  // clear takes priority over an event in the same cycle.
  assign counter_window = command_address[11:7] == 5'b00010 && command_address[1:0] == 2'b00;

  // The counters' own gates sit behind one that any event or register write opens, so that
  // only this one takes the free clock.
  logic event_clk;

  tpg_clock_gate u_event_gate (
    .clk         (core_clk),
    .enable      ((|counter_event) || register_write || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic clear;

    assign clear = register_write & counter_window & (counter_index == 5'(index));

    logic counter_clk;

    tpg_clock_gate u_gate (
      .clk         (event_clk),
      .enable      (clear || counter_event[index] || !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        counter[index] <= '0;
      end else if (clear) begin
        counter[index] <= '0;
      end else if (counter_event[index] && counter[index] != 16'hFFFF) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // Answer, held until the request falls
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else if (command_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // The answer has no reset, so it stays stable for the APB side even when
  // a core reset cuts the handshake short.
  always_ff @(posedge access_clk) begin
    if (command_valid) begin
      answer_data <= read_data;
      acknowledge_error <= ~mapped | (command_write & ~writable);
    end
  end

  assign acknowledge_rdata = answer_data & READ_BITS;

endmodule
