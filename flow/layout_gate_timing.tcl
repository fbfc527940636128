# Gate report of a routed or final layout: setup and hold of both modes at one corner

set flow_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(STAGE_DIR)

set_thread_count $::env(THREADS)
read_db $::env(LAYOUT_DB)
set lines {}

source $flow_dir/corners.tcl

# One corner a session
# With both corners loaded, the clock network delays of the two mix, and the fast corner's hold reads
# slow latencies. Both modes share the corner's libraries, so they are timed together.
if {[llength $corners] != 1} {
    error "layout_gate_timing: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]
file delete $stage_dir/timing_$corner.rpt

# Constraints, then the extracted parasitics
set ::clock_tree_built 1
read_modes
read_spef $::env(SPEF)

set paths_file $stage_dir/paths_$corner.rpt
file delete $paths_file
foreach mode {func shift} scene [list $corner shift_$corner] {
    set_mode $mode

    # Constraints
    with_output_to_variable text { check_setup -verbose }
    set warnings 0
    foreach line [split $text \n] {
        if {[regexp {^\s*Warning: There (?:is|are) (\d+)} $line -> count]} {
            incr warnings $count
        }
    }
    if {$warnings > 0} {
        set stream [open $stage_dir/check_setup_${mode}_$corner.rpt w]
        puts $stream $text
        close $stream
    }
    lappend lines "constraint_warnings_${mode}_$corner $warnings"

    # Slack, the endpoints below zero and the worst path of each check
    foreach check {setup hold} delay {max min} {
        set worst ""
        set failing [dict create]
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                          -endpoint_path_count 1 -slack_max 0] {
            if {[get_property $path slack] < 0} {
                dict set failing [get_full_name [get_property $path endpoint]] 1
            }
        }
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
                          -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set endpoint [get_full_name [get_property $path endpoint]]
            }
        }
        if {$worst eq ""} {
            error "layout_gate_timing: no $check path in scene $scene"
        }
        lappend lines [format "%s_slack_ps_%s_%s %.3f" $check $mode $corner $worst]
        lappend lines "${check}_failing_endpoints_${mode}_$corner [dict size $failing]"
        lappend lines "${check}_worst_endpoint_${mode}_$corner $endpoint"
        report_checks -path_delay $delay -scenes $scene -format full_clock_expanded \
            -fields {fanout cap slew input_pins} -digits 1 >> $paths_file
    }
}
set stream [open $stage_dir/timing_$corner.rpt w]
puts $stream [join $lines \n]
close $stream
puts "layout_gate_timing: $stage_dir/timing_$corner.rpt\n[join $lines \n]"
