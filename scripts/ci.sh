#!/usr/bin/env bash
# Runs each CI step through make and prints a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."


passed=0
failed=0
for step in signoff-function crossing slice-place slice-abstract slice-check-floorplan slice-check-floorplan-bad top-synth signoff-early; do
  echo "=== make $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "=== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    echo "=== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
