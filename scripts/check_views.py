#!/usr/bin/env python3
"""Check the Cardigan-SEQ hand-off views against the routed layout they come from."""

import argparse
import filecmp
import json
import os
import re
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
LOAD_FF = 10.0
SUPPLY_NETS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = [f"M{index}" for index in range(1, 10)]
CONSTRAINTS = ["func.sdc", "shift.sdc"]

# The fast view's latest clock-to-output must be clearly below the slow
# view's. A fast view written beside the slow corner carries the slow figure.
FAST_SHARE_LIMIT = 0.9

# output groups of the summary, by the clock that launches them
OUTPUT_GROUPS = [
    ("out_data, out_valid", r"out_.*", "core_clk"),
    ("scan_out of the core_clk chains", r"scan_out\[\d+\]", "core_clk"),
    ("reg_ack, reg_rdata", r"reg_.*", "reg_clk"),
    ("scan_out of the reg_clk chain", r"scan_out\[\d+\]", "reg_clk"),
]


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
    return {"die": (x0, y0, x1, y1), "pins": pins, "connections": connections}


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
        return
    box = gds.top_cells()[0].dbbox()
    found = tuple(round(value, 4) for value in (box.left, box.bottom, box.right, box.top))
    if found != layout["die"]:
        misses.append(f"gds_box: {found} against the die {layout['die']}")


def run_openroad(step, environment, log_path, threads):
    command = ["openroad", "-exit", "-no_init", "-threads", str(threads), "scripts/check_views.tcl"]
    environment = dict(os.environ, CHECK_STEP=step, **environment)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    with open(log_path, "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=1200)
    text = read_text(log_path, "OpenROAD log")
    if result.returncode != 0:
        raise InputError(f"OpenROAD stopped with {result.returncode} in step {step}, see {log_path}")
    return text


def signal_ports(layout):
    return {name: pin["direction"].lower() for name, pin in layout["pins"].items() if name not in SUPPLY_NETS}


def check_netlist(views, layout, out, threads, misses):
    figures = {}
    for corner in CORNERS:
        spef = os.path.join(views, f"cardigan_seq_{corner}.spef")
        text = run_openroad("netlist", {"CHECK_NETLIST": os.path.join(views, "cardigan_seq.v"),
                                        "CHECK_SPEF": spef},
                            os.path.join(out, f"netlist_{corner}.log"), threads)
        ports = dict(re.findall(r"^PORT (\S+) (\w+)$", text, re.M))
        if ports != signal_ports(layout):
            differ = sorted(set(ports.items()) ^ set(signal_ports(layout).items()))
            misses.append(f"netlist_ports: {len(differ)} ports differ from the DEF, first {differ[0]}")
        if not re.search(r"^Found \d+ unannotated drivers", text, re.M):
            raise InputError(f"no annotation report for {spef}")
        unannotated = re.findall(r"^ (\S+)/(\S+)$", text, re.M)
        dangling = [pin for pin in unannotated
                    if layout["connections"].get((unescape(pin[0]), unescape(pin[1]))) == 1]
        lost = len(unannotated) - len(dangling)
        if lost:
            misses.append(f"spef {corner}: {lost} loaded nets without parasitics")
        figures[corner] = {"ports": len(ports), "dangling_outputs": len(dangling), "nets_lost": lost}
    return figures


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


def check_liberty(views, layout, clocks, out, threads, misses):
    wrapper = os.path.join(out, "views_top.v")
    write_wrapper(layout, wrapper)
    ports = signal_ports(layout)
    buses = {re.sub(r"\[\d+\]$", "", name) for name in ports if name.endswith("]")}
    results = {}
    for corner in CORNERS:
        text = run_openroad("liberty", {
            "CHECK_LEF": os.path.join(views, "cardigan_seq.lef"),
            "CHECK_LIB": os.path.join(views, f"cardigan_seq_{corner}.lib"),
            "CHECK_WRAPPER": wrapper,
            "CHECK_CLOCKS": " ".join(f"{name} {period}" for name, period in clocks.items()),
            "CHECK_LOAD": str(LOAD_FF)}, os.path.join(out, f"liberty_{corner}.log"), threads)
        lib_pins = {name: direction for name, direction in re.findall(r"^LIBPIN (\S+) (\w+)$", text, re.M)
                    if name not in buses}
        if lib_pins != ports:
            differ = sorted(set(lib_pins.items()) ^ set(ports.items()))
            misses.append(f"lib_ports {corner}: {len(differ)} ports differ from the DEF, first {differ[0]}")
        arrivals = {}
        for port, clock, delay, value in re.findall(r"^OUT (\S+) (\S+) (max|min) (\S+)$", text, re.M):
            arrivals[(port, clock, delay)] = float(value)
        results[corner] = arrivals
        for name, direction in ports.items():
            if direction == "output" and not any(key[0] == name for key in arrivals):
                misses.append(f"lib_arcs {corner}: no clock reaches {name}")
    return results


def summarize(results, clocks, misses):
    table = {}
    for label, pattern, clock in OUTPUT_GROUPS:
        for corner in CORNERS:
            late = [value for (port, launch, delay), value in results[corner].items()
                    if launch == clock and delay == "max" and re.fullmatch(pattern, port)]
            early = [value for (port, launch, delay), value in results[corner].items()
                     if launch == clock and delay == "min" and re.fullmatch(pattern, port)]
            if not late or not early:
                misses.append(f"clock_to_output {corner} {label}: no arc from {clock}")
                continue
            table[(label, corner)] = (min(early), max(late))
            if min(early) <= 0 or max(late) >= clocks[clock]:
                misses.append(f"clock_to_output {corner} {label}: {min(early):.1f} to {max(late):.1f} ps "
                              f"lies outside one period of {clock}")
        figures = [table.get((label, corner)) for corner in CORNERS]
        if None in figures:
            continue
        (ss_early, ss_late), (tt_early, tt_late), (ff_early, ff_late) = figures
        if not ff_late < tt_late < ss_late or not ff_early < tt_early < ss_early:
            misses.append(f"clock_to_output_order {label}: SS {ss_late:.1f}, TT {tt_late:.1f}, "
                          f"FF {ff_late:.1f} ps latest; the corners are not in order")
        if ff_late > FAST_SHARE_LIMIT * ss_late:
            misses.append(f"clock_to_output_fast {label}: FF {ff_late:.1f} ps is over "
                          f"{FAST_SHARE_LIMIT:.0%} of SS {ss_late:.1f} ps")
    return table


def write_summary(table, run, path):
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Outputs"]
    lines += [f"     - {corner} (ps)" for corner in CORNERS]
    for label, _, _ in OUTPUT_GROUPS:
        lines.append(f"   * - {label}")
        for corner in CORNERS:
            figure = table.get((label, corner))
            lines.append(f"     - {figure[0]:.0f} to {figure[1]:.0f}" if figure else "     - missing")
    lines.append("")
    lines.append(f"Run {run}, {LOAD_FF:g} fF on every output, earliest to latest.")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the run")
    parser.add_argument("--run", required=True, help="layout run of the views")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True, help="folder for the logs and results")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    verdict_path = os.path.join(args.out, "verdict.txt")
    with open(verdict_path, "w") as handle:
        handle.write("CHECK views FAIL cannot run: the check did not finish\n")

    misses = []
    figures = {"run": args.run, "views": args.views}
    try:
        names = ["cardigan_seq.gds", "cardigan_seq.lef", "cardigan_seq.v"] + CONSTRAINTS
        names += [f"cardigan_seq_{corner}.{kind}" for corner in CORNERS for kind in ("spef", "lib")]
        for name in names:
            path = os.path.join(args.views, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise InputError(f"the view {path} is missing or empty")
        for name in CONSTRAINTS:
            if not filecmp.cmp(os.path.join(args.views, name), os.path.join(args.constraints, name), shallow=False):
                misses.append(f"constraints {name}: differs from {args.constraints}/{name}")

        design = json.loads(read_text(args.design, "design description"))
        clocks = {clock["port"]: clock["period_ns"] * 1000.0 for clock in design["clocks"]
                  if clock["port"] in ("core_clk", "reg_clk")}
        layout = read_def(args.def_path)
        check_lef(read_lef(os.path.join(args.views, "cardigan_seq.lef")), layout, misses)
        check_gds(os.path.join(args.views, "cardigan_seq.gds"), layout, misses)
        figures["netlist"] = check_netlist(args.views, layout, args.out, args.threads, misses)
        results = check_liberty(args.views, layout, clocks, args.out, args.threads, misses)
        table = summarize(results, clocks, misses)
        write_summary(table, args.run, os.path.join(args.out, "summary.rst"))
        figures["die_um"] = layout["die"]
        figures["pins"] = len(layout["pins"])
        figures["clock_to_output_ps"] = {f"{label} {corner}": list(values)
                                         for (label, corner), values in table.items()}
    except (InputError, OSError, ImportError, subprocess.TimeoutExpired, KeyError, AttributeError,
            ValueError) as error:
        misses.append(f"cannot run: {error}")

    figures["misses"] = misses
    with open(os.path.join(args.out, "check.json"), "w") as handle:
        json.dump(figures, handle, indent=2)
    if misses:
        verdict = f"CHECK views FAIL run {args.run} misses {len(misses)}"
    else:
        ports = figures["netlist"]["SS"]["ports"]
        verdict = f"CHECK views PASS run {args.run} pins {figures['pins']} ports {ports} corners {' '.join(CORNERS)}"
    with open(verdict_path, "w") as handle:
        handle.write(verdict + "\n")
    for miss in misses:
        print(miss)
    print(verdict)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
