#!/usr/bin/env bash
# Builds ECO 1 on a speed grade's signed-off routed database, runs the sign-off command and the own checks.
#   scripts/signoff_eco.sh GRADE    cardigan_seq or cardigan_seq_1200, whose own run must be built
set -u -o pipefail
cd "$(dirname "$0")/.."
grade=${1:?grade}
level=${grade}_eco1
if [ "$grade" = cardigan_seq ]; then
  build=build/eco1
  base=build/layout/final
else
  build=build/g${grade#cardigan_seq_}/eco1
  base=build/g${grade#cardigan_seq_}/layout/final
fi
steps_dir=$build/signoff_steps
mkdir -p "$steps_dir"
export GRADE=$grade
echo "signoff: level $level, from the routed layout of $grade in $base ($(cat "$base/run.txt" 2>/dev/null))"

stages=(eco-rtl eco-design synth layout-gates layout-eco layout-signoff views-files)
checks=(sign-off worst-paths drop-map xcheck check-gates check-bank-gates check-clock-tree check-offsets check-cells check-scan check-resets views-check power)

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

# the grade's signed-off layout is the start; a failed build step leaves nothing to check
if [ ! -s "$base/cardigan_seq.def" ]; then
  echo "signoff: no routed layout of $grade in $base"
  echo "signoff: 0 passed, ${#checks[@]} failed"
  exit 1
fi
# SIGNOFF_CHECKS_ONLY=1 checks the level as built
if [ "${SIGNOFF_CHECKS_ONLY:-0}" = 1 ]; then
  stages=()
fi
for target in "${stages[@]}"; do
  step "$target" make --no-print-directory ECO=eco1 "$target" || { echo "signoff: 0 passed, ${#checks[@]} failed"; exit 1; }
done

# SIGNOFF_ONLY="CHECK ..." runs those checks alone
if [ -n "${SIGNOFF_ONLY:-}" ]; then
  read -r -a checks <<< "$SIGNOFF_ONLY"
fi
passed=0
failed=0
for check in "${checks[@]}"; do
  case $check in
    sign-off)
      command=(signoff run "signoff/$level.toml" -j 8)
      if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
        command+=(--record)
      fi
      ;;
    power)
      command=(make --no-print-directory ECO=eco1 power-modes check-power POWER_JOBS=4)
      ;;
    *)
      command=(make --no-print-directory ECO=eco1 "$check")
      ;;
  esac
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
