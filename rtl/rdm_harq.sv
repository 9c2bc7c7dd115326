// HARQ streams

module rdm_harq
  import rdm_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // Acceptance order
  input  logic              accept_valid,
  input  logic [2:0]        accept_slot,
  input  logic [7:0]        accept_tag,
  input  logic              accept_prior,
  input  logic              accept_save,

  // HARQ turn, index 0 LDPC and 1 turbo
  input  logic [1:0]        start_request,
  input  logic [1:0][2:0]   start_slot,
  output logic [1:0]        start_grant,

  // Prior beats to the formatters
  output logic [1:0]        prior_valid,
  output logic [127:0]      prior_data,
  input  logic [1:0]        prior_take,
  input  logic [1:0]        prior_take_last,

  // Save beats from the formatters
  input  logic [1:0]        save_valid,
  output logic [1:0]        save_ready,
  input  logic [1:0][127:0] save_data,
  input  logic [1:0]        save_first,
  input  logic [1:0]        save_last,

  // Load port
  input  logic              harq_ld_valid,
  output logic              harq_ld_ready,
  input  logic [127:0]      harq_ld_data,
  input  logic [7:0]        harq_ld_tag,
  input  logic              harq_ld_first,
  input  logic              harq_ld_last,

  // Save port
  output logic              harq_sv_valid,
  input  logic              harq_sv_ready,
  output logic [127:0]      harq_sv_data,
  output logic [7:0]        harq_sv_tag,
  output logic              harq_sv_first,
  output logic              harq_sv_last,

  // Prior framing error
  output logic              prior_error
);

endmodule
