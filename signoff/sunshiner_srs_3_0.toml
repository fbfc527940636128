# Release 3.0: the 1.1 function with both stores on the 256x32 shape alone, on an outline, pin map and bump map of
# its own
include = ["signoff/sunshiner_srs_3_0.limits.toml", "signoff/power_sources_3_0.toml"]
name = "sunshiner_srs_3_0"
design = "rebank/design.json"
# About 85,000 cells and 23 macros: every tool gets twice its usual time.
patience = 2

# The layout stage is the final one; "-D layout=route" reads the routed layout before recovery, for the drop on a
# trial layout.
[vars]
layout = "final"

[files]
synth = "build/release_3.0/synth/sunshiner_srs.v"
def = "build/release_3.0/$layout/sunshiner_srs.def"
gds = "build/release_3.0/final/sunshiner_srs.gds"

# Modes: 2.0's functional and shift constraints, unchanged
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_2_0.sdc"]

# The one SRAM shape: the kit's views, with the project's behavioural model
[[macro]]
name = "fakeram7_256x32"
model = ["build/release_3.0/src/rtl/models/fakeram7_256x32.sv"]

# Scan is stitched after placement; the RTL declares the ports.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, lockup latches and the scan_out gates are added by the flow after the first global placement"

# Crossings, as in 2.0: the rebank adds no crossing and renames none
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
to = ["u_ring.cfg_align_en", "u_ring.cfg_ki", "u_ring.cfg_kp", "u_ring.cfg_rank_limit"]
reason = "the configuration word, RANK_LIMIT included, is held while config_ack is high, and the core captures it only when the synchronized acknowledge is seen"

# Scan lockup latches, added by the flow where a chain passes from one clock's flops to the other's
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the last bit of a chain segment for half a cycle where the chain crosses between ring_clk and core_clk flops"

# Committed hand-off views of 3.0, functional and scan shift, each equal to the one that make views-3.0 rebuilds
# from the 3.0 layout
[[rebuilt]]
committed = "views/release_3.0/sunshiner_srs.lef"
built = "build/release_3.0/views/sunshiner_srs.lef"

[[rebuilt]]
committed = "views/release_3.0/sunshiner_srs_slow.lib"
built = "build/release_3.0/views/sunshiner_srs_slow.lib"

[[rebuilt]]
committed = "views/release_3.0/sunshiner_srs_fast.lib"
built = "build/release_3.0/views/sunshiner_srs_fast.lib"

[[rebuilt]]
committed = "views/release_3.0/sunshiner_srs.sdc"
built = "build/release_3.0/views/sunshiner_srs.sdc"

[[rebuilt]]
committed = "views/release_3.0/sunshiner_srs_shift_slow.lib"
built = "build/release_3.0/views/sunshiner_srs_shift_slow.lib"

[[rebuilt]]
committed = "views/release_3.0/sunshiner_srs_shift_fast.lib"
built = "build/release_3.0/views/sunshiner_srs_shift_fast.lib"

[[rebuilt]]
committed = "views/release_3.0/sunshiner_srs_shift.sdc"
built = "build/release_3.0/views/sunshiner_srs_shift.sdc"

# Targets of 3.0: the SoC's margins of 2.0 on a die of at most 35,300 um2. Power and leakage are reported
# against 2.0 and have no goal: the three added macros draw about 8 mW more at TT, which the standard cells
# can't win back.
[[goal]]
figure = "setup_slack_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "die_area_um2"
max = 35300

# Power corner: the typical one, which sign-off takes by default
[power]
corner = "TT"
