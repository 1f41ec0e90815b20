#!/bin/bash
# Usage: run.sh RESULTS_DIR WORK_DIR
set -euo pipefail
results=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
mkdir -p "$work"

check() {
    "$project/scripts/check_floorplan.py" --odb "$1" --synth-netlist "$results/1_2_yosys.v" \
        --config "$project/flow/config.mk" --before-scan
}

# The placed database keeps the strip.
check "$results/3_place.odb" > "$work/placed.log" 2>&1 || true
if grep -q "^FAIL  strip" "$work/placed.log"; then
    echo "FAIL: the placed database already misses the strip check"
    exit 1
fi

# The same database without the strip's blockage.
openroad -python -exit "$here/remove_strip.py" "$results/3_place.odb" "$work/no_strip.odb" > "$work/remove.log" 2>&1
if check "$work/no_strip.odb" > "$work/no_strip.log" 2>&1; then
    echo "FAIL: the check passed a floorplan without the strip"
    exit 1
fi
if ! grep -q "^FAIL  strip .*NO BLOCKAGE" "$work/no_strip.log"; then
    echo "FAIL: the check failed, but not on the strip"
    cat "$work/no_strip.log"
    exit 1
fi
grep "^FAIL" "$work/no_strip.log"
echo "PASS: the missing strip is caught"
