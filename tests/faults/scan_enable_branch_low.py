# Plants a deliberate fault: one buffer of the scan_en tree in the routed DEF takes its input from a tie-low cell.

import re
import sys

# the speed grade's build folder, build/ by default
BUILD = sys.argv[1] if len(sys.argv) > 1 else "build"
DEF_FILE = f"{BUILD}/layout/final/cardigan_seq.def"

with open(DEF_FILE) as handle:
    text = handle.read()

# masters by instance
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
masters = dict(re.findall(r"^    - (\S+) (\S+) ", components, flags=re.M))

# connections by net
start = text.index("\nNETS ")
end = text.index("\nEND NETS")
records = re.split(r"\n(?=    - )", text[start:end])
nets = {}
for number, record in enumerate(records):
    match = re.match(r"    - (\S+) ", record)
    if match:
        connections = re.findall(r"\( (\S+) (\S+) \)", record.split(" + ", 1)[0])
        nets[match.group(1)] = (number, connections)

# buffers of the scan_en tree, from the port on
drivers = {}
for name, (number, connections) in nets.items():
    for instance, pin in connections:
        if pin == "Y":
            drivers[instance] = name
tree = []
pending = ["scan_en"]
while pending:
    net = pending.pop()
    for instance, pin in nets[net][1]:
        if pin == "A" and re.match(r"(BUF|HB)", masters.get(instance, "")) and instance in drivers:
            tree.append((instance, net))
            pending.append(drivers[instance])

# The buffer with the most scan enables on its output is cut from the tree, so its whole
# branch sees scan_en low through the shift.
def scan_enables(buffer):
    return sum(pin == "SE" and masters.get(instance, "").startswith("SDF") for instance, pin in nets[drivers[buffer]][1])

buffer, old_net = max(tree, key=lambda entry: (scan_enables(entry[0]), entry[0]))
tie_net = min(name for name, (number, connections) in nets.items()
              if any(pin == "L" and masters.get(instance, "").startswith("TIELO") for instance, pin in connections))

link = f" ( {buffer} A )"
old_number = nets[old_net][0]
tie_number = nets[tie_net][0]
if records[old_number].count(link) != 1:
    raise SystemExit(f"no single {link.strip()} on net {old_net}")
records[old_number] = records[old_number].replace(link, "", 1)
tie_driver = re.search(r"\( \S+ L \)", records[tie_number])
records[tie_number] = records[tie_number][:tie_driver.end()] + link + records[tie_number][tie_driver.end():]

text = text[:start] + "\n".join(records) + text[end:]
with open(DEF_FILE, "w") as handle:
    handle.write(text)
print(f"{buffer} moved from {old_net} to the tie-low net {tie_net}, "
      f"{scan_enables(buffer)} scan enables on its output")
