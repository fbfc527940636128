# Sunshiner-SRS 2.1 functional mode, the 1.15 GHz grade of 2.0 (units: ps, fF)

source /opt/signoff/sdc.tcl

# Port budgets and clock propagation follow the tree: the flow sets this to 1 once the tree is built.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

set core_period 870
set ring_period 4000

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so their delays get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# Test control
# scan_en is low outside scan shift, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low outside test, which keeps the reset synchronizers and the SRAM enables in use.
set_case_analysis 0 [get_ports test_mode]
# scan_in is tied low at the SoC in functional operation, so its paths are constant too.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the registers' mean clock arrival.
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk: channel ingest, west
set ch_inputs [get_ports {ch_valid ch_data[*] ch_noise[*] ch_tag[*] ch_first ch_last}]
set_input_delay {*}$core_outside -max 380 $ch_inputs
set_input_delay {*}$core_outside -min 0 $ch_inputs
set_output_delay {*}$core_outside -max 380 [get_ports ch_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ch_ready]

# core_clk: scheduler port, east
set sch_inputs [get_ports {sch_req_valid sch_req_op sch_req_tag[*] sch_req_num_res[*] sch_req_four_port[*] sch_req_max_rank[*]
    sch_req_coherence[*] sch_req_subset[*] sch_req_rank[*]}]
set sch_outputs [get_ports {sch_req_ready sch_rsp_*}]
set_input_delay {*}$core_outside -max 620 $sch_inputs
set_input_delay {*}$core_outside -min 0 $sch_inputs
set_output_delay {*}$core_outside -max 620 $sch_outputs
set_output_delay {*}$core_outside -min 0 $sch_outputs

# core_clk: test, south
# scan_out is scan_en ANDed in the design, so it is constant in this mode and needs no budget.

# core_clk: reset
# core_rst_n may change at any time: both its edges pass the reset synchronizer, so only its arrival
# within one core period is bounded and it has no hold check. The input delay of 0 makes the port a
# startpoint of that bound, which then sets the requirement in place of the clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ring_clk: register ring, north
set ring_inputs [get_ports {ring_id[*] ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 1800 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 1800 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ring_clk: reset
# ring_rst_n passes its own reset synchronizer on both edges, so like core_rst_n it is bounded to one
# core period, the shorter of the two, and has no hold check. The input delay of 0 makes the port a
# startpoint of that bound.
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between core_clk and ring_clk
# The domains exchange four-phase handshakes through two-flop synchronizers, and data is held stable
# while a request is high, so each crossing needs only a bounded delay of one core period and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
