#!/usr/bin/env python3
"""Cardigan-SEQ placed cells coloured by unit, with a legend, from a DEF."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (InputError, UNITS, is_macro, is_physical, label_units,  # noqa: E402
                             read_lef_sizes, read_text, section)

# legend entries: label, fill colour, units of the floorplan check
GROUPS = [
    ("Input stage", "#e69f00", ["input stage"]),
    ("Residue lanes, coefficient banks", "#56b4e9", ["residue lanes"]),
    ("Coefficient unit", "#009e73", ["coefficient unit"]),
    ("History inversion", "#cc79a7", ["history inversion"]),
    ("Adaptation lanes, accumulator banks", "#d55e00", ["adaptation lanes"]),
    ("Register port, registers", "#332288", ["register port", "registers"]),
    ("Clock, reset and port cells", "#000000", []),
    ("Repair buffers, unattributed logic", "#a8a8a8", ["other"]),
    ("Taps and end caps", "#dcdcdc", []),
]
CLOCK = GROUPS[6][0]
BUFFERS = GROUPS[7][0]
TAPS = GROUPS[8][0]

CLOCK_NAMES = r"clkbuf_|bank_clock|port_buffer_|u_core_reset_sync\.|u_reg_reset_sync\."
BUFFER_NAMES = r"hold\d|rebuffer\d|load_slew\d|split\d|fanout\d|wire\d|max_cap\d|max_length\d"
CLOCK_PORTS = ["core_clk", "reg_clk"]
PIN_GROUPS = [("in_data", r"in_data\b", "west"), ("out_data", r"out_data\b", "east"),
              ("reg_*", r"reg_", "north"), ("scan_*", r"scan_", "south")]
BANK_NAME = r"g_lane\[(\d+)\]\.u_(residue|adapt)\.u_bank(?:_([ab]))?\.u_macro$"

# picture sizes in um
MARGIN = 7.0
LEGEND_TEXT = 2.3
LABEL_TEXT = 1.8
PIN_TEXT = 2.0


def read_design(path):
    """Components, pins and the cells on each net; routed nets keep only
    their connections."""
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA line; is it a DEF?")
    scale = float(units.group(1))

    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        if not statement.strip():
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if not match:
            raise InputError(f"{path}: unplaced or unread component: {statement.strip()[:120]}")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = {
            "master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}

    pins = {}
    for statement in section(text, "PINS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if match:
            pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)

    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)([^+]*)", statement)
        if match:
            nets[match.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin)
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
    if not components or not nets:
        raise InputError(f"{path} has no components or no nets")
    return {"die": [int(value) / scale for value in die.groups()],
            "components": components, "pins": pins, "nets": nets}


def root_muxes(design):
    """The cell behind each clock port and its port buffer."""
    nets_of = {}
    for net, members in design["nets"].items():
        for inst, _ in members:
            nets_of.setdefault(inst, []).append(net)
    muxes = []
    for port in CLOCK_PORTS:
        nets = [net for net, members in design["nets"].items() if ("PIN", port) in members]
        if len(nets) != 1:
            raise InputError(f"clock port {port} is on {len(nets)} nets")
        seen = set(nets)
        cells = {inst for inst, _ in design["nets"][nets[0]] if inst != "PIN"}
        while len(cells) == 1 and next(iter(cells)).startswith("port_buffer_"):
            buffer = cells.pop()
            for net in nets_of[buffer]:
                if net not in seen:
                    seen.add(net)
                    cells |= {inst for inst, _ in design["nets"][net] if inst not in ("PIN", buffer)}
        if len(cells) != 1:
            raise InputError(f"clock port {port} leads to {len(cells)} cells, not one root mux")
        muxes.append(cells.pop())
    return muxes


def cell_groups(design):
    units = label_units(design)
    legend = {unit: name for name, _, members in GROUPS for unit in members}
    missing = [unit for unit, _, _ in UNITS if unit not in legend]
    if missing:
        raise InputError(f"no colour for the units {', '.join(missing)}")
    muxes = set(root_muxes(design))
    groups = {}
    for name, component in design["components"].items():
        master = component["master"]
        if is_macro(master):
            groups[name] = legend[units[name]]
        elif master.startswith("FILLER"):
            continue
        elif is_physical(master):
            groups[name] = TAPS
        elif name in muxes or re.match(CLOCK_NAMES, name):
            groups[name] = CLOCK
        elif re.match(BUFFER_NAMES, name):
            groups[name] = BUFFERS
        else:
            groups[name] = legend[units[name]]
    return groups


def cell_box(component, sizes, to_dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(to_dbu(component["x"]), to_dbu(component["y"]),
                  to_dbu(component["x"] + width), to_dbu(component["y"] + height))


def label(text, x, y, height, rotate=False, centre=True):
    """Text in the scalable sans-serif font of the viewer, centred on x, y or
    starting there"""
    text = db.Text(text, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, x, y), height, 2)
    text.halign = db.Text.HAlignCenter if centre else db.Text.HAlignLeft
    text.valign = db.Text.VAlignCenter
    return text


def bank_label(name):
    match = re.search(BANK_NAME, name)
    if not match:
        return None
    lane, unit, bank = match.groups()
    if unit == "residue":
        return [f"residue {lane}", f"bank {bank.upper()}"]
    return [f"adaptation {lane}"]


def outline(box, width):
    corners = [box.p1, db.Point(box.right, box.bottom), box.p2, db.Point(box.left, box.top), box.p1]
    return db.Path(corners, width)


def draw(design, sizes, groups, png, resolution):
    layout = db.Layout()
    layout.dbu = 0.001

    def to_dbu(um):
        return int(round(um / layout.dbu))

    top = layout.create_cell("cardigan_seq_units")
    fill_layer = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(GROUPS)}
    bank_layer = {name: layout.layer(index + 1, 1) for index, (name, _, _) in enumerate(GROUPS)}
    text_layer = layout.layer(100, 0)
    frame_layer = layout.layer(101, 0)

    x0, y0, x1, y1 = design["die"]
    die = db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))
    top.shapes(frame_layer).insert(outline(die, to_dbu(0.15)))

    # cells, then the banks over them
    counts = {}
    macros = []
    for name, group in groups.items():
        counts[group] = counts.get(group, 0) + 1
        component = design["components"][name]
        box = cell_box(component, sizes, to_dbu)
        if is_macro(component["master"]):
            macros.append((name, group, box))
        else:
            top.shapes(fill_layer[group]).insert(box)
    for name, group, box in macros:
        lines = bank_label(name)
        if not lines:
            raise InputError(f"macro {name} is not a coefficient or accumulator bank")
        top.shapes(bank_layer[group]).insert(box)
        rotate = box.height() > box.width()
        step = to_dbu(LABEL_TEXT * 1.3)
        for index, line in enumerate(lines):
            offset = int((index - (len(lines) - 1) / 2) * step)
            if rotate:
                at = (box.center().x + offset, box.center().y)
            else:
                at = (box.center().x, box.center().y - offset)
            top.shapes(text_layer).insert(label(line, *at, to_dbu(LABEL_TEXT), rotate))

    # pin groups outside the die
    for name, pattern, edge in PIN_GROUPS:
        points = [at for pin, at in design["pins"].items() if re.match(pattern, pin)]
        if not points:
            raise InputError(f"no pins match {name}")
        middle_x = to_dbu(sum(point[0] for point in points) / len(points))
        middle_y = to_dbu(sum(point[1] for point in points) / len(points))
        gap = to_dbu(MARGIN / 2)
        if edge == "west":
            text = label(name, die.left - gap, middle_y, to_dbu(PIN_TEXT), True)
        elif edge == "east":
            text = label(name, die.right + gap, middle_y, to_dbu(PIN_TEXT), True)
        elif edge == "north":
            text = label(name, middle_x, die.top + gap, to_dbu(PIN_TEXT))
        else:
            text = label(name, middle_x, die.bottom - gap, to_dbu(PIN_TEXT))
        top.shapes(text_layer).insert(text)

    # legend under the die, in two columns
    rows = -(-len(GROUPS) // 2)
    row_pitch = to_dbu(LEGEND_TEXT * 1.9)
    swatch_height = to_dbu(LEGEND_TEXT * 1.2)
    swatch_width = to_dbu(LEGEND_TEXT * 2.4)
    legend_top = die.bottom - to_dbu(MARGIN + LEGEND_TEXT)
    for index, (name, _, _) in enumerate(GROUPS):
        column, row = divmod(index, rows)
        left = die.left + column * die.width() * 13 // 25
        middle = legend_top - row * row_pitch
        swatch = db.Box(left, middle - swatch_height // 2, left + swatch_width, middle + swatch_height // 2)
        top.shapes(bank_layer[name] if name == TAPS else fill_layer[name]).insert(swatch)
        top.shapes(frame_layer).insert(outline(swatch, to_dbu(0.1)))
        text = f"{name} ({counts.get(name, 0):,})"
        top.shapes(text_layer).insert(label(text, left + swatch_width + to_dbu(LEGEND_TEXT * 0.8), middle,
                                            to_dbu(LEGEND_TEXT), centre=False))
    legend_bottom = legend_top - (rows - 1) * row_pitch - swatch_height

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()

    def add_layer(source, fill, frame=None, width=0):
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int((frame or fill)[1:], 16)
        properties.dither_pattern = 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    for index, (name, colour, _) in enumerate(GROUPS):
        add_layer(f"{index + 1}/0", colour)
    for index, (name, colour, _) in enumerate(GROUPS):
        if name == TAPS:
            add_layer(f"{index + 1}/1", colour)
        else:
            add_layer(f"{index + 1}/1", lighten(colour), colour, width=3)
    add_layer("101/0", "#404040")
    add_layer("100/0", "#000000")
    view.max_hier()

    area = db.DBox(x0 - MARGIN, legend_bottom * layout.dbu - MARGIN / 2, x1 + MARGIN, y1 + MARGIN)
    width = int(round(area.width() / resolution))
    height = int(round(area.height() / resolution))
    view.save_image_with_options(png, width, height, 0, 3, 0, area, False)
    if not os.path.exists(png):
        raise InputError(f"no picture was written to {png}")
    return counts


def lighten(colour, share=0.55):
    channels = [int(colour[index:index + 2], 16) for index in (1, 3, 5)]
    return "#" + "".join(f"{int(value + (255 - value) * share):02x}" for value in channels)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 0 with a picture, 2 when an input can't be read.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--resolution", type=float, default=0.1, help="um per pixel")
    args = parser.parse_args()

    # a picture left from an earlier run must not pass for this one
    if os.path.exists(args.png):
        os.remove(args.png)

    try:
        sizes = read_lef_sizes(args.lef_dir)
        design = read_design(args.def_file)
        groups = cell_groups(design)
        missing = sorted({design["components"][name]["master"] for name in groups} - set(sizes))
        if missing:
            raise InputError(f"no LEF size for {', '.join(missing[:5])}")
        counts = draw(design, sizes, groups, args.png, args.resolution)
    except InputError as error:
        print(f"layout_picture_units: {error}", file=sys.stderr)
        return 2

    for name, _, _ in GROUPS:
        print(f"{counts.get(name, 0):7d}  {name}")
    print(f"wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
