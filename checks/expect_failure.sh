#!/bin/bash
# ============================================================================
# expect_failure.sh    Runs a check on a bad input that it must fail
# ============================================================================
set -uo pipefail

name=$1
log=$2
pattern=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -E "^(PASS|FAIL|FOURSTATE|FLOORPLAN|SCAN)" "$log"

if [ "$status" -eq 0 ]; then
    echo "BAD CASE MISSED: $name passed"
    exit 1
fi
if ! grep -Eq "$pattern" "$log"; then
    echo "BAD CASE FAILED FOR ANOTHER REASON: $name, no line matches '$pattern', see $log"
    exit 1
fi
echo "BAD CASE CAUGHT: $name"
