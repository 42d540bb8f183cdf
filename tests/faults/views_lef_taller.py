#!/usr/bin/env python3
"""Plants a deliberate fault: the built abstract one row taller than the block."""

import re
import sys

# the speed grade's build folder, build/ by default
BUILD = sys.argv[1] if len(sys.argv) > 1 else "build"
PATH = f"{BUILD}/views/cardigan_seq.lef"

with open(PATH) as handle:
    text = handle.read()
spoiled, count = re.subn(r"^(  SIZE [0-9.]+ BY )[0-9.]+ ;", r"\g<1>119.07 ;", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{PATH}: no SIZE line to spoil")
with open(PATH, "w") as handle:
    handle.write(spoiled)
print(f"{PATH}: height set to 119.07 um")
