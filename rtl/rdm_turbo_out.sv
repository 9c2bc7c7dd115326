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

  // Storage word pointer, linear and as interleaved bank and row
  typedef struct packed {
    logic [11:0] word;
    logic [2:0]  bank;
    logic [8:0]  row;
  } pointer_t;

  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_SIZE,
    SETUP_DIVIDE,
    SETUP_RUN
  } setup_t;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_SYSTEMATIC,
    FILL_EVEN,
    FILL_ODD
  } fill_t;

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

  // Step a pointer by size words, given as quotient and remainder by banks
  function automatic pointer_t advance(input pointer_t from, input logic [4:0] size,
                                       input logic [4:0] quotient, input logic [2:0] remainder,
                                       input logic [2:0] banks);
    pointer_t   result;
    logic [3:0] bank_sum;
    logic       wrap;
    bank_sum = {1'b0, from.bank} + {1'b0, remainder};
    wrap = bank_sum >= {1'b0, banks};
    result.bank = wrap ? bank_sum[2:0] - banks : bank_sum[2:0];
    result.row = from.row + {4'd0, quotient} + {8'd0, wrap};
    result.word = from.word + {7'd0, size};
    return result;
  endfunction

  // Block context
  setup_t       setup_state;
  logic [2:0]   slot;
  logic [7:0]   tag;
  logic         parity;
  logic [2:0]   layout_index;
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

  // Fill walk
  fill_t        fill_phase;
  logic [4:0]   fill_column;
  logic [3:0]   fill_band;
  logic         fill_odd;
  pointer_t     cursor;
  pointer_t     systematic_start;
  pointer_t     parity_start;
  logic         read_pending;
  read_t        read_request;
  logic [3:0]   outstanding;

  // Band writes
  logic [6:0]   write_index;
  logic         write_odd;
  logic         stage_valid;
  logic         stage_last;
  logic [6:0]   stage_group;
  logic [127:0] stage_data;
  logic         buffer_full;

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

  // Row register
  logic [31:0][7:0] row_systematic;
  logic [31:0][7:0] row_parity1;
  logic [31:0][7:0] row_parity2;
  logic [7:0]       previous_parity2;

  // Buffer row read
  logic [31:0][7:0] buffer_systematic;
  logic [31:0][7:0] buffer_parity1;
  logic [31:0][7:0] buffer_parity2;

  // Select stage
  logic         select_valid;
  logic [2:0]   select_group;
  logic [3:0]   select_filler;
  logic         select_previous;
  logic [95:0]  select_prior;
  logic [7:0]   select_tag;
  logic [2:0]   select_slot;
  logic         select_save;
  logic         select_first;
  logic         select_last;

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

  // Step sizes of one and two words
  logic [4:0] one_quotient;
  logic [2:0] one_remainder;
  logic [4:0] two_quotient;
  logic [2:0] two_remainder;

  assign one_quotient = (bank_count == 3'd1) ? 5'd1 : 5'd0;
  assign one_remainder = (bank_count == 3'd1) ? 3'd0 : 3'd1;
  assign two_quotient = (bank_count == 3'd1) ? 5'd2 : ((bank_count == 3'd2) ? 5'd1 : 5'd0);
  assign two_remainder = (bank_count <= 3'd2) ? 3'd0 : 3'd2;

  // Run the block setup
  logic division_done;
  logic start_fill;
  logic [3:0] start_band;
  logic issue;
  logic beat_last;

  assign division_done = (systematic_remainder < {2'd0, bank_count}) && (parity_remainder < {2'd0, bank_count});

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
      parity <= block.parity;
      layout_index <= block.descriptor.layout;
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

  // Walk the band's words: 32 systematic, 32 even and 32 odd parity
  logic launch;
  logic phase_end;
  logic [4:0] step_size;
  logic [4:0] step_quotient;
  logic [2:0] step_remainder;
  pointer_t stepped;

  assign launch = (fill_phase != FILL_IDLE) && (outstanding != 4'd8) && (!read_pending || read_ready) && !reset;
  assign phase_end = fill_column == 5'd31;
  assign step_size = (fill_phase == FILL_SYSTEMATIC) ? systematic_size : parity_words;
  assign step_quotient = (fill_phase == FILL_SYSTEMATIC) ? systematic_quotient : parity_quotient;
  assign step_remainder = (fill_phase == FILL_SYSTEMATIC) ? systematic_remainder[2:0] : parity_remainder[2:0];
  assign stepped = advance(cursor, step_size, step_quotient, step_remainder, bank_count);

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_phase <= FILL_IDLE;
    end else if (start_fill) begin
      fill_phase <= FILL_SYSTEMATIC;
      fill_column <= '0;
      fill_band <= start_band;
      fill_odd <= {start_band, 1'b1} < parity_words;
      cursor <= (start_band == 4'd0) ? '0 : systematic_start;
      if (start_band == 4'd0) begin
        systematic_start <= '0;
      end
    end else if (launch) begin
      fill_column <= fill_column + 5'd1;
      if (!phase_end) begin
        cursor <= stepped;
      end else begin
        case (fill_phase)
          FILL_SYSTEMATIC: begin
            if (fill_band == 4'd0) begin
              parity_start <= stepped;
              cursor <= stepped;
            end else begin
              cursor <= parity_start;
            end
            systematic_start <= advance(fill_band == 4'd0 ? '0 : systematic_start, 5'd1,
                                        one_quotient, one_remainder, bank_count);
            fill_phase <= FILL_EVEN;
          end
          FILL_EVEN: begin
            cursor <= advance(parity_start, 5'd1, one_quotient, one_remainder, bank_count);
            if (fill_odd) begin
              fill_phase <= FILL_ODD;
            end else begin
              parity_start <= advance(parity_start, 5'd2, two_quotient, two_remainder, bank_count);
              fill_phase <= FILL_IDLE;
            end
          end
          default: begin
            parity_start <= advance(parity_start, 5'd2, two_quotient, two_remainder, bank_count);
            fill_phase <= FILL_IDLE;
          end
        endcase
      end
    end
  end

  // Map the cursor to a logical bank and row
  logic cursor_tail;

  assign cursor_tail = cursor.word >= tail_start;

  always_ff @(posedge clk) begin
    if (launch) begin
      read_request.parity <= parity;
      read_request.layout <= layout_index;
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

  // Count reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {3'd0, launch} - {3'd0, read_data_valid};
    end
  end

  // Stage returned words with their band buffer group
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      stage_valid <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= read_data_valid;
      stage_last <= read_data_valid && (write_index == (write_odd ? 7'd95 : 7'd63));
      if (read_data_valid) begin
        write_index <= (write_index == (write_odd ? 7'd95 : 7'd63)) ? 7'd0 : write_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_fill) begin
      write_odd <= {start_band, 1'b1} < parity_words;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      stage_data <= read_data;
      stage_group <= write_index;
    end
  end

  // Hold the band in gated flip-flops, one gate per word
  for (genvar column = 0; column < 32; column++) begin : band_column
    logic             systematic_clock;
    logic             even_clock;
    logic             odd_clock;
    logic [15:0][7:0] systematic;
    logic [7:0][7:0]  parity1_even;
    logic [7:0][7:0]  parity2_even;
    logic [7:0][7:0]  parity1_odd;
    logic [7:0][7:0]  parity2_odd;
    logic [2:0]       part;

    rdm_clock_gate systematic_gate (
      .clk        (clk),
      .enable     (stage_valid && (stage_group == 7'(column))),
      .test_enable(test_enable),
      .gated_clk  (systematic_clock)
    );

    rdm_clock_gate even_gate (
      .clk        (clk),
      .enable     (stage_valid && (stage_group == 7'(32 + column))),
      .test_enable(test_enable),
      .gated_clk  (even_clock)
    );

    rdm_clock_gate odd_gate (
      .clk        (clk),
      .enable     (stage_valid && (stage_group == 7'(64 + column))),
      .test_enable(test_enable),
      .gated_clk  (odd_clock)
    );

    always_ff @(posedge systematic_clock) begin
      systematic <= stage_data;
    end

    // Split parity lanes, even lanes parity 1 and odd lanes parity 2
    always_ff @(posedge even_clock) begin
      for (int row = 0; row < 8; row++) begin
        parity1_even[row] <= stage_data[16*row +: 8];
        parity2_even[row] <= stage_data[16*row + 8 +: 8];
      end
    end

    always_ff @(posedge odd_clock) begin
      for (int row = 0; row < 8; row++) begin
        parity1_odd[row] <= stage_data[16*row +: 8];
        parity2_odd[row] <= stage_data[16*row + 8 +: 8];
      end
    end

    // Select the drained row
    assign part = drain_row[2:0];
    assign buffer_systematic[column] = systematic[drain_row[3:0]];
    assign buffer_parity1[column] = drain_row[3] ? parity1_odd[part] : parity1_even[part];
    assign buffer_parity2[column] = drain_row[3] ? parity2_odd[part] : parity2_even[part];
  end

  // Issue a beat of four triplets
  logic loads_row;
  logic band_last_row;
  logic stall;
  logic can_issue;
  logic release_band;

  assign loads_row = (drain_group == 3'd0) || drain_first;
  assign band_last_row = (drain_row[3:0] == 4'd15) || (drain_row == row_total - 8'd1);
  assign beat_last = (drain_row == row_total - 8'd1) && (drain_group == 3'd7);
  assign stall = skid_valid;
  assign can_issue = draining && !stall && (!loads_row || buffer_full) && !reset;
  assign issue = can_issue && (!with_prior || prior_full);
  assign release_band = issue && loads_row && band_last_row;

  // Hold one prior beat ahead of the beat that uses it
  // The beat waits for the held prior, not for prior_valid, so that the
  // late load port input never reaches the row register enables.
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

  always_ff @(posedge clk) begin
    if (prior_accept) begin
      prior_hold <= prior_data[95:0];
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

  // Start the first band, then each next band once its buffer is free
  assign start_fill = ((setup_state == SETUP_DIVIDE) && division_done)
                   || (release_band && ({4'd0, drain_row[7:4]} + 8'd1 < {4'd0, band_count}));
  assign start_band = (setup_state == SETUP_DIVIDE) ? 4'd0 : drain_row[7:4] + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_full <= 1'b0;
    end else if (release_band) begin
      buffer_full <= 1'b0;
    end else if (stage_valid && stage_last) begin
      buffer_full <= 1'b1;
    end
  end

  // Walk rows and groups of four columns in decoder order
  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
    end else if ((setup_state == SETUP_DIVIDE) && division_done) begin
      draining <= 1'b1;
      drain_row <= '0;
      drain_group <= first_group;
      drain_first <= 1'b1;
      filler_left <= filler_count;
    end else if (issue) begin
      drain_first <= 1'b0;
      filler_left <= (filler_left > 15'd4) ? filler_left - 15'd4 : 15'd0;
      if (drain_group == 3'd7) begin
        drain_row <= drain_row + 8'd1;
      end
      drain_group <= drain_group + 3'd1;
      if (beat_last) begin
        draining <= 1'b0;
      end
    end
  end

  // Load the row register, keeping the last parity 2 of the row before
  always_ff @(posedge clk) begin
    if (issue && loads_row) begin
      row_systematic <= buffer_systematic;
      row_parity1 <= buffer_parity1;
      row_parity2 <= buffer_parity2;
      previous_parity2 <= row_parity2[31];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else if (!stall) begin
      select_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      select_group <= drain_group;
      select_previous <= drain_group == 3'd0;
      select_prior <= with_prior ? prior_hold : 96'd0;
      select_tag <= tag;
      select_slot <= slot;
      select_save <= with_save;
      select_first <= drain_first;
      select_last <= beat_last;
      for (int triplet = 0; triplet < 4; triplet++) begin
        select_filler[triplet] <= filler_left > 15'(triplet);
      end
    end
  end

  // Pick the four columns of the beat, filler at +127
  // Column of triplet t in group a is P^-1(4a + t), which is the 5-bit
  // reversal of 4a + t, so each triplet picks from eight fixed columns.
  logic [95:0] selected;

  always_comb begin
    for (int triplet = 0; triplet < 4; triplet++) begin
      logic [4:0] column;
      logic [4:0] parity2_column;
      logic [1:0] triplet_bits;
      logic [1:0] previous_bits;
      triplet_bits = 2'(triplet);
      previous_bits = 2'(triplet - 1);
      column = {triplet_bits[0], triplet_bits[1], reverse3(select_group)};
      if (triplet == 0) begin
        parity2_column = {2'b11, reverse3(select_group - 3'd1)};
      end else begin
        parity2_column = {previous_bits[0], previous_bits[1], reverse3(select_group)};
      end
      selected[24*triplet +: 8] = select_filler[triplet] ? 8'd127 : row_systematic[column];
      selected[24*triplet + 8 +: 8] = select_filler[triplet] ? 8'd127 : row_parity1[column];
      if ((triplet == 0) && select_previous) begin
        selected[24*triplet + 16 +: 8] = previous_parity2;
      end else begin
        selected[24*triplet + 16 +: 8] = row_parity2[parity2_column];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
    end else if (!stall) begin
      add_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && select_valid) begin
      add_llr <= selected;
      add_prior <= select_prior;
      add_tag <= select_tag;
      add_slot <= select_slot;
      add_save <= select_save;
      add_first <= select_first;
      add_last <= select_last;
    end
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
  always_ff @(posedge clk) begin
    if (final_valid && !skid_valid) begin
      skid_llr <= final_llr;
      skid_tag <= add_tag;
      skid_slot <= add_slot;
      skid_save <= add_save;
      skid_first <= add_first;
      skid_last <= add_last;
    end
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
