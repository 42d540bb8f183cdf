# Cardigan-SEQ ECO 1: the bank clock gates' own bench, run by sign-off on both ECO 1 levels and
# the compact derivative. ECO 2 takes signoff/bank_gate_bench_eco2.toml, the same bench with
# the level's setting +eco2=1, under which it holds the identifier to 0x53455102.

# The bank gates' bench (tb/bank_gate_tb.sv): every bank's clk pulses in exactly the cycles
# in which its ce_in is high, in function, around resets and in both test modes. A probe
# bound into the macro fakeram7_64x28 watches its clk and ce_in pins.
[[extra_bench]]
top = "bank_gate_tb"
files = ["tb/bank_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2 +reg_ns=3.1"]
