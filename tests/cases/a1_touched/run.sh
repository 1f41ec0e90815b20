#!/bin/bash
# Usage: run.sh BASE_ODB REVISION_ODB PATCH WORK_DIR
set -uo pipefail
base=$1
revision=$2
patch=$3
work=$4
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
mkdir -p "$work"

check() {
    "$project/scripts/touched_instances.py" --base "$base" --eco "$1" --patch "$patch"
}

# The revision as built misses none of the rules that the damage breaks.
check "$revision" > "$work/built.log" 2>&1
status=$?
if [ $status -eq 2 ] || grep -q "^TOUCHED FAIL: .*\(instances added, removed, moved or resized\|pins rewired outside the patch\)" \
   "$work/built.log"; then
    echo "FAIL: the revision as built already fails the placement or connection rule (exit $status)"
    grep "^TOUCHED" "$work/built.log"
    exit 1
fi
built_nets=$(sed -n 's/^  nets outside the patch *\([0-9]*\).*/\1/p' "$work/built.log")

# One cell moved by a site, one pin outside the patch rewired and one net outside it unrouted
if ! openroad -python -exit "$here/damage.py" "$revision" "$patch" "$work/damaged.odb" > "$work/damage.log" 2>&1; then
    echo "FAIL: the damaged database could not be written"
    cat "$work/damage.log"
    exit 1
fi
grep -E "^(cell|pin|net) " "$work/damage.log"
cell=$(sed -n 's/^cell \(\S*\) moved.*/\1/p' "$work/damage.log")
pin=$(sed -n 's/^pin \(\S*\) moved.*/\1/p' "$work/damage.log" | tr -d '\\')
check "$work/damaged.odb" > "$work/damaged.log" 2>&1
status=$?
grep -E "^(moved|rewired|rerouted|  outside|  nets outside|TOUCHED)" "$work/damaged.log"
damaged_nets=$(sed -n 's/^  nets outside the patch *\([0-9]*\).*/\1/p' "$work/damaged.log")
if [ $status -ne 1 ]; then
    echo "FAIL: the report exits with $status on the damaged database, not 1"
    exit 1
fi
if ! grep -q "^TOUCHED FAIL: .*instances added, removed, moved or resized.*pins rewired outside the patch.*nets outside the patch rerouted" \
     "$work/damaged.log" \
   || ! grep "^moved " "$work/damaged.log" | grep -qF "$cell" || ! grep "^  outside the patch" "$work/damaged.log" | grep -qF "$pin" \
   || [ "$damaged_nets" != "$((built_nets + 1))" ]; then
    echo "FAIL: the report failed, but not on the moved cell $cell, the rewired pin $pin and the unrouted net"
    exit 1
fi
echo "PASS: the moved cell $cell, the rewired pin $pin and the unrouted net are caught"
