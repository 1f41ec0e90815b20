#!/bin/bash
# Usage: run.sh ODB CLUSTERS PLAN PATCH WORK_DIR
set -uo pipefail
odb=$1
clusters=$2
plan=$3
patch=$4
work=$5
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
mkdir -p "$work"

check() {
    "$project/scripts/check_spares.py" --odb "$1" --clusters "$clusters" --plan "$plan" --used "$patch"
}

# The database as built passes the output and patch rules.
check "$odb" > "$work/built.log" 2>&1
status=$?
if [ $status -eq 2 ] || grep -q "^FAIL  \(outputs\|used\)" "$work/built.log" || ! grep -q "^PASS  used" "$work/built.log"; then
    echo "FAIL: the database as built already fails the output or patch rule (exit $status)"
    grep "^FAIL" "$work/built.log"
    exit 1
fi

# An unlisted spare's output connected and an input of a listed spare moved
if ! openroad -python -exit "$here/damage.py" "$odb" "$patch" "$work/broken.odb" > "$work/damage.log" 2>&1; then
    echo "FAIL: the broken database could not be written"
    cat "$work/damage.log"
    exit 1
fi
grep -E "connected|moved" "$work/damage.log"
pin=$(sed -n 's/^\(\S*\) moved from .*/\1/p' "$work/damage.log")
check "$work/broken.odb" > "$work/broken.log" 2>&1
status=$?
grep -E "^(FAIL|spares check)" "$work/broken.log"
if [ $status -ne 1 ]; then
    echo "FAIL: the check exits with $status on the broken database, not 1"
    exit 1
fi
if ! grep -q "^FAIL  outputs .* on " "$work/broken.log" || ! grep -qF "$pin on " "$work/broken.log"; then
    echo "FAIL: the check failed, but not on the connected output and the moved input $pin"
    exit 1
fi
echo "PASS: the connected output and the moved input $pin are caught"
