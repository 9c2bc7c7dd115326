// Two-flop synchronizer

module rdm_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] data_stage;

  // Resample twice
  always_ff @(posedge clk) begin
    data_stage <= data_in;
    data_out <= data_stage;
  end

endmodule
