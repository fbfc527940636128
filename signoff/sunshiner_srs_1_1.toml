# Release 1.1: the RANK_LIMIT change as a metal-only ECO on the 1.0 routed database, judged against the patched
# RTL, bench and model and against the 1.0 layout it starts from
include = ["signoff/sunshiner_srs.limits.toml", "signoff/power_sources.toml"]
name = "sunshiner_srs_1_1"
design = "eco/design.json"
# About 85,000 cells and 20 macros: every tool gets twice its usual time.
patience = 2

[files]
synth = "build/eco/synth/sunshiner_srs.v"
def = "build/eco/final/sunshiner_srs.def"
gds = "build/eco/final/sunshiner_srs.gds"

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
model = ["build/eco/src/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/rtl/models/fakeram7_256x32.sv"]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request", "u_ring.config_ack", "u_ring.config_changed", "u_ring.snapshot_request", "u_ring.snapshot_ack"]
reason = "four-phase handshakes between the register ring and the core: each request and acknowledge enters the other clock through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_rst.s3"]
reason = "the core's reset state, taken into ring_clk through a two-flop synchronizer so that status reads mask the snapshot while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_offer"]
to = ["u_ring.snapshot_align", "u_ring.snapshot_error_count", "u_ring.snapshot_flags", "u_ring.snapshot_response_count", "u_ring.snapshot_ue_count"]
reason = "the status word is held while snapshot_ack is high, and the ring captures it only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_offer"]
to = ["u_ring.cfg_align_en", "u_ring.cfg_ki", "u_ring.cfg_kp"]
reason = "the configuration word is held while config_ack is high, and the core captures it only when the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["spare_ring_0_18", "spare_ring_1_19"]
to = ["spare_store_north_1_18", "spare_store_north_3_19"]
reason = "the ECO's spare flops hold config_offer[10:9] and the core's copy cfg_rank_limit; the word is held while config_ack is high, and the core loads it only on the synchronized acknowledge, through the same enable as KP, KI and ALIGN_EN"

# Scan lockup latches, added by the flow where a chain passes from one clock's flops to the other's
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of a chain segment for half a cycle where the chain crosses between ring_clk and core_clk flops"

# Committed hand-off views of 1.1, each equal to the one that make eco-views rebuilds from the ECO layout
[[rebuilt]]
committed = "views/release_1.1/sunshiner_srs.lef"
built = "build/eco/views/sunshiner_srs.lef"

[[rebuilt]]
committed = "views/release_1.1/sunshiner_srs_slow.lib"
built = "build/eco/views/sunshiner_srs_slow.lib"

[[rebuilt]]
committed = "views/release_1.1/sunshiner_srs_fast.lib"
built = "build/eco/views/sunshiner_srs_fast.lib"

[[rebuilt]]
committed = "views/release_1.1/sunshiner_srs.sdc"
built = "build/eco/views/sunshiner_srs.sdc"

# The ECO against the 1.0 routed database: base layers, placement, pins, outline and clock tree as they were.
# The patch's nets are routed on M2 to M7 with their vias, and their pin vias land on M1, so those masks change;
# the layers above M7 must not.
[frozen]
start = "build/flow/final/sunshiner_srs.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO: spare cells placed by 1.0 are wired to the patch, and only the changed nets are routed again"

# Targets of the ECO: the cells of 1.0 as they were
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Power corner: the typical one, which sign-off takes by default; make measure runs the power check once
# more at the slow corner (-D power_corner=SS) for the standard cells' leakage there
[vars]
power_corner = "TT"

[power]
corner = "$power_corner"
