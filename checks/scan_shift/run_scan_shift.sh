#!/bin/bash
# ============================================================================
# run_scan_shift.sh    Scan shift simulation of the engine netlist
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
export CHECK_DB=${CHECK_DB:-build/bp_engine/4_place.odb}
export SCAN_BUILD=${SCAN_BUILD:-build/checks/scan_shift}
export TMPDIR=${TMPDIR:-/tmp}
edit=${1:-}

fail() {
    echo "SCAN FAIL: $1"
    exit 1
}

mkdir -p "$SCAN_BUILD"
rm -f "$SCAN_BUILD"/netlist*.v "$SCAN_BUILD"/chains.txt "$SCAN_BUILD"/scan.vvp

# Netlist, chain lengths and cell models
[ -f "$CHECK_DB" ] || fail "no database $CHECK_DB"
${OPENROAD:-openroad} -no_init -no_splash -exit checks/scan_shift/export_chains.tcl \
    > "$SCAN_BUILD/export.log" 2>&1 || { tail -5 "$SCAN_BUILD/export.log"; fail "export from $CHECK_DB"; }
grep "scan flops" "$SCAN_BUILD/export.log"
${YOSYS:-yosys} -q -c checks/scan_shift/cell_models.tcl > "$SCAN_BUILD/models.log" 2>&1 \
    || { tail -5 "$SCAN_BUILD/models.log"; fail "cell models"; }

# A script given on the command line edits a copy of the netlist.
netlist=$SCAN_BUILD/netlist.v
if [ -n "$edit" ]; then
    python3 "$edit" "$netlist" "$SCAN_BUILD/netlist_edited.v" || fail "edit $edit"
    netlist=$SCAN_BUILD/netlist_edited.v
fi

# Clock gate cell, which Liberty gives no function
gate_cells=$(grep -o "^ *ICG\w*" "$netlist" | sort -u | tr -d ' ')
gate_model=()
case $(echo "$gate_cells" | wc -w) in
    0) ;;
    1) gate_model=(-DCLOCK_GATE_CELL="$gate_cells" checks/fourstate/clock_gate_cell.v) ;;
    *) fail "clock gate cells $gate_cells, at most one expected" ;;
esac

# Compile and shift
iverilog -g2012 -o "$SCAN_BUILD/scan.vvp" -s bp_engine_scan_tb \
    checks/scan_shift/bp_engine_scan_tb.sv "$netlist" "$SCAN_BUILD/cells.v" \
    "${gate_model[@]}" tb/models/fakeram_256x64.sv > "$SCAN_BUILD/compile.log" 2>&1 \
    || { grep -v "sorry: \|warning: " "$SCAN_BUILD/compile.log" | tail -10; fail "compile"; }

status=0
timeout 900 vvp -n "$SCAN_BUILD/scan.vvp" +chains="$SCAN_BUILD/chains.txt" > "$SCAN_BUILD/run.log" 2>&1 || status=$?
grep "^SCAN" "$SCAN_BUILD/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS" "$SCAN_BUILD/run.log"; then
    grep -q "^SCAN FAIL" "$SCAN_BUILD/run.log" || { tail -5 "$SCAN_BUILD/run.log"; fail "simulation ended with status $status"; }
    exit 1
fi
