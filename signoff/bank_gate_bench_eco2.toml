# Cardigan-SEQ ECO 2: the bank clock gates' own bench on a level whose bench setting is
# +eco2=1. The setting moves the identifier that the bench expects to ECO 2's 0x53455102,
# and the runs are otherwise those of signoff/bank_gate_bench.toml.

[[extra_bench]]
top = "bank_gate_tb"
files = ["tb/bank_gate_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1 +eco2=1", "+seed=2 +reg_ns=3.1 +eco2=1"]
