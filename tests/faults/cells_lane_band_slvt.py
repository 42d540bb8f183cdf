# Plants a deliberate fault: every logic cell of the lane band in the routed DEF becomes its SLVT twin.

import os
import re
import sys

# the speed grade's build folder, build/ by default
BUILD = sys.argv[1] if len(sys.argv) > 1 else "build"
DEF_FILE = f"{BUILD}/layout/final/cardigan_seq.def"
if "PLATFORM_DIR" not in os.environ:
    sys.exit("PLATFORM_DIR names no kit platform; the Makefile sets it")
SLVT_LEF = os.path.join(os.environ["PLATFORM_DIR"], "lef/asap7sc7p5t_28_SL_1x_220121a.lef")

with open(SLVT_LEF) as handle:
    slvt = set(re.findall(r"^MACRO (\S+)", handle.read(), re.M))

# lane band, the west 30% of the core
with open("flow/config.mk") as handle:
    x0, _, x1, _ = (float(value) * 1000 for value in
                    re.search(r"^export CORE_AREA = (\S+) (\S+) (\S+) (\S+)", handle.read(), re.M).groups())
band_east = x0 + 0.30 * (x1 - x0)

with open(DEF_FILE) as handle:
    text = handle.read()

swapped = 0


def swap(match):
    global swapped
    function, x = match.group(2), int(match.group(4))
    twin = f"{function}_ASAP7_75t_SL"
    if x >= band_east or twin not in slvt or function.startswith(("TAPCELL", "FILLER", "DECAP")):
        return match.group(0)
    swapped += 1
    return f"{match.group(1)}{twin}{match.group(3)}"


components = text.index("\nCOMPONENTS ")
nets = text.index("\nEND COMPONENTS")
text = text[:components] + re.sub(r"^(    - \S+ )(\S+)_ASAP7_75t_[RL]( .*?PLACED \( (\d+) \d+ \).*)$", swap,
                                  text[components:nets], flags=re.M) + text[nets:]

with open(DEF_FILE, "w") as handle:
    handle.write(text)
print(f"{swapped} cells west of x {band_east / 1000:.3f} um made SLVT")
