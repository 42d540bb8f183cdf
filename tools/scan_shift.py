#!/usr/bin/env python3
"""Scan shift through every chain of the stitched layout and, with --capture, one capture cycle, simulated in Poppy."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

CHECK = "scan_shift"
CAPTURE = "scan_capture"
CHAIN_LINE = re.compile(
    r"^chain (\d+) length (\d+) inverted ([01]) compared (\d+) wrong (\d+) first_wrong (-?\d+)$")
DONE_LINE = re.compile(r"^shifts (\d+) done$")
SDF_LINE = re.compile(r"^\[sdf\] .*IOPATH (\d+) \((\d+) applied\).*parse errors (\d+)")
TIMING_CHECK_LINE = re.compile(r"^\[tchk\] ")
CAPTURE_DONE_LINE = re.compile(r"^capture done shifts (\d+)$")
REFERENCE_DONE_LINE = re.compile(r"^reference done$")
RESET_SYNC = re.compile(r"^u_(core|reg)_reset_sync\.")
PIN_FIELDS = (("in_valid", 1), ("in_phase", 1), ("in_data", 96), ("reg_req", 1), ("reg_we", 1),
              ("reg_addr", 10), ("reg_wdata", 32))
PIN_BITS = sum(width for _, width in PIN_FIELDS)
HELD_PORTS = {"core_rst_n": 1, "reg_rst_n": 1, "scan_en": 0, "core_clk": 0, "reg_clk": 0, "scan_clk": 0}
CELL_FAMILY = re.compile(r"^(TIEHI|TIELO|CKINVDC|INV|BUF|HB\d|NAND|NOR|XNOR|XOR|AND|OR|AOI|AO|OAI|OA)\d*x")
STEER_TRIES = 20
CAPTURE_FILES = ("capture_cells.tsv", "capture_macros.tsv", "capture_gates.tsv", "capture_files.f",
                 "reference_files.f", "load.mem", "state.mem", "inputs.mem", "macros.mem",
                 "capture_loaded.mem", "capture_enables.mem", "capture_taken.mem", "unload.mem",
                 "reference_loaded.mem", "reference_enables.mem", "reference_taken.mem",
                 "capture.log", "reference.log")
MIN_COMPARED_SHARE = 0.95


class CannotRun(Exception):
    pass


def start(command, log_path, env=None):
    log = open(log_path, "w")
    try:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    except OSError:
        log.close()
        raise
    return dict(process=process, log=log, command=command, path=log_path, started=time.time())


def wait(job, timeout):
    try:
        return job["process"].wait(timeout=max(1, timeout - (time.time() - job["started"])))
    except subprocess.TimeoutExpired:
        job["process"].kill()
        job["process"].wait()
        raise CannotRun(f"{job['command'][0]} timed out after {timeout} s (log {job['path']})")
    finally:
        job["log"].close()


def stop(jobs):
    for job in jobs:
        if job["process"].poll() is None:
            job["process"].kill()
            job["process"].wait()
        job["log"].close()


def run(command, log_path, timeout, env=None):
    return wait(start(command, log_path, env), timeout)


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle, indent=2)
        handle.write("\n")


def simulation(work_dir, files, top, threads, plusargs=()):
    return ["poppy", "sim", "-f", os.path.join(work_dir, files),
            "--top", top, "-notimingchecks",
            "-sdf", f"max:{top}.dut={os.path.join(work_dir, 'flops.sdf')}",
            "--threads", str(threads), "--build-threads", str(threads), *plusargs]


def trace_chains(args, work_dir):
    if not os.path.isfile(args.def_file):
        raise CannotRun(f"{args.def_file} is missing")
    os.makedirs(work_dir, exist_ok=True)
    for stale in ("chains.json", "files.f", "sim.log") + CAPTURE_FILES:
        if os.path.exists(os.path.join(work_dir, stale)):
            os.remove(os.path.join(work_dir, stale))

    # chains from the layout
    env = dict(os.environ, CHECK_DEF=args.def_file, CHECK_SCAN_DIR=work_dir)
    if args.fault:
        env["CHECK_FAULT"] = args.fault
    trace_log = os.path.join(work_dir, "trace.log")
    status = run(["openroad", "-exit", "-no_init", "-threads", str(args.threads),
                  "scripts/scan_shift.tcl"], trace_log, args.timeout, env)
    if status != 0 or not os.path.isfile(os.path.join(work_dir, "chains.json")):
        raise CannotRun(f"the chain trace stopped with status {status} (log {trace_log})")
    with open(os.path.join(work_dir, "chains.json")) as handle:
        return json.load(handle)


def shift_results(sim_log, status, trace):
    if status != 0:
        raise CannotRun(f"the simulation stopped with status {status} (log {sim_log})")
    results = {}
    shifts = None
    delays_applied = None
    with open(sim_log) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            chain = CHAIN_LINE.match(line)
            done = DONE_LINE.match(line)
            sdf = SDF_LINE.match(line)
            if chain:
                index, length, inverted, compared, wrong, first_wrong = map(int, chain.groups())
                results[index] = dict(length=length, inverted=inverted, compared=compared,
                                      wrong=wrong, first_wrong=first_wrong)
            elif done:
                shifts = int(done.group(1))
            elif sdf:
                paths, applied, errors = map(int, sdf.groups())
                if errors or applied != paths:
                    raise CannotRun(f"the flip-flop delays were not all applied: {line}")
                delays_applied = applied
            elif not TIMING_CHECK_LINE.match(line):
                raise CannotRun(f"{sim_log} line {number} is not understood: {line}")
    if shifts is None:
        raise CannotRun(f"the simulation did not finish its shifts (log {sim_log})")
    if delays_applied != trace["scan_flops"]:
        raise CannotRun(f"delays on {delays_applied} of {trace['scan_flops']} scan flip-flops")
    return results, shifts


def read_table(path, header):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise CannotRun(f"{path} does not begin with its header")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:]]


def cell_shape(master, pins):
    family = CELL_FAMILY.match(master)
    if family is None:
        return None
    family = family.group(1)
    if family in ("TIEHI", "TIELO"):
        return ("tie", int(family == "TIEHI"))
    if family in ("XOR", "XNOR"):
        return ("xor", int(family == "XNOR"))
    invert = int(family in ("CKINVDC", "INV", "NAND", "NOR", "AOI", "OAI"))
    if family in ("AO", "AOI", "OA", "OAI"):
        groups = {}
        for pin in pins:
            groups.setdefault(pin[0], []).append(pin)
        groups = list(groups.values())
    else:
        groups = [[pin] for pin in pins]
    return ("all" if family in ("AND", "NAND", "OA", "OAI") else "any", groups, invert)


def read_gates(path):
    gates = []
    for row in read_table(path, ["gate", "kind", "net", "detail", "inputs"]):
        if row["kind"] == "gate":
            gates.append(dict(name=row["detail"], enable=row["net"], nets={}, states=[]))
            continue
        gate = gates[int(row["gate"])]
        if row["kind"] == "state":
            gate["states"].append(int(row["detail"]))
        pins = dict(pair.split("=", 1) for pair in (row.get("inputs") or "").split(",") if pair)
        shape = cell_shape(row["detail"], sorted(pins)) if row["kind"] == "cell" else None
        gate["nets"][row["net"]] = (row["kind"], row["detail"], pins, shape)
    return gates


def enable_value(gate, cells, ports):
    known = {}

    def value(net):
        if net not in known:
            kind, detail, pins, shape = gate["nets"].get(net, ("open", "", {}, None))
            known[net] = None
            if kind == "state":
                known[net] = cells[int(detail)]["state"]
            elif kind == "port":
                known[net] = ports.get(detail)
            elif shape and shape[0] == "tie":
                known[net] = shape[1]
            elif shape:
                inputs = {pin: value(source) for pin, source in pins.items()}
                if None in inputs.values():
                    return None
                if shape[0] == "xor":
                    known[net] = (sum(inputs.values()) % 2) ^ shape[1]
                elif shape[0] == "any":
                    known[net] = int(any(all(inputs[pin] for pin in group) for group in shape[1])) ^ shape[2]
                else:
                    known[net] = int(all(any(inputs[pin] for pin in group) for group in shape[1])) ^ shape[2]
        return known[net]

    return value(gate["enable"])


# Values for the free state cells of a cone that drive net to want, found by tracing back
# through the cone and trying the choices of each cell in random order.
def justify(gate, net, want, cells, ports, free, chosen, generator):
    kind, detail, pins, shape = gate["nets"].get(net, ("open", "", {}, None))
    if kind == "state":
        index = int(detail)
        if index not in free:
            return cells[index]["state"] == want
        if chosen.get(index, want) != want:
            return False
        chosen[index] = want
        return True
    if kind == "port":
        return ports.get(detail) == want
    if shape is None:
        return False
    if shape[0] == "tie":
        return shape[1] == want
    if shape[0] == "xor":
        options = [[want ^ shape[1] ^ first, first] for first in (0, 1)]
        generator.shuffle(options)
        sources = [pins[pin] for pin in sorted(pins)]
        plans = [list(zip(sources, values)) for values in options]
    else:
        # an all-of-any cell is the dual of an any-of-all cell
        dual = int(shape[0] == "all")
        target = want ^ shape[2] ^ dual
        groups = [list(group) for group in shape[1]]
        generator.shuffle(groups)
        if target:
            plans = [[(pins[pin], 1 ^ dual) for pin in group] for group in groups]
        else:
            plans = [[]]
            for group in groups:
                pin = generator.choice(group)
                plans[0].append((pins[pin], dual))
    for plan in plans:
        trial = dict(chosen)
        if all(justify(gate, source, value, cells, ports, free, trial, generator) for source, value in plan):
            chosen.clear()
            chosen.update(trial)
            return True
    return False


def port_values(word):
    ports = dict(HELD_PORTS)
    position = PIN_BITS
    for name, width in PIN_FIELDS:
        position -= width
        for bit in range(width):
            ports[name if width == 1 else f"{name}[{bit}]"] = (word >> (position + bit)) & 1
    return ports


def capture_plan(args, work_dir, trace):
    if trace["problems"]:
        raise CannotRun(f"the chains can not be loaded: {trace['problems'][0]}")
    cells = read_table(os.path.join(work_dir, "capture_cells.tsv"),
                       ["index", "name", "master", "chain", "position", "load_flip", "unload_flip", "gate"])
    macros = read_table(os.path.join(work_dir, "capture_macros.tsv"), ["index", "name", "master", "width"])
    lengths = {int(index): facts["length"] for index, facts in trace["chains"].items()}
    chains = max(lengths) + 1
    shifts = max(lengths.values())
    seen = set()
    for cell in cells:
        for key in ("chain", "position", "load_flip", "unload_flip", "gate"):
            cell[key] = int(cell[key])
        if cell["chain"] >= 0:
            if not 0 <= cell["position"] < lengths.get(cell["chain"], 0):
                raise CannotRun(f"{cell['name']} is at position {cell['position']} of chain {cell['chain']}")
            seen.add((cell["chain"], cell["position"]))
    chainable = trace["scan_flops"] - trace.get("spare_flops", 0)
    if len(seen) != sum(lengths.values()) or len(seen) != chainable:
        raise CannotRun(f"{len(seen)} chain positions in the cell table, "
                        f"{sum(lengths.values())} in the trace, {chainable} scan flip-flops")

    # Reset synchronizers are on no chain. With both resets high through the load every stage,
    # the cleared ones and the last one that follows them, is released (QN low), and the
    # capture run's sample before the pulse confirms it.
    generator = random.Random(args.seed)
    for cell in cells:
        if cell["chain"] >= 0:
            cell["state"] = generator.getrandbits(1)
        elif RESET_SYNC.match(cell["name"]) and cell["master"].startswith(("DFFASRHQN", "DFFHQN")):
            cell["state"] = 0
        else:
            raise CannotRun(f"{cell['name']} is on no chain and its state at capture is not known")

    inputs = generator.getrandbits(PIN_BITS)
    words = [generator.getrandbits(int(macro["width"])) for macro in macros]

    # Random states leave nearly every clock gate open, so half of them, drawn by the seed,
    # get their enable cone set to close the gate. scan_mode is in no cone.
    ports = port_values(inputs)
    gates = read_gates(os.path.join(work_dir, "capture_gates.tsv"))
    closing = sorted(generator.sample(range(len(gates)), len(gates) // 2))
    fixed = set()
    for index in closing:
        gate = gates[index]
        free = {cell for cell in gate["states"] if cells[cell]["chain"] >= 0 and cell not in fixed}
        for _ in range(STEER_TRIES):
            chosen = {}
            if justify(gate, gate["enable"], 0, cells, ports, free, chosen, generator):
                for cell, value in chosen.items():
                    cells[cell]["state"] = value
                break
        fixed.update(gate["states"])
    for gate in gates:
        gate["planned"] = enable_value(gate, cells, ports)

    load = [[0] * chains for _ in range(shifts)]
    for cell in cells:
        if cell["chain"] >= 0:
            load[shifts - 1 - cell["position"]][cell["chain"]] = cell["state"] ^ cell["load_flip"]
    with open(os.path.join(work_dir, "load.mem"), "w") as handle:
        for row in load:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    with open(os.path.join(work_dir, "state.mem"), "w") as handle:
        handle.write("".join(f"{cell['state']}\n" for cell in cells))
    with open(os.path.join(work_dir, "inputs.mem"), "w") as handle:
        handle.write(f"{inputs:0{(PIN_BITS + 3) // 4}x}\n")
    with open(os.path.join(work_dir, "macros.mem"), "w") as handle:
        handle.write("".join(f"{word:016x}\n" for word in words))
    return dict(cells=cells, lengths=lengths, chains=chains, shifts=shifts, macros=len(macros),
                gates=gates, closing=closing)


def run_log(path, status, done_line, trace):
    if status != 0:
        raise CannotRun(f"the simulation stopped with status {status} (log {path})")
    done = None
    delays_applied = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            sdf = SDF_LINE.match(line)
            if done_line.match(line):
                done = done_line.match(line)
            elif sdf:
                paths, applied, errors = map(int, sdf.groups())
                if errors or applied != paths:
                    raise CannotRun(f"the flip-flop delays were not all applied: {line}")
                delays_applied = applied
            elif not TIMING_CHECK_LINE.match(line):
                raise CannotRun(f"{path} line {number} is not understood: {line}")
    if done is None:
        raise CannotRun(f"the simulation did not finish (log {path})")
    if delays_applied != trace["scan_flops"]:
        raise CannotRun(f"delays on {delays_applied} of {trace['scan_flops']} scan flip-flops (log {path})")
    return done


def read_bits(path, rows, width):
    if not os.path.isfile(path):
        raise CannotRun(f"{path} was not written")
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != rows or any(not re.fullmatch(f"[01xz]{{{width}}}", line) for line in lines):
        raise CannotRun(f"{path} does not hold {rows} rows of {width} bits")
    return lines


def capture_results(work_dir, plan):
    cells = plan["cells"]
    count = len(cells)
    loaded = read_bits(os.path.join(work_dir, "capture_loaded.mem"), count, 1)
    direct = read_bits(os.path.join(work_dir, "capture_taken.mem"), count, 1)
    deposited = read_bits(os.path.join(work_dir, "reference_loaded.mem"), count, 1)
    expected = read_bits(os.path.join(work_dir, "reference_taken.mem"), count, 1)
    unload = read_bits(os.path.join(work_dir, "unload.mem"), plan["shifts"], plan["chains"])
    gates = plan["gates"]
    enables = read_bits(os.path.join(work_dir, "reference_enables.mem"), len(gates), 1)
    capture_enables = read_bits(os.path.join(work_dir, "capture_enables.mem"), len(gates), 1)
    closed = {index for index, value in enumerate(enables) if value == "0"}

    load_wrong = [cell["name"] for cell, value in zip(cells, loaded) if value != str(cell["state"])]
    deposit_wrong = [cell["name"] for cell, value in zip(cells, deposited) if value != str(cell["state"])]
    compared = 0
    changed = 0
    holding = 0
    wrong = []
    masked = {}
    for cell, want, sample in zip(cells, expected, direct):
        if cell["chain"] < 0:
            masked.setdefault("not on a chain", []).append(cell["name"])
            continue
        if want not in "01":
            masked.setdefault("unknown after the functional step", []).append(cell["name"])
            continue
        shift = plan["lengths"][cell["chain"]] - 1 - cell["position"]
        out = unload[shift][plan["chains"] - 1 - cell["chain"]]
        got = str(int(out) ^ cell["unload_flip"]) if out in "01" else out
        compared += 1
        changed += want != str(cell["state"])
        holding += cell["gate"] in closed
        if got != want:
            wrong.append(dict(name=cell["name"], chain=cell["chain"], position=cell["position"],
                              loaded=cell["state"], expected=want, unloaded=got, sampled=sample))
    gate_rows = [dict(name=gate["name"], steered=index in plan["closing"], planned=gate["planned"],
                      reference=enables[index], capture=capture_enables[index],
                      cells=sum(cell["gate"] == index for cell in cells))
                  for index, gate in enumerate(gates)]
    return dict(compared=compared, changed=changed, holding=holding, wrong=wrong, masked=masked,
                load_wrong=load_wrong, deposit_wrong=deposit_wrong, gates=gate_rows,
                closed=len(closed), enables_differ=enables != capture_enables)


def report_shift(args, paths, trace, results, shifts, seconds):
    result_path, pending_path = paths
    rows = list(trace["problems"])
    chains = {int(index): facts for index, facts in trace["chains"].items()}
    passed = 0
    for index, facts in sorted(chains.items()):
        if any(row.startswith(f"scan_chain_{index} ") for row in rows):
            continue
        result = results.get(index)
        due = shifts - facts["length"] + 1
        if result is None or result["length"] != facts["length"] or result["compared"] != due:
            rows.append(f"scan_chain_{index}  not compared in the simulation; "
                        "the testbench and the trace disagree")
        elif result["wrong"]:
            rows.append(f"scan_chain_{index}  {result['wrong']} of {result['compared']} bits wrong at "
                        f"scan_out[{index}] behind {facts['length']} flip-flops, the first at shift "
                        f"{result['first_wrong']}; the chain does not shift")
        else:
            passed += 1
    verdict = "PASS" if not rows and passed == len(chains) and chains else "FAIL"

    # The compact derivative's spare flip-flops, tied and on no chain, are counted apart.
    spares = {"spare_flops": trace["spare_flops"]} if "spare_flops" in trace else {}
    write_json(result_path, {
        "check": CHECK,
        "verdict": verdict,
        "def": args.def_file,
        "fault": args.fault or "",
        "mode": "scan_mode=1 scan_en=1, scan_clk at 10 ns, flip-flops from unknown",
        "scan_flops": trace["scan_flops"],
        "chained_flops": trace["chained_flops"],
        **spares,
        "chains": len(chains),
        "chains_passed": passed,
        "shifts": shifts,
        "renamed_nets": trace["renamed_nets"],
        "seconds": seconds,
        "per_chain": {str(index): dict(chains[index], **{key: value for key, value in results.get(index, {}).items()
                                                      if key in ("compared", "wrong", "first_wrong")})
                      for index in sorted(chains)},
        "misses": rows,
    })
    with open(pending_path, "w") as handle:
        for row in rows:
            handle.write(row + "\n")
            print(row)
    wrong = sum(result["wrong"] for result in results.values())
    fault_note = f" fault {args.fault}" if args.fault else ""
    spare_note = f" spare flops {spares['spare_flops']} tied" if spares else ""
    print(f"CHECK {CHECK} {verdict} chains {passed}/{len(chains)} flops "
          f"{trace['chained_flops']}/{trace['scan_flops'] - spares.get('spare_flops', 0)} shifts {shifts} "
          f"wrong bits {wrong} renamed nets {len(trace['renamed_nets'])}{spare_note}{fault_note}")
    return verdict == "PASS"


def report_capture(args, paths, plan, found, seconds):
    result_path, pending_path = paths
    cells = len(plan["cells"])
    masked = sum(len(names) for names in found["masked"].values())
    rows = []
    if found["load_wrong"]:
        rows.append(f"scan_capture  {len(found['load_wrong'])} of {cells} cells did not hold the loaded "
                    f"state before the pulse, such as {found['load_wrong'][0]}")
    if found["deposit_wrong"]:
        rows.append(f"scan_capture  {len(found['deposit_wrong'])} of {cells} deposits did not take in the "
                    f"functional step, such as {found['deposit_wrong'][0]}")
    if found["wrong"]:
        first = found["wrong"][0]
        rows.append(f"scan_capture  {len(found['wrong'])} of {found['compared']} flip-flops wrong after the "
                    f"capture pulse, such as {first['name']} (chain {first['chain']} position "
                    f"{first['position']}: functional step {first['expected']}, unloaded {first['unloaded']}, "
                    f"read at the flip-flop {first['sampled']})")
    if found["enables_differ"]:
        rows.append("scan_capture  the clock gate enables before the pulse differ between the runs")
    if found["gates"] and not found["closed"]:
        rows.append(f"scan_capture  none of {len(found['gates'])} clock gates was closed at the pulse, "
                    "so holding behind a gate was not compared")
    if found["compared"] < MIN_COMPARED_SHARE * cells:
        rows.append(f"scan_capture  {found['compared']} of {cells} cells compared, under "
                    f"{MIN_COMPARED_SHARE:.0%}")
    verdict = "PASS" if not rows else "FAIL"

    write_json(result_path, {
        "check": CAPTURE,
        "verdict": verdict,
        "def": args.def_file,
        "fault": args.fault or "",
        "seed": args.seed,
        "mode": "scan_mode=1: load with scan_en=1, one scan_clk pulse with scan_en=0, unload; "
                "reference: scan_mode=0, deposited state, one pulse on core_clk and reg_clk together",
        "state_cells": cells,
        "macros": plan["macros"],
        "shifts": plan["shifts"],
        "compared": found["compared"],
        "wrong": len(found["wrong"]),
        "masked": masked,
        "changed": found["changed"],
        "held_behind_closed_gates": found["holding"],
        "gates_closed": found["closed"],
        "gates": found["gates"],
        "load_wrong": len(found["load_wrong"]),
        "deposit_wrong": len(found["deposit_wrong"]),
        "masked_by_reason": found["masked"],
        "wrong_cells": found["wrong"][:50],
        "seconds": seconds,
        "misses": rows,
    })
    with open(pending_path, "w") as handle:
        for row in rows:
            handle.write(row + "\n")
            print(row)
    for reason, names in sorted(found["masked"].items()):
        print(f"masked {len(names)} {reason}: {' '.join(names[:4])}{' ...' if len(names) > 4 else ''}")
    fault_note = f" fault {args.fault}" if args.fault else ""
    print(f"CHECK {CAPTURE} {verdict} compared {found['compared']} wrong {len(found['wrong'])} "
          f"masked {masked} of {cells} cells, changed {found['changed']}, gates closed "
          f"{found['closed']}/{len(found['gates'])} holding {found['holding']}, "
          f"load wrong {len(found['load_wrong'])}, seed {args.seed}{fault_note}")
    return verdict == "PASS"


def cannot_run(check, paths, error):
    result_path, pending_path = paths
    write_json(result_path, {"check": check, "verdict": "FAIL", "error": str(error)})
    with open(pending_path, "w") as handle:
        handle.write(f"{check}  not simulated; {error}\n")
    print(f"CHECK {check} FAIL cannot run: {error}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--fault", choices=["se_tied", "cut_link", "capture_flip", "gate_open", "spare_loose"])
    parser.add_argument("--capture", action="store_true",
                        help="also one capture cycle (implied by capture_flip and gate_open)")
    parser.add_argument("--seed", type=int, default=1, help="of the loaded state, the inputs and the macro words")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each step")
    args = parser.parse_args()
    capture = args.capture or args.fault in ("capture_flip", "gate_open")

    suffix = ".fault" if args.fault else ""
    work_dir = os.path.join(args.out, CHECK + suffix)
    checks = {CHECK: None}
    if capture:
        checks[CAPTURE] = None
    os.makedirs(args.out, exist_ok=True)
    for check in checks:
        paths = (os.path.join(args.out, f"{check}{suffix}.json"), os.path.join(args.out, f"{check}{suffix}.pending"))
        checks[check] = paths
        write_json(paths[0], {"check": check, "verdict": "FAIL", "error": "did not finish"})
        with open(paths[1], "w") as handle:
            handle.write(f"{check}  not simulated; the run did not finish\n")

    started = time.time()
    try:
        trace = trace_chains(args, work_dir)
    except (CannotRun, OSError, ValueError, KeyError) as error:
        for check, paths in checks.items():
            cannot_run(check, paths, error)
        return 1

    plan = None
    plan_error = None
    if capture:
        try:
            plan = capture_plan(args, work_dir, trace)
        except (CannotRun, OSError, ValueError, KeyError) as error:
            plan_error = error

    # The capture run takes as long as the shift run, so they go side by side on half the threads.
    threads = max(1, args.threads // 2) if plan else args.threads
    jobs = {}
    passed = []
    try:
        jobs["shift"] = start(simulation(work_dir, "files.f", "scan_shift_tb", threads),
                              os.path.join(work_dir, "sim.log"))
        if plan:
            plus = [f"+work={work_dir}"]
            jobs["capture"] = start(simulation(work_dir, "capture_files.f", "scan_capture_tb",
                                               max(1, args.threads - threads), plus),
                                    os.path.join(work_dir, "capture.log"))

        try:
            results, shifts = shift_results(os.path.join(work_dir, "sim.log"),
                                            wait(jobs["shift"], args.timeout), trace)
            passed.append(report_shift(args, checks[CHECK], trace, results, shifts,
                                       round(time.time() - started)))
        except (CannotRun, OSError, ValueError, KeyError) as error:
            passed.append(cannot_run(CHECK, checks[CHECK], error))

        if capture and not plan:
            passed.append(cannot_run(CAPTURE, checks[CAPTURE], plan_error))
        elif capture:
            try:
                jobs["reference"] = start(simulation(work_dir, "reference_files.f", "scan_capture_reference_tb",
                                                     threads, plus),
                                          os.path.join(work_dir, "reference.log"))
                run_log(os.path.join(work_dir, "reference.log"), wait(jobs["reference"], args.timeout),
                        REFERENCE_DONE_LINE, trace)
                done = run_log(os.path.join(work_dir, "capture.log"), wait(jobs["capture"], args.timeout),
                               CAPTURE_DONE_LINE, trace)
                if int(done.group(1)) != plan["shifts"]:
                    raise CannotRun(f"the capture run shifted {done.group(1)} times, not {plan['shifts']}")
                found = capture_results(work_dir, plan)
                passed.append(report_capture(args, checks[CAPTURE], plan, found, round(time.time() - started)))
            except (CannotRun, OSError, ValueError, KeyError) as error:
                passed.append(cannot_run(CAPTURE, checks[CAPTURE], error))
    finally:
        stop(jobs.values())
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
