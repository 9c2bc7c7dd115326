// AHB-Lite register slave

module rdm_ahb (
  input  logic        hclk,
  input  logic        ahb_hresetn,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // SEQ and NONSEQ are taken alike
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  // Burst type and protection are ignored by the register map
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Core access through the crossing
  output logic        access_request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        core_in_reset,

  // Interrupt causes, one hclk pulse each
  input  logic [3:0]  events
);

  // Fabric register values
  localparam logic [31:0] ID_VALUE = 32'h52444D01;

  // Address phase decode
  logic        transfer;
  logic        word_size;
  logic        aligned;
  logic        hit_id;
  logic        hit_irq_status;
  logic        hit_irq_enable;
  logic        hit_local;
  logic        hit_core;
  logic        mapped;

  // Transfer outcome
  logic        take;
  logic        take_error;
  logic        take_core;
  logic        take_local;
  logic        error_first;
  logic        abort;
  logic        answer;
  logic        ready_next;
  logic        response_next;

  // Fabric registers
  logic        write_status_phase;
  logic        write_enable_phase;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  status_clear;
  logic [3:0]  status_next;
  logic [3:0]  enable_next;
  logic [31:0] local_rdata;

  // Take NONSEQ and SEQ transfers
  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];

  // Check size and alignment
  assign word_size = ahb_hsize == 3'b010;
  assign aligned   = ahb_haddr[1:0] == 2'b00;

  // Decode fabric registers
  assign hit_id         = ahb_haddr[15:2] == 14'h0000;
  assign hit_irq_status = ahb_haddr[15:2] == 14'h0002;
  assign hit_irq_enable = ahb_haddr[15:2] == 14'h0003;
  assign hit_local      = hit_id | hit_irq_status | hit_irq_enable;

  // Decode STATUS, ARM, LAYOUT, PARTITION and DESC
  assign hit_core = (ahb_haddr[15:2] == 14'h0001)
                  | (ahb_haddr[15:2] == 14'h0004)
                  | (ahb_haddr[15:2] == 14'h0005)
                  | (ahb_haddr[15:8] == 8'h01)
                  | (ahb_haddr[15:8] == 8'h02)
                  | (ahb_haddr[15:11] == 5'b00010);

  // Combine the checks
  assign mapped = word_size & aligned & (hit_local | hit_core);

  // Sort the transfer. A transfer is taken only in a cycle where this
  // slave shows ready, which a correct bus guarantees anyway.
  assign take       = transfer & ahb_hreadyout;
  assign take_error = take & (~mapped | (hit_core & core_in_reset));
  assign take_core  = take & mapped & hit_core & ~core_in_reset;
  assign take_local = take & mapped & hit_local;

  // Follow the response in progress
  assign error_first = ~ahb_hreadyout & ahb_hresp;
  assign abort       = access_request & core_in_reset;
  assign answer      = access_request & ~core_in_reset & access_done;

  // Choose the next response
  always_comb begin
    if (take) begin
      ready_next    = take_local;
      response_next = take_error;
    end else if (error_first) begin
      ready_next    = 1'b1;
      response_next = 1'b1;
    end else if (access_request) begin
      ready_next    = answer & ~access_error;
      response_next = abort | (answer & access_error);
    end else begin
      ready_next    = 1'b1;
      response_next = 1'b0;
    end
  end

  // Register the response
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      ahb_hreadyout <= ready_next;
      ahb_hresp     <= response_next;
    end
  end

  // Hold the core access
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      access_request <= 1'b0;
    end else if (take_core) begin
      access_request <= 1'b1;
    end else if (abort | answer) begin
      access_request <= 1'b0;
    end
  end

  // Capture the access fields
  always_ff @(posedge hclk) begin
    if (take_core) begin
      access_write   <= ahb_hwrite;
      access_address <= ahb_haddr;
    end
  end

  // Pass the write data. The master holds it through the wait states.
  assign access_wdata = ahb_hwdata;

  // Mark fabric writes for the data phase
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      write_status_phase <= 1'b0;
      write_enable_phase <= 1'b0;
    end else begin
      write_status_phase <= take_local & ahb_hwrite & hit_irq_status;
      write_enable_phase <= take_local & ahb_hwrite & hit_irq_enable;
    end
  end

  // Clear written ones. A cause in the same cycle wins.
  assign status_clear = write_status_phase ? ahb_hwdata[3:0] : 4'b0;
  assign status_next  = (irq_status & ~status_clear) | events;

  // Write the enables
  assign enable_next = write_enable_phase ? ahb_hwdata[3:0] : irq_enable;

  // Update the interrupt registers
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      irq_status <= 4'b0;
      irq_enable <= 4'b0;
      ahb_irq    <= 1'b0;
    end else begin
      irq_status <= status_next;
      irq_enable <= enable_next;
      ahb_irq    <= |(status_next & enable_next);
    end
  end

  // Read fabric registers. The next values forward a write whose data
  // phase ends at the same edge as this read's address phase.
  always_comb begin
    if (hit_id) begin
      local_rdata = ID_VALUE;
    end else if (hit_irq_status) begin
      local_rdata = {28'b0, status_next};
    end else begin
      local_rdata = {28'b0, enable_next};
    end
  end

  // Register the read data
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'b0;
    end else if (take_local & ~ahb_hwrite) begin
      ahb_hrdata <= local_rdata;
    end else if (answer) begin
      ahb_hrdata <= access_rdata;
    end
  end

endmodule
