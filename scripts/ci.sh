#!/usr/bin/env bash
# CI steps, each a make target; prints one line per step and a closing count.
set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# steps of the released grade, then those of speed grade 1200 (prefix 1200:)
steps=(ci-function bench-periods xcheck check-gates synth layout-import layout-floorplan layout-place layout-check equiv-placed
  signoff-early 1200:synth 1200:layout-import 1200:layout-floorplan 1200:layout-place 1200:layout-check
  1200:grade-design 1200:signoff-early)
passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  target=${step#*:}
  grade=cardigan_seq
  if [ "$target" != "$step" ]; then
    grade=cardigan_seq_${step%%:*}
  fi
  if make --no-print-directory "$target" GRADE="$grade" LAYOUT_RUN=ci > "build/ci/${step/:/_}.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  echo "$verdict $step ($(( $(date +%s) - start )) s)"
  if [ "$verdict" = FAIL ]; then
    tail -25 "build/ci/${step/:/_}.log" | sed 's/^/    /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
