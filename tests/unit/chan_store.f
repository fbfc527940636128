rtl/models/fakeram7_128x64.sv
rtl/sram_128x64.sv
rtl/chan_store.sv
tests/unit/chan_store_tb.sv
