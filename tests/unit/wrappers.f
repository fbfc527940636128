rtl/models/fakeram7_128x64.sv
rtl/models/fakeram7_256x32.sv
rtl/sram_128x64.sv
rtl/sram_256x32.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
tests/unit/wrappers_tb.sv
