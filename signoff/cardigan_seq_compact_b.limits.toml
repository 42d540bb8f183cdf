# Cardigan-SEQ compact derivative, base revision B limits, from the specification: the derivative's limits

kind = "block"
kit = "asap7"

# planned size about 50,000 instances; ceiling at twice that
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_64x28 = 1.2, fakeregfile_64x64 = 2.5 }

[timing]
max_delay_ns = 0.941176

# clocks, named first so that each binds in its own mode; "capture" is the
# scan capture mode (test mode, scan_en low), timed on scan_clk like shift

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# port budgets, against the mean clock arrival at the registers

[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

# derivative outline: die at most 80% of the released 20,913.6 um2, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 16730.0
