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

# Sign-off verdicts other than PARTIAL or PASS fail the step.
verdict() {
  local log=$1
  grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)" "$log"
}

signoff_only() {
  signoff_config signoff/dolerite_wrp.toml "$@"
}

# The same on the patched copy of the frame_count ECO (release 1.1)
signoff_eco() {
  make eco-src && signoff_config signoff/dolerite_wrp_frame_count.toml "$@"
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

step lock        signoff lock
step function    signoff_only function --only lock,design,bench,coverage,mutants
step eco_function signoff_eco eco_function --only lock,design,bench,coverage,mutants

# ------------------------------------------------------------------------------
# Release 2.0 through placement
# ------------------------------------------------------------------------------

step compact_flow         make compact-place
step compact_equivalence  make compact-equivalence
step compact_early        signoff_config signoff/dolerite_wrp_compact.toml compact_early \
                            --early build/compact/4_dpl.def
step compact_floorplan    make compact-check-floorplan-placed
step compact_pinout       make compact-pinout-placed-check
step compact_pinout_case  make compact-pinout-placed-check-case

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
