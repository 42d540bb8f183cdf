#!/usr/bin/env python3
"""Scan shift through every chain of the stitched layout, simulated in Poppy (fault runs: --fault se_tied or cut_link)."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

CHECK = "scan_shift"
CHAIN_LINE = re.compile(
    r"^chain (\d+) length (\d+) inverted ([01]) compared (\d+) wrong (\d+) first_wrong (-?\d+)$")
DONE_LINE = re.compile(r"^shifts (\d+) done$")
SDF_LINE = re.compile(r"^\[sdf\] .*IOPATH (\d+) \((\d+) applied\).*parse errors (\d+)")
TIMING_CHECK_LINE = re.compile(r"^\[tchk\] ")


class CannotRun(Exception):
    pass


def run(command, log_path, timeout, env=None):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s (log {log_path})")
    return result.returncode


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle, indent=2)
        handle.write("\n")


def measure(args, work_dir):
    if not os.path.isfile(args.def_file):
        raise CannotRun(f"{args.def_file} is missing")
    os.makedirs(work_dir, exist_ok=True)
    for stale in ("chains.json", "files.f", "sim.log"):
        if os.path.exists(os.path.join(work_dir, stale)):
            os.remove(os.path.join(work_dir, stale))

    # chains from the layout
    env = dict(os.environ, CHECK_DEF=args.def_file, CHECK_SCAN_DIR=work_dir)
    if args.fault:
        env["CHECK_FAULT"] = args.fault
    trace_log = os.path.join(work_dir, "trace.log")
    status = run(["openroad", "-exit", "-no_init", "-threads", str(args.threads),
                  "scripts/scan_shift.tcl"], trace_log, args.timeout, env)
    if status != 0 or not os.path.isfile(os.path.join(work_dir, "chains.json")):
        raise CannotRun(f"the chain trace stopped with status {status} (log {trace_log})")
    with open(os.path.join(work_dir, "chains.json")) as handle:
        trace = json.load(handle)

    # shift simulation, four-state, from unknown flip-flops
    sim_log = os.path.join(work_dir, "sim.log")
    status = run(["poppy", "sim", "-f", os.path.join(work_dir, "files.f"),
                  "--top", "scan_shift_tb", "-notimingchecks",
                  "-sdf", f"max:scan_shift_tb.dut={os.path.join(work_dir, 'flops.sdf')}",
                  "--threads", str(args.threads), "--build-threads", str(args.threads)],
                 sim_log, args.timeout)
    if status != 0:
        raise CannotRun(f"the simulation stopped with status {status} (log {sim_log})")

    results = {}
    shifts = None
    delays_applied = None
    with open(sim_log) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            chain = CHAIN_LINE.match(line)
            done = DONE_LINE.match(line)
            sdf = SDF_LINE.match(line)
            if chain:
                index, length, inverted, compared, wrong, first_wrong = map(int, chain.groups())
                results[index] = dict(length=length, inverted=inverted, compared=compared,
                                      wrong=wrong, first_wrong=first_wrong)
            elif done:
                shifts = int(done.group(1))
            elif sdf:
                paths, applied, errors = map(int, sdf.groups())
                if errors or applied != paths:
                    raise CannotRun(f"the flip-flop delays were not all applied: {line}")
                delays_applied = applied
            elif not TIMING_CHECK_LINE.match(line):
                raise CannotRun(f"{sim_log} line {number} is not understood: {line}")
    if shifts is None:
        raise CannotRun(f"the simulation did not finish its shifts (log {sim_log})")
    if delays_applied != trace["scan_flops"]:
        raise CannotRun(f"delays on {delays_applied} of {trace['scan_flops']} scan flip-flops")
    return trace, results, shifts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--fault", choices=["se_tied", "cut_link"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each step")
    args = parser.parse_args()

    stem = CHECK if not args.fault else f"{CHECK}.fault"
    result_path = os.path.join(args.out, f"{stem}.json")
    pending_path = os.path.join(args.out, f"{stem}.pending")
    os.makedirs(args.out, exist_ok=True)
    write_json(result_path, {"check": CHECK, "verdict": "FAIL", "error": "did not finish"})
    with open(pending_path, "w") as handle:
        handle.write("scan_shift  not simulated; the run did not finish\n")

    started = time.time()
    try:
        trace, results, shifts = measure(args, os.path.join(args.out, stem))
    except (CannotRun, OSError, ValueError, KeyError) as error:
        write_json(result_path, {"check": CHECK, "verdict": "FAIL", "error": str(error)})
        with open(pending_path, "w") as handle:
            handle.write(f"scan_shift  not simulated; {error}\n")
        print(f"CHECK {CHECK} FAIL cannot run: {error}")
        return 1

    rows = list(trace["problems"])
    chains = {int(index): facts for index, facts in trace["chains"].items()}
    passed = 0
    for index, facts in sorted(chains.items()):
        if any(row.startswith(f"scan_chain_{index} ") for row in rows):
            continue
        result = results.get(index)
        due = shifts - facts["length"] + 1
        if result is None or result["length"] != facts["length"] or result["compared"] != due:
            rows.append(f"scan_chain_{index}  not compared in the simulation; "
                        "the testbench and the trace disagree")
        elif result["wrong"]:
            rows.append(f"scan_chain_{index}  {result['wrong']} of {result['compared']} bits wrong at "
                        f"scan_out[{index}] behind {facts['length']} flip-flops, the first at shift "
                        f"{result['first_wrong']}; the chain does not shift")
        else:
            passed += 1
    verdict = "PASS" if not rows and passed == len(chains) and chains else "FAIL"

    write_json(result_path, {
        "check": CHECK,
        "verdict": verdict,
        "def": args.def_file,
        "fault": args.fault or "",
        "mode": "scan_mode=1 scan_en=1, scan_clk at 10 ns, flip-flops from unknown",
        "scan_flops": trace["scan_flops"],
        "chained_flops": trace["chained_flops"],
        "chains": len(chains),
        "chains_passed": passed,
        "shifts": shifts,
        "renamed_nets": trace["renamed_nets"],
        "seconds": round(time.time() - started),
        "per_chain": {str(index): dict(chains[index], **{key: value for key, value in results.get(index, {}).items()
                                                      if key in ("compared", "wrong", "first_wrong")})
                      for index in sorted(chains)},
        "misses": rows,
    })
    with open(pending_path, "w") as handle:
        for row in rows:
            handle.write(row + "\n")
            print(row)
    wrong = sum(result["wrong"] for result in results.values())
    fault_note = f" fault {args.fault}" if args.fault else ""
    print(f"CHECK {CHECK} {verdict} chains {passed}/{len(chains)} flops "
          f"{trace['chained_flops']}/{trace['scan_flops']} shifts {shifts} wrong bits {wrong} "
          f"renamed nets {len(trace['renamed_nets'])}{fault_note}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
