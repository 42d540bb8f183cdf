# Cardigan-SEQ ECO 1 of speed grade 1200: coefficient bank clock gates on the grade's
# signed-off routed layout, one flat level
include = ["signoff/cardigan_seq_1200_eco1.limits.toml", "signoff/common.toml", "signoff/eco1_bank_gates.toml", "signoff/bank_gate_bench.toml"]
design = "designs/cardigan_seq_1200_eco1.json"

# the routed layout that is judged; -D layout=DIR judges another copy
[vars]
# the bench run whose stream the power and drop checks read
workload_run = "test=workload"
layout = "build/g1200/eco1/layout/final"

# the level that the shared faults pass to make
grade = "cardigan_seq_1200"
eco = "eco1"
patched_copy = "eco-rtl"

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
# order, the outline and the placement of every cell of the signed-off layout stay. The fill
# around each bank's clock pin is removed and inserted again once the gates are placed; the
# placement comparison counts no fill cell as changed, so fill needs no exception here (an
# exception for FILLER_* matched no change and failed). The netlist, the logic and the clock
# tree change by design: a clock gate for each coefficient bank beside its leaf buffer, and
# the bank branch moved up the tree, so they are not kept.
[frozen]
start = "build/g1200/layout/final/cardigan_seq.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO adds the 16 bank clock gates and their ties (and, where the stage keeps one, a buffer that feeds the bank clock branch), rewires the bank clock branch and reroutes the touched nets; every cell of the start keeps its place"

# the design description, written from design.json, the grade's period and the patched copy
[[rebuilt]]
committed = "designs/cardigan_seq_1200_eco1.json"
built = "build/g1200/eco1/design.json"

# the level's views that the top reads, as make ECO=eco1 views builds them and views-update
# commits them
[[rebuilt]]
committed = "views/cardigan_seq_1200_eco1/cardigan_seq.lef"
built = "build/g1200/eco1/views/cardigan_seq.lef"

[[rebuilt]]
committed = "views/cardigan_seq_1200_eco1/cardigan_seq_*.lib"
built = "build/g1200/eco1/views/cardigan_seq_*.lib"

[[rebuilt]]
committed = "views/cardigan_seq_1200_eco1/cardigan_seq_*.sdc"
built = "build/g1200/eco1/views/cardigan_seq_*.sdc"

# faults of the own checks on the ECO layout
[[fault]]
name = "clock_tree_leaf_far"
build = "make --no-print-directory GRADE=cardigan_seq_1200 ECO=eco1 fault-clock_leaf_far"
command = "make GRADE=cardigan_seq_1200 ECO=eco1 check-clock-tree"
says = "clock_skew"
needs = ["build/g1200/eco1/layout/final/cardigan_seq.def"]

[[fault]]
name = "cells_lane_band_slvt"
build = "make --no-print-directory GRADE=cardigan_seq_1200 ECO=eco1 fault-cells_lane_band_slvt"
command = "make GRADE=cardigan_seq_1200 ECO=eco1 check-cells"
says = "slvt_share"
needs = ["build/g1200/eco1/layout/final/cardigan_seq.def"]

[[fault]]
name = "cells_hold_upsized"
build = "make --no-print-directory GRADE=cardigan_seq_1200 ECO=eco1 fault-cells_hold_upsized"
command = "make GRADE=cardigan_seq_1200 ECO=eco1 check-cells"
says = "hold_buffer_area"
needs = ["build/g1200/eco1/layout/final/cardigan_seq.def"]

# The scan check traces the chains in the routed DEF alone.
[[fault]]
name = "scan_enable_branch_low"
build = "make --no-print-directory GRADE=cardigan_seq_1200 ECO=eco1 fault-scan_enable_branch_low"
command = "make GRADE=cardigan_seq_1200 ECO=eco1 check-scan"
says = "the chain does not shift"
needs = ["build/g1200/eco1/layout/final/cardigan_seq.def"]

# The offset check reads the parasitics that the clock tree check extracts, the netlist of
# the grade's run that the ECO starts from, and the reference run laid out with every
# offset at 0 ps.
[[fault]]
name = "offsets_bank_late"
patch = "tests/faults/offset_bank_late.patch"
command = "make GRADE=cardigan_seq_1200 ECO=eco1 check-clock-tree check-offsets"
says = "offset_built"
needs = ["build/g1200/eco1/layout/final/cardigan_seq.def", "build/g1200/layout/results/asap7/cardigan_seq/g1200/1_2_yosys.v", "build/g1200/layout/results/asap7/cardigan_seq/offsets_zero/1_2_yosys.v", "build/g1200/layout/results/asap7/cardigan_seq/offsets_zero/6_final.def"]
release = true

# The offset check also enters each bank clock gate's clock pin and fails on one beyond
# the offset limit.
[[fault]]
name = "offsets_gate_late"
patch = "tests/faults/offset_gate_late.patch"
command = "make GRADE=cardigan_seq_1200 ECO=eco1 check-clock-tree check-offsets"
says = "gate_offset"
needs = ["build/g1200/eco1/layout/final/cardigan_seq.def", "build/g1200/layout/results/asap7/cardigan_seq/g1200/1_2_yosys.v", "build/g1200/layout/results/asap7/cardigan_seq/offsets_zero/1_2_yosys.v", "build/g1200/layout/results/asap7/cardigan_seq/offsets_zero/6_final.def"]
release = true

# The views check reads the built views and the routed DEF of their run.
[[fault]]
name = "views_lef_taller"
build = "make --no-print-directory GRADE=cardigan_seq_1200 ECO=eco1 fault-views_lef_taller"
command = "make GRADE=cardigan_seq_1200 ECO=eco1 views-check"
says = "lef_size"
needs = ["build/g1200/eco1/views/*", "build/g1200/layout/results/asap7/cardigan_seq/g1200_eco1/6_final.def"]
release = true
