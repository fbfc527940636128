rtl/models/fakeram7_256x32.sv
rtl/sram_256x32.sv
rtl/cap_store.sv
tests/unit/cap_store_tb.sv
