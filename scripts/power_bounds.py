#!/usr/bin/env python3
"""Power bounds of a level with bank clock gates, from its power per mode and its reference with every gate open."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_power import InputError, read_modes, read_targets  # noqa: E402

HEADER = ("# Power bounds at TT, held against with_spec_mW of make power-modes (banks' Liberty and specification "
          "power included). scripts/power_bounds.py writes the blocks of cardigan_seq_compact and "
          "cardigan_seq_compact_b; the ECO 1 and ECO 2 rows are set by hand.")
BLOCK_START = re.compile(r"^# \S+: written by scripts/power_bounds.py ")
BANK = re.compile(r"^g_lane\[(\d)\]\.u_residue\.u_bank_([ab])\.u_macro$")
BANK_LINE = re.compile(r"^BANK (\w+) (\S+) internal ([-\d.eE+]+) switching ([-\d.eE+]+) "
                       r"leakage ([-\d.eE+]+) total ([-\d.eE+]+)$")
GATES_LINE = re.compile(r"^GATES (\w+) (\d+) ([\d.eE+-]+)$")
BANKS = 16
SHADOW_BANKS = 8


def fail(message):
    sys.exit(f"power_bounds: {message}")


def table(path):
    misses = []
    try:
        rows = read_modes(path, misses)
    except InputError as error:
        fail(str(error))
    if misses:
        fail(misses[0])
    return rows


def banks(folder, mode):
    """{bank: total mW} of the coefficient banks in one mode."""
    path = os.path.join(folder, mode, "banks.txt")
    if not os.path.isfile(path):
        fail(f"no bank report {path}")
    found = {}
    for line in open(path):
        match = BANK_LINE.match(line.strip())
        if not match or match.group(1) != mode or not BANK.match(match.group(2)):
            fail(f"unparsed line in {path}: {line.strip()}")
        if match.group(2) in found:
            fail(f"{path} reports {match.group(2)} twice")
        found[match.group(2)] = float(match.group(6))
    if len(found) != BANKS:
        fail(f"{path} reports {len(found)} coefficient banks, not {BANKS}")
    return found


def gates(folder, mode):
    """Cells and mW of the bank clock gates and their ties in one mode."""
    path = os.path.join(folder, mode, "power.txt")
    if not os.path.isfile(path):
        fail(f"no report {path}")
    for line in open(path):
        match = GATES_LINE.match(line.strip())
        if match and match.group(1) == mode:
            if int(match.group(2)) == 0:
                fail(f"{path} finds no bank clock gate")
            return int(match.group(2)), float(match.group(3))
    fail(f"no GATES line of {mode} in {path}")


def label(bank):
    lane, side = BANK.match(bank).groups()
    return f"lane{lane}_{side}"


def floor_10uw(value):
    return math.floor(value * 100 + 1e-6) / 100


def derive(args):
    """Bounds, per-bank clock power and the open-gate figures, from the two tables."""
    gated, reference = table(os.path.join(args.gated, "modes.txt")), table(os.path.join(args.reference, "modes.txt"))
    try:
        cap = read_targets(args.targets).get(args.cap_level)
    except InputError as error:
        fail(str(error))
    if not cap or any(mode not in cap for mode in ("func", "stream", "idle")):
        fail(f"{args.targets} holds no func, stream and idle bounds of {args.cap_level}")
    if not 0 < args.margin_mw:
        fail("the margin must be above 0 mW")

    # A bank's clock power is its idle power with its gate open less that with its gate shut,
    # since idle no bank is accessed.
    open_idle, shut_idle = banks(args.reference, "idle"), banks(args.gated, "idle")
    open_stream, shut_stream = banks(args.reference, "stream"), banks(args.gated, "stream")
    for found in (shut_idle, open_stream, shut_stream):
        if set(found) != set(open_idle):
            fail("the bank reports name different banks")
    order = sorted(open_idle, key=lambda bank: BANK.match(bank).groups())
    clock = {bank: open_idle[bank] - shut_idle[bank] for bank in order}
    if min(clock.values()) <= 0:
        fail(f"{min(clock, key=clock.get)} draws no more with its gate open than shut")

    # On the stream the shadow set's gates stay shut, so only those banks draw more when open.
    shadow = [bank for bank in order if open_stream[bank] - shut_stream[bank] > clock[bank] / 2]
    if len(shadow) != SHADOW_BANKS:
        fail(f"{len(shadow)} banks draw more on the stream with their gates open, not the {SHADOW_BANKS} of one set")
    if len({BANK.match(bank).group(2) for bank in shadow}) != 1:
        fail(f"the banks stopped on the stream are of both sets: {', '.join(map(label, shadow))}")
    if args.margin_mw > min(clock.values()) / 2:
        fail(f"the margin {args.margin_mw} mW is over half the smallest bank's clock power "
             f"{min(clock.values()):.3f} mW")

    stopped = {"idle": order, "stream": shadow}
    result = {"clock": clock, "order": order, "shadow": shadow, "gated": gated, "reference": reference,
              "open_idle": open_idle, "shut_idle": shut_idle, "open_stream": open_stream, "shut_stream": shut_stream,
              "rule": {}, "bounds": {"func": cap["func"]}, "cap": cap}
    for mode in ("stream", "idle"):
        cells, cost = gates(args.gated, mode)
        stop = sum(clock[bank] for bank in stopped[mode])
        rule = reference[mode]["with_spec_mW"] - stop + cost + args.margin_mw
        result["rule"][mode] = (reference[mode]["with_spec_mW"], len(stopped[mode]), stop, cells, cost, rule)
        result["bounds"][mode] = min(floor_10uw(rule), cap[mode])

    # one gate held open: its bank's clock power on top of the level's figure
    result["open"] = {mode: [(bank, gated[mode]["with_spec_mW"] + clock[bank]) for bank in stopped[mode]]
                      for mode in ("idle", "stream")}
    return result


def rows_text(args, result):
    period = args.period_ns
    clock = result["clock"]
    low, high = min(clock.values()), max(clock.values())
    lines = [f"# {args.level}: written by scripts/power_bounds.py from make power-modes of the level, as built and "
             f"with the 16 bank gates held open.",
             f"# Each bank's clock power is its idle power with its gate open less that with it shut: "
             + (f"{low:.3f} mW ({low * period:.3f} pJ a cycle at {period:g} ns) for each of the {len(clock)}."
                if f"{low:.3f}" == f"{high:.3f}" else
                f"{low:.3f} to {high:.3f} mW ({low * period:.3f} to {high * period:.3f} pJ a cycle at {period:g} ns)."),
             f"# Margin {args.margin_mw:g} mW, under half the smallest bank's clock power. Each bound is rounded "
             f"down to 10 uW and capped at {args.cap_level}'s; func stays a cap only."]
    for mode in ("idle", "stream"):
        open_figure, count, stop, cells, cost, rule = result["rule"][mode]
        capped = f", capped at {result['cap'][mode]:g}" if result["bounds"][mode] < floor_10uw(rule) else ""
        lines.append(f"# {mode}: reference {open_figure:.2f}, less {count} banks {stop:.3f}, plus gates {cost:.3f}, "
                     f"plus margin {args.margin_mw:g} = {rule:.3f}{capped}")
    for mode in ("func", "stream", "idle"):
        lines.append(f"{args.level:<23} {mode:<7} {result['bounds'][mode]:g}")
    return lines


def read_block(path, level):
    """The file's lines before the level's block, the block, and the lines after it."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    marker = f"# {level}: "
    starts = [number for number, line in enumerate(lines) if line.startswith(marker)]
    if len(starts) > 1:
        fail(f"{path} holds two blocks of {level}")
    start = starts[0] if starts else len(lines)
    end = next((number for number in range(start + 1, len(lines)) if BLOCK_START.match(lines[number])), len(lines))
    if any(line.split()[:1] == [level] for line in lines[:start] + lines[end:]):
        fail(f"{path} bounds {level} outside its block")
    return lines[:start], lines[start:end], lines[end:]


def record(args, result):
    """Each bank's clock power and what one gate held open does to each bound."""
    period, clock = args.period_ns, result["clock"]
    lines = [f"Bank clock gates of {args.level}: {args.gated} as built, {args.reference} with all 16 held open", "",
             f"{'bank':<10} {'open_idle_mW':>12} {'shut_idle_mW':>12} {'clock_mW':>9} {'pJ_cycle':>9} "
             f"{'open_stream_mW':>14} {'shut_stream_mW':>14}  stream"]
    for bank in result["order"]:
        lines.append(f"{label(bank):<10} {result['open_idle'][bank]:12.4f} {result['shut_idle'][bank]:12.4f} "
                     f"{clock[bank]:9.4f} {clock[bank] * period:9.4f} {result['open_stream'][bank]:14.4f} "
                     f"{result['shut_stream'][bank]:14.4f}  {'stopped' if bank in result['shadow'] else 'clocked'}")
    lines += ["", *rows_text(args, result), "", "One gate held open, the level's figure plus its bank's clock power:"]
    missed = True
    for mode in ("idle", "stream"):
        bound = result["bounds"][mode]
        for bank, figure in result["open"][mode]:
            verdict = f"misses by {figure - bound:.2f} mW" if figure > bound else "MEETS the bound"
            missed &= figure > bound
            lines.append(f"{mode:<7} {label(bank):<10} {result['gated'][mode]['with_spec_mW']:.2f} + "
                         f"{clock[bank]:.3f} = {figure:.2f} mW against {bound:g}: {verdict}")
    return lines, missed


def write(args):
    result = derive(args)
    head, _, tail = read_block(args.targets, args.level)
    if not head or not head[0].startswith("#"):
        fail(f"{args.targets} does not start with a comment")
    text = "\n".join([HEADER, *head[1:], *rows_text(args, result), *tail]) + "\n"
    with open(args.targets, "w") as handle:
        handle.write(text)
    lines, missed = record(args, result)
    with open(args.record, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not missed:
        fail("one gate held open meets a bound, so the rule cannot catch it")
    return 0


def check(args):
    """The level's block in the targets is the one that the two tables give now."""
    problems = []
    if args.make_status == 1:
        problems.append("a power table is older than its inputs; run make power-modes again")
    elif args.make_status not in (None, 0):
        problems.append(f"make could not tell whether the power tables are up to date (status {args.make_status})")
    result = derive(args)
    _, block, _ = read_block(args.targets, args.level)
    wanted = rows_text(args, result)
    if not block:
        problems.append(f"{args.targets} holds no block of {args.level}")
    for have, want in zip(block, wanted):
        if have != want:
            problems.append(f"{args.targets} has '{have}' where the rule gives '{want}'")
    if block and len(block) != len(wanted):
        problems.append(f"{args.targets} has {len(block)} lines in the block of {args.level}, not {len(wanted)}")
    for problem in problems:
        print(f"power_bounds: {problem}")
    bounds = ", ".join(f"{mode} {result['bounds'][mode]:g}" for mode in ("func", "stream", "idle"))
    print(f"BOUNDS {'FAIL' if problems else 'PASS'} {args.level} {bounds} mW")
    return 1 if problems else 0


def open_gates(args):
    """Copies of the level's table with one gate held open, one folder for each bank that a gate stops."""
    result = derive(args)
    source = open(os.path.join(args.gated, "modes.txt")).read().splitlines()
    written = 0
    for mode in ("idle", "stream"):
        for bank, _ in result["open"][mode]:
            lines = []
            for line in source:
                fields = line.split()
                if fields[:1] == [mode]:
                    fields[1] = f"{float(fields[1]) + result['clock'][bank]:.2f}"
                    fields[7] = f"{float(fields[7]) + result['clock'][bank]:.2f}"
                    line = " ".join(fields)
                lines.append(line)
            folder = os.path.join(args.out, f"open_gate_{mode}_{label(bank)}")
            os.makedirs(folder, exist_ok=True)
            with open(os.path.join(folder, "modes.txt"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
            written += 1
    print(f"power_bounds: {written} tables with one gate held open "
          f"({len(result['open']['idle'])} idle, {len(result['open']['stream'])} on the stream)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["write", "check", "open-gates"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--gated", required=True, help="folder of make power-modes, as built")
    parser.add_argument("--reference", required=True, help="the same with the 16 bank gates held open")
    parser.add_argument("--targets", required=True, help="bounds table, whose block of the level this writes")
    parser.add_argument("--cap-level", required=True, help="the level whose bounds cap these")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--margin-mw", type=float, required=True)
    parser.add_argument("--record", help="write: the banks' figures and the open gates against the bounds")
    parser.add_argument("--make-status", type=int, help="check: status of make -q on both tables")
    parser.add_argument("--out", help="open-gates: folder of the copies")
    args = parser.parse_args()
    if args.command == "write":
        if not args.record:
            parser.error("write needs --record")
        return write(args)
    if args.command == "check":
        return check(args)
    if not args.out:
        parser.error("open-gates needs --out")
    return open_gates(args)


if __name__ == "__main__":
    sys.exit(main())
