// Fronthaul pass-through

module rdm_passthru (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  // The two stages stay separate flip-flops. The floorplan places the first
  // at the west edge and the second at the east edge, and the bus crosses
  // the die between them. Neither stage has a reset.
  logic         west_valid;
  logic [255:0] west_data;

  // West stage
  always_ff @(posedge clk) begin
    west_valid <= in_valid;
    west_data  <= in_data;
  end

  // East stage
  always_ff @(posedge clk) begin
    out_valid <= west_valid;
    out_data  <= west_data;
  end

endmodule
