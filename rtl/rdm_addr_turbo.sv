// Turbo buffer walk

module rdm_addr_turbo (
  input  logic        clk,
  input  logic        reset,

  // Block geometry, held for the whole block
  input  logic [12:0] k,
  input  logic [14:0] filler_count,
  input  logic [2:0]  banks,
  input  logic [8:0]  rows,
  input  logic [1:0]  rv,
  input  logic [7:0]  start_row,

  // Block setup
  input  logic        setup_start,
  output logic        setup_done,

  // Walk
  input  logic        step,
  input  logic [4:0]  step_remaining,
  output logic        walk_ready,
  output logic [3:0]  walk_lane,
  output logic [2:0]  walk_bank,
  output logic [7:0]  walk_row,
  output logic [2:0]  walk_next_bank,
  output logic [7:0]  walk_next_row,
  output logic [4:0]  walk_span
);

  // Column permutation of the sub-block interleaver
  localparam logic [4:0] PERMUTATION [32] = '{
    5'd0,  5'd16, 5'd8,  5'd24, 5'd4,  5'd20, 5'd12, 5'd28,
    5'd2,  5'd18, 5'd10, 5'd26, 5'd6,  5'd22, 5'd14, 5'd30,
    5'd1,  5'd17, 5'd9,  5'd25, 5'd5,  5'd21, 5'd13, 5'd29,
    5'd3,  5'd19, 5'd11, 5'd27, 5'd7,  5'd23, 5'd15, 5'd31
  };

  typedef enum logic [3:0] {
    WALK_IDLE,
    WALK_SIZE,
    WALK_DERIVE,
    WALK_BASE,
    WALK_SUM,
    WALK_DIVIDE,
    WALK_COLUMN,
    WALK_ENTRY,
    WALK_SEEK,
    WALK_RUN
  } walk_state_t;

  walk_state_t state;

  // Interleaver sizes
  logic [7:0]  row_count;
  logic [4:0]  dummy_count;
  logic [15:0] null_limit;
  logic [3:0]  systematic_words;
  logic [4:0]  parity_words;
  logic [11:0] tail_partial;
  logic [11:0] tail_start;
  logic [11:0] tail_last;
  logic [11:0] base_high;
  logic [11:0] base_low;

  // Column being walked
  logic        interleaved;
  logic [4:0]  column;
  logic [11:0] column_base;
  logic [8:0]  null_rows;
  logic        first_parity_null;
  logic        last_parity_null;
  logic [11:0] seek_word;

  // Position in the column
  logic [8:0]  offset;
  logic [8:0]  left;
  logic [8:0]  singles;
  logic        single;
  logic        left_far;
  logic [11:0] word;
  logic [2:0]  bank;
  logic [7:0]  row;

  // Small division of the start word by banks
  logic [11:0] divide_work;
  logic [11:0] divide_quotient;
  logic [2:0]  divide_remainder;
  logic [2:0]  divide_count;

  // Find the word after the current one
  logic [2:0] successor_bank;
  logic [7:0] successor_row;

  always_comb begin
    successor_bank = bank;
    successor_row = row;
    if (word == tail_last) begin
      successor_bank = banks;
      successor_row = start_row;
    end else if (bank == banks) begin
      successor_row = row + 8'd1;
    end else if (bank == banks - 3'd1) begin
      successor_bank = 3'd0;
      successor_row = row + 8'd1;
    end else begin
      successor_bank = bank + 3'd1;
    end
  end

  // Derive the next column, wrapping from the last parity column to the first systematic one
  logic        column_last;
  logic        wrap;
  logic [11:0] next_base;

  assign column_last = column == 5'd31;
  assign wrap = interleaved && column_last;
  assign next_base = column_base + (interleaved ? {7'd0, parity_words} : {8'd0, systematic_words});

  // Set up the column's null rows and flags
  logic [4:0]  permuted;
  logic [16:0] null_excess;
  logic [11:0] null_rounded;

  assign permuted = PERMUTATION[column];
  assign null_excess = {1'b0, null_limit} - {12'd0, permuted};
  assign null_rounded = 12'((null_excess + 17'd31) >> 5);

  // Find the column's first valid offset, its end and its single positions
  logic [8:0]  first;
  logic [8:0]  column_end;
  logic [9:0]  single_bound;
  logic [8:0]  single_count;
  logic        column_empty;

  always_comb begin
    single_bound = {null_rows, 1'b0} - 10'd1;
    single_count = '0;
    if (!interleaved) begin
      first = null_rows;
      column_end = {1'b0, row_count};
    end else begin
      column_end = {row_count, 1'b0} - {8'd0, last_parity_null};
      if (null_rows == 9'd0) begin
        first = 9'd0;
      end else if (!first_parity_null) begin
        first = 9'd1;
      end else if (null_rows == 9'd1) begin
        first = 9'd2;
      end else begin
        first = 9'd3;
      end
      if ((null_rows != 9'd0) && ({1'b0, first} < single_bound)) begin
        single_count = 9'((single_bound - {1'b0, first}) >> 1);
      end
    end
    column_empty = first >= column_end;
  end

  // Step past a piece
  logic       boundary_hit;
  logic       column_done;
  logic       crossing;

  assign walk_span = single ? 5'd1 : (left_far ? 5'd31 : left[4:0]);
  assign boundary_hit = walk_span <= step_remaining;
  assign column_done = single ? (left <= 9'd2) : boundary_hit;
  assign crossing = ({1'b0, offset[3:0]} + (single ? 5'd2 : step_remaining)) >= 5'd16;

  // Run the setup and the column walk
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WALK_IDLE;
    end else if (setup_start) begin
      state <= WALK_SIZE;
    end else begin
      case (state)
        WALK_SIZE: state <= WALK_DERIVE;
        WALK_DERIVE: state <= WALK_BASE;
        WALK_BASE: state <= WALK_SUM;
        WALK_SUM: state <= WALK_DIVIDE;
        WALK_DIVIDE: begin
          if (divide_count == 3'd0) begin
            state <= WALK_COLUMN;
          end
        end
        WALK_COLUMN: state <= WALK_ENTRY;
        WALK_ENTRY: state <= column_empty ? WALK_COLUMN : WALK_SEEK;
        WALK_SEEK: begin
          if ((word == seek_word) || (word + 12'd1 == seek_word)) begin
            state <= WALK_RUN;
          end
        end
        WALK_RUN: begin
          if (step && column_done) begin
            state <= WALK_COLUMN;
          end
        end
        default: state <= state;
      endcase
    end
  end

  assign setup_done = (state == WALK_COLUMN) || (state == WALK_ENTRY) || (state == WALK_SEEK)
                   || (state == WALK_RUN);
  assign walk_ready = state == WALK_RUN;

  // Size the interleaver with shifts only
  logic [11:0] rows_wide;

  assign rows_wide = {3'd0, rows};

  always_ff @(posedge clk) begin
    case (state)
      WALK_SIZE: begin
        row_count <= 8'(({1'b0, k} + 14'd35) >> 5);
        tail_partial <= (banks[0] ? rows_wide : 12'd0) + (banks[1] ? {rows_wide[10:0], 1'b0} : 12'd0);
      end
      WALK_DERIVE: begin
        dummy_count <= 5'({row_count, 5'd0} - ({1'b0, k} + 14'd4));
        systematic_words <= 4'(({1'b0, row_count} + 9'd15) >> 4);
        parity_words <= 5'(({1'b0, row_count} + 9'd7) >> 3);
        tail_start <= tail_partial + (banks[2] ? {rows_wide[9:0], 2'd0} : 12'd0);
      end
      WALK_BASE: begin
        null_limit <= {11'd0, dummy_count} + {1'b0, filler_count};
        case (rv)
          2'd0: begin
            base_high <= {7'd0, systematic_words, 1'b0};
            base_low <= '0;
          end
          2'd1: begin
            base_high <= {4'd0, systematic_words, 4'd0} + {5'd0, systematic_words, 3'd0};
            base_low <= {7'd0, systematic_words, 1'b0};
          end
          2'd2: begin
            base_high <= {3'd0, systematic_words, 5'd0};
            base_low <= {4'd0, parity_words, 3'd0} + {7'd0, parity_words};
          end
          default: begin
            base_high <= {3'd0, systematic_words, 5'd0} + {3'd0, parity_words, 4'd0};
            base_low <= {5'd0, parity_words, 2'd0} + {7'd0, parity_words};
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  assign tail_last = tail_start - 12'd1;

  // Divide the start word by banks, three bits a cycle
  logic [11:0] step_work;
  logic [11:0] step_quotient;
  logic [2:0]  step_remainder;

  always_comb begin
    logic [3:0] partial;
    step_work = divide_work;
    step_quotient = divide_quotient;
    step_remainder = divide_remainder;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      partial = {step_remainder, step_work[11]};
      step_work = {step_work[10:0], 1'b0};
      if (partial >= {1'b0, banks}) begin
        step_remainder = 3'(partial - {1'b0, banks});
        step_quotient = {step_quotient[10:0], 1'b1};
      end else begin
        step_remainder = partial[2:0];
        step_quotient = {step_quotient[10:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK_SUM) begin
      divide_work <= base_high + base_low;
      divide_quotient <= '0;
      divide_remainder <= '0;
      divide_count <= 3'd4;
    end else if ((state == WALK_DIVIDE) && (divide_count != 3'd0)) begin
      divide_work <= step_work;
      divide_quotient <= step_quotient;
      divide_remainder <= step_remainder;
      divide_count <= divide_count - 3'd1;
    end
  end

  // Walk columns and positions
  always_ff @(posedge clk) begin
    case (state)
      WALK_SUM: begin
        column_base <= base_high + base_low;
        word <= base_high + base_low;
        interleaved <= rv[1];
        case (rv)
          2'd0: column <= 5'd2;
          2'd1: column <= 5'd26;
          2'd2: column <= 5'd9;
          default: column <= 5'd21;
        endcase
      end
      WALK_DIVIDE: begin
        if (word >= tail_start) begin
          bank <= banks;
          row <= start_row + 8'(word - tail_start);
        end else begin
          bank <= divide_remainder;
          row <= start_row + divide_quotient[7:0];
        end
      end
      WALK_COLUMN: begin
        null_rows <= null_excess[16] ? 9'd0
                   : (null_rounded[11:9] != 3'd0) ? 9'h1ff : null_rounded[8:0];
        first_parity_null <= {12'd0, permuted} + 17'd1 < {12'd0, dummy_count};
        last_parity_null <= (permuted == 5'd31) && (dummy_count != 5'd0);
      end
      WALK_ENTRY: begin
        offset <= first;
        left <= column_end - first;
        left_far <= (column_end - first) >= 9'd32;
        singles <= single_count;
        single <= single_count != 9'd0;
        seek_word <= column_base + {7'd0, first[8:4]};
        if (column_empty) begin
          interleaved <= interleaved ^ column_last;
          column <= column + 5'd1;
          column_base <= wrap ? 12'd0 : next_base;
          if (wrap) begin
            word <= '0;
            bank <= '0;
            row <= start_row;
          end
        end
      end
      WALK_SEEK: begin
        if (word != seek_word) begin
          word <= word + 12'd1;
          bank <= successor_bank;
          row <= successor_row;
        end
      end
      WALK_RUN: begin
        if (step) begin
          if (column_done) begin
            interleaved <= interleaved ^ column_last;
            column <= column + 5'd1;
            column_base <= wrap ? 12'd0 : next_base;
            if (wrap) begin
              word <= '0;
              bank <= '0;
              row <= start_row;
            end
          end else begin
            offset <= offset + (single ? 9'd2 : {4'd0, step_remaining});
            left <= left - (single ? 9'd2 : {4'd0, step_remaining});
            left_far <= (left - (single ? 9'd2 : {4'd0, step_remaining})) >= 9'd32;
            if (single) begin
              singles <= singles - 9'd1;
              single <= singles != 9'd1;
            end
            if (crossing) begin
              word <= word + 12'd1;
              bank <= successor_bank;
              row <= successor_row;
            end
          end
        end
      end
      default: begin
      end
    endcase
  end

  // Drive the walk outputs
  assign walk_lane = offset[3:0];
  assign walk_bank = bank;
  assign walk_row = row;
  assign walk_next_bank = successor_bank;
  assign walk_next_row = successor_row;

endmodule
