#!/bin/bash
# Usage: run.sh ECO_ODB SYNTH_NETLIST BASE_ODB WORK_DIR
set -uo pipefail
eco=$1
netlist=$2
base=$3
work=$4
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
mkdir -p "$work"

check() {
    "$project/scripts/check_floorplan.py" --odb "$1" --synth-netlist "$netlist" --config "$project/flow/config.mk" \
        --revision eco --base-odb "$base"
}

# The ECO database passes the pin checks.
check "$eco" > "$work/eco.log" 2>&1
if grep -qE "^FAIL  (pins|moved pins|macros kept)" "$work/eco.log"; then
    echo "FAIL: the ECO database already misses a pin or macro check"
    exit 1
fi

# Two fill pins swapped and a request pin moved by a track.
if ! openroad -python -exit "$here/damage.py" "$eco" "$work/damaged.odb" > "$work/damage.log" 2>&1; then
    echo "FAIL: the damaged database could not be written"
    cat "$work/damage.log"
    exit 1
fi
check "$work/damaged.odb" > "$work/damaged.log" 2>&1
status=$?
grep "^FAIL" "$work/damaged.log"
if [ $status -ne 1 ]; then
    echo "FAIL: the check exits with $status on the damaged database, not 1"
    exit 1
fi
if ! grep -q "^FAIL  pins .*west north_half out of order" "$work/damaged.log" \
   || ! grep -q "^FAIL  moved pins .*req_valid not where the base has it" "$work/damaged.log"; then
    echo "FAIL: the check failed, but not on the swapped fill pins and the moved request pin"
    exit 1
fi
echo "PASS: the swapped fill pins and the moved request pin are caught"
