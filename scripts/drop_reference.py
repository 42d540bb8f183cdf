#!/usr/bin/env python3
"""Sign-off's power and static drop of a level beside the same with its 16 bank gates held open."""

import argparse
import json
import os
import re
import sys

GATES = 16
HELD = re.compile(r"^POWER bank gate held open: (\S+)$")
DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$")
NETS = ("VDD", "VSS")


class RunError(Exception):
    pass


def read_run(folder):
    """Power, window and drop per net of one sign-off run."""
    path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise RunError(f"cannot read {path}: {error}")
    checks = report.get("checks", {})
    for name in ("power", "ir"):
        if name not in checks:
            raise RunError(f"{path} has no {name} check")
        if checks[name].get("status") not in ("pass", "fail"):
            raise RunError(f"the {name} check of {path} did not run: {checks[name].get('status')}")
    figures = {name: entry.get("value") for name, entry in checks["power"].get("figures", {}).items()}
    if not isinstance(figures.get("power_mw"), float) or not isinstance(figures.get("workload_ns"), float):
        raise RunError(f"the power check of {path} gives no power_mw or workload_ns")
    drops = {}
    for item in checks["ir"].get("items", []):
        net = item.get("name", "").partition("/")[2]
        if item.get("name", "").startswith("drop/") and net in NETS:
            match = DROP.match(item.get("text", ""))
            if not match:
                raise RunError(f"unparsed drop of {net} in {path}: {item.get('text')}")
            drops[net] = (float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4),
                          item.get("status"))
    missing = [net for net in NETS if net not in drops]
    if missing:
        raise RunError(f"the ir check of {path} gives no drop of {' or '.join(missing)}")
    layouts = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    return {"power_mw": figures["power_mw"], "workload_ns": figures["workload_ns"], "drops": drops,
            "layouts": layouts, "verdict": report.get("verdict")}


def held_gates(folder):
    path = os.path.join(folder, "activity", "run.log")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise RunError(f"cannot read {path}: {error.strerror}")
    return {match.group(1) for line in lines if (match := HELD.match(line.strip()))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--level-run", required=True, help="the level's sign-off run")
    parser.add_argument("--reference-run", required=True, help="power and ir with the bank gates held open")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        level, reference = read_run(args.level_run), read_run(args.reference_run)
        if held_gates(args.level_run):
            raise RunError(f"{args.level_run} held bank gates open")
        held = held_gates(args.reference_run)
        if len(held) != GATES:
            raise RunError(f"{args.reference_run} held {len(held)} of the {GATES} bank gates open")
        ours, theirs = level["layouts"], reference["layouts"]
        if not ours or ours != theirs:
            differ = sorted(set(ours) ^ set(theirs) | {name for name in set(ours) & set(theirs) if ours[name] != theirs[name]})
            raise RunError(f"the two runs judged different layouts: {', '.join(differ) or 'neither names a DEF'}")
        if abs(level["workload_ns"] - reference["workload_ns"]) > 0.05:
            raise RunError(f"the runs count {level['workload_ns']:.1f} and {reference['workload_ns']:.1f} ns")
    except RunError as error:
        print(f"drop_reference: {error}")
        return 1

    lines = [f"Static drop of {args.level} at the workload's power over {level['workload_ns']:.1f} ns, "
             f"sign-off's power and ir checks", "",
             f"{'bank gates':<12} {'power_mW':>9} {'VDD_%':>7} {'VSS_%':>7} {'VDD_mV':>7} {'VSS_mV':>7}  run"]
    for name, run, folder in (("as built", level, args.level_run), ("16 open", reference, args.reference_run)):
        vdd, vss = run["drops"]["VDD"], run["drops"]["VSS"]
        lines.append(f"{name:<12} {run['power_mw']:9.2f} {vdd[0]:7.3f} {vss[0]:7.3f} {vdd[2]:7.1f} {vss[2]:7.1f}  {folder}")
    lines.append("")
    for net in NETS:
        for name, run in (("as built", level), ("16 open", reference)):
            percent, limit, _, place, status = run["drops"][net]
            lines.append(f"{net} {name}: {percent:.3f}% of at most {limit:g}% ({status}), worst at {place}")
    lines.append(f"limit {reference['drops']['VDD'][1]:g}%; with the gates open the drop is "
                 f"{'within' if max(reference['drops'][net][0] for net in NETS) <= reference['drops']['VDD'][1] else 'OVER'} it")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
