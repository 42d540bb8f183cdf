#!/usr/bin/env bash
# Builds ECO 2 on the compact derivative's routed database, runs the sign-off command and the own checks.
#   scripts/signoff_eco2.sh    the derivative's own run (layout run compact) must be built
set -u -o pipefail
cd "$(dirname "$0")/.."
level=cardigan_seq_compact_eco2
build=build/compact/eco2
base=build/compact/layout/final
steps_dir=$build/signoff_steps
mkdir -p "$steps_dir"
export GRADE=cardigan_seq_compact
echo "signoff: level $level, from the routed layout of the compact derivative in $base ($(cat "$base/run.txt" 2>/dev/null))"

# metal-only: no step after the spares may swap, size or move a cell, so the slew ECO of the
# other levels does not run here
stages=(eco2-rtl eco-design synth eco2-cones eco2-map-check layout-spares layout-signoff views-files)
checks=(sign-off worst-paths drop-map xcheck check-gates check-bank-gates check-clock-tree check-offsets check-cells
  check-scan views-check layout-check eco2-wires eco2-prove power)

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

if [ ! -s "$base/cardigan_seq.def" ]; then
  echo "signoff: no routed layout of the compact derivative in $base"
  echo "signoff: 0 passed, ${#checks[@]} failed"
  exit 1
fi
for target in "${stages[@]}"; do
  step "$target" make --no-print-directory ECO=eco2 "$target" LAYOUT_RUN=compact_eco2 \
    || { echo "signoff: 0 passed, ${#checks[@]} failed"; exit 1; }
done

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
      command=(make --no-print-directory ECO=eco2 power-modes check-power POWER_JOBS=4)
      ;;
    *)
      command=(make --no-print-directory ECO=eco2 "$check" LAYOUT_RUN=compact_eco2 OFFSETS_REFERENCE_RUN=offsets_zero)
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
