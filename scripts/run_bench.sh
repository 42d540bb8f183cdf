#!/usr/bin/env bash
# Builds the testbench with Verilator and runs every plusargs entry of the design description
# (BENCH_DESIGN, design.json by default; designs/cardigan_seq_1200.json for speed grade 1200).
# Runs named as arguments replace that list. BENCH_PERIODS, a list of core_clk periods in ns,
# repeats every run at each of them in place of the design's own period.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${BENCH_DESIGN:-design.json}
out=${BENCH_OUT:-build/bench}
jobs=${BENCH_JOBS:-4}
export BENCH_DESIGN=$design
period=$(python3 -c 'import json, os; print(json.load(open(os.environ["BENCH_DESIGN"]))["clocks"][0]["period_ns"])') || exit 2
read -r -a periods <<< "${BENCH_PERIODS:-$period}"
for p in "${periods[@]}"; do
  if ! [[ "$p" =~ ^[0-9]+(\.[0-9]+)?$ ]] || [ "$(echo "$p > 0" | bc)" != 1 ]; then
    echo "run_bench: period '$p' is no positive number of ns"
    echo "0 passed, 1 failed"
    exit 2
  fi
done

for tool in verilator python3 make bc; do
  if ! command -v "$tool" >/dev/null; then
    echo "run_bench: $tool not found"
    echo "0 passed, 1 failed"
    exit 2
  fi
done

mkdir -p "$out"

# file list: RTL, macro models, bench
python3 - "$out/files.f" <<'PY' || { echo "run_bench: cannot read $design"; echo "0 passed, 1 failed"; exit 2; }
import json, os, sys
design = json.load(open(os.environ["BENCH_DESIGN"]))
lines = []
for path in design["files"]:
    if not os.path.exists(path):
        sys.exit("missing " + path)
    lines.append(path)
for path in sorted(os.listdir("models")):
    if path.endswith(".sv") or path.endswith(".v"):
        lines.append(os.path.join("models", path))
lines += design["bench"]["files"]
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY

top=$(python3 -c 'import json, os; print(json.load(open(os.environ["BENCH_DESIGN"]))["bench"]["top"])')
# runs named on the command line replace those of the design description
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, os; [print(p) for p in json.load(open(os.environ["BENCH_DESIGN"]))["bench"]["plusargs"]]')
fi

if [ ${#runs[@]} -eq 0 ]; then
  echo "run_bench: no runs named"
  echo "0 passed, 1 failed"
  exit 1
fi

start=$(date +%s.%N)
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module "$top" -j "$jobs" \
    --Mdir "$out/obj" -o bench -f "$out/files.f" >"$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "run_bench: build failed, see $out/build.log"
  echo "0 passed, $(( ${#runs[@]} * ${#periods[@]} )) failed"
  exit 1
fi
printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"

passed=0
failed=0
total=0
for run in "${runs[@]}"; do
for period in "${periods[@]}"; do
  args=$run
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  if [ -n "${BENCH_PERIODS:-}" ]; then
    name="$name,period_ns=$period"
  fi
  log="$out/$(echo "$name" | tr ',=' '__').log"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" $args "+period_ns=$period" >"$log" 2>&1
  code=$?
  t=$(echo "$(date +%s.%N) - $t0" | bc)
  total=$(echo "$total + $t" | bc)
  # the simulator's own closing report is not part of the run's output
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figure=$(grep -m 1 '^FIGURE' "$log" || true)
  printf '%-28s %s %6.2f s %s\n' "$name" "$verdict" "$t" "$figure"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -e ERROR -e '%Error' -e '%Fatal' "$log" | sed 's/^/    /'
  fi
done
done
printf 'runs %.1f s together\n' "$total"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
