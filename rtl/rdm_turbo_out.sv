// Turbo formatter

module rdm_turbo_out
  import rdm_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  // Completed blocks
  input  logic         block_valid,
  output logic         block_ready,
  input  block_t       block,
  input  logic [2:0]   block_slot,

  // Read and clear
  output logic         read_valid,
  input  logic         read_ready,
  output read_t        read,
  input  logic         read_data_valid,
  input  logic [127:0] read_data,

  // HARQ turn
  output logic         start_request,
  output logic [2:0]   start_slot,
  input  logic         start_grant,

  // Prior beats
  input  logic         prior_valid,
  input  logic [127:0] prior_data,
  output logic         prior_take,
  output logic         prior_take_last,

  // Save beats
  output logic         save_valid,
  input  logic         save_ready,
  output logic [127:0] save_data,
  output logic         save_first,
  output logic         save_last,

  // Decoder port
  output logic         turbo_valid,
  input  logic         turbo_ready,
  output logic [95:0]  turbo_llr,
  output logic [7:0]   turbo_tag,
  output logic         turbo_last,

  // Block left
  output logic         leave_valid,
  output logic [2:0]   leave_slot
);

  // Words read ahead of the band array
  localparam int QUEUE_DEPTH = 5;

  // Storage word pointer, linear and as interleaved bank and row
  typedef struct packed {
    logic [11:0] word;
    logic [2:0]  bank;
    logic [8:0]  row;
  } pointer_t;

  typedef enum logic [2:0] {
    SETUP_IDLE,
    SETUP_SIZE,
    SETUP_DIVIDE,
    SETUP_DOUBLE,
    SETUP_RUN
  } setup_t;

  // Words of one column pair, low half (columns 0-15) then high half
  typedef enum logic [2:0] {
    FILL_LOW_SYSTEMATIC,
    FILL_LOW_EVEN,
    FILL_LOW_ODD,
    FILL_HIGH_SYSTEMATIC,
    FILL_HIGH_EVEN,
    FILL_HIGH_ODD
  } fill_t;

  typedef enum logic [1:0] {
    WORD_SYSTEMATIC,
    WORD_EVEN,
    WORD_ODD
  } word_kind_t;

  // Identity of a word read ahead
  typedef struct packed {
    logic       high;
    word_kind_t kind;
    logic       pair_end;
  } word_tag_t;

  // Saturate a 9-bit sum to one LLR
  function automatic logic [7:0] saturate(input logic [8:0] sum);
    logic [7:0] result;
    if (sum[8] == sum[7]) begin
      result = sum[7:0];
    end else if (sum[8]) begin
      result = 8'h80;
    end else begin
      result = 8'h7f;
    end
    return result;
  endfunction

  // Reverse three bits, the column permutation within a group of eight
  function automatic logic [2:0] reverse3(input logic [2:0] value);
    return {value[0], value[1], value[2]};
  endfunction

  // Add two pointers whose banks are below the bank count
  function automatic pointer_t combine(input pointer_t first, input pointer_t second,
                                       input logic [2:0] banks);
    pointer_t   result;
    logic [3:0] bank_sum;
    logic       wrap;
    bank_sum = {1'b0, first.bank} + {1'b0, second.bank};
    wrap = bank_sum >= {1'b0, banks};
    result.bank = wrap ? bank_sum[2:0] - banks : bank_sum[2:0];
    result.row = first.row + second.row + {8'd0, wrap};
    result.word = first.word + second.word;
    return result;
  endfunction

  // Block context
  setup_t       setup_state;
  logic [2:0]   slot;
  logic [7:0]   tag;
  logic         with_prior;
  logic         with_save;
  logic [12:0]  block_size;
  logic [14:0]  filler_count;
  logic [2:0]   bank_count;
  logic [8:0]   row_count;
  logic [7:0]   start_row;

  // Derived sizes
  logic [7:0]   row_total;
  logic [2:0]   first_group;
  logic [3:0]   band_count;
  logic [4:0]   parity_words;
  logic [4:0]   systematic_size;
  logic [11:0]  tail_start;
  logic [7:0]   tail_offset;
  logic [4:0]   systematic_remainder;
  logic [4:0]   systematic_quotient;
  logic [4:0]   parity_remainder;
  logic [4:0]   parity_quotient;
  logic [2:0]   double_count;

  // Fill walk
  logic         fill_active;
  fill_t        fill_phase;
  logic [3:0]   fill_pair;
  logic [3:0]   fill_band;
  logic         fill_odd;
  pointer_t     cursor;
  pointer_t     low_systematic;
  pointer_t     high_systematic;
  pointer_t     low_parity;
  pointer_t     high_parity;
  pointer_t     low_systematic_base;
  pointer_t     high_systematic_base;
  pointer_t     low_parity_base;
  pointer_t     high_parity_base;
  logic         read_pending;
  read_t        read_request;

  // Word queue
  logic [2:0]   reserved;
  logic [2:0]   held;
  logic [QUEUE_DEPTH-1:0] launch_select;
  logic [QUEUE_DEPTH-1:0] arrive_select;
  logic [QUEUE_DEPTH-1:0] head_select;
  word_tag_t [QUEUE_DEPTH-1:0] queue_tag;
  logic [QUEUE_DEPTH-1:0][127:0] queue_word;
  word_tag_t    head_tag;
  logic [127:0] head_word;
  logic         head_valid;

  // Array write position
  logic         write_open;
  logic [3:0]   write_band;
  logic [3:0]   write_pair;
  logic         pair_done;
  logic         filling;

  // Held prior beat
  logic         prior_full;
  logic [95:0]  prior_hold;
  logic [10:0]  prior_left;
  logic         prior_more;
  logic         prior_final;

  // Drain walk
  logic         draining;
  logic [7:0]   drain_row;
  logic [2:0]   drain_group;
  logic         drain_first;
  logic [14:0]  filler_left;
  logic [7:0]   previous_parity2;

  // Array edges, by half, stream and position along the edge
  logic [1:0][2:0][15:0][7:0] edge_row;
  logic [1:0][2:0][15:0][7:0] edge_column;

  // Add stage
  logic         add_valid;
  logic [95:0]  add_llr;
  logic [95:0]  add_prior;
  logic [7:0]   add_tag;
  logic [2:0]   add_slot;
  logic         add_save;
  logic         add_first;
  logic         add_last;

  // Output register and skid
  logic         out_decoder_pending;
  logic         out_save_pending;
  logic [95:0]  out_llr;
  logic [7:0]   out_tag;
  logic [2:0]   out_slot;
  logic         out_first;
  logic         out_last;
  logic         skid_valid;
  logic [95:0]  skid_llr;
  logic [7:0]   skid_tag;
  logic [2:0]   skid_slot;
  logic         skid_save;
  logic         skid_first;
  logic         skid_last;
  logic         leave_pulse;
  logic [2:0]   leave_slot_q;

  // Take a granted block
  assign start_request = block_valid && (setup_state == SETUP_IDLE) && !reset;
  assign start_slot = block_slot;
  assign block_ready = start_request && start_grant;

  // Size the interleaver
  logic [7:0]  rows_needed;
  logic [11:0] bank_product;

  assign rows_needed = 8'((block_size + 13'd35) >> 5);
  assign bank_product = (bank_count[0] ? {3'd0, row_count} : 12'd0)
                      + (bank_count[1] ? {2'd0, row_count, 1'b0} : 12'd0)
                      + (bank_count[2] ? {1'd0, row_count, 2'b0} : 12'd0);

  // Step pointers of one column and of one and two words
  pointer_t systematic_step;
  pointer_t parity_step;
  pointer_t one_step;
  pointer_t two_step;

  assign systematic_step = '{word: {7'd0, systematic_size}, bank: systematic_remainder[2:0],
                             row: {4'd0, systematic_quotient}};
  assign parity_step = '{word: {7'd0, parity_words}, bank: parity_remainder[2:0],
                         row: {4'd0, parity_quotient}};
  assign one_step = '{word: 12'd1, bank: (bank_count == 3'd1) ? 3'd0 : 3'd1,
                      row: (bank_count == 3'd1) ? 9'd1 : 9'd0};
  assign two_step = '{word: 12'd2, bank: (bank_count <= 3'd2) ? 3'd0 : 3'd2,
                      row: (bank_count == 3'd1) ? 9'd2 : ((bank_count == 3'd2) ? 9'd1 : 9'd0)};

  // Run the block setup
  logic division_done;
  logic setup_done;
  logic issue;
  logic beat_last;

  assign division_done = (systematic_remainder < {2'd0, bank_count}) && (parity_remainder < {2'd0, bank_count});
  assign setup_done = (setup_state == SETUP_DOUBLE) && (double_count == 3'd5);

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_state <= SETUP_IDLE;
    end else begin
      case (setup_state)
        SETUP_IDLE: begin
          if (block_ready) begin
            setup_state <= SETUP_SIZE;
          end
        end
        SETUP_SIZE: begin
          setup_state <= SETUP_DIVIDE;
        end
        SETUP_DIVIDE: begin
          if (division_done) begin
            setup_state <= SETUP_DOUBLE;
          end
        end
        SETUP_DOUBLE: begin
          if (setup_done) begin
            setup_state <= SETUP_RUN;
          end
        end
        default: begin
          if (issue && beat_last) begin
            setup_state <= SETUP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (block_ready) begin
      slot <= block_slot;
      tag <= {block.parity, block.index};
      with_prior <= block.descriptor.prior;
      with_save <= block.descriptor.save;
      block_size <= block.layout.k;
      filler_count <= block.layout.filler_count;
      bank_count <= block.layout.banks;
      row_count <= block.layout.rows;
      start_row <= block.descriptor.start_row;
    end
  end

  // Derive R, ND, Rw and Pw with shifts only
  always_ff @(posedge clk) begin
    if (setup_state == SETUP_SIZE) begin
      row_total <= rows_needed;
      first_group <= 3'd7 - block_size[4:2];
      band_count <= 4'((rows_needed + 8'd15) >> 4);
      parity_words <= 5'((rows_needed + 8'd7) >> 3);
      systematic_size <= 5'((rows_needed + 8'd15) >> 4);
      tail_start <= bank_product;
      systematic_remainder <= 5'((rows_needed + 8'd15) >> 4);
      parity_remainder <= 5'((rows_needed + 8'd7) >> 3);
      systematic_quotient <= '0;
      parity_quotient <= '0;
    end else if (setup_state == SETUP_DIVIDE) begin
      tail_offset <= start_row - tail_start[7:0];
      if (systematic_remainder >= {2'd0, bank_count}) begin
        systematic_remainder <= systematic_remainder - {2'd0, bank_count};
        systematic_quotient <= systematic_quotient + 5'd1;
      end
      if (parity_remainder >= {2'd0, bank_count}) begin
        parity_remainder <= parity_remainder - {2'd0, bank_count};
        parity_quotient <= parity_quotient + 5'd1;
      end
    end
  end

  // Count the doubling steps
  always_ff @(posedge clk) begin
    if (setup_state == SETUP_DOUBLE) begin
      double_count <= double_count + 3'd1;
    end else begin
      double_count <= '0;
    end
  end

  // Walk the band by column pairs: systematic, even and odd parity words
  // of column c, then of column c + 16. Pair c enters the free array edge
  // as the c-th of the band's 16 pairs, so that column c ends at edge
  // position c of each half.
  logic     launch;
  logic     pair_end;
  logic     band_end;
  logic     block_end;
  logic     systematic_phase;
  pointer_t stepped;
  pointer_t odd_pointer;
  pointer_t next_low_systematic_base;
  pointer_t next_high_systematic_base;
  pointer_t next_low_parity_base;
  pointer_t next_high_parity_base;
  pointer_t high_systematic_operand;
  pointer_t high_parity_operand;

  assign launch = fill_active && (reserved != 3'(QUEUE_DEPTH)) && (!read_pending || read_ready) && !reset;
  assign pair_end = (fill_phase == FILL_HIGH_ODD) || ((fill_phase == FILL_HIGH_EVEN) && !fill_odd);
  assign band_end = pair_end && (fill_pair == 4'd15);
  assign block_end = band_end && (fill_band + 4'd1 == band_count);
  assign systematic_phase = (fill_phase == FILL_LOW_SYSTEMATIC) || (fill_phase == FILL_HIGH_SYSTEMATIC);
  assign stepped = combine(cursor, systematic_phase ? systematic_step : parity_step, bank_count);
  assign odd_pointer = combine(cursor, one_step, bank_count);

  // Step the band starts, or double the high-half starts during setup
  assign high_systematic_operand = (setup_state == SETUP_DOUBLE) ? high_systematic_base : one_step;
  assign high_parity_operand = (setup_state != SETUP_DOUBLE) ? two_step
                             : ((double_count == 3'd5) ? low_parity_base : high_parity_base);
  assign next_low_systematic_base = combine(low_systematic_base, one_step, bank_count);
  assign next_high_systematic_base = combine(high_systematic_base, high_systematic_operand, bank_count);
  assign next_low_parity_base = combine(low_parity_base, two_step, bank_count);
  assign next_high_parity_base = combine(high_parity_base, high_parity_operand, bank_count);

  // Find the half offsets 16 Rw and 16 Pw and the parity start 32 Rw
  always_ff @(posedge clk) begin
    if ((setup_state == SETUP_DIVIDE) && division_done) begin
      high_systematic_base <= systematic_step;
      high_parity_base <= parity_step;
    end else if (setup_state == SETUP_DOUBLE) begin
      if (double_count < 3'd4) begin
        high_systematic_base <= next_high_systematic_base;
        high_parity_base <= next_high_parity_base;
      end else if (double_count == 3'd4) begin
        low_parity_base <= next_high_systematic_base;
      end else begin
        high_parity_base <= next_high_parity_base;
        low_systematic_base <= '0;
      end
    end else if (launch && band_end) begin
      low_systematic_base <= next_low_systematic_base;
      high_systematic_base <= next_high_systematic_base;
      low_parity_base <= next_low_parity_base;
      high_parity_base <= next_high_parity_base;
    end
  end

  // Launch the reads and step the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_active <= 1'b0;
    end else if (setup_done) begin
      fill_active <= 1'b1;
      fill_phase <= FILL_LOW_SYSTEMATIC;
      fill_pair <= '0;
      fill_band <= '0;
      fill_odd <= parity_words > 5'd1;
      cursor <= '0;
      low_systematic <= '0;
      high_systematic <= high_systematic_base;
      low_parity <= low_parity_base;
      high_parity <= next_high_parity_base;
    end else if (launch) begin
      case (fill_phase)
        FILL_LOW_SYSTEMATIC: begin
          low_systematic <= stepped;
          cursor <= low_parity;
          fill_phase <= FILL_LOW_EVEN;
        end
        FILL_LOW_EVEN: begin
          low_parity <= stepped;
          cursor <= fill_odd ? odd_pointer : high_systematic;
          fill_phase <= fill_odd ? FILL_LOW_ODD : FILL_HIGH_SYSTEMATIC;
        end
        FILL_LOW_ODD: begin
          cursor <= high_systematic;
          fill_phase <= FILL_HIGH_SYSTEMATIC;
        end
        FILL_HIGH_SYSTEMATIC: begin
          high_systematic <= stepped;
          cursor <= high_parity;
          fill_phase <= FILL_HIGH_EVEN;
        end
        FILL_HIGH_EVEN: begin
          high_parity <= stepped;
          cursor <= fill_odd ? odd_pointer : low_systematic;
          fill_phase <= fill_odd ? FILL_HIGH_ODD : FILL_LOW_SYSTEMATIC;
        end
        default: begin
          cursor <= low_systematic;
          fill_phase <= FILL_LOW_SYSTEMATIC;
        end
      endcase
      if (pair_end) begin
        fill_pair <= fill_pair + 4'd1;
      end
      if (band_end) begin
        fill_band <= fill_band + 4'd1;
        fill_odd <= {fill_band + 4'd1, 1'b1} < parity_words;
        cursor <= next_low_systematic_base;
        low_systematic <= next_low_systematic_base;
        high_systematic <= next_high_systematic_base;
        low_parity <= next_low_parity_base;
        high_parity <= next_high_parity_base;
      end
      if (block_end) begin
        fill_active <= 1'b0;
      end
    end
  end

  // Map the cursor to a logical bank and row
  logic cursor_tail;

  assign cursor_tail = cursor.word >= tail_start;

  always_ff @(posedge clk) begin
    if (launch) begin
      read_request.slot <= slot;
      read_request.bank <= cursor_tail ? bank_count : cursor.bank;
      read_request.row <= cursor_tail ? cursor.word[7:0] + tail_offset : cursor.row[7:0] + start_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else if (launch) begin
      read_pending <= 1'b1;
    end else if (read_ready) begin
      read_pending <= 1'b0;
    end
  end

  assign read_valid = read_pending && !reset;
  assign read = read_request;

  // Queue the returned words in launch order. A launch reserves its
  // entry, so a word never arrives at a full queue. The three entry
  // pointers are one-hot rings.
  logic write_now;
  logic shift_now;
  logic beat_seven;

  function automatic logic [QUEUE_DEPTH-1:0] rotate(input logic [QUEUE_DEPTH-1:0] value);
    return {value[QUEUE_DEPTH-2:0], value[QUEUE_DEPTH-1]};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
      held <= '0;
      launch_select <= QUEUE_DEPTH'(1);
      arrive_select <= QUEUE_DEPTH'(1);
      head_select <= QUEUE_DEPTH'(1);
    end else begin
      reserved <= reserved + {2'd0, launch} - {2'd0, write_now};
      held <= held + {2'd0, read_data_valid} - {2'd0, write_now};
      if (launch) begin
        launch_select <= rotate(launch_select);
      end
      if (read_data_valid) begin
        arrive_select <= rotate(arrive_select);
      end
      if (write_now) begin
        head_select <= rotate(head_select);
      end
    end
  end

  // Check the pointers while the queue is in use
  always_ff @(posedge clk) begin
    if (!reset && (fill_active || (reserved != 3'd0))) begin
      assert ($onehot(launch_select));
      assert ($onehot(arrive_select));
      assert ($onehot(head_select));
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : queue_entry
    logic         entry_clock;
    logic [127:0] entry_word;

    always_ff @(posedge clk) begin
      if (launch && launch_select[entry]) begin
        queue_tag[entry].high <= fill_phase >= FILL_HIGH_SYSTEMATIC;
        queue_tag[entry].kind <= systematic_phase ? WORD_SYSTEMATIC
                               : (((fill_phase == FILL_LOW_EVEN) || (fill_phase == FILL_HIGH_EVEN)) ? WORD_EVEN : WORD_ODD);
        queue_tag[entry].pair_end <= pair_end;
      end
    end

    rdm_clock_gate entry_gate (
      .clk        (clk),
      .enable     (read_data_valid && arrive_select[entry]),
      .test_enable(test_enable),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word <= read_data;
    end

    assign queue_word[entry] = entry_word;
  end

  // Read the head entry as an AND-OR of the entries
  logic [$bits(word_tag_t)-1:0] head_tag_bits;

  always_comb begin
    head_tag_bits = '0;
    head_word = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      head_tag_bits = head_tag_bits | (queue_tag[entry] & {$bits(word_tag_t){head_select[entry]}});
      head_word = head_word | (queue_word[entry] & {128{head_select[entry]}});
    end
  end

  assign head_tag = word_tag_t'(head_tag_bits);
  assign head_valid = held != 3'd0;

  // Write the head word into the free array edge. The edge holds the
  // current column pair until the array shifts, and a word of the next
  // pair may load at the shift itself.
  assign write_now = head_valid && write_open && (!pair_done || shift_now);

  // Track the open column pair of the array. A block first fills 15
  // pairs without reading, and its first row then reads while pair 15
  // loads, like every first row of a band.
  logic       next_write_open;
  logic [3:0] next_write_band;
  logic [3:0] next_write_pair;
  logic       next_pair_done;
  logic       next_filling;

  always_comb begin
    next_write_open = write_open;
    next_write_band = write_band;
    next_write_pair = write_pair;
    next_pair_done = pair_done;
    next_filling = filling;
    if (setup_done) begin
      next_write_open = 1'b1;
      next_write_band = '0;
      next_write_pair = '0;
      next_pair_done = 1'b0;
      next_filling = 1'b1;
    end else if (shift_now && write_open) begin
      // Close the pair and open the next
      next_write_pair = write_pair + 4'd1;
      next_pair_done = 1'b0;
      if (write_pair == 4'd15) begin
        next_write_band = write_band + 4'd1;
        next_write_open = write_band + 4'd1 != band_count;
      end
      if (write_pair == 4'd14) begin
        next_filling = 1'b0;
      end
    end else if (write_now && head_tag.pair_end) begin
      next_pair_done = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_open <= 1'b0;
      pair_done <= 1'b0;
      filling <= 1'b0;
    end else begin
      write_open <= next_write_open;
      pair_done <= next_pair_done;
      filling <= next_filling;
    end
    write_band <= next_write_band;
    write_pair <= next_write_pair;
  end

  // Choose the shift direction and each edge's input. Band 0 loads row
  // by row and is read column by column, and the modes alternate by band.
  // The edge of the open pair takes the head word and, once the pair is
  // complete, follows the shift.
  logic shift_up;
  logic shift_left;
  logic row_follow;
  logic row_load;
  logic column_follow;
  logic column_load;
  logic next_shift_up;
  logic next_pair_closed;
  logic column_mode;
  logic load_rows;
  logic pair_closed;

  assign column_mode = !drain_row[4];
  assign load_rows = !(write_band[0] ^ (pair_done && (write_pair == 4'd15)));
  assign pair_closed = pair_done || !write_open;
  assign next_pair_closed = next_pair_done || !next_write_open;

  always_comb begin
    next_shift_up = shift_up;
    if (setup_done) begin
      next_shift_up = 1'b1;
    end else if (filling && shift_now && (write_pair == 4'd14)) begin
      next_shift_up = 1'b0;
    end else if (issue && beat_seven) begin
      next_shift_up = drain_row[4] ^ (drain_row[3:0] == 4'd15);
    end
  end

  // Hold each cell input select in two flip-flops. Two separate selects,
  // rather than one and its inverse, let each cell's input map to a
  // single AND-OR gate.
  always_ff @(posedge clk) begin
    if (reset) begin
      shift_up <= 1'b1;
      shift_left <= 1'b0;
      row_follow <= 1'b0;
      row_load <= 1'b1;
      column_follow <= 1'b1;
      column_load <= 1'b0;
    end else begin
      shift_up <= next_shift_up;
      shift_left <= !next_shift_up;
      row_follow <= !next_shift_up && next_pair_closed;
      row_load <= next_shift_up || !next_pair_closed;
      column_follow <= next_shift_up && next_pair_closed;
      column_load <= !next_shift_up || !next_pair_closed;
    end
  end

  // Hold the band in six shift arrays of 16 x 16 LLRs, one per half and
  // stream. Physical row 15 and column 15 are the free edges, row 0 and
  // column 0 the read edges.
  for (genvar half = 0; half < 2; half++) begin : band_half
    for (genvar stream = 0; stream < 3; stream++) begin : band_stream
      localparam word_kind_t LOW_KIND = (stream == 0) ? WORD_SYSTEMATIC : WORD_EVEN;
      localparam word_kind_t HIGH_KIND = (stream == 0) ? WORD_SYSTEMATIC : WORD_ODD;

      logic [15:0][7:0]       bus;
      logic                   low_load;
      logic                   high_load;
      logic                   inner_clock;
      logic                   bottom_low_clock;
      logic                   bottom_high_clock;
      logic                   right_low_clock;
      logic                   right_high_clock;
      logic                   corner_clock;
      logic [14:0][14:0][7:0] inner;
      logic [7:0][7:0]        bottom_low;
      logic [6:0][7:0]        bottom_high;
      logic [7:0][7:0]        right_low;
      logic [6:0][7:0]        right_high;
      logic [7:0]             corner;
      logic [15:0][15:0][7:0] grid;

      // Spread the head word over the edge, parity 1 in even lanes
      for (genvar lane = 0; lane < 16; lane++) begin : spread
        if (stream == 0) begin : systematic
          assign bus[lane] = head_word[8*lane +: 8];
        end else begin : parity
          assign bus[lane] = head_word[16*(lane % 8) + 8*(stream - 1) +: 8];
        end
      end

      assign low_load = write_now && (head_tag.high == 1'(half)) && (head_tag.kind == LOW_KIND);
      assign high_load = write_now && (head_tag.high == 1'(half)) && (head_tag.kind == HIGH_KIND);

      rdm_clock_gate inner_gate (
        .clk        (clk),
        .enable     (shift_now),
        .test_enable(test_enable),
        .gated_clk  (inner_clock)
      );

      rdm_clock_gate bottom_low_gate (
        .clk        (clk),
        .enable     (shift_now || (low_load && load_rows)),
        .test_enable(test_enable),
        .gated_clk  (bottom_low_clock)
      );

      rdm_clock_gate bottom_high_gate (
        .clk        (clk),
        .enable     (shift_now || (high_load && load_rows)),
        .test_enable(test_enable),
        .gated_clk  (bottom_high_clock)
      );

      rdm_clock_gate right_low_gate (
        .clk        (clk),
        .enable     (shift_now || (low_load && !load_rows)),
        .test_enable(test_enable),
        .gated_clk  (right_low_clock)
      );

      rdm_clock_gate right_high_gate (
        .clk        (clk),
        .enable     (shift_now || (high_load && !load_rows)),
        .test_enable(test_enable),
        .gated_clk  (right_high_clock)
      );

      rdm_clock_gate corner_gate (
        .clk        (clk),
        .enable     (shift_now || high_load),
        .test_enable(test_enable),
        .gated_clk  (corner_clock)
      );

      // Assemble the array view
      always_comb begin
        for (int row = 0; row < 15; row++) begin
          for (int column = 0; column < 15; column++) begin
            grid[row][column] = inner[row][column];
          end
        end
        for (int position = 0; position < 8; position++) begin
          grid[15][position] = bottom_low[position];
          grid[position][15] = right_low[position];
        end
        for (int position = 8; position < 15; position++) begin
          grid[15][position] = bottom_high[position - 8];
          grid[position][15] = right_high[position - 8];
        end
        grid[15][15] = corner;
      end

      // Shift the inner cells up or left
      always_ff @(posedge inner_clock) begin
        for (int row = 0; row < 15; row++) begin
          for (int column = 0; column < 15; column++) begin
            inner[row][column] <= ({8{shift_up}} & grid[row + 1][column])
                                | ({8{shift_left}} & grid[row][column + 1]);
          end
        end
      end

      // Shift or load row 15
      always_ff @(posedge bottom_low_clock) begin
        for (int column = 0; column < 8; column++) begin
          bottom_low[column] <= ({8{row_follow}} & grid[15][column + 1]) | ({8{row_load}} & bus[column]);
        end
      end

      always_ff @(posedge bottom_high_clock) begin
        for (int column = 8; column < 15; column++) begin
          bottom_high[column - 8] <= ({8{row_follow}} & grid[15][column + 1]) | ({8{row_load}} & bus[column]);
        end
      end

      // Shift or load column 15
      always_ff @(posedge right_low_clock) begin
        for (int row = 0; row < 8; row++) begin
          right_low[row] <= ({8{column_follow}} & grid[row + 1][15]) | ({8{column_load}} & bus[row]);
        end
      end

      always_ff @(posedge right_high_clock) begin
        for (int row = 8; row < 15; row++) begin
          right_high[row - 8] <= ({8{column_follow}} & grid[row + 1][15]) | ({8{column_load}} & bus[row]);
        end
      end

      // Load the corner, free after either shift
      always_ff @(posedge corner_clock) begin
        corner <= bus[15];
      end

      // Bring out row 0 and column 0
      for (genvar position = 0; position < 16; position++) begin : read_edge
        assign edge_row[half][stream][position] = grid[0][position];
        assign edge_column[half][stream][position] = grid[position][0];
      end
    end
  end

  // Issue a beat of four triplets. The last beat of a row reads edge
  // position 15 and shifts the array, so it waits for the open pair.
  logic stall;
  logic can_issue;

  assign beat_seven = drain_group == 3'd7;
  assign beat_last = (drain_row == row_total - 8'd1) && beat_seven;
  assign stall = skid_valid;
  assign can_issue = draining && !filling && !stall && (!beat_seven || pair_closed) && !reset;
  assign issue = can_issue && (!with_prior || prior_full);
  assign shift_now = (issue && beat_seven) || (filling && pair_done);

  // Hold one prior beat ahead of the beat that uses it
  // The beat waits for the held prior, not for prior_valid, so that the
  // late load port input never reaches the issue logic.
  logic prior_accept;

  assign prior_take = prior_more && (!prior_full || can_issue) && !reset;
  assign prior_take_last = prior_take && prior_final;
  assign prior_accept = prior_take && prior_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      prior_full <= 1'b0;
    end else if (prior_accept) begin
      prior_full <= 1'b1;
    end else if (issue) begin
      prior_full <= 1'b0;
    end
  end

  // Load the held beat through a clock gate on every take, with or
  // without prior_valid, so that the late load port stays off the enable.
  // A take while the hold is full comes with the issue that uses it, and a
  // beat loaded without prior_valid leaves the hold empty, so no such load
  // is ever read.
  logic prior_clock;

  rdm_clock_gate prior_gate (
    .clk        (clk),
    .enable     (prior_take),
    .test_enable(test_enable),
    .gated_clk  (prior_clock)
  );

  always_ff @(posedge prior_clock) begin
    prior_hold <= prior_data[95:0];
  end

  // Check that a take never overwrites a held beat before its issue
  always_ff @(posedge clk) begin
    if (!reset && prior_take && prior_full) begin
      assert (issue);
    end
  end

  // Count the block's D/4 beats, with flags in flip-flops for prior_take
  always_ff @(posedge clk) begin
    if (reset) begin
      prior_more <= 1'b0;
    end else if (block_ready) begin
      prior_more <= block.descriptor.prior;
      prior_final <= 1'b0;
      prior_left <= 11'(block.layout.k >> 2) + 11'd1;
    end else if (prior_accept) begin
      prior_more <= prior_left != 11'd1;
      prior_final <= prior_left == 11'd2;
      prior_left <= prior_left - 11'd1;
    end
  end

  // Walk rows and groups of four columns in decoder order
  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
    end else if (setup_done) begin
      draining <= 1'b1;
      drain_row <= '0;
      drain_group <= first_group;
      drain_first <= 1'b1;
      filler_left <= filler_count;
    end else if (issue) begin
      drain_first <= 1'b0;
      filler_left <= (filler_left > 15'd4) ? filler_left - 15'd4 : 15'd0;
      if (beat_seven) begin
        drain_row <= drain_row + 8'd1;
      end
      drain_group <= drain_group + 3'd1;
      if (beat_last) begin
        draining <= 1'b0;
      end
    end
  end

  // Check the selects against the fill state and the band
  always_ff @(posedge clk) begin
    if (!reset && draining) begin
      assert (shift_up == (filling || drain_row[4]));
      assert (shift_left == !shift_up);
      assert (row_follow == (!shift_up && pair_closed));
      assert (row_load == !row_follow);
      assert (column_follow == (shift_up && pair_closed));
      assert (column_load == !column_follow);
    end
  end

  // Keep the last parity 2 of the row for the next row's first triplet
  always_ff @(posedge clk) begin
    if (issue && beat_seven) begin
      previous_parity2 <= column_mode ? edge_column[1][2][15] : edge_row[1][2][15];
    end
  end

  // Decode the group and the read edge into 16 one-hot selects
  logic [7:0] column_select;
  logic [7:0] row_select;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      column_select[group] = column_mode && (drain_group == 3'(group));
      row_select[group] = !column_mode && (drain_group == 3'(group));
    end
  end

  // Pick the four columns of the beat from the edge, filler at +127
  // Column of triplet t in group a is P^-1(4a + t), the 5-bit reversal of
  // 4a + t: half t[0], position {t[1], reverse of a}. Each bit of a
  // triplet is therefore an AND-OR of 16 terms, one per group and edge.
  logic [95:0] selected;

  always_comb begin
    for (int triplet = 0; triplet < 4; triplet++) begin
      logic [1:0] triplet_bits;
      logic [1:0] previous_bits;
      logic [3:0] position;
      logic [3:0] parity2_position;
      logic       filler;
      logic [7:0] systematic;
      logic [7:0] parity1;
      logic [7:0] parity2;
      triplet_bits = 2'(triplet);
      previous_bits = 2'(triplet - 1);
      filler = filler_left > 15'(triplet);
      systematic = '0;
      parity1 = '0;
      parity2 = '0;
      for (int group = 0; group < 8; group++) begin
        position = {triplet_bits[1], reverse3(3'(group))};
        systematic = systematic
                   | ({8{column_select[group]}} & edge_column[triplet_bits[0]][0][position])
                   | ({8{row_select[group]}} & edge_row[triplet_bits[0]][0][position]);
        parity1 = parity1
                | ({8{column_select[group]}} & edge_column[triplet_bits[0]][1][position])
                | ({8{row_select[group]}} & edge_row[triplet_bits[0]][1][position]);

        // Take parity 2 one column back, from the kept value in group 0
        if ((triplet == 0) && (group == 0)) begin
          parity2 = parity2 | ({8{column_select[0] || row_select[0]}} & previous_parity2);
        end else if (triplet == 0) begin
          parity2_position = {1'b1, reverse3(3'(group - 1))};
          parity2 = parity2
                  | ({8{column_select[group]}} & edge_column[1][2][parity2_position])
                  | ({8{row_select[group]}} & edge_row[1][2][parity2_position]);
        end else begin
          parity2_position = {previous_bits[1], reverse3(3'(group))};
          parity2 = parity2
                  | ({8{column_select[group]}} & edge_column[previous_bits[0]][2][parity2_position])
                  | ({8{row_select[group]}} & edge_row[previous_bits[0]][2][parity2_position]);
        end
      end
      selected[24*triplet +: 8] = filler ? 8'd127 : systematic;
      selected[24*triplet + 8 +: 8] = filler ? 8'd127 : parity1;
      selected[24*triplet + 16 +: 8] = parity2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else if (!stall) begin
      add_valid <= issue;
    end
  end

  // Load the add stage through a clock gate
  logic add_clock;

  rdm_clock_gate add_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(test_enable),
    .gated_clk  (add_clock)
  );

  always_ff @(posedge add_clock) begin
    add_llr <= selected;
    add_prior <= with_prior ? prior_hold : 96'd0;
    add_tag <= tag;
    add_slot <= slot;
    add_save <= with_save;
    add_first <= drain_first;
    add_last <= beat_last;
  end

  // Add the prior
  logic [95:0] final_llr;
  logic        final_valid;

  always_comb begin
    for (int lane = 0; lane < 12; lane++) begin
      logic [7:0] value;
      logic [7:0] prior_lane;
      value = add_llr[8*lane +: 8];
      prior_lane = add_prior[8*lane +: 8];
      final_llr[8*lane +: 8] = saturate({value[7], value} + {prior_lane[7], prior_lane});
    end
  end

  assign final_valid = add_valid && !stall;

  // Hold each beat until decoder and save side have both taken it
  logic out_busy;
  logic out_done;
  logic out_free;

  assign out_busy = out_decoder_pending || out_save_pending;
  assign out_done = out_busy && (!out_decoder_pending || turbo_ready) && (!out_save_pending || save_ready);
  assign out_free = !out_busy || out_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_decoder_pending <= 1'b0;
      out_save_pending <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_decoder_pending <= 1'b1;
        out_save_pending <= skid_save;
        skid_valid <= 1'b0;
      end else begin
        out_decoder_pending <= final_valid;
        out_save_pending <= final_valid && add_save;
      end
    end else begin
      out_decoder_pending <= out_decoder_pending && !turbo_ready;
      out_save_pending <= out_save_pending && !save_ready;
      if (final_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Load the output register through a clock gate. The decoder's ready
  // arrives late in the cycle, so it drives one enable pin, not every bit.
  logic out_load;
  logic out_clock;

  assign out_load = out_free && (skid_valid || final_valid);

  rdm_clock_gate out_gate (
    .clk        (clk),
    .enable     (out_load),
    .test_enable(test_enable),
    .gated_clk  (out_clock)
  );

  always_ff @(posedge out_clock) begin
    if (skid_valid) begin
      out_llr <= skid_llr;
      out_tag <= skid_tag;
      out_slot <= skid_slot;
    end else begin
      out_llr <= final_llr;
      out_tag <= add_tag;
      out_slot <= add_slot;
    end
  end

  // Load the framing bits, reset so that they are never unknown
  always_ff @(posedge clk) begin
    if (reset) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (out_free && skid_valid) begin
      out_first <= skid_first;
      out_last <= skid_last;
    end else if (out_free && final_valid) begin
      out_first <= add_first;
      out_last <= add_last;
    end
  end

  // Copy every new beat while the skid register is empty, whatever the
  // ready. Only skid_valid says whether the copy is needed.
  logic skid_clock;

  rdm_clock_gate skid_gate (
    .clk        (clk),
    .enable     (final_valid && !skid_valid),
    .test_enable(test_enable),
    .gated_clk  (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_llr <= final_llr;
    skid_tag <= add_tag;
    skid_slot <= add_slot;
    skid_save <= add_save;
    skid_first <= add_first;
    skid_last <= add_last;
  end

  // Signal the block's departure
  always_ff @(posedge clk) begin
    if (reset) begin
      leave_pulse <= 1'b0;
    end else begin
      leave_pulse <= out_done && out_last;
    end
    leave_slot_q <= out_slot;
  end

  // Drive the ports from flip-flops
  assign turbo_valid = out_decoder_pending && !reset;
  assign turbo_llr = out_llr;
  assign turbo_tag = out_tag;
  assign turbo_last = out_last;
  assign save_valid = out_save_pending && !reset;
  assign save_data = {32'd0, out_llr};
  assign save_first = out_first;
  assign save_last = out_last;
  assign leave_valid = leave_pulse && !reset;
  assign leave_slot = leave_slot_q;

endmodule
