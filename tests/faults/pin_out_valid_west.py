# Plants a deliberate fault: out_valid is placed on the west edge, among the inputs, in the placed DEF of the final run.

import re
import sys

# the speed grade's build folder, build/ by default
BUILD = sys.argv[1] if len(sys.argv) > 1 else "build"
with open(f"{BUILD}/layout/final/run.txt") as handle:
    run = handle.read().strip()
def_file = f"{BUILD}/layout/results/asap7/cardigan_seq/{run}/3_place.def"

with open(def_file) as handle:
    text = handle.read()

# The pin keeps its height, layer and orientation.
text, count = re.subn(r"^(    - out_valid \+ NET out_valid [^;]*?\+ (?:FIXED|PLACED) \( )\d+( \d+ \))",
                      r"\g<1>42\2", text, count=1, flags=re.M)
if count != 1:
    raise SystemExit(f"no placed out_valid pin in {def_file}")

with open(def_file, "w") as handle:
    handle.write(text)
print(f"out_valid moved to the west edge in {def_file}")
