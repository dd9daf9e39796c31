#!/usr/bin/env bash
# Whole sign-off: the flow to the final database, the project's own checks on it, the
# hand-off views and the signoff command; the figures go to build/signoff/figures.txt
set -u
cd "$(dirname "$0")/.."
threads=${SIGNOFF_THREADS:-8}
flow_threads=${FLOW_THREADS:-14}
logs=build/signoff/own
rm -rf "$logs"
mkdir -p "$logs"
figures=build/signoff/figures.txt
: > "$figures"

passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "$logs/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -15 "$logs/$name.log"
  fi
  return "$status"
}

# Flow
if ! step flow make --no-print-directory FLOW_THREADS="$flow_threads" final; then
  echo "$passed passed, $failed failed"
  exit 1
fi

# Own checks on the final database
final=build/flow/final.odb
step final_checks make --no-print-directory FLOW_THREADS="$flow_threads" flow-final-checks
step shift_ir make --no-print-directory FLOW_THREADS="$flow_threads" flow-shift-ir
step chains python3 flow/check_floorplan.py "$final"
step timing make --no-print-directory FLOW_THREADS="$flow_threads" flow-timing-final
step scan_shift bash tests/run_scan_shift.sh "$final"
step four_state bash tests/run_four_state.sh "$final"
step bist_ring bash tests/run_bist_ring.sh "$final"
step handoff make --no-print-directory FLOW_THREADS="$flow_threads" handoff handoff-check

# Sign-off
start=$SECONDS
signoff run signoff/sws.toml -j "$threads" > "$logs/signoff.log" 2>&1
grep -q "^SIGNOFF PASS" "$logs/signoff.log"
status=$?
if [ "$status" -eq 0 ]; then
  passed=$((passed + 1))
  echo "pass  signoff ($((SECONDS - start)) s)"
else
  failed=$((failed + 1))
  echo "FAIL  signoff ($((SECONDS - start)) s)"
fi

# Figures
grep -h "^\(PASS\|FAIL\) \(hold_area\|shift_edges\|utilization\)\|Shift IR\|^Timing final" "$logs"/*.log >> "$figures"
grep -h "passed, .* failed\|^PASS \|^FAIL " "$logs"/scan_shift.log "$logs"/four_state.log "$logs"/bist_ring.log "$logs"/chains.log >> "$figures" 2>/dev/null
grep -h "^\(PASS\|FAIL\|OPEN\|SIGNOFF\) " "$logs/signoff.log" >> "$figures"
cat "$figures"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
