# Sunshiner-SRS release 3.0, flat block on ASAP7 with both stores on the 256x32 shape: the specification's limits.
# They are those of the earlier releases, less the 128x64 estimate, since 3.0 holds no macro of that shape.
kind = "block"
kit = "asap7"

# Planned size is about 85,000 cells; this is the ceiling at twice that.
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power, by the specification's estimate
[power.macro_mw]
fakeram7_256x32 = 3.0

# Clocks: functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Clocks: scan shift, both ports from the 100 MHz tester clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Ports: channel ingest, west edge
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Ports: scheduler, east edge
[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]

# Ports: register ring, north edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Ports: every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drive and load of every port, every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: cycles of one four-resource, four-port search times the lane count
[[goal]]
figure = "lane_search_cycles"
value = "bench_search_cycles * bench_lanes"
max = 33400

# Throughput: the steady interval between responses in a stream of such UEs, times the lane count
[[goal]]
figure = "lane_stream_cycles"
value = "bench_stream_cycles * bench_lanes"
max = 33400

# Outline: the SoC's slot is the 1.0 outline, the 1.6:1 rectangle that 63% starting utilization gave the frozen
# RTL at LANES = 2 (die 36,317 um2). The die may not grow past it.
[[goal]]
figure = "die_area_um2"
max = 36320
