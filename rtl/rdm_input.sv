// Input stage

module rdm_input
  import rdm_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Demapper port
  input  logic         dmp_valid,
  output logic         dmp_ready,
  input  logic [63:0]  dmp_llr,
  input  logic [7:0]   dmp_tag,
  input  logic         dmp_first,
  input  logic         dmp_last,

  // Core state
  input  logic         init_done,
  input  logic [1:0]   parity_open,

  // Descriptor read
  output logic         desc_read_valid,
  input  logic         desc_read_ready,
  output logic         desc_read_parity,
  output logic [6:0]   desc_read_index,
  input  logic         desc_data_valid,
  input  logic [63:0]  desc_data,

  // Layout lookup
  output logic         layout_parity,
  output logic [2:0]   layout_index,
  input  layout_t      layout,

  // Block acceptance
  output logic         accept_valid,
  input  logic         accept_ready,
  output block_t       accept_block,
  input  logic [2:0]   accept_slot,

  // Word requests
  output logic         request_valid,
  input  logic         request_ready,
  output request_t     request,

  // Framing error
  output logic         length_error
);

endmodule
