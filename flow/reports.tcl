# Stage reports: timing at both corners, clock arrivals at the registers and SRAMs

set core_period 952.0
set ring_period 4000.0

# Clock arrival at a pin in ps, midway between early and late, for the rising edge of the clock
proc rise_arrival {pin clock corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        error "reports: no arrival of $clock at [get_full_name $pin] in the $corner corner"
    }
    expr {($early + $late) / 2.0}
}

# Timing of a stage: setup at SS and hold at both corners, and the worst paths to a file
proc report_stage {stage} {
    global stage_dir
    puts "== $stage"
    report_design_area
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -scenes slow -max_delay -min_delay -digits 1
    report_check_types -scenes fast -max_delay -min_delay -digits 1
    report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $stage_dir/paths_$stage.rpt
    report_checks -path_delay max -scenes slow -digits 1 >> $stage_dir/paths_$stage.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $stage_dir/paths_$stage.rpt
    report_checks -path_delay min -scenes fast -digits 1 >> $stage_dir/paths_$stage.rpt
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the flops of a clock, without SRAMs and clock gates
proc register_pins {clock} {
    set block [ord::get_db_block]
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
        if {![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Registers that a port with a budget reaches, or that reach one
proc port_registers {} {
    set inputs [get_ports {ch_* sch_* ring_id* ring_in_*} -filter "direction == input"]
    set outputs [get_ports {ch_* sch_* ring_out_*} -filter "direction == output"]
    with_output_to_variable text {
        report_checks -from $inputs -scenes slow -group_path_count 100000 -endpoint_path_count 1 -format short
        report_checks -to $outputs -scenes slow -group_path_count 100000 -endpoint_path_count 1 -format short
    }
    set found [dict create]
    foreach {-> name} [regexp -all -inline {(?:Startpoint|Endpoint): (\S+)\s+\([a-z]+ edge-triggered flip-flop} $text] {
        dict set found $name 1
    }
    return $found
}

# Clock report
# The mean arrival of the registers, the spread of the port registers around it and the SRAMs' lead,
# for each clock and corner, written to a file. Port registers are held within 5% of the period and
# 30 ps of the mean, the tighter reading of the sign-off bound. Returns the number of clocks and
# corners where they are not.
proc report_clock_arrivals {file when} {
    global core_period ring_period
    set port_registers [port_registers]
    set sram_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend sram_pins [get_pins [$inst getName]/clk]
        }
    }
    set lines [list "# clock arrivals in ps $when, [dict size $port_registers] registers on port paths"]
    set misses 0
    set sram_leads [dict create]
    foreach clock {core_clk ring_clk} period [list $core_period $ring_period] {
        set bound [expr {min(0.05 * $period, 30.0)}]
        set pins [register_pins $clock]
        set port_pins {}
        foreach pin $pins {
            if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
                lappend port_pins $pin
            }
        }
        foreach corner {slow fast} {
            set arrivals [lmap pin $pins {rise_arrival $pin $clock $corner}]
            set average [mean $arrivals]
            set line [format "%-8s %-4s registers %5d mean %6.1f min %6.1f max %6.1f" $clock $corner [llength $pins] \
                $average [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
            if {[llength $port_pins] > 0} {
                set offsets [lmap pin $port_pins {expr {[rise_arrival $pin $clock $corner] - $average}}]
                set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
                append line [format " port registers %4d from %+6.1f to %+6.1f (bound %.1f)" [llength $port_pins] \
                    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $bound]
                if {$worst > $bound} {
                    incr misses
                    append line " MISS"
                }
            }
            if {$clock eq "core_clk" && [llength $sram_pins] > 0} {
                set leads [lmap pin $sram_pins {expr {$average - [rise_arrival $pin core_clk $corner]}}]
                append line [format " SRAMs ahead by %.1f to %.1f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
                foreach pin $sram_pins lead $leads {
                    dict lappend sram_leads [get_full_name [$pin instance]] [format %.1f $lead]
                }
            }
            lappend lines $line
        }
    }
    dict for {name leads} $sram_leads {
        lappend lines [format "%-44s ahead of the register mean by %6s ps at SS and %6s ps at FF" $name {*}$leads]
    }
    set stream [open $file w]
    puts $stream [join $lines \n]
    close $stream
    puts [join $lines \n]
    return $misses
}
