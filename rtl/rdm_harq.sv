// HARQ streams

module rdm_harq
  import rdm_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              test_enable,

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

  // Load port buffer
  logic [1:0][127:0] entry_data;
  logic [1:0][7:0]   entry_tag;
  logic [1:0]        entry_first;
  logic [1:0]        entry_last;
  logic [1:0]        entry_full;
  logic [1:0]        full_next;
  logic              write_entry;
  logic              read_entry;
  logic              load_room;

  // Load port discard after reset
  logic discarding;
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

  // Load each free entry from the port through a clock gate
  // A free entry follows the port in every cycle, so that the gate enable
  // comes from a flop and harq_ld_valid, which arrives at mid-cycle, stays
  // off the gate.
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic entry_clock;

    rdm_clock_gate entry_gate (
      .clk        (clk),
      .enable     (!entry_full[index]),
      .test_enable(test_enable),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data[index] <= harq_ld_data;
      entry_tag[index] <= harq_ld_tag;
      entry_first[index] <= harq_ld_first;
      entry_last[index] <= harq_ld_last;
    end
  end

  // Present the oldest entry
  logic       head_valid;
  logic [7:0] head_tag;
  logic       head_first;
  logic       head_last;

  assign head_valid = entry_full[read_entry];
  assign head_tag = entry_tag[read_entry];
  assign head_first = entry_first[read_entry];
  assign head_last = entry_last[read_entry];

  // Pass the oldest entry to the load-turn formatter
  logic load_ready;
  logic load_taken;
  logic load_done;

  assign load_ready = load_active && prior_take[load_owner];
  assign load_taken = head_valid && load_ready && !discarding;
  assign load_done = load_taken && prior_take_last[load_owner];

  always_comb begin
    for (int unit = 0; unit < 2; unit++) begin
      prior_valid[unit] = head_valid && load_active && (load_owner == 1'(unit)) && !discarding && !reset;
    end
  end

  assign prior_data = entry_data[read_entry];

  // Discard entries until a first beat shows
  logic discard_taken;

  assign discard_taken = head_valid && discarding && !head_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      discarding <= 1'b1;
    end else if (head_valid && head_first) begin
      discarding <= 1'b0;
    end
  end

  // Fill and empty the entries in turn
  logic push;
  logic pop;

  assign push = harq_ld_valid && harq_ld_ready;
  assign pop = load_taken || discard_taken;

  always_comb begin
    full_next = entry_full;
    if (pop) begin
      full_next[read_entry] = 1'b0;
    end
    if (push) begin
      full_next[write_entry] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_full <= '0;
      write_entry <= 1'b0;
      read_entry <= 1'b0;
      load_room <= 1'b1;
    end else begin
      entry_full <= full_next;
      write_entry <= write_entry ^ push;
      read_entry <= read_entry ^ pop;
      load_room <= !(full_next[0] && full_next[1]);
    end
  end

  // Drive the ready from the room flop
  // The port's 470 ps output budget leaves room for one gate behind a flop
  // at SS, so only the core reset, itself a flop, gates the room flop.
  assign harq_ld_ready = load_room && !reset;

  // Check the framing of each taken prior beat
  logic framing_wrong;

  assign framing_wrong = load_first ? (!head_first || (head_tag != load_tag)) : head_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_pulse <= 1'b0;
    end else begin
      error_pulse <= load_taken && (framing_wrong || (head_last != prior_take_last[load_owner]));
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
