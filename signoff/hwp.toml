include = "signoff/hwp.limits.toml"
design = "design.json"

[files]
synth = "build/hwp/base/synth/hwp.v"
def = "build/flow/results/asap7/hwp/base/6_final.def"
gds = "build/flow/results/asap7/hwp/base/6_final.gds"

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
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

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

# power
[power]
workload = "test=virus"
