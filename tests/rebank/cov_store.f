build/release_3.0/src/rtl/models/fakeram7_256x32.sv
build/release_3.0/src/rtl/sram_256x32.sv
build/release_3.0/src/rtl/cov_store.sv
tests/rebank/cov_store_tb.sv
