// Clock-domain crossing

module rdm_cdc (
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        clk,
  input  logic        core_reset,

  // Fabric side
  input  logic        fabric_request,
  input  logic        fabric_write,
  input  logic [15:0] fabric_address,
  input  logic [31:0] fabric_wdata,
  output logic        fabric_done,
  output logic [31:0] fabric_rdata,
  output logic        fabric_error,
  output logic        fabric_core_in_reset,
  output logic [3:0]  fabric_events,

  // Core side
  output logic        core_request,
  output logic        core_write,
  output logic [15:0] core_address,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_error,
  input  logic [3:0]  core_events
);

endmodule
