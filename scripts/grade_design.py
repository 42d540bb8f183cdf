#!/usr/bin/env python3
"""Write the design description of a speed grade from design.json and constraints/grades.txt.

With --rtl-dir, the design's files under rtl/ are taken from that folder instead: the ECO
levels name the patched copy that make eco-rtl writes (build/eco1/rtl).

With --bench-setting, every run of the bench gets that setting too (ECO 2's level runs the
bench with +eco2=1), and --bench-tests adds runs of its own, each with the setting."""

import argparse
import json
import sys

RELEASED = "cardigan_seq"


def read_grades(path):
    grades = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: expected a level and a period, got {text!r}")
            try:
                grades[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"{path}:{number}: period {fields[1]!r} is not a number")
    return grades


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--grades", default="constraints/grades.txt")
    parser.add_argument("--rtl-dir", default="")
    parser.add_argument("--bench-setting", default="")
    parser.add_argument("--bench-tests", default="", help="runs to add, separated by ';'")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    grades = read_grades(args.grades)
    for name in (RELEASED, args.grade):
        if name not in grades:
            sys.exit(f"{args.grades}: no speed grade {name}")
    design = json.load(open(args.design))
    core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(core) != 1:
        sys.exit(f"{args.design}: expected one core_clk entry, found {len(core)}")

    # design.json describes the released grade, so its period must be that grade's
    released_ns = round(grades[RELEASED] / 1000.0, 6)
    for key in ("period_ns", "target_ns"):
        if core[0][key] != released_ns:
            sys.exit(f"{args.design}: core_clk {key} {core[0][key]} differs from {RELEASED}'s "
                     f"{released_ns} in {args.grades}")

    grade_ns = round(grades[args.grade] / 1000.0, 6)
    core[0]["period_ns"] = grade_ns
    core[0]["target_ns"] = grade_ns

    if args.rtl_dir:
        folder = args.rtl_dir.rstrip("/")
        moved = 0
        for index, path in enumerate(design["files"]):
            if path.startswith("rtl/"):
                design["files"][index] = folder + "/" + path[len("rtl/"):]
                moved += 1
        if moved == 0:
            sys.exit(f"{args.design}: no file under rtl/ to take from {folder}")
    if args.bench_tests and not args.bench_setting:
        sys.exit("--bench-tests needs --bench-setting")
    if args.bench_setting:
        runs = design["bench"]["plusargs"]
        added = [run.strip() for run in args.bench_tests.split(";") if run.strip()]
        design["bench"]["plusargs"] = [f"{run} {args.bench_setting}" for run in runs + added]
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
