#!/bin/sh
# ============================================================================
# run_engine_smoke.sh    Build and run the engine smoke testbench
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/unit_engine"

mkdir -p "$build"
cd "$root"

verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --assert --top-module bp_engine_smoke_tb --Mdir "$build/obj" -o smoke \
  tests/unit/bp_engine_smoke_tb.sv \
  rtl/bp_engine.sv rtl/bp_row_control.sv rtl/bp_view_lane.sv rtl/bp_rank_select.sv \
  rtl/bp_weighted_sum.sv rtl/bp_divider.sv rtl/bp_carry_save_tree.sv rtl/bp_view_ram.sv \
  rtl/bp_clock_gate.sv \
  tb/models/fakeram_256x64.sv tests/unit/ICGx1_ASAP7_75t_L.sv > "$build/build.log" 2>&1

"$build/obj/smoke" | tee "$build/run.log"
grep -q "^SMOKE PASS" "$build/run.log" && ! grep -q "SMOKE error" "$build/run.log"
