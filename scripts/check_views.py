#!/usr/bin/env python3
"""Check the Cardigan-SEQ hand-off views against the routed layout they come from."""

import argparse
import concurrent.futures
import filecmp
import json
import os
import re
import subprocess
import sys

# modes and the corners at which the top times them
SCENES = [("func", "SS"), ("func", "TT"), ("func", "FF"), ("shift", "SS"), ("shift", "FF"),
          ("capture", "SS"), ("capture", "FF")]
CORNERS = ["SS", "TT", "FF"]
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 10)]
MACROS = {"fakeram7_64x28", "fakeregfile_64x64"}
PHYSICAL_CELLS = re.compile(r"(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_\w+$")

# How far, in ps, a timing view may read better or worse than flat timing of
# the routed netlist, on any port figure or slack. The router's timer reads
# the root clock muxes slower than OpenROAD does, so the views read worse by
# up to 7.3 ps in the test modes at SS, but hardly ever better.
BETTER_PS = 1.0
WORSE_PS = 10.0

# Words that a top's constraints must not hold: anything sourced or measured
# on this machine, a path, or what the views carry already.
FORBIDDEN = re.compile(r"\bsource\b|at_mean_arrival|mean_clock_arrival|-reference_pin|set_timing_derate|"
                       r"set_driving_cell|(^|[\s{\"])/\w")

# commands of the block's constraints that a top's constraints repeat as they are
KEPT_COMMANDS = ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_load", "set_max_delay",
                 "set_false_path", "set_multicycle_path", "set_clock_groups")

# summary groups: label, ports, direction
PORT_GROUPS = [
    ("in_data, in_valid, in_phase", r"in_.*", "input"),
    ("out_data, out_valid", r"out_.*", "output"),
    ("reg_req, reg_we, reg_addr, reg_wdata", r"reg_(req|we|addr|wdata).*", "input"),
    ("reg_ack, reg_rdata", r"reg_(ack|rdata).*", "output"),
    ("scan_in", r"scan_in\[\d+\]", "input"),
    ("scan_out", r"scan_out\[\d+\]", "output"),
]
FIGURES = ["setup_slack", "hold_slack", "latest", "earliest"]

# the sign of a difference that reads better, by direction and figure
BETTER = {"input": {"setup_slack": 1, "hold_slack": 1, "latest": 1, "earliest": -1},
          "output": {"setup_slack": 1, "hold_slack": 1, "latest": -1, "earliest": 1}}


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read the {what} {path}: {error.strerror}")


def section(text, start, end, what):
    begin = re.search(start, text, re.M)
    if not begin:
        raise InputError(f"no {what}")
    finish = text.find(end, begin.end())
    if finish < 0:
        raise InputError(f"{what} has no end")
    return text[begin.end():finish]


def unescape(name):
    return name.replace("\\", "")


def microns(value, units):
    return round(int(value) / units, 4)


def read_def(path):
    text = read_text(path, "DEF")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not die:
        raise InputError("the DEF has no DIEAREA")
    x0, y0, x1, y1 = (microns(value, units) for value in die.groups())

    pins = {}
    for entry in section(text, r"^PINS \d+ ;", "END PINS", "PINS section").split("\n    - ")[1:]:
        name = unescape(entry.split()[0])
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        placed = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not placed:
            raise InputError(f"pin {name} is not placed")
        if placed.group(3) != "N":
            raise InputError(f"pin {name} stands in orientation {placed.group(3)}, which the check does not turn")
        origin_x, origin_y = int(placed.group(1)), int(placed.group(2))
        shapes = set()
        for layer, ax, ay, bx, by in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.add((layer, microns(origin_x + int(ax), units), microns(origin_y + int(ay), units),
                        microns(origin_x + int(bx), units), microns(origin_y + int(by), units)))
        pins[name] = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    # connections of every net, to tell a dangling output from a lost net
    connections = {}
    for entry in section(text, r"^NETS \d+ ;", "END NETS", "NETS section").split("\n    - ")[1:]:
        pins_of_net = re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0])
        for instance, pin in pins_of_net:
            connections[(unescape(instance), unescape(pin))] = len(pins_of_net)
    components = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if not components:
        raise InputError("the DEF has no COMPONENTS")
    return {"die": (x0, y0, x1, y1), "pins": pins, "connections": connections,
            "components": int(components.group(1))}


def read_lef(path):
    text = read_text(path, "LEF")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        raise InputError("the LEF has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = set()
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
        pins[match.group(1)] = {"direction": direction.group(1) if direction else "",
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "obstructions": obstructions}


def check_lef(lef, layout, misses):
    x0, y0, x1, y1 = layout["die"]
    if lef["size"] != (round(x1 - x0, 4), round(y1 - y0, 4)):
        misses.append(f"lef_size: SIZE {lef['size'][0]} BY {lef['size'][1]} against the die "
                      f"{x1 - x0:g} by {y1 - y0:g}")
    expected = layout["pins"]
    missing = sorted(set(expected) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(expected))
    if missing:
        misses.append(f"lef_pins: {len(missing)} pins of the DEF missing, first {missing[0]}")
    if extra:
        misses.append(f"lef_pins: {len(extra)} pins not in the DEF, first {extra[0]}")
    moved = []
    for name in sorted(set(expected) & set(lef["pins"])):
        want, have = expected[name], lef["pins"][name]
        if want["direction"] != have["direction"] or want["use"] != have["use"]:
            misses.append(f"lef_pin {name}: {have['direction']} {have['use']} against "
                          f"{want['direction']} {want['use']} in the DEF")
        if want["shapes"] != have["shapes"]:
            moved.append(name)
    if moved:
        misses.append(f"lef_pin_shapes: {len(moved)} pins differ from the DEF, first {moved[0]}")
    for net, use in SUPPLY_NETS.items():
        shapes = lef["pins"].get(net, {}).get("shapes", set())
        if not shapes or any(shape[0] != SUPPLY_LAYER for shape in shapes) or lef["pins"][net]["use"] != use:
            misses.append(f"lef_supply {net}: not a {use} pin on {SUPPLY_LAYER} alone")
    for layer in BLOCKED_LAYERS:
        if (x0, y0, x1, y1) not in [tuple(round(value, 4) for value in rect)
                                    for rect in lef["obstructions"].get(layer, [])]:
            misses.append(f"lef_obstruction {layer}: the die is not blocked whole")


def check_gds(path, layout, misses):
    import klayout.db

    gds = klayout.db.Layout()
    gds.read(path)
    tops = [cell.name for cell in gds.top_cells()]
    if tops != ["cardigan_seq"]:
        misses.append(f"gds_top: top cells {tops}")
        return 0
    box = gds.top_cells()[0].dbbox()
    found = tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top))
    if found != layout["die"]:
        misses.append(f"gds_box: {found} against the die {layout['die']}")
    empty = 0
    for instance in gds.top_cells()[0].each_inst():
        cell = instance.cell
        if cell.name in MACROS and cell.child_cells() == 0 and \
                not any(cell.shapes(layer).size() for layer in gds.layer_indexes()):
            empty += 1
    return empty


def signal_ports(layout):
    return {name: pin["direction"].lower() for name, pin in layout["pins"].items() if name not in SUPPLY_NETS}


def write_wrapper(layout, path):
    buses = {}
    for name, direction in sorted(signal_ports(layout).items()):
        bit = re.match(r"(\w+)\[(\d+)\]$", name)
        base = bit.group(1) if bit else name
        buses.setdefault(base, [direction, []])
        if bit:
            buses[base][1].append(int(bit.group(2)))
    lines = [f"module views_top ({', '.join(buses)});"]
    for base, (direction, bits) in buses.items():
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction}{width} {base};")
    lines.append(f"  cardigan_seq u_block ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_openroad(step, environment, log_path):
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/check_views.tcl"]
    environment = dict(os.environ, CHECK_STEP=step, **environment)
    if "PLATFORM_DIR" not in environment:
        raise InputError("PLATFORM_DIR names no kit platform; the Makefile sets it")
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
    text = read_text(log_path, "OpenROAD log")
    if result.returncode != 0:
        raise InputError(f"OpenROAD stopped with {result.returncode} in {os.path.basename(log_path)}")
    return text


def parse_figures(text, what):
    figures = {}
    for line in text.splitlines():
        if not line.startswith("FIGURE "):
            continue
        words = line.split()[1:]
        if len(words) == 3 and words[2] == "constant":
            figures[words[0]] = {"direction": words[1], "constant": True}
        elif len(words) == 6:
            values = [None if word == "none" else float(word) for word in words[2:]]
            figures[words[0]] = {"direction": words[1], "constant": False, **dict(zip(FIGURES, values))}
        else:
            raise InputError(f"{what}: unparsed line {line!r}")
    if not figures:
        raise InputError(f"{what}: no port figures")
    return figures


def check_netlists(views, layout, misses):
    """The plain netlist without physical cells, the physical one with every cell of the DEF."""
    counts = {}
    for name in ("cardigan_seq.v", "cardigan_seq_physical.v"):
        text = read_text(os.path.join(views, name), "netlist")
        masters = re.findall(r"^ (\w+) (\S+) +\(", text, re.M)
        physical = sum(1 for master, _ in masters if PHYSICAL_CELLS.match(master))
        counts[name] = {"instances": len(masters), "physical": physical,
                        "supplies": bool(re.search(r"\.VDD\(VDD\)", text))}
    plain, full = counts["cardigan_seq.v"], counts["cardigan_seq_physical.v"]
    if plain["physical"]:
        misses.append(f"netlist: {plain['physical']} physical cells in cardigan_seq.v")
    if full["instances"] != layout["components"]:
        misses.append(f"netlist_physical: {full['instances']} instances against {layout['components']} in the DEF")
    if full["instances"] - full["physical"] != plain["instances"]:
        misses.append(f"netlist_physical: {full['instances'] - full['physical']} cells beside the physical ones "
                      f"against {plain['instances']} in cardigan_seq.v")
    if not full["supplies"]:
        misses.append("netlist_physical: no supply connections")
    return counts


def check_constraints(path, block_path, misses):
    text = read_text(path, "top constraints")
    lines = text.splitlines()
    label = os.path.basename(path)
    if not lines or not lines[0].startswith("# ") or "generated by" not in lines[0]:
        misses.append(f"sdc {label}: no title line that says how it was generated")
    for number, line in enumerate(lines, 1):
        if not line.lstrip().startswith("#") and FORBIDDEN.search(line):
            misses.append(f"sdc {label}: line {number} reads outside the views or repeats what they carry: "
                          f"{line.strip()}")
    kept = set(line.strip() for line in lines)
    for line in read_text(block_path, "block constraints").splitlines():
        if line.strip().startswith(KEPT_COMMANDS) and line.strip() not in kept:
            misses.append(f"sdc {label}: lacks '{line.strip()}' of {block_path}")


def block_constraints(constraints, mode, out):
    """The block's constraints without drivers, as the views were written."""
    text = read_text(os.path.join(constraints, f"{mode}.sdc"), "block constraints")
    if not re.search(r"^set_driving_cell", text, re.M):
        raise InputError(f"{constraints}/{mode}.sdc has no set_driving_cell")
    path = os.path.join(out, f"block_{mode}.sdc")
    with open(path, "w") as handle:
        handle.write("".join(line for line in text.splitlines(True) if not line.startswith("set_driving_cell")))
    return path


def flat_session(views, mode, corner, sdc, out):
    text = run_openroad("flat", {"CHECK_CORNER": corner, "CHECK_NETLIST": os.path.join(views, "cardigan_seq.v"),
                                 "CHECK_SPEF": os.path.join(views, f"cardigan_seq_{corner}.spef"),
                                 "CHECK_SDC": sdc}, os.path.join(out, f"flat_{mode}_{corner}.log"))
    return text


def model_session(views, mode, corner, wrapper, out):
    scene = f"{mode}_{corner}"
    text = run_openroad("model", {"CHECK_CORNER": corner, "CHECK_LEF": os.path.join(views, "cardigan_seq.lef"),
                                  "CHECK_LIB": os.path.join(views, f"cardigan_seq_{scene}.lib"),
                                  "CHECK_WRAPPER": wrapper,
                                  "CHECK_SDC": os.path.join(views, f"cardigan_seq_{scene}.sdc")},
                        os.path.join(out, f"model_{scene}.log"))
    return text


def check_flat(text, corner, layout, misses):
    ports = dict(re.findall(r"^PORT (\S+) (\w+)$", text, re.M))
    if ports != signal_ports(layout):
        differ = sorted(set(ports.items()) ^ set(signal_ports(layout).items()))
        misses.append(f"netlist_ports: {len(differ)} ports differ from the DEF, first {differ[0]}")
    if not re.search(r"^Found \d+ unannotated drivers", text, re.M):
        raise InputError(f"no annotation report for the {corner} parasitics")
    unannotated = re.findall(r"^ (\S+)/(\S+)$", text, re.M)
    # a driver alone on its net, or on none (the open outputs of the spare cells), loads nothing
    dangling = [pin for pin in unannotated
                if layout["connections"].get((unescape(pin[0]), unescape(pin[1])), 1) == 1]
    lost = len(unannotated) - len(dangling)
    if lost:
        misses.append(f"spef {corner}: {lost} loaded nets without parasitics")
    return {"dangling_outputs": len(dangling), "nets_lost": lost}


def compare(scene, flat, model, layout, skipped, misses):
    """Each port's figures of the view against flat timing; how much better and worse at most."""
    better, worse = 0.0, 0.0
    for name, direction in sorted(signal_ports(layout).items()):
        if name in skipped:
            continue
        want, have = flat.get(name), model.get(name)
        if have is None:
            misses.append(f"model {scene}: no figures of port {name}")
            continue
        if want["constant"] or have["constant"]:
            if want["constant"] != have["constant"]:
                misses.append(f"model {scene} {name}: held constant in one reading only")
            continue
        if direction == "input" and layout["connections"].get(("PIN", name), 1) == 1:
            if any(have[figure] is not None for figure in FIGURES):
                misses.append(f"model {scene} {name}: timed, but the port reaches nothing")
            continue
        for figure in FIGURES:
            if (want[figure] is None) != (have[figure] is None):
                misses.append(f"model {scene} {name}: {figure} {have[figure]} against {want[figure]} flat")
            elif want[figure] is not None:
                gain = BETTER[direction][figure] * (have[figure] - want[figure])
                better, worse = max(better, gain), max(worse, -gain)
                if gain > BETTER_PS or -gain > WORSE_PS:
                    misses.append(f"model {scene} {name}: {figure} {have[figure]:.2f} against "
                                  f"{want[figure]:.2f} ps flat")
    return {"better": round(better, 2), "worse": round(worse, 2)}


def check_resets(scene, flat, model, resets, misses):
    """The reset bound ignores the clock latency, which a timing view cannot; each must still be timed."""
    found = {}
    for name in resets:
        want, have = flat.get(name), model.get(name)
        if not want or not have or want.get("setup_slack") is None or have.get("setup_slack") is None:
            misses.append(f"reset {scene} {name}: not timed in both readings")
            continue
        found[name] = {"flat_slack": want["setup_slack"], "view_slack": have["setup_slack"]}
    return found


def summarize(flat, model, layout, skipped):
    rows = []
    for label, pattern, direction in PORT_GROUPS:
        names = [name for name, kind in signal_ports(layout).items()
                 if kind == direction and re.fullmatch(pattern, name) and name not in skipped
                 and not model.get(name, {}).get("constant", True)]
        if not names:
            continue
        row = {"ports": label}
        for reading, figures in (("view", model), ("flat", flat)):
            setups = [figures[name]["setup_slack"] for name in names if figures[name]["setup_slack"] is not None]
            holds = [figures[name]["hold_slack"] for name in names if figures[name]["hold_slack"] is not None]
            latest = [figures[name]["latest"] for name in names if figures[name]["latest"] is not None]
            earliest = [figures[name]["earliest"] for name in names if figures[name]["earliest"] is not None]
            if not setups:
                continue
            row[reading] = {"setup_slack": min(setups), "hold_slack": min(holds) if holds else None,
                            "latest": min(latest) if direction == "input" else max(latest),
                            "earliest": max(earliest) if direction == "input" else min(earliest)}
        if "view" in row:
            rows.append(row)
    return rows


def write_summary(summary, run, path):
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Mode", "     - Corner", "     - Ports",
             "     - Setup slack (ps)", "     - Hold slack (ps)", "     - Latest (ps)", "     - Earliest (ps)"]
    for (mode, corner), rows in summary.items():
        for row in rows:
            view, flat = row["view"], row.get("flat", {})
            cells = []
            for figure in FIGURES:
                value, reference = view.get(figure), flat.get(figure)
                cells.append("" if value is None else f"{value:.0f}" if reference is None
                             else f"{value:.0f} ({reference:.0f})")
            lines += [f"   * - {mode}", f"     - {corner}", f"     - {row['ports']}"]
            lines += [f"     - {cell}" for cell in cells]
    lines += ["", f"Run {run}; the timing view's worst figure of each group, flat timing in brackets. Latest "
              "and earliest are an input's arrival that its registers accept and an output's clock to output."]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the run")
    parser.add_argument("--run", required=True, help="layout run of the views")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--threads", type=int, default=4, help="sessions at a time, one thread each")
    parser.add_argument("--out", required=True, help="folder for the logs and results")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    verdict_path = os.path.join(args.out, "verdict.txt")
    with open(verdict_path, "w") as handle:
        handle.write("CHECK views FAIL cannot run: the check did not finish\n")

    misses = []
    figures = {"run": args.run, "views": args.views, "better_ps": BETTER_PS, "worse_ps": WORSE_PS}
    try:
        names = ["cardigan_seq.gds", "cardigan_seq.def", "cardigan_seq.lef", "cardigan_seq.v",
                 "cardigan_seq_physical.v"]
        names += [f"cardigan_seq_{corner}.spef" for corner in CORNERS]
        names += [f"cardigan_seq_{mode}_{corner}.{kind}" for mode, corner in SCENES for kind in ("lib", "sdc")]
        for name in names:
            path = os.path.join(args.views, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise InputError(f"the view {path} is missing or empty")

        design = json.loads(read_text(args.design, "design description"))
        clocks = {clock["port"] for clock in design["clocks"]}
        resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
        skipped = clocks | set(resets)

        layout = read_def(args.def_path)
        if not filecmp.cmp(os.path.join(args.views, "cardigan_seq.def"), args.def_path, shallow=False):
            misses.append(f"def: cardigan_seq.def differs from {args.def_path}")
        check_lef(read_lef(os.path.join(args.views, "cardigan_seq.lef")), layout, misses)
        figures["gds_empty_banks"] = check_gds(os.path.join(args.views, "cardigan_seq.gds"), layout, misses)
        figures["netlists"] = check_netlists(args.views, layout, misses)

        modes = sorted({mode for mode, _ in SCENES})
        blocks = {mode: block_constraints(args.constraints, mode, args.out) for mode in modes}
        for mode, corner in SCENES:
            check_constraints(os.path.join(args.views, f"cardigan_seq_{mode}_{corner}.sdc"),
                              os.path.join(args.constraints, f"{mode}.sdc"), misses)

        wrapper = os.path.join(args.out, "views_top.v")
        write_wrapper(layout, wrapper)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            flats = {scene: pool.submit(flat_session, args.views, *scene, blocks[scene[0]], args.out)
                     for scene in SCENES}
            models = {scene: pool.submit(model_session, args.views, *scene, wrapper, args.out)
                      for scene in SCENES}
            flats = {scene: future.result() for scene, future in flats.items()}
            models = {scene: future.result() for scene, future in models.items()}

        ports = signal_ports(layout)
        buses = {re.sub(r"\[\d+\]$", "", name) for name in ports if name.endswith("]")}
        figures["parasitics"], figures["view_against_flat_ps"], figures["resets"] = {}, {}, {}
        summary = {}
        for mode, corner in SCENES:
            scene = f"{mode}_{corner}"
            figures["parasitics"][scene] = check_flat(flats[(mode, corner)], corner, layout, misses)
            model_text = models[(mode, corner)]
            libraries = re.findall(r"^LIBRARY (\S+)$", model_text, re.M)
            if f"cardigan_seq_{scene}" not in libraries:
                misses.append(f"lib_name {scene}: the view holds {libraries}")
            lib_pins = {name: direction for name, direction in re.findall(r"^LIBPIN (\S+) (\w+)$", model_text, re.M)
                        if name not in buses}
            if lib_pins != ports:
                differ = sorted(set(lib_pins.items()) ^ set(ports.items()))
                misses.append(f"lib_ports {scene}: {len(differ)} ports differ from the DEF, first {differ[0]}")
            flat = parse_figures(flats[(mode, corner)], f"flat {scene}")
            model = parse_figures(model_text, f"model {scene}")
            figures["view_against_flat_ps"][scene] = compare(scene, flat, model, layout, skipped, misses)
            figures["resets"][scene] = check_resets(scene, flat, model, resets, misses)
            unread = {name for name, direction in ports.items()
                      if direction == "input" and layout["connections"].get(("PIN", name), 1) == 1}
            summary[(mode, corner)] = summarize(flat, model, layout, skipped | unread)
        write_summary(summary, args.run, os.path.join(args.out, "summary.rst"))
        figures["die_um"] = layout["die"]
        figures["pins"] = len(layout["pins"])
    except (InputError, OSError, ImportError, subprocess.TimeoutExpired, KeyError, AttributeError,
            ValueError, TypeError) as error:
        misses.append(f"cannot run: {error}")

    figures["misses"] = misses
    with open(os.path.join(args.out, "check.json"), "w") as handle:
        json.dump(figures, handle, indent=2)
    if misses:
        verdict = f"CHECK views FAIL run {args.run} misses {len(misses)}"
    else:
        better = max(entry["better"] for entry in figures["view_against_flat_ps"].values())
        worse = max(entry["worse"] for entry in figures["view_against_flat_ps"].values())
        verdict = (f"CHECK views PASS run {args.run} pins {figures['pins']} modes and corners {len(SCENES)} "
                   f"views against flat timing at most {better:.2f} ps better (limit {BETTER_PS:g}) "
                   f"and {worse:.2f} ps worse (limit {WORSE_PS:g})")
    with open(verdict_path, "w") as handle:
        handle.write(verdict + "\n")
    for miss in misses[:60]:
        print(miss)
    if len(misses) > 60:
        print(f"... {len(misses) - 60} more in {args.out}/check.json")
    print(verdict)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
