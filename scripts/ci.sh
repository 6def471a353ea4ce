#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."

mkdir -p build/ci

# Run one step of a lane and note its result in the lane's file
step() {
  local lane=$1 name=$2
  shift 2
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name passed in $((SECONDS - start)) s"
    echo "passed $name" >> build/ci/$lane.results
  else
    echo "=== $name FAILED in $((SECONDS - start)) s"
    echo "failed $name" >> build/ci/$lane.results
  fi
}

# Simulations of the RTL and the models
simulation_lane() {
  step simulation model-tests make -s model-tests
  step simulation bench make -s bench-ci
  step simulation gating-runs make -s gating-runs
  step simulation pulse-count make -s pulse-count
  step simulation pulse-faults make -s pulse-faults
  step simulation gating-faults make -s gating-faults
  step simulation test-faults make -s test-faults
  step simulation cases make -s cases-check
  step simulation bist-fault-list make -s bist-faults-check
  step simulation writeback-faults make -s writeback-faults
  step simulation bist-runs make -s bist-runs
  step simulation bist-faults make -s bist-faults
  step simulation edge-runs make -s edge-runs
  step simulation mutant-faults make -s mutant-faults
}

# Synthesis and layout through the clock tree, with their checks
layout_lane() {
  step layout flow make -s place
  step layout clock-tree make -s cts
  step layout floorplan-checks make -s check-floorplan check-cases
  step layout scan-chains make -s check-scan-chains
  step layout equivalence make -s equivalence
  step layout early-signoff make -s early
}

# Run the two lanes side by side, since neither reads what the other writes
# Each lane keeps four threads, as the Makefile's THREADS gives them.
rm -f build/ci/*.results build/ci/*.log
start=$SECONDS
simulation_lane > build/ci/simulation.log 2>&1 &
simulation=$!
layout_lane > build/ci/layout.log 2>&1 &
layout=$!
wait $simulation $layout

# Print both lanes and count their steps
cat build/ci/simulation.log build/ci/layout.log
echo
echo "ci: both lanes ended after $((SECONDS - start)) s"
passed=$(cat build/ci/*.results 2>/dev/null | grep -c '^passed')
failed=$(cat build/ci/*.results 2>/dev/null | grep -c '^failed')
if [ "$((passed + failed))" -ne 20 ]; then
  echo "ci: $((passed + failed)) of 20 steps reported a result"
  failed=$((failed + 1))
fi
if [ "$failed" -gt 0 ]; then
  echo "failed steps: $(grep -h '^failed' build/ci/*.results | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
