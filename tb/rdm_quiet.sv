// Gate-level design with quiet inputs

`timescale 1ns/1ps

module rdm_quiet #(
  parameter int CHAINS = 46
) (
  input  logic              clk,
  input  logic              hclk,
  input  logic              rst_n,
  input  logic              ahb_hresetn,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out,
  output logic [9:0]        core_control,
  output logic [2:0]        ahb_control
);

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

  // Hold every valid, select and data input at zero and every ready at 1
  rdm core (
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Gather the core control outputs, dmp_ready first
  assign core_control = {dmp_ready, ldpc_valid, ldpc_last, turbo_valid, turbo_last,
                         harq_ld_ready, harq_sv_valid, harq_sv_first, harq_sv_last,
                         fh_out_valid};

  // Gather the AHB control outputs, ahb_hreadyout first
  assign ahb_control = {ahb_hreadyout, ahb_hresp, ahb_irq};

endmodule
