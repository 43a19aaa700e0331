#!/bin/bash
# ============================================================================
# run_scan_shift.sh    Scan shift simulation of the engine or top netlist
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
level=${SCAN_LEVEL:-bp_engine}
export ENGINE_DB=${ENGINE_DB:-build/bp_engine/4_place.odb}
export SCAN_BUILD=${SCAN_BUILD:-build/checks/scan_shift}
export TMPDIR=${TMPDIR:-/tmp}
edit=${1:-}

fail() {
    echo "SCAN FAIL: $1"
    exit 1
}

case $level in
    bp_engine) export CHECK_DB=${CHECK_DB:-$ENGINE_DB} ;;
    bp_top)    export CHECK_DB=${CHECK_DB:-build/bp_top/4_place.odb} ;;
    *)         fail "level $level is neither bp_engine nor bp_top" ;;
esac

mkdir -p "$SCAN_BUILD"
rm -rf "$SCAN_BUILD"/netlist*.v "$SCAN_BUILD"/chains.txt "$SCAN_BUILD"/scan.vvp "$SCAN_BUILD"/engine "$SCAN_BUILD"/verilator \
    "$SCAN_BUILD"/run.log

# ----------------------------------------------------------------------------
# Netlists, expected chains and cell models
# ----------------------------------------------------------------------------

export_level() {
    local database=$1 folder=$2
    [ -f "$database" ] || fail "no database $database"
    mkdir -p "$folder"
    CHECK_DB=$database SCAN_EXPORT=$folder \
        ${OPENROAD:-openroad} -no_init -no_splash -exit checks/scan_shift/export_chains.tcl \
        > "$folder/export.log" 2>&1 || { tail -5 "$folder/export.log"; fail "export from $database"; }
    grep -E "^SCAN|scan flops" "$folder/export.log" || true
}

netlists=()
if [ "$level" = bp_top ]; then
    export_level "$ENGINE_DB" "$SCAN_BUILD/engine"
    netlists+=("$SCAN_BUILD/engine/netlist.v")
    export ENGINE_CHAINS=$SCAN_BUILD/engine/chains.txt
fi
export_level "$CHECK_DB" "$SCAN_BUILD"
chains=$(wc -l < "$SCAN_BUILD/chains.txt")

${YOSYS:-yosys} -q -c checks/scan_shift/cell_models.tcl > "$SCAN_BUILD/models.log" 2>&1 \
    || { tail -5 "$SCAN_BUILD/models.log"; fail "cell models"; }

# A script given on the command line edits a copy of the level's netlist.
netlist=$SCAN_BUILD/netlist.v
if [ -n "$edit" ]; then
    python3 "$edit" "$netlist" "$SCAN_BUILD/netlist_edited.v" || fail "edit $edit"
    netlist=$SCAN_BUILD/netlist_edited.v
fi
netlists+=("$netlist")

# Clock gate cell, which Liberty gives no function
gate_cells=$(cat "${netlists[@]}" | grep -o "^ *ICG\w*" | sort -u | tr -d ' ' || true)
gate_model=()
case $(echo "$gate_cells" | wc -w) in
    0) ;;
    1) gate_model=(-DCLOCK_GATE_CELL="$gate_cells" checks/fourstate/clock_gate_cell.v) ;;
    *) fail "clock gate cells $gate_cells, at most one expected" ;;
esac

sources=(checks/scan_shift/scan_flush.sv "checks/scan_shift/${level}_scan_tb.sv" "${netlists[@]}"
         "$SCAN_BUILD/cells.v" "${gate_model[@]}" tb/models/fakeram_256x64.sv)

# ----------------------------------------------------------------------------
# Compile and shift
# ----------------------------------------------------------------------------

# The top with its six engines runs on Verilator, since Icarus had not
# finished it after 30 minutes. The engine keeps Icarus for its unknown values.
status=0
if [ "$level" = bp_engine ]; then
    iverilog -g2012 -o "$SCAN_BUILD/scan.vvp" -s bp_engine_scan_tb -Pbp_engine_scan_tb.CHAINS="$chains" \
        "${sources[@]}" > "$SCAN_BUILD/compile.log" 2>&1 \
        || { grep -v "sorry: \|warning: " "$SCAN_BUILD/compile.log" | tail -10; fail "compile"; }
    timeout 900 vvp -n "$SCAN_BUILD/scan.vvp" +chains="$SCAN_BUILD/chains.txt" > "$SCAN_BUILD/run.log" 2>&1 || status=$?
else
    # Verilator's own build runs the engine's verilation twice at once, so
    # verilation and the C++ build are separate steps. The simulation takes
    # seconds, so the C++ is built without optimization.
    verilator --cc --main --exe --timing --hierarchical --threads 1 -fno-dfg -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --top-module bp_top_scan_tb -GCHAINS="$chains" -Mdir "$SCAN_BUILD/verilator" -o scan_sim \
        checks/scan_shift/bp_top_scan.vlt "${sources[@]}" > "$SCAN_BUILD/compile.log" 2>&1 \
        || { grep -E "%Error" "$SCAN_BUILD/compile.log" | head -10; fail "verilation"; }
    make -C "$SCAN_BUILD/verilator" -j "${THREADS:-4}" -f Vbp_top_scan_tb_hier.mk hier_build OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 \
        > "$SCAN_BUILD/build.log" 2>&1 \
        || { grep -E "error|Error" "$SCAN_BUILD/build.log" | head -10; fail "build"; }
    timeout 900 "$SCAN_BUILD/verilator/scan_sim" +chains="$SCAN_BUILD/chains.txt" > "$SCAN_BUILD/run.log" 2>&1 || status=$?
fi

grep "^SCAN" "$SCAN_BUILD/run.log" || true
if grep -q "^SCAN FAIL" "$SCAN_BUILD/export.log"; then
    fail "flops off every chain in $CHECK_DB"
fi
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS" "$SCAN_BUILD/run.log"; then
    grep -q "^SCAN FAIL" "$SCAN_BUILD/run.log" || { tail -5 "$SCAN_BUILD/run.log"; fail "simulation ended with status $status"; }
    exit 1
fi
