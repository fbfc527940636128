rtl/models/fakeram7_128x64.sv
rtl/sram_128x64.sv
rtl/cov_store.sv
tests/unit/cov_store_tb.sv
