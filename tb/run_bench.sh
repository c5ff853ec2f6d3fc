#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : build the testbench once and run every test
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build/models"
: "${FLOW_HOME:?FLOW_HOME must name the flow scripts}"

# SRAM models with the write corrected to replace the old word
for macro in fakeram_256x64 fakeram_256x128 fakeram7_2048x39; do
  source_model="$FLOW_HOME/platforms/asap7/verilog/$macro.v"
  if [ ! -f "$source_model" ]; then
    echo "missing SRAM model $source_model"
    exit 1
  fi
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$source_model" > "$build/models/$macro.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/models/$macro.v"; then
    echo "could not correct the write of $macro"
    exit 1
  fi
done

# RTL_DIR points the bench at another copy of the sources
rtl_dir=${RTL_DIR:-rtl}

tests=(outcomes ready_random counters long_lists list_limits core_reset axi_reset table_writes lane_order workload)

rm -f "$build/obj/Vbfer_tb"
verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module bfer_tb -Itb -I"$rtl_dir" \
  "$rtl_dir/bfer_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v bfer_pkg.sv) \
  "$build"/models/*.v tb/models/*.v \
  model/bfer_model.sv tb/bfer_tb.sv \
  --Mdir "$build/obj" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/Vbfer_tb" ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#tests[@]} failed"
  exit 1
fi

passed=0
failed=0
start=$(date +%s.%N)
for test in "${tests[@]}"; do
  log="$build/$test.log"
  test_start=$(date +%s.%N)
  timeout 120 "$build/obj/Vbfer_tb" "+test=$test" +period_ns=0.714 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $test_start" | bc)
  last=$(grep -v '^- \|^$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf '%-14s pass  %6.2f s  %s\n' "$test" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    printf '%-14s FAIL  %6.2f s  %s\n' "$test" "$seconds" "$last"
  fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'all runs %.2f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
