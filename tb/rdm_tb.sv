// Top-level testbench of rdm

module rdm_tb;

  // Entry kinds of the case files
  localparam logic [7:0] KIND_END    = 8'h00;
  localparam logic [7:0] KIND_BEAT   = 8'h01;
  localparam logic [7:0] KIND_WAIT   = 8'h02;
  localparam logic [7:0] KIND_SIGNAL = 8'h03;
  localparam logic [7:0] KIND_DELAY  = 8'h04;
  localparam logic [7:0] KIND_MODE   = 8'h05;
  localparam logic [7:0] KIND_MARK   = 8'h06;
  localparam logic [7:0] KIND_WRITE  = 8'h10;
  localparam logic [7:0] KIND_READ   = 8'h11;
  localparam logic [7:0] KIND_POLL   = 8'h12;
  localparam logic [7:0] KIND_RESET  = 8'h13;
  localparam logic [7:0] KIND_IRQ    = 8'h14;

  // Beat flags
  localparam int FLAG_FIRST        = 0;
  localparam int FLAG_LAST         = 1;
  localparam int FLAG_FIGURE_START = 2;
  localparam int FLAG_FIGURE_END   = 3;
  localparam int FLAG_CONTINUOUS   = 4;

  // Register access flags and responses
  localparam int RESPONSE_OKAY    = 0;
  localparam int RESPONSE_ERROR   = 1;
  localparam int RESPONSE_EITHER  = 2;
  localparam int RESPONSE_ABORTED = 3;
  localparam int FLAG_ALTERNATIVE = 2;
  localparam int FLAG_SAME_CHOICE = 3;
  localparam int FLAG_AFTER_WRITE = 4;
  localparam int FLAG_NOW         = 5;
  localparam int FLAG_FOLLOW      = 6;

  // Stream numbers
  localparam int DMP   = 0;
  localparam int PRIOR = 1;
  localparam int LDPC  = 0;
  localparam int TURBO = 1;
  localparam int SAVE  = 2;

  // Limits
  // Hold the 16,634 demapper entries of the backlog run
  localparam int DEPTH         = 32768;
  localparam int CYCLE_LIMIT   = 120000;
  localparam int STALL_LIMIT   = 20000;
  localparam int REPORT_LIMIT  = 12;
  localparam int ERROR_LIMIT   = 200;
  localparam int DRAIN_CYCLES  = 300;
  localparam int BUS_TIMEOUT   = 400;

  typedef logic [191:0] entry_t;

  // Run settings
  string test;
  real   period_ns;
  int    seed;
  int    clk_high_ps;
  int    clk_low_ps;

  // Clocks
  logic clk;
  logic hclk;

  // Core reset and demapper
  logic         rst_n;
  logic         dmp_valid;
  logic         dmp_ready;
  logic [63:0]  dmp_llr;
  logic [7:0]   dmp_tag;
  logic         dmp_first;
  logic         dmp_last;

  // Fronthaul
  logic         fh_in_valid;
  logic [255:0] fh_in_data;
  logic         fh_out_valid;
  logic [255:0] fh_out_data;

  // Decoders
  logic         ldpc_valid;
  logic         ldpc_ready;
  logic [127:0] ldpc_llr;
  logic [7:0]   ldpc_tag;
  logic         ldpc_last;
  logic         turbo_valid;
  logic         turbo_ready;
  logic [95:0]  turbo_llr;
  logic [7:0]   turbo_tag;
  logic         turbo_last;

  // HARQ
  logic         harq_ld_valid;
  logic         harq_ld_ready;
  logic [127:0] harq_ld_data;
  logic [7:0]   harq_ld_tag;
  logic         harq_ld_first;
  logic         harq_ld_last;
  logic         harq_sv_valid;
  logic         harq_sv_ready;
  logic [127:0] harq_sv_data;
  logic [7:0]   harq_sv_tag;
  logic         harq_sv_first;
  logic         harq_sv_last;

  // AHB-Lite
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         ahb_irq;

  // Scan, held off
  logic         scan_en;
  logic [45:0]  scan_in;
  logic [45:0]  scan_out;

  // Design under test
  rdm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .dmp_valid     (dmp_valid),
    .dmp_ready     (dmp_ready),
    .dmp_llr       (dmp_llr),
    .dmp_tag       (dmp_tag),
    .dmp_first     (dmp_first),
    .dmp_last      (dmp_last),
    .fh_in_valid   (fh_in_valid),
    .fh_in_data    (fh_in_data),
    .fh_out_valid  (fh_out_valid),
    .fh_out_data   (fh_out_data),
    .ldpc_valid    (ldpc_valid),
    .ldpc_ready    (ldpc_ready),
    .ldpc_llr      (ldpc_llr),
    .ldpc_tag      (ldpc_tag),
    .ldpc_last     (ldpc_last),
    .turbo_valid   (turbo_valid),
    .turbo_ready   (turbo_ready),
    .turbo_llr     (turbo_llr),
    .turbo_tag     (turbo_tag),
    .turbo_last    (turbo_last),
    .harq_ld_valid (harq_ld_valid),
    .harq_ld_ready (harq_ld_ready),
    .harq_ld_data  (harq_ld_data),
    .harq_ld_tag   (harq_ld_tag),
    .harq_ld_first (harq_ld_first),
    .harq_ld_last  (harq_ld_last),
    .harq_sv_valid (harq_sv_valid),
    .harq_sv_ready (harq_sv_ready),
    .harq_sv_data  (harq_sv_data),
    .harq_sv_tag   (harq_sv_tag),
    .harq_sv_first (harq_sv_first),
    .harq_sv_last  (harq_sv_last),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // Case files
  entry_t ahb_memory   [DEPTH];
  entry_t dmp_memory   [DEPTH];
  entry_t prior_memory [DEPTH];
  entry_t ldpc_memory  [DEPTH];
  entry_t turbo_memory [DEPTH];
  entry_t save_memory  [DEPTH];

  // Events and run state
  bit      event_set   [256];
  longint  event_cycle [256];
  longint  cycle;
  longint  last_progress;
  int      errors;
  int      resets_released;
  bit      started;
  bit      finishing;
  bit      core_reset_busy;
  int      reset_low_edges;
  int      reset_quiet_edges;

  // Source state (demapper, load stream)
  int      source_index   [2];
  bit      source_valid   [2];
  int      source_percent [2];
  int      source_delay   [2];
  bit      source_done    [2];
  entry_t  source_entry   [2];
  longint  figure_start;

  // Sink state (LDPC, turbo, save)
  int      sink_index      [3];
  bit      sink_ready      [3];
  int      sink_percent    [3];
  int      sink_delay      [3];
  bit      sink_done       [3];
  int      sink_seen       [3];
  int      sink_reports    [3];
  int      sink_beats      [3];
  bit      sink_holding    [3];
  logic [137:0] sink_held  [3];
  bit      sink_figure     [3];
  longint  sink_start      [3];
  int      sink_expected   [3];
  bit      sink_continuous [3];
  int      sink_bubbles    [3];

  // Outputs sampled at the falling edge
  bit           sampled_dmp_ready;
  bit           sampled_ld_ready;
  bit           sampled_valid [3];
  logic [127:0] sampled_data  [3];
  logic [7:0]   sampled_tag   [3];
  bit           sampled_first [3];
  bit           sampled_last  [3];
  bit           sampled_fh_valid;
  logic [255:0] sampled_fh_data;
  bit           sampled_hreadyout;
  bit           sampled_hresp;
  logic [31:0]  sampled_hrdata;
  bit           sampled_irq;

  // Fronthaul history
  bit           fh_history_valid [4];
  logic [255:0] fh_history_data  [4];
  longint       fh_checked;
  int           fh_reports;

  // Bus state
  int      bus_index;
  int      transfer_starts;
  int      last_write_response;
  int      last_choice;
  bit      fabric_pending;
  bit      fabric_active;
  int      fabric_countdown;
  int      fabric_left;
  int      fabric_length;
  longint  hclk_edges;
  int      core_plan_delay;
  int      core_plan_length;
  bit      core_plan_now;
  int      core_plan_starts;

  // Read data held between transfers
  bit           hrdata_hold;
  logic [31:0]  hrdata_held;

  // Names for reports
  function automatic string sink_name(int sink);
    case (sink)
      LDPC:    return "ldpc";
      TURBO:   return "turbo";
      default: return "save";
    endcase
  endfunction

  function automatic string source_name(int source);
    return source == DMP ? "dmp" : "prior";
  endfunction

  // Entry fields
  function automatic logic [7:0] kind_of(entry_t value);
    return value[191:184];
  endfunction

  function automatic int event_of(entry_t value);
    return int'(value[183:176]);
  endfunction

  function automatic int argument_of(entry_t value);
    return int'(value[175:160]);
  endfunction

  function automatic logic [7:0] flags_of(entry_t value);
    return value[159:152];
  endfunction

  function automatic entry_t sink_entry(int sink, int index);
    case (sink)
      LDPC:    return ldpc_memory[index];
      TURBO:   return turbo_memory[index];
      default: return save_memory[index];
    endcase
  endfunction

  function automatic entry_t source_entry_at(int source, int index);
    return source == DMP ? dmp_memory[index] : prior_memory[index];
  endfunction

  // Failure report
  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void set_event(int number);
    if (!event_set[number]) begin
      event_set[number] = 1;
      event_cycle[number] = cycle;
    end
  endfunction

  function automatic bit chance(int percent);
    return percent >= 100 || ($urandom % 100) < percent;
  endfunction

  // Load one stream of the run
  task automatic load(string stream, output bit missing);
    string path;
    int    handle;
    path = {"tests/cases/", test, "/", stream, ".hex"};
    handle = $fopen(path, "r");
    missing = handle == 0;
    if (missing) begin
      $display("ERROR: case file %s not found", path);
      return;
    end
    $fclose(handle);
    case (stream)
      "ahb":   $readmemh(path, ahb_memory);
      "dmp":   $readmemh(path, dmp_memory);
      "prior": $readmemh(path, prior_memory);
      "ldpc":  $readmemh(path, ldpc_memory);
      "turbo": $readmemh(path, turbo_memory);
      default: $readmemh(path, save_memory);
    endcase
  endtask

  // Clear every memory, so that unread entries end the stream
  task automatic clear_memories();
    for (int i = 0; i < DEPTH; i++) begin
      ahb_memory[i] = '0;
      dmp_memory[i] = '0;
      prior_memory[i] = '0;
      ldpc_memory[i] = '0;
      turbo_memory[i] = '0;
      save_memory[i] = '0;
    end
  endtask

  // Clock generators
  initial begin
    clk = 1'b0;
    wait (clk_high_ps > 0);
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Give hclk an odd phase so that its edges sweep across clk
  initial begin
    hclk = 1'b0;
    #(371ps);
    forever begin
      hclk = 1'b1;
      #(1250ps);
      hclk = 1'b0;
      #(1250ps);
    end
  end

  // Sample clk outputs in mid-cycle
  always @(negedge clk) begin
    sampled_dmp_ready = dmp_ready;
    sampled_ld_ready  = harq_ld_ready;
    sampled_valid[LDPC]  = ldpc_valid;
    sampled_data[LDPC]   = ldpc_llr;
    sampled_tag[LDPC]    = ldpc_tag;
    sampled_first[LDPC]  = 1'b0;
    sampled_last[LDPC]   = ldpc_last;
    sampled_valid[TURBO] = turbo_valid;
    sampled_data[TURBO]  = {32'h0, turbo_llr};
    sampled_tag[TURBO]   = turbo_tag;
    sampled_first[TURBO] = 1'b0;
    sampled_last[TURBO]  = turbo_last;
    sampled_valid[SAVE]  = harq_sv_valid;
    sampled_data[SAVE]   = harq_sv_data;
    sampled_tag[SAVE]    = harq_sv_tag;
    sampled_first[SAVE]  = harq_sv_first;
    sampled_last[SAVE]   = harq_sv_last;
    sampled_fh_valid = fh_out_valid;
    sampled_fh_data  = fh_out_data;
  end

  // Sample hclk outputs in mid-cycle
  always @(negedge hclk) begin
    sampled_hreadyout = ahb_hreadyout;
    sampled_hresp     = ahb_hresp;
    sampled_hrdata    = ahb_hrdata;
    sampled_irq       = ahb_irq;
  end

  // Check that the read data holds between transfers. The slave loads
  // ahb_hrdata only for a transfer, so it keeps the last one's data until
  // the next address phase is taken or the fabric reset acts.
  always @(negedge hclk) begin
    if (hrdata_hold && ahb_hrdata !== hrdata_held) begin
      fail($sformatf("bus: ahb_hrdata changed from %h to %h between transfers", hrdata_held,
                     ahb_hrdata));
      hrdata_hold = 1'b0;
    end
  end

  // Random demapper and load payloads while idle
  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [255:0] random_sample();
    return {random_word(), random_word()};
  endfunction

  // Fronthaul: drive random samples, check the output of two edges before
  task automatic fronthaul_step();
    if (fh_checked >= 3) begin
      if (sampled_fh_valid !== fh_history_valid[(cycle - 3) % 4]
          || (fh_history_valid[(cycle - 3) % 4]
              && sampled_fh_data !== fh_history_data[(cycle - 3) % 4])) begin
        if (fh_reports < REPORT_LIMIT)
          fail($sformatf("fronthaul out valid %0b data %h, sent valid %0b data %h",
                         sampled_fh_valid, sampled_fh_data,
                         fh_history_valid[(cycle - 3) % 4], fh_history_data[(cycle - 3) % 4]));
        else
          errors++;
        fh_reports++;
      end
    end
    fh_history_valid[cycle % 4] = ($urandom % 4) != 0;
    fh_history_data[cycle % 4]  = random_sample();
    fh_in_valid <= fh_history_valid[cycle % 4];
    fh_in_data  <= fh_history_data[cycle % 4];
    fh_checked++;
  endtask

  // Check that no port moves while the core reset has had time to act
  task automatic reset_port_step();
    if (rst_n === 1'b0) begin
      reset_low_edges++;
      if (reset_low_edges > 3
          && (sampled_dmp_ready || sampled_ld_ready || sampled_valid[LDPC]
              || sampled_valid[TURBO] || sampled_valid[SAVE]))
        fail($sformatf("port active in core reset: dmp_ready %0b ld_ready %0b ldpc %0b turbo %0b save %0b",
                       sampled_dmp_ready, sampled_ld_ready, sampled_valid[LDPC],
                       sampled_valid[TURBO], sampled_valid[SAVE]));
      reset_quiet_edges = 0;
    end
    else begin
      reset_low_edges = 0;
      reset_quiet_edges++;
    end
  endtask

  // Sources: demapper beats and load beats
  task automatic source_step(int source);
    entry_t       current;
    logic [7:0]   flags;
    bit           ready;
    bit           busy;
    int           hold;
    ready = source == DMP ? sampled_dmp_ready : sampled_ld_ready;

    // Retire the beat taken at this edge
    if (source_valid[source] && ready) begin
      current = source_entry[source];
      flags = flags_of(current);
      hold = event_of(current);
      if (source == DMP && hold != 0
          && !(event_set[hold] && event_cycle[hold] <= cycle))
        fail($sformatf("dmp: first beat of tag %h taken before event %0d", current[151:144], hold));
      if (source == DMP && flags[FLAG_FIGURE_END]) begin
        if (test == "workload")
          $display("FIGURE ldpc_entry_cycles %0d", cycle - figure_start);
        else
          $display("dmp: block entered in %0d cycles from its first offer", cycle - figure_start);
      end
      source_valid[source] = 1'b0;
      source_index[source]++;
      last_progress = cycle;
    end

    // Walk to the next beat
    busy = 1'b1;
    while (busy && !source_valid[source]) begin
      current = source_entry_at(source, source_index[source]);
      case (kind_of(current))
        KIND_END: begin
          if (!source_done[source])
            $display("%s: stream done at cycle %0d", source_name(source), cycle);
          source_done[source] = 1'b1;
          busy = 1'b0;
        end
        KIND_WAIT: begin
          if (event_set[event_of(current)])
            source_index[source]++;
          else
            busy = 1'b0;
        end
        KIND_SIGNAL: begin
          set_event(event_of(current));
          source_index[source]++;
        end
        KIND_DELAY: begin
          if (source_delay[source] < 0)
            source_delay[source] = argument_of(current);
          if (source_delay[source] == 0) begin
            source_delay[source] = -1;
            source_index[source]++;
          end
          else begin
            source_delay[source]--;
            busy = 1'b0;
          end
        end
        KIND_MODE: begin
          source_percent[source] = argument_of(current);
          source_index[source]++;
        end
        KIND_BEAT: begin
          if (chance(source_percent[source])) begin
            source_valid[source] = 1'b1;
            source_entry[source] = current;
            flags = flags_of(current);
            if (source == DMP && flags[FLAG_FIGURE_START])
              figure_start = cycle;
          end
          busy = 1'b0;
        end
        default: begin
          fail($sformatf("%s: bad entry %0d kind %h", source_name(source),
                         source_index[source], kind_of(current)));
          source_index[source]++;
        end
      endcase
    end

    // Drive the port, with random payload while idle
    current = source_valid[source] ? source_entry[source] : {64'h0, random_word()};
    flags = source_valid[source] ? flags_of(current) : 8'($urandom);
    if (source == DMP) begin
      dmp_valid <= source_valid[source];
      dmp_llr   <= current[63:0];
      dmp_tag   <= source_valid[source] ? current[151:144] : 8'($urandom);
      dmp_first <= flags[FLAG_FIRST];
      dmp_last  <= flags[FLAG_LAST];
    end
    else begin
      harq_ld_valid <= source_valid[source];
      harq_ld_data  <= current[127:0];
      harq_ld_tag   <= source_valid[source] ? current[151:144] : 8'($urandom);
      harq_ld_first <= flags[FLAG_FIRST];
      harq_ld_last  <= flags[FLAG_LAST];
    end
  endtask

  // Skip a sink past the mark of the latest core reset
  task automatic sink_skip(int sink);
    entry_t current;
    while (sink_seen[sink] < resets_released) begin
      current = sink_entry(sink, sink_index[sink]);
      if (kind_of(current) == KIND_END) begin
        sink_seen[sink] = resets_released;
      end
      else begin
        if (kind_of(current) == KIND_MARK && argument_of(current) > sink_seen[sink])
          sink_seen[sink] = argument_of(current);
        else if (kind_of(current) == KIND_SIGNAL)
          set_event(event_of(current));
        sink_index[sink]++;
      end
    end
    sink_holding[sink] = 1'b0;
    sink_continuous[sink] = 1'b0;
    sink_figure[sink] = 1'b0;
  endtask

  // Compare one output beat with the expected entry
  task automatic sink_compare(int sink, entry_t expected);
    logic [7:0]   flags;
    logic [127:0] mask;
    bit           bad;
    flags = flags_of(expected);
    mask = sink == TURBO ? {32'h0, {96{1'b1}}} : {128{1'b1}};
    bad = kind_of(expected) != KIND_BEAT
          || (sampled_data[sink] & mask) !== (expected[127:0] & mask)
          || sampled_tag[sink] !== expected[151:144]
          || sampled_last[sink] !== flags[FLAG_LAST]
          || (sink == SAVE && sampled_first[sink] !== flags[FLAG_FIRST]);
    if (bad) begin
      if (sink_reports[sink] < REPORT_LIMIT) begin
        if (kind_of(expected) != KIND_BEAT)
          fail($sformatf("%s: unexpected beat tag %h last %0b data %h", sink_name(sink),
                         sampled_tag[sink], sampled_last[sink], sampled_data[sink]));
        else
          fail($sformatf("%s: beat %0d of tag %h\n  got  first %0b last %0b tag %h data %h\n  want first %0b last %0b tag %h data %h",
                         sink_name(sink), sink_beats[sink], expected[151:144],
                         sampled_first[sink], sampled_last[sink], sampled_tag[sink], sampled_data[sink] & mask,
                         flags[FLAG_FIRST], flags[FLAG_LAST], expected[151:144], expected[127:0] & mask));
      end
      else
        errors++;
      sink_reports[sink]++;
    end
  endtask

  // Sinks: LDPC, turbo and save streams
  task automatic sink_step(int sink);
    entry_t     current;
    logic [7:0] flags;
    bit         taken;
    bit         busy;
    longint     drain;
    taken = sink_ready[sink] && sampled_valid[sink];

    // Check valid and payload held until taken, except around a core reset
    if (sink_holding[sink] && reset_quiet_edges > 4 && rst_n === 1'b1
        && (!sampled_valid[sink]
            || {sampled_first[sink], sampled_last[sink], sampled_tag[sink], sampled_data[sink]}
               !== sink_held[sink]))
      fail($sformatf("%s: valid or payload changed before the beat was taken", sink_name(sink)));
    sink_holding[sink] = sampled_valid[sink] && !taken;
    sink_held[sink] = {sampled_first[sink], sampled_last[sink], sampled_tag[sink], sampled_data[sink]};

    // Check the drain rate of a block that asks for it
    if (sink_continuous[sink] && !taken) begin
      if (sink_bubbles[sink] < 4)
        fail($sformatf("%s: no beat at cycle %0d inside a block with ready held high",
                       sink_name(sink), cycle));
      sink_bubbles[sink]++;
    end

    // Note the first valid cycle of a measured block
    current = sink_entry(sink, sink_index[sink]);
    flags = flags_of(current);
    if (kind_of(current) == KIND_BEAT && flags[FLAG_FIGURE_START] && sampled_valid[sink]
        && !sink_figure[sink]) begin
      sink_figure[sink] = 1'b1;
      sink_start[sink] = cycle;
      sink_expected[sink] = argument_of(current);
    end

    // Compare the beat taken at this edge
    if (taken) begin
      if (kind_of(current) == KIND_BEAT && flags[FLAG_CONTINUOUS])
        sink_continuous[sink] = 1'b1;
      sink_compare(sink, current);
      sink_beats[sink]++;
      if (kind_of(current) == KIND_BEAT) begin
        if (flags[FLAG_LAST]) begin
          $display("%s: block %h done, %0d beats, cycle %0d", sink_name(sink),
                   current[151:144], sink_beats[sink], cycle);
          if (sink_figure[sink] && sink == TURBO) begin
            drain = cycle - sink_start[sink] + 1;
            $display("FIGURE turbo_drain_cycles %0d", drain);
            // Check the drain figure that the case states
            if (sink_expected[sink] != 0) begin
              $display("%s: block %h drained in %0d cycles, expected %0d", sink_name(sink),
                       current[151:144], drain, sink_expected[sink]);
              if (drain != longint'(sink_expected[sink]))
                fail($sformatf("%s: block %h drained in %0d cycles instead of %0d",
                               sink_name(sink), current[151:144], drain, sink_expected[sink]));
            end
          end
          sink_figure[sink] = 1'b0;
          sink_continuous[sink] = 1'b0;
          sink_beats[sink] = 0;
        end
        sink_index[sink]++;
        last_progress = cycle;
      end
    end

    // Follow a core reset
    if (resets_released > sink_seen[sink])
      sink_skip(sink);

    // Walk to the next beat and choose ready
    sink_ready[sink] = 1'b0;
    busy = 1'b1;
    while (busy) begin
      current = sink_entry(sink, sink_index[sink]);
      case (kind_of(current))
        KIND_END: begin
          if (!sink_done[sink])
            $display("%s: stream done at cycle %0d", sink_name(sink), cycle);
          sink_done[sink] = 1'b1;
          busy = 1'b0;
        end
        KIND_WAIT: begin
          if (event_set[event_of(current)])
            sink_index[sink]++;
          else
            busy = 1'b0;
        end
        KIND_SIGNAL: begin
          set_event(event_of(current));
          sink_index[sink]++;
        end
        KIND_DELAY: begin
          if (sink_delay[sink] < 0)
            sink_delay[sink] = argument_of(current);
          if (sink_delay[sink] == 0) begin
            sink_delay[sink] = -1;
            sink_index[sink]++;
          end
          else begin
            sink_delay[sink]--;
            busy = 1'b0;
          end
        end
        KIND_MODE: begin
          sink_percent[sink] = argument_of(current);
          sink_index[sink]++;
        end
        KIND_MARK: begin
          if (resets_released >= argument_of(current))
            sink_index[sink]++;
          else
            busy = 1'b0;
        end
        KIND_BEAT: begin
          sink_ready[sink] = chance(sink_percent[sink]);
          busy = 1'b0;
        end
        default: begin
          fail($sformatf("%s: bad entry %0d kind %h", sink_name(sink), sink_index[sink],
                         kind_of(current)));
          sink_index[sink]++;
        end
      endcase
    end

    // Keep ready low at the end, so that an extra beat stays visible
    case (sink)
      LDPC:    ldpc_ready    <= sink_ready[sink];
      TURBO:   turbo_ready   <= sink_ready[sink];
      default: harq_sv_ready <= sink_ready[sink];
    endcase
  endtask

  // Core clock process
  always @(posedge clk) begin
    cycle++;
    fronthaul_step();
    if (started) begin
      reset_port_step();
      for (int sink = 0; sink < 3; sink++)
        sink_step(sink);
      for (int source = 0; source < 2; source++)
        source_step(source);
      if (finishing)
        for (int sink = 0; sink < 3; sink++)
          if (sampled_valid[sink] && sink_done[sink] && sink_reports[sink] < REPORT_LIMIT) begin
            fail($sformatf("%s: beat after the end of the stream, tag %h", sink_name(sink),
                           sampled_tag[sink]));
            sink_reports[sink]++;
          end
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (started && (cycle > CYCLE_LIMIT || cycle - last_progress > STALL_LIMIT)) begin
      $display("ERROR cycle %0d: watchdog, no progress since cycle %0d", cycle, last_progress);
      $display("  bus entry %0d kind %h", bus_index, kind_of(ahb_memory[bus_index]));
      for (int source = 0; source < 2; source++)
        $display("  %s entry %0d kind %h valid %0b", source_name(source), source_index[source],
                 kind_of(source_entry_at(source, source_index[source])), source_valid[source]);
      for (int sink = 0; sink < 3; sink++)
        $display("  %s entry %0d kind %h ready %0b valid %0b", sink_name(sink), sink_index[sink],
                 kind_of(sink_entry(sink, sink_index[sink])), sink_ready[sink], sampled_valid[sink]);
      $display("BENCH FAIL");
      $finish;
    end
    if (errors > ERROR_LIMIT) begin
      $display("ERROR: more than %0d errors, run stopped", ERROR_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // One hclk edge, with the fabric reset plan applied. Inputs change 1 ps
  // after the edge, because Verilator lets a non-blocking drive from a
  // suspended task reach the design's flip-flops at the same edge.
  task automatic hclk_edge();
    @(posedge hclk);
    #(1ps);
    hclk_edges++;
    fabric_step();
  endtask

  task automatic fabric_step();
    if (fabric_active) begin
      fabric_left--;
      if (fabric_left == 0) begin
        ahb_hresetn <= 1'b1;
        fabric_active = 1'b0;
      end
    end
    else if (fabric_pending) begin
      if (fabric_countdown > 0)
        fabric_countdown--;
      if (fabric_countdown == 0) begin
        ahb_hresetn <= 1'b0;
        hrdata_hold = 1'b0;
        fabric_pending = 1'b0;
        fabric_active = 1'b1;
        fabric_left = fabric_length;
        $display("bus: fabric reset at cycle %0d", cycle);
      end
    end
  endtask

  // Idle bus
  task automatic bus_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_haddr  <= 16'($urandom);
    ahb_hwdata <= $urandom;
  endtask

  // One single transfer; starts and ends just after an hclk edge
  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output int response,
                              output logic [31:0] rdata);
    int  waited;
    bit  error_seen;
    transfer_starts++;
    response = RESPONSE_ABORTED;
    rdata = '0;

    // Address phase
    if (fabric_pending && !fabric_active)
      fabric_step_at_start();
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize  <= size;
    hclk_edge();
    hrdata_hold = 1'b0;

    // Data phase
    bus_idle();
    ahb_hwdata <= wdata;
    waited = 0;
    error_seen = 1'b0;
    while (!fabric_active) begin
      hclk_edge();
      waited++;
      if (fabric_active)
        break;
      if (sampled_hreadyout) begin
        response = sampled_hresp ? RESPONSE_ERROR : RESPONSE_OKAY;
        rdata = sampled_hrdata;
        if (sampled_hresp && !error_seen)
          fail($sformatf("bus: ERROR at %h without its first cycle", address));
        hrdata_held = sampled_hrdata;
        hrdata_hold = 1'b1;
        break;
      end
      error_seen = sampled_hresp;
      if (waited > BUS_TIMEOUT) begin
        fail($sformatf("bus: no response at %h after %0d cycles", address, waited));
        break;
      end
    end

    // Abandon the transfer through a fabric reset
    if (fabric_active) begin
      bus_idle();
      while (fabric_active)
        hclk_edge();
    end
  endtask

  // A fabric reset planned with delay 0 acts at the address phase itself
  task automatic fabric_step_at_start();
    if (fabric_pending && fabric_countdown == 0)
      fabric_step();
  endtask

  // Core reset thread, counted in clk cycles from the planned transfer or from now
  task automatic core_reset();
    core_reset_busy = 1'b1;
    if (!core_plan_now)
      wait (transfer_starts != core_plan_starts);
    repeat (core_plan_delay)
      @(posedge clk);
    #(200ps);
    rst_n = 1'b0;
    $display("bus: core reset at cycle %0d", cycle);
    repeat (core_plan_length)
      @(posedge clk);
    #(200ps);
    rst_n = 1'b1;
    resets_released++;
    core_reset_busy = 1'b0;
  endtask

  // Plan resets for the next transfer or from now
  task automatic bus_reset(entry_t command);
    int fabric_delay;
    bit now;
    now = command[152 + FLAG_NOW];
    core_plan_delay  = int'(command[127:112]);
    core_plan_length = int'(command[111:96]);
    core_plan_now    = now;
    core_plan_starts = transfer_starts;
    fabric_delay  = int'(command[95:80]);
    fabric_length = int'(command[79:64]);
    if (core_plan_delay != 16'hFFFF) begin
      core_reset_busy = 1'b1;
      fork
        core_reset();
      join_none
    end
    if (fabric_delay != 16'hFFFF) begin
      fabric_pending = 1'b1;
      fabric_countdown = fabric_delay;
      if (now)
        fabric_step_at_start();
    end
  endtask

  // Wait until the planned resets are over, then signal
  task automatic bus_reset_end(int event_number);
    while (core_reset_busy || fabric_pending || fabric_active)
      hclk_edge();
    set_event(event_number);
    $display("bus: resets released by cycle %0d", cycle);
  endtask

  // Check a response against the expected one
  function automatic bit response_ok(int expected, int response, logic [15:0] address);
    if (expected == RESPONSE_EITHER)
      return 1'b1;
    if (expected != response) begin
      fail($sformatf("bus: response %0d at %h, want %0d", response, address, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Play the register command stream
  task automatic bus_run();
    entry_t      command;
    logic [7:0]  flags;
    logic [15:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    logic [31:0] alternative;
    logic [31:0] mask;
    logic [31:0] rdata;
    int          response;
    int          expected;
    int          tries;
    int          reset_event;
    bit          reset_planned;
    bit          done;
    reset_planned = 1'b0;
    reset_event = 0;
    done = 1'b0;
    while (!done) begin
      command = ahb_memory[bus_index];
      flags = flags_of(command);
      size = command[146:144];
      address = command[143:128];
      data = command[127:96];
      alternative = command[95:64];
      mask = command[63:32];
      expected = int'(flags[1:0]);
      case (kind_of(command))
        KIND_END:
          done = 1'b1;
        KIND_WAIT:
          while (!event_set[event_of(command)])
            hclk_edge();
        KIND_SIGNAL:
          set_event(event_of(command));
        KIND_DELAY:
          repeat (argument_of(command))
            hclk_edge();
        KIND_WRITE: begin
          bus_transfer(1'b1, address, size, data, response, rdata);
          void'(response_ok(expected, response, address));
          last_write_response = response;
        end
        KIND_READ: begin
          bus_transfer(1'b0, address, size, 32'h0, response, rdata);
          if (response_ok(expected, response, address) && response == RESPONSE_OKAY)
            check_read(flags, address, rdata, data, alternative, mask);
        end
        KIND_POLL: begin
          tries = 0;
          forever begin
            bus_transfer(1'b0, address, 3'd2, 32'h0, response, rdata);
            if (response == RESPONSE_OKAY && (rdata & mask) == (data & mask))
              break;
            tries++;
            last_progress = cycle;
            if (tries % 1000 == 0)
              $display("bus: still polling %h after %0d reads, last %h response %0d",
                       address, tries, rdata, response);
            if (tries > argument_of(command)) begin
              fail($sformatf("bus: poll of %h gave up, last %h response %0d", address, rdata, response));
              break;
            end
          end
          $display("bus: poll of %h done after %0d reads, cycle %0d", address, tries + 1, cycle);
        end
        KIND_RESET: begin
          bus_reset(command);
          reset_event = event_of(command);
          reset_planned = !flags[FLAG_NOW];
          if (flags[FLAG_NOW])
            bus_reset_end(reset_event);
        end
        KIND_IRQ: begin
          hclk_edge();
          hclk_edge();
          if (sampled_irq !== data[0])
            fail($sformatf("bus: ahb_irq %0b, want %0b", sampled_irq, data[0]));
        end
        default:
          fail($sformatf("bus: bad entry %0d kind %h", bus_index, kind_of(command)));
      endcase

      // Let a planned reset finish after the transfer it was aimed at
      if (reset_planned && kind_of(command) inside {KIND_WRITE, KIND_READ, KIND_POLL}) begin
        reset_planned = 1'b0;
        bus_reset_end(reset_event);
      end
      if (!done)
        bus_index++;
      last_progress = cycle;
    end
    $display("bus: stream done at cycle %0d", cycle);
  endtask

  // Compare read data, with two allowed values where a reset raced the write
  function automatic void check_read(logic [7:0] flags, logic [15:0] address, logic [31:0] rdata,
                                     logic [31:0] data, logic [31:0] alternative,
                                     logic [31:0] mask);
    int choice;

    // The value must have landed exactly when the last write was answered OKAY
    if (flags[FLAG_FOLLOW]) begin
      if (((rdata & mask) == (data & mask)) != (last_write_response == RESPONSE_OKAY))
        fail($sformatf("bus: read %h gave %h after a write of %h answered %s", address,
                       rdata & mask, data & mask,
                       last_write_response == RESPONSE_OKAY ? "OKAY" : "ERROR"));
      return;
    end
    if ((rdata & mask) == (data & mask))
      choice = 0;
    else if (flags[FLAG_ALTERNATIVE] && (rdata & mask) == (alternative & mask))
      choice = 1;
    else
      choice = -1;
    if (choice < 0)
      fail($sformatf("bus: read %h gave %h, want %h%s (mask %h)", address, rdata & mask, data & mask,
                     flags[FLAG_ALTERNATIVE] ? $sformatf(" or %h", alternative & mask) : "", mask));
    else if (flags[FLAG_SAME_CHOICE] && choice != last_choice)
      fail($sformatf("bus: read %h gave %h, a half of another write than the other half",
                     address, rdata & mask));
    else if (flags[FLAG_AFTER_WRITE] && last_write_response == RESPONSE_OKAY && choice != 0)
      fail($sformatf("bus: read %h gave %h, but the write was answered OKAY", address, rdata & mask));
    if (flags[FLAG_ALTERNATIVE])
      last_choice = choice;
  endfunction

  // Drive every input at random, as from an unknown start
  task automatic randomize_inputs();
    dmp_valid     <= 1'($urandom);
    dmp_llr       <= {$urandom, $urandom};
    dmp_tag       <= 8'($urandom);
    dmp_first     <= 1'($urandom);
    dmp_last      <= 1'($urandom);
    ldpc_ready    <= 1'($urandom);
    turbo_ready   <= 1'($urandom);
    harq_ld_valid <= 1'($urandom);
    harq_ld_data  <= random_word();
    harq_ld_tag   <= 8'($urandom);
    harq_ld_first <= 1'($urandom);
    harq_ld_last  <= 1'($urandom);
    harq_sv_ready <= 1'($urandom);
  endtask

  task automatic randomize_bus();
    ahb_hsel   <= 1'($urandom);
    ahb_haddr  <= 16'($urandom);
    ahb_htrans <= 2'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize  <= 3'($urandom);
    ahb_hwdata <= $urandom;
  endtask

  // Quiet inputs before the resets end
  task automatic quiet_inputs();
    dmp_valid     <= 1'b0;
    dmp_first     <= 1'b0;
    dmp_last      <= 1'b0;
    harq_ld_valid <= 1'b0;
    harq_ld_first <= 1'b0;
    harq_ld_last  <= 1'b0;
    ldpc_ready    <= 1'b0;
    turbo_ready   <= 1'b0;
    harq_sv_ready <= 1'b0;
  endtask

  // Clear the bench state
  task automatic clear_state();
    cycle = 0;
    last_progress = 0;
    errors = 0;
    resets_released = 0;
    started = 1'b0;
    finishing = 1'b0;
    core_reset_busy = 1'b0;
    reset_low_edges = 0;
    reset_quiet_edges = 0;
    figure_start = 0;
    fh_checked = 0;
    fh_reports = 0;
    bus_index = 0;
    transfer_starts = 0;
    last_write_response = RESPONSE_OKAY;
    last_choice = 0;
    fabric_pending = 1'b0;
    fabric_active = 1'b0;
    fabric_countdown = 0;
    fabric_left = 0;
    fabric_length = 0;
    hclk_edges = 0;
    core_plan_delay = 0;
    core_plan_length = 0;
    core_plan_now = 1'b0;
    core_plan_starts = 0;
    hrdata_hold = 1'b0;
    hrdata_held = '0;
    for (int i = 0; i < 256; i++) begin
      event_set[i] = 1'b0;
      event_cycle[i] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      fh_history_valid[i] = 1'b0;
      fh_history_data[i] = '0;
    end
    for (int source = 0; source < 2; source++) begin
      source_index[source] = 0;
      source_valid[source] = 1'b0;
      source_percent[source] = 100;
      source_delay[source] = -1;
      source_done[source] = 1'b0;
      source_entry[source] = '0;
    end
    for (int sink = 0; sink < 3; sink++) begin
      sink_index[sink] = 0;
      sink_ready[sink] = 1'b0;
      sink_percent[sink] = 100;
      sink_delay[sink] = -1;
      sink_done[sink] = 1'b0;
      sink_seen[sink] = 0;
      sink_reports[sink] = 0;
      sink_beats[sink] = 0;
      sink_holding[sink] = 1'b0;
      sink_held[sink] = '0;
      sink_figure[sink] = 1'b0;
      sink_start[sink] = 0;
      sink_expected[sink] = 0;
      sink_continuous[sink] = 1'b0;
      sink_bubbles[sink] = 0;
    end
  endtask

  // Run
  initial begin
    bit missing;
    bit any_missing;
    clk_high_ps = 0;
    clk_low_ps = 0;
    clear_state();

    // Settings
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("rdm_tb: run %s, clk period %0.3f ns, seed %0d", test, period_ns, seed);

    // Case files
    clear_memories();
    any_missing = 1'b0;
    load("ahb", missing);
    any_missing |= missing;
    load("dmp", missing);
    any_missing |= missing;
    load("prior", missing);
    any_missing |= missing;
    load("ldpc", missing);
    any_missing |= missing;
    load("turbo", missing);
    any_missing |= missing;
    load("save", missing);
    any_missing |= missing;
    if (any_missing || kind_of(ahb_memory[0]) == KIND_END) begin
      $display("ERROR: no case files for run %s", test);
      $display("BENCH FAIL");
      $finish;
    end

    // Start from random inputs with both resets released
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    fh_in_valid = 1'b0;
    fh_in_data = '0;
    randomize_inputs();
    randomize_bus();
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    repeat (6) begin
      @(posedge clk);
      #(1ps);
      randomize_inputs();
    end

    // Both resets, inputs still random for a while
    #(200ps);
    rst_n = 1'b0;
    @(posedge hclk);
    #(1ps);
    ahb_hresetn <= 1'b0;
    randomize_bus();
    repeat (8) begin
      @(posedge clk);
      #(1ps);
      randomize_inputs();
    end
    quiet_inputs();
    @(posedge hclk);
    #(1ps);
    bus_idle();
    started = 1'b1;
    repeat (16)
      @(posedge clk);
    #(200ps);
    rst_n = 1'b1;
    repeat (4)
      hclk_edge();
    ahb_hresetn <= 1'b1;
    $display("rdm_tb: resets released at cycle %0d", cycle);

    // Play the streams until all are done
    bus_run();
    wait (source_done[DMP] && source_done[PRIOR] && sink_done[LDPC] && sink_done[TURBO]
          && sink_done[SAVE]);

    // Check that nothing more leaves
    finishing = 1'b1;
    repeat (DRAIN_CYCLES)
      @(posedge clk);
    if (sink_bubbles[TURBO] + sink_bubbles[LDPC] > 0)
      $display("rdm_tb: %0d cycles without a beat inside blocks with ready held high",
               sink_bubbles[TURBO] + sink_bubbles[LDPC]);
    $display("rdm_tb: run %s ended at cycle %0d with %0d errors", test, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
