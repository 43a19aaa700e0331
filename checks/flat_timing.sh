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

# One sta session for each mode and corner, at most FLAT_JOBS at once
mkdir -p "$out"
jobs_max=${FLAT_JOBS:-${THREADS:-4}}
names=()
status=0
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
        while [ "$(jobs -pr | wc -l)" -ge "$jobs_max" ]; do
            wait -n || true
        done
        rm -f "$run/status" "$run/summary.txt" "$run/ports.txt"
        (
            MODE=$mode CORNER=$corner FLAT_OUT=$run SDC_DIR=$sdc_dir \
            ENGINE_NETLIST=$engine_dir/layout/final.v ENGINE_SPEF=$engine_dir/parasitics/$spef \
            TOP_NETLIST=$top_dir/layout/final.v TOP_SPEF=$top_dir/parasitics/$spef \
                timeout 3600 sta -no_splash -exit checks/flat_timing.tcl > "$run/sta.log" 2>&1
            echo $? > "$run/status"
        ) &
        names+=("$mode/$corner")
    done
done
wait

# A session that stopped or left no status fails the run.
for name in "${names[@]}"; do
    if [ "$(cat "$out/$name/status" 2>/dev/null)" != 0 ]; then
        echo "FAIL flat_timing: the $name session stopped, see $out/$name/sta.log"
        status=1
    fi
done
if [ $status -ne 0 ]; then
    exit 1
fi

tclsh checks/flat_budget.tcl "$out" "$budget_dir" "$modes" "$corners"
