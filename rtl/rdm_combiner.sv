// Saturating combiner

module rdm_combiner
  import rdm_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Word requests
  input  logic         request_valid,
  output logic         request_ready,
  input  request_t     request,

  // Remap in the arbiter
  output logic         remap_valid,
  output logic [2:0]   remap_slot,
  output logic [2:0]   remap_bank,
  output logic [7:0]   remap_row,
  input  logic [3:0]   remap_physical_bank,
  input  logic [7:0]   remap_physical_row,

  // Bank read
  output logic         combiner_read_valid,
  output logic [3:0]   combiner_read_bank,
  output logic [7:0]   combiner_read_row,
  input  logic         combiner_read_grant,
  input  logic [127:0] combiner_read_data,

  // Write-back
  output logic         combiner_write_valid,
  output logic [3:0]   combiner_write_bank,
  output logic [7:0]   combiner_write_row,
  output logic [127:0] combiner_write_data,

  // Last request of a block written
  output logic         complete_valid,
  output logic [2:0]   complete_slot
);

  // Stage 1, accepted request
  logic     accept_valid;
  request_t accept_request;

  // Stage 2, remapped request waiting for its read grant
  logic         access_valid;
  logic [3:0]   access_bank;
  logic [7:0]   access_row;
  logic [15:0]  access_mask;
  logic [127:0] access_llr;
  logic [2:0]   access_slot;
  logic         access_last;

  // Stage 3, bank read in flight
  logic         fetch_valid;
  logic [3:0]   fetch_bank;
  logic [7:0]   fetch_row;
  logic [15:0]  fetch_mask;
  logic [127:0] fetch_llr;
  logic [2:0]   fetch_slot;
  logic         fetch_last;

  // Stage 4, old word registered and sum computed
  logic         add_valid;
  logic [3:0]   add_bank;
  logic [7:0]   add_row;
  logic [15:0]  add_mask;
  logic [127:0] add_llr;
  logic [2:0]   add_slot;
  logic         add_last;
  logic [127:0] add_old;
  logic         forward_recent;
  logic         forward_older;

  // Stage 5, write-back
  logic         write_valid;
  logic [3:0]   write_bank;
  logic [7:0]   write_row;
  logic [127:0] write_sum;
  logic [2:0]   write_slot;
  logic         write_last;

  // Stage 6, the word written one cycle before
  logic [127:0] written_sum;

  // Move stages 1 and 2 only when the read is granted
  logic access_advance;
  logic accept_advance;

  assign access_advance = !access_valid || combiner_read_grant;
  assign accept_advance = !accept_valid || access_advance;
  assign request_ready = accept_advance && !reset;

  // Accept a request
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_valid <= 1'b0;
    end else if (accept_advance) begin
      accept_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept_advance && request_valid) begin
      accept_request <= request;
    end
  end

  // Remap to a physical bank and row
  assign remap_valid = accept_valid;
  assign remap_slot = accept_request.slot;
  assign remap_bank = accept_request.bank;
  assign remap_row = accept_request.row;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else if (access_advance) begin
      access_valid <= accept_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_advance && accept_valid) begin
      access_bank <= remap_physical_bank;
      access_row <= remap_physical_row;
      access_mask <= accept_request.mask;
      access_llr <= accept_request.llr;
      access_slot <= accept_request.slot;
      access_last <= accept_request.last;
    end
  end

  // Ask for the bank read
  assign combiner_read_valid = access_valid;
  assign combiner_read_bank = access_bank;
  assign combiner_read_row = access_row;

  // Follow the read, stages 3 to 6 never stall
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      fetch_valid <= combiner_read_grant;
      add_valid <= fetch_valid;
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= access_bank;
    fetch_row <= access_row;
    fetch_mask <= access_mask;
    fetch_llr <= access_llr;
    fetch_slot <= access_slot;
    fetch_last <= access_last;
  end

  // Find older writes to the same word that the read missed. The request
  // one stage ahead writes after this read, and so does the one two stages
  // ahead. The one three ahead blocked the read by holding the bank.
  always_ff @(posedge clk) begin
    forward_recent <= fetch_valid && add_valid && (fetch_bank == add_bank) && (fetch_row == add_row);
    forward_older <= fetch_valid && write_valid && (fetch_bank == write_bank) && (fetch_row == write_row);
  end

  // Register the old word at the consumer
  always_ff @(posedge clk) begin
    add_bank <= fetch_bank;
    add_row <= fetch_row;
    add_mask <= fetch_mask;
    add_llr <= fetch_llr;
    add_slot <= fetch_slot;
    add_last <= fetch_last;
    add_old <= combiner_read_data;
  end

  // Pick the newest value of the word
  logic [127:0] base;

  always_comb begin
    if (forward_recent) begin
      base = write_sum;
    end else if (forward_older) begin
      base = written_sum;
    end else begin
      base = add_old;
    end
  end

  // Add each masked lane with saturation
  logic [127:0] sum;

  always_comb begin
    for (int l = 0; l < WORD_LANES; l++) begin
      logic [7:0] old_value;
      logic [7:0] llr_value;
      logic [7:0] total;
      logic       overflow;

      old_value = base[8*l +: 8];
      llr_value = add_llr[8*l +: 8];
      total = old_value + llr_value;
      overflow = (old_value[7] == llr_value[7]) && (total[7] != old_value[7]);
      if (!add_mask[l]) begin
        sum[8*l +: 8] = old_value;
      end else if (overflow) begin
        sum[8*l +: 8] = old_value[7] ? 8'h80 : 8'h7f;
      end else begin
        sum[8*l +: 8] = total;
      end
    end
  end

  // Register the sum for write-back
  always_ff @(posedge clk) begin
    write_bank <= add_bank;
    write_row <= add_row;
    write_sum <= sum;
    write_slot <= add_slot;
    write_last <= add_last;
    written_sum <= write_sum;
  end

  assign combiner_write_valid = write_valid;
  assign combiner_write_bank = write_bank;
  assign combiner_write_row = write_row;
  assign combiner_write_data = write_sum;

  // Report the block's last write
  assign complete_valid = write_valid && write_last;
  assign complete_slot = write_slot;

endmodule
