# Timing record of the routed block, one mode at one corner: worst path of each group, risk paths, clock figures

set flow_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(STAGE_DIR)
set final_dir $::env(FINAL_DIR)
set mode $::env(MODE)
set checks $::env(CHECKS)
set top sunshiner_srs

set_thread_count $::env(THREADS)
read_db $final_dir/$top.odb
source $flow_dir/corners.tcl
source $flow_dir/reports.tcl

# One corner a session
# With both corners loaded, the clock network delays of the two mix, and the fast corner's hold reads
# slow latencies.
if {[llength $corners] != 1} {
    error "timing_record: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]

# Constraints before parasitics, so that the output loads are timed on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $final_dir/${top}_$corner.spef

set record [open $stage_dir/${mode}_$corner.rpt w]
puts $record "## session $mode $corner $checks"

# Worst path of a group for each check, written under a header that the summary reads
proc record_group {group args} {
    foreach check $::checks {
        set delay [dict get {setup max hold min} $check]
        with_output_to_variable text {
            report_checks -path_delay $delay {*}$args -group_path_count 1 -format full_clock_expanded \
                -fields {fanout cap slew input_pins} -digits 1 -no_line_splits
        }
        puts $::record "## group $group $check"
        puts $::record $text
    }
}

# Register and SRAM pins by clock
# The database escapes the brackets in an instance name and the timer does not, so the SRAMs are looked
# up by the timer's names.
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [get_full_name [get_cells [$inst getName]]] 1
    }
}
set registers [dict create]
set srams [dict create]
foreach clock {core_clk ring_clk} {
    foreach kind {clock_pins data_pins} {
        set own {}
        set macro {}
        foreach pin [all_registers -clock $clock -$kind] {
            set name [get_full_name $pin]
            if {[dict exists $macros [string range $name 0 [string last / $name]-1]]} {
                lappend macro $pin
            } else {
                lappend own $pin
            }
        }
        dict set registers $clock $kind $own
        dict set srams $clock $kind $macro
    }
}

# Registers within and between the clocks
foreach launch {core_clk ring_clk} {
    foreach capture {core_clk ring_clk} {
        set group [expr {$launch eq $capture ? "reg:$launch" : "reg:$launch>$capture"}]
        record_group $group -from [dict get $registers $launch clock_pins] \
            -to [dict get $registers $capture data_pins]
    }
}

# Clock gate enables
set enables [get_pins -quiet *.u_icg/ENA]
if {[llength $enables] == 0} {
    error "timing_record: no clock gate enable found"
}
record_group gate:enables -to $enables

# SRAMs
record_group sram:out -from [dict get $srams core_clk clock_pins] -to [dict get $registers core_clk data_pins]
record_group sram:in -from [dict get $registers core_clk clock_pins] -to [dict get $srams core_clk data_pins]

# Ports by name prefix (ch, sch, ring, scan, test), each reset port on its own
# A group can hold paths of both clocks, and report_checks gives one for each path group.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_groups [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_ports} {
        continue
    }
    set prefix [expr {[string match *_rst_n $name] ? $name : [lindex [split $name _] 0]}]
    dict lappend port_groups [expr {$direction eq "input" ? "in" : "out"}]:$prefix $port
}
foreach group [lsort [dict keys $port_groups]] {
    set ports [dict get $port_groups $group]
    if {[string match in:* $group]} {
        record_group $group -from $ports
    } else {
        record_group $group -to $ports
    }
}

# Risk paths, by the register names of the RTL: from and to, either side open where it is empty
# Channel-store read: the macros and the bank select through the bank mux into the read register, and
# the issue register through the address repeaters. Alignment loop: every stage from the CORDIC to the
# derotator coefficients, then the derotator. Scheduler port: pins to the pin registers, the response
# register to the pins, and the core side of each. Covariance broadcast: macros to the broadcast
# register, the spine register, the lane input registers, and their loads in the lanes.
set risks {
    chan_store.read      {}                              {u_chan_store.rd_data\[*}
    chan_store.address   {u_chan_store.issue_*}          {u_chan_store.bank_addr*}
    align.loop           {}                              {u_align.k1_* u_align.k2_* u_align.angle* u_align.phase\[*
                                                          u_align.slope* u_align.sine_* u_align.quadrant*
                                                          u_align.coef_*}
    align.derotator      {u_align.coef_*}                {}
    sched.pins_in        {}                              {u_sched.pin_*}
    sched.pins_out       {u_sched.sch_*}                 {sch_rsp_* sch_req_ready}
    sched.response       {u_seq.rsp_*}                   {u_sched.sch_rsp_*}
    sched.request        {u_sched.head* u_sched.fill*}   {}
    broadcast.register   {u_cov_store.g_way*}            {u_cov_store.bc_data*}
    broadcast.spine      {u_cov_store.bc_*}              {u_seq.lane_bc_*}
    broadcast.lanes      {u_seq.lane_bc_*}               {g_lane*.u_lane.bc_*_q*}
    broadcast.lane_loads {g_lane*.u_lane.bc_*_q*}        {}
}
foreach {name from to} $risks {
    set selection {}
    foreach option {-from -to} patterns [list $from $to] {
        if {$patterns eq {}} {
            continue
        }
        set objects {}
        foreach pattern $patterns {
            set found [concat [get_cells -quiet $pattern] [get_ports -quiet $pattern]]
            if {[llength $found] == 0} {
                error "timing_record: nothing matches $pattern for $name"
            }
            lappend objects {*}$found
        }
        lappend selection $option $objects
    }
    record_group risk:$name {*}$selection
}

# Clock figures
# report_clock_skew pairs the extremes of any two clock pins that a path joins, clock gates and SRAMs
# included, with derates and uncertainty, so it reads far more than the tree's spread. The record takes
# the spread of the mean arrivals at the register clock pins, and keeps the tool's figures beside it.
puts $record "## clocks"
foreach clock {core_clk ring_clk} {
    set arrivals [lmap pin [register_pins $clock] {rise_arrival $pin $clock $corner}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set line [format "clock %s registers %d min %.1f max %.1f spread %.1f" $clock [llength $arrivals] $low $high \
        [expr {$high - $low}]]
    set sram_pins [dict get $srams $clock clock_pins]
    if {[llength $sram_pins] > 0} {
        set sram_arrivals [lmap pin $sram_pins {rise_arrival $pin $clock $corner}]
        append line [format " srams %d min %.1f max %.1f" [llength $sram_arrivals] \
            [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]
    }
    puts $record $line
}
foreach check {setup hold} {
    with_output_to_variable text {report_clock_skew -$check -digits 1}
    puts $record "## clock_skew $check"
    puts $record $text
}
with_output_to_variable text {report_clock_latency -digits 1}
puts $record "## clock_latency"
puts $record $text
puts $record "## end"
close $record
puts "timing_record: $stage_dir/${mode}_$corner.rpt"
