#!/usr/bin/env python3
"""Cardigan-SEQ close-up of one coefficient bank and its clock gate, from a routed DEF."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, is_macro, is_physical, read_lef_sizes, read_text, section  # noqa: E402
from layout_picture_units import label, read_design  # noqa: E402

# cell roles: key, legend label, fill, frame
ROLES = [
    ("gate", "Bank clock gate", "#f7a541", "#a34a00"),
    ("tie", "Test enable tie", "#ffe14d", "#7a6300"),
    ("leaf", "Bank leaf clock buffer", "#8fd18b", "#1b6e2c"),
    ("bank", "Coefficient bank", "#ebe4f5", "#6a51a3"),
    ("macro", "Other banks", "#f3f0f7", "#a99bc7"),
    ("logic", "Other logic cells", "#dedede", "#9a9a9a"),
    ("fill", "Fill, decap and tap cells", "#ffffff", "#dadada"),
]
STRONG_ROLES = ("gate", "tie", "leaf", "bank")

# nets: key, legend label, colour
NETS = [
    ("clock", "Gate clock input (CLK)", "#d7191c"),
    ("gated", "Gated clock (GCLK)", "#1f5fd1"),
    ("leaf", "Leaf clock to bank clk", "#d01c8b"),
    ("enable", "Enable (ENA, bank ce_in)", "#008c8c"),
    ("test", "Test enable (SE), tied low", "#7f4f1f"),
]

# bank pins: name, colour
PINS = [("clk", "#000000"), ("ce_in", "#808080")]

# picture sizes in um
TITLE_TEXT = 0.22
LEGEND_TEXT = 0.19
NAME_TEXT = 0.13
CALLOUT_TEXT = 0.19
LEGEND_PITCH = 0.36
LEGEND_DETAIL = 4.4
VIA_MARK = 0.07

# inset of the bank pins: the area around the clk pin, its magnification and
# its place above the bank's top edge, right of the pin
INSET_AREA = (0.7, 0.4)
INSET_SHIFT = (-0.05, 0.0)
INSET_SCALE = 4
INSET_PLACE = (1.2, 0.14)


def read_tech(lef_dir):
    """Routing layer widths and the via definitions of the kit's tech LEF"""
    widths = {}
    vias = {}
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        text = read_text(os.path.join(lef_dir, name), "LEF")
        for layer, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\b", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            if re.search(r"^\s*TYPE ROUTING\b", body, re.M) and width:
                widths[layer] = float(width.group(1))
        for via, body in re.findall(r"^VIA (\S+)[^\n]*$(.*?)^END \1\b", text, re.S | re.M):
            shapes = []
            layer = None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    shapes.append((layer, [float(value) for value in words[1:5]]))
            vias[via] = shapes
    if not widths or not vias:
        raise InputError(f"no routing layers or vias in the LEF folder {lef_dir}")
    return widths, vias


def read_pin(lef_dir, master, pin):
    """Rectangles of one pin of a macro, in the macro's frame"""
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        text = read_text(os.path.join(lef_dir, name), "LEF")
        macro = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\b", text, re.S | re.M)
        if not macro:
            continue
        body = re.search(rf"^\s*PIN {re.escape(pin)}\s*$(.*?)^\s*END {re.escape(pin)}\b", macro.group(1), re.S | re.M)
        if not body:
            break
        shapes = []
        layer = None
        for line in body.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        if shapes:
            return shapes
    raise InputError(f"no shape of pin {pin} of {master} in the LEF folder")


def read_wiring(path, names):
    """DEF units per um, and the regular wiring of the named nets as the text after + ROUTED"""
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise InputError(f"{path} has no UNITS line")
    wiring = {}
    for statement in section(text, "NETS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name in names:
            routed = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+(.*?)(?=\+\s+[A-Z]|\Z)", statement, re.S)
            if not routed:
                raise InputError(f"net {name} is not routed in {path}")
            wiring[name] = routed.group(1)
    return float(units.group(1)), wiring


def wire_shapes(name, text, scale, widths, vias):
    """Wires and via pads of one net as (layer, db.DPath or db.DBox), and its via points"""
    tokens = re.findall(r"\(|\)|[^\s()]+", text.replace("NEW", " NEW "))
    shapes = []
    cuts = []
    layer = None
    point = None
    index = 0

    def numbers(count):
        nonlocal index
        if tokens[index] != "(":
            raise InputError(f"net {name}: '(' expected at '{' '.join(tokens[index:index + 6])}'")
        end = tokens.index(")", index)
        values = tokens[index + 1:end]
        index = end + 1
        if len(values) not in count:
            raise InputError(f"net {name}: unread point ( {' '.join(values)} )")
        return values

    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "NEW" or index == 0:
                index += token == "NEW"
                layer = tokens[index]
                if layer not in widths:
                    raise InputError(f"net {name}: unknown routing layer {layer}")
                index += 1
                point = None
                while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    index += 1 if tokens[index] == "TAPER" else 2
            elif token == "(":
                values = numbers((2, 3))
                x = point[0] if values[0] == "*" else int(values[0]) / scale
                y = point[1] if values[1] == "*" else int(values[1]) / scale
                extension = int(values[2]) / scale if len(values) == 3 else widths[layer] / 2
                if point is not None:
                    shapes.append((layer, db.DPath([db.DPoint(point[0], point[1]), db.DPoint(x, y)],
                                                   widths[layer], point[2], extension)))
                point = (x, y, extension)
            elif token == "MASK":
                index += 2
            elif token == "VIRTUAL":
                index += 1
                values = numbers((2,))
                point = (int(values[0]) / scale, int(values[1]) / scale, widths[layer] / 2)
            elif point is None:
                raise InputError(f"net {name}: {token} without a point")
            elif token == "RECT":
                index += 1
                dx1, dy1, dx2, dy2 = (int(value) / scale for value in numbers((4,)))
                shapes.append((layer, db.DBox(point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
            elif token in vias:
                for via_layer, (x1, y1, x2, y2) in vias[token]:
                    if via_layer in widths:
                        shapes.append((via_layer, db.DBox(point[0] + x1, point[1] + y1,
                                                          point[0] + x2, point[1] + y2)))
                cuts.append(db.DPoint(point[0], point[1]))
                others = [via_layer for via_layer, _ in vias[token] if via_layer in widths and via_layer != layer]
                if others:
                    layer = others[0]
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                raise InputError(f"net {name}: unread wiring at '{' '.join(tokens[index:index + 6])}'")
    except (IndexError, ValueError):
        raise InputError(f"net {name}: wiring cut short or unread near '{' '.join(tokens[index:index + 6])}'")
    if not shapes:
        raise InputError(f"net {name} has no wires")
    return shapes, cuts


def find_bank(design, lane, bank):
    """The bank, its gate, tie and leaf buffer, and the five nets around them"""
    prefix = f"g_lane[{lane}].u_residue"
    names = {"bank": f"{prefix}.u_bank_{bank}.u_macro",
             "gate": f"{prefix}.u_bank_{bank}_gate.u_icg",
             "tie": f"{prefix}.u_bank_{bank}_gate_test_en_tie"}
    missing = [name for name in names.values() if name not in design["components"]]
    if missing:
        raise InputError(f"the DEF has no instance {', '.join(missing)}")

    pins = {}
    for net, members in design["nets"].items():
        for member in members:
            pins.setdefault(member, []).append(net)

    def net_on(inst, pin):
        nets = pins.get((inst, pin), [])
        if len(nets) != 1:
            raise InputError(f"pin {pin} of {inst} is on {len(nets)} nets")
        return nets[0]

    def cells_on(net, *exclude):
        return sorted({inst for inst, _ in design["nets"][net] if inst != "PIN" and inst not in exclude})

    nets = {"leaf": net_on(names["bank"], "clk"),
            "gated": net_on(names["gate"], "GCLK"),
            "clock": net_on(names["gate"], "CLK"),
            "enable": net_on(names["gate"], "ENA"),
            "test": net_on(names["gate"], "SE")}
    # The gate stands ahead of the bank's leaf buffer, or in its place: it then drives the
    # clk pin itself, and the leaf buffer stays placed with its input on the gate's tie.
    in_place = nets["leaf"] == nets["gated"]
    if in_place:
        if cells_on(nets["gated"], names["gate"]) != [names["bank"]]:
            raise InputError(f"GCLK of {names['gate']} drives "
                             f"{', '.join(cells_on(nets['gated'], names['gate']))}, not the bank alone")
        leaf = cells_on(nets["test"], names["gate"], names["tie"])
        if len(leaf) != 1 or not re.match(r"clkbuf_leaf_\d+_bank_clock_", leaf[0]):
            raise InputError(f"the tie of {names['gate']} holds {', '.join(leaf) or 'nothing'} beside the gate, "
                             "not the bank's leaf buffer alone")
        names["leaf"] = leaf[0]
    else:
        leaf = cells_on(nets["leaf"], names["bank"])
        if len(leaf) != 1 or not re.match(r"clkbuf_leaf_\d+_bank_clock_", leaf[0]):
            raise InputError(f"the clk pin of {names['bank']} is driven by {', '.join(leaf) or 'nothing'}, "
                             "not by one leaf buffer")
        names["leaf"] = leaf[0]
        if cells_on(nets["gated"], names["gate"]) != [names["leaf"]]:
            raise InputError(f"GCLK of {names['gate']} drives {', '.join(cells_on(nets['gated'], names['gate']))}, "
                             f"not the bank's leaf buffer {names['leaf']} alone")
    expected_test = sorted([names["tie"], names["leaf"]]) if in_place else [names["tie"]]
    if cells_on(nets["test"], names["gate"]) != expected_test:
        raise InputError(f"SE of {names['gate']} is not held by {names['tie']} alone")
    if (names["bank"], "ce_in") not in design["nets"][nets["enable"]]:
        raise InputError(f"ENA of {names['gate']} is not on the ce_in net of {names['bank']}")
    drivers = {"clock": cells_on(nets["clock"], names["gate"]),
               "enable": cells_on(nets["enable"], names["gate"], names["bank"])}
    return names, nets, drivers


def inset_frame(pin_box, bank_box):
    """Area around the clk pin, its magnified place above the bank, and the magnification"""
    clk = pin_box.center()
    source = db.DBox(clk.x + INSET_SHIFT[0] - INSET_AREA[0] / 2, clk.y + INSET_SHIFT[1] - INSET_AREA[1] / 2,
                     clk.x + INSET_SHIFT[0] + INSET_AREA[0] / 2, clk.y + INSET_SHIFT[1] + INSET_AREA[1] / 2)
    place = db.DPoint(clk.x + INSET_PLACE[0], bank_box.top + INSET_PLACE[1])
    magnify = db.DCplxTrans(INSET_SCALE, 0, False, place.x - source.left * INSET_SCALE,
                            place.y - source.bottom * INSET_SCALE)
    return source, magnify * source, magnify


def window_around(design, sizes, names, inset, width, height):
    boxes = [cell_box(design["components"][names[key]], sizes) for key in ("gate", "tie", "leaf")]
    boxes += inset[:2]
    left = min(box.left for box in boxes)
    right = max(box.right for box in boxes)
    bottom = min(box.bottom for box in boxes)
    top = max(box.top for box in boxes)
    if right - left > width - 1 or top - bottom > height - 1:
        raise InputError(f"the gate, tie, leaf buffer, bank pin and its inset span "
                         f"{right - left:.1f} x {top - bottom:.1f} um, more than the {width} x {height} um picture")
    x = (left + right) / 2
    y = (bottom + top) / 2
    return db.DBox(x - width / 2, y - height / 2, x + width / 2, y + height / 2)


def cell_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_area(component, shapes):
    if component["orient"] != "N":
        raise InputError(f"a bank placed {component['orient']}; its pin is read for N only")
    box = db.DBox()
    for _, (x1, y1, x2, y2) in shapes:
        box += db.DBox(component["x"] + x1, component["y"] + y1, component["x"] + x2, component["y"] + y2)
    return box


def role_of(name, master, names):
    for key in ("gate", "tie", "leaf", "bank"):
        if name == names[key]:
            return key
    if is_macro(master):
        return "macro"
    if is_physical(master):
        return "fill"
    return "logic"


class Picture:
    """A KLayout layout in um, with one layer per style"""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("cardigan_seq_bank_gate")
        self.to_dbu = db.CplxTrans(self.layout.dbu).inverted()
        self.styles = []

    def layer(self, number, fill, frame, width=1):
        self.styles.append((number, fill, frame, width))
        return self.layout.layer(number, 0)

    def insert(self, layer, shape, clip=None):
        region = db.Region(self.to_dbu * shape)
        if clip is not None:
            region &= db.Region(self.to_dbu * clip)
        self.top.shapes(layer).insert(region)
        return not region.is_empty()

    def text(self, text, x, y, height, align=db.Text.HAlignCenter):
        shape = label(text, self.to_dbu * x, self.to_dbu * y, self.to_dbu * height)
        shape.halign = align
        self.top.shapes(self.text_layer).insert(shape)

    def frame(self, box, width):
        self.insert(self.frame_layer, outline_box(box, width))

    def save(self, png, area, pixels):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # KLayout paints the layers in list order, so the styles run from the bottom up.
        for number, fill, frame, width in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0"
            properties.fill_color = int(fill[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = int(round(area.height() * pixels / area.width()))
        view.save_image_with_options(png, pixels, height, 0, 3, 0, area, False)
        if not os.path.exists(png):
            raise InputError(f"no picture was written to {png}")


def draw(design, sizes, tech, found, pin_shapes, window, args):
    widths, vias = tech
    names, nets, drivers = found
    picture = Picture()

    # layers from the bottom up, each twice: the view, then the inset over its white ground
    views = []
    for offset in (0, 100):
        layers = {}
        if offset:
            layers["ground"] = picture.layer(offset + 1, "#ffffff", "#303030", 2)
        for index, (key, _, fill, frame) in enumerate(ROLES):
            layers[key] = picture.layer(offset + 10 + index, fill, frame, 2 if key in STRONG_ROLES else 1)
        for index, (key, _, colour) in enumerate(NETS):
            layers["wire " + key] = picture.layer(offset + 30 + index, colour, colour, 2)
        for index, (key, _, colour) in enumerate(NETS):
            layers["via " + key] = picture.layer(offset + 40 + index, colour, "#000000", 1)
        for index, (pin, colour) in enumerate(PINS):
            layers["pin " + pin] = picture.layer(offset + 50 + index, colour, colour, 1)
        views.append(layers)
    view, inset = views
    ground_layer = picture.layer(201, "#ffffff", "#ffffff")
    leader_layer = picture.layer(202, "#303030", "#303030")
    picture.frame_layer = picture.layer(203, "#404040", "#404040")
    picture.text_layer = picture.layer(204, "#000000", "#000000")

    # cells by role
    counts = {key: 0 for key, _, _, _ in ROLES}
    boxes = {}
    for name, component in design["components"].items():
        box = cell_box(component, sizes)
        if not box.overlaps(window):
            continue
        role = role_of(name, component["master"], names)
        counts[role] += 1
        boxes[name] = box
        picture.insert(view[role], box, window)

    bank = design["components"][names["bank"]]
    pin_boxes = {pin: pin_area(bank, shapes) for pin, shapes in pin_shapes.items()}
    for pin, box in pin_boxes.items():
        picture.insert(view["pin " + pin], box, window)

    # wires and enlarged via cuts of the five nets
    layers_used = {}
    cut_marks = {}
    scale, wiring = read_wiring(args.def_file, set(nets.values()))
    for key, _, _ in NETS:
        # a gate in the leaf buffer's place drives the clk pin itself: no net of its own
        if key == "leaf" and nets["leaf"] == nets["gated"]:
            continue
        if nets[key] not in wiring:
            raise InputError(f"net {nets[key]} has no wiring in {args.def_file}")
        shapes, cuts = wire_shapes(nets[key], wiring[nets[key]], scale, widths, vias)
        seen = set()
        for layer, shape in shapes:
            if picture.insert(view["wire " + key], shape, window):
                seen.add(layer)
        if not seen:
            raise InputError(f"net {nets[key]} has no wire in the picture")
        layers_used[key] = sorted(seen, key=list(widths).index)
        cut_marks[key] = cuts
        for point in cut_marks[key]:
            picture.insert(view["via " + key], mark(point), window)

    # inset of the bank pins, magnified over a white ground
    source, target, magnify = inset_frame(pin_boxes["clk"], cell_box(bank, sizes))
    picture.insert(inset["ground"], target)
    for key, layer in view.items():
        if key.startswith("via "):
            continue
        region = db.Region(picture.top.begin_shapes_rec(layer)) & db.Region(picture.to_dbu * source)
        dbu_magnify = picture.to_dbu * magnify * picture.to_dbu.inverted()
        picture.top.shapes(inset[key]).insert(region.transformed(dbu_magnify))
    for key, points in cut_marks.items():
        for point in points:
            if source.contains(point):
                picture.insert(inset["via " + key], mark(magnify * point))
    for pin, box in pin_boxes.items():
        at = magnify * box
        picture.text(pin, at.right + 0.08, at.center().y, NAME_TEXT, db.Text.HAlignLeft)
    picture.frame(source, 0.012)
    picture.insert(leader_layer, db.DPath([db.DPoint(source.right, source.center().y),
                                           db.DPoint(target.left, target.center().y)], 0.015))
    picture.text(f"bank pins, {INSET_SCALE}x", target.right - 0.1, target.bottom + NAME_TEXT, NAME_TEXT,
                 db.Text.HAlignRight)

    # callouts with a white ground, placed above or below their cell and kept in the picture
    def callout(text, box, dx, dy):
        width = len(text) * CALLOUT_TEXT * 0.8
        x = min(max(box.center().x + dx, window.left + width / 2 + 0.1), window.right - width / 2 - 0.1)
        at = db.DPoint(x, box.center().y + dy)
        ground = db.DBox(at.x - width / 2 - 0.06, at.y - CALLOUT_TEXT * 0.75,
                         at.x + width / 2 + 0.06, at.y + CALLOUT_TEXT * 0.75)
        end = db.DPoint(at.x, ground.top if dy < 0 else ground.bottom)
        start = db.DPoint(box.center().x, box.top if dy > 0 else box.bottom)
        picture.insert(leader_layer, db.DPath([end, start], 0.02))
        picture.insert(ground_layer, ground)
        picture.frame(ground, 0.012)
        picture.text(text, at.x, at.y, CALLOUT_TEXT)

    gate = design["components"][names["gate"]]
    leaf = design["components"][names["leaf"]]
    callout(f"clock gate {gate['master'].split('_')[0]}", boxes[names["gate"]], -0.6, -1.1)
    callout("tie", boxes[names["tie"]], 1.0, 0.9)
    unused = " (on the tie, unused)" if nets["leaf"] == nets["gated"] else ""
    callout(f"leaf buffer {leaf['master'].split('_')[0]}{unused}", boxes[names["leaf"]], -1.8, 0.9)
    for driver in drivers["enable"]:
        if driver in boxes:
            callout("enable driver", boxes[driver], 1.4, 0.8)

    # banks named inside their visible part
    for name, box in boxes.items():
        match = re.search(r"g_lane\[(\d+)\]\.u_residue\.u_bank_([ab])\.u_macro$", name)
        visible = box & window
        if match and visible.height() > 1.0:
            x, y = visible.center().x, visible.center().y
            picture.text(f"lane {match.group(1)} bank {match.group(2).upper()}", x, y, LEGEND_TEXT * 1.5)
            if name == names["bank"]:
                picture.text(design["components"][name]["master"], x, y - LEGEND_TEXT * 1.6, NAME_TEXT)
    picture.frame(window, 0.02)

    # title above, legend below
    title = f"{args.title}: lane {args.lane} coefficient bank {args.bank.upper()} and its clock gate"
    picture.text(title, window.left, window.top + TITLE_TEXT * 1.3, TITLE_TEXT, db.Text.HAlignLeft)
    rows = []
    for key, text, _, _ in ROLES:
        if key in names:
            rows.append((view[key], text, f"{names[key]} ({design['components'][names[key]]['master']})"))
        else:
            rows.append((view[key], text, f"{counts[key]} in the picture"))
    pin_layers = "/".join(sorted({layer for shapes in pin_shapes.values() for layer, _ in shapes}))
    rows.append((view["pin clk"], "Bank clk pin",
                 f"{pin_layers} at the bank's top left corner, beside ce_in (grey); inset magnified {INSET_SCALE}x"))
    for key, text, _ in NETS:
        if key == "leaf" and nets["leaf"] == nets["gated"]:
            rows.append((view["wire " + key], text,
                         "none: the gate drives the clk pin in the leaf buffer's place"))
            continue
        used = layers_used[key]
        detail = f"{nets[key]} on {used[0]}-{used[-1]}" if len(used) > 1 else f"{nets[key]} on {used[0]}"
        if drivers.get(key):
            driver = drivers[key][0]
            detail += f", from {driver}"
        rows.append((view["wire " + key], text, detail))
    rows.append((view["via clock"], "Vias", "squares drawn larger than the cuts; other routing left out"))

    swatch = LEGEND_TEXT * 1.5
    legend_top = window.bottom - LEGEND_TEXT * 2.0
    for row, (layer, text, detail) in enumerate(rows):
        middle = legend_top - row * LEGEND_PITCH
        left = window.left + 0.1
        if layer in [view["wire " + key] for key, _, _ in NETS]:
            picture.insert(layer, db.DBox(left, middle - 0.04, left + swatch, middle + 0.04))
        elif layer == view["via clock"]:
            for step in range(3):
                at = db.DPoint(left + swatch * (step + 0.5) / 3, middle)
                picture.insert(view["via " + NETS[step][0]], mark(at))
        else:
            square = db.DBox(left, middle - swatch * 0.4, left + swatch, middle + swatch * 0.4)
            picture.insert(layer, square)
            picture.frame(square, 0.01)
        picture.text(text, left + swatch + 0.15, middle, LEGEND_TEXT, db.Text.HAlignLeft)
        picture.text(detail, left + LEGEND_DETAIL, middle, NAME_TEXT, db.Text.HAlignLeft)
    legend_bottom = legend_top - (len(rows) - 1) * LEGEND_PITCH - LEGEND_TEXT * 1.5

    area = db.DBox(window.left - 0.2, legend_bottom, window.right + 0.2, window.top + TITLE_TEXT * 3)
    picture.save(args.png, area, args.pixels)
    return counts, layers_used


def mark(point):
    return db.DBox(point.x - VIA_MARK / 2, point.y - VIA_MARK / 2, point.x + VIA_MARK / 2, point.y + VIA_MARK / 2)


def outline_box(box, width):
    return db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1], width)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 0 with a picture, 2 when an input can't be read "
                                            "or lacks the bank's gate, tie, leaf buffer or nets.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of an ECO level")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--png", required=True, help="picture to write")
    parser.add_argument("--lane", type=int, default=3, help="residue lane, 0 to 7")
    parser.add_argument("--bank", choices=["a", "b"], default="a", help="coefficient bank of the lane")
    parser.add_argument("--size", type=float, nargs=2, default=[14.0, 12.0], metavar=("X", "Y"),
                        help="picture area in um")
    parser.add_argument("--pixels", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--title", default="Routed layout", help="start of the title, the level's name")
    args = parser.parse_args()

    # a picture left from an earlier run must not pass for this one
    if os.path.exists(args.png):
        os.remove(args.png)

    try:
        sizes = read_lef_sizes(args.lef_dir)
        tech = read_tech(args.lef_dir)
        design = read_design(args.def_file)
        found = find_bank(design, args.lane, args.bank)
        names, nets, _ = found
        bank = design["components"][names["bank"]]
        pin_shapes = {pin: read_pin(args.lef_dir, bank["master"], pin) for pin, _ in PINS}
        inset = inset_frame(pin_area(bank, pin_shapes["clk"]), cell_box(bank, sizes))
        window = window_around(design, sizes, names, inset, *args.size)
        counts, layers_used = draw(design, sizes, tech, found, pin_shapes, window, args)
    except InputError as error:
        print(f"layout_picture_bank: {error}", file=sys.stderr)
        return 2

    for key, text, _, _ in ROLES:
        print(f"{counts[key]:6d}  {text}")
    for key, text, _ in NETS:
        if key in layers_used:
            print(f"{text}: {nets[key]} on {', '.join(layers_used[key])}")
    print(f"wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
