#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "=== $name FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}

step model-tests make -s model-tests
step bench make -s bench-ci
step gating-runs make -s gating-runs
step pulse-count make -s pulse-count
step pulse-faults make -s pulse-faults
step gating-faults make -s gating-faults
step test-faults make -s test-faults
step cases make -s cases-check
step bist-fault-list make -s bist-faults-check
step writeback-faults make -s writeback-faults
step bist-runs make -s bist-runs
step bist-faults make -s bist-faults
step edge-runs make -s edge-runs
step mutant-faults make -s mutant-faults
step flow make -s place
step clock-tree make -s cts
step floorplan-checks make -s check-floorplan check-cases
step scan-chains make -s check-scan-chains
step equivalence make -s equivalence
step early-signoff make -s early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
