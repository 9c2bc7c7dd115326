// Bank arbiter and scoreboard

module rdm_arbiter
  import rdm_pkg::*;
#(
  parameter int SOFT_BANKS = 12
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,

  // Partition entries by parity, layout and logical bank, row base in 11:4
  // and bank in 3:0
  input  logic [127:0][11:0]         partition,

  // Remap for the combiner
  input  logic                       remap_valid,
  input  logic [2:0]                 remap_slot,
  input  logic [2:0]                 remap_bank,
  input  logic [7:0]                 remap_row,
  output logic [3:0]                 remap_physical_bank,
  output logic [7:0]                 remap_physical_row,

  // Combiner bank read
  input  logic                       combiner_read_valid,
  input  logic [3:0]                 combiner_read_bank,
  input  logic [7:0]                 combiner_read_row,
  output logic                       combiner_read_grant,
  output logic [127:0]               combiner_read_data,

  // Combiner write-back
  input  logic                       combiner_write_valid,
  input  logic [3:0]                 combiner_write_bank,
  input  logic [7:0]                 combiner_write_row,
  input  logic [127:0]               combiner_write_data,

  // Blocks whose last request is written
  input  logic                       complete_valid,
  input  logic [2:0]                 complete_slot,

  // Block acceptance
  input  logic                       accept_valid,
  output logic                       accept_ready,
  input  block_t                     accept_block,
  output logic [2:0]                 accept_slot,

  // Formatter queues, index 0 LDPC and 1 turbo
  output logic [1:0]                 block_valid,
  input  logic [1:0]                 block_ready,
  output block_t [1:0]               block,
  output logic [1:0][2:0]            block_slot,

  // Read and clear
  input  logic [1:0]                 read_valid,
  output logic [1:0]                 read_ready,
  input  read_t [1:0]                read,
  output logic [1:0]                 read_data_valid,
  output logic [1:0][127:0]          read_data,

  // Leaving blocks, counted per parity
  input  logic [1:0]                 leave_valid,
  input  logic [1:0][2:0]            leave_slot,
  output logic [1:0][1:0]            left_count,

  // Bank clear after reset
  output logic                       init_done
);

  // Read a partition entry through a decoded select. Synthesis maps this
  // AND-OR form to about half the cells of an indexed 128-way lookup.
  function automatic logic [11:0] partition_entry(input logic [127:0][11:0] entries, input logic [6:0] index);
    logic [11:0] result;

    result = '0;
    for (int i = 0; i < 128; i++) begin
      result = result | (entries[i] & {12{index == 7'(i)}});
    end
    return result;
  endfunction

  // Read a block's partition entry from its scoreboard slot. The slot holds
  // the entries that acceptance read, and they equal the table's for as
  // long as the block is in flight, since the table of an armed parity
  // takes no writes.
  logic [SLOTS-1:0][7:0][3:0] slot_bank;
  logic [SLOTS-1:0][7:0][7:0] slot_base;

  function automatic logic [11:0] slot_partition(input logic [SLOTS-1:0][7:0][7:0] bases,
                                                 input logic [SLOTS-1:0][7:0][3:0] banks,
                                                 input logic [2:0] slot, input logic [2:0] bank);
    logic [11:0] result;

    result = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < 8; j++) begin
        result = result | ({bases[s][j], banks[s][j]} & {12{{slot, bank} == {3'(s), 3'(j)}}});
      end
    end
    return result;
  endfunction

  // Remap the combiner request
  logic [11:0] combiner_entry;

  assign combiner_entry = slot_partition(slot_base, slot_bank, remap_slot, remap_bank);
  assign remap_physical_bank = combiner_entry[3:0];
  assign remap_physical_row = combiner_entry[11:4] + remap_row;

  // Clear every bank after reset
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_done <= 1'b1;
      end
    end
  end

  // Queue formatter reads after the remap
  logic [1:0]      fetch_valid;
  logic [1:0][3:0] fetch_bank;
  logic [1:0][7:0] fetch_row;
  logic [1:0]      fetch_win;

  for (genvar f = 0; f < 2; f++) begin : g_fetch
    logic [1:0][3:0] queue_bank;
    logic [1:0][7:0] queue_row;
    logic            queue_head;
    logic [1:0]      queue_count;
    logic            push;
    logic            pop;
    logic [11:0]     entry;

    read_t request;

    assign request = read[f];
    assign entry = slot_partition(slot_base, slot_bank, request.slot, request.bank);
    assign read_ready[f] = (queue_count != 2'd2) && !reset;
    assign push = read_valid[f] && read_ready[f];
    assign pop = fetch_win[f];

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_head <= 1'b0;
        queue_count <= '0;
      end else begin
        if (pop) begin
          queue_head <= !queue_head;
        end
        queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      end
    end

    // Write behind the head
    logic tail;

    assign tail = queue_head ^ (queue_count == 2'd1);

    always_ff @(posedge clk) begin
      if (push) begin
        queue_bank[tail] <= entry[3:0];
        queue_row[tail] <= entry[11:4] + request.row;
      end
    end

    assign fetch_valid[f] = queue_count != 2'd0;
    assign fetch_bank[f] = queue_bank[queue_head];
    assign fetch_row[f] = queue_row[queue_head];
  end

  // Hold one pending clear per formatter
  logic [1:0]      clear_valid;
  logic [1:0][3:0] clear_bank;
  logic [1:0][7:0] clear_row;
  logic [1:0]      clear_win;

  for (genvar f = 0; f < 2; f++) begin : g_clear
    always_ff @(posedge clk) begin
      if (reset) begin
        clear_valid[f] <= 1'b0;
      end else if (fetch_win[f]) begin
        clear_valid[f] <= 1'b1;
      end else if (clear_win[f]) begin
        clear_valid[f] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (fetch_win[f]) begin
        clear_bank[f] <= fetch_bank[f];
        clear_row[f] <= fetch_row[f];
      end
    end
  end

  // Grant each bank in fixed order, from the write-back, the combiner read,
  // the LDPC clear and read to the turbo clear and read. A formatter read
  // goes only when its clear register is free by the end of the cycle.
  logic combiner_hold;
  logic [1:0] fetch_present;

  function automatic logic combiner_taken(input logic [3:0] bank);
    return (combiner_write_valid && (combiner_write_bank == bank)) || (combiner_read_valid && (combiner_read_bank == bank));
  endfunction

  assign combiner_hold = combiner_write_valid && (combiner_write_bank == combiner_read_bank);
  assign combiner_read_grant = combiner_read_valid && !combiner_hold && init_done;

  assign clear_win[0] = clear_valid[0] && !combiner_taken(clear_bank[0]) && init_done;
  assign fetch_present[0] = fetch_valid[0] && (!clear_valid[0] || clear_win[0]);
  assign fetch_win[0] = fetch_present[0] && !combiner_taken(fetch_bank[0])
                        && !(clear_valid[0] && (clear_bank[0] == fetch_bank[0])) && init_done;

  assign clear_win[1] = clear_valid[1] && !combiner_taken(clear_bank[1])
                        && !(clear_valid[0] && (clear_bank[0] == clear_bank[1]))
                        && !(fetch_present[0] && (fetch_bank[0] == clear_bank[1])) && init_done;
  assign fetch_present[1] = fetch_valid[1] && (!clear_valid[1] || clear_win[1]);
  assign fetch_win[1] = fetch_present[1] && !combiner_taken(fetch_bank[1])
                        && !(clear_valid[0] && (clear_bank[0] == fetch_bank[1]))
                        && !(fetch_present[0] && (fetch_bank[0] == fetch_bank[1]))
                        && !(clear_valid[1] && (clear_bank[1] == fetch_bank[1])) && init_done;

  // Drive the soft banks through the address and write crossbar
  logic [SOFT_BANKS-1:0][127:0] bank_rdata;
  logic [SOFT_BANKS-1:0]        combiner_select;
  logic [1:0][SOFT_BANKS-1:0]   fetch_select;

  for (genvar b = 0; b < SOFT_BANKS; b++) begin : g_bank
    logic         write_back_hit;
    logic         combiner_hit;
    logic [1:0]   clear_hit;
    logic [1:0]   fetch_hit;
    logic         chip_enable;
    logic         write_enable;
    logic [7:0]   address;
    logic [127:0] write_data;

    assign write_back_hit = combiner_write_valid && (combiner_write_bank == b) && init_done;
    assign combiner_hit = combiner_read_grant && (combiner_read_bank == b);

    for (genvar f = 0; f < 2; f++) begin : g_hit
      assign clear_hit[f] = clear_win[f] && (clear_bank[f] == b);
      assign fetch_hit[f] = fetch_win[f] && (fetch_bank[f] == b);
    end

    assign chip_enable = !init_done || write_back_hit || combiner_hit || (clear_hit != 2'b00) || (fetch_hit != 2'b00);
    assign write_enable = !init_done || write_back_hit || (clear_hit != 2'b00);
    assign write_data = write_back_hit ? combiner_write_data : '0;

    // Merge the granted rows. The grants never give one bank to two
    // sources, and the clear counter rests at zero once the clear is done.
    assign address = (init_row & {8{!init_done}})
                     | (combiner_write_row & {8{write_back_hit}})
                     | (combiner_read_row & {8{combiner_hit}})
                     | (clear_row[0] & {8{clear_hit[0]}})
                     | (fetch_row[0] & {8{fetch_hit[0]}})
                     | (clear_row[1] & {8{clear_hit[1]}})
                     | (fetch_row[1] & {8{fetch_hit[1]}});

    // Check that one source at most holds the bank
    logic [6:0] sources;

    assign sources = {!init_done, write_back_hit, combiner_hit, clear_hit, fetch_hit};

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert ((sources & (sources - 7'd1)) == 7'd0);
      end
    end

    rdm_sram_soft soft_bank (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (bank_rdata[b])
    );

    // Remember which consumer read the bank
    always_ff @(posedge clk) begin
      combiner_select[b] <= combiner_hit;
      fetch_select[0][b] <= fetch_hit[0];
      fetch_select[1][b] <= fetch_hit[1];
    end
  end

  // Select read data in each crossbar channel
  // Banks 0 to 5 face the west channel and banks 6 to 11 the east one. Each channel merges its
  // own banks beside their pins, so that one bus per read port crosses the bank columns, not one
  // per bank. The kept nets stop synthesis from folding the two levels into one.
  localparam int CHANNEL_BANKS = 6;

  (* keep *) logic [1:0][127:0]      channel_combiner_data;
  (* keep *) logic [1:0][1:0][127:0] channel_fetch_data;

  always_comb begin
    channel_combiner_data = '0;
    channel_fetch_data = '0;
    for (int b = 0; b < SOFT_BANKS; b++) begin
      channel_combiner_data[b / CHANNEL_BANKS] = channel_combiner_data[b / CHANNEL_BANKS]
                                                 | (bank_rdata[b] & {128{combiner_select[b]}});
      channel_fetch_data[b / CHANNEL_BANKS][0] = channel_fetch_data[b / CHANNEL_BANKS][0]
                                                 | (bank_rdata[b] & {128{fetch_select[0][b]}});
      channel_fetch_data[b / CHANNEL_BANKS][1] = channel_fetch_data[b / CHANNEL_BANKS][1]
                                                 | (bank_rdata[b] & {128{fetch_select[1][b]}});
    end
  end

  // Merge the two channels, a bank that is not built reads as zero
  assign combiner_read_data = channel_combiner_data[0] | channel_combiner_data[1];
  assign read_data[0] = channel_fetch_data[0][0] | channel_fetch_data[1][0];
  assign read_data[1] = channel_fetch_data[0][1] | channel_fetch_data[1][1];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_valid <= '0;
    end else begin
      read_data_valid <= fetch_win;
    end
  end

  // Scoreboard slots
  logic [SLOTS-1:0]                slot_valid;
  block_t [SLOTS-1:0]              slot_block;
  logic [SLOTS-1:0][7:0]           slot_used;
  logic [SLOTS-1:0][7:0][7:0]      slot_first;
  logic [SLOTS-1:0][7:0][7:0]      slot_last;

  // Rows of the block asking for entry
  logic [7:0]                      new_used;
  logic [7:0][3:0]                 new_bank;
  logic [7:0][7:0]                 new_first;
  logic [7:0][7:0]                 new_last;

  // Pick the lowest free slot
  logic any_free;

  always_comb begin
    any_free = 1'b0;
    accept_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        any_free = 1'b1;
        accept_slot = 3'(s);
      end
    end
  end

  // Step through setup, count, size and one logical bank a cycle
  typedef enum logic [2:0] {
    ACCEPT_IDLE,
    ACCEPT_SETUP,
    ACCEPT_COUNT,
    ACCEPT_SIZE,
    ACCEPT_SCAN,
    ACCEPT_READY
  } accept_state_t;

  accept_state_t accept_state;
  logic [2:0]    scan_index;
  logic          conflict;
  logic          conflict_now;
  logic          accept_fire;

  assign accept_ready = (accept_state == ACCEPT_READY) && any_free && !reset;
  assign accept_fire = accept_valid && accept_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_state <= ACCEPT_IDLE;
      scan_index <= '0;
      conflict <= 1'b0;
    end else if (!accept_valid) begin
      accept_state <= ACCEPT_IDLE;
    end else begin
      case (accept_state)
        ACCEPT_IDLE: begin
          accept_state <= ACCEPT_SETUP;
        end
        ACCEPT_SETUP: begin
          accept_state <= ACCEPT_COUNT;
        end
        ACCEPT_COUNT: begin
          accept_state <= ACCEPT_SIZE;
        end
        ACCEPT_SIZE: begin
          accept_state <= ACCEPT_SCAN;
          scan_index <= '0;
          conflict <= 1'b0;
        end
        ACCEPT_SCAN: begin
          scan_index <= scan_index + 3'd1;
          conflict <= conflict || conflict_now;
          if (scan_index == 3'd7) begin
            accept_state <= (conflict || conflict_now) ? ACCEPT_SETUP : ACCEPT_READY;
          end
        end
        default: begin
          if (accept_fire) begin
            accept_state <= ACCEPT_IDLE;
          end
        end
      endcase
    end
  end

  // Look up the block's partition and interleaved size
  logic [11:0]     interleaved_words;
  logic [7:0][3:0] setup_bank;
  logic [7:0][7:0] setup_base;
  logic [7:0][8:0] setup_first;

  always_ff @(posedge clk) begin
    if (accept_state == ACCEPT_SETUP) begin
      interleaved_words <= 12'(accept_block.layout.banks * accept_block.layout.rows);
      for (int j = 0; j < 8; j++) begin
        logic [11:0] entry;

        entry = partition_entry(partition, {accept_block.parity, accept_block.descriptor.layout, 3'(j)});
        setup_bank[j] <= entry[3:0];
        setup_base[j] <= entry[11:4];
        setup_first[j] <= {1'b0, entry[11:4]} + {1'b0, accept_block.descriptor.start_row};
      end
    end
  end

  // Find the last row offset of an interleaved bank and of the tail
  logic        rows_used;
  logic [7:0]  rows_offset;
  logic        tail_used;
  logic [12:0] tail_offset;

  always_ff @(posedge clk) begin
    if (accept_state == ACCEPT_COUNT) begin
      rows_used <= accept_block.layout.rows != 9'd0;
      rows_offset <= 8'(accept_block.layout.rows - 9'd1);
      tail_used <= accept_block.layout.words > interleaved_words;
      tail_offset <= {1'b0, accept_block.layout.words} + {1'b1, ~interleaved_words};
    end
  end

  // Size each logical bank's row range. A range that would pass row 255 is
  // taken as the whole bank, which keeps the check safe against a partition
  // that breaks the no-wrap rule.
  always_ff @(posedge clk) begin
    if (accept_state == ACCEPT_SIZE) begin
      for (int j = 0; j < 8; j++) begin
        logic        used;
        logic [12:0] offset;
        logic [9:0]  last;

        if (3'(j) < accept_block.layout.banks) begin
          used = rows_used;
          offset = {5'd0, rows_offset};
        end else if (3'(j) == accept_block.layout.banks) begin
          used = tail_used;
          offset = tail_offset;
        end else begin
          used = 1'b0;
          offset = '0;
        end
        last = {1'b0, setup_first[j]} + {2'd0, offset[7:0]};
        new_used[j] <= used;
        new_bank[j] <= setup_bank[j];
        if ((offset[12:8] != 5'd0) || (last > 10'd255)) begin
          new_first[j] <= 8'd0;
          new_last[j] <= 8'd255;
        end else begin
          new_first[j] <= setup_first[j][7:0];
          new_last[j] <= last[7:0];
        end
      end
    end
  end

  // Compare one new logical bank with every range in flight
  always_comb begin
    conflict_now = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = 0; j < 8; j++) begin
        logic [8:0] after_first;
        logic [8:0] before_last;

        // Order the rows by the borrow of a difference, which synthesis
        // maps to fewer cells than the comparison operator
        after_first = {1'b0, new_last[scan_index]} - {1'b0, slot_first[s][j]};
        before_last = {1'b0, slot_last[s][j]} - {1'b0, new_first[scan_index]};
        if (slot_valid[s] && slot_used[s][j] && new_used[scan_index]
            && (slot_bank[s][j] == new_bank[scan_index])
            && !after_first[8] && !before_last[8]) begin
          conflict_now = 1'b1;
        end
      end
    end
  end

  // Hold a leave until the formatter's last clear is written
  logic [1:0]      leave_wait;
  logic [1:0][2:0] leave_wait_slot;
  logic [1:0]      free_valid;
  logic [1:0][2:0] free_slot;

  for (genvar f = 0; f < 2; f++) begin : g_leave
    logic leave_blocked;

    assign leave_blocked = clear_valid[f] && !clear_win[f];

    // Free the waiting slot once the pending clear is written, or when the
    // next leave comes, since the clears of one formatter are written in
    // order and the pending clear then belongs to a later block. That leave
    // waits a cycle in its place, so each formatter frees one slot a cycle.
    always_ff @(posedge clk) begin
      if (reset) begin
        leave_wait[f] <= 1'b0;
      end else if (leave_valid[f]) begin
        leave_wait[f] <= leave_wait[f] || leave_blocked;
      end else if (!leave_blocked) begin
        leave_wait[f] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (leave_valid[f]) begin
        leave_wait_slot[f] <= leave_slot[f];
      end
    end

    assign free_valid[f] = leave_wait[f] ? (leave_valid[f] || !leave_blocked) : (leave_valid[f] && !leave_blocked);
    assign free_slot[f] = leave_wait[f] ? leave_wait_slot[f] : leave_slot[f];
  end

  // Check that every remap reads a slot in use
  always_ff @(posedge clk) begin
    if (!reset) begin
      if (remap_valid) begin
        assert (slot_valid[remap_slot]);
      end
      for (int f = 0; f < 2; f++) begin
        if (read_valid[f] && read_ready[f]) begin
          assert (slot_valid[read[f].slot]);
        end
      end
    end
  end

  // Track slot use
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (accept_fire && (accept_slot == 3'(s))) begin
          slot_valid[s] <= 1'b1;
        end else if ((free_valid[0] && (free_slot[0] == 3'(s))) || (free_valid[1] && (free_slot[1] == 3'(s)))) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Store the block and its rows, one clock gate per slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic            slot_enable;
    logic            slot_clk;
    block_t          store_block;
    logic [7:0]      store_used;
    logic [7:0][3:0] store_bank;
    logic [7:0][7:0] store_base;
    logic [7:0][7:0] store_first;
    logic [7:0][7:0] store_last;

    assign slot_enable = accept_fire && (accept_slot == 3'(slot));

    rdm_clock_gate slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      store_block <= accept_block;
      store_used <= new_used;
      store_bank <= new_bank;
      store_base <= setup_base;
      store_first <= new_first;
      store_last <= new_last;
    end

    assign slot_block[slot] = store_block;
    assign slot_used[slot] = store_used;
    assign slot_bank[slot] = store_bank;
    assign slot_base[slot] = store_base;
    assign slot_first[slot] = store_first;
    assign slot_last[slot] = store_last;
  end

  // Count leaves per parity
  always_ff @(posedge clk) begin
    if (reset) begin
      left_count <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        left_count[p] <= {1'b0, free_valid[0] && (slot_block[free_slot[0]].parity == 1'(p))}
                         + {1'b0, free_valid[1] && (slot_block[free_slot[1]].parity == 1'(p))};
      end
    end
  end

  // Read a stored block through a decoded select, as for the partition
  function automatic block_t slot_entry(input block_t [SLOTS-1:0] blocks, input logic [2:0] index);
    block_t result;

    result = '0;
    for (int s = 0; s < SLOTS; s++) begin
      result = result | (blocks[s] & {$bits(block_t){index == 3'(s)}});
    end
    return result;
  endfunction

  // Queue completed blocks per code in completion order
  logic complete_code;

  assign complete_code = slot_block[complete_slot].layout.code;

  for (genvar f = 0; f < 2; f++) begin : g_queue
    logic [7:0][2:0] queue_slot;
    logic [2:0]      queue_head;
    logic [2:0]      queue_tail;
    logic [3:0]      queue_count;
    logic            push;
    logic            pop;

    assign push = complete_valid && (complete_code == f);
    assign pop = block_valid[f] && block_ready[f];

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_head <= '0;
        queue_tail <= '0;
        queue_count <= '0;
      end else begin
        if (push) begin
          queue_tail <= queue_tail + 3'd1;
        end
        if (pop) begin
          queue_head <= queue_head + 3'd1;
        end
        queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        queue_slot[queue_tail] <= complete_slot;
      end
    end

    assign block_valid[f] = (queue_count != 4'd0) && !reset;
    assign block_slot[f] = queue_slot[queue_head];
    assign block[f] = slot_entry(slot_block, queue_slot[queue_head]);
  end

endmodule
