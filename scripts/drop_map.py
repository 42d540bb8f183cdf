#!/usr/bin/env python3
"""Cardigan-SEQ static IR drop of a sign-off run, binned over the die, as a table and a picture."""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (InputError, box_overlap, cell_box, is_macro, read_lef_sizes,  # noqa: E402
                             read_text, section)
from layout_picture_bank import Picture, outline_box  # noqa: E402
from layout_picture_units import BANK_NAME, label  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RAILS = ["VDD", "VSS"]
COLUMNS = ["Instance", "X location", "Y location", "Voltage"]
DROP_ITEM = re.compile(r"^\s*([\d.]+(?:[eE][-+]?\d+)?) % \(at most ([\d.]+)\)")

# colours of the scale
SCALE = ["#ffffcc", "#ffeda0", "#fed976", "#feb24c", "#fd8d3c", "#fc4e2a", "#e31a1c"]
SCALE_STEPS = 20
OVER_COLOUR = "#3182bd"
EMPTY_COLOUR = "#d4d4d4"
MACRO_FRAME = "#303030"

# picture sizes in um
MARGIN = 6.0
TITLE_TEXT = 2.8
LEGEND_TEXT = 2.3
MACRO_TEXT = 1.6
MARK_RADIUS = 2.6


def read_supply(run):
    path = os.path.join(run, "ir", "VDD.tcl")
    match = re.search(r'^set ::so::volts "([^"]*)"', read_text(path, "drop analysis script"), re.M)
    if not match:
        raise InputError(f"{path} sets no ::so::volts")
    try:
        supply = float(match.group(1))
    except ValueError:
        raise InputError(f"{path} sets ::so::volts to {match.group(1)!r}, not a number")
    if not supply > 0:
        raise InputError(f"{path} sets a supply of {supply} V")
    return supply


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.loads(read_text(path, "sign-off report"))
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    except ValueError as error:
        raise InputError(f"{path} is not JSON: {error}")
    except (KeyError, TypeError):
        raise InputError(f"{path} has no checks.ir.items with names and texts")
    drops = {}
    for rail in RAILS:
        text = items.get(f"drop/{rail}")
        match = DROP_ITEM.match(text or "")
        if not match:
            raise InputError(f"{path} has no drop/{rail} item like '1.2 % (at most 2), ...'")
        drops[rail] = (float(match.group(1)), float(match.group(2)), text)
    designs = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if not designs:
        raise InputError(f"{path} names no DEF input")
    return {"name": report.get("name") or os.path.basename(os.path.normpath(run)),
            "drops": drops, "designs": designs}


def file_digest(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError(f"cannot read the DEF {path}: {error.strerror}")
    return digest.hexdigest()


def read_rail(path, rail, supply):
    """Instance names, pin points and drops in V of one rail's voltage file"""
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read the {rail} voltages {path}: {error.strerror}")
    names, points, drops = [], [], []
    with handle:
        reader = csv.reader(handle)
        try:
            header = next(reader, None)
            if not header:
                raise InputError(f"{path} is empty")
            missing = [name for name in COLUMNS if name not in header]
            if missing:
                raise InputError(f"{path} has no column {', '.join(missing)}")
            index = {name: header.index(name) for name in COLUMNS}
            for row in reader:
                line = reader.line_num
                if len(row) != len(header):
                    raise InputError(f"{path} line {line}: {len(row)} fields, not {len(header)}")
                try:
                    x, y, voltage = (float(row[index[name]]) for name in COLUMNS[1:])
                except ValueError:
                    raise InputError(f"{path} line {line}: cannot read {','.join(row)}")
                if not (math.isfinite(x) and math.isfinite(y)):
                    raise InputError(f"{path} line {line}: no finite x and y in {','.join(row)}")
                if not 0.0 <= voltage <= supply:
                    raise InputError(f"{path} line {line}: {row[index['Voltage']]} V lies outside 0 to {supply} V")
                names.append(row[index["Instance"]].replace("\\", ""))
                points.append((x, y))
                drops.append(supply - voltage if rail == "VDD" else voltage)
        except csv.Error as error:
            raise InputError(f"{path} line {reader.line_num}: {error}")
    if not names:
        raise InputError(f"{path} has no {rail} pins")
    return {"rail": rail, "path": path, "names": names, "points": np.array(points), "drops": np.array(drops)}


def read_macros(path, sizes):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA line; is it a DEF?")
    scale = float(units.group(1))
    macros = {}
    statement = r"^\s*-\s+(\S+)\s+(\S+)\s[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for match in re.finditer(statement, section(text, "COMPONENTS", path), re.M):
        name, master, x, y, orient = match.groups()
        if not is_macro(master):
            continue
        if master not in sizes:
            raise InputError(f"{path}: no LEF size for {master}")
        component = {"master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
        macros[name.replace("\\", "")] = cell_box(component, sizes)
    if not macros:
        raise InputError(f"{path} places no macros")
    return [int(value) / scale for value in die.groups()], macros


def parse_bins(text):
    match = re.fullmatch(r"(\d+)x(\d+)", text)
    if not match or not all(int(value) > 0 for value in match.groups()):
        raise argparse.ArgumentTypeError(f"{text!r} is not COLUMNSxROWS, such as 8x6")
    return int(match.group(1)), int(match.group(2))


def bin_worst(points, drops, die, columns, rows):
    """Worst drop in each bin, rows from south to north; NaN where no pin lies"""
    x0, y0, x1, y1 = die
    column = np.clip(((points[:, 0] - x0) / (x1 - x0) * columns).astype(int), 0, columns - 1)
    row = np.clip(((points[:, 1] - y0) / (y1 - y0) * rows).astype(int), 0, rows - 1)
    worst = np.full((rows, columns), -np.inf)
    np.maximum.at(worst, (row, column), drops)
    worst[np.isneginf(worst)] = np.nan
    return worst


def bin_box(die, columns, rows, column, row):
    width, height = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    return (die[0] + column * width, die[1] + row * height,
            die[0] + (column + 1) * width, die[1] + (row + 1) * height)


def summarize(rail, supply, die, macros, columns, rows):
    points, drops = rail["points"], rail["drops"]
    tolerance = 1e-3
    outside = np.flatnonzero((points[:, 0] < die[0] - tolerance) | (points[:, 0] > die[2] + tolerance)
                             | (points[:, 1] < die[1] - tolerance) | (points[:, 1] > die[3] + tolerance))
    if outside.size:
        first = outside[0]
        raise InputError(f"{rail['path']}: {outside.size} pins lie outside the die {die}, such as "
                         f"{rail['names'][first]} at {tuple(points[first])}; is the DEF of this run?")
    worst = int(np.argmax(drops))
    grid = bin_worst(points, drops, die, columns, rows)
    row, column = np.unravel_index(np.nanargmax(grid), grid.shape)
    box = bin_box(die, columns, rows, column, row)
    macro_drops = worst_of_macros(rail, macros)
    in_bin = sorted((name for name, outline in macros.items() if box_overlap(box, outline)),
                    key=lambda name: -macro_drops.get(name, -1.0))
    return {"rail": rail["rail"], "drop": drops[worst], "percent": 100 * drops[worst] / supply,
            "instance": rail["names"][worst], "at": tuple(points[worst]),
            "grid": 100 * grid / supply, "worst_bin": (row, column), "worst_box": box,
            "bin_macros": [(name, 100 * macro_drops[name] / supply if name in macro_drops else None)
                           for name in in_bin],
            "macro_drops": macro_drops}


def worst_of_macros(rail, macros):
    worst = {}
    for name, drop in zip(rail["names"], rail["drops"]):
        if name in macros:
            worst[name] = max(drop, worst.get(name, drop))
    return worst


def simple_table(header, rows, align):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    border = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) if side == "l" else cell.rjust(width)
                         for cell, width, side in zip(cells, widths, align)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows] + [border]


def table_text(level, run, def_file, supply, limit, reported, summaries, die, columns, rows):
    lines = [f"Static drop of {level} from {run}, at a supply of {supply:g} V and a limit of "
             f"{limit:g}% of it; macros from {def_file}.", ""]
    lines += simple_table(
        ["Rail", "Drop (%)", "Drop (mV)", "Worst instance", "x, y (um)", "Report (%)"],
        [[summary["rail"], f"{summary['percent']:.3f}", f"{1000 * summary['drop']:.2f}",
          f"``{summary['instance']}``", f"{summary['at'][0]:.3f}, {summary['at'][1]:.3f}",
          f"{reported[summary['rail']][0]:g}"] for summary in summaries],
        "lrrllr")

    width, height = (die[2] - die[0]) / columns, (die[3] - die[1]) / rows
    header = ["y (um)"] + [f"{die[0] + column * width:.1f}-{die[0] + (column + 1) * width:.1f}"
                           for column in range(columns)]
    for summary in summaries:
        rail = summary["rail"]
        grid_rows = []
        for row in reversed(range(rows)):
            cells = [f"{die[1] + row * height:.1f}-{die[1] + (row + 1) * height:.1f}"]
            for column in range(columns):
                value = summary["grid"][row, column]
                cell = "-" if np.isnan(value) else f"{value:.2f}"
                cells.append(f"[{cell}]" if (row, column) == summary["worst_bin"] else cell)
            grid_rows.append(cells)
        empty = ", a dash where no pin lies" if np.isnan(summary["grid"]).any() else ""
        lines += ["", f"{rail}, worst drop in % in bins of {width:.1f} x {height:.1f} um, columns by x and "
                      f"rows by y in um, north row first; the worst bin in brackets{empty}:", ""]
        lines += simple_table(header, grid_rows, "l" + "r" * columns)
        box = summary["worst_box"]
        macros = ", ".join(f"``{name}``" + (f" {percent:.2f}%" if percent is not None else " with no pins")
                           for name, percent in summary["bin_macros"]) or "none"
        lines += ["", f"Macros in the {rail} worst bin, x {box[0]:.1f}-{box[2]:.1f} and y {box[1]:.1f}-{box[3]:.1f} "
                      f"um, with their worst drop: {macros}."]
    return "\n".join(lines) + "\n"


def scale_colour(share):
    """Colour of the scale at a share from 0 to 1, between its stops"""
    place = min(max(share, 0.0), 1.0) * (len(SCALE) - 1)
    low = min(int(place), len(SCALE) - 2)
    weight = place - low
    first, second = ([int(colour[index:index + 2], 16) for index in (1, 3, 5)]
                     for colour in (SCALE[low], SCALE[low + 1]))
    return "#" + "".join(f"{round(a + (b - a) * weight):02x}" for a, b in zip(first, second))


def short_name(name):
    match = re.search(BANK_NAME, name)
    if not match:
        return name
    lane, unit, bank = match.groups()
    return f"L{lane} res {bank.upper()}" if unit == "residue" else f"L{lane} adapt"


def ring(centre, outer, inner):
    shape = db.DPolygon.ellipse(db.DBox(centre.x - outer, centre.y - outer, centre.x + outer, centre.y + outer), 48)
    if inner > 0:
        hole = db.DPolygon.ellipse(db.DBox(centre.x - inner, centre.y - inner, centre.x + inner, centre.y + inner), 48)
        shape.insert_hole(list(hole.each_point_hull()))
    return shape


def frame_box(picture, box, halo_layer, mark_layer):
    picture.insert(halo_layer, outline_box(box.enlarged(0.55, 0.55), 0.9))
    picture.insert(mark_layer, outline_box(box.enlarged(0.55, 0.55), 0.45))


def mark(picture, centre, halo_layer, mark_layer):
    picture.insert(halo_layer, ring(centre, MARK_RADIUS + 0.3, MARK_RADIUS - 1.0))
    picture.insert(mark_layer, ring(centre, MARK_RADIUS, MARK_RADIUS - 0.7))


def draw(png, pixels, level, run, def_file, rail, summary, supply, limit, die, macros, bin_size):
    picture = Picture()
    ground_layer = picture.layer(1, EMPTY_COLOUR, EMPTY_COLOUR)
    colours = [scale_colour((step + 0.5) / SCALE_STEPS) for step in range(SCALE_STEPS)] + [OVER_COLOUR]
    bin_layers = [picture.layer(10 + index, colour, colour) for index, colour in enumerate(colours)]
    macro_layers = [picture.layer(40 + index, colour, MACRO_FRAME, 2) for index, colour in enumerate(colours)]
    empty_macro_layer = picture.layer(39, EMPTY_COLOUR, MACRO_FRAME, 2)
    picture.frame_layer = picture.layer(70, "#404040", "#404040")
    halo_layer = picture.layer(71, "#ffffff", "#ffffff")
    mark_layer = picture.layer(72, "#000000", "#000000")
    picture.text_layer = picture.layer(73, "#000000", "#000000")

    def step_of(percent):
        if percent > limit:
            return SCALE_STEPS
        return min(int(percent / limit * SCALE_STEPS), SCALE_STEPS - 1)

    # cells in fine bins
    x0, y0, x1, y1 = die
    die_box = db.DBox(x0, y0, x1, y1)
    picture.insert(ground_layer, die_box)
    in_macro = np.array([name in macros for name in rail["names"]])
    columns = max(1, round((x1 - x0) / bin_size))
    rows = max(1, round((y1 - y0) / bin_size))
    fine = 100 * bin_worst(rail["points"][~in_macro], rail["drops"][~in_macro], die, columns, rows) / supply
    for row in range(rows):
        for column in range(columns):
            if not np.isnan(fine[row, column]):
                picture.insert(bin_layers[step_of(fine[row, column])],
                               db.DBox(*bin_box(die, columns, rows, column, row)))

    # A macro's pins stand for all of it, so its box takes their worst drop.
    macro_drops = summary["macro_drops"]
    for name, outline in macros.items():
        box = db.DBox(*outline)
        layer = empty_macro_layer
        if name in macro_drops:
            layer = macro_layers[step_of(100 * macro_drops[name] / supply)]
        picture.insert(layer, box)
        text = short_name(name)
        dbu_height = picture.to_dbu * MACRO_TEXT
        if box.height() > box.width():
            at = picture.to_dbu * db.DPoint(box.center().x, box.center().y + box.height() / 4)
            picture.top.shapes(picture.text_layer).insert(label(text, at.x, at.y, dbu_height, True))
        else:
            picture.text(text, box.center().x, box.top - MACRO_TEXT * 0.6, MACRO_TEXT)
    picture.frame(die_box, 0.3)

    # A ring at a macro's pin would cover its name, so a worst macro is framed instead.
    worst_macro = macros.get(summary["instance"])
    if worst_macro:
        frame_box(picture, db.DBox(*worst_macro), halo_layer, mark_layer)
    else:
        mark(picture, db.DPoint(*summary["at"]), halo_layer, mark_layer)

    # title
    kind = "drop" if rail["rail"] == "VDD" else "ground bounce"
    title = f"{level}: static {rail['rail']} {kind}, worst {summary['percent']:.2f}% ({1000 * summary['drop']:.1f} mV)"
    where = f"at {summary['instance']} ({summary['at'][0]:.2f}, {summary['at'][1]:.2f} um)"
    picture.text(title, x0, y1 + MARGIN * 0.5 + LEGEND_TEXT * 1.6, TITLE_TEXT, db.Text.HAlignLeft)
    picture.text(where, x0, y1 + MARGIN * 0.5, LEGEND_TEXT, db.Text.HAlignLeft)

    # colour bar
    swatch_width, swatch_height = 4.0, LEGEND_TEXT * 1.3
    bar_top = y0 - MARGIN
    bar_middle = bar_top - swatch_height / 2
    for step in range(SCALE_STEPS):
        left = x0 + step * swatch_width
        picture.insert(bin_layers[step], db.DBox(left, bar_top - swatch_height, left + swatch_width, bar_top))
    picture.frame(db.DBox(x0, bar_top - swatch_height, x0 + SCALE_STEPS * swatch_width, bar_top), 0.15)
    ticks = 4
    for tick in range(ticks + 1):
        at = x0 + tick * SCALE_STEPS * swatch_width / ticks
        picture.insert(picture.frame_layer, db.DBox(at - 0.1, bar_top - swatch_height - 1.0,
                                                    at + 0.1, bar_top - swatch_height))
        value = f"{tick * limit / ticks:g}" + ("%" if tick == ticks else "")
        picture.text(value, at, bar_top - swatch_height - 1.0 - LEGEND_TEXT * 0.7, LEGEND_TEXT)
    picture.text(f"drop in % of {supply:g} V", x0 + SCALE_STEPS * swatch_width / 2,
                 bar_top - swatch_height - 1.0 - LEGEND_TEXT * 2.1, LEGEND_TEXT)

    def swatch(layer, left, middle, text):
        square = db.DBox(left, middle - swatch_height / 2, left + swatch_height * 1.6, middle + swatch_height / 2)
        picture.insert(layer, square)
        picture.frame(square, 0.15)
        picture.text(text, square.right + LEGEND_TEXT * 0.6, middle, LEGEND_TEXT, db.Text.HAlignLeft)

    # colours off the scale, worst spot
    right = x0 + SCALE_STEPS * swatch_width + 8.0
    swatch(bin_layers[SCALE_STEPS], right, bar_middle, f"over {limit:g}%")
    swatch(ground_layer, right + 30.0, bar_middle, "no supply pins")
    mark_at = db.DPoint(right + swatch_height * 0.8, bar_middle - LEGEND_TEXT * 2.4)
    if worst_macro:
        frame_box(picture, db.DBox(mark_at.x - swatch_height * 0.8, mark_at.y - swatch_height / 2,
                                   mark_at.x + swatch_height * 0.8, mark_at.y + swatch_height / 2),
                  halo_layer, mark_layer)
        worst_text = "worst spot, a macro"
    else:
        mark(picture, mark_at, halo_layer, mark_layer)
        worst_text = "worst spot"
    picture.text(worst_text, right + swatch_height * 1.6 + LEGEND_TEXT * 0.6, mark_at.y, LEGEND_TEXT,
                 db.Text.HAlignLeft)
    # notes
    notes = [f"Cells in bins of {bin_size:g} um; each macro filled with the worst drop of its supply pins.",
             "L0 res A: coefficient bank A of residue lane 0; L0 adapt: accumulator bank of adaptation lane 0.",
             f"From {run} and {def_file}."]
    note_top = bar_middle - LEGEND_TEXT * 4.8
    for index, note in enumerate(notes):
        picture.text(note, x0, note_top - index * LEGEND_TEXT * 1.3, LEGEND_TEXT * 0.85, db.Text.HAlignLeft)
    legend_bottom = note_top - len(notes) * LEGEND_TEXT * 1.3

    area = db.DBox(x0 - MARGIN / 2, legend_bottom, x1 + MARGIN / 2, y1 + MARGIN * 0.5 + LEGEND_TEXT * 1.6
                   + TITLE_TEXT * 1.2)
    picture.save(png, area, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 0 with the table, 2 when an input can't be read "
                                            "or holds a row that can't be.")
    parser.add_argument("--run", required=True, help="sign-off run folder, with ir/ and report.json")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the level (default: the run's own)")
    parser.add_argument("--lef-dir", help="folder of the kit's LEF files (default: $PLATFORM_DIR/lef)")
    parser.add_argument("--bins", type=parse_bins, default=(8, 6), metavar="COLUMNSxROWS",
                        help="bins of the table over the die")
    parser.add_argument("--rail", choices=RAILS, default="VDD", help="rail of the picture")
    parser.add_argument("--bin-size", type=float, default=2.0, help="picture bin size in um")
    parser.add_argument("--pixels", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--out-table", help="text table to write")
    parser.add_argument("--out-picture", help="PNG picture to write")
    args = parser.parse_args()

    # outputs of an earlier run
    for path in (args.out_table, args.out_picture):
        if path and os.path.exists(path):
            os.remove(path)

    # inputs
    try:
        report = read_report(args.run)
        # An ECO level's run also reads the frozen start's DEF, so the level's own DEF must be named.
        designs = report["designs"]
        if args.def_file is None:
            if len(designs) != 1:
                raise InputError(f"the run read {len(designs)} DEF files ({', '.join(sorted(designs))}); give --def")
            args.def_file = os.path.relpath(os.path.join(PROJECT, next(iter(designs))))
        if file_digest(args.def_file) not in designs.values():
            raise InputError(f"{args.def_file} is none of the DEF files that the run read, "
                             f"{', '.join(sorted(designs))}")
        lef_dir = args.lef_dir
        if lef_dir is None:
            if not os.environ.get("PLATFORM_DIR"):
                raise InputError("give --lef-dir or set PLATFORM_DIR")
            lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")
        die, macros = read_macros(args.def_file, read_lef_sizes(lef_dir))
        supply = read_supply(args.run)
        rails = {rail: read_rail(os.path.join(args.run, "ir", f"{rail}.voltage.csv"), rail, supply)
                 for rail in RAILS}

        # worst drops, checked against the report
        columns, rows = args.bins
        summaries = sorted((summarize(rails[rail], supply, die, macros, columns, rows) for rail in RAILS),
                           key=lambda summary: -summary["drop"])
        # The report rounds to five digits, so a larger gap means voltages other than the ones it judged.
        for summary in summaries:
            reported = report["drops"][summary["rail"]][0]
            if abs(summary["percent"] - reported) > 1e-4 * reported + 1e-9:
                raise InputError(f"the run's report gives {reported}% on {summary['rail']}, "
                                 f"its voltages {summary['percent']:.5g}%")
        limits = {limit for _, limit, _ in report["drops"].values()}
        if len(limits) != 1:
            raise InputError(f"the run's report gives limits of {sorted(limits)}% on the two rails")
        limit = limits.pop()

        # table and picture
        text = table_text(report["name"], args.run, args.def_file, supply, limit, report["drops"], summaries,
                          die, columns, rows)
        if args.out_picture:
            os.makedirs(os.path.dirname(os.path.abspath(args.out_picture)), exist_ok=True)
            summary = next(summary for summary in summaries if summary["rail"] == args.rail)
            draw(args.out_picture, args.pixels, report["name"], args.run, args.def_file, rails[args.rail],
                 summary, supply, limit, die, macros, args.bin_size)
    except InputError as error:
        print(f"drop_map: {error}", file=sys.stderr)
        return 2

    print(text, end="")
    if args.out_table:
        os.makedirs(os.path.dirname(os.path.abspath(args.out_table)), exist_ok=True)
        with open(args.out_table, "w") as handle:
            handle.write(text)
        print(f"wrote {args.out_table}")
    if args.out_picture:
        print(f"wrote {args.out_picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
