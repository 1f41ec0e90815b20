#!/bin/bash
# Hold census on a copy of a database in which one clock gate's test enable hangs on a hold buffer's output.
# Passes only when the census stops with exit status 2 on that load.
set -u
odb=${1:?database}; work=${2:?work folder}
here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../../.." && pwd)
rm -rf "$work"; mkdir -p "$work"
openroad -python -exit "$here/break.py" "$odb" "$work/broken.odb" > "$work/break.log" 2>&1 || { cat "$work/break.log"; exit 2; }
python3 "$project/scripts/hold_census.py" --odb "$work/broken.odb" > "$work/census.log" 2>&1
status=$?
grep "hold census" "$work/census.log"
test $status -eq 2 && grep -q "cannot be classified" "$work/census.log"
