#!/usr/bin/env python3
"""Write the top level's constraints of one mode and corner from the block's own constraints."""

import argparse
import math
import re
import sys

SIGNOFF_HELPER = "source $signoff_helper"
REFERENCE = re.compile(r"set outside \[at_mean_arrival (\w+)\]$")
PORT_DELAY = re.compile(r"(set_input_delay|set_output_delay) \{\*\}\$outside -(max|min) (-?[\d.]+) (.+)$")
ARRIVAL = re.compile(r"clock (\w+) registers (\d+) mean ([\d.]+) reference (\S+) early ([\d.]+) late ([\d.]+)$")
GRADE_SOURCE = "source $grade_script"
GRADE_LOOKUP = ("set grade_script ", "if {![file exists $grade_script]")
DROPPED = ("set_driving_cell", "set_timing_derate")
FORBIDDEN = ("at_mean_arrival", "mean_clock_arrival", "$outside", "source ", "/opt/", "clock_tree_built")

# Labels that no longer fit once the drivers and the grade's table are gone
RELABELED = {
    "# drive and load": "# output load",
    "# core_clk at the period of the speed grade": "# core_clk",
    "# the speed grade sets the bound on the resets' spread": "# bound on the resets' spread",
}


class GenerateError(Exception):
    pass


def read_grade(path, grade):
    """The core period of a speed grade, and the bound of one core period in whole ps."""
    periods = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                if len(fields) != 2:
                    raise GenerateError(f"{path}: unparsed line {line.strip()!r}")
                periods[fields[0]] = fields[1]
    if grade not in periods:
        raise GenerateError(f"{path}: no speed grade {grade}")
    return periods[grade], int(math.floor(float(periods[grade])))


def read_arrivals(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            match = ARRIVAL.match(line.strip())
            if not match:
                raise GenerateError(f"{path}: unparsed line {line.strip()!r}")
            clock, registers, mean, reference, early, late = match.groups()
            arrivals[clock] = {"registers": int(registers), "mean": float(mean), "reference": reference,
                               "early": float(early), "late": float(late)}
    if not arrivals:
        raise GenerateError(f"{path}: no clock arrival")
    return arrivals


def commands(lines):
    """Group lines into comments, blank lines and whole Tcl commands."""
    items = []
    pending = []
    depth = 0
    for line in lines:
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            items.append(line)
            continue
        pending.append(line)
        depth += line.count("{") - line.count("}") + line.count("[") - line.count("]")
        if depth == 0:
            items.append("\n".join(pending))
            pending = []
    if pending:
        raise GenerateError("the constraints end inside a command")
    return items


def paragraphs(items):
    groups = [[]]
    for item in items:
        if not item.strip():
            if groups[-1]:
                groups.append([])
        else:
            groups[-1].append(item)
    return [group for group in groups if group]


def transform(command, state, arrivals, corner):
    """Return the lines that stand for one command of the block's constraints."""
    if command.startswith(GRADE_LOOKUP):
        return []
    if command == GRADE_SOURCE:
        period, bound = state["grade"]
        return [f"set core_period {period}", f"set crossing_bound {bound}"]
    if command.startswith("if {![info exists ::clock_tree_built]}"):
        return []
    if command.startswith("if {$::clock_tree_built}"):
        body = command.split("\n")[1:-1]
        return ["# The views carry the block's clock tree, so the top times them with propagated clocks."] + \
            [line.strip() for line in body]
    if command.startswith(DROPPED) or command == SIGNOFF_HELPER:
        return []
    match = REFERENCE.match(command)
    if match:
        clock = match.group(1)
        if clock not in arrivals:
            raise GenerateError(f"no arrival of {clock} at {corner}")
        state["clock"] = clock
        if clock in state["told"]:
            return []
        state["told"].add(clock)
        arrival = arrivals[clock]
        return ([""] if state["commands"] else []) + [f"# {clock} reaches the block's register nearest its mean arrival {arrival['early']:.2f} ps (early)",
                f"# to {arrival['late']:.2f} ps (late) after the block's pin at {corner}. The -max delays count from",
                "# the late time and the -min delays from the early one, as the block was closed."]
    match = PORT_DELAY.match(command)
    if match:
        kind, side, budget, ports = match.groups()
        if not state["clock"]:
            raise GenerateError(f"port delay before any clock reference: {command}")
        arrival = arrivals[state["clock"]][{"max": "late", "min": "early"}[side]]
        value = float(budget) + arrival if kind == "set_input_delay" else float(budget) - arrival
        return [f"{kind} -clock {state['clock']} -{side} {value:.2f} {ports}"]
    for word in FORBIDDEN:
        if word in command:
            raise GenerateError(f"cannot write for the top: {command}")
    return [command]


def unused_variables(blocks):
    """Drop 'set NAME ...' commands whose variable no kept command reads."""
    while True:
        text = "\n".join(line for block in blocks for line in block)
        dropped = False
        for block in blocks:
            for line in list(block):
                match = re.match(r"set (\w+) ", line)
                if match and f"${match.group(1)}" not in text:
                    block.remove(line)
                    dropped = True
        if not dropped:
            return


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", required=True, help="the block's constraints of the mode")
    parser.add_argument("--arrivals", required=True, help="clock arrivals of the mode and corner")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--run", required=True, help="layout run of the arrivals")
    parser.add_argument("--grade", default="cardigan_seq", help="speed grade, a level of the grades table")
    parser.add_argument("--grades", default="constraints/grades.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        arrivals = read_arrivals(args.arrivals)
        with open(args.constraints) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith("# "):
            raise GenerateError(f"{args.constraints} has no title line")
        state = {"clock": None, "told": set(), "commands": False, "grade": read_grade(args.grades, args.grade)}
        blocks = []
        for group in paragraphs(commands(lines[1:])):
            block = []
            kept_command = False
            for item in group:
                if item.lstrip().startswith("#"):
                    if not any(word in item for word in ("grade.tcl", "GRADE_SCRIPT", "results folder")):
                        block.append(RELABELED.get(item, item))
                    continue
                state["commands"] = kept_command
                replacement = transform(item, state, arrivals, args.corner)
                kept_command |= any(line and not line.startswith("#") for line in replacement)
                block.extend(replacement)
            if kept_command:
                blocks.append(block)
        unused_variables(blocks)
        blocks = [block for block in blocks if any(not line.startswith("#") for line in block)]
        if not any(line.startswith("set_input_delay") for block in blocks for line in block):
            raise GenerateError(f"{args.constraints} gives no port delay")
    except (GenerateError, OSError) as error:
        print(f"views_sdc: {error}", file=sys.stderr)
        return 1

    title = (f"# Cardigan-SEQ {args.mode} mode at {args.corner} for the top level (ps, fF), generated by "
             f"scripts/views_sdc.py from {args.constraints} and layout run {args.run}")
    with open(args.out, "w") as handle:
        handle.write(title + "\n\n" + "\n\n".join("\n".join(block) for block in blocks) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
