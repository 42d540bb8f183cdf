#!/usr/bin/env python3
"""Setup slack of one sign-off timing run by path class: failing endpoints, TNS, WNS and the worst path."""

import argparse
import os
import re
import sys

from worst_paths import ReportError, classify

UNITS = [
    (r"g_lane\[\d\]\.u_adapt\.", "adaptation lane"),
    (r"g_lane\[\d\]\.u_residue\.", "residue lane"),
    (r"u_history\.", "history chain"),
    (r"u_coef_unit\.", "coefficient unit"),
    (r"u_regs\.", "register file"),
    (r"u_input_stage\.", "input stage"),
]

# 'slack' rows of the timing facts that sign-off writes for each mode and corner:
# slack, min or max, check, clock edge flag, slack in ns, endpoint pin, startpoint pin or port
FIELDS = 7


def split_point(point):
    if "/" in point:
        instance, pin = point.rsplit("/", 1)
        return instance, pin, "pin"
    return point, "", "port"


def read_slacks(path, check):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    ends = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != FIELDS:
                raise ReportError(f"{path}:{number}: unparsed slack row {line.strip()!r}")
            _, delay, kind, _, slack, end, start = fields
            if delay != "max" or kind != check:
                continue
            try:
                value = float(slack) * 1000.0
            except ValueError:
                raise ReportError(f"{path}:{number}: slack {slack!r} is no number")
            start_name, _, start_kind = split_point(start)
            end_name, end_pin, _ = split_point(end)
            ends.append({"start": start_name, "end": end_name, "end_pin": end_pin,
                         "start_kind": "input port" if start_kind == "port" else "register",
                         "slack": value, "start_point": start, "end_point": end})
    if not ends:
        raise ReportError(f"{path}: no {check} slack rows")
    return ends


def class_of(end):
    # clock gate enables end at the gate cell, which the classes of the worst paths leave out
    if end["end"].endswith(".u_icg"):
        return "clock gate enable"
    # so do the synchronized resets on their way to the registers
    if end["start"].startswith(("u_core_reset_sync.", "u_reg_reset_sync.")):
        return "reset distribution"
    try:
        return classify(end)
    except ReportError:
        pass
    # the rest by the unit that the path ends in
    for prefix, name in UNITS:
        if re.match(prefix, end["end"]):
            return name
    raise ReportError(f"no class for {end['start']} -> {end['end']}")


def summary(ends):
    classes = {}
    for end in ends:
        name = class_of(end)
        entry = classes.setdefault(name, {"ends": 0, "failing": 0, "tns": 0.0, "worst": None})
        entry["ends"] += 1
        if end["slack"] < 0:
            entry["failing"] += 1
            entry["tns"] += end["slack"]
        if entry["worst"] is None or end["slack"] < entry["worst"]["slack"]:
            entry["worst"] = end
    return classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--facts", required=True, help="sign-off's timing facts (sta.tsv) of func at SS")
    parser.add_argument("--title", required=True)
    parser.add_argument("--check", default="setup")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        ends = read_slacks(args.facts, args.check)
        classes = summary(ends)
    except ReportError as error:
        print(f"slack_classes: {error}", file=sys.stderr)
        return 1

    failing = sum(entry["failing"] for entry in classes.values())
    tns = sum(entry["tns"] for entry in classes.values())
    wns = min(end["slack"] for end in ends)
    lines = [f".. list-table:: {args.title}: {failing} of {len(ends)} endpoints fail, "
             f"WNS {wns:+.1f} ps, TNS {tns / 1000.0:.2f} ns",
             "   :header-rows: 1", "",
             "   * - Class", "     - Endpoints", "     - Failing", "     - TNS (ns)", "     - WNS (ps)",
             "     - Worst path"]
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]["slack"]):
        worst = entry["worst"]
        lines += [f"   * - {name}", f"     - {entry['ends']}", f"     - {entry['failing']}",
                  f"     - {entry['tns'] / 1000.0:.2f}", f"     - {worst['slack']:+.1f}",
                  f"     - ``{worst['start_point']}`` to ``{worst['end_point']}``"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"slack_classes: {failing} failing of {len(ends)}, WNS {wns:+.1f} ps, TNS {tns / 1000.0:.2f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
