#!/bin/bash
# ============================================================================
# flat_timing.sh    Flat timing in both modes at slow and fast corners
# ============================================================================
set -uo pipefail

engine_dir=${FLAT_ENGINE:?}
top_dir=${FLAT_TOP:?}
out=${FLAT_BUILD:?}
sdc_dir=${SDC_DIR:-constraints}
budget_dir=${BUDGET_SDC_DIR:-constraints}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}

for file in "$engine_dir/layout/final.v" "$top_dir/layout/final.v"; do
    if [ ! -f "$file" ]; then
        echo "FAIL flat_timing: no netlist $file"
        exit 1
    fi
done

# One sta session for each mode and corner, side by side
mkdir -p "$out"
pids=()
names=()
# Sign-off names its parasitics by process corner.
declare -A process=([slow]=SS [typical]=TT [fast]=FF)

for mode in $modes; do
    for corner in $corners; do
        spef=${process[$corner]}.spef
        for file in "$engine_dir/parasitics/$spef" "$top_dir/parasitics/$spef"; do
            if [ ! -f "$file" ]; then
                echo "FAIL flat_timing: no parasitics $file"
                exit 1
            fi
        done
        run=$out/$mode/$corner
        mkdir -p "$run"
        MODE=$mode CORNER=$corner FLAT_OUT=$run SDC_DIR=$sdc_dir \
        ENGINE_NETLIST=$engine_dir/layout/final.v ENGINE_SPEF=$engine_dir/parasitics/$spef \
        TOP_NETLIST=$top_dir/layout/final.v TOP_SPEF=$top_dir/parasitics/$spef \
            timeout 3600 sta -no_splash -exit checks/flat_timing.tcl > "$run/sta.log" 2>&1 &
        pids+=($!)
        names+=("$mode/$corner")
    done
done

status=0
for index in "${!pids[@]}"; do
    if ! wait "${pids[$index]}"; then
        echo "FAIL flat_timing: the ${names[$index]} session stopped, see $out/${names[$index]}/sta.log"
        status=1
    fi
done
if [ $status -ne 0 ]; then
    exit 1
fi

tclsh checks/flat_budget.tcl "$out" "$budget_dir" "$modes" "$corners"
