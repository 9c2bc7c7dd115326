// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHAINS = 46;

  logic                clk;
  logic                hclk;
  logic                rst_n;
  logic                ahb_hresetn;
  wire  [9:0]          core_control;
  wire  [2:0]          ahb_control;
  integer              cycle;
  integer              unknown;
  logic                checking;

  // Design with every data input held at zero
  rdm_quiet #(
    .CHAINS (CHAINS)
  ) dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .ahb_hresetn  (ahb_hresetn),
    .scan_en      (1'b0),
    .scan_in      ({CHAINS{1'b0}}),
    .scan_out     (),
    .core_control (core_control),
    .ahb_control  (ahb_control)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #0.4715 clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // Check control outputs at every core edge once reset has acted
  always @(negedge clk) begin
    if (checking) begin
      if ((^core_control) === 1'bx) begin
        if (unknown < 10)
          $display("xcheck: unknown core control output at cycle %0d: %b", cycle, core_control);
        unknown = unknown + 1;
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      if ((^ahb_control) === 1'bx) begin
        if (unknown < 10)
          $display("xcheck: unknown AHB control output at cycle %0d: %b", cycle, ahb_control);
        unknown = unknown + 1;
      end
    end
  end

  // Count core cycles
  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // Apply both resets at their minimum lengths, then run past the bank clear
  initial begin
    cycle = 0;
    unknown = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    $display("xcheck: resets asserted");
    repeat (4) @(posedge hclk);
    #0.1 ahb_hresetn = 1'b1;
    repeat (16) @(posedge clk);
    #0.1 rst_n = 1'b1;
    $display("xcheck: resets released at cycle %0d", cycle);
    checking = 1'b1;
    repeat (400) @(posedge clk);
    $display("xcheck: %0d unknown control samples in 400 cycles", unknown);
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
