#!/usr/bin/env bash
# Read-back check of the hand-off views
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: scripts/check_views.sh FLOW_FOLDER [VIEWS_FOLDER]"
  exit 2
fi
flow=$1
views=${2:-$flow/views}
threads=${THREADS:-2}
corners="SS TT FF"
modes="func shift"
failed=0

# Count a failure and say what failed
fail() {
  echo "check_views: FAIL, $*"
  failed=$((failed + 1))
}

# Run one tool into its log, showing its progress lines
run() {
  local log=$1
  shift
  "$@" > "$check/$log" 2>&1
  local status=$?
  grep -E '^(check_|views_)' "$check/$log"
  if [ $status -ne 0 ]; then
    grep -v -E '^(check_|views_)' "$check/$log" | tail -5
    fail "$log ended with status $status"
  fi
}

for tool in openroad sta python3 "${PYTHON_EXE:-python3}"; do
  command -v "$tool" > /dev/null || { echo "check_views: FAIL, missing tool $tool"; exit 1; }
done

# Choose the work folder, which CHECK_VIEWS_WORK overrides
check=${CHECK_VIEWS_WORK:-$flow/check_views}
rm -rf "$check"
mkdir -p "$check"
export VIEWS_DIR=$views CHECK_DIR=$check KIT_DIR=${KIT_DIR:-$flow/kit}

# Check that every view is there
echo "check_views: views in $views"
expected="rdm.lef rdm.v rdm_pg.v"
for corner in $corners; do
  expected="$expected rdm_$corner.lib rdm_$corner.spef"
  for mode in $modes; do
    expected="$expected rdm_${mode}_$corner.sdc"
  done
done
for file in $expected; do
  [ -s "$views/$file" ] || fail "$views/$file is missing or empty"
done
[ -s "$flow/final.gds" ] || fail "$flow/final.gds is missing or empty"
[ -s "$flow/final.odb" ] || fail "$flow/final.odb is missing or empty"
if [ $failed -ne 0 ]; then
  echo "check_views: $failed failed"
  exit 1
fi

# Check the GDS layers
run gds.log "${PYTHON_EXE:-python3}" scripts/check_gds_layers.py "$flow/final.gds"

# Take the reference facts from the database
run reference.log openroad -python -no_splash -threads 1 scripts/views_reference.py "$flow/final.odb" "$check"

# Read the LEF and each Liberty view in a one-instance top
for corner in $corners; do
  CHECK_CORNER=$corner run "model_$corner.log" openroad -no_init -no_splash -exit -threads "$threads" scripts/check_views_model.tcl
done

# Read the netlist with supply pins
run supply.log openroad -no_init -no_splash -exit -threads "$threads" scripts/check_views_supply.tcl

# Read the netlist, the parasitics and each SDC in OpenSTA
for mode in $modes; do
  for corner in $corners; do
    CHECK_CORNER=$corner CHECK_MODE=$mode run "netlist_${mode}_$corner.log" \
      sta -no_init -no_splash -threads "$threads" -exit scripts/check_views_netlist.tcl
  done
done

# Compare the views with the database, and the Liberty's port timing with the netlist's
run compare.log python3 scripts/compare_views.py "$check"
cat "$check/port_timing.txt" 2> /dev/null

echo "check_views: $failed failed"
[ $failed -eq 0 ] && echo "check_views: PASS"
[ $failed -eq 0 ]
