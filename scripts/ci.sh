#!/usr/bin/env bash
# ==============================================================================
# ci.sh
# Integration checks run on every landing
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

# step NAME COMMAND...
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s, last lines of $LOG_DIR/$name.log:"
    tail -40 "$LOG_DIR/$name.log"
  fi
}

# step_start NAME COMMAND... runs a step in the background, and step_end NAME...
# waits for those steps and reports them in order.
step_start() {
  local name=$1
  shift
  echo "=== $name (beside the next): $*"
  (
    start=$SECONDS
    if "$@" > "$LOG_DIR/$name.log" 2>&1; then
      echo "passed $((SECONDS - start))" > "$LOG_DIR/$name.status"
    else
      echo "FAILED $((SECONDS - start))" > "$LOG_DIR/$name.status"
    fi
  ) &
}

step_end() {
  wait
  local name result seconds
  for name in "$@"; do
    if ! read -r result seconds < "$LOG_DIR/$name.status"; then
      result=FAILED
      seconds=0
    fi
    if [ "$result" = passed ]; then
      passed=$((passed + 1))
      echo "--- $name passed in $seconds s"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "--- $name FAILED in $seconds s, last lines of $LOG_DIR/$name.log:"
      tail -40 "$LOG_DIR/$name.log"
    fi
  done
}

# Sign-off verdicts other than PARTIAL or PASS fail the step.
verdict() {
  local log=$1
  grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)" "$log"
}

signoff_only() {
  signoff_config signoff/dolerite_wrp.toml "$@"
}

# The same on the patched copy of release 2.3, whose design file sets the
# core clock to 8.333 ns
signoff_release_2_3() {
  make r23-src && signoff_config signoff/dolerite_wrp_2_3.toml "$@"
}

signoff_config() {
  local config=$1
  local name=$2
  shift 2
  signoff run "$config" -j 8 "$@" --out "build/signoff/ci_$name" \
    > "$LOG_DIR/signoff_$name.out" 2>&1
  local status=$?
  cat "$LOG_DIR/signoff_$name.out"
  [ $status -eq 0 ] && verdict "$LOG_DIR/signoff_$name.out"
}

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# The two benches run side by side, since one after the other they took
# most of the 20 minutes.
step lock        signoff lock
step_start function      signoff_only function --only lock,design,bench,coverage,mutants
step_start function_2_3 signoff_release_2_3 function_2_3 --only lock,design,bench,coverage,mutants
step_end function function_2_3

# ------------------------------------------------------------------------------
# Release 2.3 through placement
# ------------------------------------------------------------------------------

# The placement checks of 2.2, 2.1 and 2.0 run in make signoff-2-2,
# signoff-2-1 and signoff-2-0, and their layouts are held by make
# compare-releases.
step flow_2_3                make r23-place
step equivalence_2_3         make r23-equivalence
step early_2_3               signoff_config signoff/dolerite_wrp_2_3.toml early_2_3 \
                               --early build/release_2_3/4_dpl.def
step floorplan_2_3           make r23-check-floorplan-placed
step pinout_2_3              make r23-pinout-placed-check
step pinout_case_2_3         make r23-pinout-placed-check-case
step spare_pin_list          make spare-pin-list-check spare-pin-list-check-case
step spare_report_2_3        make r23-spare-report-placed
step spare_report_case_2_3   make r23-spare-report-case

# ------------------------------------------------------------------------------
# Fill stage
# ------------------------------------------------------------------------------

# The 1.0 placement and its checks run in make signoff-1x, since with them
# CI took 19 min 51 s of its 20.
step fill        make fill_frontend_case

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

if [ $failed -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
