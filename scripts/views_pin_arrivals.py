#!/usr/bin/env python3
"""Clock-to-output of chosen pins from a views check's logs, view against flat timing."""

import argparse
import os
import re
import sys


def figures(path, pins):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"views_pin_arrivals: cannot read {path}: {error.strerror}")
    found = {}
    for line in text.splitlines():
        if not line.startswith("FIGURE "):
            continue
        words = line.split()
        if len(words) == 4 and words[3] == "constant":
            continue
        if len(words) != 7:
            sys.exit(f"views_pin_arrivals: unparsed line in {path}: {line!r}")
        if words[1] in pins:
            if words[2] != "output":
                sys.exit(f"views_pin_arrivals: {words[1]} is no output in {path}")
            try:
                found[words[1]] = (float(words[5]), float(words[6]))
            except ValueError:
                sys.exit(f"views_pin_arrivals: {words[1]} has no arrival in {path}: {line!r}")
    missing = [pin for pin in pins if pin not in found]
    if missing:
        sys.exit(f"views_pin_arrivals: no figures of {missing[0]} in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", required=True, help="output folder of scripts/check_views.py")
    parser.add_argument("--run", required=True, help="layout run of the views")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--pins", nargs="+", required=True)
    parser.add_argument("--title", required=True, help="how the views and the check were made")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    for corner in args.corners:
        scene = f"{args.mode}_{corner}"
        view = figures(os.path.join(args.check, f"model_{scene}.log"), args.pins)
        flat = figures(os.path.join(args.check, f"flat_{scene}.log"), args.pins)
        for pin in args.pins:
            (view_latest, view_earliest), (flat_latest, flat_earliest) = view[pin], flat[pin]
            rows.append([pin, scene, f"{view_latest:.2f}", f"{flat_latest:.2f}", f"{view_latest - flat_latest:+.2f}",
                         f"{view_earliest:.2f}", f"{flat_earliest:.2f}", f"{view_earliest - flat_earliest:+.2f}"])

    pin_order = {pin: index for index, pin in enumerate(args.pins)}
    rows.sort(key=lambda row: (pin_order[row[0]], row[1]))
    header = ["pin", "scene", "view_latest_ps", "flat_latest_ps", "latest_view_minus_flat_ps",
              "view_earliest_ps", "flat_earliest_ps", "earliest_view_minus_flat_ps"]
    with open(args.out, "w") as handle:
        handle.write(f"# run {args.run}: {args.title}\n")
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"views_pin_arrivals: {len(rows)} rows in {args.out}")


if __name__ == "__main__":
    main()
