#!/bin/bash
# ============================================================================
# run_fourstate.sh    Four-state reset simulation of bp_top
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FOURSTATE_BUILD:-$root/build/checks/fourstate}

# A file given on the command line stands in for the RTL file of its name.
sources=()
for file in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json"); do
    source_file=$root/$file
    for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            source_file=$(realpath "$replacement")
        fi
    done
    sources+=("$source_file")
done
for replacement in "$@"; do
    [ -f "$replacement" ] || { echo "FOURSTATE FAIL: no file $replacement"; exit 1; }
    printf '%s\n' "${sources[@]}" | grep -qx "$(realpath "$replacement")" \
        || { echo "FOURSTATE FAIL: $replacement replaces no RTL file"; exit 1; }
done

# Clock gate cell of the wrapper
gate_cells=$(grep -ho "ICG\w*_ASAP7_75t_\w*" "${sources[@]}" | sort -u)
[ "$(echo "$gate_cells" | wc -w)" -eq 1 ] || { echo "FOURSTATE FAIL: clock gate cells '$gate_cells', one expected"; exit 1; }

# Compile
mkdir -p "$build"
printf '%s\n' "${sources[@]}" > "$build/sources.txt"
if ! iverilog -g2012 -o "$build/fourstate.vvp" -s bp_fourstate_tb -DCLOCK_GATE_CELL="$gate_cells" \
        "$root/checks/fourstate/bp_fourstate_tb.sv" "${sources[@]}" \
        "$root/tb/models/fakeram_256x64.sv" "$root/checks/fourstate/clock_gate_cell.v" > "$build/compile.log" 2>&1; then
    grep -v "sorry: \|warning: " "$build/compile.log" | tail -20
    echo "FOURSTATE FAIL: compile error, see $build/compile.log"
    exit 1
fi

# Simulate
status=0
timeout 600 vvp -n "$build/fourstate.vvp" > "$build/run.log" 2>&1 || status=$?
grep "^FOURSTATE" "$build/run.log" || true
if [ "$status" -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$build/run.log"; then
    grep -q "^FOURSTATE FAIL" "$build/run.log" || { tail -20 "$build/run.log"; echo "FOURSTATE FAIL: simulation ended with status $status"; }
    exit 1
fi
