# Limits of the block rdm, from the specification's targets.
# Corners are the kit's defaults (SS, TT, FF); setup is judged at SS and hold at FF too.
kind = "block"
kit = "asap7"

# Size: about 50,000 standard cells as placed, the requirement. Sign-off allows 1.5 times this.
cells = 50000

[limits]
ir_drop_pct = 3

[timing]
# Longest bound on a crossing between hclk and clk, or on an asynchronous input: one core period.
max_delay_ns = 0.943

# Clocks: functional periods, then scan shift at 100 MHz on every clock port.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# Port budgets in the functional mode, by interface.
[[timing.port]]
name = ["dmp_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["ldpc_*", "turbo_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["harq_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["fh_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.375]
output_ns = [0.0, 1.375]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Scan shift: every port against the 10 ns shift clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drive and load of every port, clocks included.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for the static IR-drop analysis (estimates).
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.0

# Throughput: one 25,344-LLR LDPC block enters while a 6,144-bit turbo block drains.
[[goal]]
figure = "bench_ldpc_entry_cycles"
max = 3400

# Outline at RTL freeze: cells with scan flops and the 14 macros at 50% starting utilization,
# 1.6 tall to 1 wide, with the die margin (72,684 um2 of core, 75,098 um2 of die at the frozen RTL).
[[goal]]
figure = "die_area_um2"
max = 75500
