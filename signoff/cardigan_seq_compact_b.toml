# Cardigan-SEQ compact derivative, base revision B: ECO 2's patched copy (the output clamp and
# ID 0x53455102 on top of ECO 1) laid out from synthesis in the derivative's outline, with
# spare clusters beside the registers where late changes land, one flat level
include = ["signoff/cardigan_seq_compact_b.limits.toml", "signoff/common.toml", "signoff/eco1_bank_gates.toml", "signoff/bank_gate_bench_eco2.toml"]
design = "designs/cardigan_seq_compact_b.json"

# the routed layout that is judged; -D layout=DIR judges another copy
[vars]
# the bench run whose stream the power and drop checks read
workload_run = "test=workload,eco2=1"
layout = "build/compact_b/layout/final"

# the level that the shared faults pass to make
grade = "cardigan_seq_compact_b"
eco = ""
patched_copy = "eco2-rtl"

# the patched copy (ECO 1 and ECO 2), synthesized at the released grade's period
[files]
synth = "build/compact_b/synth/cardigan_seq.v"
def = "$layout/cardigan_seq.def"
gds = "$layout/cardigan_seq.gds"

# GRADE sets the core period in the constraints (constraints/grades.txt): the released grade's
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "cardigan_seq_compact_b" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "cardigan_seq_compact_b" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "cardigan_seq_compact_b" }

# the design description, which make grade-design writes from design.json, the period and
# the patched copy
[[rebuilt]]
committed = "designs/cardigan_seq_compact_b.json"
built = "build/compact_b/design.json"

# the views that the top reads, as make views builds them and make views-update commits them
[[rebuilt]]
committed = "views/cardigan_seq_compact_b/cardigan_seq.lef"
built = "build/compact_b/views/cardigan_seq.lef"

[[rebuilt]]
committed = "views/cardigan_seq_compact_b/cardigan_seq_*.lib"
built = "build/compact_b/views/cardigan_seq_*.lib"

[[rebuilt]]
committed = "views/cardigan_seq_compact_b/cardigan_seq_*.sdc"
built = "build/compact_b/views/cardigan_seq_*.sdc"

# faults of the own checks on the layout
# The leaf buffer goes to the east corner of the compact core, which
# clock_leaf_far.py, written for the released outline, would overshoot.
[[fault]]
name = "clock_tree_leaf_far"
build = "make --no-print-directory GRADE=cardigan_seq_compact_b fault-clock_leaf_far_compact"
command = "make GRADE=cardigan_seq_compact_b check-clock-tree"
says = "clock_skew"
needs = ["build/compact_b/layout/final/cardigan_seq.def"]

[[fault]]
name = "cells_lane_band_slvt"
build = "make --no-print-directory GRADE=cardigan_seq_compact_b fault-cells_lane_band_slvt"
command = "make GRADE=cardigan_seq_compact_b check-cells"
says = "slvt_share"
needs = ["build/compact_b/layout/final/cardigan_seq.def"]

[[fault]]
name = "cells_hold_upsized"
build = "make --no-print-directory GRADE=cardigan_seq_compact_b fault-cells_hold_upsized"
command = "make GRADE=cardigan_seq_compact_b check-cells"
says = "hold_buffer_area"
needs = ["build/compact_b/layout/final/cardigan_seq.def"]

# The scan check traces the chains in the routed DEF alone.
[[fault]]
name = "scan_enable_branch_low"
build = "make --no-print-directory GRADE=cardigan_seq_compact_b fault-scan_enable_branch_low"
command = "make GRADE=cardigan_seq_compact_b check-scan"
says = "the chain does not shift"
needs = ["build/compact_b/layout/final/cardigan_seq.def"]

# The offset check reads the parasitics that the clock tree check extracts, the level's own
# offset table (flow/offsets_compact_b.csv) and the reference run laid out with every offset
# at 0 ps.
[[fault]]
name = "offsets_bank_late"
patch = "tests/faults/offset_bank_late_compact_b.patch"
command = "make GRADE=cardigan_seq_compact_b check-clock-tree check-offsets"
says = "offset_built"
needs = ["build/compact_b/layout/final/cardigan_seq.def", "build/compact_b/layout/results/asap7/cardigan_seq/compact_b/1_2_yosys.v", "build/compact_b/layout/results/asap7/cardigan_seq/offsets_zero/1_2_yosys.v", "build/compact_b/layout/results/asap7/cardigan_seq/offsets_zero/6_final.def"]
release = true

# The offset check also enters each bank clock gate's clock pin and fails on one beyond
# the offset limit.
[[fault]]
name = "offsets_gate_late"
patch = "tests/faults/offset_gate_late.patch"
command = "make GRADE=cardigan_seq_compact_b check-clock-tree check-offsets"
says = "gate_offset"
needs = ["build/compact_b/layout/final/cardigan_seq.def", "build/compact_b/layout/results/asap7/cardigan_seq/compact_b/1_2_yosys.v", "build/compact_b/layout/results/asap7/cardigan_seq/offsets_zero/1_2_yosys.v", "build/compact_b/layout/results/asap7/cardigan_seq/offsets_zero/6_final.def"]
release = true

# The level's views check fails already on reg_req's hold in the test modes (the pending
# list's tool: row), so the taller abstract is planted against the abstract check, which
# holds the level's LEF to the derivative's committed one.
[[fault]]
name = "views_lef_taller"
build = "make --no-print-directory GRADE=cardigan_seq_compact_b fault-views_lef_taller"
command = "make GRADE=cardigan_seq_compact_b abstract-check"
says = "SIZE 156.6 BY 119.07"
needs = ["build/compact_b/views/*"]
release = true
