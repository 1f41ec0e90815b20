#!/bin/bash
# Usage: run.sh ECO_ODB BASE_ODB WORK_DIR
set -uo pipefail
eco=$1
base=$2
work=$3
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
mkdir -p "$work"

# One signal wire added beside a clock wire with the rule, at the layer's own spacing.
if ! openroad -python -exit "$here/damage.py" "$eco" "$work/damaged.odb" > "$work/damage.log" 2>&1; then
    echo "FAIL: the damaged database could not be written"
    cat "$work/damage.log"
    exit 1
fi
grep "^signal net" "$work/damage.log"
net=$(sed -n 's/^signal net \(\S*\) given a \(\S*\) wire.*/\1/p' "$work/damage.log")
layer=$(sed -n 's/^signal net \(\S*\) given a \(\S*\) wire.*/\2/p' "$work/damage.log")

"$project/scripts/check_clock_spacing.py" --odb "$work/damaged.odb" --base "$base" --shown 50 > "$work/damaged.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|clock spacing)" "$work/damaged.log"
if [ $status -ne 1 ]; then
    echo "FAIL: the check exits with $status on the damaged database, not 1"
    exit 1
fi
if ! grep -q "^FAIL  $layer " "$work/damaged.log" || ! grep -qF " $net at " "$work/damaged.log"; then
    echo "FAIL: the check failed, but not on the added $layer wire of $net"
    exit 1
fi
echo "PASS: the $layer wire of $net beside the clock wire is caught"
