// HARQ streams

module rdm_harq
  import rdm_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // Acceptance order
  input  logic              accept_valid,
  input  logic [2:0]        accept_slot,
  input  logic [7:0]        accept_tag,
  input  logic              accept_prior,
  input  logic              accept_save,

  // HARQ turn, index 0 LDPC and 1 turbo
  input  logic [1:0]        start_request,
  input  logic [1:0][2:0]   start_slot,
  output logic [1:0]        start_grant,

  // Prior beats to the formatters
  output logic [1:0]        prior_valid,
  output logic [127:0]      prior_data,
  input  logic [1:0]        prior_take,
  input  logic [1:0]        prior_take_last,

  // Save beats from the formatters
  input  logic [1:0]        save_valid,
  output logic [1:0]        save_ready,
  input  logic [1:0][127:0] save_data,
  input  logic [1:0]        save_first,
  input  logic [1:0]        save_last,

  // Load port
  input  logic              harq_ld_valid,
  output logic              harq_ld_ready,
  input  logic [127:0]      harq_ld_data,
  input  logic [7:0]        harq_ld_tag,
  input  logic              harq_ld_first,
  input  logic              harq_ld_last,

  // Save port
  output logic              harq_sv_valid,
  input  logic              harq_sv_ready,
  output logic [127:0]      harq_sv_data,
  output logic [7:0]        harq_sv_tag,
  output logic              harq_sv_first,
  output logic              harq_sv_last,

  // Prior framing error
  output logic              prior_error
);

  // Blocks in flight, by slot
  logic [SLOTS-1:0][7:0] slot_tag;
  logic [SLOTS-1:0]      slot_prior;
  logic [SLOTS-1:0]      slot_save;

  // Order queues
  logic [SLOTS-1:0][2:0] load_queue;
  logic [2:0]            load_head;
  logic [2:0]            load_tail;
  logic [3:0]            load_count;
  logic [SLOTS-1:0][2:0] save_queue;
  logic [2:0]            save_head;
  logic [2:0]            save_tail;
  logic [3:0]            save_count;

  // Turns
  logic       load_active;
  logic       load_owner;
  logic [7:0] load_tag;
  logic       load_first;
  logic       save_active;
  logic       save_owner;
  logic [7:0] save_tag;

  // Load port discard after reset
  logic discarding;
  logic discard_seen;
  logic error_pulse;

  // Record each accepted block
  always_ff @(posedge clk) begin
    if (accept_valid) begin
      slot_tag[accept_slot] <= accept_tag;
      slot_prior[accept_slot] <= accept_prior;
      slot_save[accept_slot] <= accept_save;
    end
  end

  // Grant a formatter whose slot heads every queue it uses
  logic [1:0] grant;

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      logic [2:0] slot;
      logic       load_ok;
      logic       save_ok;
      slot = start_slot[unit];
      load_ok = !slot_prior[slot] || (!load_active && (load_count != 4'd0) && (load_queue[load_head] == slot));
      save_ok = !slot_save[slot] || (!save_active && (save_count != 4'd0) && (save_queue[save_head] == slot));
      grant[unit] = start_request[unit] && load_ok && save_ok && !reset;
    end
  end

  assign start_grant = grant;

  // Pass the load port to the load-turn formatter
  // prior_take acts as the formatter's ready for a prior beat and does not
  // depend on prior_valid, so harq_ld_ready has no path from harq_ld_valid.
  logic load_ready;
  logic load_taken;
  logic load_done;

  assign load_ready = load_active && prior_take[load_owner];
  assign load_taken = harq_ld_valid && load_ready && !discarding;
  assign load_done = load_taken && prior_take_last[load_owner];

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      prior_valid[unit] = harq_ld_valid && load_active && (load_owner == 1'(unit)) && !discarding && !reset;
    end
  end

  assign prior_data = harq_ld_data;

  // Discard at half rate until a first beat shows
  // The port is sampled one cycle and taken the next, so a beat with
  // harq_ld_first is never taken by the discard and ready never waits on valid.
  logic discard_ready;

  assign discard_ready = discarding && discard_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      discarding <= 1'b1;
      discard_seen <= 1'b0;
    end else begin
      if (discarding && harq_ld_valid && harq_ld_first) begin
        discarding <= 1'b0;
      end
      discard_seen <= discarding && harq_ld_valid && !harq_ld_first && !discard_ready;
    end
  end

  assign harq_ld_ready = (discarding ? discard_ready : load_ready) && !reset;

  // Check the framing of each taken prior beat
  logic framing_wrong;

  assign framing_wrong = load_first ? (!harq_ld_first || (harq_ld_tag != load_tag)) : harq_ld_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_pulse <= 1'b0;
    end else begin
      error_pulse <= load_taken && (framing_wrong || (harq_ld_last != prior_take_last[load_owner]));
    end
  end

  assign prior_error = error_pulse;

  // Pass the save-turn formatter's beats to the save port
  logic save_taken;

  assign harq_sv_valid = save_active && save_valid[save_owner] && !reset;
  assign harq_sv_data = save_data[save_owner];
  assign harq_sv_tag = save_tag;
  assign harq_sv_first = save_first[save_owner];
  assign harq_sv_last = save_last[save_owner];
  assign save_taken = harq_sv_valid && harq_sv_ready;

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      save_ready[unit] = harq_sv_ready && save_active && (save_owner == 1'(unit)) && !reset;
    end
  end

  // Hand out and end the turns
  logic load_granted;
  logic save_granted;
  logic save_done;

  assign load_granted = (grant[0] && slot_prior[start_slot[0]]) || (grant[1] && slot_prior[start_slot[1]]);
  assign save_granted = (grant[0] && slot_save[start_slot[0]]) || (grant[1] && slot_save[start_slot[1]]);
  assign save_done = save_taken && harq_sv_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
      load_first <= 1'b0;
    end else if (load_granted) begin
      load_active <= 1'b1;
      load_first <= 1'b1;
      load_owner <= (grant[0] && slot_prior[start_slot[0]]) ? 1'b0 : 1'b1;
      load_tag <= slot_tag[(grant[0] && slot_prior[start_slot[0]]) ? start_slot[0] : start_slot[1]];
    end else if (load_taken) begin
      load_first <= 1'b0;
      if (load_done) begin
        load_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      save_active <= 1'b0;
      save_owner <= 1'b0;
    end else if (save_granted) begin
      save_active <= 1'b1;
      save_owner <= (grant[0] && slot_save[start_slot[0]]) ? 1'b0 : 1'b1;
      save_tag <= slot_tag[(grant[0] && slot_save[start_slot[0]]) ? start_slot[0] : start_slot[1]];
    end else if (save_done) begin
      save_active <= 1'b0;
    end
  end

  // Queue blocks in acceptance order and pop them at the end of their turn
  logic load_push;
  logic save_push;

  assign load_push = accept_valid && accept_prior;
  assign save_push = accept_valid && accept_save;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_head <= '0;
      load_tail <= '0;
      load_count <= '0;
    end else begin
      if (load_push) begin
        load_queue[load_tail] <= accept_slot;
        load_tail <= load_tail + 3'd1;
      end
      if (load_done) begin
        load_head <= load_head + 3'd1;
      end
      load_count <= load_count + {3'd0, load_push} - {3'd0, load_done};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      save_head <= '0;
      save_tail <= '0;
      save_count <= '0;
    end else begin
      if (save_push) begin
        save_queue[save_tail] <= accept_slot;
        save_tail <= save_tail + 3'd1;
      end
      if (save_done) begin
        save_head <= save_head + 3'd1;
      end
      save_count <= save_count + {3'd0, save_push} - {3'd0, save_done};
    end
  end

endmodule
