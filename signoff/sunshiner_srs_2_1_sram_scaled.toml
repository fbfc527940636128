# Release 2.1, power and static drop with the SRAM power scaled by 952/870, an estimate for the power grid
# document. The specification's SRAM figures hold at 1.05 GHz; scaled to 1.15 GHz they are 3.830 and 3.283 mW.
# Sign-off judges 2.1 by signoff/sunshiner_srs_2_1.toml; this file is run only as make ir-scaled-2.1.
include = ["signoff/power_sources_2_0.toml"]
name = "sunshiner_srs_2_1_sram_scaled"
kind = "block"
kit = "asap7"
design = "speed/design.json"
patience = 2

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[files]
synth = "build/release_2.1/synth/sunshiner_srs.v"
def = "build/release_2.1/final/sunshiner_srs.def"
gds = "build/release_2.1/final/sunshiner_srs.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_2_1.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/release_2.1/src/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/release_2.1/src/rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, lockup latches and the scan_out gates are added by the flow after the first global placement"

[power.macro_mw]
fakeram7_128x64 = 3.830
fakeram7_256x32 = 3.283

[power]
corner = "TT"
