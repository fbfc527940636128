+incdir+build/release_3.0/src/model
build/release_3.0/src/model/srs_model_pkg.sv
build/release_3.0/src/rtl/models/fakeram7_256x32.sv
build/release_3.0/src/rtl/sram_256x32.sv
build/release_3.0/src/rtl/reset_sync.sv
build/release_3.0/src/rtl/clock_gate.sv
build/release_3.0/src/rtl/sincos_table.sv
build/release_3.0/src/rtl/chan_store.sv
build/release_3.0/src/rtl/cov_store.sv
build/release_3.0/src/rtl/ch_ingest.sv
build/release_3.0/src/rtl/cov_pass.sv
build/release_3.0/src/rtl/align_fit.sv
build/release_3.0/src/rtl/cov_engine.sv
tests/rebank/front_chan_store.sv
tests/unit/front_tb.sv
