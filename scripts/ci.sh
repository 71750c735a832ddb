#!/usr/bin/env bash
# Checks of every landing; one line per step, then the count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci/logs

steps=(
  cases-check
  multiplier-proof
  function-lane
  function-top
  bench-counters
  coverage-lane
  coverage-top
  mutants-lane
  mutants-top
  xcheck
  place-lane
  check-placed-lane
  check-floorplan-lane
  equivalence-lane
  early-lane
  synth-top
  abstract-lane
  early-top
)

passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/logs/$step.log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-22s %s %5d s\n' "$step" "$verdict" $(( $(date +%s) - start ))
  if [ "$verdict" = FAIL ]; then
    tail -15 "build/ci/logs/$step.log" | sed 's/^/    /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
