include = ["signoff/sunshiner_srs.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# About 85,000 cells and 20 macros: every tool gets twice its usual time.
patience = 2

[files]
synth = "build/flow/synth/sunshiner_srs.v"
def = "build/flow/final/sunshiner_srs.def"
gds = "build/flow/final/sunshiner_srs.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs: the kit's views, with the project's behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# Scan is stitched after placement; the RTL declares the ports.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, lockup latches and the scan_out gates are added by the flow after the first global placement"

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port enters only its own domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan test the synchronizers are bypassed and the reset ports drive reset directly"
