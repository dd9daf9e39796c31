#!/usr/bin/env bash
# CI steps; each step's log is under build/ci/, and the last line counts the steps
set -u
cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

passed=0
failed=0

count() {
  local name=$1
  local status=$2
  local seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($seconds s)"
    tail -25 "build/ci/$name.log"
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  count "$name" $? $((SECONDS - start))
}

# signoff exits 0 on PARTIAL; a FAIL line is still a failure
signoff_step() {
  signoff run "$@" || return 1
}

check_verdict() {
  local log=$1
  grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" "$log" && ! grep -q "^FAIL " "$log"
}

# function checks in the background while the flow runs
start=$SECONDS
( signoff_step signoff/sws.toml -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/ci_function \
    > build/ci/function.log 2>&1 && check_verdict build/ci/function.log ) &
function_pid=$!

step flow make --no-print-directory FLOW_THREADS=14 place flow-check flow-timing

wait $function_pid
count function $? $((SECONDS - start))

step clocking bash tests/run_clocking.sh
step bist_fault bash tests/run_bist_fault.sh
step floorplan_faults make --no-print-directory flow-faults
step four_state bash tests/run_four_state.sh build/flow/3_5_place_dp.odb
step scan_shift bash tests/run_scan_shift.sh build/flow/3_5_place_dp.odb

start=$SECONDS
signoff_step signoff/sws.toml --early build/flow/3_5_place_dp.odb --out build/signoff/ci_early > build/ci/early.log 2>&1 \
  && check_verdict build/ci/early.log
count early $? $((SECONDS - start))

grep -h "^\(PASS\|FAIL\|SIGNOFF\) " build/ci/function.log build/ci/early.log

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
