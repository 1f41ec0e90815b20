#!/bin/bash
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
config=signoff/wimble_ahc.toml
results=build/flow/results/asap7/wimble_ahc/base
mkdir -p build/ci
passed=0
failed=0

count() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $1: pass"
  else
    failed=$((failed + 1))
    echo "=== $1: FAIL"
  fi
}

step() {
  local name=$1
  shift
  echo "=== $name"
  "$@"
  count "$name" $?
}

# REFERENCE MODEL AND CASES
step model-tests python3 -m pytest -q model/test_ahc_ref.py
step cases python3 model/gen_cases.py --check

# FUNCTION AND FLOW SIDE BY SIDE
# The bench, its coverage and its mutants take six cores and placement eight, so the two run together.
signoff run $config --only lock,design,bench,coverage,mutants -j 6 --out build/signoff_ci_function > build/ci/function.log 2>&1 &
function_job=$!
step place make place FLOW_CORES=8
wait $function_job
function_status=$?
cat build/ci/function.log
count function $function_status

# REVISION A1
# The bench with A1's define on the patched copy, and against A0's RTL, where it must fail
step a1-source make a1-source
step a1-bench signoff run signoff/wimble_ahc_a1.toml --only lock,design,bench -j 6 --out build/signoff_ci_a1_bench
step a1-bench-negative make a1-bench-negative

# PLACED DATABASE
if [ -f $results/3_place.odb ]; then
  step floorplan python3 scripts/check_floorplan.py --odb $results/3_place.odb --synth-netlist $results/1_2_yosys.v --config flow/config.mk
  step early signoff run $config --early $results/3_place.odb
else
  count floorplan 1
  count early 1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
