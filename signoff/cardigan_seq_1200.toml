# Cardigan-SEQ speed grade 1200 sign-off, one flat level
include = ["signoff/cardigan_seq_1200.limits.toml", "signoff/common.toml"]
design = "designs/cardigan_seq_1200.json"

# the routed layout that is judged; -D layout=DIR judges another copy
[vars]
layout = "build/g1200/layout/final"

[files]
synth = "build/g1200/synth/cardigan_seq.v"
def = "$layout/cardigan_seq.def"
gds = "$layout/cardigan_seq.gds"

# GRADE sets the core period in the constraints (constraints/grades.txt)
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

# the grade's design description, which make grade-design writes from design.json and
# constraints/grades.txt
[[rebuilt]]
committed = "designs/cardigan_seq_1200.json"
built = "build/g1200/design.json"
