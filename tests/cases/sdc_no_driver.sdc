# Bad input for the views' constraints: a clock and a load but no set_driving_cell to take out
create_clock -name core_clk -period 952 [get_ports core_clk]
set_load 5 [all_outputs]
