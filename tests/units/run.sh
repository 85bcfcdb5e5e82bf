#!/usr/bin/env bash
# Builds and runs the unit testbenches in Verilator: ./tests/units/run.sh [BUILD_DIR [JOBS [TOP...]]]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/units}
jobs=${2:-2}
selected=("${@:3}")
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
passed=0
failed=0

# The host interface runs start from random registers, the last one from all ones. Each run also
# gets its own seed for the random start.
random=+verilator+rand+reset+2
host_runs="+seed=1 $random;+seed=2 $random;+seed=3 $random;+seed=4 $random;+seed=5 $random;+seed=6 $random"
host_runs+=";+seed=7 $random;+seed=8 $random;+seed=9 +core_half_ns=20 $random;+seed=10 +core_half_ns=3 $random"
host_runs+=";+seed=11 +core_half_ns=9.9 $random;+seed=12 +verilator+rand+reset+1"

# bench name, file list, then one run per group of plusargs (separated by ;)
benches=(
  "sram_model_tb|tests/units/sram_model.f|+seed=1"
  "host_if_tb|tests/units/host_if.f|$host_runs"
)

for entry in "${benches[@]}"; do
  IFS='|' read -r top list runs <<<"$entry"
  if [ "${#selected[@]}" -gt 0 ] && [[ ! " ${selected[*]} " =~ " $top " ]]; then
    continue
  fi
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= \
      --top-module "$top" -Mdir "$build/$top" -j "$jobs" \
      -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" -f "$list" >"$build/$top.build.log" 2>&1; then
    echo "$top: build failed, see $build/$top.build.log"
    failed=$((failed + 1))
    continue
  fi
  IFS=';' read -r -a plusargs <<<"$runs"
  for run in "${!plusargs[@]}"; do
    log="$build/$top.run$run.log"
    # shellcheck disable=SC2086
    timeout 300 "$build/$top/V$top" ${plusargs[$run]} +verilator+seed+$((run + 1)) >"$log" 2>&1
    if [ "$(grep -c 'UNIT PASS' "$log")" -eq 1 ] && ! grep -q 'UNIT FAIL\|%Error' "$log"; then
      passed=$((passed + 1))
    else
      echo "$top ${plusargs[$run]}: failed, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
