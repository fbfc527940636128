# Final: routed database and DEF for sign-off, netlist, extracted parasitics and timing by corner

set flow_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(STAGE_DIR)
set platform_dir $::env(PLATFORM_DIR)
set top sunshiner_srs

set_thread_count $::env(THREADS)
read_db $::env(ROUTE_DB)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_modes
source $flow_dir/reports.tcl

# Layout
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def

# Netlist
# Fillers and taps have no logic, so the netlist leaves them out.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $stage_dir/$top.v

# Parasitics
# The kit has one set of extraction rules, so both corners get the same parasitics, each in a file of
# its own for the tools that read one per corner.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
    write_spef $stage_dir/${top}_$corner.spef
}
# The files are the same, and one read without -corner serves every scene. Read by corner, as before, the
# parasitics reached only the func scenes, and the report timed the shift scenes with no wires.
read_spef $stage_dir/${top}_[lindex $corners 0].spef

# Timing
report_stage final
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_clock_skew -digits 1
report_clock_latency -digits 1

# Clock report
set misses [report_clock_arrivals $stage_dir/clock_arrivals.rpt "on the extracted layout"]
if {$misses > 0} {
    error "final: port registers lie beyond their bound from the mean clock arrival in $misses clocks and corners"
}
