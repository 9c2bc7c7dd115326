// LDPC buffer walk

module rdm_addr_ldpc (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // Block geometry, held for the whole block
  input  logic        bg,
  input  logic [3:0]  qm,
  input  logic [8:0]  zc,
  input  logic [14:0] ncb,
  input  logic [14:0] filler_start,
  input  logic [14:0] filler_count,
  input  logic [2:0]  banks,
  input  logic [8:0]  rows,
  input  logic [1:0]  rv,
  input  logic [16:0] e,
  input  logic [7:0]  start_row,

  // Block setup
  input  logic        setup_start,
  output logic        setup_done,
  output logic [16:0] row_length,

  // Walk of the active row
  input  logic        step,
  input  logic [4:0]  step_remaining,
  input  logic        row_load,
  input  logic [2:0]  row_load_index,
  output logic [3:0]  walk_lane,
  output logic [2:0]  walk_bank,
  output logic [7:0]  walk_row,
  output logic [2:0]  walk_next_bank,
  output logic [7:0]  walk_next_row,
  output logic [4:0]  walk_span
);

  // Walk state of one row
  typedef struct packed {
    logic [14:0] position;
    logic [14:0] distance;
    logic        distant;
    logic        before_filler;
    logic [2:0]  bank;
    logic [7:0]  row;
  } walk_t;

  typedef enum logic [3:0] {
    SETUP_IDLE,
    SETUP_SIZE,
    SETUP_PRODUCT,
    SETUP_START,
    SETUP_RANK,
    SETUP_MODULO,
    SETUP_TARGET,
    SETUP_POSITION,
    SETUP_DIVIDE,
    SETUP_WRITE,
    SETUP_FINISH,
    SETUP_DONE
  } setup_t;

  setup_t      state;

  // Derived sizes
  logic [21:0] product_high;
  logic [21:0] product_low;
  logic [10:0] zc_three;
  logic [11:0] tail_partial;
  logic [11:0] tail_start;
  logic [11:0] tail_last;
  logic [15:0] filler_end;
  logic [14:0] valid_count;
  logic        has_filler;
  logic [16:0] length_per_row;

  // Long division, shared by k0 and the row step
  logic [21:0] long_remainder;
  logic [31:0] long_divisor;
  logic [14:0] long_addend;
  logic [4:0]  long_count;
  logic [14:0] k0;

  // Row starts
  logic [14:0] rank;
  logic [14:0] rank_step;
  logic [2:0]  row_index;
  logic [14:0] row_position;
  logic [14:0] row_distance;
  logic        row_before;

  // Jump targets of the walk
  walk_t       filler_target;
  walk_t       wrap_target;

  // Small division by banks or by three
  logic [17:0] small_work;
  logic [17:0] small_quotient;
  logic [2:0]  small_remainder;
  logic [2:0]  small_count;
  logic [2:0]  small_divisor;
  logic        small_busy;
  logic        small_start;
  logic [17:0] small_dividend;
  logic [2:0]  small_steps;
  logic [2:0]  small_start_divisor;

  // Active row and row store
  walk_t       active;
  walk_t       active_next;
  walk_t       stepped;
  walk_t       successor;
  walk_t       setup_entry;
  logic [2:0]  active_index;
  walk_t       store [8];

  // Look up c of the k0 table as two partial sums of shifted Ncb
  logic [21:0] ncb_wide;
  logic [21:0] term_high;
  logic [21:0] term_low;

  assign ncb_wide = {7'd0, ncb};

  always_comb begin
    case ({bg, rv})
      3'b001: begin
        term_high = (ncb_wide << 4) + ncb_wide;
        term_low = '0;
      end
      3'b010: begin
        term_high = (ncb_wide << 5) + ncb_wide;
        term_low = '0;
      end
      3'b011: begin
        term_high = (ncb_wide << 5) + (ncb_wide << 4);
        term_low = ncb_wide << 3;
      end
      3'b101: begin
        term_high = (ncb_wide << 3) + (ncb_wide << 2);
        term_low = ncb_wide;
      end
      3'b110: begin
        term_high = (ncb_wide << 4) + (ncb_wide << 3);
        term_low = ncb_wide;
      end
      3'b111: begin
        term_high = (ncb_wide << 5) + (ncb_wide << 3);
        term_low = (ncb_wide << 1) + ncb_wide;
      end
      default: begin
        term_high = '0;
        term_low = '0;
      end
    endcase
  end

  // Size Nz*Zc and banks*rows
  logic [14:0] lifted_size;
  logic [11:0] rows_wide;

  assign lifted_size = bg ? 15'({zc_three, 4'd0} + {5'd0, zc, 1'b0})
                          : 15'({zc, 6'd0} + {5'd0, zc, 1'b0});
  assign rows_wide = {3'd0, rows};

  // Rank of k0 among valid positions
  logic [14:0] start_rank;

  always_comb begin
    if (!has_filler || (k0 < filler_start)) begin
      start_rank = k0;
    end else if ({1'b0, k0} < filler_end) begin
      start_rank = filler_start;
    end else begin
      start_rank = k0 - filler_count;
    end
  end

  // Step the rank by L mod the valid count
  logic [15:0] rank_sum;
  logic [15:0] rank_wrapped;
  logic [14:0] rank_next;

  assign rank_sum = {1'b0, rank} + {1'b0, rank_step};
  assign rank_wrapped = rank_sum - {1'b0, valid_count};
  assign rank_next = rank_wrapped[15] ? rank_sum[14:0] : rank_wrapped[14:0];

  // Place a word on a logical bank and row
  function automatic walk_t place(input logic [14:0] position, input logic [14:0] distance,
                                  input logic ahead, input logic [11:0] word,
                                  input logic [2:0] bank, input logic [7:0] quotient);
    walk_t result;
    result.position = position;
    result.distance = distance;
    result.distant = distance[14:5] != 10'd0;
    result.before_filler = ahead;
    if (word >= tail_start) begin
      result.bank = banks;
      result.row = start_row + 8'(word - tail_start);
    end else begin
      result.bank = bank;
      result.row = start_row + quotient;
    end
    return result;
  endfunction

  // Run the setup sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SETUP_IDLE;
    end else if (setup_start) begin
      state <= SETUP_SIZE;
    end else begin
      case (state)
        SETUP_SIZE: state <= SETUP_PRODUCT;
        SETUP_PRODUCT: state <= SETUP_START;
        SETUP_START: begin
          if (long_count == 5'd0) begin
            state <= SETUP_RANK;
          end
        end
        SETUP_RANK: begin
          if (!small_busy) begin
            state <= SETUP_MODULO;
          end
        end
        SETUP_MODULO: begin
          if (long_count == 5'd0) begin
            state <= SETUP_TARGET;
          end
        end
        SETUP_TARGET: begin
          if (!small_busy) begin
            state <= SETUP_POSITION;
          end
        end
        SETUP_POSITION: state <= SETUP_DIVIDE;
        SETUP_DIVIDE: state <= SETUP_WRITE;
        SETUP_WRITE: begin
          if (!small_busy) begin
            state <= ({1'b0, row_index} == qm - 4'd1) ? SETUP_FINISH : SETUP_POSITION;
          end
        end
        SETUP_FINISH: state <= SETUP_DONE;
        default: state <= state;
      endcase
    end
  end

  assign setup_done = (state == SETUP_DONE);
  assign row_length = length_per_row;

  // Derive sizes and L for the powers of two
  always_ff @(posedge clk) begin
    if (state == SETUP_SIZE) begin
      product_high <= term_high;
      product_low <= term_low;
      zc_three <= {2'd0, zc} + {1'b0, zc, 1'b0};
      tail_partial <= (banks[0] ? rows_wide : 12'd0) + (banks[1] ? {rows_wide[10:0], 1'b0} : 12'd0);
      filler_end <= {1'b0, filler_start} + {1'b0, filler_count};
      valid_count <= ncb - filler_count;
      has_filler <= filler_count != 15'd0;
      case (qm)
        4'd2: length_per_row <= {1'b0, e[16:1]};
        4'd4: length_per_row <= {2'd0, e[16:2]};
        4'd8: length_per_row <= {3'd0, e[16:3]};
        default: length_per_row <= e;
      endcase
    end else if ((state == SETUP_RANK) && (qm == 4'd6) && !small_busy) begin
      length_per_row <= small_quotient[16:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_PRODUCT) begin
      tail_start <= tail_partial + (banks[2] ? {rows_wide[9:0], 2'd0} : 12'd0);
    end
  end

  assign tail_last = tail_start - 12'd1;

  // Divide for k0 with the quotient scaled by Zc, then for L mod the valid count
  logic [31:0] long_wide;
  logic        long_fits;

  assign long_wide = {10'd0, long_remainder};
  assign long_fits = long_wide >= long_divisor;

  always_ff @(posedge clk) begin
    case (state)
      SETUP_PRODUCT: begin
        long_remainder <= product_high + product_low;
        long_divisor <= {11'd0, lifted_size, 6'd0};
        long_addend <= {zc, 6'd0};
        long_count <= 5'd7;
        k0 <= '0;
      end
      SETUP_START: begin
        if (long_count != 5'd0) begin
          if (long_fits) begin
            long_remainder <= 22'(long_wide - long_divisor);
            k0 <= k0 + long_addend;
          end
          long_divisor <= long_divisor >> 1;
          long_addend <= long_addend >> 1;
          long_count <= long_count - 5'd1;
        end
      end
      SETUP_RANK: begin
        long_remainder <= {5'd0, length_per_row};
        if (qm == 4'd6) begin
          long_remainder <= {5'd0, small_quotient[16:0]};
        end
        long_divisor <= {1'b0, valid_count, 16'd0};
        long_count <= 5'd17;
      end
      SETUP_MODULO: begin
        if ((long_count != 5'd0) && (long_remainder[16:0] >= {2'd0, valid_count})) begin
          if (long_fits) begin
            long_remainder <= 22'(long_wide - long_divisor);
          end
          long_divisor <= long_divisor >> 1;
          long_count <= long_count - 5'd1;
        end else begin
          long_count <= 5'd0;
        end
      end
      default: begin
      end
    endcase
  end

  // Walk the row starts
  always_ff @(posedge clk) begin
    case (state)
      SETUP_RANK: begin
        rank <= start_rank;
        row_index <= '0;
      end
      SETUP_TARGET: begin
        rank_step <= long_remainder[14:0];
      end
      SETUP_POSITION: begin
        row_position <= (has_filler && (rank >= filler_start)) ? rank + filler_count : rank;
        rank <= rank_next;
      end
      SETUP_DIVIDE: begin
        row_before <= has_filler && (row_position < filler_start);
        row_distance <= (has_filler && (row_position < filler_start)) ? filler_start - row_position
                                                                       : ncb - row_position;
      end
      SETUP_WRITE: begin
        if (!small_busy) begin
          row_index <= row_index + 3'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // Set the filler and wrap targets
  // A filler range that starts at 0 makes the wrap land after it. A filler range that ends at
  // Ncb is left as a wrap is, at position 0 with the filler start as the next boundary.
  logic [14:0] filler_end_short;
  logic        filler_reaches_end;

  assign filler_end_short = filler_end[14:0];
  assign filler_reaches_end = filler_end >= {1'b0, ncb};

  always_ff @(posedge clk) begin
    if ((state == SETUP_TARGET) && !small_busy) begin
      if (has_filler && (filler_start == 15'd0) && !filler_reaches_end) begin
        wrap_target <= place(filler_end_short, ncb - filler_end_short, 1'b0,
                             {1'b0, filler_end[14:4]}, small_remainder, small_quotient[7:0]);
      end else begin
        wrap_target <= place(15'd0, has_filler ? filler_start : ncb, has_filler,
                             12'd0, 3'd0, 8'd0);
      end
      if (filler_reaches_end) begin
        filler_target <= place(15'd0, filler_start, 1'b1, 12'd0, 3'd0, 8'd0);
      end else begin
        filler_target <= place(filler_end_short, ncb - filler_end_short, 1'b0,
                               {1'b0, filler_end[14:4]}, small_remainder, small_quotient[7:0]);
      end
    end
  end

  // Start the small divider for E/6, the filler end word and each row word
  always_comb begin
    small_start = 1'b0;
    small_dividend = '0;
    small_steps = 3'd4;
    small_start_divisor = banks;
    case (state)
      SETUP_SIZE: begin
        small_start = qm == 4'd6;
        small_dividend = {2'd0, e[16:1]};
        small_steps = 3'd6;
        small_start_divisor = 3'd3;
      end
      SETUP_RANK: begin
        small_start = !small_busy;
        small_dividend = {filler_end[15:4], 6'd0};
      end
      SETUP_DIVIDE: begin
        small_start = 1'b1;
        small_dividend = {1'b0, row_position[14:4], 6'd0};
      end
      default: begin
      end
    endcase
  end

  // Divide three bits a cycle by a divisor under eight
  logic [17:0] divide_work;
  logic [17:0] divide_quotient;
  logic [2:0]  divide_remainder;

  always_comb begin
    logic [3:0] partial;
    divide_work = small_work;
    divide_quotient = small_quotient;
    divide_remainder = small_remainder;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      partial = {divide_remainder, divide_work[17]};
      divide_work = {divide_work[16:0], 1'b0};
      if (partial >= {1'b0, small_divisor}) begin
        divide_remainder = 3'(partial - {1'b0, small_divisor});
        divide_quotient = {divide_quotient[16:0], 1'b1};
      end else begin
        divide_remainder = partial[2:0];
        divide_quotient = {divide_quotient[16:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      small_busy <= 1'b0;
    end else if (small_start) begin
      small_busy <= 1'b1;
    end else if (small_count == 3'd1) begin
      small_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (small_start) begin
      small_work <= small_dividend;
      small_quotient <= '0;
      small_remainder <= '0;
      small_count <= small_steps;
      small_divisor <= small_start_divisor;
    end else if (small_busy) begin
      small_work <= divide_work;
      small_quotient <= divide_quotient;
      small_remainder <= divide_remainder;
      small_count <= small_count - 3'd1;
    end
  end

  // Place the row start
  assign setup_entry = place(row_position, row_distance, row_before, {1'b0, row_position[14:4]},
                             small_remainder, small_quotient[7:0]);

  // Find the word after the active one
  always_comb begin
    successor = active;
    if ({1'b0, active.position[14:4]} == tail_last) begin
      successor.bank = banks;
      successor.row = start_row;
    end else if (active.bank == banks) begin
      successor.row = active.row + 8'd1;
    end else if (active.bank == banks - 3'd1) begin
      successor.bank = 3'd0;
      successor.row = active.row + 8'd1;
    end else begin
      successor.bank = active.bank + 3'd1;
    end
  end

  // Step the active row past a piece of step_remaining or up to its boundary
  logic       boundary_hit;
  logic       lane_carry;

  assign walk_span = active.distant ? 5'd31 : active.distance[4:0];
  assign boundary_hit = walk_span <= step_remaining;
  assign lane_carry = ({1'b0, active.position[3:0]} + step_remaining) >= 5'd16;

  always_comb begin
    if (boundary_hit) begin
      stepped = active.before_filler ? filler_target : wrap_target;
    end else begin
      stepped = lane_carry ? successor : active;
      stepped.position = active.position + {10'd0, step_remaining};
      stepped.distance = active.distance - {10'd0, step_remaining};
      stepped.distant = stepped.distance[14:5] != 10'd0;
    end
  end

  assign active_next = step ? stepped : active;

  // Read the row to load, row 0 at the end of the setup
  // The read is an AND-OR tree on one-hot selects, fewer cells than a
  // multiplexer tree.
  logic  finish;
  walk_t store_row;

  assign finish = state == SETUP_FINISH;

  always_comb begin
    store_row = '0;
    for (int index = 0; index < 8; index++) begin
      store_row = store_row
                | (store[index] & {$bits(walk_t){finish ? (index == 0) : (row_load_index == 3'(index))}});
    end
  end

  // Swap rows between segments
  always_ff @(posedge clk) begin
    if (finish) begin
      active <= store_row;
      active_index <= '0;
    end else if (row_load) begin
      active <= (row_load_index == active_index) ? active_next : store_row;
      active_index <= row_load_index;
    end else if (step) begin
      active <= stepped;
    end
  end

  // Hold one walk state per row in gated flip-flops
  logic  store_write;
  walk_t store_data;

  assign store_write = (state == SETUP_WRITE) && !small_busy;
  assign store_data = store_write ? setup_entry : active_next;

  for (genvar index = 0; index < 8; index++) begin : row_store
    logic  store_clock;
    walk_t store_entry;

    rdm_clock_gate store_gate (
      .clk        (clk),
      .enable     ((store_write && (row_index == 3'(index))) || (row_load && (active_index == 3'(index)))),
      .test_enable(test_enable),
      .gated_clk  (store_clock)
    );

    always_ff @(posedge store_clock) begin
      store_entry <= store_data;
    end

    assign store[index] = store_entry;
  end

  // Drive the walk outputs
  assign walk_lane = active.position[3:0];
  assign walk_bank = active.bank;
  assign walk_row = active.row;
  assign walk_next_bank = successor.bank;
  assign walk_next_row = successor.row;

endmodule
