# Cardigan-SEQ sign-off, one flat level
include = ["signoff/cardigan_seq.limits.toml", "signoff/common.toml", "signoff/rtl_faults.toml"]
design = "design.json"

# the routed layout that is judged; -D layout=DIR judges another copy
[vars]
# the bench run whose stream the power and drop checks read
workload_run = "test=workload"
layout = "build/layout/final"

# the level that the shared faults pass to make
grade = "cardigan_seq"
eco = ""

[files]
synth = "build/synth/cardigan_seq.v"
def = "$layout/cardigan_seq.def"
gds = "$layout/cardigan_seq.gds"

# GRADE sets the core period in the constraints (constraints/grades.txt)
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "cardigan_seq" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "cardigan_seq" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "cardigan_seq" }

# the views that the top reads, as make views builds them and make views-update commits them
[[rebuilt]]
committed = "views/cardigan_seq.lef"
built = "build/views/cardigan_seq.lef"

[[rebuilt]]
committed = "views/cardigan_seq_*.lib"
built = "build/views/cardigan_seq_*.lib"

[[rebuilt]]
committed = "views/cardigan_seq_*.sdc"
built = "build/views/cardigan_seq_*.sdc"

# faults of the own checks on the layout
[[fault]]
name = "clock_tree_leaf_far"
build = "make --no-print-directory GRADE=cardigan_seq fault-clock_leaf_far"
command = "make GRADE=cardigan_seq check-clock-tree"
says = "clock_skew"
needs = ["build/layout/final/cardigan_seq.def"]

[[fault]]
name = "cells_lane_band_slvt"
build = "make --no-print-directory GRADE=cardigan_seq fault-cells_lane_band_slvt"
command = "make GRADE=cardigan_seq check-cells"
says = "slvt_share"
needs = ["build/layout/final/cardigan_seq.def"]

[[fault]]
name = "cells_hold_upsized"
build = "make --no-print-directory GRADE=cardigan_seq fault-cells_hold_upsized"
command = "make GRADE=cardigan_seq check-cells"
says = "hold_buffer_area"
needs = ["build/layout/final/cardigan_seq.def"]

# The floorplan check reads the placed design of the run that build/layout/final
# came from, which the Makefile names CHECK_RUN.
[[fault]]
name = "floorplan_signal_layer_m8"
patch = "tests/faults/signal_layer_m8.patch"
command = "make GRADE=cardigan_seq layout-check 'LAYOUT_RUN=$(CHECK_RUN)'"
says = "signals routed from M2 to M8"
needs = ["build/layout/results/asap7/cardigan_seq/signoff/2_floorplan.def", "build/layout/results/asap7/cardigan_seq/signoff/3_place.def"]

[[fault]]
name = "floorplan_pin_out_valid_west"
build = "make --no-print-directory GRADE=cardigan_seq fault-pin_out_valid_west"
command = "make GRADE=cardigan_seq layout-check 'LAYOUT_RUN=$(CHECK_RUN)'"
says = "out_valid on the west edge"
needs = ["build/layout/results/asap7/cardigan_seq/signoff/2_floorplan.def", "build/layout/results/asap7/cardigan_seq/signoff/3_place.def"]

# The scan check traces the chains in the routed DEF alone.
[[fault]]
name = "scan_enable_branch_low"
build = "make --no-print-directory GRADE=cardigan_seq fault-scan_enable_branch_low"
command = "make GRADE=cardigan_seq check-scan"
says = "the chain does not shift"
needs = ["build/layout/final/cardigan_seq.def"]

# The offset check reads the parasitics that the clock tree check extracts, and the
# reference run laid out with every offset at 0 ps.
[[fault]]
name = "offsets_bank_late"
patch = "tests/faults/offset_bank_late.patch"
command = "make GRADE=cardigan_seq check-clock-tree check-offsets"
says = "offset_built"
needs = ["build/layout/final/cardigan_seq.def", "build/layout/results/asap7/cardigan_seq/signoff/1_2_yosys.v", "build/layout/results/asap7/cardigan_seq/offsets_zero/1_2_yosys.v", "build/layout/results/asap7/cardigan_seq/offsets_zero/6_final.def"]
release = true

# The views check reads the built views and the routed DEF of their run.
[[fault]]
name = "views_lef_taller"
build = "make --no-print-directory GRADE=cardigan_seq fault-views_lef_taller"
command = "make GRADE=cardigan_seq views-check"
says = "lef_size"
needs = ["build/views/*", "build/layout/results/asap7/cardigan_seq/signoff/6_final.def"]
release = true

