rtl/reset_sync.sv
rtl/sync_2ff.sv
rtl/ring_node.sv
tests/unit/ring_tb.sv
