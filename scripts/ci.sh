#!/usr/bin/env bash
# CI steps, each a make target; prints one line per step and a closing count.
set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(ci-function xcheck check-gates synth layout-import layout-floorplan layout-place layout-check equiv-placed signoff-early)
passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" LAYOUT_RUN=ci > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  echo "$verdict $step ($(( $(date +%s) - start )) s)"
  if [ "$verdict" = FAIL ]; then
    tail -25 "build/ci/$step.log" | sed 's/^/    /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
