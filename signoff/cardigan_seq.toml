# Cardigan-SEQ sign-off, one flat level
include = "signoff/cardigan_seq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cardigan_seq.v"
def = "build/layout/final/cardigan_seq.def"
gds = "build/layout/final/cardigan_seq.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[power]
workload = "test=workload"
