# Plants a deliberate fault: every hold buffer in the routed DEF is sized up to BUFx24.

import re
import sys

# the speed grade's build folder, build/ by default
BUILD = sys.argv[1] if len(sys.argv) > 1 else "build"
DEF_FILE = f"{BUILD}/layout/final/cardigan_seq.def"

with open(DEF_FILE) as handle:
    text = handle.read()

# Hold repair names each buffer that it adds hold followed by a serial number.
components = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
block, count = re.subn(r"^(    - hold\d+ )BUFx\w+_ASAP7_75t_(R|L|SL) ", r"\1BUFx24_ASAP7_75t_\2 ",
                       text[components:end], flags=re.M)
text = text[:components] + block + text[end:]

with open(DEF_FILE, "w") as handle:
    handle.write(text)
print(f"{count} hold buffers sized up to BUFx24")
