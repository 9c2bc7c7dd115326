// Turbo formatter

module rdm_turbo_out
  import rdm_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Completed blocks
  input  logic         block_valid,
  output logic         block_ready,
  input  block_t       block,
  input  logic [2:0]   block_slot,

  // Read and clear
  output logic         read_valid,
  input  logic         read_ready,
  output read_t        read,
  input  logic         read_data_valid,
  input  logic [127:0] read_data,

  // HARQ turn
  output logic         start_request,
  output logic [2:0]   start_slot,
  input  logic         start_grant,

  // Prior beats
  input  logic         prior_valid,
  input  logic [127:0] prior_data,
  output logic         prior_take,
  output logic         prior_take_last,

  // Save beats
  output logic         save_valid,
  input  logic         save_ready,
  output logic [127:0] save_data,
  output logic         save_first,
  output logic         save_last,

  // Decoder port
  output logic         turbo_valid,
  input  logic         turbo_ready,
  output logic [95:0]  turbo_llr,
  output logic [7:0]   turbo_tag,
  output logic         turbo_last,

  // Block left
  output logic         leave_valid,
  output logic [2:0]   leave_slot
);

endmodule
