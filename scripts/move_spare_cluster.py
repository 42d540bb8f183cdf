#!/usr/bin/env python3
"""Copy of a placed DEF with one spare cluster moved west until its nearest merging cell
stands a given distance from a register group's box (the floorplan check's bad input)."""

import argparse
import re
import sys

MERGING_KINDS = ("nand2", "nor2", "aoi21", "oai21", "aoi22", "oai22")
PLACED = re.compile(r"^(\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cluster", required=True, help="e.g. spare_a00")
    parser.add_argument("--register", required=True, help="e.g. u_history.out_data_q")
    parser.add_argument("--bits", type=int, nargs=2, required=True)
    parser.add_argument("--distance", type=float, required=True, help="um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(lines[:100]), re.M).group(1))
    register = re.compile(re.escape(args.register) + r"\\?\[(\d+)\\?\]")
    register_x = []
    cluster_x = []
    for line in lines:
        match = PLACED.match(line)
        if not match:
            continue
        name, x = match.group(2), int(match.group(3))
        found = register.match(name)
        if found and args.bits[0] <= int(found.group(1)) <= args.bits[1]:
            register_x.append(x)
        if name.startswith(args.cluster + "_") and name.rsplit("_", 1)[1] in MERGING_KINDS:
            cluster_x.append(x)
    if len(register_x) != args.bits[1] - args.bits[0] + 1 or len(cluster_x) != len(MERGING_KINDS):
        sys.exit(f"move_spare_cluster: {len(register_x)} registers and {len(cluster_x)} merging cells found")

    shift = max(cluster_x) - (min(register_x) - round(args.distance * units))
    moved = 0
    for number, line in enumerate(lines):
        match = PLACED.match(line)
        if match and match.group(2).startswith(args.cluster + "_"):
            lines[number] = f"{match.group(1)}{int(match.group(3)) - shift}{match.group(4)}"
            moved += 1
    open(args.out, "w").write("\n".join(lines))
    print(f"move_spare_cluster: {moved} cells of {args.cluster} moved {shift / units:.2f} um west")


if __name__ == "__main__":
    main()
