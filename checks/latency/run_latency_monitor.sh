#!/bin/bash
# ============================================================================
# run_latency_monitor.sh    Latency monitor on the RTL and bad copies
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${LATENCY_BUILD:-$root/build/checks/latency}
jobs=${LATENCY_JOBS:-2}

# Monitor lines that each bad copy must print, separated by semicolons
declare -A expected=(
  [station_tile_bypass]="tile bus of engine [345]:;tile write of engine [345]:"
  [station_result_bypass]="result of engine [345]:;status of engine [345]:"
  [tap_tile_extra]="tile bus of engine [012]:;tile write of engine [012]:;tile write limit:"
  [tap_result_extra]="result of engine [012]:;status of engine [012]:;hold round trip of engine [012]:;hold round trip of engine [345]:"
  [tap_hold_extra]="hold of engine [012]:;hold of engine [345]:;hold round trip of engine [012]:"
)

# Sources and runs of the bench
design() {
    python3 -c "import json, sys; design = json.load(open(sys.argv[1])); $1" "$root/design.json"
}
mapfile -t rtl_files < <(design 'print("\n".join(design["files"]))')
mapfile -t bench_files < <(design 'print("\n".join(design["bench"]["files"]))')
mapfile -t runs < <(design 'print("\n".join(design["bench"]["plusargs"]))')
period_ns=$(design 'print(design["clocks"][0]["period_ns"])')

# The monitor binds into bp_loader, which the sign-off bench may not reach,
# so it is added to the bench files here.
bench_files+=("tb/bp_latency_monitor.sv")

misses=0
for name in unchanged station_tile_bypass station_result_bypass tap_tile_extra tap_result_extra tap_hold_extra; do
    work=$build/$name
    rm -rf "$work"
    mkdir -p "$work"

    # RTL copy with the patch applied
    cp -r "$root/rtl" "$work/rtl"
    if [ "$name" != unchanged ] && ! patch -s -d "$work" -p0 < "$root/tests/cases/latency_bad/$name.patch"; then
        echo "LATENCY CASE FAILED FOR ANOTHER REASON: $name, the patch does not apply"
        misses=$((misses + 1))
        continue
    fi

    # Bench build
    sources=()
    for file in "${rtl_files[@]}"; do
        sources+=("$work/$file")
    done
    for file in "${bench_files[@]}"; do
        sources+=("$root/$file")
    done
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -DCLOCK_GATE_CELL=ICGx1_ASAP7_75t_L --top-module bp_top_tb --x-initial unique --x-assign unique \
            --Mdir "$work/obj" -o bench -j "$jobs" "$root/checks/fourstate/clock_gate_cell.v" "${sources[@]}" \
            > "$work/build.log" 2>&1; then
        echo "LATENCY CASE FAILED FOR ANOTHER REASON: $name, the bench does not build, see $work/build.log"
        misses=$((misses + 1))
        continue
    fi

    # Unchanged RTL, every run of the bench
    if [ "$name" = unchanged ]; then
        for run in "${runs[@]}"; do
            log=$work/$(echo "$run" | tr -d '+' | tr ' ' ',').log
            (cd "$root" && "$work/obj/bench" +verilator+seed+1 $run +period_ns="$period_ns") > "$log" 2>&1
            if [ "$(grep -v '^$\|^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "LATENCY" "$log"; then
                echo "LATENCY PASS: unchanged RTL, $run"
            else
                echo "LATENCY FAIL: unchanged RTL, $run, see $log"
                misses=$((misses + 1))
            fi
        done
        continue
    fi

    # Bad copy, the stress run with the error limit raised, so that every
    # check reports rather than the first failed assertion alone
    (cd "$root" && "$work/obj/bench" +verilator+seed+1 +verilator+error+limit+1000000 \
        +test=stress +seed=3 +period_ns="$period_ns") > "$work/run.log" 2>&1
    grep "^LATENCY engine" "$work/run.log"

    IFS=';' read -r -a patterns <<< "${expected[$name]}"
    for pattern in "${patterns[@]}"; do
        if grep -Eq "LATENCY $pattern" "$work/run.log"; then
            echo "LATENCY CASE CAUGHT: $name, $pattern"
        else
            echo "LATENCY CASE MISSED: $name, no line 'LATENCY $pattern' in $work/run.log"
            misses=$((misses + 1))
        fi
    done
done

[ "$misses" -eq 0 ]
