#!/usr/bin/env python3
"""Clock-to-output of each out_data pin in two levels' timing views: the worst of the rise and
fall delays of the pin's core_clk arc, at one clock transition and one pin load, in ps."""

import argparse
import bisect
import re
import sys


def read_lib(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indices = [[float(v) for v in values.split(",")]
                   for values in re.findall(r'index_\d\("([^"]*)"\)', match.group(2))]
        if len(indices) != 2:
            continue
        templates[match.group(1)] = indices
    pins = {}
    for match in re.finditer(r'pin\("(out_data\[\d+\])"\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        delays = []
        for arc in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            if 'related_pin : "core_clk"' not in arc.group(1) or "rising_edge" not in arc.group(1):
                continue
            for table in re.finditer(r"cell_(?:rise|fall)\((\w+)\)\s*\{\s*values\((.*?)\);", arc.group(1), re.S):
                if table.group(1) not in templates:
                    sys.exit(f"{path}: {name} uses an unknown template {table.group(1)}")
                rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(2))]
                delays.append((templates[table.group(1)], rows))
        if not delays:
            sys.exit(f"{path}: {name} has no core_clk arc")
        pins[name] = delays
    if len(pins) != 112:
        sys.exit(f"{path}: {len(pins)} out_data pins, not 112")
    return pins


def interpolate(axis, value):
    index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    return index, (value - low) / (high - low)


def delay(tables, transition, load):
    worst = None
    for (rows_axis, columns_axis), rows in tables:
        i, u = interpolate(rows_axis, transition)
        j, v = interpolate(columns_axis, load)
        value = ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i + 1][j]
                 + (1 - u) * v * rows[i][j + 1] + u * v * rows[i + 1][j + 1])
        worst = value if worst is None else max(worst, value)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="Liberty view of the level before")
    parser.add_argument("--after", required=True, help="Liberty view of the level after")
    parser.add_argument("--transition-ps", type=float, default=20.0)
    parser.add_argument("--load-ff", type=float, default=10.0)
    args = parser.parse_args()
    before, after = read_lib(args.before), read_lib(args.after)
    print(f"pin\tbefore_ps\tafter_ps\tchange_ps  (clock transition {args.transition_ps:g} ps, load {args.load_ff:g} fF)")
    for bit in range(112):
        name = f"out_data[{bit}]"
        old = delay(before[name], args.transition_ps, args.load_ff)
        new = delay(after[name], args.transition_ps, args.load_ff)
        print(f"{name}\t{old:.1f}\t{new:.1f}\t{new - old:+.1f}")


if __name__ == "__main__":
    main()
