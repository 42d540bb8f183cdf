# Cardigan-SEQ sign-off, one flat level
include = "signoff/cardigan_seq.limits.toml"
design = "design.json"

# the routed layout that is judged; -D layout=DIR judges another copy
[vars]
layout = "build/layout/final"

[files]
synth = "build/synth/cardigan_seq.v"
def = "$layout/cardigan_seq.def"
gds = "$layout/cardigan_seq.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Once the chains are stitched, scan_in and scan_out also end paths in the functional
# mode, through the scan muxes held on their functional inputs; they get the sample
# ports' budgets there.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.470]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; the register-transfer level ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets of the two domains, released through their reset synchronizers"

# In capture the resets reach their synchronizers' first stages as in the functional mode,
# but on scan_clk; the tester holds them inactive around the capture pulse.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["capture"]
reason = "asynchronous resets of the two domains in the capture mode, released through their reset synchronizers, which scan_clk clocks there"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_port.ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
to = ["u_reg_port.cmd_we", "u_reg_port.cmd_addr", "u_reg_port.cmd_wdata"]
reason = "command words held by the register side from before its request rises until the acknowledge returns; the core side loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.ack_rdata"]
to = ["u_reg_port.rdata_q"]
reason = "read data held by the core side with its acknowledge level until the request falls; the register side loads it on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field in bits 31 to 28; the register map ignores them on writes"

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

[power]
workload = "test=workload"

# faults of the own checks
[[fault]]
name = "xcheck_active_set_unreset"
patch = "tests/faults/active_set_no_reset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

[[fault]]
name = "clock_tree_leaf_far"
build = "python3 tests/faults/clock_leaf_far.py"
command = "make check-clock-tree"
says = "clock_skew"
needs = ["build/layout/final/cardigan_seq.def"]

[[fault]]
name = "cells_lane_band_slvt"
build = "python3 tests/faults/cells_lane_band_slvt.py"
command = "make check-cells"
says = "slvt_share"
needs = ["build/layout/final/cardigan_seq.def"]

[[fault]]
name = "cells_hold_upsized"
build = "python3 tests/faults/cells_hold_upsized.py"
command = "make check-cells"
says = "hold_buffer_area"
needs = ["build/layout/final/cardigan_seq.def"]

# The floorplan check reads the placed design of the run that build/layout/final
# came from, which the Makefile names CHECK_RUN.
[[fault]]
name = "floorplan_signal_layer_m8"
patch = "tests/faults/signal_layer_m8.patch"
command = "make layout-check 'LAYOUT_RUN=$(CHECK_RUN)'"
says = "signals routed from M2 to M8"
needs = ["build/layout/results/asap7/cardigan_seq/*/2_floorplan.def", "build/layout/results/asap7/cardigan_seq/*/3_place.def"]

[[fault]]
name = "floorplan_pin_out_valid_west"
build = "python3 tests/faults/pin_out_valid_west.py"
command = "make layout-check 'LAYOUT_RUN=$(CHECK_RUN)'"
says = "out_valid on the west edge"
needs = ["build/layout/results/asap7/cardigan_seq/*/2_floorplan.def", "build/layout/results/asap7/cardigan_seq/*/3_place.def"]

# The clock-gate testbench catches what the main bench can't see at the ports.
[[fault]]
name = "gate_lane2_test_enable"
patch = "tests/faults/gate_lane2_test_enable.patch"
command = "make check-gates"
says = "GATE CHECK FAIL"

[[fault]]
name = "coef_access_no_swap_wait"
patch = "tests/faults/coef_access_no_swap_wait.patch"
command = "make check-gates"
says = "GATE CHECK FAIL"

[[fault]]
name = "ack_sync_falling_edge"
patch = "tests/faults/ack_sync_falling_edge.patch"
fails = "bench"

# The scan check traces the chains in the routed DEF alone.
[[fault]]
name = "scan_enable_branch_low"
build = "python3 tests/faults/scan_enable_branch_low.py"
command = "make check-scan"
says = "the chain does not shift"
needs = ["build/layout/final/cardigan_seq.def"]

# The offset check reads the parasitics that the clock tree check extracts, and the
# reference run laid out with every offset at 0 ps.
[[fault]]
name = "offsets_bank_late"
patch = "tests/faults/offset_bank_late.patch"
command = "make check-clock-tree check-offsets"
says = "of hold slack at FF"
needs = ["build/layout/final/cardigan_seq.def", "build/layout/results/asap7/cardigan_seq/*/1_2_yosys.v", "build/layout/results/asap7/cardigan_seq/offsets_zero/6_final.def"]
release = true

# The views check reads the built views and the routed DEF of their run.
[[fault]]
name = "views_lef_taller"
build = "python3 tests/faults/views_lef_taller.py"
command = "make views-check"
says = "lef_size"
needs = ["build/views/*", "build/layout/results/asap7/cardigan_seq/*/6_final.def"]
release = true
