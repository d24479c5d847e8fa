# The feed points are written by the flow's bump script from the final grid;
# make signoff fails when the committed copy differs from the built one.
include = ["signoff/hwp.limits.toml", "signoff/hwp.sources.toml"]
design = "design.json"

# The timing audit of one mode at SS takes about an hour at 150,000 cells
# beside the other checks, which is the edge of the stock time-out.
patience = 6

[vars]
variant = "base"

[files]
synth = "build/hwp/$variant/synth/hwp.v"
def = "build/flow/results/asap7/hwp/$variant/6_final.def"
gds = "build/flow/results/asap7/hwp/$variant/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hwp.sdc"]
vars = { HWP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hwp.sdc"]
vars = { HWP_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/hwp.sdc"]
vars = { HWP_MODE = "bist" }

# macros
# Liberty: the flow's run-time copies without power groups, so that macro power
# is the specification's figure alone
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
lib = { slow = "build/flow/macros/fakeregfile_128x64.lib", typical = "build/flow/macros/fakeregfile_128x64.lib", fast = "build/flow/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
lib = { slow = "build/flow/macros/fakeram7_64x256.lib", typical = "build/flow/macros/fakeram7_64x256.lib", fast = "build/flow/macros/fakeram7_64x256.lib" }

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# structure
[[allow]]
what = "constant_output"
names = ["l1_req_addr[0]", "l1_req_addr[1]", "l1_req_addr[2]", "l1_req_addr[3]", "l1_req_addr[4]", "l1_req_addr[5]", "l1_req_addr[6]"]
reason = "an L1 request carries the byte address of a 128-byte line, so its low seven bits are zero by definition"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "both resets are asserted asynchronously and released through their own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode routes each reset pin straight to its domain so that the tester controls it"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.xfer_req", "u_regs.xfer_ack"]
reason = "the register port's four-phase request and acknowledge, each through a two-stage synchronizer into the other domain"

[[crossing]]
scheme = "other"
from = ["u_bridge.xfer_write", "u_bridge.xfer_wdata", "u_bridge.xfer_addr"]
reason = "the bridge loads the request's address, data and direction one reg_clk cycle before it raises the request and holds them until the acknowledge; the core copies them every cycle and reads the copies only after the synchronized request, so no copy in use was taken while they changed (the registers run of the testbench checks the accesses, and make register-proofs proves the words stable)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_rdata"]
reason = "the core holds the read data stable while it raises the acknowledge, and the bridge loads it only when the synchronized acknowledge arrives"

# power
[power]
workload = "test=virus"
