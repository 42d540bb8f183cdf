#!/usr/bin/env python3
"""ECO 2 spare mapping: the synthesized cones of the clamp and the identifier onto the
derivative's spare clusters, written as the table that flow/eco2_spares.tcl applies."""

import argparse
import math
import re
import sys
from collections import defaultdict

SLOTS = 8
WIDTH = 14
SUFFIX = "_ASAP7_75t_R"
SPARE = re.compile(r"spare_c(\d)(\d)_(\w+)")

# the pins of each spare kind, and how a synthesized gate goes onto one: each of the
# gate's inputs takes one or more of the spare's pins, a pin given twice ties them
KIND_PINS = {
    "inv2": ["A"], "inv4": ["A"], "buf2": ["A"], "buf4": ["A"],
    "nand2": ["A", "B"], "nor2": ["A", "B"],
    "aoi21": ["A1", "A2", "B"], "oai21": ["A1", "A2", "B"],
    "aoi22": ["A1", "A2", "B1", "B2"], "oai22": ["A1", "A2", "B1", "B2"],
}
KIND_MASTER = {
    "inv2": "INVx2", "inv4": "INVx4", "buf2": "BUFx2", "buf4": "BUFx4", "nand2": "NAND2x1",
    "nor2": "NOR2x1", "aoi21": "AOI21x1", "oai21": "OAI21x1", "aoi22": "AOI22x1", "oai22": "OAI22x1",
}
# synthesized cell -> [(spare kind, {spare pin: gate pin}, penalty in um)], best first;
# a pin given as "tie" stays on the cluster's tie net, which is low, so that an AOI cell
# with its B inputs low is a NAND of its A inputs
PLACEMENTS = {
    "NAND2x1": [("nand2", {"A": "A", "B": "B"}, 0.0),
                ("oai21", {"A1": "A", "A2": "A", "B": "B"}, 1.0),
                ("oai22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}, 1.5),
                ("aoi21", {"A1": "A", "A2": "B", "B": "tie"}, 1.0),
                ("aoi22", {"A1": "A", "A2": "B", "B1": "tie", "B2": "tie"}, 1.5)],
    "NOR2x1": [("nor2", {"A": "A", "B": "B"}, 0.0),
               ("aoi21", {"A1": "A", "A2": "A", "B": "B"}, 1.0),
               ("aoi22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}, 1.5)],
    "OAI21x1": [("oai21", {"A1": "A1", "A2": "A2", "B": "B"}, 0.0),
                ("oai22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"}, 1.0)],
    "AOI21x1": [("aoi21", {"A1": "A1", "A2": "A2", "B": "B"}, 0.0),
                ("aoi22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"}, 1.0)],
    "OAI22x1": [("oai22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}, 0.0)],
    "AOI22x1": [("aoi22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}, 0.0)],
    "INVx2": [("inv2", {"A": "A"}, 0.0), ("inv4", {"A": "A"}, 0.5),
              ("nand2", {"A": "A", "B": "A"}, 2.0), ("nor2", {"A": "A", "B": "A"}, 2.0)],
    "INVx4": [("inv4", {"A": "A"}, 0.0), ("inv2", {"A": "A"}, 0.5)],
    "BUFx2": [("buf2", {"A": "A"}, 0.0), ("buf4", {"A": "A"}, 0.5)],
    "BUFx4": [("buf4", {"A": "A"}, 0.0), ("buf2", {"A": "A"}, 0.5)],
}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components (master, x, y in um) and the pins of every net, by escaped DEF name."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    section = text[start:text.index("END COMPONENTS", start)]
    components = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        if place:
            components[name] = (master, int(place.group(1)) / units, int(place.group(2)) / units)
    start = text.index("\nNETS ")
    section = text[start:text.index("END NETS", start)]
    nets = {}
    pin_net = {}
    for match in re.finditer(r"\n\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", section):
        name = match.group(1)
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        nets[name] = pins
        for inst, pin in pins:
            pin_net[(inst, pin)] = name
    return components, nets, pin_net


def read_cone(path, module):
    """Gates of a synthesized cone: (name, cell, {pin: net}), output pin Y."""
    text = open(path).read()
    body = re.search(r"module\s+" + module + r"\b(.*?)endmodule", text, re.S)
    if not body:
        sys.exit(f"{path}: no module {module}")
    gates = []
    for match in re.finditer(r"\n\s*(\w+)" + re.escape(SUFFIX) + r"\s+(\S+)\s*\((.*?)\);", body.group(1), re.S):
        cell, name, pins = match.groups()
        if cell not in PLACEMENTS:
            sys.exit(f"{path}: {cell} in {module} is no spare kind")
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        gates.append((name, cell, connections))
    assigns = re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body.group(1))
    if not gates:
        sys.exit(f"{path}: {module} has no gates")
    return gates, dict(assigns)


class Plan:
    def __init__(self, components, nets, pin_net):
        self.components = components
        self.nets = nets
        self.pin_net = pin_net
        self.free = {}
        self.clusters = defaultdict(list)
        for name, (master, x, y) in components.items():
            match = SPARE.fullmatch(name)
            if match and match.group(3) in KIND_PINS:
                key = (int(match.group(1)), int(match.group(2)))
                self.free[name] = (key, match.group(3), x, y)
                self.clusters[key].append(name)
        if len(self.clusters) == 0:
            sys.exit("no spare clusters in the DEF")
        self.cluster_xy = {key: tuple(sum(self.free[n][i] for n in names) / len(names) for i in (2, 3))
                           for key, names in self.clusters.items()}
        self.used = {}
        self.rows = []
        self.cones = []
        self.port_anchor = {}

    def options(self, cell, spare):
        kind = self.free[spare][1]
        return [(pin_map, penalty) for k, pin_map, penalty in PLACEMENTS[cell] if k == kind]

    def match(self, gates, cells, location):
        """Gates onto free cells, each a cell that can take it, at least cost: a matching
        by augmenting paths, then swaps while one lowers the sum of distances."""
        owner = {}

        def augment(name, cell_type, seen):
            for spare in cells:
                if spare in seen or not self.options(cell_type, spare):
                    continue
                seen.add(spare)
                if spare not in owner or augment(owner[spare], cell_of[owner[spare]], seen):
                    owner[spare] = name
                    return True
            return False

        cell_of = {name: cell for name, cell, _ in gates}
        for name, cell, _ in gates:
            if not augment(name, cell, set()):
                return None

        def cost(name, spare):
            _, _, x, y = self.free[spare]
            return math.dist((x, y), location[name]) + min(p for _, p in self.options(cell_of[name], spare))

        held = {name: spare for spare, name in owner.items()}
        improved = True
        while improved:
            improved = False
            for name in held:
                for spare in cells:
                    if spare == held[name] or not self.options(cell_of[name], spare):
                        continue
                    other = owner.get(spare)
                    if other is not None and not self.options(cell_of[other], held[name]):
                        continue
                    before = cost(name, held[name]) + (cost(other, spare) if other else 0)
                    after = cost(name, spare) + (cost(other, held[name]) if other else 0)
                    if after < before - 1e-6:
                        mine = held[name]
                        held[name], owner[spare] = spare, name
                        if other:
                            held[other], owner[mine] = mine, other
                        else:
                            del owner[mine]
                        improved = True
        result = {}
        for name, spare in held.items():
            pin_map, _ = min(self.options(cell_of[name], spare), key=lambda option: option[1])
            result[name] = (spare, self.free[spare][1], pin_map)
        return result

    def position(self, inst):
        # a port row stands where the port's buffer stands
        inst = self.port_anchor.get(inst, inst)
        if inst not in self.components:
            sys.exit(f"{inst} is not in the DEF")
        _, x, y = self.components[inst]
        return (x, y)

    def net_of(self, inst, pin):
        key = (inst, pin)
        if key not in self.pin_net:
            sys.exit(f"{unescape(inst)}/{pin} is on no net of the DEF")
        return self.pin_net[key]

    def driver_of(self, net):
        outputs = {"Y", "QN", "Q"}
        drivers = [(inst, pin) for inst, pin in self.nets[net] if pin in outputs and inst != "PIN"]
        if len(drivers) != 1:
            sys.exit(f"net {net} has {len(drivers)} drivers")
        return drivers[0]

    def cone_nets(self, tag, gates, assigns, ports):
        """The cone's gates with their nets named as the mapping names them, and the fixed
        points (registers, port buffer, flops) of each net."""
        net_name = {}
        fixed = defaultdict(list)
        for port, (kind, inst, pin) in ports.items():
            net_name[port] = f"pin:{inst}/{pin}" if kind == "pin" else f"net:eco2_{tag}_{port}"
            fixed[net_name[port]].append(self.position(inst))
            if kind not in ("pin", "load", "loads", "output"):
                sys.exit(f"port {port} of {tag}: unknown kind {kind}")
        for target, source in assigns.items():
            net_name[source] = net_name[target]
        named = []
        for name, cell, connections in gates:
            nets = {pin: net_name.get(net, f"net:eco2_{tag}_{net.strip('_')}") for pin, net in connections.items()}
            named.append((f"{tag}/{name}", cell, nets))
        return named, fixed

    def place_group(self, cones, keys, weight=1.0):
        args = self.args
        """The gates of cones (tag, gates, assigns, ports) onto the free cells of the
        clusters keys: a first matching, then moves and swaps while one shortens the
        cones' wires (half perimeter of every net, fixed points included)."""
        gates = []
        fixed = defaultdict(list)
        for tag, cone_gates, assigns, ports in cones:
            named, points = self.cone_nets(tag, cone_gates, assigns, ports)
            gates += named
            for net, xy in points.items():
                fixed[net] += xy
        cells = [spare for key in keys for spare in self.clusters[key] if spare not in self.used]
        cell_of = {name: cell for name, cell, _ in gates}
        pins_of = {name: nets for name, _, nets in gates}
        nets_of = {name: set(nets.values()) for name, _, nets in gates}
        members = defaultdict(set)
        for name, nets in nets_of.items():
            for net in nets:
                members[net].add(name)
        owner = {}

        def augment(name, seen):
            for spare in cells:
                if spare in seen or not self.options(cell_of[name], spare):
                    continue
                seen.add(spare)
                if spare not in owner or augment(owner[spare], seen):
                    owner[spare] = name
                    return True
            return False

        for name, _, _ in gates:
            if not augment(name, set()):
                tags = ", ".join(tag for tag, *_ in cones)
                sys.exit(f"the clusters {keys} cannot hold {tags}")
        held = {name: spare for spare, name in owner.items()}

        def xy(spare):
            return self.free[spare][2:4]

        def net_length(net):
            points = fixed[net] + [xy(held[name]) for name in members[net]]
            return (max(p[0] for p in points) - min(p[0] for p in points)
                    + max(p[1] for p in points) - min(p[1] for p in points))

        def penalty(name):
            return weight * min(p + tap_penalty(name, pin_map) for pin_map, p in self.options(cell_of[name], held[name]))

        # A layout net that reaches two inputs of one cell loads its driver twice; on a
        # register's own output that costs the most.
        def tap_penalty(name, pin_map):
            pins = list(pin_map.values())
            return sum(args.tap_penalty for pin in set(pins) if pin != "tie" and pins.count(pin) > 1
                       and pins_of[name][pin].startswith("pin:"))

        improved = True
        while improved:
            improved = False
            for name in list(held):
                for spare in cells:
                    mine = held[name]
                    if spare == mine or not self.options(cell_of[name], spare):
                        continue
                    other = owner.get(spare)
                    if other is not None and not self.options(cell_of[other], mine):
                        continue
                    touched = nets_of[name] | (nets_of[other] if other else set())
                    before = sum(net_length(net) for net in touched) + penalty(name) + (penalty(other) if other else 0)
                    held[name], owner[spare] = spare, name
                    if other:
                        held[other], owner[mine] = mine, other
                    else:
                        del owner[mine]
                    after = sum(net_length(net) for net in touched) + penalty(name) + (penalty(other) if other else 0)
                    if after < before - 1e-6:
                        improved = True
                        continue
                    held[name], owner[mine] = mine, name
                    if other:
                        held[other], owner[spare] = spare, other
                    else:
                        del owner[spare]
        for name, cell, nets in gates:
            spare = held[name]
            pin_map, _ = min(self.options(cell, spare), key=lambda option: option[1] + tap_penalty(name, option[0]))
            self.used[spare] = (name.split("/")[0], name, cell)
            kind = self.free[spare][1]
            for spare_pin, gate_pin in pin_map.items():
                self.rows.append((spare, kind, spare_pin, "tie" if gate_pin == "tie" else nets[gate_pin]))
            self.rows.append((spare, kind, "Y", nets["Y"]))
        for tag, cone_gates, assigns, ports in cones:
            for port, (kind, inst, pin) in ports.items():
                if kind in ("load", "loads"):
                    for one in pin.split():
                        self.rows.append((inst, self.components[inst][0], one, f"net:eco2_{tag}_{port}"))
                elif kind == "output":
                    self.port_anchor[pin] = inst
                    self.rows.append((pin, "port", "driver_input", f"net:eco2_{tag}_{port}"))
        return {net: round(net_length(net), 1) for net in members}

    def nearest_clusters(self, centre, count, taken):
        free = [key for key in self.clusters if key not in taken]
        return sorted(free, key=lambda key: math.dist(centre, self.cluster_xy[key]))[:count]

    def buffer_long_nets(self, limit):
        """A new net longer than limit um gets a spare buf4 at its driver."""
        by_net = defaultdict(list)
        for index, (inst, kind, pin, connect) in enumerate(self.rows):
            if connect.startswith("net:"):
                by_net[connect].append(index)
        added = []
        skipped = []
        for connect, indices in sorted(by_net.items()):
            points = [self.position(self.rows[i][0]) for i in indices]
            length = (max(p[0] for p in points) - min(p[0] for p in points)
                      + max(p[1] for p in points) - min(p[1] for p in points))
            if length <= limit:
                continue
            driver = [i for i in indices if self.rows[i][2] == "Y"]
            if len(driver) != 1:
                sys.exit(f"{connect} has {len(driver)} drivers in the mapping")
            origin = self.position(self.rows[driver[0]][0])
            choices = [(math.dist(origin, (x, y)), spare) for spare, (key, kind, x, y) in self.free.items()
                       if kind == "buf4" and spare not in self.used and math.dist(origin, (x, y)) < 6.0]
            if not choices:
                skipped.append((connect[4:], round(length, 1)))
                continue
            _, spare = min(choices)
            self.used[spare] = (connect[4:], "long net", "BUFx4")
            buffered = connect + "_buffered"
            for i in indices:
                if i != driver[0]:
                    inst, kind, pin, _ = self.rows[i]
                    self.rows[i] = (inst, kind, pin, buffered)
            self.rows.append((spare, "buf4", "A", connect))
            self.rows.append((spare, "buf4", "Y", buffered))
            added.append((connect[4:], round(length, 1), spare))
        return added, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the derivative's routed DEF")
    parser.add_argument("--cones", required=True, help="folder of the synthesized cones")
    parser.add_argument("--long-um", type=float, default=60.0)
    parser.add_argument("--slot-clusters", type=int, default=2)
    parser.add_argument("--tap-penalty", type=float, default=0.0,
                        help="um of wire that a register output tied to two inputs of one cell weighs")
    parser.add_argument("--joint", action="store_true", help="place all slots over their clusters together")
    parser.add_argument("--bottleneck", action="store_true",
                        help="choose the slots' clusters for the least farthest distance, then the least sum")
    parser.add_argument("--id-clusters", type=int, default=4)
    parser.add_argument("--id-weight", type=float, default=10.0,
                        help="weight of a tied-input cell against a um of wire in the identifier's cone")
    parser.add_argument("--map", required=True, help="the mapping table to write")
    parser.add_argument("--table", required=True, help="the reach table to write (reStructuredText)")
    args = parser.parse_args()

    components, nets, pin_net = read_def(args.def_path)
    plan = Plan(components, nets, pin_net)
    plan.args = args
    cones = {name: read_cone(f"{args.cones}/{name}.v", name) for name in ("eco2_clamp_qn", "eco2_id")}

    # output registers, their inverters and the port buffers of the slots' bit 0
    slots = []
    for slot in range(SLOTS):
        registers = []
        for bit in range(WIDTH):
            name = f"u_history.out_data\\[{WIDTH * slot + bit}\\]$_SDFFE_PP0P_"
            qn_net = plan.net_of(name, "QN")
            inverters = [inst for inst, pin in nets[qn_net]
                         if pin == "A" and components.get(inst, ("",))[0].startswith("INV")]
            if len(inverters) != 1:
                sys.exit(f"{unescape(name)}: QN drives {len(inverters)} inverters, not one")
            registers.append((name, inverters[0]))
        port_net = f"out_data\\[{WIDTH * slot}\\]"
        if port_net not in nets:
            port_net = f"out_data[{WIDTH * slot}]"
        buffer, _ = plan.driver_of(port_net)
        if plan.net_of(buffer, "A") != plan.net_of(registers[0][1], "Y"):
            sys.exit(f"{unescape(buffer)} is not driven by bit {WIDTH * slot}'s inverter")
        slots.append((registers, buffer))

    # every slot from its registers' QN: four levels of cells to the port buffer
    cone_of = {}
    for slot, (registers, buffer) in enumerate(slots):
        ports = {f"qn[{bit}]": ("pin", registers[bit][0], "QN") for bit in range(WIDTH)}
        # the output port's buffer takes the clamp in place of the register's inverter (a
        # placed database without port buffers gives the port itself to the clamp)
        ports["y"] = ("output", buffer, f"out_data\\[{WIDTH * slot}\\]")
        gates, assigns = cones["eco2_clamp_qn"]
        cone_of[f"slot{slot}"] = (f"slot{slot}", gates, assigns, ports)

    ports = {f"addr_qn[{bit}]": ("pin", f"u_reg_port.cmd_addr\\[{bit}\\]$_DFFE_PP_", "QN") for bit in range(10)}
    ports["we_qn"] = ("pin", "u_reg_port.cmd_we$_DFFE_PP_", "QN")
    ports["valid_qn"] = ("pin", "u_reg_port.cmd_valid$_SDFF_PP0_", "QN")
    ports["waiting_qn"] = ("pin", "u_regs.waiting$_SDFF_PP0_", "QN")
    # bit 0: two load terms of the AND-OR cell that drives the D pin, gated at their inputs
    rdata0 = "u_regs.cmd_rdata\\[0\\]$_DFFE_PP_"
    driver, _ = plan.driver_of(plan.net_of(rdata0, "D"))
    if not components[driver][0].startswith("AO332"):
        sys.exit(f"cmd_rdata[0]'s D is driven by {components[driver][0]}, not an AO332 cell")
    if plan.net_of(driver, "A2") != plan.net_of(driver, "A3"):
        sys.exit(f"{driver}: A2 and A3 are on different nets")
    ports["term_a"] = ("pin", driver, "A2")
    ports["term_b"] = ("pin", driver, "B2")
    ports["term_a_id"] = ("loads", driver, "A2 A3")
    ports["term_b_id"] = ("load", driver, "B2")
    # bit 1's next state comes from an inverter, whose input the cone takes
    rdata1 = "u_regs.cmd_rdata\\[1\\]$_DFFE_PP_"
    ports["d1"] = ("load", rdata1, "D")
    driver, _ = plan.driver_of(plan.net_of(rdata1, "D"))
    if not components[driver][0].startswith("INV"):
        sys.exit(f"cmd_rdata[1]'s D is driven by {components[driver][0]}, not an inverter")
    ports["d1_old_n"] = ("pin", driver, "A")
    gates, assigns = cones["eco2_id"]
    cone_of["id"] = ("id", gates, assigns, ports)

    def centre(tags):
        points = [plan.position(inst) for tag in tags for _, inst, _ in cone_of[tag][3].values()]
        return tuple(sum(c) / len(points) for c in zip(*points))

    # The identifier takes the clusters nearest its registers. Each slot takes two
    # clusters whole (its 12 NAND, NOR and OAI cells fill the six logic cells of each),
    # chosen so that the slots' distances to their clusters add up to the least.
    taken = set()
    lengths = {}
    plan.groups = []
    keys = plan.nearest_clusters(centre(["id"]), args.id_clusters, taken)
    taken |= set(keys)
    lengths.update(plan.place_group([cone_of["id"]], keys, args.id_weight))
    plan.groups.append((["id"], keys))
    halves = [f"slot{slot}" for slot in range(SLOTS) for _ in range(args.slot_clusters)]
    free = [key for key in plan.clusters if key not in taken]
    where = {tag: centre([tag]) for tag in set(halves)}

    def cost(tag, key):
        return math.dist(where[tag], plan.cluster_xy[key])

    chosen = {}
    for index, tag in sorted(enumerate(halves), key=lambda item: min(cost(item[1], k) for k in free)):
        best = min((k for k in free if k not in chosen.values()), key=lambda k: cost(tag, k))
        chosen[index] = best
    # Swaps, first while one lowers the farthest distance that any slot has to one of
    # its clusters (the critical path runs through the farther cluster), then while one
    # lowers the sum of distances without raising that.
    def slot_far(assignment):
        far = defaultdict(float)
        for i, key in assignment.items():
            far[halves[i]] = max(far[halves[i]], cost(halves[i], key))
        return far

    def score(assignment):
        far = slot_far(assignment)
        total = sum(cost(halves[i], key) for i, key in assignment.items())
        return (round(max(far.values()), 3), round(sorted(far.values())[-2], 3), round(total, 3)) \
            if args.bottleneck else (round(total, 3),)

    improved = True
    while improved:
        improved = False
        for a in list(chosen):
            for key in free:
                mine = chosen[a]
                if key == mine:
                    continue
                b = next((i for i, k in chosen.items() if k == key), None)
                trial = dict(chosen)
                trial[a] = key
                if b is not None:
                    trial[b] = mine
                if score(trial) < score(chosen):
                    chosen = trial
                    improved = True
    if args.joint:
        # every slot over all the slots' clusters at once, so that the cells nearest the
        # output registers go to whichever slot shortens its wires most
        keys = sorted(set(chosen.values()))
        tags = [f"slot{slot}" for slot in range(SLOTS)]
        lengths.update(plan.place_group([cone_of[tag] for tag in tags], keys))
        plan.groups.append((tags, keys))
    else:
        for slot in range(SLOTS):
            tag = f"slot{slot}"
            keys = sorted(k for i, k in chosen.items() if halves[i] == tag)
            lengths.update(plan.place_group([cone_of[tag]], keys))
            plan.groups.append(([tag], keys))
    buffered, skipped = plan.buffer_long_nets(args.long_um)

    with open(args.map, "w") as handle:
        handle.write("# ECO 2 spare mapping, written by scripts/eco2_plan.py from the cones of make eco2-cones\n")
        handle.write("# and the derivative's routed DEF (make GRADE=cardigan_seq_compact ECO=eco2 eco2-map).\n")
        handle.write("# connect: pin:INST/PIN is the net on that pin before the change, net:NAME a new net, tie the\n")
        handle.write("# cluster's tie net; kind port: the input of the port's buffer, or the port where it has none\n")
        handle.write("instance,kind,pin,connect\n")
        for inst, kind, pin, connect in plan.rows:
            handle.write(f"{inst},{kind},{pin},{connect}\n")

    write_table(args.table, plan, slots, buffered, skipped, lengths)
    print(f"eco2_plan: {len(plan.used)} spares in {len({plan.free[s][0] for s in plan.used})} clusters, "
          f"{len(plan.rows)} rows, {len(buffered)} long nets buffered")


def write_table(path, plan, slots, buffered, skipped, lengths):
    lines = []
    cluster_xy = plan.cluster_xy
    lines += ["Output registers and the clusters within reach", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Slot", "     - Registers (x, um)", "     - Registers (y, um)", "     - Clusters within 60 um (distance, um)"]
    for slot, (registers, buffer) in enumerate(slots):
        points = [plan.position(name) for name, _ in registers]
        centre = tuple(sum(c) / len(points) for c in zip(*points))
        near = sorted((math.dist(centre, xy), key) for key, xy in cluster_xy.items())
        near = [f"c{r}{c} {d:.0f}" for d, (r, c) in near if d <= 60]
        lines += [f"   * - {slot}", f"     - {min(p[0] for p in points):.1f} to {max(p[0] for p in points):.1f}",
                  f"     - {min(p[1] for p in points):.1f} to {max(p[1] for p in points):.1f}",
                  f"     - {', '.join(near)}"]
    lines += ["", "Cells taken by each cone, by cluster and kind", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Cone", "     - Cells", "     - Clusters and kinds"]
    by_cone = defaultdict(lambda: defaultdict(list))
    for spare, (tag, _, _) in plan.used.items():
        key, kind = plan.free[spare][0], plan.free[spare][1]
        cone = tag if not tag.startswith("eco2_") else tag.split("_")[1]
        by_cone[cone][key].append(kind)
    for cone in sorted(by_cone, key=lambda c: (c != "id", c)):
        parts = [f"c{r}{c}: {' '.join(sorted(kinds))}" for (r, c), kinds in sorted(by_cone[cone].items())]
        lines += [f"   * - {cone}", f"     - {sum(len(k) for k in by_cone[cone].values())}",
                  f"     - {'; '.join(parts)}"]
    if buffered:
        lines += ["", "Long nets driven from a spare buf4: " +
                  ", ".join(f"{net} ({length} um, {unescape(spare)})" for net, length, spare in buffered) + "."]
    used_by_cluster = defaultdict(int)
    for spare in plan.used:
        used_by_cluster[plan.free[spare][0]] += 1
    lines += ["", "Spare cells used and left by cluster (13 a cluster, of which 10 are logic kinds)", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Row", ] + \
             [f"     - Column {c}" for c in range(max(k[1] for k in plan.clusters) + 1)]
    for row in range(max(k[0] for k in plan.clusters), -1, -1):
        lines.append(f"   * - {row}")
        for column in range(max(k[1] for k in plan.clusters) + 1):
            used = used_by_cluster.get((row, column), 0)
            left = len(plan.clusters.get((row, column), [])) - used
            lines.append(f"     - {used} / {left}")
    open(path, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
