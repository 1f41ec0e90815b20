#!/bin/bash
# Usage: run.sh BASE_ODB WORK_DIR
set -uo pipefail
base=$1
work=$2
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
mkdir -p "$work"

# The base against itself touches nothing.
"$project/scripts/touched_instances.py" --base "$base" --eco "$base" > "$work/same.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^TOUCHED PASS" "$work/same.log"; then
    echo "FAIL: the report does not pass the base against itself (exit $status)"
    cat "$work/same.log"
    exit 1
fi

# A clock buffer and one cell over the 3% moved by a site each, and a clock leaf unrouted.
if ! openroad -python -exit "$here/damage.py" "$base" "$work/damaged.odb" > "$work/damage.log" 2>&1; then
    echo "FAIL: the damaged database could not be written"
    cat "$work/damage.log"
    exit 1
fi
"$project/scripts/touched_instances.py" --base "$base" --eco "$work/damaged.odb" > "$work/damaged.log" 2>&1
status=$?
grep -E "^(touched|clock-tree cells|clock nets|TOUCHED)" "$work/damaged.log"
if [ $status -ne 1 ]; then
    echo "FAIL: the report exits with $status on the damaged database, not 1"
    exit 1
fi
if ! grep -q "^TOUCHED FAIL: .*standard cells touched, over .*clock-tree cells touched.*clock nets rewired or rerouted" "$work/damaged.log"; then
    echo "FAIL: the report failed, but not on the budget, the clock buffer and the clock leaf"
    exit 1
fi
echo "PASS: the cells over the budget, the moved clock buffer and the unrouted clock leaf are caught"
