#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, by mode and class, as a run-record excerpt."""

import argparse
import os
import re
import sys

MODES = ["func", "shift", "capture"]
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
PATHS_PER_TABLE = 5

START_LINE = re.compile(r"^Startpoint: (\S+)(?: \((.*)\))?$")
END_LINE = re.compile(r"^Endpoint: (\S+)(?: \((.*)\))?$")
GROUP_LINE = re.compile(r"^Path Group: (.+)$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
PIN_LINE = re.compile(r"^.*\s[v^] (\S+)/(\w+) \(")

LANE = r"g_lane\[\d\]"
CLASSES = [
    ("crossing", lambda start, end: re.match(r"u_reg_port\.(hold_|req_level|ack_rdata|ack_level)", start)
     and re.match(r"u_reg_port\.(cmd_|u_req_sync|rdata_q|u_ack_sync)", end)),
    ("bank read", lambda start, end: ".u_macro" in start),
    ("bank input", lambda start, end: ".u_macro" in end),
    ("residue loop", lambda start, end: re.match(LANE + r"\.u_residue\.(residue\b|residue\[|loop_)", start)
     and re.match(LANE + r"\.u_residue\.(residue\b|residue\[|loop_)", end)),
    ("carry loop", lambda start, end: re.match(r"u_history\.(carry|lookahead)", start)
     and re.match(r"u_history\.(carry|lookahead)", end)),
    ("adaptation read-modify-write", lambda start, end: re.match(LANE + r"\.u_adapt\.", start)
     and re.match(LANE + r"\.u_adapt\.", end)),
    ("carry to corrections", lambda start, end: re.match(r"u_history\.carry\b|u_history\.carry\[", start)
     and ".g_correction." in end),
    ("history chain", lambda start, end: start.startswith("u_history.g_slot")
     and end.startswith("u_history.")),
    ("residue lane", lambda start, end: re.match(LANE + r"\.u_residue\.", end)),
    ("coefficient unit", lambda start, end: end.startswith("u_coef_unit.")),
    ("input stage", lambda start, end: end.startswith("u_input_stage.")),
    ("history inversion", lambda start, end: end.startswith("u_history.")),
    ("reset synchronizer", lambda start, end: re.match(r"u_(core|reg)_reset_sync\.", end)),
    ("register port", lambda start, end: re.match(r"u_(reg_port|regs)\.", end)),
]


class ReportError(Exception):
    pass


def read_paths(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    paths = []
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = START_LINE.match(line)
            if match:
                if current is not None:
                    raise ReportError(f"{path}: path from {current['start']} has no slack line")
                current = {"start": match.group(1), "start_kind": match.group(2) or "", "end_pin": ""}
                continue
            if current is None:
                continue
            match = END_LINE.match(line)
            if match:
                current["end"] = match.group(1)
                current["end_kind"] = match.group(2) or ""
                continue
            match = GROUP_LINE.match(line)
            if match:
                current["group"] = match.group(1)
                continue
            match = PIN_LINE.match(line)
            if match and match.group(1) == current.get("end") and not current["end_pin"]:
                current["end_pin"] = match.group(2)
                continue
            match = SLACK_LINE.match(line)
            if match:
                if "end" not in current or "group" not in current:
                    raise ReportError(f"{path}: path from {current['start']} lacks its endpoint or group")
                current["slack_ps"] = float(match.group(1)) * 1000.0
                paths.append(current)
                current = None
    if current is not None:
        raise ReportError(f"{path}: the last path has no slack line")
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def is_port(name, kind):
    return "port" in kind


def classify(path):
    start, end = path["start"], path["end"]
    if path["end_pin"] == "SI" or start.startswith("scan_in") or end.startswith("scan_out"):
        return "scan"
    if start in ("core_rst_n", "reg_rst_n"):
        return "reset"
    if is_port(start, path["start_kind"]) or end.startswith(("out_", "reg_ack", "reg_rdata")):
        return "port"
    for name, rule in CLASSES:
        if rule(start, end):
            return name
    raise ReportError(f"no class for {start} -> {end}")


def table(title, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - Start", "     - End", "     - Group", "     - Slack (ps)", "     - Class"]
    for path in rows:
        end = path["end"] + (f"/{path['end_pin']}" if path["end_pin"] else "")
        lines += [f"   * - ``{path['start']}``", f"     - ``{end}``", f"     - {path['group']}",
                  f"     - {path['slack_ps']:.1f}", f"     - {path['class']}"]
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--run", required=True, help="name of the layout run and commit, for the heading")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [".. Generated by scripts/worst_paths.py from the sign-off command's timing reports.", "",
             "Worst paths", "===========", "",
             f"The five worst setup paths at {SETUP_CORNER} in each mode and the five worst hold paths "
             f"at {HOLD_CORNER}, as the sign-off command reported them for {args.run}. Each report "
             "holds the worst paths of each path group, and the tables take the worst five over all groups.", ""]
    try:
        for mode in MODES:
            for kind, corner, report in (("setup", SETUP_CORNER, "setup.rpt"), ("hold", HOLD_CORNER, "hold.rpt")):
                paths = read_paths(os.path.join(args.timing, mode, corner, report))
                for path in paths:
                    path["class"] = classify(path)
                paths.sort(key=lambda path: path["slack_ps"])
                lines += table(f"{mode}, {kind} at {corner}", paths[:PATHS_PER_TABLE])
    except ReportError as error:
        print(f"worst paths: FAIL {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"worst paths: PASS, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
