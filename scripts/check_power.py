#!/usr/bin/env python3
"""Hold a level's power per mode to its bounds: the ECO levels and a level with bank gates from synthesis."""

import argparse
import json
import os
import re
import sys

MODES = ["func", "stream", "idle", "shift", "capture"]
COLUMNS = ["mode", "total_mW", "internal_mW", "switching_mW", "leakage_mW", "banks_lib_mW",
           "banks_spec_mW", "with_spec_mW", "window_ns", "annotated", "activity"]
NUMBER_COLUMNS = COLUMNS[1:9]
ACTIVITIES = {"simulated", "simulated_and_propagated"}
BOUNDED_MODES = ["func", "stream", "idle"]
TARGET_HEADER = ["level", "mode", "bound_mW"]
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")

# The table writes with_spec from the unrounded total, so the rounded columns may
# differ from it by a few hundredths.
SUM_TOLERANCE_MW = 0.06


class InputError(Exception):
    pass


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the {what} {path}: {error.strerror}")


def read_targets(path):
    bounds = {}
    rows = [line for line in read_lines(path, "targets") if line.strip() and not line.startswith("#")]
    if not rows or rows[0].split() != TARGET_HEADER:
        raise InputError(f"{path} does not start with the header {' '.join(TARGET_HEADER)}")
    for line in rows[1:]:
        fields = line.split()
        if len(fields) != 3 or fields[1] not in MODES or not NUMBER.match(fields[2]):
            raise InputError(f"unparsed line in {path}: {line.strip()}")
        level, mode, bound = fields
        if mode in bounds.get(level, {}):
            raise InputError(f"{path} bounds {level} {mode} twice")
        bounds.setdefault(level, {})[mode] = float(bound)
    return bounds


def read_modes(path, misses):
    """Rows of the power table by mode; every fault of the table becomes a miss."""
    lines = read_lines(path, "power table")
    if not lines or lines[0].split() != COLUMNS:
        raise InputError(f"{path} does not start with the header {' '.join(COLUMNS)}")

    # the table ends at the first blank line, the notes follow
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            break
        fields = line.split()
        problem = None
        if len(fields) != len(COLUMNS):
            problem = f"{len(fields)} fields, not {len(COLUMNS)}"
        elif fields[0] not in MODES:
            problem = f"no mode {fields[0]}"
        elif not all(NUMBER.match(field) for field in fields[1:9]):
            problem = "a figure that is no number"
        elif not re.match(r"^\d+(\.\d+)?%$", fields[9]) or fields[10] not in ACTIVITIES:
            problem = "no annotated share or activity"
        if problem:
            misses.append(f"unparsed line {number} of {path} ({problem}): {line.strip()}")
            continue
        mode = fields[0]
        if mode in rows:
            misses.append(f"{mode}: two rows in {path}")
            continue
        row = {name: float(value) for name, value in zip(NUMBER_COLUMNS, fields[1:9])}
        row["annotated_pct"] = float(fields[9].rstrip("%"))
        row["activity"] = fields[10]
        rows[mode] = row

    for mode in MODES:
        if mode not in rows:
            misses.append(f"{mode}: no row in {path}")
    for mode, row in rows.items():
        if abs(row["with_spec_mW"] - row["total_mW"] - row["banks_spec_mW"]) > SUM_TOLERANCE_MW:
            misses.append(f"{mode}: with_spec {row['with_spec_mW']:.2f} mW is not total {row['total_mW']:.2f} "
                          f"plus banks_spec {row['banks_spec_mW']:.1f} mW")
    return rows


def verdict_line(verdict, level, rows, bounds, misses):
    parts = []
    for mode in MODES:
        figure = f"{rows[mode]['with_spec_mW']:.2f} mW" if mode in rows else "missing"
        bound = f" (bound {bounds[mode]:g})" if mode in bounds else ""
        parts.append(f"{mode} {figure}{bound}")
    line = f"CHECK power {verdict} {level} {', '.join(parts)}"
    if misses:
        line += f"; misses {len(misses)}"
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--targets", required=True, help="bounds of the levels with bank clock gates")
    parser.add_argument("--level", required=True, help="the level whose bounds apply")
    parser.add_argument("--modes", required=True, help="power table of make power-modes")
    parser.add_argument("--make-status", type=int,
                        help="status of make -q on the table: 0 up to date, 1 out of date")
    parser.add_argument("--out", required=True, help="result in JSON")
    args = parser.parse_args()

    misses = []
    rows = {}
    bounds = {}
    result = {"check": "power", "level": args.level, "modes_file": args.modes, "targets_file": args.targets,
              "make_status": args.make_status, "figure": "with_spec_mW"}
    try:
        levels = read_targets(args.targets)
        if args.level not in levels:
            raise InputError(f"the level {args.level} has no bounds in {args.targets} "
                             f"(levels: {', '.join(sorted(levels))})")
        bounds = levels[args.level]
        unbounded = [mode for mode in BOUNDED_MODES if mode not in bounds]
        if unbounded:
            raise InputError(f"the level {args.level} has no bound of {' and '.join(unbounded)} in {args.targets}")
    except InputError as error:
        misses.append(f"cannot run: {error}")
    try:
        rows = read_modes(args.modes, misses)
    except InputError as error:
        misses.append(f"cannot run: {error}")

    # A table that make would build again judges an older layout or older scripts.
    if args.make_status == 1:
        misses.append(f"{args.modes} is older than its inputs (layout, parasitics or scripts); "
                      f"run make power-modes again")
    elif args.make_status not in (None, 0):
        misses.append(f"make could not tell whether {args.modes} is up to date (status {args.make_status})")

    for mode, bound in bounds.items():
        if mode in rows and rows[mode]["with_spec_mW"] > bound:
            misses.append(f"{mode}: {rows[mode]['with_spec_mW']:.2f} mW over its bound {bound:g} mW "
                          f"by {rows[mode]['with_spec_mW'] - bound:.2f} mW")

    verdict = "FAIL" if misses else "PASS"
    result.update({
        "verdict": verdict,
        "bounds_mw": bounds,
        "modes": rows,
        "margin_mw": {mode: round(bound - rows[mode]["with_spec_mW"], 2) for mode, bound in bounds.items()
                      if mode in rows},
        "misses": misses,
    })
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=2)
        handle.write("\n")
    for miss in misses:
        print(f"check_power: {miss}")
    print(verdict_line(verdict, args.level, rows, bounds, misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
