# Cardigan-SEQ ECO 2: the symmetric output clamp and the metal revision, made from the spare
# cells of the compact derivative's signed-off routed layout, one flat level
#
# The bank gates' bench runs here with the level's setting +eco2=1, so that it holds the
# identifier to 0x53455102 (signoff/bank_gate_bench_eco2.toml).
include = ["signoff/cardigan_seq_compact_eco2.limits.toml", "signoff/common.toml", "signoff/eco1_bank_gates.toml", "signoff/bank_gate_bench_eco2.toml"]
design = "designs/cardigan_seq_compact_eco2.json"

# the routed layout that is judged; -D layout=DIR judges another copy
[vars]
# the bench run whose stream the power and drop checks read
workload_run = "test=workload,eco2=1"
layout = "build/compact/eco2/layout/final"

# the level that the shared faults pass to make
grade = "cardigan_seq_compact"
eco = "eco2"
patched_copy = "eco2-rtl"

# the patched copy (ECO 1 and ECO 2), synthesized at the released grade's period
[files]
synth = "build/compact/eco2/synth/cardigan_seq.v"
def = "$layout/cardigan_seq.def"
gds = "$layout/cardigan_seq.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "cardigan_seq_compact" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { GRADE = "cardigan_seq_compact" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { GRADE = "cardigan_seq_compact" }

# The ECO is made in the metal layers alone: the spare cells' inputs leave their tie nets
# for the clamp and the identifier's cone, and only the changed nets are routed again.
# Every cell of the derivative's layout keeps its master and place, fill included, and the
# ports, pins, outline and clock tree stay. The netlist and logic change by design.
[frozen]
start = "build/compact/layout/final/cardigan_seq.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "a metal-only change: the base layers of the derivative are committed, so only the spares' connections and the changed nets' wires may differ"

[[rebuilt]]
committed = "designs/cardigan_seq_compact_eco2.json"
built = "build/compact/eco2/design.json"

[[rebuilt]]
committed = "views/cardigan_seq_compact_eco2/cardigan_seq.lef"
built = "build/compact/eco2/views/cardigan_seq.lef"

[[rebuilt]]
committed = "views/cardigan_seq_compact_eco2/cardigan_seq_*.lib"
built = "build/compact/eco2/views/cardigan_seq_*.lib"

[[rebuilt]]
committed = "views/cardigan_seq_compact_eco2/cardigan_seq_*.sdc"
built = "build/compact/eco2/views/cardigan_seq_*.sdc"

# faults of the own checks on the level's layout, as on the derivative, each on the
# level's own final DEF in build/compact/eco2
[[fault]]
name = "clock_tree_leaf_far"
build = "make --no-print-directory GRADE=cardigan_seq_compact ECO=eco2 fault-clock_leaf_far_compact"
command = "make GRADE=cardigan_seq_compact ECO=eco2 check-clock-tree"
says = "clock_skew"
needs = ["build/compact/eco2/layout/final/cardigan_seq.def"]

[[fault]]
name = "cells_lane_band_slvt"
build = "make --no-print-directory GRADE=cardigan_seq_compact ECO=eco2 fault-cells_lane_band_slvt"
command = "make GRADE=cardigan_seq_compact ECO=eco2 check-cells"
says = "slvt_share"
needs = ["build/compact/eco2/layout/final/cardigan_seq.def"]

[[fault]]
name = "cells_hold_upsized"
build = "make --no-print-directory GRADE=cardigan_seq_compact ECO=eco2 fault-cells_hold_upsized"
command = "make GRADE=cardigan_seq_compact ECO=eco2 check-cells"
says = "hold_buffer_area"
needs = ["build/compact/eco2/layout/final/cardigan_seq.def"]

# The scan check traces the chains in the routed DEF alone.
[[fault]]
name = "scan_enable_branch_low"
build = "make --no-print-directory GRADE=cardigan_seq_compact ECO=eco2 fault-scan_enable_branch_low"
command = "make GRADE=cardigan_seq_compact ECO=eco2 check-scan"
says = "the chain does not shift"
needs = ["build/compact/eco2/layout/final/cardigan_seq.def"]

# The offset check reads the parasitics that the clock tree check extracts, the netlist of
# the derivative's run that the ECO starts from and the reference run with every offset at
# 0 ps. The views check has no fault here: it fails on the clamped pins already, as the
# pending list says.
[[fault]]
name = "offsets_bank_late"
patch = "tests/faults/offset_bank_late_compact.patch"
command = "make GRADE=cardigan_seq_compact ECO=eco2 check-clock-tree check-offsets"
says = "offset_built"
needs = ["build/compact/eco2/layout/final/cardigan_seq.def", "build/compact/layout/results/asap7/cardigan_seq/compact/1_2_yosys.v", "build/compact/layout/results/asap7/cardigan_seq/offsets_zero/1_2_yosys.v", "build/compact/layout/results/asap7/cardigan_seq/offsets_zero/6_final.def"]
release = true

[[fault]]
name = "offsets_gate_late"
patch = "tests/faults/offset_gate_late.patch"
command = "make GRADE=cardigan_seq_compact ECO=eco2 check-clock-tree check-offsets"
says = "gate_offset"
needs = ["build/compact/eco2/layout/final/cardigan_seq.def", "build/compact/layout/results/asap7/cardigan_seq/compact/1_2_yosys.v", "build/compact/layout/results/asap7/cardigan_seq/offsets_zero/1_2_yosys.v", "build/compact/layout/results/asap7/cardigan_seq/offsets_zero/6_final.def"]
release = true
