// Descriptor table SRAM wrapper

module rdm_sram_desc (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Place the 128 x 64 macro
  fakeram7_128x64 macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
