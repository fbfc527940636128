# Timing record of a stage database before detailed routing, one mode at one corner

set flow_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(STAGE_DIR)
set stage_db $::env(STAGE_DB)
set parasitics $::env(PARASITICS)
set mode $::env(MODE)
set checks $::env(CHECKS)

if {$parasitics ni {placement global_route}} {
    error "stage_record: PARASITICS is placement or global_route, not '$parasitics'"
}
if {[llength $checks] == 0 || [llength [lsearch -all -inline -not -regexp $checks {^(setup|hold)$}]] > 0} {
    error "stage_record: CHECKS takes setup and hold, not '$checks'"
}

set_thread_count $::env(THREADS)
read_db $stage_db
source $flow_dir/corners.tcl

# One corner a session
# With both corners loaded, the clock network delays of the two mix, and the fast corner's hold reads
# slow latencies.
if {[llength $corners] != 1} {
    error "stage_record: load exactly one corner, not $corners"
}
set corner [lindex $corners 0]
file delete $stage_dir/${mode}_$corner.rpt

# Wire estimates
source $flow_dir/layers.tcl
set_wire_rc -clock -layer M5

# Clock net rules
# The placement estimate prices a net by its rule's widths only when the rule was made in the same
# session, and a rule read from the database counts as single width. That made the tree's arrivals
# about 10 ps later than the clock tree stage read, so each stored rule is made again and given to
# its nets.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach rule [$block getNonDefaultRules] {
    set widths {}
    set spacings {}
    foreach layer_rule [$rule getLayerRules] {
        set layer [[$layer_rule getLayer] getName]
        lappend widths $layer [expr {[$layer_rule getWidth] / double($dbu)}]
        if {[$layer_rule getSpacing] > 0} {
            lappend spacings $layer [expr {[$layer_rule getSpacing] / double($dbu)}]
        }
    }
    set session_rule [$rule getName]_session
    set options [list -width $widths]
    if {[llength $spacings] > 0} {
        lappend options -spacing $spacings
    }
    create_ndr -name $session_rule {*}$options
    set ruled 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq $rule} {
            assign_ndr -ndr $session_rule -net [$net getName]
            incr ruled
        }
    }
    puts "stage_record: rule [$rule getName] made again for $ruled nets"
}

# Global route guides
# The route stage saves the guides of its last global route in the database, and the estimate from
# them after read_db equals the one taken right after a route in the same session, so the record does
# not route again. A net without guides would be timed without wire, so it stops the record.
if {$parasitics eq "global_route"} {
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[llength [$net getGuides]] == 0} {
            incr unrouted
        }
    }
    if {$unrouted > 0} {
        error "stage_record: $unrouted nets of $stage_db have no global route guides"
    }
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Constraints
# CLOCK_TREE_BUILT is 0 for a placed database, whose clocks are ideal, and 1 from the clock tree on.
# The port budgets then count from the register nearest the mean clock arrival, which is chosen as
# the constraints are read, so they come after the wire estimates. Read before them, the choice fell
# on a register up to 11 ps from the mean.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(SDC_FILE)

set record [open $stage_dir/${mode}_$corner.rpt w]
puts $record "## session $mode $corner $checks"
puts $record "## stage $stage_db $parasitics tree $::clock_tree_built"

# Whole design
foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    with_output_to_variable text {
        report_worst_slack -$delay -digits 1
        report_tns -$delay -digits 1
    }
    puts $record "## design $check"
    puts $record $text
}

# Worst path of a selection, under a header that the summary reads
proc record_paths {header delay args} {
    with_output_to_variable text {
        report_checks -path_delay $delay {*}$args -format full_clock_expanded \
            -fields {fanout cap slew input_pins} -digits 1 -no_line_splits
    }
    puts $::record "## $header"
    puts $::record $text
}

# Ports by name prefix (ch, sch, ring, scan, test), each reset port on its own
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
    set side [expr {[string match in:* $group] ? "-from" : "-to"}]
    foreach check $checks {
        record_paths "port $group $check" [dict get {setup max hold min} $check] $side $ports \
            -group_path_count 1
    }
}

# Named paths and the worst endpoints, setup in the functional mode
if {$mode eq "func" && "setup" in $checks} {
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }

    # Reciprocal of each lane
    set lanes {}
    foreach cell [get_cells -quiet g_lane*.u_lane.u_solve.u_recip.*] {
        if {[regexp {^g_lane\[(\d+)\]\.} [get_full_name $cell] -> lane]} {
            lappend lanes $lane
        }
    }
    if {[llength $lanes] == 0} {
        error "stage_record: no lane reciprocal found under g_lane*.u_lane.u_solve.u_recip"
    }
    set lanes [lsort -integer -unique $lanes]
    puts $record "## lanes $lanes"

    # Name, start and end registers or ports; an empty side is open
    # The alignment loop is every stage from the CORDIC to the derotator coefficients, and the
    # derotator sum is its next stage. The scheduler port is its pin registers both ways.
    set named {
        align.loop      {}               {u_align.k1_* u_align.k2_* u_align.angle* u_align.phase\[*
                                          u_align.slope* u_align.sine_* u_align.quadrant* u_align.coef_*}
        align.derotator {u_align.coef_*} {u_align.rot_i_sum* u_align.rot_q_sum*}
        cov.product     {}               {u_cov.prod_*}
        chan_store.read {}               {u_chan_store.rd_data\[*}
        ingest          {ch_valid}       {u_ingest.*}
        sched.inputs    {}               {u_sched.pin_*}
        sched.outputs   {u_sched.sch_*}  {}
    }
    foreach lane $lanes {
        lappend named lane$lane.recip {} [list "g_lane\\\[$lane\\\].u_lane.u_solve.u_recip.*"]
    }

    foreach {name from to} $named {
        set selection {}
        foreach option {-from -to} patterns [list $from $to] {
            if {$patterns eq {}} {
                continue
            }
            set objects {}
            foreach pattern $patterns {
                set found [get_ports -quiet $pattern]
                foreach cell [get_cells -quiet $pattern] {
                    if {[dict exists $registers [get_full_name $cell]]} {
                        lappend found $cell
                    }
                }
                if {[llength $found] == 0} {
                    error "stage_record: no register or port matches $pattern for $name"
                }
                lappend objects {*}$found
            }
            lappend selection $option $objects
        }
        record_paths "path $name setup" max {*}$selection -group_path_count 1
    }

    # The channel-store read and the covariance broadcast stage by stage, where the run asks for them
    # (STORE_STAGES). A stage starts or ends at registers or at the macros themselves.
    if {[info exists ::env(STORE_STAGES)] && $::env(STORE_STAGES)} {
        set stages {
            chan_store.issue   {u_chan_store.issue_*}                            {u_chan_store.bank_*}
            chan_store.address {u_chan_store.bank_* u_chan_store.write_data*}    {u_chan_store.g_macro*}
            chan_store.macro   {u_chan_store.g_macro*}                           {u_chan_store.rd_data*}
            cov_store.issue    {u_cov_store.issue_*}                             {u_cov_store.g_macro*}
            cov_store.macro    {u_cov_store.g_macro*}                            {u_cov_store.bc_data*}
            cov_store.spine    {u_cov_store.bc_data*}                            {u_seq.lane_bc_data*}
            cov_store.lane     {u_seq.lane_bc_data*}                             {g_lane*.u_lane.bc_data_q*}
        }
        foreach {name from to} $stages {
            set selection {}
            foreach option {-from -to} patterns [list $from $to] {
                set cells [get_cells -quiet $patterns]
                if {[llength $cells] == 0} {
                    error "stage_record: no cell matches $patterns for $name"
                }
                lappend selection $option $cells
            }
            record_paths "path $name setup" max {*}$selection -group_path_count 1
        }
    }

    # Ten worst endpoints of each path group, of which the summary keeps the ten worst
    record_paths "worst setup" max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack
}

# SLVT share of the standard cells, without fillers, taps and decaps
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
if {$cells == 0} {
    error "stage_record: no standard cell in $stage_db"
}
puts $record "## slvt"
puts $record "slvt $slvt cells $cells"
puts $record "## end"
close $record
puts "stage_record: $stage_dir/${mode}_$corner.rpt"
