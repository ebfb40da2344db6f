// APB4 slave with a request and acknowledge handshake into the core domain
module tpg_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_mode,

  // APB4 bus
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

endmodule
