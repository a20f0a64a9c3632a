#!/usr/bin/env bash
# ==============================================================================
# ci.sh : continuous integration steps and their tally
# ==============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Tools the steps need
for tool in signoff verilator openroad yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "CI FAIL tools: $tool is not installed"
    failed=$((failed + 1))
  fi
done

step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "CI PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "CI FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Function and lock
step lane_function make ci-function-lane
step top_function  make ci-function-top

# Flow, floorplan check and equivalence
step lane_flow     make ci-flow
step lane_eqcheck  make ci-eqcheck

# Constraints and taps before routing
step lane_early    make ci-early-lane
step top_early     make ci-early-top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
