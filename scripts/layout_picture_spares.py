#!/usr/bin/env python3
"""Cardigan-SEQ ECO 2 spare cells by cone, with the changed nets' routing, from the level's final DEF."""

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, is_macro, read_lef_sizes, read_text, section  # noqa: E402
from layout_picture_bank import Picture, cell_box, outline_box, read_tech, read_wiring, wire_shapes  # noqa: E402
from layout_picture_units import lighten, read_design  # noqa: E402

MAP_HEADER = "instance,kind,pin,connect"
SPARE_NAME = r"spare_c(\d+)_(\w+)$"
REGISTER_NAME = r"u_history\.out_data\[(\d+)\]\$_SDFFE_PP0P_$"
CONE_NET = r"eco2_(?:slot([0-7])|(id))_\w+$"
SLOTS = 8
SLOT_BITS = 14

# cones: key, legend label, colour
CONES = [(f"slot{slot}", f"Slot {slot} clamp", colour) for slot, colour in enumerate(
    ["#d62728", "#ff7f0e", "#b8a800", "#2ca02c", "#17becf", "#1f77b4", "#9467bd", "#e377c2"])]
CONES.append(("id", "Identifier", "#8c564b"))
SHARED = "#404040"

# cell styles: fill, frame
LOGIC = ("#e2e2e2", "#e2e2e2")
MACRO = ("#fafafa", "#6a6a6a")
UNUSED = ("#f2d08a", "#c9a04a")
TIE = ("#8c6d2c", "#5e481c")
END = ("#1a1a1a", "#000000")

# picture sizes in um
MARGIN = 6.0
TITLE_TEXT = 2.4
LEGEND_TEXT = 2.0
PORT_TEXT = 1.3
CLUSTER_TEXT = 1.1
CLUSTER_PAD = 0.4
CLUSTER_LINE = 0.12
WIRE_WIDTH = 0.14
LEGEND_SPLIT = 0.58
# A spare cell is about 3 pixels wide at this scale; used ones are drawn larger to show their colour.
SPARE_GROW = 0.12


def read_map(path):
    """Rows of the spare table as (line, instance, kind, pin, connect); connect
    is ("pin", INST, PIN), ("net", NAME) or ("tie",)"""
    rows = []
    header = False
    for number, line in enumerate(read_text(path, "spare table").splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if not header:
            if text != MAP_HEADER:
                raise InputError(f"{path}:{number}: the header '{MAP_HEADER}' expected, not '{text}'")
            header = True
            continue
        fields = text.split(",")
        match = None
        if len(fields) == 4 and all(fields):
            match = re.fullmatch(r"pin:(\S+)/([^/\s]+)|net:(\S+)|(tie)", fields[3])
        if not match:
            raise InputError(f"{path}:{number}: unparsed line: {text}")
        instance, kind, pin = fields[0].replace("\\", ""), fields[1], fields[2]
        if match.group(1):
            connect = ("pin", match.group(1).replace("\\", ""), match.group(2))
        elif match.group(3):
            connect = ("net", match.group(3).replace("\\", ""))
        else:
            connect = ("tie",)
        rows.append((number, instance, kind, pin, connect))
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def read_changed(path, design):
    names = []
    for number, line in enumerate(read_text(path, "list of changed nets").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 1:
            raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
        if words[0] not in design["nets"]:
            raise InputError(f"{path}:{number}: the DEF has no net {words[0]}")
        names.append(words[0])
    if not names:
        raise InputError(f"{path} names no net")
    return names


def read_run(path):
    words = read_text(path, "run record").split()
    if len(words) != 1:
        raise InputError(f"{path} should hold the layout run's name alone, not '{' '.join(words[:4])}'")
    return words[0]


def read_def_vias(path):
    """Layers of the vias that the DEF defines itself, as read_tech gives them"""
    vias = {}
    for statement in section(read_text(path, "DEF"), "VIAS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
        if layers:
            names = layers.groups()
        else:
            names = list(dict.fromkeys(re.findall(r"\+\s*RECT\s+(\S+)", statement)))
        if not names:
            raise InputError(f"{path}: unread via {match.group(1)}")
        vias[match.group(1)] = [(layer, [0.0, 0.0, 0.0, 0.0]) for layer in names]
    return vias


def output_cells(design):
    """Output registers, and the port buffer of each slot's out_data[14k]"""
    registers = [name for name in design["components"] if re.match(REGISTER_NAME, name)]
    if len(registers) != SLOTS * SLOT_BITS:
        raise InputError(f"the DEF has {len(registers)} output registers, not {SLOTS * SLOT_BITS}")
    buffers = {}
    for slot in range(SLOTS):
        port = f"out_data[{slot * SLOT_BITS}]"
        drivers = [inst for net, members in design["nets"].items() if ("PIN", port) in members
                   for inst, _ in members if inst != "PIN"]
        if len(drivers) != 1:
            raise InputError(f"port {port} is on {len(drivers)} cells, not on one port buffer")
        buffers[drivers[0]] = slot
    return registers, buffers


def cones_of(rows, design, buffers, path):
    """The cone of each instance in the table, checked row by row against the DEF"""
    net_on = {}
    for net, members in design["nets"].items():
        for member in members:
            net_on[member] = net
    components = design["components"]
    moved = {(instance, pin) for _, instance, _, pin, connect in rows if connect[0] == "net"}
    cones = {}
    for number, instance, kind, pin, connect in rows:
        where = f"{path}:{number}"

        # A port row moves the input of the port's driver onto a new net.
        if kind == "port":
            if instance not in design["pins"]:
                raise InputError(f"{where}: the DEF has no port {instance}")
            if connect[0] != "net":
                raise InputError(f"{where}: the port row of {instance} names no new net")
            drivers = [inst for inst, _ in design["nets"].get(net_on.get(("PIN", instance)), []) if inst != "PIN"]
            if len(drivers) != 1:
                raise InputError(f"{where}: port {instance} is on {len(drivers)} cells, not on one driver")
            instance = drivers[0]
            pins = [member for member in design["nets"].get(connect[1], []) if member[0] == instance]
            if len(pins) != 1:
                raise InputError(f"{where}: the driver {instance} of the port is not on {connect[1]} in the DEF")
            pin = pins[0][1]
        elif instance not in components:
            raise InputError(f"{where}: the DEF has no instance {instance}")

        net = net_on.get((instance, pin))
        if net is None:
            raise InputError(f"{where}: pin {pin} of {instance} is on no net in the DEF")
        if connect[0] == "net":
            if net != connect[1]:
                raise InputError(f"{where}: {instance}/{pin} is on {net} in the DEF, not on {connect[1]}")
            match = re.match(CONE_NET, net)
            if not match:
                raise InputError(f"{where}: the new net {net} names no cone")
            cones.setdefault(instance, set()).add(f"slot{match.group(1)}" if match.group(1) else "id")
        elif connect[0] == "pin":
            if connect[1] not in components:
                raise InputError(f"{where}: the DEF has no instance {connect[1]}")
            # A pin that the table moves onto a new net has left its old net, which can't be compared.
            if connect[1:] not in moved and net_on.get(connect[1:]) != net:
                raise InputError(f"{where}: {instance}/{pin} is on {net} in the DEF, "
                                 f"not on the net of {connect[1]}/{connect[2]}")
        elif not any(components[inst]["master"].startswith("TIE") for inst, _ in design["nets"][net]
                     if inst in components):
            raise InputError(f"{where}: {instance}/{pin} is on {net} in the DEF, which has no tie cell")

    single = {}
    for instance, found in cones.items():
        if len(found) != 1:
            raise InputError(f"{instance} is on the new nets of {len(found)} cones in {path}")
        single[instance] = found.pop()
    missing = sorted({instance for _, instance, kind, _, _ in rows if kind != "port"} - set(single))
    if missing:
        raise InputError(f"{path}: no new net on {', '.join(missing[:4])}, so no cone")
    for buffer, slot in buffers.items():
        if single.get(buffer) != f"slot{slot}":
            raise InputError(f"the port buffer {buffer} of out_data[{slot * SLOT_BITS}] is in "
                             f"{single.get(buffer, 'no cone')} of {path}, not in slot{slot}")
    return single


def net_cones(changed, design, cones):
    """Each changed net's cone, or None for a net of no cone or of several"""
    found = {}
    for net in changed:
        keys = {cones[inst] for inst, _ in design["nets"][net] if inst in cones}
        found[net] = keys.pop() if len(keys) == 1 else None
    return found


def is_spare(name):
    return re.match(SPARE_NAME, name) is not None


def is_tie(name):
    match = re.match(SPARE_NAME, name)
    return match is not None and match.group(2) == "tie"


def spare_clusters(design, sizes):
    clusters = {}
    for name, component in design["components"].items():
        match = re.match(SPARE_NAME, name)
        if match:
            box = cell_box(component, sizes)
            clusters[match.group(1)] = clusters.get(match.group(1), db.DBox()) + box
    if not clusters:
        raise InputError("the DEF has no spare cells (spare_cRC_KIND)")
    return clusters


def draw(design, sizes, tech, found, args):
    registers, cones, changed, wiring_cones, run = found
    picture = Picture()
    ends = set(registers) | {name for name in cones if not is_spare(name)}

    # layers from the bottom up
    layers = {"logic": picture.layer(10, *LOGIC), "macro": picture.layer(11, *MACRO, 2)}
    for index, (key, _, colour) in enumerate(CONES):
        layers["tint " + key] = picture.layer(20 + index, lighten(colour, 0.8), lighten(colour, 0.8))
    layers["tie"] = picture.layer(19, *TIE)
    layers["unused"] = picture.layer(29, *UNUSED)
    layers["cluster"] = picture.layer(30, "#707070", "#707070")
    for index, (key, _, colour) in enumerate(CONES):
        layers["cluster " + key] = picture.layer(31 + index, colour, colour)
    layers["wire shared"] = picture.layer(49, SHARED, SHARED)
    for index, (key, _, colour) in enumerate(CONES):
        layers["wire " + key] = picture.layer(50 + index, colour, colour)
    for index, (key, _, colour) in enumerate(CONES):
        layers["spare " + key] = picture.layer(60 + index, colour, darken(colour))
    layers["end"] = picture.layer(70, *END)
    picture.frame_layer = picture.layer(90, "#404040", "#404040")
    picture.text_layer = picture.layer(91, "#000000", "#000000")

    # cells
    counts = {}
    for name, component in design["components"].items():
        master = component["master"]
        if master.startswith("FILLER"):
            continue
        if name in ends:
            key = "end"
        elif name in cones:
            key = "spare " + cones[name]
        elif is_tie(name):
            key = "tie"
        elif is_spare(name):
            key = "unused"
        elif is_macro(master):
            key = "macro"
        else:
            key = "logic"
        counts[key] = counts.get(key, 0) + 1
        box = cell_box(component, sizes)
        if key.startswith("spare "):
            box = box.enlarged(SPARE_GROW, SPARE_GROW)
        picture.insert(layers[key], box)

    # spare clusters, tinted and named when one cone uses them
    owners = {}
    for name, cone in cones.items():
        if is_spare(name):
            owners.setdefault(re.match(SPARE_NAME, name).group(1), set()).add(cone)
    clusters = spare_clusters(design, sizes)
    for cluster, box in clusters.items():
        box = box.enlarged(CLUSTER_PAD, CLUSTER_PAD)
        owner = owners.get(cluster, set())
        if len(owner) == 1:
            key = next(iter(owner))
            picture.insert(layers["tint " + key], box)
            picture.insert(layers["cluster " + key], outline_box(box, CLUSTER_LINE * 2))
        else:
            picture.insert(layers["cluster"], outline_box(box, CLUSTER_LINE))
        if owner:
            picture.text(f"c{cluster}", box.center().x, box.top + CLUSTER_TEXT * 0.9, CLUSTER_TEXT)

    # changed nets' routing as thin centre lines
    widths, vias = tech
    # The splice leaves a changed net unrouted when only its driver stays on it.
    alone = [net for net in changed if len(design["nets"][net]) < 2]
    scale, wiring = read_wiring(args.def_file, set(changed) - set(alone))
    nets_drawn = {}
    for net in changed:
        if net in alone:
            continue
        if net not in wiring:
            raise InputError(f"the changed net {net} has no wiring in {args.def_file}")
        shapes, _ = wire_shapes(net, wiring[net], scale, widths, vias)
        key = wiring_cones[net]
        layer = layers["wire " + key] if key else layers["wire shared"]
        nets_drawn[key] = nets_drawn.get(key, 0) + 1
        for _, shape in shapes:
            if isinstance(shape, db.DPath):
                spine = db.DPath(list(shape.each_point()), WIRE_WIDTH, WIRE_WIDTH / 2, WIRE_WIDTH / 2)
                picture.insert(layer, spine)

    # die, and the slots' ports beside the east edge
    x0, y0, x1, y1 = design["die"]
    die = db.DBox(x0, y0, x1, y1)
    picture.frame(die, 0.2)
    for slot in range(SLOTS):
        port = f"out_data[{slot * SLOT_BITS}]"
        if port not in design["pins"]:
            raise InputError(f"the DEF has no placed pin {port}")
        _, y = design["pins"][port]
        picture.text(port, die.right + 0.6, y, PORT_TEXT, db.Text.HAlignLeft)

    picture.text(f"{args.title}, layout run {run}", die.left, die.top + MARGIN / 2 + TITLE_TEXT * 1.6,
                 TITLE_TEXT, db.Text.HAlignLeft)
    picture.text("Used spare cells by cone, with the changed nets' routing", die.left, die.top + MARGIN / 2,
                 LEGEND_TEXT, db.Text.HAlignLeft)

    # legend under the die: cells on the left, cones on the right
    general = [
        ("cell", layers["logic"], f"Standard cells ({counts.get('logic', 0):,})"),
        ("cell", layers["macro"], f"Macros ({counts.get('macro', 0)})"),
        ("cell", layers["end"], f"Output registers ({len(registers)}), other rewired cells "
                                f"({len(ends) - len(registers)})"),
        ("cell", layers["unused"], f"Unused spare cells ({counts.get('unused', 0)})"),
        ("cell", layers["tie"], f"Tie cells of the clusters ({counts.get('tie', 0)})"),
        ("cluster", layers["cluster"], f"Spare clusters ({len(clusters)}), tinted when used ({len(owners)})"),
        ("wire", layers["wire shared"], f"Changed nets of no single cone ({nets_drawn.get(None, 0)}"
                                        f" + {len(alone)} unrouted)"),
    ]
    cone_rows = []
    for key, text, _ in CONES:
        spares = sum(1 for name, cone in cones.items() if cone == key and is_spare(name))
        cone_rows.append(("cone", key, f"{text}: {spares} spares, {nets_drawn.get(key, 0)} changed nets"))
    pitch = LEGEND_TEXT * 1.7
    swatch = LEGEND_TEXT * 2.4
    legend_top = die.bottom - MARGIN / 2 - LEGEND_TEXT
    for column, rows in enumerate([general, cone_rows]):
        left = die.left + column * die.width() * LEGEND_SPLIT
        for row, (kind, layer, text) in enumerate(rows):
            middle = legend_top - row * pitch
            square = db.DBox(left, middle - LEGEND_TEXT * 0.45, left + swatch, middle + LEGEND_TEXT * 0.45)
            if kind == "cell":
                picture.insert(layer, square)
                picture.frame(square, 0.08)
            elif kind == "cluster":
                picture.insert(layer, outline_box(square, CLUSTER_LINE))
            elif kind == "wire":
                picture.insert(layer, db.DBox(left, middle - WIRE_WIDTH, left + swatch, middle + WIRE_WIDTH))
            else:
                picture.insert(layers["tint " + layer], square)
                picture.insert(layers["cluster " + layer], outline_box(square, CLUSTER_LINE * 2))
                picture.insert(layers["wire " + layer], db.DBox(left, middle - WIRE_WIDTH, left + swatch,
                                                                middle + WIRE_WIDTH))
                cell = db.DBox(left + swatch * 0.3, middle - LEGEND_TEXT * 0.25, left + swatch * 0.55,
                               middle + LEGEND_TEXT * 0.25)
                picture.insert(layers["spare " + layer], cell)
            picture.text(text, left + swatch + LEGEND_TEXT * 0.6, middle, LEGEND_TEXT, db.Text.HAlignLeft)
    legend_bottom = legend_top - (max(len(general), len(cone_rows)) - 1) * pitch - LEGEND_TEXT

    port_room = 1.0 + PORT_TEXT * 0.8 * len(f"out_data[{(SLOTS - 1) * SLOT_BITS}]")
    area = db.DBox(die.left - MARGIN / 2, legend_bottom - MARGIN / 2, die.right + port_room,
                   die.top + MARGIN / 2 + TITLE_TEXT * 2.6)
    picture.save(args.png, area, args.pixels)
    return counts, nets_drawn, len(alone), len(clusters), len(owners)


def darken(colour, share=0.45):
    channels = [int(colour[index:index + 2], 16) for index in (1, 3, 5)]
    return "#" + "".join(f"{int(value * (1 - share)):02x}" for value in channels)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 0 with a picture, 2 when an input is missing, "
                                            "has a line that can't be read or does not match the DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--map", required=True, help="spare table (instance,kind,pin,connect)")
    parser.add_argument("--changed", required=True, help="nets whose wiring the ECO changed, one a line")
    parser.add_argument("--run", required=True, help="the final folder's run.txt, naming the layout run")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--title", default="cardigan_seq_compact_eco2", help="the level's name")
    parser.add_argument("--pixels", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    # a picture left from an earlier run must not pass for this one
    if os.path.exists(args.png):
        os.remove(args.png)

    try:
        sizes = read_lef_sizes(args.lef_dir)
        widths, vias = read_tech(args.lef_dir)
        run = read_run(args.run)
        rows = read_map(args.map)
        design = read_design(args.def_file)
        vias.update(read_def_vias(args.def_file))
        missing = sorted({component["master"] for component in design["components"].values()} - set(sizes))
        if missing:
            raise InputError(f"no LEF size for {', '.join(missing[:5])}")
        changed = read_changed(args.changed, design)
        registers, buffers = output_cells(design)
        cones = cones_of(rows, design, buffers, args.map)
        wiring_cones = net_cones(changed, design, cones)
        found = (registers, cones, changed, wiring_cones, run)
        counts, nets_drawn, alone, clusters, used = draw(design, sizes, (widths, vias), found, args)
    except InputError as error:
        print(f"layout_picture_spares: {error}", file=sys.stderr)
        return 2

    for key, text, _ in CONES:
        spares = sum(1 for name, cone in cones.items() if cone == key and is_spare(name))
        print(f"{text:14s} {spares:4d} spares {nets_drawn.get(key, 0):4d} changed nets")
    print(f"{'No single cone':14s} {'':11s} {nets_drawn.get(None, 0):4d} changed nets, "
          f"{alone} more with their driver alone and no wiring")
    print(f"{counts.get('unused', 0)} unused spare cells and {counts.get('tie', 0)} tie cells, "
          f"{used} of {clusters} clusters used")
    print(f"wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
