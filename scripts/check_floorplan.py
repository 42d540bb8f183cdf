#!/usr/bin/env python3
"""Hold the Cardigan-SEQ floorplan and placement to their targets."""

import argparse
import collections
import os
import re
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


def read_config(path):
    text = read_text(path, "flow settings")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    for name in ["DIE_AREA", "CORE_AREA", "MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X",
                 "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]:
        if name not in settings:
            raise InputError(f"{path} does not set {name}")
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


def section(text, name, path):
    match = re.search(rf"^{name}\b.*?;\s*$(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"{path} has no {name} section")
    return match.group(1)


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

    nets = {}
    for statement in section(text, "NETS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        members = [(inst.replace("\\", ""), pin)
                   for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        nets[match.group(1).replace("\\", "")] = members
    design["nets"] = nets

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


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1

    def note(self, text):
        print("      " + text)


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


def check_outline(report, settings, design):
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
    return core


def check_utilization(report, design, sizes, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = collections.Counter()
    for component in design["components"].values():
        master = component["master"]
        if master not in sizes:
            raise InputError(f"{design['path']}: no LEF size for {master}")
        kind = "macros" if is_macro(master) else "taps" if is_physical(master) else "cells"
        area[kind] += sizes[master][0] * sizes[master][1]
    utilization = 100 * (area["cells"] + area["macros"]) / core_area
    report.check(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan {utilization:.1f}% (cells with scan "
                 f"{area['cells']:.0f} um2 and macros {area['macros']:.0f} um2 over "
                 f"{core_area:.0f} um2), target {UTILIZATION_TARGET:.0f}%")
    report.note(f"taps and end caps add {area['taps']:.0f} um2, "
                f"{100 * area['taps'] / core_area:.1f}% of the core")


def check_macros(report, settings, design, sizes, core):
    halo = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
    rows_halo = [float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])]
    report.check(halo == [HALO_UM, HALO_UM] and rows_halo == [HALO_UM, HALO_UM],
                 f"macro halos {halo} and row keep-outs {rows_halo} are {HALO_UM} um")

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
        if macro["orient"] not in ("N", "FS"):
            faults.append(f"is turned {macro['orient']}")
        steps_x = (macro["x"] - core[0]) / site_w
        steps_y = (macro["y"] - core[1]) / row_h
        if abs(steps_x - round(steps_x)) > 1e-3 or abs(steps_y - round(steps_y)) > 1e-3:
            faults.append("is off the placement grid")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 \
                or box[3] > core[3] + 1e-3:
            faults.append("reaches outside the core")
        if faults:
            faulty += 1
            report.check(False, f"macro {name} " + ", ".join(faults))
    if macros and not faulty:
        report.check(True, "every macro is fixed, N or FS, on the placement grid and inside the core")

    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if box_overlap(boxes[a], boxes[b])]
    report.check(not overlaps, f"no macros overlap{': ' + str(overlaps[:3]) if overlaps else ''}")
    return boxes


def check_keep_outs(report, design, sizes, macro_boxes):
    halos = [(name, (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM))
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


def check_scan(report, design):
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
                  if component["master"].startswith("SDF")}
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


def band_of(x, core):
    share = (x - core[0]) / (core[2] - core[0])
    for name, low, high in BANDS:
        if low <= share < high or (high == 1.0 and share >= high):
            return name
    return BANDS[0][0] if share < 0 else BANDS[-1][0]


def band_free_area(core, macro_boxes):
    free = {}
    for name, low, high in BANDS:
        x0 = core[0] + low * (core[2] - core[0])
        x1 = core[0] + high * (core[2] - core[0])
        area = (x1 - x0) * (core[3] - core[1])
        for box in macro_boxes.values():
            halo = (box[0] - HALO_UM, box[1] - HALO_UM, box[2] + HALO_UM, box[3] + HALO_UM)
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


def check_bands(report, floorplan, placed, sizes, core, macro_boxes):
    free = band_free_area(core, macro_boxes)
    floorplan_units = label_units(floorplan)
    placed_units = label_units(placed)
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
            band = band_of(component["x"], core)
        planned[band or "spread"] += area
    spread = planned.pop("spread", 0.0)
    total_free = sum(free.values())
    for band in free:
        planned[band] += spread * free[band] / total_free
    for band, _, _ in BANDS:
        density = planned[band] / free[band]
        report.check(density <= BAND_DENSITY_LIMIT,
                     f"{band} band by plan: {planned[band]:.0f} um2 of cells on {free[band]:.0f} um2, "
                     f"density {100 * density:.0f}% (limit {100 * BAND_DENSITY_LIMIT:.0f}%)")

    placed_area = collections.Counter()
    unit_bands = collections.defaultdict(collections.Counter)
    for name, component in placed["components"].items():
        master = component["master"]
        if is_macro(master) or component["status"] == "UNPLACED":
            continue
        width, height = sizes[master]
        band = band_of(component["x"] + width / 2, core)
        placed_area[band] += width * height
        unit_bands[placed_units[name]][band] += width * height
    for band, _, _ in BANDS:
        density = placed_area[band] / free[band]
        report.check(density <= BAND_DENSITY_LIMIT,
                     f"{band} band as placed: density {100 * density:.0f}% (limit {100 * BAND_DENSITY_LIMIT:.0f}%)")
    for unit in [u for u, _, _ in UNITS] + ["other"]:
        total = sum(unit_bands[unit].values())
        if total:
            shares = ", ".join(f"{band} {100 * unit_bands[unit][band] / total:.0f}%"
                               for band, _, _ in BANDS)
            report.note(f"{unit}: {unit_area[unit]:.0f} um2 in the netlist, placed {shares}")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="Exit status: 0 when every check passes, 1 when one fails, 2 when an input can't be read.")
    parser.add_argument("--config", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's LEF files")
    args = parser.parse_args()

    try:
        settings = read_config(args.config)
        sizes = read_lef_sizes(args.lef_dir)
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        report = Report()
        core = check_outline(report, settings, placed)
        check_utilization(report, floorplan, sizes, core)
        macro_boxes = check_macros(report, settings, placed, sizes, core)
        check_keep_outs(report, placed, sizes, macro_boxes)
        check_pins(report, placed)
        check_layers(report, settings, placed)
        check_scan(report, placed)
        check_bands(report, floorplan, placed, sizes, core, macro_boxes)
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
