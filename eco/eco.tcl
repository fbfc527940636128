# Metal-only ECO on the 1.0 routed database: the patch of eco/rank_limit.tcl in the nearest free spare cells,
# hold delay on the crossing from spare buffers, and an incremental route of the changed nets only

set flow_dir [file normalize [file dirname [info script]]/../flow]
set eco_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(STAGE_DIR)
set top sunshiner_srs

set_thread_count $::env(THREADS)
read_db $::env(BASE_DB)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_modes
source $flow_dir/layers.tcl
source $eco_dir/rank_limit.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set spare_masters [dict create SDFH SDFHx1_ASAP7_75t_L INV INVx2_ASAP7_75t_L NAND2 NAND2x1_ASAP7_75t_L \
    NOR2 NOR2x1_ASAP7_75t_L AO22 AO22x1_ASAP7_75t_L AOI22 AOI22x1_ASAP7_75t_L BUF BUFx2_ASAP7_75t_L \
    XOR2 XOR2x1_ASAP7_75t_L]
set hold_target 20.0

proc pin_of {spec} {
    set split [string last / $spec]
    set inst [[ord::get_db_block] findInst [string range $spec 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for $spec"
    }
    set iterm [$inst findITerm [string range $spec [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "eco: no pin $spec"
    }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# 1.0 nets named by the patch, read before anything moves
set anchor_nets [dict create]
foreach {name kind clock pins} $eco_cells {
    foreach {pin spec} $pins {
        if {[lindex $spec 0] eq "at"} {
            set net [[pin_of [lindex $spec 1]] getNet]
            if {$net eq "NULL"} {
                error "eco: [lindex $spec 1] has no net"
            }
            dict set anchor_nets [lindex $spec 1] $net
        }
    }
}
foreach {spec target} $eco_load_moves {
    dict set anchor_nets $spec [[pin_of $spec] getNet]
}

# Free spares by kind: every spare cell whose inputs all sit on a spare tie net
set free [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie* $name]} {
        continue
    }
    set kind ""
    dict for {key master} $spare_masters {
        if {[[$inst getMaster] getName] eq $master} {
            set kind $key
        }
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} {
                set tied 0
            }
        }
    }
    if {$kind ne "" && $tied} {
        dict lappend free $kind $inst
    }
}
set free_before $free

# Nearest free spare of a kind to a point, for flops on the wanted clock
proc take_spare {kind clock x y} {
    global free
    set best ""
    set best_distance 0
    foreach inst [dict get $free $kind] {
        set ring [string match spare_ring_* [$inst getName]]
        if {($clock eq "ring" && !$ring) || ($clock eq "core" && $ring)} {
            continue
        }
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $kind left for clock $clock"
    }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    return $best
}

# Place of a patch cell: the mean of the 1.0 cells on its anchor nets and of the patch cells already chosen
# that share a net with it
proc hint_of {pins} {
    global anchor_nets chosen net_users
    set points {}
    foreach {pin spec} $pins {
        lassign $spec type value
        if {$type eq "at"} {
            set net [dict get $anchor_nets $value]
            foreach iterm [$net getITerms] {
                lappend points [centre [$iterm getInst]]
            }
        } else {
            if {[dict exists $net_users $value]} {
                foreach user [dict get $net_users $value] {
                    if {[dict exists $chosen $user]} {
                        lappend points [centre [dict get $chosen $user]]
                    }
                }
            }
            foreach {spec target} $::eco_rewires {
                if {$target eq $value} {
                    lappend points [centre [[pin_of $spec] getInst]]
                }
            }
            foreach {spec target} $::eco_load_moves {
                if {$target eq $value} {
                    foreach iterm [[dict get $anchor_nets $spec] getITerms] {
                        lappend points [centre [$iterm getInst]]
                    }
                }
            }
        }
    }
    if {[llength $points] == 0} {
        return ""
    }
    set sx 0
    set sy 0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}

set net_users [dict create]
foreach {name kind clock pins} $eco_cells {
    foreach {pin spec} $pins {
        if {[lindex $spec 0] eq "new"} {
            dict lappend net_users [lindex $spec 1] $name
        }
    }
}

# Choose spares: cells with anchors first, so that the rest gather round them
set chosen [dict create]
set order {}
foreach pass {anchored rest} {
    foreach {name kind clock pins} $eco_cells {
        set anchored [regexp {\{at } $pins]
        if {($pass eq "anchored") == $anchored && ![dict exists $chosen $name]} {
            set hint [hint_of $pins]
            if {$hint eq ""} {
                error "eco: $name has no place to start from"
            }
            dict set chosen $name [take_spare $kind $clock {*}$hint]
            lappend order $name
        }
    }
}

# Nets of the patch
set new_nets [dict create]
proc patch_net {name} {
    global new_nets block
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block eco_$name]
        $net setSigType SIGNAL
        dict set new_nets $name $net
    }
    dict get $new_nets $name
}

set changed_nets [dict create]
proc mark_changed {net} {
    global changed_nets
    if {$net ne "NULL"} {
        dict set changed_nets [$net getName] $net
    }
}

proc connect_pin {iterm net} {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        mark_changed $old
    }
    $iterm connect $net
    mark_changed $net
}

foreach {name kind clock pins} $eco_cells {
    set inst [dict get $chosen $name]
    foreach {pin spec} $pins {
        lassign $spec type value
        set net [expr {$type eq "at" ? [dict get $anchor_nets $value] : [patch_net $value]}]
        connect_pin [$inst findITerm $pin] $net
    }
}

# Loads that move: every 1.0 load of the net goes to the patch net, the patch's own pins stay
set patch_insts [dict values $chosen]
foreach {spec target} $eco_load_moves {
    set net [dict get $anchor_nets $spec]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] in $patch_insts} {
            continue
        }
        connect_pin $iterm [patch_net $target]
    }
}
foreach {spec target} $eco_rewires {
    connect_pin [pin_of $spec] [patch_net $target]
}

# Gates left dead: output off its net, inputs onto the nearest spare tie net
proc nearest_tie {inst} {
    global block
    lassign [centre $inst] x y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        if {![string match spare_*_tie*_net [$net getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [centre [$iterm getInst]] tx ty
                set distance [expr {abs($tx - $x) + abs($ty - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

foreach name $eco_dead {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            mark_changed $net
            $iterm disconnect
            if {[llength [$net getITerms]] == 0} {
                dict unset changed_nets [$net getName]
                odb::dbNet_destroy $net
            }
        }
    }
    set tie [nearest_tie $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            connect_pin $iterm $tie
        }
    }
}

# Hold on the crossing
# In shift mode both clocks come from the tester clock, so the offer bits reach the core's copy with only
# their own delay. Spare buffers go in one at a time, each the free one nearest the capturing gate, until
# hold at FF in shift mode has the target margin on the placement estimate.
estimate_parasitics -placement

proc shift_hold_slack {pin} {
    with_output_to_variable text {report_checks -path_delay min -scenes shift_fast -through [get_pins $pin] \
        -format end -digits 2}
    set slacks [regexp -all -inline -line {(-?[0-9]+\.[0-9]+)\s*\((?:MET|VIOLATED)\)\s*$} $text]
    if {[llength $slacks] == 0} {
        error "eco: no shift-mode hold path through $pin:\n$text"
    }
    lindex $slacks 1
}

set delay_report {}
foreach {source sink} $eco_delays {
    set late ${source}_late
    lassign [split $sink /] sink_cell sink_pin_name
    set sink_inst [dict get $chosen $sink_cell]
    set sink_pin [$sink_inst findITerm $sink_pin_name]
    set sink_name [$sink_inst getName]/$sink_pin_name
    set driver_net [patch_net $source]
    set buffers {}
    connect_pin $sink_pin $driver_net
    set slack [shift_hold_slack $sink_name]
    set before $slack
    while {$slack < $hold_target} {
        lassign [centre $sink_inst] x y
        set buffer [take_spare BUF - $x $y]
        set buffer_net [patch_net ${late}_[llength $buffers]]
        connect_pin [$buffer findITerm A] $driver_net
        connect_pin [$buffer findITerm Y] $buffer_net
        connect_pin $sink_pin $buffer_net
        lappend buffers $buffer
        set driver_net $buffer_net
        estimate_parasitics -placement
        set slack [shift_hold_slack $sink_name]
        if {[llength $buffers] > 20} {
            error "eco: hold at $sink_name still $slack ps after 20 buffers"
        }
    }
    dict set chosen ${late}_buffers $buffers
    lappend delay_report [format "%-10s %-28s %2d buffers  shift hold at FF %6.1f -> %6.1f ps (placement estimate)" \
        $source $sink_name [llength $buffers] $before $slack]
}

# Patched cells keep dont_touch, as the spares had it
foreach name [dict keys $chosen] {
    foreach inst [dict get $chosen $name] {
        if {[[$inst getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
            $inst setDoNotTouch 1
        }
    }
}

# Spare-cell table: each spare used with its function, then the free ones by kind and island
set stream [open $stage_dir/spares_used.rpt w]
puts $stream "# Spare cells of the ECO: patch cell, spare instance, kind, place (um); written by eco/eco.tcl"
foreach name $order {
    set inst [dict get $chosen $name]
    lassign [centre $inst] x y
    puts $stream [format "%-22s %-28s %-20s %8.2f %8.2f" $name [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach {source sink} $eco_delays {
    set late ${source}_late
    set index 0
    foreach inst [dict get $chosen ${late}_buffers] {
        lassign [centre $inst] x y
        puts $stream [format "%-22s %-28s %-20s %8.2f %8.2f" ${late}_$index [$inst getName] \
            [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr index
    }
}
puts $stream "# hold delay"
puts $stream [join $delay_report \n]
puts $stream "# free spares after the ECO: kind island count"
set islands [dict create]
dict for {kind insts} $free {
    foreach inst $insts {
        regexp {^spare_(.*)_[0-9]+$} [$inst getName] -> island
        dict incr islands "$kind $island"
    }
}
foreach key [lsort [dict keys $islands]] {
    puts $stream "free $key [dict get $islands $key]"
}
dict for {kind insts} $free_before {
    puts $stream [format "total %-6s %4d free before, %4d after" $kind [llength $insts] [llength [dict get $free $kind]]]
}
close $stream

set stream [open $stage_dir/changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed_nets]] \n]
close $stream
puts "eco: [llength $order] patch cells, [dict size $changed_nets] changed nets"
puts [join $delay_report \n]

# Timing of the patched database before routing
foreach name {limit_0 limit_1 config_limit_0 config_limit_1 offer_9 offer_10 over_limit} {
    set pin [[dict get $chosen $name] getName]/D
    report_checks -path_delay min -scenes shift_fast -to [get_pins $pin] -digits 1
    report_checks -path_delay min_max -scenes {slow fast} -to [get_pins $pin] -digits 1
}
report_checks -path_delay max -scenes slow -through [get_pins [list [[dict get $chosen rank_cap_1] getName]/Y \
    [[dict get $chosen rank_cap_0] getName]/Y]] -digits 1
write_db $stage_dir/${top}_patched.odb
if {[info exists ::env(ECO_STOP)] && $::env(ECO_STOP) eq "patched"} {
    exit
}

# Incremental route
# Only the changed nets lose their wires. The global router keeps every other route, and the detailed
# router then wires the nets without wires and repairs what they touch. It keeps the flow's layers, since
# with fewer it takes every wire above them as a violation and reroutes the whole block.
global_route -start_incremental -allow_congestion
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion

set drc_report $stage_dir/drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

if {![file exists $drc_report]} {
    error "eco: the router wrote no rule check report $drc_report"
}
set stream [open $drc_report r]
set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco: $drc_count rule violations and $antenna_violations antenna violations after detailed routing"

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
if {$drc_count > 0 || $antenna_violations > 0} {
    error "eco: $drc_count rule violations and $antenna_violations antenna violations remain"
}
