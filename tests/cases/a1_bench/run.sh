#!/bin/bash
# Usage: run.sh A1_SOURCE WORK_DIR
set -uo pipefail
source_dir=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
cd "$project"
mkdir -p "$work"
rm -rf "$work"/a1_rtl* "$work"/a0_rtl*

runs=("+test=errors +seed=7" "+test=apb" "+test=core_reset +seed=3")

# Both benches are built with the revision A1 define. Only the RTL under them differs.
build() {
    local name=$1
    local rtl_prefix=$2
    local files
    files=$(python3 -c 'import json, sys
design = json.load(open("design.json"))
print(" ".join([sys.argv[1] + f for f in design["files"]] + [sys.argv[2] + f for f in design["bench"]["files"]]))' \
        "$rtl_prefix" "$source_dir/")
    verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module wimble_ahc_tb +define+WIMBLE_AHC_A1 \
        -Mdir "$work/$name" -o bench $files "$source_dir/tb/kit/ICGx2_ASAP7_75t_L.sv" > "$work/$name.build.log" 2>&1
}

run_all() {
    local name=$1
    for arguments in "${runs[@]}"; do
        local log="$work/$name.$(echo "$arguments" | tr -d '+' | tr ' =' ',_').log"
        timeout 300 "$work/$name/bench" $arguments +period_ns=1.25 > "$log" 2>&1
        echo "$name $arguments: exit $?, $(grep '^BENCH' "$log" | tail -1)"
    done
}

for name in a1_rtl a0_rtl; do
    if [ "$name" = a1_rtl ]; then
        prefix="$source_dir/"
    else
        prefix=""
    fi
    if ! build $name "$prefix"; then
        echo "FAIL: the A1 bench does not build on the $name copy"
        tail -20 "$work/$name.build.log"
        exit 1
    fi
    run_all $name
done

# The A1 bench passes on the patched RTL.
for log in "$work"/a1_rtl.test_*.log; do
    if [ "$(grep '^BENCH' "$log" | tail -1)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
        echo "FAIL: the A1 bench does not pass on the A1 RTL ($(basename "$log"))"
        grep '^BENCH FAIL' "$log"
        exit 1
    fi
done

# Against the A0 RTL every run fails, on CNT_EXCEED and ID alone.
for log in "$work"/a0_rtl.test_*.log; do
    if ! grep -q '^BENCH FAIL' "$log" || grep -q '^BENCH PASS' "$log"; then
        echo "FAIL: the A1 bench does not fail on the A0 RTL ($(basename "$log"))"
        exit 1
    fi
done
cat "$work"/a0_rtl.test_*.log | grep '^BENCH FAIL at cycle' > "$work/a0_rtl.failures"
exceed='CNT_EXCEED [0-9]+, expected [0-9]+|counter at 03c .* reads [0-9a-f]+, expected [0-9a-f]+'
identifier='ID[a-zA-Z ]* \(000\) reads 41484301, expected 41484302'
grep -E "$exceed|$identifier" "$work/a0_rtl.failures"
if grep -vqE "$exceed|$identifier" "$work/a0_rtl.failures"; then
    echo "FAIL: the A1 bench fails on the A0 RTL for other reasons too"
    grep -vE "$exceed|$identifier" "$work/a0_rtl.failures"
    exit 1
fi
if ! grep -qE "$exceed" "$work/a0_rtl.failures" || ! grep -qE "$identifier" "$work/a0_rtl.failures"; then
    echo "FAIL: the A1 bench fails on the A0 RTL, but not on both CNT_EXCEED and ID"
    exit 1
fi
echo "PASS: the A1 bench passes on the A1 RTL and fails on the A0 RTL's CNT_EXCEED and ID"
