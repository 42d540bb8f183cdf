# Cardigan-SEQ ECO 1 of speed grade 1200: coefficient bank clock gates on the grade's
# signed-off routed layout, one flat level
include = ["signoff/cardigan_seq_1200_eco1.limits.toml", "signoff/common.toml", "signoff/eco1_bank_gates.toml"]
design = "designs/cardigan_seq_1200_eco1.json"

# the routed layout that is judged; -D layout=DIR judges another copy
[vars]
layout = "build/g1200/eco1/layout/final"

# the patched register-transfer level, synthesized at the grade's period
[files]
synth = "build/g1200/eco1/synth/cardigan_seq.v"
def = "$layout/cardigan_seq.def"
gds = "$layout/cardigan_seq.gds"

# GRADE sets the core period in the constraints (constraints/grades.txt): the grade's own
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "cardigan_seq_1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "cardigan_seq_1200" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "cardigan_seq_1200" }

# The ECO changes the grade's layout only where the gates go in. Ports, pin shapes, pin
# order, the outline and the placement of every cell of the signed-off layout stay. Fill
# cells are excepted: the ECO removes the fill around each bank's clock pin, places the
# gates in those sites and fills again. The netlist, the logic and the clock tree change by
# design (a clock gate in front of each coefficient bank's clock pin, fed from an earlier
# point of the tree), so they are not kept.
[frozen]
start = "build/g1200/layout/final/cardigan_seq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["FILLER_*"]
reason = "fill cells are removed around the bank clock pins and inserted again after the gates are placed"
