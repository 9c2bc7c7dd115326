// De-rate matcher and HARQ combiner

module rdm #(
  parameter int SOFT_BANKS  = 12,
  parameter int SCAN_CHAINS = 46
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

  import rdm_pkg::*;

  // Synchronize the core reset
  logic reset;

  rdm_reset_sync reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (reset)
  );

  // Pass the fronthaul bus through
  rdm_passthru passthru (
    .clk       (clk),
    .in_valid  (fh_in_valid),
    .in_data   (fh_in_data),
    .out_valid (fh_out_valid),
    .out_data  (fh_out_data)
  );

  // Core state
  logic                       init_done;
  logic [1:0]                 parity_open;
  logic [1:0]                 parity_done;
  logic [127:0][11:0]         partition;

  // Descriptor read and layout lookup
  logic        desc_read_valid;
  logic        desc_read_ready;
  logic        desc_read_parity;
  logic [6:0]  desc_read_index;
  logic        desc_data_valid;
  logic [63:0] desc_data;
  logic        layout_parity;
  logic [2:0]  layout_index;
  layout_t     layout;

  // Block acceptance
  logic       accept_valid;
  logic       accept_ready;
  block_t     accept_block;
  logic [2:0] accept_slot;
  logic       accept_fire;

  assign accept_fire = accept_valid && accept_ready;

  // Word requests
  logic     request_valid;
  logic     request_ready;
  request_t request;
  logic     length_error;

  rdm_input input_stage (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .dmp_valid        (dmp_valid),
    .dmp_ready        (dmp_ready),
    .dmp_llr          (dmp_llr),
    .dmp_tag          (dmp_tag),
    .dmp_first        (dmp_first),
    .dmp_last         (dmp_last),
    .init_done        (init_done),
    .parity_open      (parity_open),
    .desc_read_valid  (desc_read_valid),
    .desc_read_ready  (desc_read_ready),
    .desc_read_parity (desc_read_parity),
    .desc_read_index  (desc_read_index),
    .desc_data_valid  (desc_data_valid),
    .desc_data        (desc_data),
    .layout_parity    (layout_parity),
    .layout_index     (layout_index),
    .layout           (layout),
    .accept_valid     (accept_valid),
    .accept_ready     (accept_ready),
    .accept_block     (accept_block),
    .accept_slot      (accept_slot),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request          (request),
    .length_error     (length_error)
  );

  // Register access through the crossing
  logic        core_request;
  logic        core_write;
  logic [15:0] core_address;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_error;

  // Leaving blocks per parity
  logic [1:0][1:0] left_count;

  rdm_tables tables (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_wdata       (core_wdata),
    .core_done        (core_done),
    .core_rdata       (core_rdata),
    .core_error       (core_error),
    .desc_read_valid  (desc_read_valid),
    .desc_read_ready  (desc_read_ready),
    .desc_read_parity (desc_read_parity),
    .desc_read_index  (desc_read_index),
    .desc_data_valid  (desc_data_valid),
    .desc_data        (desc_data),
    .layout_parity    (layout_parity),
    .layout_index     (layout_index),
    .layout           (layout),
    .partition        (partition),
    .accept_fire      (accept_fire),
    .accept_parity    (accept_block.parity),
    .left_count       (left_count),
    .init_done        (init_done),
    .parity_open      (parity_open),
    .parity_done      (parity_done)
  );

  // Combiner to bank arbiter
  logic         remap_valid;
  logic [2:0]   remap_slot;
  logic [2:0]   remap_bank;
  logic [7:0]   remap_row;
  logic [3:0]   remap_physical_bank;
  logic [7:0]   remap_physical_row;
  logic         combiner_read_valid;
  logic [3:0]   combiner_read_bank;
  logic [7:0]   combiner_read_row;
  logic         combiner_read_grant;
  logic [127:0] combiner_read_data;
  logic         combiner_write_valid;
  logic [3:0]   combiner_write_bank;
  logic [7:0]   combiner_write_row;
  logic [127:0] combiner_write_data;
  logic         complete_valid;
  logic [2:0]   complete_slot;

  rdm_combiner combiner (
    .clk                  (clk),
    .reset                (reset),
    .request_valid        (request_valid),
    .request_ready        (request_ready),
    .request              (request),
    .remap_valid          (remap_valid),
    .remap_slot           (remap_slot),
    .remap_bank           (remap_bank),
    .remap_row            (remap_row),
    .remap_physical_bank  (remap_physical_bank),
    .remap_physical_row   (remap_physical_row),
    .combiner_read_valid  (combiner_read_valid),
    .combiner_read_bank   (combiner_read_bank),
    .combiner_read_row    (combiner_read_row),
    .combiner_read_grant  (combiner_read_grant),
    .combiner_read_data   (combiner_read_data),
    .combiner_write_valid (combiner_write_valid),
    .combiner_write_bank  (combiner_write_bank),
    .combiner_write_row   (combiner_write_row),
    .combiner_write_data  (combiner_write_data),
    .complete_valid       (complete_valid),
    .complete_slot        (complete_slot)
  );

  // Formatter side, index 0 LDPC and 1 turbo
  logic [1:0]        block_valid;
  logic [1:0]        block_ready;
  block_t [1:0]      block;
  logic [1:0][2:0]   block_slot;
  logic [1:0]        read_valid;
  logic [1:0]        read_ready;
  read_t [1:0]       read;
  logic [1:0]        read_data_valid;
  logic [1:0][127:0] read_data;
  logic [1:0]        leave_valid;
  logic [1:0][2:0]   leave_slot;

  rdm_arbiter #(
    .SOFT_BANKS (SOFT_BANKS)
  ) arbiter (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (scan_en),
    .partition            (partition),
    .remap_valid          (remap_valid),
    .remap_slot           (remap_slot),
    .remap_bank           (remap_bank),
    .remap_row            (remap_row),
    .remap_physical_bank  (remap_physical_bank),
    .remap_physical_row   (remap_physical_row),
    .combiner_read_valid  (combiner_read_valid),
    .combiner_read_bank   (combiner_read_bank),
    .combiner_read_row    (combiner_read_row),
    .combiner_read_grant  (combiner_read_grant),
    .combiner_read_data   (combiner_read_data),
    .combiner_write_valid (combiner_write_valid),
    .combiner_write_bank  (combiner_write_bank),
    .combiner_write_row   (combiner_write_row),
    .combiner_write_data  (combiner_write_data),
    .complete_valid       (complete_valid),
    .complete_slot        (complete_slot),
    .accept_valid         (accept_valid),
    .accept_ready         (accept_ready),
    .accept_block         (accept_block),
    .accept_slot          (accept_slot),
    .block_valid          (block_valid),
    .block_ready          (block_ready),
    .block                (block),
    .block_slot           (block_slot),
    .read_valid           (read_valid),
    .read_ready           (read_ready),
    .read                 (read),
    .read_data_valid      (read_data_valid),
    .read_data            (read_data),
    .leave_valid          (leave_valid),
    .leave_slot           (leave_slot),
    .left_count           (left_count),
    .init_done            (init_done)
  );

  // HARQ turn and streams between the formatters and rdm_harq
  logic [1:0]        start_request;
  logic [1:0][2:0]   start_slot;
  logic [1:0]        start_grant;
  logic [1:0]        prior_valid;
  logic [127:0]      prior_data;
  logic [1:0]        prior_take;
  logic [1:0]        prior_take_last;
  logic [1:0]        save_valid;
  logic [1:0]        save_ready;
  logic [1:0][127:0] save_data;
  logic [1:0]        save_first;
  logic [1:0]        save_last;

  rdm_ldpc_out ldpc_out (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .block_valid     (block_valid[0]),
    .block_ready     (block_ready[0]),
    .block           (block[0]),
    .block_slot      (block_slot[0]),
    .read_valid      (read_valid[0]),
    .read_ready      (read_ready[0]),
    .read            (read[0]),
    .read_data_valid (read_data_valid[0]),
    .read_data       (read_data[0]),
    .start_request   (start_request[0]),
    .start_slot      (start_slot[0]),
    .start_grant     (start_grant[0]),
    .prior_valid     (prior_valid[0]),
    .prior_data      (prior_data),
    .prior_take      (prior_take[0]),
    .prior_take_last (prior_take_last[0]),
    .save_valid      (save_valid[0]),
    .save_ready      (save_ready[0]),
    .save_data       (save_data[0]),
    .save_first      (save_first[0]),
    .save_last       (save_last[0]),
    .ldpc_valid      (ldpc_valid),
    .ldpc_ready      (ldpc_ready),
    .ldpc_llr        (ldpc_llr),
    .ldpc_tag        (ldpc_tag),
    .ldpc_last       (ldpc_last),
    .leave_valid     (leave_valid[0]),
    .leave_slot      (leave_slot[0])
  );

  rdm_turbo_out turbo_out (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .block_valid     (block_valid[1]),
    .block_ready     (block_ready[1]),
    .block           (block[1]),
    .block_slot      (block_slot[1]),
    .read_valid      (read_valid[1]),
    .read_ready      (read_ready[1]),
    .read            (read[1]),
    .read_data_valid (read_data_valid[1]),
    .read_data       (read_data[1]),
    .start_request   (start_request[1]),
    .start_slot      (start_slot[1]),
    .start_grant     (start_grant[1]),
    .prior_valid     (prior_valid[1]),
    .prior_data      (prior_data),
    .prior_take      (prior_take[1]),
    .prior_take_last (prior_take_last[1]),
    .save_valid      (save_valid[1]),
    .save_ready      (save_ready[1]),
    .save_data       (save_data[1]),
    .save_first      (save_first[1]),
    .save_last       (save_last[1]),
    .turbo_valid     (turbo_valid),
    .turbo_ready     (turbo_ready),
    .turbo_llr       (turbo_llr),
    .turbo_tag       (turbo_tag),
    .turbo_last      (turbo_last),
    .leave_valid     (leave_valid[1]),
    .leave_slot      (leave_slot[1])
  );

  // Record the acceptance order for the HARQ streams
  logic prior_error;

  rdm_harq harq (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .accept_valid    (accept_fire),
    .accept_slot     (accept_slot),
    .accept_tag      ({accept_block.parity, accept_block.index}),
    .accept_prior    (accept_block.descriptor.prior),
    .accept_save     (accept_block.descriptor.save),
    .start_request   (start_request),
    .start_slot      (start_slot),
    .start_grant     (start_grant),
    .prior_valid     (prior_valid),
    .prior_data      (prior_data),
    .prior_take      (prior_take),
    .prior_take_last (prior_take_last),
    .save_valid      (save_valid),
    .save_ready      (save_ready),
    .save_data       (save_data),
    .save_first      (save_first),
    .save_last       (save_last),
    .harq_ld_valid   (harq_ld_valid),
    .harq_ld_ready   (harq_ld_ready),
    .harq_ld_data    (harq_ld_data),
    .harq_ld_tag     (harq_ld_tag),
    .harq_ld_first   (harq_ld_first),
    .harq_ld_last    (harq_ld_last),
    .harq_sv_valid   (harq_sv_valid),
    .harq_sv_ready   (harq_sv_ready),
    .harq_sv_data    (harq_sv_data),
    .harq_sv_tag     (harq_sv_tag),
    .harq_sv_first   (harq_sv_first),
    .harq_sv_last    (harq_sv_last),
    .prior_error     (prior_error)
  );

  // Cross register accesses and interrupt causes to hclk
  logic        access_request;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;
  logic        core_in_reset;
  logic [3:0]  fabric_events;

  rdm_cdc cdc (
    .hclk                 (hclk),
    .ahb_hresetn          (ahb_hresetn),
    .clk                  (clk),
    .core_reset           (reset),
    .fabric_request       (access_request),
    .fabric_write         (access_write),
    .fabric_address       (access_address),
    .fabric_wdata         (access_wdata),
    .fabric_done          (access_done),
    .fabric_rdata         (access_rdata),
    .fabric_error         (access_error),
    .fabric_core_in_reset (core_in_reset),
    .fabric_events        (fabric_events),
    .core_request         (core_request),
    .core_write           (core_write),
    .core_address         (core_address),
    .core_wdata           (core_wdata),
    .core_done            (core_done),
    .core_rdata           (core_rdata),
    .core_error           (core_error),
    .core_events          ({prior_error, length_error, parity_done})
  );

  // Serve the AHB-Lite bus
  rdm_ahb ahb (
    .hclk           (hclk),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .core_in_reset  (core_in_reset),
    .events         (fabric_events)
  );

  // Leave the scan chains to insertion after synthesis
  assign scan_out = '0;

endmodule
