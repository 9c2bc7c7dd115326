// Four-state reset check

`timescale 1ns/1ps

module xcheck_tb;

  localparam int CHAINS = 46;

  logic                clk;
  logic                hclk;
  logic                rst_n;
  logic                ahb_hresetn;
  logic [CHAINS-1:0]   scan_out;
  wire                 dmp_ready;
  wire                 fh_out_valid;
  wire [255:0]         fh_out_data;
  wire                 ldpc_valid;
  wire [127:0]         ldpc_llr;
  wire [7:0]           ldpc_tag;
  wire                 ldpc_last;
  wire                 turbo_valid;
  wire [95:0]          turbo_llr;
  wire [7:0]           turbo_tag;
  wire                 turbo_last;
  wire                 harq_ld_ready;
  wire                 harq_sv_valid;
  wire [127:0]         harq_sv_data;
  wire [7:0]           harq_sv_tag;
  wire                 harq_sv_first;
  wire                 harq_sv_last;
  wire                 ahb_hreadyout;
  wire [31:0]          ahb_hrdata;
  wire                 ahb_hresp;
  wire                 ahb_irq;
  integer              cycle;
  integer              unknown;
  logic                checking;

  // Design with every data input held at zero
  rdm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .dmp_valid     (1'b0),
    .dmp_ready     (dmp_ready),
    .dmp_llr       (64'b0),
    .dmp_tag       (8'b0),
    .dmp_first     (1'b0),
    .dmp_last      (1'b0),
    .fh_in_valid   (1'b0),
    .fh_in_data    (256'b0),
    .fh_out_valid  (fh_out_valid),
    .fh_out_data   (fh_out_data),
    .ldpc_valid    (ldpc_valid),
    .ldpc_ready    (1'b1),
    .ldpc_llr      (ldpc_llr),
    .ldpc_tag      (ldpc_tag),
    .ldpc_last     (ldpc_last),
    .turbo_valid   (turbo_valid),
    .turbo_ready   (1'b1),
    .turbo_llr     (turbo_llr),
    .turbo_tag     (turbo_tag),
    .turbo_last    (turbo_last),
    .harq_ld_valid (1'b0),
    .harq_ld_ready (harq_ld_ready),
    .harq_ld_data  (128'b0),
    .harq_ld_tag   (8'b0),
    .harq_ld_first (1'b0),
    .harq_ld_last  (1'b0),
    .harq_sv_valid (harq_sv_valid),
    .harq_sv_ready (1'b1),
    .harq_sv_data  (harq_sv_data),
    .harq_sv_tag   (harq_sv_tag),
    .harq_sv_first (harq_sv_first),
    .harq_sv_last  (harq_sv_last),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'b0),
    .ahb_htrans    (2'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b0),
    .ahb_hprot     (4'b0),
    .ahb_hwdata    (32'b0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_in       ({CHAINS{1'b0}}),
    .scan_out      (scan_out)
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
      if ((^{dmp_ready, ldpc_valid, ldpc_last, turbo_valid, turbo_last, harq_ld_ready,
             harq_sv_valid, harq_sv_first, harq_sv_last, fh_out_valid}) === 1'bx) begin
        if (unknown < 10)
          $display("xcheck: unknown core control output at cycle %0d: %b", cycle,
                   {dmp_ready, ldpc_valid, ldpc_last, turbo_valid, turbo_last, harq_ld_ready,
                    harq_sv_valid, harq_sv_first, harq_sv_last, fh_out_valid});
        unknown = unknown + 1;
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      if ((^{ahb_hreadyout, ahb_hresp, ahb_irq}) === 1'bx) begin
        if (unknown < 10)
          $display("xcheck: unknown AHB control output at cycle %0d: %b", cycle,
                   {ahb_hreadyout, ahb_hresp, ahb_irq});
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
