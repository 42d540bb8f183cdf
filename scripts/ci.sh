#!/usr/bin/env bash
# CI steps, each a make target; prints one line per step and a closing count.
set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# steps of the released grade, then those of speed grade 1200 (prefix 1200:), then those of
# ECO 1 on each grade (prefixes eco1: and 1200eco1:), on the patched copy of the RTL
steps=(ci-function bench-periods xcheck check-gates synth layout-import layout-floorplan layout-place layout-check equiv-placed
  signoff-early 1200:synth 1200:layout-import 1200:layout-floorplan 1200:layout-place 1200:layout-check
  1200:grade-design 1200:signoff-early
  eco1:eco-rtl eco1:eco-design eco1:ci-eco eco1:check-bank-gates eco1:synth eco1:signoff-early-synth
  1200eco1:eco-design 1200eco1:ci-eco 1200eco1:check-bank-gates 1200eco1:synth 1200eco1:signoff-early-synth)
passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  target=${step#*:}
  prefix=${step%%:*}
  grade=cardigan_seq
  eco=
  if [ "$target" != "$step" ]; then
    case $prefix in
      eco1) eco=eco1 ;;
      *eco1) grade=cardigan_seq_${prefix%eco1}; eco=eco1 ;;
      *) grade=cardigan_seq_$prefix ;;
    esac
  fi
  if [ -n "$eco" ]; then
    run=(make --no-print-directory "$target" GRADE="$grade" ECO="$eco")
  else
    run=(make --no-print-directory "$target" GRADE="$grade" LAYOUT_RUN=ci)
  fi
  if "${run[@]}" > "build/ci/${step/:/_}.log" 2>&1; then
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
