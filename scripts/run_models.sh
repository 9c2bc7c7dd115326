#!/usr/bin/env bash
# Murphi model runs
set -euo pipefail
cd "$(dirname "$0")/.."

source_dir=model/murphi
build_dir=build/murphi
time_limit=300
threads=4
mkdir -p "$build_dir"

# Check the tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL missing tool: $tool (apt-get install -y rumur)"
    exit 1
  fi
done

# Build and run one model file, leaving its log in the build folder.
# Returns 0 for no error, 1 for an error found, 2 for anything else.
check() {
  local name=$1
  local source=$2
  rumur --threads "$threads" --output "$build_dir/$name.c" "$source"
  cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread
  local status=0
  timeout "$time_limit" "$build_dir/$name" >"$build_dir/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "  $name: time-out after $time_limit s"
    return 2
  fi
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build_dir/$name.log"; then
    echo "  $name: $(grep -m1 'states, ' "$build_dir/$name.log" | sed 's/^\s*//')"
    return 0
  fi
  if grep -q "error(s) found" "$build_dir/$name.log"; then
    echo "  $name: $(grep -A3 'error trace for the error' "$build_dir/$name.log" | grep -m1 -v -e 'error trace' -e '^\s*$' | sed 's/^\s*//')"
    return 1
  fi
  echo "  $name: verifier ended with status $status, see $build_dir/$name.log"
  return 2
}

failures=0

# Run each model as specified
for model in combine_pipeline parity_protocol; do
  echo "model $model"
  status=0
  check "$model" "$source_dir/$model.m" || status=$?
  if [ "$status" -ne 0 ]; then
    echo "FAIL $model"
    failures=$((failures + 1))
  else
    echo "PASS $model"
  fi
done

# Run the seeded faults, each of which must be caught
for model in combine_pipeline parity_protocol; do
  for fault in 1 2 3 4 5; do
    name="${model}_fault$fault"
    echo "seeded fault $fault of $model"
    sed "s/^\(  FAULT *: \)0;/\1$fault;/" "$source_dir/$model.m" >"$build_dir/$name.m"
    status=0
    check "$name" "$build_dir/$name.m" || status=$?
    if [ "$status" -eq 1 ]; then
      echo "PASS $name caught"
    else
      echo "FAIL $name not caught"
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures model runs"
  exit 1
fi
echo "PASS all model runs"
