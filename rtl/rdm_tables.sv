// Core tables

module rdm_tables
  import rdm_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      test_enable,

  // Register access from the crossing
  input  logic                      core_request,
  input  logic                      core_write,
  input  logic [15:0]               core_address,
  input  logic [31:0]               core_wdata,
  output logic                      core_done,
  output logic [31:0]               core_rdata,
  output logic                      core_error,

  // Descriptor read
  input  logic                      desc_read_valid,
  output logic                      desc_read_ready,
  input  logic                      desc_read_parity,
  input  logic [6:0]                desc_read_index,
  output logic                      desc_data_valid,
  output logic [63:0]               desc_data,

  // Layout lookup
  input  logic                      layout_parity,
  input  logic [2:0]                layout_index,
  output layout_t                   layout,

  // Partition entries by parity, layout and logical bank, row base in 11:4
  // and bank in 3:0
  output logic [127:0][11:0]        partition,

  // Block counts
  input  logic                      accept_fire,
  input  logic                      accept_parity,
  input  logic [1:0][1:0]           left_count,

  // Core state
  input  logic                      init_done,
  output logic [1:0]                parity_open,
  output logic [1:0]                parity_done
);

  // Decode the register address
  logic       aligned;
  logic       hit_status;
  logic       hit_arm;
  logic       hit_layout;
  logic       hit_partition;
  logic       hit_desc;
  logic       address_parity;
  logic [2:0] address_layout;
  logic [1:0] address_word;
  logic       desc_high;

  assign aligned = core_address[1:0] == 2'b00;
  assign hit_status = core_address == 16'h0004;
  assign hit_arm = aligned && (core_address[15:3] == 13'h0002);
  assign hit_layout = aligned && (core_address[15:8] == 8'h01);
  assign hit_partition = aligned && (core_address[15:8] == 8'h02);
  assign hit_desc = aligned && (core_address[15:11] == 5'b00010);

  assign address_parity = hit_arm ? core_address[2] : hit_desc ? core_address[10] : core_address[7];
  assign address_layout = core_address[6:4];
  assign address_word = core_address[3:2];
  assign desc_high = core_address[2];

  // Armed bits and counts
  logic [1:0]      armed;
  logic [1:0][7:0] block_count;
  logic [1:0][7:0] accepted_count;
  logic [1:0][7:0] left_total;

  // Check the access
  logic hit_any;
  logic armed_target;
  logic bad_count;
  logic access_error;

  assign hit_any = hit_status || hit_arm || hit_layout || hit_partition || hit_desc;
  assign armed_target = armed[address_parity];
  assign bad_count = (core_wdata[7:0] == 8'd0) || (core_wdata[7:0] > 8'd128);

  always_comb begin
    access_error = 1'b0;
    if (!hit_any) begin
      access_error = 1'b1;
    end else if (core_write && (hit_arm || hit_layout || hit_partition || hit_desc) && armed_target) begin
      access_error = 1'b1;
    end else if (core_write && hit_arm && bad_count) begin
      access_error = 1'b1;
    end
  end

  logic table_write;

  assign table_write = core_request && core_write && !access_error;

  // Layout registers, only the defined bits, one clock gate per word
  logic [1:0][7:0][17:0] layout_word0;
  logic [1:0][7:0][21:0] layout_word1;
  logic [1:0][7:0][26:0] layout_word2;
  logic [1:0][7:0][29:0] layout_word3;

  // Partition registers, bank and row base per entry
  logic [1:0][7:0][7:0][3:0] partition_bank;
  logic [1:0][7:0][7:0][7:0] partition_row_base;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar l = 0; l < LAYOUTS; l++) begin : g_layout
      for (genvar i = 0; i < 4; i++) begin : g_word
        logic layout_enable;
        logic partition_enable;
        logic layout_clk;
        logic partition_clk;

        assign layout_enable = table_write && hit_layout && (address_parity == p) && (address_layout == l) && (address_word == i);
        assign partition_enable = table_write && hit_partition && (address_parity == p) && (address_layout == l) && (address_word == i);

        rdm_clock_gate layout_gate (
          .clk         (clk),
          .enable      (layout_enable),
          .test_enable (test_enable),
          .gated_clk   (layout_clk)
        );

        rdm_clock_gate partition_gate (
          .clk         (clk),
          .enable      (partition_enable),
          .test_enable (test_enable),
          .gated_clk   (partition_clk)
        );

        // Store the layout word
        if (i == 0) begin : g_word0
          logic [17:0] store;

          always_ff @(posedge layout_clk) begin
            store <= {core_wdata[24:16], core_wdata[10:8], core_wdata[7:4], core_wdata[1:0]};
          end

          assign layout_word0[p][l] = store;
        end else if (i == 1) begin : g_word1
          logic [21:0] store;

          always_ff @(posedge layout_clk) begin
            store <= {core_wdata[28:16], core_wdata[8:0]};
          end

          assign layout_word1[p][l] = store;
        end else if (i == 2) begin : g_word2
          logic [26:0] store;

          always_ff @(posedge layout_clk) begin
            store <= {core_wdata[27:16], core_wdata[14:0]};
          end

          assign layout_word2[p][l] = store;
        end else begin : g_word3
          logic [29:0] store;

          always_ff @(posedge layout_clk) begin
            store <= {core_wdata[30:16], core_wdata[14:0]};
          end

          assign layout_word3[p][l] = store;
        end

        // Store two partition entries
        logic [1:0][3:0] bank_pair;
        logic [1:0][7:0] row_base_pair;

        always_ff @(posedge partition_clk) begin
          bank_pair[0] <= core_wdata[3:0];
          row_base_pair[0] <= core_wdata[15:8];
          bank_pair[1] <= core_wdata[19:16];
          row_base_pair[1] <= core_wdata[31:24];
        end

        assign partition_bank[p][l][2*i] = bank_pair[0];
        assign partition_bank[p][l][2*i+1] = bank_pair[1];
        assign partition_row_base[p][l][2*i] = row_base_pair[0];
        assign partition_row_base[p][l][2*i+1] = row_base_pair[1];
      end

      // Export the partition entries
      for (genvar b = 0; b < LOGICAL_BANKS; b++) begin : g_entry
        assign partition[64*p + 8*l + b] = {partition_row_base[p][l][b], partition_bank[p][l][b]};
      end
    end
  end

  // Decode the layout of the lookup and of the register access one-hot
  // Both reads are AND-OR trees on these selects, which take about half the
  // cells of a tree of two-way multiplexers.
  logic [1:0][7:0] lookup_select;
  logic [1:0][7:0] access_select;
  logic [3:0]      word_select;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < LAYOUTS; l++) begin
        lookup_select[p][l] = (layout_parity == 1'(p)) && (layout_index == 3'(l));
        access_select[p][l] = (core_address[7] == 1'(p)) && (address_layout == 3'(l));
      end
    end
    for (int i = 0; i < 4; i++) begin
      word_select[i] = address_word == 2'(i);
    end
  end

  // Look up a layout for the input stage
  logic [17:0] lookup_word0;
  logic [21:0] lookup_word1;
  logic [26:0] lookup_word2;
  logic [29:0] lookup_word3;

  always_comb begin
    lookup_word0 = '0;
    lookup_word1 = '0;
    lookup_word2 = '0;
    lookup_word3 = '0;
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < LAYOUTS; l++) begin
        lookup_word0 = lookup_word0 | (layout_word0[p][l] & {18{lookup_select[p][l]}});
        lookup_word1 = lookup_word1 | (layout_word1[p][l] & {22{lookup_select[p][l]}});
        lookup_word2 = lookup_word2 | (layout_word2[p][l] & {27{lookup_select[p][l]}});
        lookup_word3 = lookup_word3 | (layout_word3[p][l] & {30{lookup_select[p][l]}});
      end
    end
  end

  always_comb begin
    layout.code = lookup_word0[0];
    layout.bg = lookup_word0[1];
    layout.qm = lookup_word0[5:2];
    layout.banks = lookup_word0[8:6];
    layout.rows = lookup_word0[17:9];
    layout.zc = lookup_word1[8:0];
    layout.k = lookup_word1[21:9];
    layout.ncb = lookup_word2[14:0];
    layout.words = lookup_word2[26:15];
    layout.filler_start = lookup_word3[14:0];
    layout.filler_count = lookup_word3[29:15];
  end

  // Count blocks and arm each parity
  logic [1:0] arm_write;
  logic [1:0] parity_done_next;

  for (genvar p = 0; p < 2; p++) begin : g_count
    logic [7:0] left_next;

    assign arm_write[p] = table_write && hit_arm && (address_parity == p);
    assign left_next = left_total[p] + {6'd0, left_count[p]};
    assign parity_done_next[p] = armed[p] && (left_count[p] != 2'd0) && (left_next == block_count[p]);
    assign parity_open[p] = armed[p] && (accepted_count[p] != block_count[p]);

    always_ff @(posedge clk) begin
      if (reset) begin
        armed[p] <= 1'b0;
        block_count[p] <= '0;
        accepted_count[p] <= '0;
        left_total[p] <= '0;
      end else if (arm_write[p]) begin
        armed[p] <= 1'b1;
        block_count[p] <= core_wdata[7:0];
        accepted_count[p] <= '0;
        left_total[p] <= '0;
      end else begin
        if (accept_fire && (accept_parity == p)) begin
          accepted_count[p] <= accepted_count[p] + 8'd1;
        end
        left_total[p] <= left_next;
        if (parity_done_next[p]) begin
          armed[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_done <= '0;
    end else begin
      parity_done <= parity_done_next;
    end
  end

  // Stage the low half of a descriptor
  logic        stage_write;
  logic [31:0] desc_stage;

  assign stage_write = table_write && hit_desc && !desc_high;

  always_ff @(posedge clk) begin
    if (stage_write) begin
      desc_stage <= core_wdata;
    end
  end

  // Read the layout and partition words
  logic [31:0] layout_rdata;
  logic [31:0] partition_rdata;

  always_comb begin
    logic [3:0] layout_hit;
    logic [3:0] partition_hit;
    layout_rdata = '0;
    partition_rdata = '0;
    for (int p = 0; p < 2; p++) begin
      for (int l = 0; l < LAYOUTS; l++) begin
        for (int i = 0; i < 4; i++) begin
          layout_hit[i] = hit_layout && access_select[p][l] && word_select[i];
          partition_hit[i] = hit_partition && access_select[p][l] && word_select[i];
          partition_rdata = partition_rdata
                          | ({partition_row_base[p][l][2*i+1], 4'd0, partition_bank[p][l][2*i+1],
                              partition_row_base[p][l][2*i], 4'd0, partition_bank[p][l][2*i]}
                             & {32{partition_hit[i]}});
        end
        layout_rdata = layout_rdata
                     | ({7'd0, layout_word0[p][l][17:9], 5'd0, layout_word0[p][l][8:6], layout_word0[p][l][5:2],
                         2'd0, layout_word0[p][l][1:0]} & {32{layout_hit[0]}})
                     | ({3'd0, layout_word1[p][l][21:9], 7'd0, layout_word1[p][l][8:0]} & {32{layout_hit[1]}})
                     | ({4'd0, layout_word2[p][l][26:15], 1'd0, layout_word2[p][l][14:0]} & {32{layout_hit[2]}})
                     | ({1'd0, layout_word3[p][l][29:15], 1'd0, layout_word3[p][l][14:0]} & {32{layout_hit[3]}});
      end
    end
  end

  // Read the plain registers
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = layout_rdata | partition_rdata;
    if (hit_status) begin
      register_rdata = {23'd0, init_done, 4'd0, parity_open, armed};
    end else if (hit_arm) begin
      register_rdata = {armed[address_parity], 7'd0, left_total[address_parity], accepted_count[address_parity], block_count[address_parity]};
    end
  end

  // Send descriptor reads and commits to the table
  logic desc_request;
  logic desc_pending;
  logic desc_answer;

  assign desc_request = core_request && hit_desc && !access_error && !(core_write && !desc_high);

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_pending <= 1'b0;
      desc_answer <= 1'b0;
    end else begin
      desc_pending <= desc_request;
      desc_answer <= desc_pending;
    end
  end

  // Give the register access the table first, the input stage waits
  logic desc_read_fire;

  assign desc_read_ready = !(desc_pending && (address_parity == desc_read_parity)) && !reset;
  assign desc_read_fire = desc_read_valid && desc_read_ready;

  // Drive the two descriptor tables
  logic [1:0][63:0] table_rdata;

  for (genvar p = 0; p < 2; p++) begin : g_table
    logic       register_access;
    logic       input_access;
    logic       chip_enable;
    logic       write_enable;
    logic [6:0] address;

    assign register_access = desc_pending && (address_parity == p);
    assign input_access = desc_read_fire && (desc_read_parity == p);
    assign chip_enable = register_access || input_access;
    assign write_enable = register_access && core_write;
    assign address = register_access ? core_address[9:3] : desc_read_index;

    rdm_sram_desc descriptors (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   ({core_wdata, desc_stage}),
      .read_data    (table_rdata[p])
    );
  end

  // Return the descriptor to the input stage
  logic desc_read_stage;
  logic desc_read_stage_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_read_stage <= 1'b0;
      desc_data_valid <= 1'b0;
    end else begin
      desc_read_stage <= desc_read_fire;
      desc_data_valid <= desc_read_stage;
    end
  end

  always_ff @(posedge clk) begin
    desc_read_stage_parity <= desc_read_parity;
    if (desc_read_stage) begin
      desc_data <= table_rdata[desc_read_stage_parity];
    end
  end

  // Answer the register access
  logic        direct_answer;
  logic [63:0] answer_entry;

  assign direct_answer = core_request && !desc_request;
  assign answer_entry = table_rdata[address_parity];

  always_ff @(posedge clk) begin
    if (reset) begin
      core_done <= 1'b0;
    end else begin
      core_done <= direct_answer || desc_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_answer) begin
      core_error <= access_error;
      core_rdata <= core_write ? 32'd0 : register_rdata;
    end else if (desc_answer) begin
      core_error <= 1'b0;
      if (core_write) begin
        core_rdata <= 32'd0;
      end else if (desc_high) begin
        core_rdata <= answer_entry[63:32];
      end else begin
        core_rdata <= answer_entry[31:0];
      end
    end
  end

endmodule
