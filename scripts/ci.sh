#!/usr/bin/env bash
# CI steps, each a make target; prints one line per step and a closing count.
set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# make help against the targets, steps of the released grade, then those of speed grade 1200
# (prefix 1200:), then the patched copy of the RTL that ECO 1 and the compact derivative read
steps=(help-check help-check-bad ci-function bench-periods xcheck check-gates synth check-resets-synth check-resets-bad
  layout-import layout-floorplan
  layout-place layout-check layout-check-bad equiv-placed signoff-early
  1200:synth 1200:layout-import 1200:layout-floorplan 1200:layout-place 1200:layout-check
  1200:grade-design 1200:signoff-early
  eco1:eco-rtl eco2:eco2-rtl)
# then ECO 1 on each grade (prefixes eco1: and 1200eco1:), the compact derivative
# (prefix compact:) and its revision B, the four chains side by side: each builds in its
# own folder (build/eco1, build/g1200/eco1, build/compact, build/compact_b and their own
# sign-off folders) and only reads the patched copies, which no step of any chain writes.
# ECO 2's patched copy is revision B's source; ECO 2 itself is not built (its steps run at
# commit 1e1689e)
eco_chain=(eco1:eco-design eco1:ci-eco eco1:check-gates eco1:check-bank-gates eco1:synth eco1:signoff-early-synth)
eco_1200_chain=(1200eco1:eco-design 1200eco1:ci-eco 1200eco1:check-gates 1200eco1:check-bank-gates 1200eco1:synth
  1200eco1:signoff-early-synth)
compact_chain=(compact:ci-eco compact:synth compact:layout-import compact:layout-floorplan compact:layout-place
  compact:layout-check compact:layout-check-bad compact:signoff-early compact:equiv-placed)
# base revision B (prefix compact_b:), on ECO 2's copy with the bench setting +eco2=1, placed
# with its spare groups
compact_b_chain=(compact_b:grade-design compact_b:ci-eco compact_b:synth compact_b:check-resets-synth
  compact_b:layout-import
  compact_b:layout-floorplan compact_b:layout-place compact_b:layout-check compact_b:layout-check-bad
  compact_b:signoff-early)

# runs one step; writes its line to build/ci/STEP.result and, if it failed, the end of its log
run_step() {
  local step=$1 start target prefix grade eco verdict
  local name=${step/:/_}
  start=$(date +%s)
  target=${step#*:}
  prefix=${step%%:*}
  grade=cardigan_seq
  eco=
  if [ "$target" != "$step" ]; then
    case $prefix in
      eco1) eco=eco1 ;;
      eco2) grade=cardigan_seq_compact; eco=eco2 ;;
      *eco1) grade=cardigan_seq_${prefix%eco1}; eco=eco1 ;;
      *) grade=cardigan_seq_$prefix ;;
    esac
  fi
  local run
  if [ -n "$eco" ]; then
    run=(make --no-print-directory "$target" GRADE="$grade" ECO="$eco" EQUIV_PLACED_BASE_RUN=ci)
  else
    run=(make --no-print-directory "$target" GRADE="$grade" LAYOUT_RUN=ci)
  fi
  if "${run[@]}" > "build/ci/$name.log" 2>&1; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  echo "$verdict $step ($(( $(date +%s) - start )) s)" > "build/ci/$name.result"
  if [ "$verdict" = FAIL ]; then
    tail -25 "build/ci/$name.log" | sed 's/^/    /' >> "build/ci/$name.result"
  fi
}

run_chain() {
  local step
  for step in "$@"; do
    run_step "$step"
  done
}

passed=0
failed=0
# counts one step from its result file; a step that left none counts as failed
count_step() {
  local name=${1/:/_}
  if [ ! -s "build/ci/$name.result" ]; then
    echo "FAIL $1 (no result)"
    failed=$((failed + 1))
    return
  fi
  cat "build/ci/$name.result"
  if head -1 "build/ci/$name.result" | grep -q '^PASS '; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

for step in "${steps[@]}" "${eco_chain[@]}" "${eco_1200_chain[@]}" "${compact_chain[@]}" "${compact_b_chain[@]}"; do
  rm -f "build/ci/${step/:/_}.result"
done
for step in "${steps[@]}"; do
  run_step "$step"
  count_step "$step"
done
start=$(date +%s)
run_chain "${eco_chain[@]}" &
eco_pid=$!
run_chain "${eco_1200_chain[@]}" &
eco_1200_pid=$!
run_chain "${compact_chain[@]}" &
compact_pid=$!
run_chain "${compact_b_chain[@]}" &
compact_b_pid=$!
wait "$eco_pid"
wait "$eco_1200_pid"
wait "$compact_pid"
wait "$compact_b_pid"
for step in "${eco_chain[@]}" "${eco_1200_chain[@]}" "${compact_chain[@]}" "${compact_b_chain[@]}"; do
  count_step "$step"
done
echo "ci: ECO 1, compact and revision B chains side by side took $(( $(date +%s) - start )) s"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
