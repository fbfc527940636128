# Clock tree: core_clk and ring_clk trees, SRAM clocks ahead of the registers, timing repair at SS and FF

set flow_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(STAGE_DIR)
set top sunshiner_srs
source $flow_dir/settings.tcl

set_thread_count $::env(THREADS)
read_db $::env(PLACE_DB)
source $flow_dir/corners.tcl
set ::clock_tree_built 0
read_modes
source $flow_dir/layers.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $flow_dir/reports.tcl

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan chains and the scan_en tree
# The scan stage stitches the chains after global placement and builds scan_en its own tree. The
# tree is walked here through its buffers and inverters, and no net of it may drive over 32 pins.
if {[$block findInst scan_output_gate_0] eq "NULL"} {
    error "cts: the scan chains are not stitched"
}
set pending [list [[$block findBTerm scan_en] getNet]]
set enable_fanout 0
set enable_loads 0
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]
    set enable_fanout [expr {max($enable_fanout, [llength $loads])}]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[regexp {^(BUF|INV)} [$master getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        } else {
            incr enable_loads
        }
    }
}
puts "cts: scan_en reaches $enable_loads pins, at most $enable_fanout on a net"
if {$enable_fanout > 32} {
    error "cts: a scan_en net drives $enable_fanout pins, so scan_en has no proper buffer tree"
}

# SRAM clock pins off the tree
# The tree builder would put the 20 macros on a tree of their own, clocked well apart from the
# registers, so their pins leave the clock net now and are hung back once the register tree stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne [[$block findBTerm core_clk] getNet]} {
        error "cts: [$inst getName] is not clocked straight from core_clk"
    }
    $iterm disconnect
    lappend sram_pins $iterm
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off core_clk"

# Trees
# Clock wires are estimated as M5, where the trunks run. Tree nets get double width and spacing on
# M5 to M7, the layers of the trunks. CTS_ARGS carries the tree builder's own options, such as a
# bound on skew, from the tool layer.
set_wire_rc -clock -layer M5
set tree_buffer BUFx12f_ASAP7_75t_L
set root_buffer BUFx16f_ASAP7_75t_L
create_ndr -name clock_double -width {M5:M7 *2} -spacing {M5:M7 *2}
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -buf_list $tree_buffer -root_buf $root_buffer -apply_ndr none {*}$cts_args
estimate_parasitics -placement

# A release may keep the tree's top as its predecessor built it: where the root's net drives one tree buffer
# alone (a repeater between the root and the first level), settings(clock_root_drives_first_level) takes that
# buffer out and gives its loads to the root's net.
if {[setting clock_root_drives_first_level 0]} {
    foreach clock {core_clk ring_clk} {
        set loads [[[$block findBTerm $clock] getNet] getITerms]
        if {[llength $loads] != 1} {
            error "cts: $clock drives [llength $loads] pins from its port, not one root buffer"
        }
        set root_net [[[lindex $loads 0] getInst] findITerm Y]
        set root_net [$root_net getNet]
        set inputs [lmap iterm [$root_net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
        if {[llength $inputs] != 1 || ![string match BUF* [[[[lindex $inputs 0] getInst] getMaster] getName]]} {
            puts "cts: $clock root drives [llength $inputs] pins, no lone repeater to take out"
            continue
        }
        set repeater [[lindex $inputs 0] getInst]
        set repeater_net [[$repeater findITerm Y] getNet]
        set moved 0
        foreach iterm [$repeater_net getITerms] {
            if {[$iterm getInst] eq $repeater} continue
            $iterm disconnect
            $iterm connect $root_net
            incr moved
        }
        foreach iterm [$repeater getITerms] {
            $iterm disconnect
        }
        set name [$repeater getName]
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $repeater_net
        puts "cts: $clock lone repeater $name taken out, its $moved loads now on the root's net"
    }
    estimate_parasitics -placement
}

# Insertion delay
# A release that drops into an earlier one's place keeps the mean clock arrival at the registers that
# the SoC's tree is balanced to. Its settings may then give each clock's root buffer and the buffers of
# the tree's first level, which are chosen by trial on the extracted layout (flow/clock_root_trial.tcl),
# since the placement estimate here did not foretell such a change. The means are printed before and
# after the swap.
foreach clock {core_clk ring_clk} {
    set root_master [setting clock_root_$clock {}]
    set level_master [setting clock_first_level_$clock {}]
    if {$root_master eq {} && $level_master eq {}} {
        continue
    }
    set loads [[[$block findBTerm $clock] getNet] getITerms]
    if {[llength $loads] != 1} {
        error "cts: $clock drives [llength $loads] pins from its port, not one root buffer"
    }
    set root [[lindex $loads 0] getInst]
    set pins [register_pins $clock]
    set before [list [mean [lmap pin $pins {rise_arrival $pin $clock slow}]] \
        [mean [lmap pin $pins {rise_arrival $pin $clock fast}]]]
    set built [[$root getMaster] getName]
    if {$root_master ne {}} {
        $root swapMaster [[ord::get_db] findMaster $root_master]
    }
    set level {}
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend level [$iterm getInst]
        }
    }
    if {$level_master ne {}} {
        foreach inst $level {
            $inst swapMaster [[ord::get_db] findMaster $level_master]
        }
    }
    estimate_parasitics -placement
    set after [list [mean [lmap pin $pins {rise_arrival $pin $clock slow}]] \
        [mean [lmap pin $pins {rise_arrival $pin $clock fast}]]]
    puts [format "cts: %s root %s (built %s), first level %s (%d buffers), register mean %.1f to %.1f ps at SS and %.1f to %.1f ps at FF" \
        $clock [[$root getMaster] getName] $built [expr {$level_master ne {} ? $level_master : "as built"}] [llength $level] \
        [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
}

# Register tree of core_clk
# Nets reached from the port through tree buffers only, so that no SRAM is hung behind a clock gate.
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
        lappend pending [[$inst findITerm Y] getNet]
    }
}
puts "cts: core_clk tree has [llength $tree_nets] ungated nets"

set register_pins [register_pins core_clk]
set register_mean [mean [lmap pin $register_pins {rise_arrival $pin core_clk slow}]]
set sram_target [expr {$register_mean - 50.0}]
puts [format "cts: core_clk registers at %.1f ps on average at SS, SRAM clocks aimed at %.1f ps" $register_mean $sram_target]

# SRAM clocks back on the tree
# The SRAMs are grouped by place, at most four to a buffer and 60 um across, since each clock pin
# loads 25 fF. Each group's buffer hangs on the tree net, among those that pass near it, whose
# arrival brings the macros closest to 50 ps ahead of the register mean at SS. That gives the SRAM
# inputs their hold margin and the channel-store read cycle its extra time.
proc span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc cluster_pins {items size limit} {
    set groups [lmap item $items {list $item}]
    while {1} {
        set best ""
        set best_span $limit
        for {set i 0} {$i < [llength $groups]} {incr i} {
            for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
                set merged [concat [lindex $groups $i] [lindex $groups $j]]
                if {[llength $merged] > $size} continue
                set merged_span [span $merged]
                if {$merged_span <= $best_span} {
                    set best [list $i $j]
                    set best_span $merged_span
                }
            }
        }
        if {$best eq ""} break
        lassign $best i j
        set merged [concat [lindex $groups $i] [lindex $groups $j]]
        set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
    }
    return $groups
}

proc sram_arrival {pins} {
    mean [lmap iterm $pins {rise_arrival [get_pins [[$iterm getInst] getName]/clk] core_clk slow}]
}

proc net_distance {net x y} {
    set best 1e12
    foreach iterm [$net getITerms] {
        lassign [iterm_point $iterm] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set best [expr {min($best, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
    }
    return $best
}

set net_arrival [dict create]
foreach net $tree_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set pin [get_ports core_clk]
    } else {
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    dict set net_arrival $net [rise_arrival $pin core_clk slow]
}

set sram_buffer_master [[ord::get_db] findMaster $tree_buffer]
set sram_buffer_sizes [list $tree_buffer BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L]
set reach [expr {round(60.0 * $dbu)}]
set items [lmap iterm $sram_pins {list $iterm {*}[iterm_point $iterm]}]
set groups [cluster_pins $items 4 [expr {60 * $dbu}]]
# An SRAM clock buffer draws more current than any other cell, so it stands on the VDD landing strap
# nearest its group's centre, where the rail stack feeds it. Placed at the covariance column's pin edge,
# 5 um of rail from the nearest stack, it had the largest drop of the block (3.2% against 3%).
proc landing_straps {block net_name} {
    set xs {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getDX] < [$box getDY]} {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
    if {[llength $xs] == 0} {
        error "cts: no $net_name landing strap on M7"
    }
    return $xs
}
set landing_x [landing_straps $block VDD]
set ground_landing_x [landing_straps $block VSS]

# In 3.0 the buffer stands between its VDD strap and the nearest VSS strap instead, fixed on a legal site.
# Centred on the VDD strap, the legalizer moved the buffer of the channel store's north level to 4.4 um of
# rail from the nearest VSS stack, and the VSS drop there reached 3.26% in the routed trial.
set buffer_between_stacks [setting sram_buffer_between_stacks 0]
set macro_halo [expr {round(2.5 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $macro_halo}] [expr {[$box yMin] - $macro_halo}] \
            [expr {[$box xMax] + $macro_halo}] [expr {[$box yMax] + $macro_halo}]]
    }
}

set sram_buffers {}
set index 0
foreach group $groups {
    set pins [lmap item $group {lindex $item 0}]
    set x [expr {round([mean [lmap item $group {lindex $item 1}]])}]
    set y [expr {round([mean [lmap item $group {lindex $item 2}]])}]
    set free_x {}
    foreach strap_x $landing_x {
        set blocked 0
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$strap_x > $x0 && $strap_x < $x1 && $y > $y0 && $y < $y1} {
                set blocked 1
            }
        }
        if {!$blocked} {
            lappend free_x $strap_x
        }
    }
    if {[llength $free_x] == 0} {
        error "cts: no VDD landing strap clear of the macros at the height of SRAM group $index"
    }
    set x [lindex [lsort -integer -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} $x] \
        $free_x] 0]
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
    if {$buffer_between_stacks} {
        set ground_x [lindex [lsort -integer -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} $x] \
            $ground_landing_x] 0]
        set x [expr {($x + $ground_x) / 2}]
        set row ""
        foreach candidate [$block getRows] {
            set box [$candidate getBBox]
            if {$y >= [$box yMin] && $y < [$box yMax] && $x > [$box xMin] && $x < [$box xMax]} {
                set row $candidate
            }
        }
        if {$row eq ""} {
            error "cts: no row under SRAM group $index at [expr {$x / $dbu}] [expr {$y / $dbu}]"
        }
        set site_width [[$row getSite] getWidth]
        set row_x [[$row getBBox] xMin]
        set left [expr {$row_x + round(($x - [$sram_buffer_master getWidth] / 2 - $row_x) / double($site_width)) \
            * $site_width}]
        $buffer setOrient [$row getOrient]
        $buffer setLocation $left [[$row getBBox] yMin]
        $buffer setPlacementStatus FIRM
    } else {
        $buffer setLocation [expr {$x - [$sram_buffer_master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
    }
    set output [odb::dbNet_create $block sram_clock_$index]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach iterm $pins {
        $iterm connect $output
    }

    # Trial of the nearest tree nets within reach whose own arrival leaves room for the buffer, and of
    # four buffer sizes on each
    set candidates {}
    foreach net $tree_nets {
        set distance [net_distance $net $x $y]
        if {$distance <= $reach && [dict get $net_arrival $net] < $sram_target - 10.0
            && [dict get $net_arrival $net] > $sram_target - 120.0} {
            lappend candidates [list $net $distance]
        }
    }
    if {[llength $candidates] == 0} {
        error "cts: no core_clk tree net with a fitting arrival passes within 60 um of the SRAM group at\
            [expr {$x / $dbu}] [expr {$y / $dbu}]"
    }
    set best ""
    set best_error 1e9
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 7] {
        set net [lindex $candidate 0]
        [$buffer findITerm A] connect $net
        foreach master $sram_buffer_sizes {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set arrival [sram_arrival $pins]
            if {abs($arrival - $sram_target) < $best_error} {
                set best [list $net $master]
                set best_error [expr {abs($arrival - $sram_target)}]
                set best_arrival $arrival
            }
        }
        [$buffer findITerm A] disconnect
    }
    lassign $best best_net best_master
    [$buffer findITerm A] connect $best_net
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
    lappend sram_buffers [$buffer getName]
    puts [format "cts: SRAM group %d (%d macros) hangs on %s through %s at %.1f ps, %d tree nets within reach" \
        $index [llength $pins] [$best_net getName] $best_master $best_arrival [llength $candidates]]
    incr index
}
set_dont_touch $sram_buffers

# Clock net rule
assign_ndr -ndr clock_double -all_clocks

# Constraints after the tree
# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

report_stage tree

# Timing repair at both corners
repair_timing -setup -setup_margin [setting setup_margin_cts 10]
repair_timing -hold -hold_margin [setting hold_margin 12]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage repair_timing

# Clock report
set misses [report_clock_arrivals $stage_dir/clock_arrivals.rpt "after the clock tree and timing repair"]
report_clock_skew -digits 1
report_clock_latency -digits 1

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
if {$misses > 0} {
    error "cts: port registers lie beyond their bound from the mean clock arrival in $misses clocks and corners"
}
