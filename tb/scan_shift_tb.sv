// Scan shift check

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, history depth and shifts beyond the longest chain
  parameter int CHAINS = 46;
  localparam int STEPS_MAX = 8192;
  localparam int MARGIN = 16;

  logic                clk;
  logic                hclk;
  logic                rst_n;
  logic                ahb_hresetn;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  // Shift history, one entry per shift step
  logic [CHAINS-1:0]   driven [STEPS_MAX];
  logic [CHAINS-1:0]   seen [STEPS_MAX];
  integer              expected [CHAINS];
  logic [30:0]         lfsr [CHAINS];
  logic [CHAINS-1:0]   mine;
  integer              group;
  integer              groups;
  integer              step;

  // Design in shift mode with every functional input held at zero
  rdm_quiet #(
    .CHAINS (CHAINS)
  ) dut (
    .clk          (clk),
    .hclk         (hclk),
    .rst_n        (rst_n),
    .ahb_hresetn  (ahb_hresetn),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .core_control (),
    .ahb_control  ()
  );

  // Both clocks at the 10 ns shift period, in phase
  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    forever begin
      #5;
      clk = ~clk;
      hclk = ~hclk;
    end
  end

  // Sample the chain ends, then drive the next bits, between rising edges
  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge clk);
    if (step >= STEPS_MAX) begin
      $display("scan_shift: FAIL, more than %0d shift steps", STEPS_MAX);
      $finish;
    end
    seen[step] = scan_out;
    scan_in = value;
    driven[step] = value;
    step = step + 1;
    if (step % 256 == 0) begin
      $display("scan_shift: group %0d at step %0d", group, step);
      $fflush();
    end
  endtask

  // Step each chain's PRBS31 generator once, keep this group's chains
  function automatic logic [CHAINS-1:0] next_random();
    logic [CHAINS-1:0] value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
      value[chain] = lfsr[chain][0];
    end
    return value & mine;
  endfunction

  // Read the expected chain lengths
  task automatic read_lengths(output integer longest);
    string  path;
    integer handle;
    integer index;
    integer length;
    integer count;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("scan_shift: FAIL, no +lengths=FILE given");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan_shift: FAIL, cannot open %s", path);
      $finish;
    end
    count = 0;
    longest = 0;
    while ($fscanf(handle, "%d %d\n", index, length) == 2) begin
      if (index != count || count >= CHAINS || length < 1) begin
        $display("scan_shift: FAIL, bad line for chain %0d in %s", index, path);
        $finish;
      end
      expected[index] = length;
      if (length > longest)
        longest = length;
      count = count + 1;
    end
    $fclose(handle);
    if (count != CHAINS) begin
      $display("scan_shift: FAIL, %0d chain lengths in %s for %0d scan ports", count, path,
               CHAINS);
      $finish;
    end
  endtask

  // Shift the patterns and check this group's chains
  initial begin
    integer longest;
    integer stretch;
    integer ones_start;
    integer failures;
    read_lengths(longest);
    if (!$value$plusargs("group=%d", group))
      group = 0;
    if (!$value$plusargs("groups=%d", groups))
      groups = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mine[chain] = chain % groups == group;
      lfsr[chain] = 31'h2545f491 ^ (chain * 31'h0001_9d3b);
    end
    stretch = longest + MARGIN;
    step = 0;
    $display("scan_shift: group %0d of %0d, %0d chains expected, the longest of %0d flops",
             group, groups, CHAINS, longest);

    // Reset the core with the chains already in shift
    rst_n = 1'b0;
    ahb_hresetn = 1'b1;
    scan_in = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("scan_shift: group %0d with scan_en at 1 and rst_n released", group);

    // Shift a pseudo-random pattern into this group's chains, zeros into the others
    repeat (stretch) shift(next_random());
    $display("scan_shift: group %0d shifted %0d pseudo-random bits", group, stretch);

    // Flush with zeros, ones and zeros again
    repeat (stretch) shift('0);
    ones_start = step;
    repeat (stretch) shift('1);
    repeat (stretch) shift('0);
    $display("scan_shift: group %0d shifted %0d zeros, ones and zeros", group, stretch);

    // Measure each chain at the step from zeros to ones, then compare every bit
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      integer    length;
      logic      level;
      logic      inverting;
      integer    wrong;
      string     verdict;
      if (!mine[chain])
        continue;
      length = 0;
      level = seen[ones_start][chain];
      if (level === 1'b0 || level === 1'b1) begin
        for (int delay = 1; delay < stretch && length == 0; delay++)
          if (seen[ones_start + delay][chain] !== level)
            length = delay;
      end
      inverting = expected[chain] % 2;
      wrong = 0;
      for (int index = expected[chain]; index < step; index++)
        if (seen[index][chain] !== (driven[index - expected[chain]][chain] ^ inverting))
          wrong = wrong + 1;
      verdict = "pass";
      if (length != expected[chain] || level !== inverting || wrong != 0) begin
        verdict = "FAIL";
        failures = failures + 1;
      end
      $display("scan_shift: chain %2d length %3d of %3d, %s of %s, %0d of %0d bits wrong: %s",
               chain, length, expected[chain],
               level === 1'b1 ? "inverting" : level === 1'b0 ? "non-inverting" : "unknown",
               inverting ? "inverting" : "non-inverting", wrong, step - expected[chain],
               verdict);
    end

    // Report
    if (failures == 0)
      $display("scan_shift: group %0d PASS", group);
    else
      $display("scan_shift: group %0d FAIL, %0d of its chains wrong", group, failures);
    $finish;
  end

endmodule
