# Release 3.0, power and static drop at the specification's SRAM estimate of 3 mW for each of the 23 256x32
# macros. It stands in for the power and ir checks of signoff/sunshiner_srs_3_0.toml, which can't run there:
# the locked limits also give the withdrawn 128x64 an estimate, and sign-off stops on a macro_mw entry that names
# no macro of the layout (signoff/pending). Every other figure is the locked limits'. Run by make power-3.0.
include = ["signoff/power_sources_3_0.toml"]
name = "sunshiner_srs_3_0_power"
kind = "block"
kit = "asap7"
design = "rebank/design.json"
patience = 2

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The layout stage is the final one; "-D layout=route" reads the routed layout of a trial before recovery.
[vars]
layout = "final"

[files]
synth = "build/release_3.0/synth/sunshiner_srs.v"
def = "build/release_3.0/$layout/sunshiner_srs.def"
gds = "build/release_3.0/final/sunshiner_srs.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/release_3.0/src/rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, lockup latches and the scan_out gates are added by the flow after the first global placement"

[power.macro_mw]
fakeram7_256x32 = 3.0

[power]
corner = "TT"
