// De-rate matcher and HARQ combiner

module rdm #(
  parameter int SOFT_BANKS  = 12,
  parameter int SCAN_CHAINS = 36
) (
  // Clocks and core reset
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,

  // Demapper
  input  logic                   dmp_valid,
  output logic                   dmp_ready,
  input  logic [63:0]            dmp_llr,
  input  logic [7:0]             dmp_tag,
  input  logic                   dmp_first,
  input  logic                   dmp_last,

  // Fronthaul pass-through
  input  logic                   fh_in_valid,
  input  logic [255:0]           fh_in_data,
  output logic                   fh_out_valid,
  output logic [255:0]           fh_out_data,

  // LDPC decoder
  output logic                   ldpc_valid,
  input  logic                   ldpc_ready,
  output logic [127:0]           ldpc_llr,
  output logic [7:0]             ldpc_tag,
  output logic                   ldpc_last,

  // Turbo decoder
  output logic                   turbo_valid,
  input  logic                   turbo_ready,
  output logic [95:0]            turbo_llr,
  output logic [7:0]             turbo_tag,
  output logic                   turbo_last,

  // HARQ load
  input  logic                   harq_ld_valid,
  output logic                   harq_ld_ready,
  input  logic [127:0]           harq_ld_data,
  input  logic [7:0]             harq_ld_tag,
  input  logic                   harq_ld_first,
  input  logic                   harq_ld_last,

  // HARQ save
  output logic                   harq_sv_valid,
  input  logic                   harq_sv_ready,
  output logic [127:0]           harq_sv_data,
  output logic [7:0]             harq_sv_tag,
  output logic                   harq_sv_first,
  output logic                   harq_sv_last,

  // AHB-Lite slave
  input  logic                   ahb_hresetn,
  input  logic                   ahb_hsel,
  input  logic [15:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [2:0]             ahb_hburst,
  input  logic [3:0]             ahb_hprot,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hresp,
  output logic                   ahb_irq,

  // Scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
