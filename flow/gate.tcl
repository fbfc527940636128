# Figures that continuous integration holds each stage to, written to $stage_dir/gate.rpt

proc write_gate_report {stage_dir} {
    set lines {}

    # Constraints
    with_output_to_variable text { check_setup -verbose }
    set stream [open $stage_dir/check_setup.rpt w]
    puts $stream $text
    close $stream
    set unconstrained 0
    foreach line [split $text \n] {
        if {[regexp {^\s*Warning: There (?:is|are) (\d+)} $line -> count]} {
            incr unconstrained $count
        }
    }
    lappend lines "constraint_warnings $unconstrained"

    # Placement and macros
    if {[catch { check_placement -verbose -report_file_name $stage_dir/placement_faults.rpt } message]} {
        lappend lines "placement illegal"
    } else {
        lappend lines "placement legal"
    }

    # Supplies
    foreach net {VDD VSS} {
        if {[catch { check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt } message]} {
            lappend lines "grid_$net open"
        } else {
            lappend lines "grid_$net joined"
        }
    }

    # Slack at the loaded corners
    with_output_to_variable setup { report_worst_slack -max -digits 1 }
    with_output_to_variable hold { report_worst_slack -min -digits 1 }
    regexp {(-?[0-9.]+)\s*$} [string trim $setup] -> setup_slack
    regexp {(-?[0-9.]+)\s*$} [string trim $hold] -> hold_slack
    lappend lines "setup_slack_ps $setup_slack"
    lappend lines "hold_slack_ps $hold_slack"

    set stream [open $stage_dir/gate.rpt w]
    puts $stream [join $lines \n]
    close $stream
    puts "gate report:\n[join $lines \n]"
}
