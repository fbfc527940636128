+incdir+model
model/srs_model_pkg.sv
rtl/codebook_pkg.sv
rtl/models/fakeram7_128x64.sv
rtl/models/fakeram7_256x32.sv
rtl/sram_128x64.sv
rtl/sram_256x32.sv
rtl/cap_store.sv
rtl/cov_store.sv
rtl/job_walker.sv
rtl/search_seq.sv
rtl/sched_port.sv
tests/unit/ctrl_tb.sv
tests/unit/ctrl_lanes_tb.sv
