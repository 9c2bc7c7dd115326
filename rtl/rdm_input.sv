// Input stage

module rdm_input
  import rdm_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // Demapper port
  input  logic         dmp_valid,
  output logic         dmp_ready,
  input  logic [63:0]  dmp_llr,
  input  logic [7:0]   dmp_tag,
  input  logic         dmp_first,
  input  logic         dmp_last,

  // Core state
  input  logic         init_done,
  input  logic [1:0]   parity_open,

  // Descriptor read
  output logic         desc_read_valid,
  input  logic         desc_read_ready,
  output logic         desc_read_parity,
  output logic [6:0]   desc_read_index,
  input  logic         desc_data_valid,
  input  logic [63:0]  desc_data,

  // Layout lookup
  output logic         layout_parity,
  output logic [2:0]   layout_index,
  input  layout_t      layout,

  // Block acceptance
  output logic         accept_valid,
  input  logic         accept_ready,
  output block_t       accept_block,
  input  logic [2:0]   accept_slot,

  // Word requests
  output logic         request_valid,
  input  logic         request_ready,
  output request_t     request,

  // Framing error
  output logic         length_error
);

  typedef enum logic [2:0] {
    FRAME_HUNT,
    FRAME_OPEN,
    FRAME_READ,
    FRAME_WAIT,
    FRAME_LAYOUT,
    FRAME_ACCEPT,
    FRAME_BODY
  } frame_t;

  // Pending run of one row, on a logical bank and row
  typedef struct packed {
    logic [2:0]       bank;
    logic [7:0]       row;
    logic [15:0]      mask;
    logic [15:0][7:0] llr;
  } run_t;

  // Framing
  frame_t      frame;
  logic        discard_seen;
  logic        block_parity;
  logic [6:0]  block_index;
  descriptor_t block_descriptor;
  layout_t     block_layout;
  logic [2:0]  block_slot;
  logic        setup_pending;
  logic        error_pulse;

  // Transpose fill
  logic        fill_half;
  logic [3:0]  fill_beat;
  logic [3:0]  fill_beat_last;
  logic [14:0] beats_left;
  logic        fill_first;
  logic        qm_is1;
  logic        qm_is2;
  logic        qm_is4;
  logic        qm_is6;
  logic        qm_is8;
  logic [1:0]  half_full;
  logic        take;

  // Engine context, copied from the block at setup
  logic        engine_busy;
  logic        engine_code;
  logic        engine_bg;
  logic [3:0]  engine_qm;
  logic [8:0]  engine_zc;
  logic [12:0] engine_k;
  logic [14:0] engine_ncb;
  logic [14:0] engine_filler_start;
  logic [14:0] engine_filler_count;
  logic [2:0]  engine_banks;
  logic [8:0]  engine_rows;
  logic [1:0]  engine_rv;
  logic [16:0] engine_e;
  logic [7:0]  engine_start_row;
  logic [2:0]  engine_slot;
  logic        engine_parity;
  logic [2:0]  engine_layout;

  // Segment fetching
  logic        walk_started;
  logic        all_loaded;
  logic        read_half;
  logic [2:0]  fetch_row;
  logic [16:0] symbols_left;

  // Segment fetched ahead
  logic             fetched_valid;
  logic [2:0]       fetched_row;
  logic             fetched_last_group;
  logic [4:0]       fetched_length;
  logic [15:0][7:0] fetched_llr;

  // Segment being aligned
  logic             segment_valid;
  logic [2:0]       segment_row;
  logic             segment_last_group;
  logic [4:0]       remaining;
  logic [3:0]       consumed;
  logic [15:0][7:0] segment_llr;

  // Carry of the active row and of every row
  logic        carry_valid;
  run_t        carry;
  logic [7:0]  stored_valid;
  run_t        stored [8];
  logic        retire_pending;
  logic [2:0]  retire_row;
  run_t        retire;

  // Request queue
  request_t    queue [2];
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;

  // Hunt at half rate, taking a sampled beat the next cycle if it is not first
  // This keeps dmp_ready a flip-flop output, with no path from dmp_valid or dmp_first.
  // A first beat waits while the last accepted block awaits its setup, since
  // the frame's block registers are that block's only context until the copy.
  logic hunting;
  logic first_seen;

  assign hunting = (frame == FRAME_HUNT) && init_done;
  assign first_seen = hunting && dmp_valid && dmp_first && !discard_seen && !setup_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      discard_seen <= 1'b0;
    end else begin
      discard_seen <= hunting && dmp_valid && !dmp_first && !discard_seen;
    end
  end

  // Frame each block
  logic last_beat;

  assign last_beat = beats_left == 15'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame <= FRAME_HUNT;
    end else begin
      case (frame)
        FRAME_HUNT: begin
          if (first_seen) begin
            frame <= FRAME_OPEN;
          end
        end
        FRAME_OPEN: begin
          if (parity_open[block_parity]) begin
            frame <= FRAME_READ;
          end
        end
        FRAME_READ: begin
          if (desc_read_ready) begin
            frame <= FRAME_WAIT;
          end
        end
        FRAME_WAIT: begin
          if (desc_data_valid) begin
            frame <= FRAME_LAYOUT;
          end
        end
        FRAME_LAYOUT: frame <= FRAME_ACCEPT;
        FRAME_ACCEPT: begin
          if (accept_ready) begin
            frame <= FRAME_BODY;
          end
        end
        default: begin
          if (take && last_beat) begin
            frame <= FRAME_HUNT;
          end
        end
      endcase
    end
  end

  // Capture the block's tag, descriptor, layout and slot
  always_ff @(posedge clk) begin
    if (first_seen) begin
      block_parity <= dmp_tag[7];
      block_index <= dmp_tag[6:0];
    end
    if ((frame == FRAME_WAIT) && desc_data_valid) begin
      block_descriptor <= descriptor_from_entry(desc_data);
    end
    if (frame == FRAME_LAYOUT) begin
      block_layout <= layout;
    end
    if ((frame == FRAME_ACCEPT) && accept_ready) begin
      block_slot <= accept_slot;
    end
  end

  assign desc_read_valid = (frame == FRAME_READ) && !reset;
  assign desc_read_parity = block_parity;
  assign desc_read_index = block_index;
  assign layout_parity = block_parity;
  assign layout_index = block_descriptor.layout;
  assign accept_valid = (frame == FRAME_ACCEPT) && !reset;
  assign accept_block.parity = block_parity;
  assign accept_block.index = block_index;
  assign accept_block.descriptor = block_descriptor;
  assign accept_block.layout = block_layout;

  // Prepare the fill from the captured layout
  // Turbo has no bit interleaver, so its rows collapse to one.
  logic [3:0] fill_qm;

  assign fill_qm = block_layout.code ? 4'd1 : block_layout.qm;

  always_ff @(posedge clk) begin
    if ((frame == FRAME_ACCEPT) && accept_ready) begin
      qm_is1 <= fill_qm == 4'd1;
      qm_is2 <= fill_qm == 4'd2;
      qm_is4 <= fill_qm == 4'd4;
      qm_is6 <= fill_qm == 4'd6;
      qm_is8 <= fill_qm == 4'd8;
      fill_beat_last <= {fill_qm[2:0], 1'b0} - 4'd1;
    end
  end

  // Take beats while the fill half is free
  assign dmp_ready = ((hunting && discard_seen) || ((frame == FRAME_BODY) && !half_full[fill_half]))
                  && !reset;
  assign take = (frame == FRAME_BODY) && dmp_valid && !half_full[fill_half] && !reset;

  // Count beats and groups
  logic group_end;

  assign group_end = (fill_beat == fill_beat_last) || last_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_half <= 1'b0;
      fill_beat <= '0;
      beats_left <= '0;
      fill_first <= 1'b0;
    end else if ((frame == FRAME_ACCEPT) && accept_ready) begin
      fill_beat <= '0;
      // Round E up to whole beats without a carry out of its 17 bits
      beats_left <= {1'b0, block_descriptor.e[16:3]} + 15'(block_descriptor.e[2:0] != 3'd0);
      fill_first <= 1'b1;
    end else if (take) begin
      beats_left <= beats_left - 15'd1;
      fill_first <= 1'b0;
      if (group_end) begin
        fill_half <= !fill_half;
        fill_beat <= '0;
      end else begin
        fill_beat <= fill_beat + 4'd1;
      end
    end
  end

  // Check dmp_first and dmp_last against E
  always_ff @(posedge clk) begin
    if (reset) begin
      error_pulse <= 1'b0;
    end else begin
      error_pulse <= take && ((dmp_first && !fill_first) || (dmp_last != last_beat));
    end
  end

  assign length_error = error_pulse;

  // Mark halves full when filled and free when their last row is fetched
  logic load;
  logic fetch;
  logic fetch_last_row;

  assign fetch_last_row = fetch_row == engine_qm[2:0] - 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_full <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (take && group_end && (fill_half == 1'(half))) begin
          half_full[half] <= 1'b1;
        end else if (fetch && fetch_last_row && (read_half == 1'(half))) begin
          half_full[half] <= 1'b0;
        end
      end
    end
  end

  // Route each beat lane to its row and symbol
  // LLR n of a group is row n mod Qm of symbol n div Qm, and every group starts
  // on a beat boundary, so the lane of each cell is fixed for a given Qm.
  logic [7:0][15:0][7:0] write_llr;
  logic [3:0][15:0]      beat_hit;

  for (genvar row = 0; row < 8; row++) begin : route_row
    for (genvar symbol = 0; symbol < 16; symbol++) begin : route_symbol
      localparam int LANE1 = symbol % 8;
      localparam int LANE2 = (2 * symbol + row) % 8;
      localparam int LANE4 = (4 * symbol + row) % 8;
      localparam int LANE6 = (6 * symbol + row) % 8;

      always_comb begin
        if (qm_is8 || (row >= 6)) begin
          write_llr[row][symbol] = dmp_llr[8*row +: 8];
        end else if (qm_is6 || (row >= 4)) begin
          write_llr[row][symbol] = dmp_llr[8*LANE6 +: 8];
        end else if (qm_is4 || (row >= 2)) begin
          write_llr[row][symbol] = dmp_llr[8*LANE4 +: 8];
        end else if (qm_is2 || (row >= 1)) begin
          write_llr[row][symbol] = dmp_llr[8*LANE2 +: 8];
        end else begin
          write_llr[row][symbol] = dmp_llr[8*LANE1 +: 8];
        end
      end
    end
  end

  // Decode which beat of a group writes each pair of rows
  for (genvar pair = 0; pair < 4; pair++) begin : beat_pair
    for (genvar symbol = 0; symbol < 16; symbol++) begin : beat_symbol
      localparam logic [3:0] BEAT1 = 4'(symbol / 8);
      localparam logic [3:0] BEAT2 = 4'((2 * symbol) / 8);
      localparam logic [3:0] BEAT4 = 4'((4 * symbol + 2 * pair) / 8);
      localparam logic [3:0] BEAT6 = 4'((6 * symbol + 2 * pair) / 8);
      localparam logic [3:0] BEAT8 = 4'(symbol);
      localparam logic USE1 = pair == 0;
      localparam logic USE4 = pair < 2;
      localparam logic USE6 = pair < 3;

      assign beat_hit[pair][symbol] = (qm_is8 && (fill_beat == BEAT8))
                                   || (USE6 && qm_is6 && (fill_beat == BEAT6))
                                   || (USE4 && qm_is4 && (fill_beat == BEAT4))
                                   || (USE1 && qm_is2 && (fill_beat == BEAT2))
                                   || (USE1 && qm_is1 && (fill_beat == BEAT1));
    end
  end

  // Hold two groups of Qm rows by 16 symbols, one clock gate per pair of cells
  logic [1:0][7:0][15:0][7:0] cells;

  for (genvar half = 0; half < 2; half++) begin : transpose_half
    for (genvar pair = 0; pair < 4; pair++) begin : transpose_pair
      for (genvar symbol = 0; symbol < 16; symbol++) begin : transpose_cell
        logic       cell_clock;
        logic [7:0] even_llr;
        logic [7:0] odd_llr;

        rdm_clock_gate cell_gate (
          .clk        (clk),
          .enable     (take && (fill_half == 1'(half)) && beat_hit[pair][symbol]),
          .test_enable(test_enable),
          .gated_clk  (cell_clock)
        );

        always_ff @(posedge cell_clock) begin
          even_llr <= write_llr[2*pair][symbol];
          odd_llr <= write_llr[2*pair+1][symbol];
        end

        assign cells[half][2*pair][symbol] = even_llr;
        assign cells[half][2*pair+1][symbol] = odd_llr;
      end
    end
  end

  // Start the walk of an accepted block once the previous block is emitted
  logic setup_start;
  logic block_end;

  assign setup_start = setup_pending && !engine_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_pending <= 1'b0;
    end else if ((frame == FRAME_ACCEPT) && accept_ready) begin
      setup_pending <= 1'b1;
    end else if (setup_start) begin
      setup_pending <= 1'b0;
    end
  end

  // Copy the context through a clock gate, since it is written only at setup
  logic setup_clock;

  rdm_clock_gate setup_gate (
    .clk        (clk),
    .enable     (setup_start),
    .test_enable(test_enable),
    .gated_clk  (setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    engine_code <= block_layout.code;
    engine_bg <= block_layout.bg;
    engine_qm <= block_layout.code ? 4'd1 : block_layout.qm;
    engine_zc <= block_layout.zc;
    engine_k <= block_layout.k;
    engine_ncb <= block_layout.ncb;
    engine_filler_start <= block_layout.filler_start;
    engine_filler_count <= block_layout.filler_count;
    engine_banks <= block_layout.banks;
    engine_rows <= block_layout.rows;
    engine_rv <= block_descriptor.rv;
    engine_e <= block_descriptor.e;
    engine_start_row <= block_descriptor.start_row;
    engine_slot <= block_slot;
    engine_parity <= block_parity;
    engine_layout <= block_descriptor.layout;
  end

  // Walk the LDPC or the turbo buffer
  logic        ldpc_setup_start;
  logic        turbo_setup_start;
  logic        ldpc_done;
  logic        turbo_done;
  logic [16:0] ldpc_row_length;
  logic        ldpc_step;
  logic        turbo_step;
  logic        turbo_ready;
  logic [3:0]  ldpc_lane;
  logic [3:0]  turbo_lane;
  logic [2:0]  ldpc_bank;
  logic [2:0]  turbo_bank;
  logic [7:0]  ldpc_row;
  logic [7:0]  turbo_row;
  logic [2:0]  ldpc_next_bank;
  logic [2:0]  turbo_next_bank;
  logic [7:0]  ldpc_next_row;
  logic [7:0]  turbo_next_row;
  logic [4:0]  ldpc_span;
  logic [4:0]  turbo_span;
  logic        walk_step;
  logic        setup_launch;

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_launch <= 1'b0;
    end else begin
      setup_launch <= setup_start;
    end
  end

  assign ldpc_setup_start = setup_launch && !engine_code;
  assign turbo_setup_start = setup_launch && engine_code;
  assign ldpc_step = walk_step && !engine_code;
  assign turbo_step = walk_step && engine_code;

  rdm_addr_ldpc ldpc_walk (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .bg            (engine_bg),
    .qm            (engine_qm),
    .zc            (engine_zc),
    .ncb           (engine_ncb),
    .filler_start  (engine_filler_start),
    .filler_count  (engine_filler_count),
    .banks         (engine_banks),
    .rows          (engine_rows),
    .rv            (engine_rv),
    .e             (engine_e),
    .start_row     (engine_start_row),
    .setup_start   (ldpc_setup_start),
    .setup_done    (ldpc_done),
    .row_length    (ldpc_row_length),
    .step          (ldpc_step),
    .step_remaining(remaining),
    .row_load      (load && !engine_code),
    .row_load_index(fetched_row),
    .walk_lane     (ldpc_lane),
    .walk_bank     (ldpc_bank),
    .walk_row      (ldpc_row),
    .walk_next_bank(ldpc_next_bank),
    .walk_next_row (ldpc_next_row),
    .walk_span     (ldpc_span)
  );

  rdm_addr_turbo turbo_walk (
    .clk           (clk),
    .reset         (reset),
    .k             (engine_k),
    .filler_count  (engine_filler_count),
    .banks         (engine_banks),
    .rows          (engine_rows),
    .rv            (engine_rv),
    .start_row     (engine_start_row),
    .setup_start   (turbo_setup_start),
    .setup_done    (turbo_done),
    .step          (turbo_step),
    .step_remaining(remaining),
    .walk_ready    (turbo_ready),
    .walk_lane     (turbo_lane),
    .walk_bank     (turbo_bank),
    .walk_row      (turbo_row),
    .walk_next_bank(turbo_next_bank),
    .walk_next_row (turbo_next_row),
    .walk_span     (turbo_span)
  );

  // Select the walk of the block's code
  logic       walk_done;
  logic       walk_ready;
  logic [3:0] walk_lane;
  logic [2:0] walk_bank;
  logic [7:0] walk_row;
  logic [2:0] walk_next_bank;
  logic [7:0] walk_next_row;
  logic [4:0] walk_span;

  assign walk_done = engine_code ? turbo_done : ldpc_done;
  assign walk_ready = engine_code ? turbo_ready : ldpc_done;
  assign walk_lane = engine_code ? turbo_lane : ldpc_lane;
  assign walk_bank = engine_code ? turbo_bank : ldpc_bank;
  assign walk_row = engine_code ? turbo_row : ldpc_row;
  assign walk_next_bank = engine_code ? turbo_next_bank : ldpc_next_bank;
  assign walk_next_row = engine_code ? turbo_next_row : ldpc_next_row;
  assign walk_span = engine_code ? turbo_span : ldpc_span;

  // Decide this cycle's action on the segment
  logic        final_flush;
  logic        conflict;
  logic        flush;
  logic        fire;
  logic        piece;
  logic        segment_done;
  logic [3:0]  piece_length;
  logic        crosses;
  logic        fills;
  logic        emit_now;
  logic        segment_end;

  assign final_flush = remaining == 5'd0;
  assign conflict = carry_valid && ({carry.bank, carry.row} != {walk_bank, walk_row});
  assign flush = final_flush || conflict;
  assign fire = segment_valid && (queue_count != 2'd2) && (final_flush || walk_ready);
  assign piece = fire && !flush;
  assign walk_step = piece;
  assign segment_done = remaining <= walk_span;
  assign piece_length = segment_done ? remaining[3:0] : walk_span[3:0];

  // Compute both end lanes ahead of the compare
  logic [4:0] end_remaining;
  logic [4:0] end_span;

  assign end_remaining = {1'b0, walk_lane} + remaining;
  assign end_span = {1'b0, walk_lane} + walk_span;
  assign crosses = segment_done ? (end_remaining > 5'd16) : (end_span > 5'd16);
  assign fills = segment_done ? end_remaining[4] : end_span[4];
  assign emit_now = fills || (segment_done && segment_last_group);
  assign segment_end = fire && (final_flush || (!flush && segment_done && !(crosses && segment_last_group)));
  assign block_end = segment_end && segment_last_group && (segment_row == engine_qm[2:0] - 3'd1);

  // Rotate the segment so that its next LLR lands on the walk's lane
  logic [3:0]       shift;
  logic [15:0][7:0] rotated;

  assign shift = walk_lane - consumed;

  always_comb begin
    logic [15:0][7:0] stage;
    logic [31:0][7:0] doubled;
    stage = segment_llr;
    for (int level = 0; level < 4; level++) begin
      doubled = {stage, stage};
      if (shift[level]) begin
        stage = doubled[16 - (1 << level) +: 16];
      end
    end
    rotated = stage;
  end

  // Cut the piece into the lanes of this word and of the next
  logic [15:0] mask_this;
  logic [15:0] mask_next;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      mask_this[lane] = (5'(lane) >= {1'b0, walk_lane})
                     && (segment_done ? (5'(lane) < end_remaining) : (5'(lane) < end_span));
      mask_next[lane] = segment_done ? (5'(lane + 16) < end_remaining) : (5'(lane + 16) < end_span);
    end
  end

  // Form the emitted request
  // The request and the carry are built as carry AND keep OR rotated AND take,
  // lane by lane, so that the late control reaches each bit through one gate.
  logic        push;
  logic [15:0] request_take;
  request_t    outgoing;

  assign push = fire && (flush || crosses || emit_now);
  assign request_take = flush ? 16'd0 : mask_this;

  always_comb begin
    outgoing.slot = engine_slot;
    outgoing.parity = engine_parity;
    outgoing.layout = engine_layout;
    outgoing.last = block_end;
    outgoing.bank = flush ? carry.bank : walk_bank;
    outgoing.row = flush ? carry.row : walk_row;
    outgoing.mask = carry.mask | request_take;
    for (int lane = 0; lane < 16; lane++) begin
      outgoing.llr[8*lane +: 8] = carry.llr[lane] | (request_take[lane] ? rotated[lane] : 8'd0);
    end
  end

  // Form the carry left after this cycle
  logic        carry_next_valid;
  logic        carry_keep;
  logic [15:0] carry_take;
  run_t        carry_next;

  always_comb begin
    carry_next_valid = carry_valid;
    carry_keep = 1'b1;
    carry_take = '0;
    carry_next.bank = carry.bank;
    carry_next.row = carry.row;
    if (fire) begin
      if (flush || (!crosses && emit_now)) begin
        carry_next_valid = 1'b0;
        carry_keep = 1'b0;
      end else if (crosses) begin
        carry_next_valid = 1'b1;
        carry_keep = 1'b0;
        carry_take = mask_next;
        carry_next.bank = walk_next_bank;
        carry_next.row = walk_next_row;
      end else begin
        carry_next_valid = 1'b1;
        carry_take = mask_this;
        carry_next.bank = walk_bank;
        carry_next.row = walk_row;
      end
    end
    carry_next.mask = (carry_keep ? carry.mask : 16'd0) | carry_take;
    for (int lane = 0; lane < 16; lane++) begin
      carry_next.llr[lane] = (carry_keep ? carry.llr[lane] : 8'd0) | (carry_take[lane] ? rotated[lane] : 8'd0);
    end
  end

  // Fetch each segment ahead and load it when the current one ends
  logic [16:0] symbols_after;

  assign load = fetched_valid && (!segment_valid || segment_end);
  assign fetch = walk_started && !all_loaded && half_full[read_half] && (!fetched_valid || load);
  assign symbols_after = symbols_left - 17'd16;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_busy <= 1'b0;
      walk_started <= 1'b0;
      all_loaded <= 1'b0;
      read_half <= 1'b0;
      fetch_row <= '0;
      segment_valid <= 1'b0;
      fetched_valid <= 1'b0;
    end else begin
      if (setup_start) begin
        engine_busy <= 1'b1;
        walk_started <= 1'b0;
        all_loaded <= 1'b0;
        fetch_row <= '0;
      end else if (block_end) begin
        engine_busy <= 1'b0;
        walk_started <= 1'b0;
      end else if (engine_busy && !setup_launch && !walk_started && walk_done) begin
        walk_started <= 1'b1;
        symbols_left <= engine_code ? engine_e : ldpc_row_length;
      end
      if (fetch) begin
        fetched_valid <= 1'b1;
      end else if (load) begin
        fetched_valid <= 1'b0;
      end
      if (load) begin
        segment_valid <= 1'b1;
      end else if (segment_end) begin
        segment_valid <= 1'b0;
      end
      if (fetch) begin
        if (fetch_last_row) begin
          fetch_row <= '0;
          read_half <= !read_half;
          symbols_left <= symbols_after;
          all_loaded <= symbols_left <= 17'd16;
        end else begin
          fetch_row <= fetch_row + 3'd1;
        end
      end
    end
  end

  // Read the fetched row from the cells
  // The read is an AND-OR tree on one-hot selects, about half the cells of a
  // tree of two-way multiplexers.
  logic [15:0][7:0] cell_row;

  always_comb begin
    cell_row = '0;
    for (int half = 0; half < 2; half++) begin
      for (int row = 0; row < 8; row++) begin
        cell_row = cell_row | (cells[half][row] & {128{(read_half == 1'(half)) && (fetch_row == 3'(row))}});
      end
    end
  end

  // Clock the fetched segment through a gate on fetch
  logic fetch_clock;

  rdm_clock_gate fetch_gate (
    .clk        (clk),
    .enable     (fetch),
    .test_enable(test_enable),
    .gated_clk  (fetch_clock)
  );

  always_ff @(posedge fetch_clock) begin
    fetched_llr <= cell_row;
    fetched_row <= fetch_row;
    fetched_last_group <= symbols_left <= 17'd16;
    fetched_length <= (symbols_left >= 17'd16) ? 5'd16 : symbols_left[4:0];
  end

  // Clock the loaded segment and the retired carry through a gate on load
  logic load_clock;

  rdm_clock_gate load_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(test_enable),
    .gated_clk  (load_clock)
  );

  always_ff @(posedge load_clock) begin
    segment_llr <= fetched_llr;
    segment_row <= fetched_row;
    segment_last_group <= fetched_last_group;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remaining <= fetched_length;
      consumed <= '0;
    end else if (piece) begin
      remaining <= segment_done ? 5'd0 : remaining - walk_span;
      consumed <= consumed + piece_length;
    end
  end

  // Swap the carry of the finished row for the carry of the loaded row
  always_ff @(posedge clk) begin
    if (reset) begin
      carry_valid <= 1'b0;
      stored_valid <= '0;
    end else if (setup_start) begin
      carry_valid <= 1'b0;
      stored_valid <= '0;
    end else if (load) begin
      stored_valid[segment_row] <= carry_next_valid;
      carry_valid <= (fetched_row == segment_row) ? carry_next_valid : stored_valid[fetched_row];
    end else begin
      carry_valid <= carry_next_valid;
    end
  end

  // Read the stored carry of the loaded row, empty if the row has none
  // The read is an AND-OR tree on one-hot selects like the cell read.
  logic retire_hit;
  run_t stored_carry;

  assign retire_hit = retire_pending && (retire_row == fetched_row);

  always_comb begin
    stored_carry = retire & {$bits(run_t){retire_hit && stored_valid[retire_row]}};
    for (int index = 0; index < 8; index++) begin
      stored_carry = stored_carry
                   | (stored[index] & {$bits(run_t){(fetched_row == 3'(index)) && stored_valid[index] && !retire_hit}});
    end
  end

  always_ff @(posedge clk) begin
    if (setup_start) begin
      carry <= '0;
    end else if (load && (fetched_row != segment_row)) begin
      carry <= stored_carry;
    end else begin
      carry <= carry_next;
    end
  end

  // Retire the finished row's carry through one register
  // The store is written a cycle after the row switch to keep the late carry
  // logic off its 1,240 flip-flops, and a load of the same row reads the register.
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_pending <= 1'b0;
    end else begin
      retire_pending <= load;
    end
  end

  always_ff @(posedge load_clock) begin
    retire <= carry_next;
    retire_row <= segment_row;
  end

  for (genvar index = 0; index < 8; index++) begin : carry_store
    logic carry_clock;
    run_t carry_entry;

    rdm_clock_gate carry_gate (
      .clk        (clk),
      .enable     (retire_pending && (retire_row == 3'(index))),
      .test_enable(test_enable),
      .gated_clk  (carry_clock)
    );

    always_ff @(posedge carry_clock) begin
      carry_entry <= retire;
    end

    assign stored[index] = carry_entry;
  end

  // Queue requests in emission order
  logic write_pointer;
  logic read_pointer;

  assign queue_write = push;
  assign queue_read = request_valid && request_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= !write_pointer;
      end
      if (queue_read) begin
        read_pointer <= !read_pointer;
      end
      queue_count <= queue_count + {1'b0, queue_write} - {1'b0, queue_read};
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : queue_entry
    logic     entry_clock;
    request_t entry_request;

    rdm_clock_gate entry_gate (
      .clk        (clk),
      .enable     (queue_write && (write_pointer == 1'(entry))),
      .test_enable(test_enable),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_request <= outgoing;
    end

    assign queue[entry] = entry_request;
  end

  assign request_valid = (queue_count != 2'd0) && !reset;
  assign request = queue[read_pointer];

endmodule
