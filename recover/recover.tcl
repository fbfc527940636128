# Leakage recovery by threshold-voltage swap on a routed database

set flow_dir [file normalize [file dirname [info script]]/../flow]
set stage_dir $::env(STAGE_DIR)
set top sunshiner_srs
set guard $::env(SETUP_GUARD)

# Options with their 1.2 defaults
proc environment_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set base_release [environment_setting BASE_RELEASE 1.1]
set release [environment_setting RELEASE 1.2]
set keep_port_buffers [environment_setting KEEP_PORT_BUFFERS 0]
if {$keep_port_buffers ni {0 1}} {
    error "recover: KEEP_PORT_BUFFERS is $keep_port_buffers, not 0 or 1"
}
set keep_test_mode_cone [environment_setting KEEP_TEST_MODE_CONE 0]
if {$keep_test_mode_cone ni {0 1}} {
    error "recover: KEEP_TEST_MODE_CONE is $keep_test_mode_cone, not 0 or 1"
}

set_thread_count $::env(THREADS)
read_db $::env(BASE_DB)
source $flow_dir/corners.tcl
set ::clock_tree_built 1
read_modes
# The kit has one set of extraction rules, so one file serves every scene.
read_spef $::env(BASE_SPEF)

set block [ord::get_db_block]
set db [ord::get_db]
set setup_scenes {slow shift_slow}
set hold_scenes {fast shift_fast}
set t_start [clock seconds]

proc note {text} {
    puts [format "recover %5d s: %s" [expr {[clock seconds] - $::t_start}] $text]
}

# Threshold flavours, slowest last
set rank_of [dict create SL 0 L 1 R 2]
set vt_names {SL L R}
proc vt_of {master_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}
proc twin_master {master_name vt} {
    regsub {_(R|L|SL)$} $master_name "_$vt" name
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "recover: no master $name"
    }
    return $master
}

# The twins must be alike in everything but the implant: size, pins and their shapes, obstructions, and
# implant shapes of the same extent.
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "" : [$layer getName]}]
        # The threshold implants (RVTN, LVTP, SLVTN and so on) are the one difference between twins.
        if {[regexp {^S?[RL]VT[NP]$} $layer_name]} {
            set layer_name implant
        }
        lappend shapes [list OBS $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lsort $shapes
}

# Clock network: every cell reached from the clock ports through buffers, inverters and clock gates
set clock_cells [dict create]
set queue {}
set clock_ports {core_clk ring_clk}
foreach port $clock_ports {
    lappend queue [[$block findBTerm $port] getNet]
}
set seen_nets [dict create]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen_nets [$net getName]]} {
        continue
    }
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            continue
        }
        dict set clock_cells [$inst getName] 1
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
}
note "clock network: [dict size $clock_cells] cells"

# Port buffers: every buffer on a signal port's net, on its input or its output
# In RVT a port buffer's output slews far more at loads beyond the budgets' 5 fF, so a full layout can keep
# them at their threshold (KEEP_PORT_BUFFERS=1). Release 1.2 swapped them, which stays the default.
set port_buffers [dict create]
if {$keep_port_buffers} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                dict set port_buffers [$inst getName] 1
            }
        }
    }
    note "port buffers: [dict size $port_buffers] cells"
}

# Test mode cone: the gates between the test_mode port and the first register or macro
# Both modes hold test_mode constant, so the flow's timer sees no transition on the nets that it alone drives,
# and neither this stage's electrical check nor repair judges their slew, while sign-off does. In 3.0 a swap to
# RVT left the inverter that drives the reset bypasses over the slew limit at SS (0.39 ns against 0.32). The
# cone also takes the gates where test_mode meets functional logic, which keep their threshold as well.
set test_mode_cone [dict create]
if {$keep_test_mode_cone} {
    set queue [list [[$block findBTerm test_mode] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [dict exists $test_mode_cone [$inst getName]]} {
                continue
            }
            dict set test_mode_cone [$inst getName] 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    note "test mode cone: [dict size $test_mode_cone] cells"
}

# Candidates and the reasons for the rest
set candidates {}
set left [dict create]
set orig [dict create]
proc leave {inst reason} {
    global left
    set vt [vt_of [[$inst getMaster] getName]]
    dict incr left "$reason $vt"
}
# A spare is free while its inputs sit on spare tie nets (the clock pins of spare flops aside).
proc free_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match spare_*_tie*_net [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set mname [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $mname]} {
        continue
    }
    set vt [vt_of $mname]
    if {$vt eq ""} {
        error "recover: $name has master $mname of no known threshold"
    }
    dict set orig $name $vt
    # Scan flops may swap. Their clock pins load the tree 3% less in RVT than in LVT, which the hold check sees.
    if {[dict exists $clock_cells $name]} {
        leave $inst "clock network"
    } elseif {[$master isSequential] && ![string match SDFH* $mname]} {
        leave $inst "latch"
    } elseif {[$inst isDoNotTouch]} {
        leave $inst "dont_touch"
    } elseif {[free_spare $inst]} {
        leave $inst "free spare"
    } elseif {[dict exists $port_buffers $name]} {
        leave $inst "port buffer"
    } elseif {[dict exists $test_mode_cone $name]} {
        leave $inst "test mode cone"
    } elseif {$vt eq "R"} {
        leave $inst "already RVT"
    } else {
        lappend candidates $inst
    }
}
note "[llength $candidates] candidates"

# Every twin that a swap can take must match its original's abstract.
set checked [dict create]
foreach inst $candidates {
    set mname [[$inst getMaster] getName]
    if {[dict exists $checked $mname]} {
        continue
    }
    set shapes [master_shapes [$inst getMaster]]
    foreach vt {L R} {
        set twin [twin_master $mname $vt]
        if {[master_shapes $twin] ne $shapes} {
            error "recover: $mname and [$twin getName] differ in size, pins or obstructions"
        }
    }
    dict set checked $mname 1
}
note "[dict size $checked] masters: twins alike in size, pins and obstructions"

# Timing helpers
proc inst_rank {inst} {
    dict get $::rank_of [vt_of [[$inst getMaster] getName]]
}
proc set_rank {inst rank} {
    set master [twin_master [[$inst getMaster] getName] [lindex $::vt_names $rank]]
    $inst swapMaster $master
}
proc out_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}
# Worst setup slack through a cell, over every scene (the slow ones bind), in ps; 1e6 where no path passes
proc inst_slack {inst} {
    set worst 1e6
    foreach pin [out_pins $inst] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc endpoint_slacks {delay scenes limit} {
    set found [dict create]
    foreach path [find_timing_paths -path_delay $delay -scenes $scenes -slack_max $limit \
                      -group_path_count 10000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $found $name] || $slack < [dict get $found $name]} {
            dict set found $name $slack
        }
    }
    return $found
}
proc worst_of {delay scenes} {
    set paths [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1 -endpoint_path_count 1]
    set worst 1e6
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}
proc electrical_violators {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 2
    }
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+/\S+)\s+.*\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Before: endpoint slacks that the checks compare with
set setup_before [endpoint_slacks max $setup_scenes [expr {$guard + 0.001}]]
set hold_before [endpoint_slacks min $hold_scenes 40.0]
set worst_setup_before [worst_of max $setup_scenes]
set worst_hold_before [worst_of min $hold_scenes]
set electrical_before [electrical_violators]
note [format "%s: worst setup %.1f ps (SS), worst hold %.1f ps (FF), %d endpoints under the %.0f ps guard, %d electrical violations" \
    $base_release $worst_setup_before $worst_hold_before [dict size $setup_before] $guard [llength $electrical_before]]

# Leakage of the standard cells at SS by the flow's own report, with its default activity
proc std_leakage {} {
    with_output_to_variable text {
        report_power -scene slow -digits 4
    }
    set total 0.0
    foreach group {Sequential Combinational Clock} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> leakage]} {
            error "recover: no $group row in the power report:\n$text"
        }
        set total [expr {$total + $leakage}]
    }
    return [expr {$total * 1e3}]
}
set leakage_before [std_leakage]
note [format "%s: standard-cell leakage at SS %.4f mW (flow estimate)" $base_release $leakage_before]

# Slack of each candidate in 1.1
set slack_before [dict create]
foreach inst $candidates {
    dict set slack_before [$inst getName] [inst_slack $inst]
}
note "candidate slacks taken"

# Setup endpoints that break the guard: under it, and under what they had in 1.1
proc setup_breaks {paths_per_endpoint} {
    global guard setup_before setup_scenes
    set breaks {}
    foreach path [find_timing_paths -path_delay max -scenes $setup_scenes -slack_max $guard \
                      -group_path_count 10000000 -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $setup_before $name] && $slack >= [dict get $setup_before $name] - 0.05} {
            continue
        }
        lappend breaks $path
    }
    return $breaks
}
# Hold endpoints that fell: under their 1.1 value and within 2 ps of 1.1's worst
proc hold_breaks {} {
    global hold_before hold_scenes worst_hold_before
    set watch [expr {$worst_hold_before + 2.0}]
    set breaks {}
    foreach path [find_timing_paths -path_delay min -scenes $hold_scenes -slack_max $watch \
                      -group_path_count 10000000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        set before [expr {[dict exists $hold_before $name] ? [dict get $hold_before $name] : 1e6}]
        if {$slack >= $before - 0.01} {
            continue
        }
        lappend breaks $path
    }
    return $breaks
}

# Cells on a path that were swapped, with the delay of each on the path. A register at either end counts
# too: its clock-to-output or its setup and hold times change with its threshold.
# A swap of the current phase: a cell above its floor, the flavour it had when the phase began (1.1's in the
# final repairs)
proc floor_of {inst} {
    set name [$inst getName]
    if {[dict exists $::floor $name]} {
        return [dict get $::floor $name]
    }
    dict get $::rank_of [dict get $::orig $name]
}
proc is_swapped {inst} {
    expr {[dict exists $::orig [$inst getName]] && [inst_rank $inst] > [floor_of $inst]}
}
proc path_cells {path} {
    global block
    set cells {}
    set previous ""
    set points [get_property $path points]
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL"} {
            set previous ""
            continue
        }
        if {$previous ne "" && [lindex $previous 0] eq $inst && [dict exists $::orig [$inst getName]]} {
            lappend cells [list $inst [expr {$arrival - [lindex $previous 1]}]]
        }
        set previous [list $inst $arrival]
    }
    foreach {point delay} [list [lindex $points 0] 40.0 [lindex $points end] 20.0] {
        set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
        if {$inst ne "NULL" && [dict exists $::orig [$inst getName]] && [[$inst getMaster] isSequential]} {
            lappend cells [list $inst $delay]
        }
    }
    return $cells
}
proc swapped_on {path} {
    set cells {}
    foreach cell [path_cells $path] {
        if {[is_swapped [lindex $cell 0]]} {
            lappend cells $cell
        }
    }
    return $cells
}
# Swapped registers on the clock nets of a path's ends: their clock pins load the same leaf of the tree.
proc clock_neighbours_of {path} {
    global block
    set cells {}
    set points [get_property $path points]
    foreach point [list [lindex $points 0] [lindex $points end]] {
        set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
        if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "CLK"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[is_swapped [$load getInst]]} {
                    lappend cells [$load getInst]
                }
            }
        }
    }
    return $cells
}
# Swapped cells next to a path. A swap changes a cell's pin capacitance, so loads on the nets that the
# path's cells drive count (every output: a full adder's sum follows its carry). The timer also gives a pin
# the worst slew of all its inputs, so cells in the fan-in of the path's side inputs count too, up to
# depth levels back.
proc neighbours_of {path depth} {
    global block orig rank_of
    set cells {}
    set path_insts [dict create]
    foreach point [get_property $path points] {
        set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
        if {$inst ne "NULL"} {
            dict set path_insts [$inst getName] $inst
        }
    }
    set frontier [dict values $path_insts]
    set seen $path_insts
    for {set level 0} {$level <= $depth} {incr level} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                if {[$iterm isOutputSignal] && $level == 0} {
                    foreach load [$net getITerms] {
                        if {[$load isInputSignal] && [is_swapped [$load getInst]]} {
                            lappend cells [$load getInst]
                        }
                    }
                } elseif {[$iterm isInputSignal]} {
                    foreach driver [$net getITerms] {
                        set driver_inst [$driver getInst]
                        if {![$driver isOutputSignal] || [dict exists $seen [$driver_inst getName]]} {
                            continue
                        }
                        dict set seen [$driver_inst getName] 1
                        if {[is_swapped $driver_inst]} {
                            lappend cells $driver_inst
                        }
                        lappend next $driver_inst
                    }
                }
            }
        }
        if {[llength $cells] > 0} {
            break
        }
        set frontier $next
    }
    return $cells
}

# Undo: on each broken setup path, step swapped cells one flavour back, the longest first, until the
# estimated gain covers the deficit. At SS a step back from RVT to LVT takes about a quarter of the cell's
# delay off, and one from LVT to SLVT about a sixth.
proc step_gain {rank} {
    expr {$rank == 2 ? 0.23 : 0.15}
}
set undo_count 0
proc step_back {inst} {
    global undo_count
    if {![dict exists $::orig [$inst getName]]} {
        return 0
    }
    set rank [inst_rank $inst]
    if {$rank > [floor_of $inst]} {
        set_rank $inst [expr {$rank - 1}]
        incr undo_count
        return 1
    }
    return 0
}
proc repair_setup {label} {
    global guard
    for {set round 1} {$round <= 100} {incr round} {
        set breaks [setup_breaks 4]
        if {[llength $breaks] == 0} {
            note "$label: setup holds the guard after [expr {$round - 1}] undo rounds"
            return
        }
        # Cells stepped back in this round, before the timer has seen it; a later path that passes them
        # counts their gain.
        set stepped [dict create]
        set stuck 0
        set by_neighbours 0
        foreach path $breaks {
            set deficit [expr {$guard - [get_property $path slack]}]
            set gain 0.0
            set cells {}
            foreach cell [path_cells $path] {
                lassign $cell inst delay
                if {[dict exists $stepped [$inst getName]]} {
                    set gain [expr {$gain + [step_gain [dict get $stepped [$inst getName]]] * $delay}]
                } elseif {[is_swapped $inst]} {
                    lappend cells $cell
                }
            }
            if {[llength $cells] == 0 && $gain == 0.0} {
                # Nothing swapped on the path: it lost slack to a neighbour's pin load or slew.
                set neighbours [concat [neighbours_of $path 4] [clock_neighbours_of $path]]
                if {[llength $neighbours] == 0} {
                    incr stuck
                    continue
                }
                incr by_neighbours
                foreach inst $neighbours {
                    set rank [inst_rank $inst]
                    if {![dict exists $stepped [$inst getName]] && [step_back $inst]} {
                        dict set stepped [$inst getName] $rank
                    }
                }
                continue
            }
            foreach cell [lsort -real -decreasing -index 1 $cells] {
                # The margin grows with the rounds, so that the last few paths close quickly.
                if {$gain >= 1.25 * $deficit + 1.0 + 0.5 * $round} {
                    break
                }
                lassign $cell inst delay
                set rank [inst_rank $inst]
                if {[step_back $inst]} {
                    dict set stepped [$inst getName] $rank
                    set gain [expr {$gain + [step_gain $rank] * $delay}]
                }
            }
        }
        note [format "%s: undo round %d, %d paths under the guard, %d cells stepped back, %d paths mended by neighbours, %d with nothing to undo" \
            $label $round [llength $breaks] [dict size $stepped] $by_neighbours $stuck]
        if {[dict size $stepped] == 0} {
            foreach path [lrange $breaks 0 2] {
                report_checks -path_delay max -scenes $::setup_scenes -to [get_property $path endpoint] -digits 2
            }
            error "recover: $label: [llength $breaks] setup paths under the guard and nothing left to undo"
        }
    }
    error "recover: $label: setup still under the guard after 100 undo rounds"
}
proc repair_hold {label} {
    for {set round 1} {$round <= 20} {incr round} {
        set breaks [hold_breaks]
        if {[llength $breaks] == 0} {
            note "$label: hold as in $::base_release after [expr {$round - 1}] undo rounds"
            return
        }
        set stepped 0
        foreach path $breaks {
            foreach inst [concat [lmap cell [swapped_on $path] {lindex $cell 0}] [neighbours_of $path 4] \
                              [clock_neighbours_of $path]] {
                incr stepped [step_back $inst]
            }
        }
        note "$label: hold undo round $round, [llength $breaks] endpoints, $stepped cells stepped back"
        if {$stepped == 0} {
            error "recover: $label: hold falls at [llength $breaks] endpoints and nothing left to undo"
        }
    }
    error "recover: $label: hold still falls after 20 undo rounds"
}
proc repair_electrical {label} {
    global electrical_before block
    for {set round 1} {$round <= 20} {incr round} {
        set new {}
        foreach pin [electrical_violators] {
            if {$pin ni $electrical_before} {
                lappend new $pin
            }
        }
        if {[llength $new] == 0} {
            note "$label: no new slew, load or fanout violation after [expr {$round - 1}] undo rounds"
            return
        }
        set stepped 0
        foreach pin_name $new {
            set pin [get_pins $pin_name]
            set net [get_nets -of_objects $pin]
            foreach driver [get_pins -of_objects $net -filter "direction == output"] {
                set inst [$block findInst [get_full_name [$driver instance]]]
                if {$inst ne "NULL"} {
                    incr stepped [step_back $inst]
                }
            }
            set inst [$block findInst [get_full_name [$pin instance]]]
            if {$inst ne "NULL" && [dict exists $::orig [$inst getName]]} {
                incr stepped [step_back $inst]
            }
        }
        note "$label: electrical undo round $round, [llength $new] pins, $stepped cells stepped back"
        if {$stepped == 0} {
            error "recover: $label: new violations at $new and nothing left to undo"
        }
    }
    error "recover: $label: electrical violations after 20 undo rounds"
}

# The swap goes in two phases, so that slack goes first where a step saves most. An SLVT cell leaks about six
# times as much as its LVT twin, and an LVT cell about ten times as much as its RVT twin (SS).
# Phase 1: every SLVT candidate with the guard to spare goes to LVT; undo where setup breaks; then those left
# try again where their slack now has room. Phase 2 does the same from LVT to RVT, with phase 1's result as
# the floor that its undo steps back to.
set floor [dict create]
proc phase {label from to rooms} {
    global candidates guard floor
    set floor [dict create]
    foreach inst $::candidates {
        dict set floor [$inst getName] [inst_rank $inst]
    }
    set slacks [lmap inst $candidates {inst_slack $inst}]
    set moved 0
    foreach inst $candidates slack $slacks {
        if {[inst_rank $inst] == $from && $slack > $guard} {
            set_rank $inst $to
            incr moved
        }
    }
    note "$label: $moved cells up"
    repair_setup $label
    foreach room $rooms {
        set up {}
        foreach inst $candidates {
            if {[inst_rank $inst] == $from && [inst_slack $inst] > $guard + $room} {
                lappend up $inst
            }
        }
        foreach inst $up {
            set_rank $inst $to
        }
        note "$label, room $room ps: [llength $up] cells up"
        repair_setup "$label, room $room ps"
    }
    set floor [dict create]
}
phase "phase 1 (SLVT to LVT)" 0 1 {20.0 10.0 5.0}
phase "phase 2 (LVT to RVT)" 1 2 {20.0 10.0 5.0}
repair_hold "final"
repair_electrical "final"
repair_setup "final"

# Long nets of the test mode cone: each driver at SLVT
# The flow's timer gives these nets no slew, and sign-off read 0.325 ns against 0.32 at SS on a 107 um net
# of the cone driven by an LVT INVx1 in 3.0. A cone cell whose output net spans more than 40 um of half
# perimeter therefore takes its fastest threshold, which needs no new routing.
if {$keep_test_mode_cone} {
    set fastest 0
    foreach name [dict keys $test_mode_cone] {
        set inst [$block findInst $name]
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            set xs {}
            set ys {}
            foreach iterm [[$out getNet] getITerms] {
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
            set master [$inst getMaster]
            if {$span > 40.0 && [vt_of [$master getName]] ne "SL"} {
                set twin [twin_master [$master getName] SL]
                if {[master_shapes $twin] ne [master_shapes $master]} {
                    error "recover: [$master getName] and [$twin getName] differ in size, pins or obstructions"
                }
                $inst swapMaster $twin
                note [format "test mode cone: %s (%s, net of %.0f um) to %s" $name [$master getName] $span \
                    [$twin getName]]
                incr fastest
            }
        }
    }
    note "test mode cone: $fastest drivers of long nets at SLVT"
}

# Result
set leakage_after [std_leakage]
note [format "%s: standard-cell leakage at SS %.4f mW (flow estimate), %.1f%% of %s" $release $leakage_after \
    [expr {100.0 * $leakage_after / $leakage_before}] $base_release]
set worst_setup_after [worst_of max $setup_scenes]
set worst_hold_after [worst_of min $hold_scenes]
note [format "%s: worst setup %.1f ps (SS), worst hold %.1f ps (FF), %d steps undone" \
    $release $worst_setup_after $worst_hold_after $undo_count]
if {[llength [setup_breaks 1]] > 0 || [llength [hold_breaks]] > 0} {
    error "recover: the checks still fail"
}

# Reports
# Cells by flavour, cells left and why, slack distributions of the candidates before and after, leakage of
# the standard cells by the flow's own report (default activity) at SS. make recover-census counts the swaps
# by unit from the netlists.
set vt_before [dict create]
set vt_after [dict create]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $orig $name]} {
        continue
    }
    set before [dict get $orig $name]
    set after [vt_of [[$inst getMaster] getName]]
    dict incr vt_before $before
    dict incr vt_after $after
    if {$before ne $after} {
        lappend changed [list $name [[$inst getMaster] getName]]
    }
}
proc histogram {values} {
    set edges {0 10 20 30 40 60 80 100 150 200 300 500 1000 1e5 1e7}
    set counts [lrepeat [llength $edges] 0]
    foreach value $values {
        for {set i 0} {$i < [llength $edges]} {incr i} {
            if {$value < [lindex $edges $i]} {
                lset counts $i [expr {[lindex $counts $i] + 1}]
                break
            }
        }
    }
    set lines {}
    set low "-inf"
    foreach edge $edges count $counts {
        lappend lines [format "  %8s .. %-8s %7d" $low $edge $count]
        set low $edge
    }
    join $lines \n
}
set slack_after {}
foreach inst $candidates {
    lappend slack_after [inst_slack $inst]
}

# A base label may already say routed (2.0 routed, say), which the title line does not repeat.
regsub { routed$} $base_release "" base_name
set stream [open $stage_dir/recover.rpt w]
puts $stream "# Threshold swap of release $release on the $base_name routed database; written by recover/recover.tcl"
puts $stream [format "guard %.1f ps setup at SS (func and shift); hold at FF kept at each endpoint's %s value near the worst" \
    $guard $base_release]
puts $stream [format "worst setup at SS: %s %.1f ps, %s %.1f ps" $base_release $worst_setup_before $release $worst_setup_after]
puts $stream [format "worst hold at FF:  %s %.1f ps, %s %.1f ps" $base_release $worst_hold_before $release $worst_hold_after]
puts $stream [format "standard-cell leakage at SS, flow estimate with default activity: %s %.4f mW, %s %.4f mW (%.1f%%)" \
    $base_release $leakage_before $release $leakage_after [expr {100.0 * $leakage_after / $leakage_before}]]
puts $stream "cells by threshold (standard cells without fillers, taps and decaps)"
foreach vt {SL L R} {
    puts $stream [format "  %-3s %s %7d  %s %7d" $vt \
        $base_release [expr {[dict exists $vt_before $vt] ? [dict get $vt_before $vt] : 0}] \
        $release [expr {[dict exists $vt_after $vt] ? [dict get $vt_after $vt] : 0}]]
}
puts $stream "candidates [llength $candidates], swapped [llength $changed], undo steps $undo_count"
puts $stream "left alone, by reason and threshold"
foreach key [lsort [dict keys $left]] {
    puts $stream [format "  %-24s %7d" $key [dict get $left $key]]
}
puts $stream "candidate setup slack at SS in $base_release (ps)"
puts $stream [histogram [dict values $slack_before]]
puts $stream "candidate setup slack at SS in $release (ps)"
puts $stream [histogram $slack_after]
close $stream

set stream [open $stage_dir/swaps.txt w]
puts $stream "# instance and its $release master, for each cell whose threshold changed; written by recover/recover.tcl"
foreach item [lsort -index 0 $changed] {
    puts $stream [join $item " "]
}
close $stream

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
note "done"
