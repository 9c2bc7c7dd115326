#!/usr/bin/env bash
# Workload run with SOFT_BANKS 11
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/sim11
mkdir -p "$work"

# Build a copy of the top with eleven banks. The sign-off bench may not
# override a parameter, so this run stands outside it.
echo "sim11: top with SOFT_BANKS 11"
sed 's/parameter int SOFT_BANKS  = 12/parameter int SOFT_BANKS  = 11/' rtl/rdm.sv > "$work/rdm.sv"
grep -q 'SOFT_BANKS  = 11' "$work/rdm.sv"

# Model the clock-gate cell for this simulation
cat > "$work/clock_gate_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# Compile
files="rtl/rdm_pkg.sv $(ls rtl/*.sv | grep -v -e rdm_pkg.sv -e 'rtl/rdm.sv') $work/rdm.sv models/*.sv"
echo "sim11: compiling"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
  --top-module rdm_tb -Mdir "$work/obj" -o rdm_tb $files "$work/clock_gate_model.sv" tb/rdm_tb.sv \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }

# Run the eleven-bank workload
echo "sim11: running test=workload11"
"$work/obj/rdm_tb" +test=workload11 +period_ns=0.943 | tee "$work/workload11.log" | grep -E 'entered|ERROR|BENCH'
grep -q '^BENCH PASS' "$work/workload11.log"
