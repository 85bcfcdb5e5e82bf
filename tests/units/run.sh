#!/usr/bin/env bash
# Builds and runs the unit testbenches in Verilator: ./tests/units/run.sh [BUILD_DIR]
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${1:-build/units}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
passed=0
failed=0

# bench name, file list, seeds
benches=(
  "sram_model_tb tests/units/sram_model.f 1"
  "host_if_tb tests/units/host_if.f 1 2 3 4 5 6 7 8"
)

for entry in "${benches[@]}"; do
  read -r top list seeds <<<"$entry"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      -DFUNCTIONAL -DUNIT_DELAY= --top-module "$top" -Mdir "$build/$top" -j 2 \
      -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" -f "$list" >"$build/$top.build.log" 2>&1; then
    echo "$top: build failed, see $build/$top.build.log"
    failed=$((failed + 1))
    continue
  fi
  for seed in $seeds; do
    log="$build/$top.seed$seed.log"
    timeout 300 "$build/$top/V$top" "+seed=$seed" >"$log" 2>&1
    if [ "$(grep -c 'UNIT PASS' "$log")" -eq 1 ] && ! grep -q 'UNIT FAIL\|%Error' "$log"; then
      passed=$((passed + 1))
    else
      echo "$top seed $seed: failed, see $log"
      failed=$((failed + 1))
    fi
  done
done

echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
