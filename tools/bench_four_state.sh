#!/usr/bin/env bash
# Runs the testbench in Poppy, four-state, once for each plusargs entry of design.json.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/bench/poppy
mkdir -p "$out"

if ! command -v poppy >/dev/null; then
  echo "bench_four_state: poppy not found"
  echo "0 passed, 1 failed"
  exit 2
fi

python3 - "$out/files.f" <<'PY' || { echo "bench_four_state: cannot read design.json"; echo "0 passed, 1 failed"; exit 2; }
import json, os, sys
design = json.load(open("design.json"))
lines = list(design["files"])
for path in lines:
    if not os.path.exists(path):
        sys.exit("missing " + path)
lines += sorted(os.path.join("models", f) for f in os.listdir("models") if f.endswith(".sv"))
lines += design["bench"]["files"]
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY

top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
fi

passed=0
failed=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/$(echo "$name" | tr ',=' '__').log"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  poppy sim -f "$out/files.f" --top "$top" --timescale 1ns/1ps $args "+period_ns=$period" >"$log" 2>&1
  code=$?
  t=$(echo "$(date +%s.%N) - $t0" | bc)
  if [ "$code" -eq 0 ] && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-28s PASS %6.2f s\n' "$name" "$t"
  else
    failed=$((failed + 1))
    printf '%-28s FAIL %6.2f s\n' "$name" "$t"
    grep -m 5 -e ERROR -e rror "$log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
