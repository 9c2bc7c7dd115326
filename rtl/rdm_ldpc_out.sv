// LDPC formatter

module rdm_ldpc_out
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
  output logic         ldpc_valid,
  input  logic         ldpc_ready,
  output logic [127:0] ldpc_llr,
  output logic [7:0]   ldpc_tag,
  output logic         ldpc_last,

  // Block left
  output logic         leave_valid,
  output logic [2:0]   leave_slot
);

  localparam int FIFO_DEPTH = 10;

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

  // Mark the lanes at or above an offset
  function automatic logic [15:0] lanes_from(input logic signed [16:0] offset);
    logic [15:0] lanes;
    for (int lane = 0; lane < 16; lane++) begin
      lanes[lane] = offset[16] || ((offset[15:4] == 12'd0) && (offset[3:0] <= 4'(lane)));
    end
    return lanes;
  endfunction

  // Block context
  logic         busy;
  logic [2:0]   slot;
  logic [7:0]   tag;
  logic         with_prior;
  logic         with_save;
  logic [8:0]   lift_size;
  logic [6:0]   last_circulant;
  logic [14:0]  buffer_length;
  logic [11:0]  word_count;
  logic [14:0]  filler_start;
  logic [15:0]  filler_end;
  logic [2:0]   bank_count;
  logic [8:0]   row_count;
  logic [7:0]   start_row;

  // Held prior beat
  logic         prior_full;
  logic [127:0] prior_hold;
  logic [11:0]  prior_left;
  logic         prior_more;
  logic         prior_final;

  // Beat walk
  logic [6:0]   circulant;
  logic         circulant_punctured;
  logic [8:0]   remaining;
  logic [14:0]  position;
  logic         first_pending;

  // Read walk
  logic         read_pending;
  read_t        read_request;
  logic [11:0]  read_words;
  logic [2:0]   read_bank;
  logic [8:0]   read_row;
  logic         read_tail;
  logic [3:0]   reserved;
  logic [3:0]   outstanding;

  // Read data queue
  logic [FIFO_DEPTH-1:0][127:0] fifo_word;
  logic [FIFO_DEPTH-1:0] fifo_write_select;
  logic [FIFO_DEPTH-1:0] fifo_read_select;
  logic [3:0]   fifo_count;

  // Word window
  logic [11:0]  stream_index;
  logic [127:0] low_word;
  logic [127:0] high_word;
  logic         low_valid;
  logic         high_valid;

  // Rotation stage
  logic         rotate_valid;
  logic [127:0] rotate_llr;
  logic [127:0] rotate_prior;
  logic [15:0]  rotate_filler;
  logic [15:0]  rotate_zero;
  logic [7:0]   rotate_tag;
  logic [2:0]   rotate_slot;
  logic         rotate_save;
  logic         rotate_first;
  logic         rotate_last;

  // Output register and skid
  logic         out_decoder_pending;
  logic         out_save_pending;
  logic [127:0] out_llr;
  logic [7:0]   out_tag;
  logic [2:0]   out_slot;
  logic         out_first;
  logic         out_last;
  logic         skid_valid;
  logic [127:0] skid_llr;
  logic [7:0]   skid_tag;
  logic [2:0]   skid_slot;
  logic         skid_save;
  logic         skid_first;
  logic         skid_last;
  logic         leave_pulse;
  logic [2:0]   leave_slot_q;

  // Take a granted block
  assign start_request = block_valid && !busy && !reset;
  assign start_slot = block_slot;
  assign block_ready = start_request && start_grant;

  // Decode the current beat
  logic         punctured;
  logic [4:0]   beat_lanes;
  logic [3:0]   rotation;
  logic         window_shift;
  logic         beat_last;
  logic         window_ready;
  logic         stall;
  logic         can_issue;
  logic         issue;

  assign punctured = circulant_punctured;
  assign beat_lanes = (remaining >= 9'd16) ? 5'd16 : remaining[4:0];
  assign rotation = position[3:0];
  assign window_shift = !punctured && ({1'b0, rotation} + beat_lanes >= 5'd16);
  assign beat_last = (circulant == last_circulant) && (remaining <= 9'd16);
  assign window_ready = punctured || (low_valid && high_valid);

  // Issue a beat
  // The beat waits for the held prior, not for prior_valid, so that the
  // late load port input never reaches the wide stage enables. The skid
  // register is the only stall source, so ldpc_ready stays off this path.
  assign stall = skid_valid;
  assign can_issue = busy && !stall && window_ready && !reset;
  assign issue = can_issue && (!with_prior || prior_full);

  // Hold one prior beat ahead of the beat that uses it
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

  // Load the prior hold through a clock gate
  // The gate opens on prior_take, since prior_valid comes late from the
  // load port. A take without a beat leaves the hold empty, so the word
  // that it loads is never used.
  logic prior_clock;

  rdm_clock_gate prior_gate (
    .clk        (clk),
    .enable     (prior_take),
    .test_enable(test_enable),
    .gated_clk  (prior_clock)
  );

  always_ff @(posedge prior_clock) begin
    prior_hold <= prior_data;
  end

  // Check that a take finds the hold empty or in use
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!prior_take || !prior_full || issue);
    end
  end

  // Count the block's beats, 68 or 52 circulants of ceil(Zc/16) beats
  logic [4:0]  circulant_beats;
  logic [11:0] block_beats;

  assign circulant_beats = 5'((block.layout.zc + 9'd15) >> 4);
  assign block_beats = block.layout.bg
                     ? ({2'd0, circulant_beats, 5'd0} + {3'd0, circulant_beats, 4'd0} + {5'd0, circulant_beats, 2'd0})
                     : ({1'd0, circulant_beats, 6'd0} + {5'd0, circulant_beats, 2'd0});

  // Keep the count's flags in flip-flops, since prior_take leaves the unit
  always_ff @(posedge clk) begin
    if (reset) begin
      prior_more <= 1'b0;
    end else if (block_ready) begin
      prior_more <= block.descriptor.prior;
      prior_final <= block_beats == 12'd1;
      prior_left <= block_beats;
    end else if (prior_accept) begin
      prior_more <= prior_left != 12'd1;
      prior_final <= prior_left == 12'd2;
      prior_left <= prior_left - 12'd1;
    end
  end

  // Load the block context through a clock gate
  // The gate opens in every cycle in which a block waits for its turn, so
  // that start_grant, which comes through the HARQ turn logic, stays off
  // the enable. The context is read only while busy, and the last load is
  // the one at the grant.
  logic context_clock;

  rdm_clock_gate context_gate (
    .clk        (clk),
    .enable     (start_request),
    .test_enable(test_enable),
    .gated_clk  (context_clock)
  );

  always_ff @(posedge context_clock) begin
    slot <= block_slot;
    tag <= {block.parity, block.index};
    with_prior <= block.descriptor.prior;
    with_save <= block.descriptor.save;
    lift_size <= block.layout.zc;
    last_circulant <= block.layout.bg ? 7'd51 : 7'd67;
    buffer_length <= block.layout.ncb;
    word_count <= block.layout.words;
    filler_start <= block.layout.filler_start;
    filler_end <= {1'b0, block.layout.filler_start} + {1'b0, block.layout.filler_count};
    bank_count <= block.layout.banks;
    row_count <= block.layout.rows;
    start_row <= block.descriptor.start_row;
  end

  // Walk circulants and positions
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      first_pending <= 1'b0;
    end else if (block_ready) begin
      busy <= 1'b1;
      first_pending <= 1'b1;
      circulant <= '0;
      circulant_punctured <= 1'b1;
      remaining <= block.layout.zc;
      position <= '0;
    end else if (issue) begin
      first_pending <= 1'b0;
      if (beat_last) begin
        busy <= 1'b0;
      end
      if (remaining <= 9'd16) begin
        circulant <= circulant + 7'd1;
        circulant_punctured <= circulant == 7'd0;
        remaining <= lift_size;
      end else begin
        remaining <= remaining - 9'd16;
      end
      if (!punctured) begin
        position <= position + {10'd0, beat_lanes};
      end
    end
  end

  // Request words in storage order
  logic read_more;
  logic launch;

  assign read_more = busy && (read_words != word_count);
  assign launch = read_more && (outstanding != 4'd8) && (reserved != 4'(FIFO_DEPTH))
               && (!read_pending || read_ready) && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else if (launch) begin
      read_pending <= 1'b1;
    end else if (read_ready) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      read_request.slot <= slot;
      read_request.bank <= read_tail ? bank_count : read_bank;
      read_request.row <= start_row + read_row[7:0];
    end
  end

  // Step bank and row without a divider
  always_ff @(posedge clk) begin
    if (block_ready) begin
      read_words <= '0;
      read_bank <= '0;
      read_row <= '0;
      read_tail <= 1'b0;
    end else if (launch) begin
      read_words <= read_words + 12'd1;
      if (read_tail) begin
        read_row <= read_row + 9'd1;
      end else if (read_bank == bank_count - 3'd1) begin
        read_bank <= '0;
        if (read_row == row_count - 9'd1) begin
          read_row <= '0;
          read_tail <= 1'b1;
        end else begin
          read_row <= read_row + 9'd1;
        end
      end else begin
        read_bank <= read_bank + 3'd1;
      end
    end
  end

  assign read_valid = read_pending && !reset;
  assign read = read_request;

  // Count reads in flight and reads that still need queue room
  // The queue has two entries more than the eight reads in flight, to
  // cover its own write and the window fill in the credit loop.
  logic pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
      reserved <= '0;
    end else begin
      outstanding <= outstanding + {3'd0, launch} - {3'd0, read_data_valid};
      reserved <= reserved + {3'd0, launch} - {3'd0, pop};
    end
  end

  // Queue returned words
  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write_select <= FIFO_DEPTH'(1);
      fifo_read_select <= FIFO_DEPTH'(1);
      fifo_count <= '0;
    end else begin
      if (read_data_valid) begin
        fifo_write_select <= {fifo_write_select[FIFO_DEPTH-2:0], fifo_write_select[FIFO_DEPTH-1]};
      end
      if (pop) begin
        fifo_read_select <= {fifo_read_select[FIFO_DEPTH-2:0], fifo_read_select[FIFO_DEPTH-1]};
      end
      fifo_count <= fifo_count + {3'd0, read_data_valid} - {3'd0, pop};
    end
  end

  // Write each entry through its own clock gate
  // read_data_valid comes straight from the arbiter's flip-flop, so the
  // enables stay a two-input AND of register outputs.
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic entry_clock;

    rdm_clock_gate entry_gate (
      .clk        (clk),
      .enable     (read_data_valid && fifo_write_select[entry]),
      .test_enable(test_enable),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      fifo_word[entry] <= read_data;
    end
  end

  // Check that the selects leave reset one-hot and stay so
  // Each check steps from one edge to the next, so it holds from any start
  // state, also in the cycles before the first reset reaches the unit.
  assert property (@(posedge clk) (reset || $onehot(fifo_write_select)) |=> $onehot(fifo_write_select));
  assert property (@(posedge clk) (reset || $onehot(fifo_read_select)) |=> $onehot(fifo_read_select));

  // Feed the window, with zero words past the block's end
  logic         stream_end;
  logic         stream_available;
  logic [127:0] stream_word;
  logic         shifting;
  logic         shifted_low_valid;
  logic         fill_low;
  logic         fill_high;

  assign stream_end = stream_index == word_count;
  assign stream_available = stream_end || (fifo_count != 4'd0);
  assign shifting = issue && window_shift;
  assign shifted_low_valid = shifting ? high_valid : low_valid;
  assign fill_low = !shifted_low_valid && stream_available;
  assign fill_high = shifted_low_valid && !(high_valid && !shifting) && stream_available;
  assign pop = (fill_low || fill_high) && !stream_end && busy;

  // Read the head entry by AND-OR, zero past the block's end
  always_comb begin
    stream_word = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      stream_word = stream_word | (fifo_word[entry] & {128{fifo_read_select[entry] && !stream_end}});
    end
  end

  // Track window state
  always_ff @(posedge clk) begin
    if (reset || block_ready || (issue && beat_last)) begin
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      stream_index <= '0;
    end else if (busy) begin
      if (shifting) begin
        low_valid <= high_valid;
        high_valid <= 1'b0;
      end
      if (fill_low) begin
        low_valid <= 1'b1;
      end
      if (fill_high) begin
        high_valid <= 1'b1;
      end
      if (pop) begin
        stream_index <= stream_index + 12'd1;
      end
    end
  end

  // Load the window words through clock gates
  // A word loads whenever its place is empty or shifts, even with no word
  // to fill it. Its valid bit then stays low, so the stray load is harmless
  // and the enables need no queue state.
  logic low_clock;
  logic high_clock;

  rdm_clock_gate low_gate (
    .clk        (clk),
    .enable     (busy && (shifting || !low_valid)),
    .test_enable(test_enable),
    .gated_clk  (low_clock)
  );

  rdm_clock_gate high_gate (
    .clk        (clk),
    .enable     (busy && (shifting || !high_valid)),
    .test_enable(test_enable),
    .gated_clk  (high_clock)
  );

  always_ff @(posedge low_clock) begin
    low_word <= fill_low ? stream_word : high_word;
  end

  always_ff @(posedge high_clock) begin
    high_word <= stream_word;
  end

  // Rotate the circulant onto lane 0 and mark lanes
  logic [255:0]       window;
  logic [183:0]       rotated_eight;
  logic [151:0]       rotated_four;
  logic [135:0]       rotated_two;
  logic [127:0]       rotated;
  logic signed [16:0] filler_low;
  logic signed [16:0] filler_high;
  logic signed [16:0] length_offset;
  logic [15:0]        lane_used;
  logic [15:0]        lane_filler;
  logic [15:0]        lane_beyond;
  logic [127:0]       prior_used;

  // Shift down by eight, four, two and one bytes
  // Each stage keeps only the bits that the later stages can still reach.
  assign window = {high_word, low_word};
  assign rotated_eight = rotation[3] ? window[64 +: 184] : window[0 +: 184];
  assign rotated_four = rotation[2] ? rotated_eight[32 +: 152] : rotated_eight[0 +: 152];
  assign rotated_two = rotation[1] ? rotated_four[16 +: 136] : rotated_four[0 +: 136];
  assign rotated = rotation[0] ? rotated_two[8 +: 128] : rotated_two[0 +: 128];

  // Offset filler and buffer end from the beat's first position
  assign filler_low = {2'b00, filler_start} - {2'b00, position};
  assign filler_high = {1'b0, filler_end} - {2'b00, position};
  assign length_offset = {2'b00, buffer_length} - {2'b00, position};

  // Mark lanes by range check and 4-bit compare
  assign lane_used = ~lanes_from({12'd0, beat_lanes});
  assign lane_filler = lanes_from(filler_low) & ~lanes_from(filler_high);
  assign lane_beyond = lanes_from(length_offset);

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      prior_used[8*lane +: 8] = (with_prior && lane_used[lane]) ? prior_hold[8*lane +: 8] : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_valid <= 1'b0;
    end else if (!stall) begin
      rotate_valid <= issue;
    end
  end

  // Load the rotation stage through a clock gate
  logic rotate_clock;

  rdm_clock_gate rotate_gate (
    .clk        (clk),
    .enable     (issue),
    .test_enable(test_enable),
    .gated_clk  (rotate_clock)
  );

  always_ff @(posedge rotate_clock) begin
    rotate_llr <= rotated;
    rotate_prior <= prior_used;
    rotate_filler <= punctured ? 16'd0 : (lane_filler & lane_used);
    rotate_zero <= punctured ? 16'hffff : (lane_beyond | ~lane_used);
    rotate_tag <= tag;
    rotate_slot <= slot;
    rotate_save <= with_save;
    rotate_first <= first_pending;
    rotate_last <= beat_last;
  end

  // Insert filler and add the prior
  logic [127:0] final_llr;
  logic         final_valid;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [7:0] value;
      logic [7:0] prior_lane;
      if (rotate_filler[lane]) begin
        value = 8'd127;
      end else if (rotate_zero[lane]) begin
        value = 8'd0;
      end else begin
        value = rotate_llr[8*lane +: 8];
      end
      prior_lane = rotate_prior[8*lane +: 8];
      final_llr[8*lane +: 8] = saturate({value[7], value} + {prior_lane[7], prior_lane});
    end
  end

  assign final_valid = rotate_valid && !stall;

  // Hold each beat until decoder and save side have both taken it
  logic out_busy;
  logic out_done;
  logic out_free;

  assign out_busy = out_decoder_pending || out_save_pending;
  assign out_done = out_busy && (!out_decoder_pending || ldpc_ready) && (!out_save_pending || save_ready);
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
        out_save_pending <= final_valid && rotate_save;
      end
    end else begin
      out_decoder_pending <= out_decoder_pending && !ldpc_ready;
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
      out_tag <= rotate_tag;
      out_slot <= rotate_slot;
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
      out_first <= rotate_first;
      out_last <= rotate_last;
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
    skid_tag <= rotate_tag;
    skid_slot <= rotate_slot;
    skid_save <= rotate_save;
    skid_first <= rotate_first;
    skid_last <= rotate_last;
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
  assign ldpc_valid = out_decoder_pending && !reset;
  assign ldpc_llr = out_llr;
  assign ldpc_tag = out_tag;
  assign ldpc_last = out_last;
  assign save_valid = out_save_pending && !reset;
  assign save_data = out_llr;
  assign save_first = out_first;
  assign save_last = out_last;
  assign leave_valid = leave_pulse && !reset;
  assign leave_slot = leave_slot_q;

endmodule
