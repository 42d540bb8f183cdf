# Cardigan-SEQ sign-off: what both speed grades share, from the macros and the
# inserted scan to the crossings and the faults of the RTL's own checks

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
reason = "asynchronous reset inputs of the two domains, each clearing the first stages of its reset synchronizer, whose last stage asserts and releases the domain's reset on a clock edge"

# In capture the resets reach their synchronizers' first stages as in the functional mode,
# but on scan_clk; the tester holds them inactive around the capture pulse.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["capture"]
reason = "asynchronous reset inputs of the two domains in the capture mode, each clearing the first stages of its reset synchronizer, which scan_clk clocks there"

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

# The workload run counts power between the start and the end of its throughput window,
# which it prints as FIGURE lines: the stream, with valid in every cycle, and not the
# register writes and read-backs on reg_clk before and after it. Each level names that run
# (workload_run in its [vars]), since ECO 2's runs carry the level's setting.
[power]
workload = "$workload_run"
from_ns = "stream_from_ns"
to_ns = "stream_to_ns"
