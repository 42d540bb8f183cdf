"""The 16 coefficient bank clock gates of a routed netlist held open, for the reference run of power."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_modes  # noqa: E402

BANK_GATE = re.compile(r"^g_lane\[(\d+)\]\.u_residue\.u_bank_([ab])_gate\.u_icg$")
BANK_GATES = 16

# The kit's gate model latches the OR of ENA and SE into this wire while CLK is low. Forcing
# it high holds the gate open without touching the enable net, which also drives the bank's
# chip enable.
LATCH_INPUT = "int_fwire_test"


def bank_gates(netlist):
    """{instance: master} of the bank clock gates."""
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
    gates = {}
    for master, instance in pattern.findall(open(netlist).read()):
        name = instance.lstrip("\\")
        if BANK_GATE.match(name):
            if not master.startswith("ICG"):
                sys.exit(f"power_gates_open: {name} is a {master}, not a clock gate cell")
            gates[name] = master
    return gates


def model_text(master):
    for name in power_modes.MODEL_FILES:
        text = open(os.path.join(power_modes.model_dir(), name)).read()
        match = re.search(rf"^module\s+{re.escape(master)}\s*\(.*?^endmodule", text, re.M | re.S)
        if match:
            return match.group(0)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="include file of force statements")
    args = parser.parse_args()

    gates = bank_gates(args.netlist)
    if len(gates) != BANK_GATES:
        sys.exit(f"power_gates_open: {len(gates)} bank clock gates in {args.netlist}, not {BANK_GATES}")

    # LVT and SLVT cells are wrappers around their RVT models (power_modes.py prepare)
    lines = []
    for name in sorted(gates, key=lambda gate: BANK_GATE.match(gate).groups()):
        master = gates[name]
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        model = model_text(base)
        if model is None:
            sys.exit(f"power_gates_open: no model of {base} for {name}")
        if not re.search(rf"^\s*or\s*\(\s*{LATCH_INPUT}\s*,\s*delayed_ENA\s*,\s*delayed_SE\s*\)", model, re.M):
            sys.exit(f"power_gates_open: the model of {base} latches no {LATCH_INPUT} = ENA | SE")
        scope = f"\\{name} " + (".rvt_cell" if base != master else "")
        lines.append(f"force {scope}.{LATCH_INPUT} = 1'b1;")
        lines.append(f'$display("POWER bank gate held open: {name} ({master})");')

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power_gates_open: {len(gates)} bank clock gates held open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
