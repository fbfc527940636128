# Release 2.1: the 1.15 GHz grade of 2.0, the 1.1 function at 870 ps on 2.0's outline, pins and bump map
include = ["signoff/sunshiner_srs.limits.toml", "signoff/power_sources_2_0.toml"]
name = "sunshiner_srs_2_1"
design = "speed/design.json"
# About 85,000 cells and 20 macros: every tool gets twice its usual time.
patience = 2

[files]
synth = "build/release_2.1/synth/sunshiner_srs.v"
def = "build/release_2.1/final/sunshiner_srs.def"
gds = "build/release_2.1/final/sunshiner_srs.gds"

# Modes: the functional constraints at 870 ps; shift mode as in 2.0, with scan_en timed as a tester input
[[mode]]
name = "func"
sdc = ["constraints/func_2_1.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_2_0.sdc"]

# SRAMs: the kit's views, with the project's behavioural models
[[macro]]
name = "fakeram7_128x64"
model = ["build/release_2.1/src/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/release_2.1/src/rtl/models/fakeram7_256x32.sv"]

# Scan is stitched after placement; the RTL declares the ports.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, lockup latches and the scan_out gates are added by the flow after the first global placement"

# Crossings, as in 2.0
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

# Committed hand-off views of 2.1, each equal to the one that make views-2.1 rebuilds from the 2.1 layout
[[rebuilt]]
committed = "views/release_2.1/sunshiner_srs.lef"
built = "build/release_2.1/views/sunshiner_srs.lef"

[[rebuilt]]
committed = "views/release_2.1/sunshiner_srs_slow.lib"
built = "build/release_2.1/views/sunshiner_srs_slow.lib"

[[rebuilt]]
committed = "views/release_2.1/sunshiner_srs_fast.lib"
built = "build/release_2.1/views/sunshiner_srs_fast.lib"

[[rebuilt]]
committed = "views/release_2.1/sunshiner_srs.sdc"
built = "build/release_2.1/views/sunshiner_srs.sdc"

# Targets of the grade: 870 ps, the setup margin that the SoC is given for 2.1 and 2.0's hold margin, on no
# more than 2.0's die. Power and leakage are reported against 2.0 and have no goal.
[[goal]]
figure = "period_ns"
max = 0.870

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "die_area_um2"
max = 32641

# Power corner: the typical one, which sign-off takes by default
[power]
corner = "TT"
