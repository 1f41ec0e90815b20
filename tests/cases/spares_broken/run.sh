#!/bin/bash
# Usage: run.sh ODB CLUSTERS PLAN WORK_DIR
set -uo pipefail
odb=$1
clusters=$2
plan=$3
work=$4
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
mkdir -p "$work"

check() {
    "$project/scripts/check_spares.py" --odb "$1" --clusters "$clusters" --plan "$plan"
}

# The database as built misses neither rule.
check "$odb" > "$work/built.log" 2>&1
status=$?
if [ $status -eq 2 ] || grep -q "^FAIL  \(clusters\|outputs\)" "$work/built.log"; then
    echo "FAIL: the database as built already fails the cluster or output rule (exit $status)"
    grep "^FAIL" "$work/built.log"
    exit 1
fi

# One spare removed and the output of another put on a net of the design
if ! openroad -python -exit "$here/break_spares.py" "$odb" "$work/broken.odb" > "$work/break.log" 2>&1; then
    echo "FAIL: the broken database could not be written"
    cat "$work/break.log"
    exit 1
fi
grep -E "removed|connected" "$work/break.log"
check "$work/broken.odb" > "$work/broken.log" 2>&1
status=$?
grep -E "^(FAIL|spares check)" "$work/broken.log"
if [ $status -ne 1 ]; then
    echo "FAIL: the check exits with $status on the broken database, not 1"
    exit 1
fi
if ! grep -q "^FAIL  clusters .* short of " "$work/broken.log" || ! grep -q "^FAIL  outputs .* on " "$work/broken.log"; then
    echo "FAIL: the check failed, but not on the missing spare and the connected output"
    exit 1
fi
echo "PASS: the missing spare and the connected output are caught"
