"""Power of the routed block per mode: simulation inputs, then the summary table."""

import argparse
import os
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]


def model_dir():
    """The kit's cell models, under PLATFORM_DIR, which the Makefile sets."""
    if "PLATFORM_DIR" not in os.environ:
        sys.exit("power_modes: PLATFORM_DIR names no kit platform; the Makefile sets it")
    return os.path.join(os.environ["PLATFORM_DIR"], "verilog/stdcell")
BANK_MODELS = {
    "fakeram7_64x28": ("models/fakeram7_64x28.sv", "rd_out", 28),
    "fakeregfile_64x64": ("models/fakeregfile_64x64.sv", "rdata_out", 64),
}
BANK_ROWS = 64
CLOCK_TO_OUTPUT_PS = 100

# specification's figure per bank, added to its Liberty power
BANK_SPEC_MW = {"fakeram7_64x28": 1.2, "fakeregfile_64x64": 2.5}

MODES = ["func", "stream", "idle", "shift", "capture"]
WINDOW_FIGURES = ("stream_from_ns", "stream_to_ns")
MIN_ANNOTATED_SHARE = 0.95
CAPTURE_CYCLE_NS = 10.0


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def model_ports():
    ports = {}
    for name in MODEL_FILES:
        text = open(os.path.join(model_dir(), name)).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            module, names, body = match.groups()
            directions = {}
            for kind, listed in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in listed.split(","):
                    directions[port.strip()] = kind
            ports[module] = [(port.strip(), directions[port.strip()]) for port in names.split(",")]
    return ports


def netlist_cells(netlist):
    masters = set()
    banks = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    for master, instance in pattern.findall(open(netlist).read()):
        if master in BANK_MODELS:
            banks.append((master, instance))
        elif master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
            masters.add(master)
    return masters, banks


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    ports = model_ports()
    masters, banks = netlist_cells(args.netlist)
    if not masters or not banks:
        sys.exit(f"power_modes: no cells or no banks found in {args.netlist}")

    # LVT and SLVT cells act as their RVT models
    wrappers = []
    for master in sorted(masters):
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if base not in ports:
            sys.exit(f"power_modes: no model of {master}")
        if base == master:
            continue
        names = [port for port, _ in ports[base]]
        lines = [f"module {master} ({', '.join(names)});"]
        lines += [f"  {kind} {port};" for port, kind in ports[base]]
        lines.append(f"  {base} rvt_cell ({', '.join(f'.{port}({port})' for port in names)});")
        lines.append("endmodule\n")
        wrappers.append("\n".join(lines))
    write(os.path.join(args.out, "vt_cells.v"), "\n".join(wrappers))

    # Flip-flop outputs change 100 ps after the clock, while every other cell and the
    # clock tree switch at once, so that no flip-flop takes the value of the one before it.
    flops = sorted({re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master) for master in masters
                    if re.match(r"^(SDF|DFF)", master)})
    sdf = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "cardigan_seq")', " (DIVIDER .)", " (TIMESCALE 1ps)"]
    for flop in flops:
        for port, kind in ports[flop]:
            if kind == "output":
                sdf.append(f' (CELL (CELLTYPE "{flop}") (INSTANCE *)')
                sdf.append(f"  (DELAY (ABSOLUTE (IOPATH (posedge CLK) {port} "
                           f"({CLOCK_TO_OUTPUT_PS}) ({CLOCK_TO_OUTPUT_PS})))))")
    sdf.append(")")
    write(os.path.join(args.out, "flops.sdf"), "\n".join(sdf) + "\n")

    # Random bank contents and read outputs, since the banks are not reset and the
    # runs never write some rows.
    deposits = []
    for master, instance in banks:
        _, port, width = BANK_MODELS[master]
        path = f"dut.{instance} "
        deposits.append(f"    for (int row = 0; row < {BANK_ROWS}; row++) "
                        f"$deposit({path}.mem[row], {width}'(random_word()));")
        deposits.append(f"    $deposit({path}.{port}, {width}'(random_word()));")
    write(os.path.join(args.out, "power_banks.svh"),
          "  task automatic fill_banks();\n" + "\n".join(deposits) + "\n  endtask\n")

    models = [os.path.join(model_dir(), name) for name in MODEL_FILES]
    models += [os.path.join(args.out, "vt_cells.v")] + [path for path, _, _ in BANK_MODELS.values()]
    models.append(args.netlist)
    write(os.path.join(args.out, "workload.f"),
          "\n".join(models + ["rtl/seq_pkg.sv", "tb/seq_model_pkg.sv", "tb/cardigan_seq_tb.sv",
                               f"+incdir+{args.out}", "tb/power_workload_banks.sv"]) + "\n")
    write(os.path.join(args.out, "modes.f"),
          "\n".join(models + [f"+incdir+{args.out}", "tb/power_modes_tb.sv"]) + "\n")
    print(f"power_modes: {len(masters)} cell types, {len(wrappers)} wrapped, {len(banks)} banks")


def netlist_pins(netlist):
    """{instance: [(pin, net)]} of every cell and bank, bus pins bit by bit."""
    text = open(netlist).read()
    pins = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
    for master, instance, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        rows = []
        for pin, expression in connection.findall(body):
            if not expression:
                continue
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    rows.append((f"{pin}[{len(bits) - 1 - index}]", bit))
            else:
                rows.append((pin, expression))
        pins[instance] = rows
    return pins


def saif_name(name):
    """A netlist name as the activity reader looks it up: escapes dropped, brackets escaped."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("[", "\\[").replace("]", "\\]")


def plain_name(name):
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def net_activity(path, scope):
    """Timescale, duration and {net: {state: ticks}} of the nets in scope."""
    text = open(path).read()
    header = re.search(r"\(TIMESCALE\s+\d+\s*\w+\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not header or not duration:
        sys.exit(f"power_modes: no TIMESCALE or DURATION in {path}")
    at = 0
    for name in scope:
        match = re.compile(r"\(INSTANCE\s+" + re.escape(name) + r"\s*\n").search(text, at)
        if not match:
            sys.exit(f"power_modes: no scope {'/'.join(scope)} in {path}")
        at = match.end()
    block = re.compile(r"\(NET\s*\n(.*?)\n\)", re.S).match(text, at)
    if not block:
        sys.exit(f"power_modes: no nets in scope {'/'.join(scope)} of {path}")
    record = re.compile(r"^\((\S+)\s+((?:\(T[0-9A-Z]+ \d+\)\s*)+)\)$")
    nets = {}
    for line in block.group(1).splitlines():
        match = record.match(line.strip())
        if not match:
            sys.exit(f"power_modes: unparsed activity line {line.strip()!r} in {path}")
        states = {state: int(ticks) for state, ticks in re.findall(r"\((T[0-9A-Z]+) (\d+)\)", match.group(2))}
        nets[match.group(1).replace("\\", "")] = states
    return header.group(0), int(duration.group(1)), nets


def pin_saif(args):
    """The simulator writes the activity of each net at the netlist's top and leaves the
    library cells' pins out, so every pin is given the activity of its net here."""
    scope = args.scope.split("/")
    timescale, duration, nets = net_activity(args.activity, scope)
    if duration <= 0:
        sys.exit(f"power_modes: {args.activity} covers no time")
    values = {name: " ".join(f"({state} {ticks})" for state, ticks in states.items())
              for name, states in nets.items()}

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             timescale, f"(DURATION {duration})"]
    lines += [f"(INSTANCE {name}" for name in scope]
    lines.append("(NET")
    lines += [f"({saif_name(name)} {values[name]})" for name in sorted(values)]
    lines.append(")")
    missing = []
    total = 0
    for instance, rows in netlist_pins(args.netlist).items():
        entries = []
        for pin, net in rows:
            if re.match(r"^\d+'[bh]", net):
                continue
            total += 1
            if plain_name(net) not in values:
                missing.append(f"{plain_name(instance)}/{pin} on {net}")
                continue
            entries.append(f"({saif_name(pin)} {values[plain_name(net)]})")
        if entries:
            lines += [f"(INSTANCE {saif_name(instance)}", "(NET", *entries, ")", ")"]
    lines += [")"] * len(scope) + [")"]
    if missing:
        sys.exit(f"power_modes: {len(missing)} of {total} pins have no net activity, such as {missing[0]}")
    write(args.out, "\n".join(lines) + "\n")
    print(f"power_modes: {total} pins on {len(nets)} nets, duration {duration}")
    return 0


def read_window_log(path):
    """The stream window that a passing workload run printed, in ns."""
    lines = [line.strip() for line in open(path)]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or "BENCH FAIL" in verdicts:
        sys.exit(f"power_modes: {path} does not end its run in BENCH PASS")
    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "FIGURE" and fields[1] in WINDOW_FIGURES:
            if len(fields) != 3 or not re.match(r"^\d+(\.\d+)?$", fields[2]):
                sys.exit(f"power_modes: unparsed line in {path}: {line}")
            if fields[1] in figures:
                sys.exit(f"power_modes: {path} prints {fields[1]} twice")
            figures[fields[1]] = float(fields[2])
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        sys.exit(f"power_modes: {path} prints no {' or '.join(missing)}")
    if figures["stream_to_ns"] <= figures["stream_from_ns"]:
        sys.exit(f"power_modes: the window of {path} ends before it starts")
    return figures


def window(args):
    figures = read_window_log(args.log)
    start = round(figures["stream_from_ns"] * 1000)
    end = round(figures["stream_to_ns"] * 1000)
    write(args.out, f"stream_from_ns {figures['stream_from_ns']:.3f}\nstream_to_ns {figures['stream_to_ns']:.3f}\n"
                    f"from_ps {start}\nto_ps {end}\n")
    print(f"power_modes: stream from {start} ps to {end} ps ({(end - start) / 1000:.3f} ns)")
    return 0


def read_window(path):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 2 or not re.match(r"^\d+(\.\d+)?$", fields[1]):
            sys.exit(f"power_modes: unparsed line in {path}: {line.strip()}")
        values[fields[0]] = float(fields[1])
    if "from_ps" not in values or "to_ps" not in values:
        sys.exit(f"power_modes: {path} holds no from_ps or to_ps")
    return int(values["from_ps"]), int(values["to_ps"])


def difference(args):
    """Activity of the window as that counted from its start less that counted from its end,
    both of one run to its end; each state's time and each toggle count add over time."""
    start, end = read_window(args.window)
    for log in args.logs:
        figures = read_window_log(log)
        if (round(figures["stream_from_ns"] * 1000), round(figures["stream_to_ns"] * 1000)) != (start, end):
            sys.exit(f"power_modes: {log} printed another window than {args.window}")
    scope = args.scope.split("/")
    timescale, from_duration, from_nets = net_activity(args.from_saif, scope)
    other_timescale, to_duration, to_nets = net_activity(args.to_saif, scope)
    if timescale != "(TIMESCALE 1 ps)" or other_timescale != timescale:
        sys.exit(f"power_modes: the activity files are not both in 1 ps ({timescale}, {other_timescale})")
    duration = from_duration - to_duration
    if duration != end - start:
        sys.exit(f"power_modes: the files cover {duration} ps between them, not the window's {end - start} ps")
    if set(from_nets) != set(to_nets):
        sys.exit("power_modes: the two activity files hold different nets")

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             timescale, f"(DURATION {duration})"]
    lines += [f"(INSTANCE {name}" for name in scope]
    lines.append("(NET")
    for name in sorted(from_nets):
        early, late = from_nets[name], to_nets[name]
        if set(early) != set(late):
            sys.exit(f"power_modes: {name} has other states in the two files")
        states = {state: early[state] - late[state] for state in early}
        if min(states.values()) < 0:
            sys.exit(f"power_modes: {name} has less activity from the window's start than from its end")
        held = sum(ticks for state, ticks in states.items() if state in ("T0", "T1", "TX", "TZ"))
        if held != duration:
            sys.exit(f"power_modes: {name} holds its states for {held} ps of the window's {duration} ps")
        lines.append(f"({saif_name(name)} {' '.join(f'({state} {ticks})' for state, ticks in states.items())})")
    lines.append(")")
    lines += [")"] * len(scope) + [")"]
    write(args.out, "\n".join(lines) + "\n")
    print(f"power_modes: {len(from_nets)} nets over {duration} ps")
    return 0


# one line of the report written by scripts/power_modes.tcl
REPORT_LINE = re.compile(
    r"^POWER (\w+) total ([-\d.eE+]+) internal ([-\d.eE+]+) switching ([-\d.eE+]+) "
    r"leakage ([-\d.eE+]+) banks ([-\d.eE+]+) window_ns ([\d.eE+]+) activity (\w+)$")
BANK_LINE = re.compile(r"^BANKS (\w+) (\w+) (\d+)$")
ANNOTATED_LINE = re.compile(r"^ANNOTATED (\w+) (\d+) of (\d+)$")
GATES_LINE = re.compile(r"^GATES (\w+) (\d+) ([\d.eE+-]+)$")


def read_report(path, mode):
    if not os.path.isfile(path):
        raise ValueError(f"{mode}: no report {path}")
    figures = None
    counts = {}
    annotated = None
    gates = None
    for line in open(path):
        line = line.strip()
        match = REPORT_LINE.match(line)
        if match and match.group(1) == mode:
            names = ("total", "internal", "switching", "leakage", "banks", "window_ns")
            figures = {name: float(value) for name, value in zip(names, match.groups()[1:7])}
            figures["activity"] = match.group(8)
        elif line.startswith("POWER "):
            raise ValueError(f"{mode}: unparsed line in {path}: {line}")
        match = BANK_LINE.match(line)
        if match and match.group(1) == mode:
            counts[match.group(2)] = int(match.group(3))
        match = ANNOTATED_LINE.match(line)
        if match and match.group(1) == mode:
            annotated = (int(match.group(2)), int(match.group(3)))
        match = GATES_LINE.match(line)
        if match and match.group(1) == mode:
            gates = (int(match.group(2)), float(match.group(3)))
        elif line.startswith("GATES "):
            raise ValueError(f"{mode}: unparsed line in {path}: {line}")
    if figures is None:
        raise ValueError(f"{mode}: no POWER line in {path}")
    if set(counts) != set(BANK_SPEC_MW):
        raise ValueError(f"{mode}: bank counts missing in {path}")
    if annotated is None:
        raise ValueError(f"{mode}: no ANNOTATED line in {path}")
    if annotated[1] == 0 or annotated[0] < MIN_ANNOTATED_SHARE * annotated[1]:
        raise ValueError(f"{mode}: {annotated[0]} of {annotated[1]} pins have simulated activity, "
                         f"under {MIN_ANNOTATED_SHARE:.0%}")
    if figures["window_ns"] <= 0:
        raise ValueError(f"{mode}: the activity covers no time")
    if mode == "capture" and abs(figures["window_ns"] - CAPTURE_CYCLE_NS) > 1e-6:
        raise ValueError(f"{mode}: the activity covers {figures['window_ns']} ns, not one tester cycle")
    if mode == "stream":
        start, end = read_window(os.path.join(os.path.dirname(path), "window.txt"))
        if abs(figures["window_ns"] - (end - start) / 1000.0) > 0.05:
            raise ValueError(f"{mode}: the activity covers {figures['window_ns']} ns, not the window's "
                             f"{(end - start) / 1000.0:.3f} ns")
    if gates is None:
        raise ValueError(f"{mode}: no GATES line in {path}")
    figures["counts"] = counts
    figures["annotated"] = annotated
    figures["gates"] = gates
    return figures


def summary(args):
    rows = []
    problems = []
    for mode in MODES:
        try:
            rows.append((mode, read_report(os.path.join(args.dir, mode, "power.txt"), mode)))
        except (OSError, ValueError) as error:
            problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"power_modes: {problem}")
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1

    header = (f"{'mode':<8} {'total_mW':>9} {'internal_mW':>11} {'switching_mW':>12} {'leakage_mW':>10} "
              f"{'banks_lib_mW':>12} {'banks_spec_mW':>13} {'with_spec_mW':>12} {'window_ns':>10} "
              f"{'annotated':>9}  activity")
    lines = [header]
    notes = []
    for mode, figures in rows:
        spec = sum(BANK_SPEC_MW[master] * count for master, count in figures["counts"].items())
        done, pins = figures["annotated"]
        share = 100.0 * done / pins if pins else 0.0
        lines.append(f"{mode:<8} {figures['total']:9.2f} {figures['internal']:11.2f} "
                     f"{figures['switching']:12.2f} {figures['leakage']:10.2f} {figures['banks']:12.2f} "
                     f"{spec:13.1f} {figures['total'] + spec:12.2f} {figures['window_ns']:10.1f} "
                     f"{share:8.1f}%  {figures['activity']}")
        if mode == "capture":
            energy = figures["total"] * figures["window_ns"]
            notes.append(f"capture: {energy:.1f} pJ per capture cycle of {CAPTURE_CYCLE_NS:.0f} ns "
                         f"({figures['total']:.2f} mW at that tester rate), Liberty only")
    gated = [(mode, figures["gates"]) for mode, figures in rows if figures["gates"][0] > 0]
    if gated:
        notes.append("bank clock gates and their ties: " + ", ".join(
            f"{mode} {count} cells {power:.4f} mW" for mode, (count, power) in gated))
    notes.append("func counts the whole workload run; stream counts the same run between its "
                 "FIGURE lines stream_from_ns and stream_to_ns, where valid is high in every cycle")
    notes.append("total, internal, switching and leakage hold the banks' Liberty power; banks_spec is the "
                 "specification's per-bank figure, which with_spec adds")
    write(args.out, "\n".join(lines + [""] + notes) + "\n")
    print("\n".join(lines + [""] + notes))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("prepare", help="simulation inputs from the routed netlist")
    inputs.add_argument("--netlist", required=True)
    inputs.add_argument("--out", required=True)
    activity = commands.add_parser("pins", help="activity of every cell pin from that of its net")
    activity.add_argument("--netlist", required=True)
    activity.add_argument("--activity", required=True)
    activity.add_argument("--scope", required=True)
    activity.add_argument("--out", required=True)
    bounds = commands.add_parser("window", help="the stream window that a workload run printed")
    bounds.add_argument("--log", required=True)
    bounds.add_argument("--out", required=True)
    part = commands.add_parser("difference", help="activity of the stream window from two counts of one run")
    part.add_argument("--window", required=True)
    part.add_argument("--from-saif", required=True)
    part.add_argument("--to-saif", required=True)
    part.add_argument("--logs", nargs="+", required=True)
    part.add_argument("--scope", required=True)
    part.add_argument("--out", required=True)
    table = commands.add_parser("summary", help="one line per mode from the power reports")
    table.add_argument("--dir", required=True)
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    if args.command == "pins":
        return pin_saif(args)
    if args.command == "window":
        return window(args)
    if args.command == "difference":
        return difference(args)
    return summary(args)


if __name__ == "__main__":
    sys.exit(main())
