# Cardigan-SEQ speed grade 1200 sign-off, one flat level
include = ["signoff/cardigan_seq_1200.limits.toml", "signoff/common.toml", "signoff/rtl_faults.toml"]
design = "designs/cardigan_seq_1200.json"

# the routed layout that is judged; -D layout=DIR judges another copy
[vars]
# the bench run whose stream the power and drop checks read
workload_run = "test=workload"
layout = "build/g1200/layout/final"

# the level that the shared faults pass to make
grade = "cardigan_seq_1200"
eco = ""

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

# the grade's views that the top reads, as make views builds them and make views-update
# commits them
[[rebuilt]]
committed = "views/cardigan_seq_1200/cardigan_seq.lef"
built = "build/g1200/views/cardigan_seq.lef"

[[rebuilt]]
committed = "views/cardigan_seq_1200/cardigan_seq_*.lib"
built = "build/g1200/views/cardigan_seq_*.lib"

[[rebuilt]]
committed = "views/cardigan_seq_1200/cardigan_seq_*.sdc"
built = "build/g1200/views/cardigan_seq_*.sdc"

# faults of the own checks on the layout
[[fault]]
name = "clock_tree_leaf_far"
build = "make --no-print-directory GRADE=cardigan_seq_1200 fault-clock_leaf_far"
command = "make GRADE=cardigan_seq_1200 check-clock-tree"
says = "clock_skew"
needs = ["build/g1200/layout/final/cardigan_seq.def"]

[[fault]]
name = "cells_lane_band_slvt"
build = "make --no-print-directory GRADE=cardigan_seq_1200 fault-cells_lane_band_slvt"
command = "make GRADE=cardigan_seq_1200 check-cells"
says = "slvt_share"
needs = ["build/g1200/layout/final/cardigan_seq.def"]

[[fault]]
name = "cells_hold_upsized"
build = "make --no-print-directory GRADE=cardigan_seq_1200 fault-cells_hold_upsized"
command = "make GRADE=cardigan_seq_1200 check-cells"
says = "hold_buffer_area"
needs = ["build/g1200/layout/final/cardigan_seq.def"]

# The floorplan check reads the placed design of the run that the final layout
# came from, which the Makefile names CHECK_RUN.
[[fault]]
name = "floorplan_signal_layer_m8"
patch = "tests/faults/signal_layer_m8.patch"
command = "make GRADE=cardigan_seq_1200 layout-check 'LAYOUT_RUN=$(CHECK_RUN)'"
says = "signals routed from M2 to M8"
needs = ["build/g1200/layout/results/asap7/cardigan_seq/g1200/2_floorplan.def", "build/g1200/layout/results/asap7/cardigan_seq/g1200/3_place.def"]

[[fault]]
name = "floorplan_pin_out_valid_west"
build = "make --no-print-directory GRADE=cardigan_seq_1200 fault-pin_out_valid_west"
command = "make GRADE=cardigan_seq_1200 layout-check 'LAYOUT_RUN=$(CHECK_RUN)'"
says = "out_valid on the west edge"
needs = ["build/g1200/layout/results/asap7/cardigan_seq/g1200/2_floorplan.def", "build/g1200/layout/results/asap7/cardigan_seq/g1200/3_place.def"]

# The scan check traces the chains in the routed DEF alone.
[[fault]]
name = "scan_enable_branch_low"
build = "make --no-print-directory GRADE=cardigan_seq_1200 fault-scan_enable_branch_low"
command = "make GRADE=cardigan_seq_1200 check-scan"
says = "the chain does not shift"
needs = ["build/g1200/layout/final/cardigan_seq.def"]

# The offset check reads the parasitics that the clock tree check extracts, and the
# reference run laid out with every offset at 0 ps.
[[fault]]
name = "offsets_bank_late"
patch = "tests/faults/offset_bank_late.patch"
command = "make GRADE=cardigan_seq_1200 check-clock-tree check-offsets"
says = "offset_built"
needs = ["build/g1200/layout/final/cardigan_seq.def", "build/g1200/layout/results/asap7/cardigan_seq/g1200/1_2_yosys.v", "build/g1200/layout/results/asap7/cardigan_seq/offsets_zero/1_2_yosys.v", "build/g1200/layout/results/asap7/cardigan_seq/offsets_zero/6_final.def"]
release = true

# The views check reads the built views and the routed DEF of their run.
[[fault]]
name = "views_lef_taller"
build = "make --no-print-directory GRADE=cardigan_seq_1200 fault-views_lef_taller"
command = "make GRADE=cardigan_seq_1200 views-check"
says = "lef_size"
needs = ["build/g1200/views/*", "build/g1200/layout/results/asap7/cardigan_seq/g1200/6_final.def"]
release = true

