-f model/srs_model.f
rtl/models/fakeram7_128x64.sv
rtl/sram_128x64.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sincos_table.sv
rtl/chan_store.sv
rtl/cov_store.sv
rtl/ch_ingest.sv
rtl/cov_pass.sv
rtl/align_fit.sv
rtl/cov_engine.sv
tests/unit/front_chan_store.sv
tests/unit/front_tb.sv
