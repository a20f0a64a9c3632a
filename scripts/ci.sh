#!/usr/bin/env bash
# ==============================================================================
# ci.sh : continuous integration steps and their tally
# ==============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
failed_tools=0

# Tools the steps need
for tool in signoff verilator openroad yosys; do
  if ! command -v "$tool" > /dev/null; then
    echo "CI FAIL tools: $tool is not installed"
    failed_tools=1
  fi
done

# One step: its log, and a result line in the group's tally file
step() {
  local tally="$1"
  local name="$2"
  shift 2
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS $name $((SECONDS - start))" >> "$tally"
  else
    echo "FAIL $name $((SECONDS - start))" >> "$tally"
  fi
}

# Function checks of release 3.0 at each level. The top's mutants take
# longest, so the lane runs beside them on fewer threads.
lane_group() {
  step build/ci/lane.tally lane_function make ci-function-lane THREADS=4
}

top_group() {
  step build/ci/top.tally top_function make ci-function-top THREADS=8
}

# Flow, equivalence and constraints
layout_group() {
  step build/ci/layout.tally lane_flow    make ci-flow-lane THREADS=4
  step build/ci/layout.tally lane_equivalence make ci-equivalence-lane THREADS=4
  step build/ci/layout.tally lane_early   make ci-early-lane THREADS=4
  step build/ci/layout.tally top_early    make ci-early-top THREADS=4
  step build/ci/layout.tally configs      make ci-configs
}

# Both function groups read the patched copy of the sources, which is made
# once before them. The groups then share no build folder, so they run side
# by side.
rm -f build/ci/*.tally
step build/ci/layout.tally sources make grade-sources
lane_group &
top_group &
layout_group &
wait

passed=0
failed=$failed_tools
for tally in build/ci/lane.tally build/ci/top.tally build/ci/layout.tally; do
  while read -r verdict name seconds; do
    echo "CI $verdict $name ($seconds s)"
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    fi
  done < "$tally"
done

for group in lane top layout; do
  if [ ! -s "build/ci/$group.tally" ]; then
    echo "CI FAIL $group: the group left no result"
    failed=$((failed + 1))
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
