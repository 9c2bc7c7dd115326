#!/usr/bin/env bash
# Four-state reset check of a netlist in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/synth.v}

# Choose the work folder, which XCHECK_WORK overrides
work=${XCHECK_WORK:-build/xcheck}
mkdir -p "$work"

# Make run-time cell models for every Vt flavour
echo "xcheck: cell models from the kit"
python3 scripts/cell_models.py "$FLOW_HOME/platforms/asap7/verilog/stdcell" "$work/cells.v"

# Compile and run
echo "xcheck: compiling $netlist"
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$work/cells.v" models/fakeram_256x128.sv \
  models/fakeram7_128x64.sv "$netlist" tb/rdm_quiet.sv tb/xcheck_tb.sv
echo "xcheck: running"
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -q '^XCHECK PASS' "$work/xcheck.log"
