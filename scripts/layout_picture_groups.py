#!/usr/bin/env python3
"""Cardigan-SEQ revision B's spare clusters by group, with the groups' registers and the
clamp cones, from the level's final DEF."""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (InputError, SPARE_NAME, is_macro, read_lef_pins, read_lef_sizes,  # noqa: E402
                             read_spare_groups)
from layout_picture_bank import Picture, cell_box, outline_box  # noqa: E402
from layout_picture_spares import CONES, LOGIC, MACRO, TIE, darken, read_run  # noqa: E402
from layout_picture_units import lighten, read_design  # noqa: E402

RESET_STAGE = re.compile(r"^u_core_reset_sync\.rst_n\b")
BUFFER = re.compile(r"^(BUF|INV|HB)")
SLOTS = 8
SLOT_BITS = 14

# group colours: an output slot as its cone in ECO 2's picture, an input slot darker
GROUP_COLOURS = {f"out{slot}": CONES[slot][2] for slot in range(SLOTS)}
GROUP_COLOURS.update({f"in{slot}": darken(CONES[slot][2], 0.35) for slot in range(SLOTS)})
GROUP_COLOURS["read"] = CONES[SLOTS][2]
GROUP_TITLES = [("out", "Output slots"), ("in", "Input slots"), ("read", "Read data")]

# cell styles: fill, frame
GRID = ("#b4aea2", "#7d776b")
CONE = ("#000000", "#000000")

# picture sizes in um
MARGIN = 6.0
TITLE_TEXT = 2.4
LEGEND_TEXT = 2.0
PORT_TEXT = 1.3
GROUP_TEXT = 1.4
CLUSTER_PAD = 0.4
CLUSTER_LINE = 0.12
REGISTER_PAD = 0.3
REGISTER_LINE = 0.1
INSET_PAD = 1.0
INSET_SCALE = 2
# width of a character against the text's height, to set the legend's columns apart
TEXT_WIDTH = 0.8
# Spare and cone cells are 2 to 4 pixels wide at this scale; they are drawn larger to show their colour.
CELL_GROW = 0.1


def group_registers(design, groups):
    """Each group's registers by bit, from the group list"""
    found = {}
    for name in design["components"]:
        match = re.fullmatch(r"(.+)\[(\d+)\]\$_\w+", name)
        if match:
            found.setdefault(match.group(1), {})[int(match.group(2))] = name
    registers = {}
    for group in groups["groups"]:
        bits = found.get(group["register"], {})
        missing = [bit for bit in group["bits"] if bit not in bits]
        if missing:
            raise InputError(f"spare group {group['group']}: the DEF has no register "
                             f"{group['register']}[{missing[0]}]")
        registers[group["group"]] = [bits[bit] for bit in group["bits"]]
    return registers


def spare_clusters(design, groups):
    """Cells of each cluster by its key (c33, a00), and the group of each key from the
    cluster list; every cluster of the DEF must be in the list and the list's in the DEF"""
    cells = {}
    for name in design["components"]:
        match = SPARE_NAME.fullmatch(name)
        if match:
            cells.setdefault(match.group(1), []).append(name)
    listed = {row["cluster"].removeprefix("spare_"): row["group"] for row in groups["clusters"]}
    unlisted = sorted(set(cells) - set(listed))
    if unlisted:
        raise InputError(f"the cluster list has no row for {', '.join(unlisted[:4])} of the DEF")
    absent = sorted(set(listed) - set(cells))
    if absent:
        raise InputError(f"the DEF has no cells of the listed clusters {', '.join(absent[:4])}")
    return cells, listed


def clamp_cones(design, pins, registers):
    """Cells between each clamped pin out_data[14k] and the flip-flops behind it, traced
    back from the port through the drivers of the nets; the flip-flops must be the slot's
    output registers"""
    components = design["components"]
    net_of = {}
    for net, members in design["nets"].items():
        for member in members:
            net_of[member] = net
    cones = {}
    for slot in range(SLOTS):
        port = f"out_data[{slot * SLOT_BITS}]"
        nets = [net for net, members in design["nets"].items() if ("PIN", port) in members]
        if len(nets) != 1:
            raise InputError(f"port {port} is on {len(nets)} nets, not one")
        cells, ends, seen, pending = [], set(), set(nets), list(nets)

        # The core reset masks every output pin behind its register; its buffer tree back to
        # the synchronizer's last stage is no part of the clamp and is left out of the cone.
        def reset_branch(inst):
            while True:
                master = components[inst]["master"]
                if RESET_STAGE.match(inst):
                    return True
                inputs = pins[master].get("INPUT", [])
                if not BUFFER.match(master) or len(inputs) != 1:
                    return False
                net = net_of.get((inst, inputs[0]))
                drivers = [member for member, pin in design["nets"].get(net, [])
                           if member != "PIN" and member in components
                           and pin in pins[components[member]["master"]].get("OUTPUT", [])]
                if len(drivers) != 1:
                    return False
                inst = drivers[0]

        while pending:
            net = pending.pop()
            strangers = [inst for inst, _ in design["nets"][net] if inst != "PIN" and inst not in components]
            if strangers:
                raise InputError(f"net {net} behind {port} is on {strangers[0]}, which the DEF does not place")
            drivers = [inst for inst, pin in design["nets"][net]
                       if inst != "PIN" and pin in pins[components[inst]["master"]].get("OUTPUT", [])]
            if len(drivers) != 1:
                raise InputError(f"net {net} behind {port} has {len(drivers)} driving cells, not one")
            driver = drivers[0]
            master = pins[components[driver]["master"]]
            if reset_branch(driver):
                continue
            if "CLK" in master.get("INPUT", []):
                ends.add(driver)
                continue
            if driver in cells:
                continue
            cells.append(driver)
            for pin in master.get("INPUT", []):
                net = net_of.get((driver, pin))
                if net is not None and net not in seen:
                    seen.add(net)
                    pending.append(net)
        if f"out{slot}" not in registers:
            raise InputError(f"the spare group list has no group out{slot} for the registers behind {port}")
        wanted = set(registers[f"out{slot}"])
        if ends != wanted:
            strays = sorted(ends - wanted)
            raise InputError(f"the cone of {port} reaches {len(ends & wanted)} of the {len(wanted)} registers of "
                             f"out{slot} and {len(strays)} other flip-flops {' '.join(strays[:3])}".rstrip())
        cones[f"out{slot}"] = cells
    return cones


def draw(design, sizes, found, args):
    groups, registers, clusters, cluster_group, cones, run = found
    picture = Picture()
    components = design["components"]
    names = [group["group"] for group in groups["groups"]]
    register_group = {name: group for group, members in registers.items() for name in members}
    cone_group = {name: group for group, members in cones.items() for name in members}
    spare_group = {name: cluster_group[key] for key, members in clusters.items() for name in members}

    # layers from the bottom up
    layers = {"logic": picture.layer(10, *LOGIC), "macro": picture.layer(11, *MACRO, 2)}
    for index, group in enumerate(names):
        colour = GROUP_COLOURS[group]
        layers["tint " + group] = picture.layer(20 + index, lighten(colour, 0.8), lighten(colour, 0.8))
    layers["grid"] = picture.layer(40, *GRID)
    layers["grid cluster"] = picture.layer(41, GRID[1], GRID[1])
    layers["tie"] = picture.layer(42, *TIE)
    for index, group in enumerate(names):
        colour = GROUP_COLOURS[group]
        layers["register " + group] = picture.layer(50 + index, lighten(colour, 0.35), colour)
        layers["cluster " + group] = picture.layer(70 + index, colour, colour)
        layers["spare " + group] = picture.layer(90 + index, colour, darken(colour))
    layers["cone"] = picture.layer(110, *CONE)
    picture.frame_layer = picture.layer(120, "#404040", "#404040")
    picture.text_layer = picture.layer(121, "#000000", "#000000")

    # cells
    counts = {}
    for name, component in components.items():
        master = component["master"]
        if master.startswith("FILLER"):
            continue
        box = cell_box(component, sizes)
        if name in cone_group:
            key = "cone"
        elif name in register_group:
            key = "register " + register_group[name]
        elif name in spare_group and SPARE_NAME.fullmatch(name).group(2) == "tie":
            key = "tie"
        elif name in spare_group:
            group = spare_group[name]
            key = "grid" if group == "grid" else "spare " + group
        elif is_macro(master):
            key = "macro"
        else:
            key = "logic"
        if key == "cone" or key.startswith("spare "):
            box = box.enlarged(CELL_GROW, CELL_GROW)
        counts[key] = counts.get(key, 0) + 1
        picture.insert(layers[key], box)

    # clusters, tinted by group
    reach = {}
    for key, members in clusters.items():
        box = db.DBox()
        for name in members:
            box += cell_box(components[name], sizes)
        box = box.enlarged(CLUSTER_PAD, CLUSTER_PAD)
        group = cluster_group[key]
        if group == "grid":
            picture.insert(layers["grid cluster"], outline_box(box, CLUSTER_LINE))
        else:
            reach[group] = reach.get(group, db.DBox()) + box
            picture.insert(layers["tint " + group], box)
            picture.insert(layers["cluster " + group], outline_box(box, CLUSTER_LINE * 2))

    # each group's registers framed
    register_boxes = {}
    for group, members in registers.items():
        box = db.DBox()
        for name in members:
            box += cell_box(components[name], sizes)
        register_boxes[group] = box.enlarged(REGISTER_PAD, REGISTER_PAD)
        reach[group] = reach.get(group, db.DBox()) + register_boxes[group]
        picture.insert(layers["register " + group], outline_box(register_boxes[group], REGISTER_LINE))

    # The output slots crowd the east edge, so they are drawn again, magnified, east of the die.
    x0, y0, x1, y1 = design["die"]
    die = db.DBox(x0, y0, x1, y1)
    source = db.DBox()
    for group in cones:
        source += reach[group]
        for name in cones[group]:
            source += cell_box(components[name], sizes)
    source = source.enlarged(INSET_PAD, INSET_PAD) & die
    target_left = die.right + MARGIN * 1.5
    target_bottom = die.center().y - source.height() * INSET_SCALE / 2
    magnify = db.DCplxTrans(INSET_SCALE, 0, False, target_left - source.left * INSET_SCALE,
                            target_bottom - source.bottom * INSET_SCALE)
    target = magnify * source
    dbu_magnify = picture.to_dbu * magnify * picture.to_dbu.inverted()
    for layer in layers.values():
        region = db.Region(picture.top.begin_shapes_rec(layer)) & db.Region(picture.to_dbu * source)
        picture.top.shapes(layer).insert(region.transformed(dbu_magnify))
    picture.frame(source, 0.15)
    picture.frame(target, 0.2)
    picture.insert(picture.frame_layer, db.DPath([db.DPoint(source.right, source.top),
                                                  db.DPoint(target.left, target.top)], 0.1))
    picture.insert(picture.frame_layer, db.DPath([db.DPoint(source.right, source.bottom),
                                                  db.DPoint(target.left, target.bottom)], 0.1))
    picture.text(f"output slots, {INSET_SCALE}x", target.center().x, target.bottom - GROUP_TEXT * 1.2,
                 GROUP_TEXT)

    # group names beside their clusters and registers, the output slots' in the inset
    for group, box in reach.items():
        if group in cones:
            at = magnify * box
            picture.text(group, target.left - GROUP_TEXT * 0.5, at.center().y, GROUP_TEXT, db.Text.HAlignRight)
        else:
            picture.text(group, box.right + GROUP_TEXT * 0.5, box.center().y, GROUP_TEXT, db.Text.HAlignLeft)

    # die, and the clamped pins beside the inset's east edge
    picture.frame(die, 0.2)
    for slot in range(SLOTS):
        port = f"out_data[{slot * SLOT_BITS}]"
        if port not in design["pins"]:
            raise InputError(f"the DEF has no placed pin {port}")
        at = magnify * db.DPoint(*design["pins"][port])
        picture.text(port, target.right + 0.6, at.y, PORT_TEXT, db.Text.HAlignLeft)

    picture.text(f"{args.title}, layout run {run}", die.left, die.top + MARGIN / 2 + TITLE_TEXT * 1.6,
                 TITLE_TEXT, db.Text.HAlignLeft)
    picture.text("Spare clusters tinted by group, the groups' registers framed in its colour, "
                 "the clamp cones in black", die.left, die.top + MARGIN / 2, LEGEND_TEXT, db.Text.HAlignLeft)

    # legend under the die: cells on the left, then the groups by register
    grid_count = sum(1 for group in cluster_group.values() if group == "grid")
    added = sum(1 for key in clusters if key.startswith("a"))
    cone_cells = sum(len(members) for members in cones.values())
    columns = [[
        ("cell", layers["logic"], f"Standard cells ({counts.get('logic', 0):,})"),
        ("cell", layers["macro"], f"Macros ({counts.get('macro', 0)})"),
        ("cell", layers["grid"], f"Spare cells of no group ({counts.get('grid', 0)})"),
        ("cell", layers["tie"], f"Tie cells of the clusters ({counts.get('tie', 0)})"),
        ("grid", layers["grid cluster"], f"Grid clusters of no group ({grid_count})"),
        ("cell", layers["cone"], f"Clamp cone cells ({cone_cells})"),
        ("note", None, "from out_data[14k] back to"),
        ("note", None, "the output registers"),
        ("text", None, f"{len(clusters)} spare clusters, {added} added"),
    ]]
    for prefix, title in GROUP_TITLES:
        members = [group for group in groups["groups"] if re.fullmatch(rf"{prefix}\d*", group["group"])]
        if not members:
            continue
        rows = [("text", None, f"{title}, {members[0]['register']}")]
        for group in members:
            name = group["group"]
            keys = sorted(key for key, value in cluster_group.items() if value == name)
            text = f"{name}: {len(keys)} cluster{'s' if len(keys) != 1 else ''}"
            grid = [key for key in keys if key.startswith("c")]
            if grid:
                text += f", {' '.join(grid)} of the grid"
            if name in cones:
                text += f", {len(cones[name])} clamp cells"
            rows.append(("group", name, text))
        if prefix == "read":
            columns[-1] += [("text", None, "")] + rows
        else:
            columns.append(rows)
    pitch = LEGEND_TEXT * 1.7
    swatch = LEGEND_TEXT * 2.4
    indent = swatch + LEGEND_TEXT * 0.6
    legend_top = die.bottom - MARGIN / 2 - LEGEND_TEXT
    left = die.left
    for rows in columns:
        for row, (kind, layer, text) in enumerate(rows):
            middle = legend_top - row * pitch
            square = db.DBox(left, middle - LEGEND_TEXT * 0.45, left + swatch, middle + LEGEND_TEXT * 0.45)
            if kind in ("text", "note"):
                picture.text(text, left + (indent if kind == "note" else 0), middle, LEGEND_TEXT,
                             db.Text.HAlignLeft)
                continue
            if kind == "cell":
                picture.insert(layer, square)
                picture.frame(square, 0.08)
            elif kind == "grid":
                picture.insert(layer, outline_box(square, CLUSTER_LINE))
            else:
                picture.insert(layers["tint " + layer], square)
                picture.insert(layers["cluster " + layer], outline_box(square, CLUSTER_LINE * 2))
                cell = db.DBox(left + swatch * 0.15, middle - LEGEND_TEXT * 0.25, left + swatch * 0.4,
                               middle + LEGEND_TEXT * 0.25)
                picture.insert(layers["spare " + layer], cell)
                register = db.DBox(left + swatch * 0.6, middle - LEGEND_TEXT * 0.25, left + swatch * 0.85,
                                   middle + LEGEND_TEXT * 0.25)
                picture.insert(layers["register " + layer], register)
            picture.text(text, left + indent, middle, LEGEND_TEXT, db.Text.HAlignLeft)
        widest = max(len(text) * LEGEND_TEXT * TEXT_WIDTH + (0 if kind == "text" else indent)
                     for kind, _, text in rows)
        left += widest + LEGEND_TEXT * 2
    legend_bottom = legend_top - (max(len(rows) for rows in columns) - 1) * pitch - LEGEND_TEXT

    port_room = 1.0 + PORT_TEXT * TEXT_WIDTH * len(f"out_data[{(SLOTS - 1) * SLOT_BITS}]")
    area = db.DBox(die.left - MARGIN / 2, legend_bottom - MARGIN / 2, max(target.right + port_room, left),
                   die.top + MARGIN / 2 + TITLE_TEXT * 2.6)
    picture.save(args.png, area, args.pixels)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 0 with a picture, 2 when an input is missing, "
                                            "has a line that can't be read or does not match the DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--groups", required=True, help="spare group list (group,register,first_bit,last_bit,clusters)")
    parser.add_argument("--clusters", required=True, help="cluster list that placement wrote (cluster,group,x,y)")
    parser.add_argument("--run", required=True, help="the final folder's run.txt, naming the layout run")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--title", default="cardigan_seq_compact_b", help="the level's name")
    parser.add_argument("--pixels", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    # a picture left from an earlier run must not pass for this one
    if os.path.exists(args.png):
        os.remove(args.png)

    try:
        sizes = read_lef_sizes(args.lef_dir)
        run = read_run(args.run)
        groups = read_spare_groups(args.groups, args.clusters)
        design = read_design(args.def_file)
        masters = sorted({component["master"] for component in design["components"].values()})
        missing = sorted(set(masters) - set(sizes))
        if missing:
            raise InputError(f"no LEF size for {', '.join(missing[:5])}")
        unknown = sorted({group["group"] for group in groups["groups"]} - set(GROUP_COLOURS))
        if unknown:
            raise InputError(f"no colour for the spare groups {', '.join(unknown)}")
        pins = read_lef_pins(args.lef_dir, [master for master in masters if not master.startswith("FILLER")])
        registers = group_registers(design, groups)
        clusters, cluster_group = spare_clusters(design, groups)
        cones = clamp_cones(design, pins, registers)
        found = (groups, registers, clusters, cluster_group, cones, run)
        counts = draw(design, sizes, found, args)
    except InputError as error:
        print(f"layout_picture_groups: {error}", file=sys.stderr)
        return 2

    for group in groups["groups"]:
        name = group["group"]
        count = sum(1 for value in cluster_group.values() if value == name)
        print(f"{name:5s} {count:2d} clusters {len(registers[name]):3d} registers "
              f"{len(cones.get(name, [])):3d} clamp cells")
    print(f"{sum(1 for value in cluster_group.values() if value == 'grid')} grid clusters of no group, "
          f"{len(clusters)} clusters in all, {counts.get('cone', 0)} clamp cone cells")
    print(f"wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
