# Plants a deliberate fault: the westmost leaf buffer of the compact derivative's clock tree moves to the far east
# corner of its core.
# Both of its nets follow it, on M4 east and then on M5 north or south, from
# the old pin access to the new one, so that the extracted clock wires are
# real and long and no net is left open. The bridges cross other nets' wires
# on the same layers, which the extraction sees only as coupling.

import os
import re
import sys

# the derivative's build folder
BUILD = sys.argv[1] if len(sys.argv) > 1 else "build/compact"
DEF_FILE = f"{BUILD}/layout/final/cardigan_seq.def"
if "PLATFORM_DIR" not in os.environ:
    sys.exit("PLATFORM_DIR names no kit platform; the Makefile sets it")
LEF_DIR = os.path.join(os.environ["PLATFORM_DIR"], "lef")
SITE = 54
ROW_PAIR = 540
UP = {"M1": "VIA12", "M2": "VIA23", "M3": "VIA34"}


def read_cell(master):
    """Size and pin shapes of a cell, in database units, by pin and layer."""
    for name in sorted(os.listdir(LEF_DIR)):
        if not name.endswith(".lef"):
            continue
        with open(os.path.join(LEF_DIR, name)) as handle:
            match = re.search(rf"^MACRO {re.escape(master)}\s(.*?)^END {re.escape(master)}\s", handle.read(),
                              re.S | re.M)
        if not match:
            continue
        body = match.group(1)
        width, height = (round(float(value) * 1000) for value in
                         re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
        pins = {}
        for pin, pin_body in re.findall(r"^  PIN (\S+)(.*?)^  END \1", body, re.S | re.M):
            layer = None
            for line in pin_body.splitlines():
                line = line.split()
                if line[:1] == ["LAYER"]:
                    layer = line[1]
                elif line[:1] == ["RECT"]:
                    box = [round(float(value) * 1000) for value in line[1:5]]
                    pins.setdefault(pin, []).append((layer, box))
        return width, height, pins
    sys.exit(f"no LEF view of {master} in {LEF_DIR}")


def place_box(box, orient, width, height):
    x0, y0, x1, y1 = box
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return x0, y0, x1, y1


# The derivative's outline is the one that flow/config.mk sets for the compact outline, not the first.
with open("flow/config.mk") as handle:
    settings = re.search(r"^ifneq \(\$\(COMPACT_OUTLINE\),\)\n(.*?)^endif", handle.read(), re.S | re.M)
core_area = settings and re.search(r"^export CORE_AREA = (\S+) (\S+) (\S+) (\S+)", settings.group(1), re.M)
if not core_area:
    sys.exit("flow/config.mk sets no CORE_AREA for the compact outline")
core = [round(float(value) * 1000) for value in core_area.groups()]

with open(DEF_FILE) as handle:
    text = handle.read()

# leaf buffers and the nets of every instance
nets_start = text.index("\nNETS ")
placed = {}
for match in re.finditer(r"^    - (clkbuf_leaf_\S+) (\S+) (?:\+ SOURCE \S+ )?\+ PLACED \( (\d+) (\d+) \) (\S+) ;$",
                         text[:nets_start], re.M):
    name, master, x, y, orient = match.groups()
    placed[name] = (master, int(x), int(y), orient, match.start(), match.end())
if not placed:
    sys.exit(f"no placed clkbuf_leaf buffer in {DEF_FILE}")

pins_of = {}
for match in re.finditer(r"^    - (\S+) (.*?;)[ \t]*$", text[nets_start:], re.S | re.M):
    span = (nets_start + match.start(), nets_start + match.end())
    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+ ROUTED")[0]):
        pins_of.setdefault(inst, []).append((pin, match.group(1), span))

victim = min(placed, key=lambda name: (placed[name][1], name))
master, x, y, orient, start, end = placed[victim]
width, height, shapes = read_cell(master)
shift = (core[2] - width - x) // SITE * SITE

# Rows alternate in orientation, so the cell moves by whole pairs of rows.
if y - core[1] > core[3] - height - y:
    rise = -((y - core[1]) // ROW_PAIR * ROW_PAIR)
else:
    rise = (core[3] - height - y) // ROW_PAIR * ROW_PAIR

# Each pin's access is the first via or M2 wire end of its net on one of its shapes.
edits = {start: (end, text[start:end].replace(f"( {x} {y} )", f"( {x + shift} {y + rise} )"))}
for pin, net, (net_start, net_end) in pins_of[victim]:
    net_end, statement = edits.get(net_start, (net_end, text[net_start:net_end]))
    points = [(layer, int(px), int(py), kind.startswith("VIA")) for layer, px, py, kind in
              re.findall(r"NEW (M1|M2) \( (\d+) (\d+) \) (VIA12|VIA23|\( \d+ \* \))", statement)]
    access = None
    for layer, box in shapes.get(pin, []):
        x0, y0, x1, y1 = place_box(box, orient, width, height)
        for point_layer, px, py, via in points:
            if point_layer == layer and x + x0 <= px <= x + x1 and y + y0 <= py <= y + y1:
                access = (layer, px, py, via)
                break
        if access:
            break
    if not access:
        sys.exit(f"no access to {victim}/{pin} in the routing of {net}")
    layer, px, py, via = access
    stack = ["M1", "M2", "M3"][["M1", "M2", "M3"].index(layer):]
    bridge = "".join(f"\n      NEW {level} ( {px} {py} ) {UP[level]}" for level in stack[1 if via else 0:])
    bridge += (f"\n      NEW M4 ( {px} {py} ) ( {px + shift} * )\n      NEW M4 ( {px + shift} {py} ) VIA45"
               f"\n      NEW M5 ( {px + shift} {py} ) ( * {py + rise} )"
               f"\n      NEW M4 ( {px + shift} {py + rise} ) VIA45")
    bridge += "".join(f"\n      NEW {level} ( {px + shift} {py + rise} ) {UP[level]}" for level in reversed(stack))
    edits[net_start] = (net_end, re.sub(r"\s*;[ \t]*$", bridge + " ;", statement))

for edit_start in sorted(edits, reverse=True):
    edit_end, replacement = edits[edit_start]
    text = text[:edit_start] + replacement + text[edit_end:]

with open(DEF_FILE, "w") as handle:
    handle.write(text)
print(f"moved {victim} ({master}) by {shift / 1000:.3f} um east and {rise / 1000:.3f} um north, "
      f"to ({(x + shift) / 1000:.3f}, {(y + rise) / 1000:.3f}) um, with {len(pins_of[victim])} nets")
