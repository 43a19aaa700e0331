#!/bin/sh
# ============================================================================
# run_engine_bench.sh    Build and run the engine testbench
# ============================================================================
set -e

# Arguments: RTL folder, build folder, then plusargs added to every run
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=${2:-$root/build/unit_engine_bench}
[ $# -ge 2 ] && shift 2 || shift $#

mkdir -p "$build"
cd "$root"

# VERILATOR_FLAGS can turn the RTL assertions off (--no-assert) to leave
# only the testbench checks, as in a mutant run.
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --assert ${VERILATOR_FLAGS:-} --top-module bp_engine_tb --Mdir "$build/obj" -o bench \
  tb/bp_engine_tb.sv \
  "$rtl/bp_engine.sv" "$rtl/bp_row_control.sv" "$rtl/bp_view_lane.sv" "$rtl/bp_rank_select.sv" \
  "$rtl/bp_weighted_sum.sv" "$rtl/bp_divider.sv" "$rtl/bp_carry_save_tree.sv" "$rtl/bp_view_ram.sv" \
  "$rtl/bp_clock_gate.sv" \
  tb/models/fakeram_256x64.sv tests/unit/ICGx1_ASAP7_75t_L.sv > "$build/build.log" 2>&1

failed=0
for test in bus write reset; do
  log="$build/$test.log"
  "$build/obj/bench" "+test=$test" "$@" +period_ns=0.9375 > "$log" 2>&1 || true
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  echo "$test: $verdict"
  if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    grep -E "^ERROR|BENCH FAIL|%Error" "$log" | head -n 5
    failed=1
  fi
done
exit $failed
