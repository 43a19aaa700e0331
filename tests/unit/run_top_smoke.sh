#!/bin/sh
# ============================================================================
# run_top_smoke.sh    Build and run the top smoke test
# ============================================================================
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/unit_top
mkdir -p "$build"
verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module bp_top_smoke_tb -Mdir "$build" -o bp_top_smoke \
  "$root"/rtl/*.sv \
  "$root"/tb/models/fakeram_256x64.sv \
  "$root"/tests/unit/ICGx1_ASAP7_75t_L.sv \
  "$root"/tests/unit/bp_top_smoke_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
timeout 600 "$build"/bp_top_smoke | tee "$build/run.log"
grep -q "^PASS" "$build/run.log"
