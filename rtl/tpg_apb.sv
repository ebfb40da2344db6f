// APB4 slave that passes each access into the core domain with a four-phase
// handshake. An access raises request with its fields held in flops, and
// completes when the synchronized acknowledge rises, taking the core domain's
// held answer. Request then falls, and the next one is not raised before
// acknowledge has fallen too. While the core domain is not running, an
// access completes at once with an error and leaves no request behind.
module tpg_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_mode,
  // verilator lint_on UNUSEDSIGNAL

  // APB4 bus
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  // request to the core domain, held while request is high
  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strobe,

  // answer from the core domain, held while acknowledge is high
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata,
  input  logic        acknowledge_error,

  // core domain out of reset, from a core-domain register
  input  logic        core_running
);

  logic acknowledge_synced;
  logic core_running_synced;
  logic [1:0] request_age;
  logic access;
  logic start;
  logic answered;
  logic refused;

  // Both synchronizers reset high. After a reset of this side alone, no
  // request is raised before acknowledge has been seen low, because the core
  // domain may still answer the aborted request. That answer rises at most
  // three core cycles after request falls, and with a synchronized reset the
  // first sample comes more than two apb_clk cycles after that, so it is
  // seen. Core running reads high until its real value arrives, so an access
  // right after the reset is not refused on the reset value alone.
  tpg_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  tpg_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_running_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (core_running),
    .sync_out (core_running_synced)
  );

  // Access decisions. A request is dropped for a low core running only once
  // that low was sampled two apb_clk cycles after the request rose. An
  // earlier low can come from a short core reset that ended before the core
  // domain saw the request, and that request will still be carried out.
  assign access = apb_psel & apb_penable & ~apb_pready;
  assign start = access & ~request & ~acknowledge_synced & core_running_synced;
  assign answered = request & acknowledge_synced;
  assign refused = access & ~answered & ~core_running_synced & (~request | request_age == 2'd3);

  // Request
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (answered | refused) begin
      request <= 1'b0;
    end
  end

  // Request age, saturating at three cycles
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_age <= '0;
    end else if (!request) begin
      request_age <= '0;
    end else if (request_age != 2'd3) begin
      request_age <= request_age + 2'd1;
    end
  end

  // The held fields have no reset. The core domain may still be capturing
  // them when this side is reset, and they change only when a new request
  // is raised.
  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_address <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
      request_strobe <= apb_pstrb;
    end
  end

  // Completion
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else if (answered) begin
      apb_pready <= 1'b1;
      apb_pslverr <= acknowledge_error;
      apb_prdata <= acknowledge_rdata;
    end else begin
      apb_pready <= refused;
      apb_pslverr <= refused;
      apb_prdata <= '0;
    end
  end

endmodule
