// Core reset synchronizer

module rdm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic reset_stage;

  // Sample the reset without an asynchronous path, so that the core reset
  // is asserted and released only on clock edges.
  always_ff @(posedge clk) begin
    reset_stage <= !rst_n;
    reset <= reset_stage;
  end

endmodule
