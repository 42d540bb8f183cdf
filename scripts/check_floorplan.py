#!/usr/bin/env python3
"""Hold the Cardigan-SEQ floorplan and placement to their targets."""

import argparse
import collections
import math
import os
import re
import subprocess
import sys

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 2.0
ASPECT_TARGET = 1.5
ASPECT_TOLERANCE = 0.05
HALO_UM = 2.0
BAND_DENSITY_LIMIT = 0.65
MACRO_COUNT = 24
SCAN_CHAINS = 16
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = ["M8", "M9"]
SUPPLY_NETS = {"VDD", "VSS"}

# band edges as shares of the core width, west to east
BANDS = [("lane", 0.0, 0.30), ("coefficient", 0.30, 0.53), ("history", 0.53, 1.0)]

# units by instance name, with the band that the floorplan gives each
UNITS = [
    ("input stage", r"u_input_stage\.", "lane"),
    ("residue lanes", r"g_lane\[\d\]\.u_residue\.", "lane"),
    ("coefficient unit", r"u_coef_unit\.", "coefficient"),
    ("registers", r"u_regs\.", "coefficient"),
    ("register port", r"u_reg_port\.", "coefficient"),
    ("adaptation lanes", r"g_lane\[\d\]\.u_adapt\.", "history"),
    ("history inversion", r"u_history\.", "history"),
]

# The compact derivative and its base revision B keep the released rules but for these
# targets of their own.
COMPACT_LEVELS = ("cardigan_seq_compact", "cardigan_seq_compact_b")
COMPACT_UTILIZATION_TARGET = 70.9
COMPACT_HALO_UM = 1.0
COMPACT_BAND_DENSITY_LIMIT = 0.78
COMPACT_ROWS = 376
# The compact plan puts the coefficient unit in the channels between the bank pairs up to
# this fill of the coefficient band, and the rest beside it in the history band.
COMPACT_CHANNEL_FILL = 0.75
CAPTURE_REGISTER = r"g_lane\[\d\]\.u_residue\.capture_[ab]\["

# spare clusters of the compact derivative, by kind
SPARE_KINDS = {
    "inv2": "INVx2_ASAP7_75t_R", "inv4": "INVx4_ASAP7_75t_R",
    "buf2": "BUFx2_ASAP7_75t_R", "buf4": "BUFx4_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R", "nor2": "NOR2x1_ASAP7_75t_R",
    "aoi21": "AOI21x1_ASAP7_75t_R", "oai21": "OAI21x1_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R", "oai22": "OAI22x1_ASAP7_75t_R",
    "xor2": "XOR2x1_ASAP7_75t_R", "sdfh": "SDFHx1_ASAP7_75t_R", "icg": "ICGx1_ASAP7_75t_R",
}
SPARE_TIE = "TIELOx1_ASAP7_75t_R"
# grid clusters spare_cRC_KIND, and clusters added for a group spare_aNN_KIND
SPARE_NAME = re.compile(r"spare_(c\d\d|a\d\d)_(\w+)")
SPARE_PITCH_UM = (19.0, 17.0)
SPARE_PITCH_TOLERANCE = 0.5
# The flow sets a cluster in two rows of 3.6 um; detailed placement spreads it a little.
SPARE_CLUSTER_UM = (8.0, 3.0)
# kinds that a metal-only ECO must leave on their tie nets
HELD_KINDS = ("sdfh", "icg")
# kinds that merge inputs, which a group's rule counts
MERGING_KINDS = ("nand2", "nor2", "aoi21", "oai21", "aoi22", "oai22")
SPARE_GROUP_REACH_UM = 10.0
SPARE_GROUPS_HEADER = "group,register,first_bit,last_bit,clusters"
SPARE_CLUSTERS_HEADER = "cluster,group,x,y"
SPARE_MAP_HEADER = "instance,kind,pin,connect"

PIN_SIDES = [
    (r"in_.*|core_clk|core_rst_n", "west"),
    (r"out_.*", "east"),
    (r"reg_.*", "north"),
    (r"scan_.*", "south"),
]


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read the {what} {path}: {error.strerror}")


def read_config(path, grade):
    """The flow settings as make sets them for the level, conditionals included."""
    names = ["DIE_AREA", "CORE_AREA", "MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X",
             "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
    if grade in COMPACT_LEVELS:
        names += ["FLOORPLAN_LANE_BAND", "SPARE_COLUMNS", "SPARE_ROWS"]
    if not os.path.isfile(path):
        raise InputError(f"cannot read the flow settings {path}")
    rule = ("flow-settings: ; $(foreach name," + " ".join(names)
            + ",$(info setting $(name)=$($(name))))@:")
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", path, f"GRADE={grade}",
                                 "--eval", rule, "flow-settings"],
                                capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f"cannot evaluate the flow settings {path}: {error}")
    if result.returncode != 0:
        raise InputError(f"make cannot evaluate {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        match = re.match(r"setting ([A-Z_0-9]+)=(.*)$", line)
        if not match:
            raise InputError(f"unexpected line from make on {path}: {line}")
        settings[match.group(1)] = match.group(2).strip()
    for name in names:
        if not settings.get(name):
            raise InputError(f"{path} does not set {name} for {grade}")
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    try:
        names = sorted(os.listdir(lef_dir))
    except OSError as error:
        raise InputError(f"cannot read the LEF folder {lef_dir}: {error.strerror}")
    for name in names:
        if not name.endswith(".lef"):
            continue
        text = read_text(os.path.join(lef_dir, name), "LEF")
        for macro, width, height in re.findall(
                r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))
    if not sizes:
        raise InputError(f"no cell sizes in the LEF folder {lef_dir}")
    return sizes


def read_lef_pins(lef_dir, masters):
    """Signal pins of the given cells by direction (INPUT, OUTPUT)."""
    pins = {}
    for name in sorted(os.listdir(lef_dir)):
        if not name.endswith(".lef"):
            continue
        text = read_text(os.path.join(lef_dir, name), "LEF")
        for master in masters:
            body = re.search(rf"^MACRO {re.escape(master)}\s(.*?)^END {re.escape(master)}\b",
                             text, re.S | re.M)
            if not body:
                continue
            directions = collections.defaultdict(list)
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s(.*?)^\s*END \1\b", body.group(1), re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if direction and not (use and use.group(1) in ("POWER", "GROUND")):
                    directions[direction.group(1)].append(pin)
            pins[master] = dict(directions)
    missing = sorted(set(masters) - set(pins))
    if missing:
        raise InputError(f"no pins in the LEF folder {lef_dir} for {', '.join(missing)}")
    return pins


def section(text, name, path):
    match = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return match.group(1)


def read_nets(text, path):
    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        # The pins come before the first option, and a routed net's wire points after it.
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        members = [(inst.replace("\\", ""), pin)
                   for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
        nets[match.group(1).replace("\\", "")] = members
    return nets


def read_def(path):
    text = read_text(path, "DEF")
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"{path} has no UNITS or DIEAREA line; is it a DEF?")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    design["rows"] = rows

    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name.replace("\\", "")] = {
                "master": master, "status": status, "x": int(x) / scale,
                "y": int(y) / scale, "orient": orient}
        elif statement.strip().startswith("-"):
            unplaced = statement.split()[1].replace("\\", "")
            components[unplaced] = {"master": statement.split()[2], "status": "UNPLACED"}
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS", path).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        pins[match.group(1).replace("\\", "")] = {
            "direction": direction.group(1) if direction else None,
            "net": match.group(2).replace("\\", ""),
            "layer": layer.group(1) if layer else None,
            "use": use.group(1) if use else "SIGNAL",
            "at": (int(placed.group(1)) / scale, int(placed.group(2)) / scale) if placed else None}
    design["pins"] = pins

    design["nets"] = read_nets(text, path)

    special_layers = collections.defaultdict(set)
    special = re.search(r"^SPECIALNETS\b.*?;\s*$(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for statement in special.group(1).split(";"):
            match = re.match(r"\s*-\s+(\S+)", statement)
            if match:
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement):
                    special_layers[layer].add(match.group(1))
    design["special_layers"] = special_layers
    return design


def read_spare_map(path):
    """Rows of an ECO's spare mapping, names unescaped as read_def gives them."""
    rows = []
    header_seen = False
    for number, line in enumerate(read_text(path, "spare map").splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not header_seen:
            if line != SPARE_MAP_HEADER:
                raise InputError(f"{path} line {number} is not the header {SPARE_MAP_HEADER}: {line}")
            header_seen = True
            continue
        fields = [field.replace("\\", "") for field in line.split(",")]
        connect = fields[3] if len(fields) == 4 else ""
        reference = re.fullmatch(r"pin:(\S+)/(\w+)", connect)
        new_net = re.fullmatch(r"net:(\S+)", connect)
        if not all(fields[:3]) or not (reference or new_net or connect == "tie"):
            raise InputError(f"{path} line {number} is not {SPARE_MAP_HEADER}: {line}")
        rows.append({"instance": fields[0], "kind": fields[1], "pin": fields[2],
                     "connect": "pin" if reference else "net" if new_net else "tie",
                     "target": reference.groups() if reference else new_net.group(1) if new_net else None})
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def pin_nets(nets):
    return {(inst, pin): net for net, members in nets.items() for inst, pin in members}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1

    def note(self, text):
        print("      " + text)


class Level:
    """The targets of the level that the design is built for."""

    def __init__(self, grade, settings):
        self.grade = grade
        self.settings = settings
        self.compact = grade in COMPACT_LEVELS
        self.utilization = COMPACT_UTILIZATION_TARGET if self.compact else UTILIZATION_TARGET
        self.halo = COMPACT_HALO_UM if self.compact else HALO_UM
        self.band_limit = COMPACT_BAND_DENSITY_LIMIT if self.compact else BAND_DENSITY_LIMIT
        self.bands = BANDS
        # spares that an ECO wired into the function, which count as function cells
        self.used_spares = set()

    def set_compact_bands(self, report, core, macro_boxes):
        """Lane band of FLOORPLAN_LANE_BAND um on the site grid, coefficient band to the
        east edge of bank B and its halo, as the floorplan script draws them."""
        site_w = 0.054
        lane_x1 = core[0] + round(float(self.settings["FLOORPLAN_LANE_BAND"]) / site_w) * site_w
        coefficient = {name: box for name, box in macro_boxes.items() if ".u_residue.u_bank_" in name}
        if not coefficient:
            raise InputError("no coefficient banks, so the bands cannot be drawn")
        coefficient_x1 = max(box[2] for name, box in coefficient.items() if "u_bank_b" in name) + self.halo
        width = core[2] - core[0]
        self.bands = [("lane", 0.0, (lane_x1 - core[0]) / width),
                      ("coefficient", (lane_x1 - core[0]) / width, (coefficient_x1 - core[0]) / width),
                      ("history", (coefficient_x1 - core[0]) / width, 1.0)]
        outside = [name for name, box in coefficient.items()
                   if box[0] - self.halo < lane_x1 - 1e-3 or box[2] + self.halo > coefficient_x1 + 1e-3]
        if report is None:
            return
        report.check(not outside, f"bands: lane {core[0]:.3f} to {lane_x1:.3f} um, coefficient to "
                     f"{coefficient_x1:.3f} um, history to {core[2]:.3f} um; the coefficient banks and "
                     f"their halos inside the coefficient band" + (f", but not {outside[0]}" if outside else ""))


def box_overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6
            and min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def cell_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def is_macro(master):
    return master.startswith("fake")


def is_physical(master):
    return master.startswith(("TAPCELL", "FILLER", "DECAP"))


def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def check_outline(report, level, design):
    settings = level.settings
    die = [float(value) for value in settings["DIE_AREA"].split()]
    core = [float(value) for value in settings["CORE_AREA"].split()]
    report.check(all(abs(a - b) < 1e-3 for a, b in zip(die, design["die"])),
                 f"die {design['die']} matches DIE_AREA {die}")
    row_box = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
               max(row[0] + row[2] for row in design["rows"]),
               max(row[1] for row in design["rows"]) + 0.27)
    report.check(all(row_box[i] >= core[i] - 1e-3 for i in (0, 1))
                 and all(row_box[i] <= core[i] + 1e-3 for i in (2, 3)),
                 f"rows lie inside CORE_AREA {core}")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    report.check(abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE,
                 f"core {width:.3f} x {height:.3f} um is {aspect:.3f} times wider than tall")
    if level.compact:
        heights = {round(row[1] / 0.27) for row in design["rows"]}
        report.check(len(heights) == COMPACT_ROWS and round(height / 0.27) == COMPACT_ROWS,
                     f"{len(heights)} rows over a core {round(height / 0.27)} rows high, {COMPACT_ROWS} planned")
    return core


def check_utilization(report, level, design, sizes, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = collections.Counter()
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            raise InputError(f"{design['path']}: no LEF size for {master}")
        kind = "macros" if is_macro(master) else "taps" if is_physical(master) else "cells"
        area[kind] += sizes[master][0] * sizes[master][1]
    utilization = 100 * (area["cells"] + area["macros"]) / core_area
    report.check(abs(utilization - level.utilization) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan {utilization:.1f}% (cells with scan "
                 f"{area['cells']:.0f} um2 and macros {area['macros']:.0f} um2 over "
                 f"{core_area:.0f} um2), target {level.utilization:g}%")
    report.note(f"taps and end caps add {area['taps']:.0f} um2, "
                f"{100 * area['taps'] / core_area:.1f}% of the core")


def macro_orientations(level, name):
    if level.compact and ".u_residue.u_bank_b." in name:
        return ("FN",)
    return ("N", "FS")


def check_macros(report, level, design, sizes, core):
    settings = level.settings
    halo = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
    rows_halo = [float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])]
    report.check(halo == [level.halo, level.halo] and rows_halo == [level.halo, level.halo],
                 f"macro halos {halo} and row keep-outs {rows_halo} are {level.halo} um")

    macros = {name: component for name, component in design["components"].items()
              if is_macro(component["master"])}
    report.check(len(macros) == MACRO_COUNT, f"{len(macros)} macros, {MACRO_COUNT} expected")
    site_w, row_h = 0.054, 0.27
    boxes = {}
    faulty = 0
    for name, macro in sorted(macros.items()):
        box = cell_box(macro, sizes)
        boxes[name] = box
        faults = []
        if macro["status"] != "FIXED":
            faults.append(f"is {macro['status']}")
        if macro["orient"] not in macro_orientations(level, name):
            faults.append(f"is turned {macro['orient']}")
        steps_x = (macro["x"] - core[0]) / site_w
        steps_y = (macro["y"] - core[1]) / row_h
        on_sites = abs(steps_x - round(steps_x)) <= 1e-3
        # The compact derivative's bank B stands against the east edge of bank A, off the sites.
        if level.compact and ".u_residue.u_bank_b." in name:
            partner = macros.get(name.replace(".u_bank_b.", ".u_bank_a."))
            if partner is None or abs(macro["x"] - cell_box(partner, sizes)[2]) > 1e-6 \
                    or abs(macro["y"] - partner["y"]) > 1e-6:
                faults.append("does not abut bank A")
            on_sites = True
        if not on_sites or abs(steps_y - round(steps_y)) > 1e-3:
            faults.append("is off the placement grid")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 \
                or box[3] > core[3] + 1e-3:
            faults.append("reaches outside the core")
        if faults:
            faulty += 1
            report.check(False, f"macro {name} " + ", ".join(faults))
    if macros and not faulty:
        if level.compact:
            report.check(True, "every macro is fixed and inside the core, bank B turned FN against the east "
                         "edge of bank A, the others N or FS on the placement grid")
        else:
            report.check(True, "every macro is fixed, N or FS, on the placement grid and inside the core")

    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if box_overlap(boxes[a], boxes[b])]
    report.check(not overlaps, f"no macros overlap{': ' + str(overlaps[:3]) if overlaps else ''}")
    return boxes


def check_keep_outs(report, level, design, sizes, macro_boxes):
    halo_um = level.halo
    halos = [(name, (box[0] - halo_um, box[1] - halo_um, box[2] + halo_um, box[3] + halo_um))
             for name, box in macro_boxes.items()]
    rows_inside = 0
    for x, y, width in design["rows"]:
        row = (x, y, x + width, y + 0.27)
        if any(box_overlap(row, halo) for _, halo in halos):
            rows_inside += 1
    report.check(rows_inside == 0, f"{rows_inside} rows reach into a macro halo")

    intruders = []
    for name, component in design["components"].items():
        if is_macro(component["master"]) or component["status"] == "UNPLACED":
            continue
        box = cell_box(component, sizes)
        for macro, halo in halos:
            if box_overlap(box, halo):
                intruders.append(f"{name} in the halo of {macro}")
                break
    report.check(not intruders, f"{len(intruders)} cells in macro halos"
                 + (f", such as {intruders[0]}" if intruders else ""))


def pin_side(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, design):
    die = design["die"]
    wrong = []
    unplaced = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    for name, pin in sorted(signal_pins.items()):
        if pin["at"] is None:
            unplaced.append(name)
            continue
        for pattern, side in PIN_SIDES:
            if re.fullmatch(pattern, name):
                if pin_side(pin["at"], die) != side:
                    wrong.append(f"{name} on the {pin_side(pin['at'], die)} edge, not {side}")
                break
        else:
            wrong.append(f"{name} has no side in the plan")
    report.check(not unplaced, f"{len(unplaced)} pins unplaced{': ' + ', '.join(unplaced[:5]) if unplaced else ''}")
    report.check(not wrong, f"{len(signal_pins) - len(wrong)} of {len(signal_pins)} pins on their "
                 f"edge" + (f"; {'; '.join(wrong[:5])}" if wrong else ""))

    for bus, width in (("in_data", 96), ("out_data", 112)):
        heights = [design["pins"].get(f"{bus}[{bit}]", {}).get("at") for bit in range(width)]
        ordered = all(heights) and all(heights[bit][1] < heights[bit + 1][1] for bit in range(width - 1))
        report.check(ordered, f"{bus} in slot order from south to north")

    high = [name for name, pin in signal_pins.items() if pin["layer"] not in SIGNAL_LAYERS]
    report.check(not high, f"signal pins on M1 to M7{': ' + ', '.join(high[:5]) if high else ''}")
    supply = [(name, pin["layer"]) for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    report.check(bool(supply) and all(layer == "M9" for _, layer in supply),
                 f"{len(supply)} supply pins, all on M9")


def check_layers(report, settings, design):
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.check(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
                 f"signals routed from {low} to {high}, within M1 to M7 and up to M7")
    foreign = sorted({net for layer in SUPPLY_ONLY_LAYERS for net in design["special_layers"][layer]}
                     - SUPPLY_NETS)
    report.check(all(design["special_layers"][layer] for layer in SUPPLY_ONLY_LAYERS) and not foreign,
                 "M8 and M9 carry only VDD and VSS")


def is_spare(level, name):
    return level.compact and SPARE_NAME.fullmatch(name) is not None and name not in level.used_spares


def check_scan(report, level, design):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    loads_of = collections.defaultdict(list)
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
            loads_of[net].append((inst, pin))

    def follow(net):
        """The scan inputs and ports that a net reaches, through buffers."""
        reached = []
        for inst, pin in loads_of[net]:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    reached.append(("PIN", pin))
            elif pin == "SI":
                reached.append((inst, pin))
            elif pin == "A" and components.get(inst, {}).get("master", "").startswith("BUF"):
                reached.extend(follow(net_of.get((inst, "Y"), "")))
        return reached

    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("SDF") and not is_spare(level, name)}
    spare_flops = {name for name, component in components.items()
                   if component["master"].startswith("SDF") and is_spare(level, name)}
    on_chain = collections.Counter()
    complete = 0
    for chain in range(SCAN_CHAINS):
        port_net = design["pins"].get(f"scan_in[{chain}]", {}).get("net")
        length = 0
        reached = follow(port_net) if port_net else []
        ended = False
        while len(reached) == 1 and reached[0][0] != "PIN" and length <= len(scan_flops):
            inst = reached[0][0]
            on_chain[inst] += 1
            length += 1
            reached = follow(net_of.get((inst, "QN"), ""))
        if len(reached) == 1 and reached[0] == ("PIN", f"scan_out[{chain}]") and length > 0:
            ended = True
            complete += 1
        report.check(ended, f"scan chain {chain}: scan_in[{chain}] through {length} flip-flops"
                     + (f" to scan_out[{chain}]" if ended else f", then {reached[:2]}"))
    report.check(complete == SCAN_CHAINS, f"{complete} of {SCAN_CHAINS} scan chains complete")
    twice = [name for name, count in on_chain.items() if count > 1]
    missing = scan_flops - set(on_chain)
    report.check(not twice and not missing,
                 f"each of {len(scan_flops)} scan flip-flops on exactly one chain"
                 + (f"; {len(missing)} on none" if missing else "")
                 + (f"; {len(twice)} on two" if twice else ""))
    if level.compact:
        chained = sorted(spare_flops & set(on_chain))
        report.check(spare_flops and not chained, f"{len(spare_flops)} spare flip-flops, on no chain"
                     + (f"; {len(chained)} on one, such as {chained[0]}" if chained else ""))


def band_of(x, core, bands=BANDS):
    share = (x - core[0]) / (core[2] - core[0])
    for name, low, high in bands:
        if low <= share < high or (high == 1.0 and share >= high):
            return name
    return bands[0][0] if share < 0 else bands[-1][0]


def covered_area(boxes, clip):
    """Area of clip that the boxes cover, each point once."""
    boxes = [(max(box[0], clip[0]), max(box[1], clip[1]), min(box[2], clip[2]), min(box[3], clip[3]))
             for box in boxes]
    boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
    xs = sorted({edge for box in boxes for edge in (box[0], box[2])})
    ys = sorted({edge for box in boxes for edge in (box[1], box[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(box[0] <= x0 and x1 <= box[2] and box[1] <= y0 and y1 <= box[3] for box in boxes):
                area += (x1 - x0) * (y1 - y0)
    return area


def band_free_area(core, macro_boxes, bands=BANDS, halo_um=HALO_UM):
    halos = [(box[0] - halo_um, box[1] - halo_um, box[2] + halo_um, box[3] + halo_um)
             for box in macro_boxes.values()]
    # Where halos overlap, as those of the compact derivative's abutting banks do, the
    # blocked area is counted once.
    shared = any(box_overlap(first, second) for i, first in enumerate(halos) for second in halos[i + 1:])
    free = {}
    for name, low, high in bands:
        x0 = core[0] + low * (core[2] - core[0])
        x1 = core[0] + high * (core[2] - core[0])
        area = (x1 - x0) * (core[3] - core[1])
        if shared:
            free[name] = area - covered_area(halos, (x0, core[1], x1, core[3]))
            continue
        for halo in halos:
            overlap_x = max(0.0, min(x1, halo[2], core[2]) - max(x0, halo[0], core[0]))
            overlap_y = max(0.0, min(core[3], halo[3]) - max(core[1], halo[1]))
            area -= overlap_x * overlap_y
        free[name] = area
    return free


def unit_of(name):
    for unit, pattern, _ in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def label_units(design, rounds=12, widest_net=16):
    """Units of all cells: registers keep their names, and the logic that
    synthesis renamed takes the unit that most of its neighbours have."""
    labels = {name: unit_of(name) for name in design["components"]}
    neighbours = collections.defaultdict(list)
    for members in design["nets"].values():
        cells = [inst for inst, _ in members if inst != "PIN"]
        if 1 < len(cells) <= widest_net:
            for cell in cells:
                neighbours[cell].extend(other for other in cells if other != cell)
    open_cells = [name for name, unit in labels.items() if unit is None]
    for _ in range(rounds):
        changed = 0
        for name in open_cells:
            votes = collections.Counter(labels[other] for other in neighbours[name] if labels.get(other))
            if votes:
                unit = votes.most_common(1)[0][0]
                if unit != labels[name]:
                    labels[name] = unit
                    changed += 1
        if not changed:
            break
    return {name: unit or "other" for name, unit in labels.items()}


def placed_bands(level, placed, sizes, core):
    """Bands of the cells that the compact derivative's plan counts where the placer puts
    them: the bank capture registers, and the spare cells, which the flow adds after the
    first global placement."""
    bands = {}
    if level.compact:
        for name, component in placed["components"].items():
            counted_apart = re.match(CAPTURE_REGISTER, name) or SPARE_NAME.fullmatch(name)
            if component["status"] != "UNPLACED" and counted_apart:
                width = sizes[component["master"]][0]
                bands[name] = band_of(component["x"] + width / 2, core, level.bands)
    return bands


def band_densities(level, floorplan, placed, sizes, core, macro_boxes):
    """Free area, cells by the plan and as placed for each band, with the units' areas and
    where the placer put them."""
    bands = level.bands
    free = band_free_area(core, macro_boxes, bands, level.halo)
    floorplan_units = label_units(floorplan)
    placed_units = label_units(placed)
    moved = placed_bands(level, placed, sizes, core)
    planned = collections.Counter()
    unit_area = collections.Counter()
    for name, component in floorplan["components"].items():
        master = component["master"]
        if is_macro(master):
            continue
        area = sizes[master][0] * sizes[master][1]
        unit = floorplan_units[name]
        unit_area[unit] += area
        band = dict((u, b) for u, _, b in UNITS).get(unit)
        if is_physical(master):
            band = band_of(component["x"], core, bands)
        band = moved.get(name, band)
        if level.compact and unit == "coefficient unit" and name not in moved:
            band = "channels"
        planned[band or "spread"] += area
    for name in sorted(set(moved) - set(floorplan["components"])):
        master = placed["components"][name]["master"]
        area = sizes[master][0] * sizes[master][1]
        unit_area["spare cells" if is_spare(level, name) else placed_units.get(name, "other")] += area
        planned[moved[name]] += area
    spread = planned.pop("spread", 0.0)
    total_free = sum(free.values())
    for band in free:
        planned[band] += spread * free[band] / total_free
    channels = planned.pop("channels", 0.0)
    room = max(0.0, COMPACT_CHANNEL_FILL * free.get("coefficient", 0.0) - planned["coefficient"])
    planned["coefficient"] += min(room, channels)
    planned["history"] += channels - min(room, channels)

    placed_area = collections.Counter()
    unit_bands = collections.defaultdict(collections.Counter)
    capture_bands = collections.Counter()
    for name, component in placed["components"].items():
        master = component["master"]
        # Fill and decap cells take up the free room of a routed layout and are left out.
        if is_macro(master) or is_fill(master) or component["status"] == "UNPLACED":
            continue
        width, height = sizes[master]
        band = band_of(component["x"] + width / 2, core, bands)
        placed_area[band] += width * height
        unit = "spare cells" if is_spare(level, name) else placed_units[name]
        unit_bands[unit][band] += width * height
        if level.compact and re.match(CAPTURE_REGISTER, name):
            capture_bands[band] += width * height
    return dict(free=free, planned=planned, placed=placed_area, unit_area=unit_area,
                unit_bands=unit_bands, capture_bands=capture_bands)


def check_bands(report, level, floorplan, placed, sizes, core, macro_boxes):
    bands = level.bands
    limit = level.band_limit
    figures = band_densities(level, floorplan, placed, sizes, core, macro_boxes)
    free, planned, placed_area = figures["free"], figures["planned"], figures["placed"]
    unit_area, unit_bands = figures["unit_area"], figures["unit_bands"]
    for band, _, _ in bands:
        density = planned[band] / free[band]
        report.check(density <= limit,
                     f"{band} band by plan: {planned[band]:.0f} um2 of cells on {free[band]:.0f} um2, "
                     f"density {100 * density:.0f}% (limit {100 * limit:.0f}%)")

    for band, _, _ in bands:
        density = placed_area[band] / free[band]
        report.check(density <= limit,
                     f"{band} band as placed: density {100 * density:.0f}% (limit {100 * limit:.0f}%)")
    spares = ["spare cells"] if level.compact else []
    for unit in [u for u, _, _ in UNITS] + spares + ["other"]:
        total = sum(unit_bands[unit].values())
        if total:
            shares = ", ".join(f"{band} {100 * unit_bands[unit][band] / total:.0f}%"
                               for band, _, _ in bands)
            report.note(f"{unit}: {unit_area[unit]:.0f} um2 in the netlist, placed {shares}")
    capture = figures["capture_bands"]
    if capture:
        shares = ", ".join(f"{band} {100 * capture[band] / sum(capture.values()):.0f}%" for band, _, _ in bands)
        report.note(f"bank capture registers: {sum(capture.values()):.0f} um2, counted where placed: {shares}")


def spare_clusters(level, placed, sizes, core):
    """The spare clusters by grid row and column, with their cells, box and distance from
    their grid point; names that fit no cluster go under None."""
    settings = level.settings
    columns, rows = int(settings["SPARE_COLUMNS"]), int(settings["SPARE_ROWS"])
    pitch_x, pitch_y = (core[2] - core[0]) / columns, (core[3] - core[1]) / rows
    clusters = collections.defaultdict(lambda: dict(members={}))
    for name, component in placed["components"].items():
        match = SPARE_NAME.fullmatch(name) if level.compact else None
        if not match:
            continue
        tag, kind = match.groups()
        outside = tag.startswith("c") and (int(tag[1]) >= rows or int(tag[2]) >= columns)
        if outside or (kind != "tie" and kind not in SPARE_KINDS):
            clusters[None]["members"][name] = name
        else:
            clusters[tag]["members"][kind] = name
    for key, cluster in clusters.items():
        if key is None:
            continue
        boxes = [cell_box(placed["components"][name], sizes) for name in cluster["members"].values()
                 if placed["components"][name]["status"] != "UNPLACED"]
        if len(boxes) < len(cluster["members"]):
            cluster["box"] = None
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
               max(b[2] for b in boxes), max(b[3] for b in boxes))
        cluster.update(box=box)
        if key.startswith("c"):
            row, column = int(key[1]), int(key[2])
            grid = (core[0] + (column + 0.5) * pitch_x, core[1] + (row + 0.5) * pitch_y)
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            cluster.update(grid=grid, offset=(centre[0] - grid[0], centre[1] - grid[1]))
    return dict(clusters), (pitch_x, pitch_y), (columns, rows)


def check_spares(report, level, placed, sizes, pins, core, mapping=None, groups=None):
    components = placed["components"]
    clusters, pitch, grid = spare_clusters(level, placed, sizes, core)
    strays = sorted(clusters.pop(None, {"members": {}})["members"])
    expected = set(SPARE_KINDS) | {"tie"}
    incomplete = [f"spare_{key}" for key, cluster in sorted(clusters.items())
                  if set(cluster["members"]) != expected]
    wrong_master = sorted(name for cluster in clusters.values() for kind, name in cluster["members"].items()
                          if components[name]["master"] != SPARE_KINDS.get(kind, SPARE_TIE))
    faults = ([f"{len(incomplete)} incomplete, such as {incomplete[0]}"] if incomplete else []) \
        + ([f"{len(strays)} cells of no cluster, such as {strays[0]}"] if strays else []) \
        + ([f"{wrong_master[0]} is a {components[wrong_master[0]]['master']}"] if wrong_master else [])
    grid_keys = {f"c{row}{column}" for row in range(grid[1]) for column in range(grid[0])}
    if groups is None:
        report.check(set(clusters) == grid_keys and not faults,
                     f"{len(clusters)} spare clusters of {len(SPARE_KINDS)} cells and a tie cell each, on a grid "
                     f"of {grid[0]} by {grid[1]}" + (f"; {'; '.join(faults)}" if faults else ""))
    else:
        listed = {row["cluster"].removeprefix("spare_") for row in groups["clusters"]}
        faults += [f"spare_{key} is not in the cluster list" for key in sorted(set(clusters) - listed)]
        faults += [f"spare_{key} of the cluster list is not in the layout" for key in sorted(listed - set(clusters))]
        faults += [f"the grid's spare_{key} is not in the cluster list" for key in sorted(grid_keys - listed)]
        report.check(clusters and not faults,
                     f"{len(clusters)} spare clusters of {len(SPARE_KINDS)} cells and a tie cell each, "
                     f"{len(listed)} in the level's list: the grid of {grid[0]} by {grid[1]} and "
                     f"{len(listed - grid_keys)} added" + fault_list(faults))

    if mapping is not None:
        used = check_spare_map(report, placed, clusters, pins, mapping)
    else:
        used = set()
        check_spares_tied(report, placed, clusters, pins)

    report.check(all(abs(value - planned) <= SPARE_PITCH_TOLERANCE
                     for value, planned in zip(pitch, SPARE_PITCH_UM)),
                 f"spare grid pitch {pitch[0]:.2f} x {pitch[1]:.2f} um, about {SPARE_PITCH_UM[0]:g} x "
                 f"{SPARE_PITCH_UM[1]:g} um planned")
    astray = []
    farthest = (0.0, None)
    for key, cluster in sorted(clusters.items()):
        name = f"spare_{key}"
        if cluster["box"] is None:
            astray.append(f"{name} is not placed")
            continue
        box = cluster["box"]
        if box[2] - box[0] > SPARE_CLUSTER_UM[0] or box[3] - box[1] > SPARE_CLUSTER_UM[1]:
            astray.append(f"{name} spreads over {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um")
        if "offset" not in cluster:
            continue
        offset = cluster["offset"]
        if abs(offset[0]) > pitch[0] / 2 or abs(offset[1]) > pitch[1] / 2:
            astray.append(f"{name} lies outside its grid cell")
        distance = (offset[0] ** 2 + offset[1] ** 2) ** 0.5
        if distance > farthest[0]:
            farthest = (distance, name)
    report.check(clusters and not astray,
                 f"every {'grid ' if groups else ''}spare cluster inside its grid cell and within {SPARE_CLUSTER_UM[0]:g} x "
                 f"{SPARE_CLUSTER_UM[1]:g} um; the farthest, {farthest[1]}, is {farthest[0]:.1f} um "
                 f"from its grid point"
                 + (f"; {'; '.join(astray[:3])}" if astray else ""))

    if groups is not None:
        check_spare_groups(report, placed, sizes, clusters, groups)

    area = collections.Counter()
    count = collections.Counter()
    for cluster in clusters.values():
        for kind, name in cluster["members"].items():
            width, height = sizes[components[name]["master"]]
            group = "tie" if kind == "tie" else "used" if name in used else "spare"
            area[group] += width * height
            count[group] += 1
    if mapping is None:
        report.note(f"spare cells: {count['spare']} cells of {area['spare']:.1f} um2 and {count['tie']} tie cells "
                    f"of {area['tie']:.1f} um2")
    else:
        report.note(f"spare cells: {count['used']} used as function cells ({area['used']:.1f} um2), "
                    f"{count['spare']} unused ({area['spare']:.1f} um2) and {count['tie']} tie cells "
                    f"({area['tie']:.1f} um2)")
    return used


def read_csv_rows(path, what, header):
    rows = []
    columns = header.split(",")
    lines = [line.strip() for line in read_text(path, what).splitlines()]
    lines = [line for line in lines if line and not line.startswith("#")]
    if not lines or lines[0] != header:
        raise InputError(f"{path} does not begin with the header {header}")
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != len(columns) or not all(fields):
            raise InputError(f"{path}: {line!r} is not {header}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise InputError(f"{path} has no rows")
    return rows


def read_spare_groups(groups_path, clusters_path):
    groups = read_csv_rows(groups_path, "spare group list", SPARE_GROUPS_HEADER)
    for group in groups:
        try:
            group["bits"] = range(int(group["first_bit"]), int(group["last_bit"]) + 1)
            group["clusters"] = int(group["clusters"])
        except ValueError:
            raise InputError(f"{groups_path}: group {group['group']} has a bit or count that is no number")
    clusters = read_csv_rows(clusters_path, "spare cluster list", SPARE_CLUSTERS_HEADER)
    names = {group["group"] for group in groups} | {"grid"}
    for row in clusters:
        if row["group"] not in names or not SPARE_NAME.fullmatch(row["cluster"] + "_tie"):
            raise InputError(f"{clusters_path}: {row['cluster']} of group {row['group']} fits no group or name")
    return {"groups": groups, "clusters": clusters}


def check_spare_groups(report, placed, sizes, clusters, groups):
    """Every group's whole clusters within reach of its registers, measured cell by cell."""
    components = placed["components"]
    by_group = collections.defaultdict(list)
    for row in groups["clusters"]:
        by_group[row["group"]].append(row["cluster"].removeprefix("spare_"))
    registers = collections.defaultdict(dict)
    for name, component in components.items():
        match = re.match(r"(.+?)\[(\d+)\]", name)
        if match and component["status"] != "UNPLACED":
            registers[match.group(1)][int(match.group(2))] = name

    def centre(name):
        box = cell_box(components[name], sizes)
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    for group in groups["groups"]:
        found = registers.get(group["register"], {})
        missing = [bit for bit in group["bits"] if bit not in found]
        if missing:
            report.check(False, f"spare group {group['group']}: no register {group['register']}[{missing[0]}]")
            continue
        points = [centre(found[bit]) for bit in group["bits"]]
        box = (min(p[0] for p in points), min(p[1] for p in points),
               max(p[0] for p in points), max(p[1] for p in points))
        needed = group["clusters"] * len(MERGING_KINDS)
        within = 0
        farthest = 0.0
        for key in by_group.get(group["group"], []):
            for kind in MERGING_KINDS:
                name = clusters.get(key, {"members": {}})["members"].get(kind)
                if name is None:
                    continue
                x, y = centre(name)
                distance = math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
                farthest = max(farthest, distance)
                within += distance <= SPARE_GROUP_REACH_UM
        report.check(within >= needed,
                     f"spare group {group['group']}: {within} merging cells of its "
                     f"{len(by_group.get(group['group'], []))} clusters within {SPARE_GROUP_REACH_UM:g} um of its "
                     f"{len(points)} registers, {needed} needed ({group['clusters']} whole clusters); the farthest "
                     f"lies {farthest:.1f} um away")


def check_spares_tied(report, placed, clusters, pins):
    """A level without an ECO: every spare input on its cluster's tie net, outputs open."""
    components = placed["components"]
    nets = placed["nets"]
    net_of = pin_nets(nets)
    faults = []
    for key, cluster in sorted(clusters.items()):
        net = f"spare_{key}_tie_net"
        wanted = set()
        for kind, name in cluster["members"].items():
            cell_pins = pins.get(components[name]["master"], {})
            wanted |= {(name, pin) for pin in cell_pins.get("OUTPUT" if kind == "tie" else "INPUT", [])}
            if kind != "tie":
                faults += [f"{name} {pin} drives {net_of[(name, pin)]}"
                           for pin in cell_pins.get("OUTPUT", []) if (name, pin) in net_of]
        have = set(nets.get(net, []))
        faults += [f"{name} {pin} is not on {net}" for name, pin in sorted(wanted - have)]
        faults += [f"{net} also reaches {name} {pin}" for name, pin in sorted(have - wanted)]
    report.check(clusters and not faults, "every spare input on its cluster's tie net, driven by the cluster's "
                 "tie cell alone, and every spare output open"
                 + "".join(f"; {fault}" for fault in faults[:3])
                 + (f"; and {len(faults) - 3} more" if len(faults) > 3 else ""))


def fault_list(faults, shown=3):
    return "".join(f"; {fault}" for fault in faults[:shown]) \
        + (f"; and {len(faults) - shown} more" if len(faults) > shown else "")


def port_driver_input(design, pins, port):
    """The input of the buffer that drives a port, or the port itself where no buffer does."""
    for inst, pin in design["nets"].get(design["pins"][port]["net"], []):
        master = design["components"].get(inst, {}).get("master", "")
        if pin in pins.get(master, {}).get("OUTPUT", []):
            return (inst, "A") if master.startswith("BUF") else ("PIN", port)
    return ("PIN", port)


def port_driver_masters(design, ports):
    return {design["components"][inst]["master"] for port in ports if port in design["pins"]
            for inst, _ in design["nets"].get(design["pins"][port]["net"], []) if inst in design["components"]}


def check_spare_map(report, placed, clusters, pins, mapping):
    """An ECO level's spares against its mapping table; returns the used spares."""
    components = placed["components"]
    nets = placed["nets"]
    net_of = pin_nets(nets)
    base = mapping["base"]
    before = pin_nets(base["nets"])
    spare_at = {name: (key, kind) for key, cluster in clusters.items() for kind, name in cluster["members"].items()}

    def tie_net(name):
        return f"spare_{spare_at[name][0]}_tie_net"

    def cell_pins(name, direction=None):
        directions = pins.get(components[name]["master"], {})
        if direction:
            return directions.get(direction, [])
        return [pin for group in directions.values() for pin in group]

    # the table
    faults = []
    wanted = collections.defaultdict(dict)
    for row in mapping["rows"]:
        name, kind, pin = row["instance"], row["kind"], row["pin"]
        spare = spare_at.get(name)
        if kind == "port":
            if name not in base["pins"] or name not in placed["pins"] or pin != "driver_input":
                faults.append(f"{name} {pin} is no port's driver input in the layout")
                continue
            name, pin = port_driver_input(base, pins, name)
        elif spare is None and (SPARE_NAME.fullmatch(name) or name not in components):
            faults.append(f"{name} is not in the layout")
            continue
        elif kind != (spare[1] if spare else components[name]["master"]):
            faults.append(f"{name} is listed as {kind}")
        elif spare and spare[1] == "tie":
            faults.append(f"{name} is listed, a tie cell")
        elif pin not in cell_pins(name):
            faults.append(f"{name} has no signal pin {pin}")
        if pin in wanted[name]:
            faults.append(f"{name} {pin} is listed twice")
        if row["connect"] == "pin":
            net = before.get(row["target"])
            if net is None:
                faults.append(f"{'/'.join(row['target'])} is on no net of the derivative's layout")
        elif row["connect"] == "net":
            net = row["target"]
            if net in mapping["base_nets"]:
                faults.append(f"{name} {pin} goes to {net}, a net of the derivative's layout and not a new one")
        elif spare:
            net = tie_net(name)
        else:
            net = None
            faults.append(f"{name} {pin} is tied, but only a spare pin can stay on a tie net")
        wanted[name][pin] = net
    used = sorted(name for name in wanted if name in spare_at and spare_at[name][1] not in HELD_KINDS + ("tie",))
    function_pins = [(name, pin) for name in wanted if name not in spare_at for pin in wanted[name]]
    for name in used:
        faults += [f"{name} {pin} is not in the table" for pin in cell_pins(name) if pin not in wanted[name]]
    report.check(not faults, f"spare map: {len(mapping['rows'])} rows for {len(used)} spares and "
                 f"{len(function_pins)} pins of function cells, every signal pin of a used spare listed once"
                 + fault_list(faults))

    # A used spare that the ECO missed looks exactly like an unused one.
    untouched = [name for name in used
                 if all(net_of.get((name, pin)) == tie_net(name) for pin in cell_pins(name, "INPUT"))
                 and not any((name, pin) in net_of for pin in cell_pins(name, "OUTPUT"))]
    report.check(not untouched, "every spare in the table taken off its tie net"
                 + fault_list([f"{name} is still tied off on {tie_net(name)}" for name in untouched]))

    faults = [f"{name} {pin} is on {net_of.get((name, pin), 'no net')}, mapped to {net}"
              for name in used if name not in untouched
              for pin, net in sorted(wanted[name].items()) if net and net_of.get((name, pin)) != net]
    new_nets = collections.defaultdict(set)
    for name, targets in wanted.items():
        for pin, net in targets.items():
            if net and net not in mapping["base_nets"]:
                new_nets[net].add((name, pin))
    faults += [f"{net} also reaches {name} {pin}" for net, listed in sorted(new_nets.items())
               for name, pin in sorted(set(nets.get(net, [])) - listed)]
    report.check(not faults, f"{len(used)} used spares wired as the table maps them, and no other pin on "
                 f"its {len(new_nets)} new nets" + fault_list(faults))
    faults = [f"{name} {pin} is on {net_of.get((name, pin), 'no net')}, mapped to {wanted[name][pin]}"
              for name, pin in function_pins if wanted[name][pin] and net_of.get((name, pin)) != wanted[name][pin]]
    report.check(not faults, f"{len(function_pins)} pins of function cells rewired as the table maps them"
                 + fault_list(faults))

    # spares off the table and the held kinds stay tied off
    groups = {"unused": [], "held": []}
    for name, (_, kind) in sorted(spare_at.items()):
        if kind in HELD_KINDS:
            groups["held"].append(name)
        elif kind != "tie" and name not in wanted:
            groups["unused"].append(name)
    tied_faults = {}
    for group, names in groups.items():
        faults = [f"{name} is in the table" for name in names if name in wanted]
        for name in names:
            faults += [f"{name} {pin} is on {net_of.get((name, pin), 'no net')}, not {tie_net(name)}"
                       for pin in cell_pins(name, "INPUT") if net_of.get((name, pin)) != tie_net(name)]
            faults += [f"{name} {pin} drives {net_of[(name, pin)]}"
                       for pin in cell_pins(name, "OUTPUT") if (name, pin) in net_of]
        tied_faults[group] = faults
    report.check(not tied_faults["unused"], f"{len(groups['unused'])} unused spares with every input on their "
                 f"cluster's tie net and every output open" + fault_list(tied_faults["unused"]))
    held = collections.Counter(spare_at[name][1] for name in groups["held"])
    report.check(groups["held"] and not tied_faults["held"],
                 f"{held['sdfh']} spare flip-flops and {held['icg']} clock gates untouched, with every input on "
                 f"their tie net, outputs open and none in the table" + fault_list(tied_faults["held"]))

    # each tie net: its tie cell, the inputs of unused and held spares, and the table's tied pins
    faults = []
    total = 0
    for key, cluster in sorted(clusters.items()):
        net = f"spare_{key}_tie_net"
        members = cluster["members"]
        expected = set()
        if "tie" in members:
            expected = {(members["tie"], pin) for pin in cell_pins(members["tie"], "OUTPUT")}
        for name in members.values():
            if name in groups["unused"] or name in groups["held"]:
                expected |= {(name, pin) for pin in cell_pins(name, "INPUT")}
            elif name in wanted:
                expected |= {(name, pin) for pin, target in wanted[name].items() if target == net}
        have = set(nets.get(net, []))
        total += len(expected)
        faults += [f"{net} misses {name} {pin}" for name, pin in sorted(expected - have)]
        faults += [f"{net} also reaches {name} {pin}" for name, pin in sorted(have - expected)]
    report.check(clusters and not faults, f"every tie net reaches exactly its tie cell, the inputs of the unused "
                 f"and held spares and the table's tied pins ({total} pins on {len(clusters)} nets)"
                 + fault_list(faults))
    return set(used)


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 when every check passes, 1 when one fails, 2 when an input can't be read.")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--grade", default=os.environ.get("GRADE", "cardigan_seq"),
                        help="level whose targets apply (GRADE, by default cardigan_seq)")
    parser.add_argument("--spare-map", help="spare mapping of a metal-only ECO (eco/eco2_spare_map.csv); "
                        "without it every spare must be tied off")
    parser.add_argument("--base-def", help="routed DEF of the level that the ECO starts from, whose nets "
                        "the mapping's pin: entries name")
    parser.add_argument("--spare-groups", help="the level's spare groups (flow/spare_groups_*.csv)")
    parser.add_argument("--spare-clusters", help="the cluster list that the flow wrote with the groups")
    args = parser.parse_args()
    if bool(args.spare_map) != bool(args.base_def):
        parser.error("--spare-map and --base-def go together")
    if bool(args.spare_groups) != bool(args.spare_clusters):
        parser.error("--spare-groups and --spare-clusters go together")

    try:
        level = Level(args.grade, read_config(args.config, args.grade))
        settings = level.settings
        sizes = read_lef_sizes(args.lef_dir)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        report = Report()
        core = check_outline(report, level, placed)
        check_utilization(report, level, floorplan, sizes, core)
        macro_boxes = check_macros(report, level, placed, sizes, core)
        check_keep_outs(report, level, placed, sizes, macro_boxes)
        check_pins(report, placed)
        check_layers(report, settings, placed)
        check_scan(report, level, placed)
        mapping = None
        if args.spare_map:
            if not level.compact:
                raise InputError(f"{args.grade} has no spare cells to map")
            rows = read_spare_map(args.spare_map)
            base = read_def(args.base_def)
            mapping = {"rows": rows, "base": base, "base_nets": set(base["nets"])}
        if level.compact:
            level.set_compact_bands(report, core, macro_boxes)
            masters = set(SPARE_KINDS.values()) | {SPARE_TIE}
            if mapping:
                masters |= {placed["components"][row["instance"]]["master"] for row in mapping["rows"]
                            if row["instance"] in placed["components"]}
                masters |= port_driver_masters(mapping["base"], [row["instance"] for row in mapping["rows"]
                                                                 if row["kind"] == "port"])
            pins = read_lef_pins(args.lef_dir, sorted(masters))
            if args.grade == "cardigan_seq_compact_b" and not args.spare_groups:
                raise InputError(f"{args.grade} needs its spare groups and cluster list")
            groups = read_spare_groups(args.spare_groups, args.spare_clusters) if args.spare_groups else None
            level.used_spares = check_spares(report, level, placed, sizes, pins, core, mapping, groups)
        check_bands(report, level, floorplan, placed, sizes, core, macro_boxes)
    except InputError as error:
        print(f"check_floorplan: {error}", file=sys.stderr)
        return 2
    except (KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: cannot read the inputs: {error!r}", file=sys.stderr)
        return 2

    print(f"{report.failures} checks failed" if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
