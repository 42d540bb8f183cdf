#!/usr/bin/env bash
# Rebuilds every stage of one level to GDS, runs the sign-off command and the own checks.
#   scripts/signoff.sh [GRADE [eco1|eco2]]    cardigan_seq (default), cardigan_seq_1200,
#                                             cardigan_seq_compact or cardigan_seq_compact_b;
#                                             eco1 for a grade's ECO 1,
#                                             eco2 for the compact derivative's ECO 2
set -u -o pipefail
cd "$(dirname "$0")/.."
grade=${1:-cardigan_seq}
eco=${2:-}
if [ "$eco" = eco2 ]; then
  [ "$grade" = cardigan_seq_compact ] || { echo "signoff: ECO 2 is the compact derivative's"; exit 2; }
  exec bash scripts/signoff_eco2.sh
fi
if [ -n "$eco" ]; then
  [ "$eco" = eco1 ] || { echo "signoff: unknown ECO $eco"; exit 2; }
  exec bash scripts/signoff_eco.sh "$grade"
fi
level="speed grade $grade"
if [ "$grade" = cardigan_seq ]; then
  run=${SIGNOFF_LAYOUT_RUN:-signoff}
  build=build
  design=()
elif [ "$grade" = cardigan_seq_compact ]; then
  level="compact derivative $grade"
  run=${SIGNOFF_LAYOUT_RUN:-compact}
  build=build/compact
  design=(eco-rtl grade-design)
elif [ "$grade" = cardigan_seq_compact_b ]; then
  level="base revision B of the compact derivative, $grade"
  run=${SIGNOFF_LAYOUT_RUN:-compact_b}
  build=build/compact_b
  design=(eco2-rtl grade-design)
else
  tag=g${grade#cardigan_seq_}
  run=${SIGNOFF_LAYOUT_RUN:-$tag}
  build=build/$tag
  design=(grade-design)
fi
reference_run=offsets_zero
steps_dir=$build/signoff_steps
mkdir -p "$steps_dir"
export GRADE=$grade
echo "signoff: $level, layout run $run"

stages=("${design[@]}" synth layout-import layout-floorplan layout-place layout-cts layout-grt layout-route layout-final layout-eco layout-signoff views-files)
reference=(layout-import layout-floorplan layout-place layout-cts layout-grt layout-route layout-final)
checks=(sign-off worst-paths drop-map xcheck check-gates check-clock-tree check-offsets check-cells check-scan check-resets views-check)
# The compact derivative and its revision B carry the bank clock gates and have power
# bounds of their own.
if [ "$grade" = cardigan_seq_compact ] || [ "$grade" = cardigan_seq_compact_b ]; then
  checks+=(check-bank-gates power)
fi
# Revision B keeps the derivative's abstract.
if [ "$grade" = cardigan_seq_compact_b ]; then
  checks+=(abstract-check)
fi

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$steps_dir/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)"
    return 0
  fi
  echo "FAIL $name ($(( $(date +%s) - start )) s)"
  tail -25 "$steps_dir/$name.log" | sed 's/^/    /'
  return 1
}

# a failed build step leaves nothing to check; SIGNOFF_CHECKS_ONLY=1 checks the level as built
if [ "${SIGNOFF_CHECKS_ONLY:-0}" = 1 ]; then
  stages=()
  reference=()
fi
for target in "${stages[@]}"; do
  step "$target" make --no-print-directory "$target" LAYOUT_RUN="$run" || { echo "signoff: 0 passed, ${#checks[@]} failed"; exit 1; }
done

# reference run of the offset check, every offset at 0
for target in "${reference[@]}"; do
  step "$reference_run-$target" make --no-print-directory "$target" LAYOUT_RUN="$reference_run" \
    LAYOUT_OFFSETS=flow/offsets_zero.csv || { echo "signoff: 0 passed, ${#checks[@]} failed"; exit 1; }
done

# SIGNOFF_ONLY="CHECK ..." runs those checks alone
if [ -n "${SIGNOFF_ONLY:-}" ]; then
  read -r -a checks <<< "$SIGNOFF_ONLY"
fi
passed=0
failed=0
for check in "${checks[@]}"; do
  if [ "$check" = sign-off ]; then
    command=(signoff run "signoff/$grade.toml" -j 8)
    # SIGNOFF_RECORD=1 renews runs/signoff.csv from this run
    if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
      command+=(--record)
    fi
  elif [ "$check" = power ]; then
    command=(make --no-print-directory power-modes check-power POWER_JOBS=4)
  else
    command=(make --no-print-directory "$check" LAYOUT_RUN="$run" OFFSETS_REFERENCE_RUN="$reference_run")
  fi
  if step "$check" "${command[@]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# misses of the own checks, as rows for signoff/pending
cat "$build"/checks/*.pending 2>/dev/null | sed 's/^/pending: /'
tail -1 "$steps_dir/sign-off.log"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
