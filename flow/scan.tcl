# Scan chains: stitched by location after the first global placement, with the scan_en tree

# The flow may source this file inside a procedure, so the variables that the procedures below share
# are made global.
global db block dbu core_x0 core_y0 core_x1 core_y1 rows row_height inserted clock_of clock_of_net \
    second_stage first_stage old_buffers flops_of_clock buffer_count max_fanout

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 24
set report_file $::env(STAGE_DIR)/scan_chains.txt

if {[$block findInst scan_output_gate_0] ne "NULL"} {
    error "scan: the design is stitched already"
}

# Cells
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set output_gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set leaf_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set trunk_buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaf_inverter_master [$db findMaster INVx2_ASAP7_75t_L]
foreach master [list $lockup_master $output_gate_master $tie_master $leaf_buffer_master $leaf_inverter_master $trunk_buffer_master] {
    if {$master eq "NULL"} {
        error "scan: a lockup, gate, tie or buffer cell is missing from the libraries"
    }
}

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {([lindex $rows end 0] - [lindex $rows 0 0]) / max(1, [llength $rows] - 1)}]

# Netlist helpers

proc signal_iterms {inst io} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $io} {
            lappend found $iterm
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [list inst $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    return {}
}

proc is_repeater {inst} {
    regexp {^(BUF|HB[0-9]|INV|CKINV)} [[$inst getMaster] getName]
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_cell {inst x y} {
    global core_x0 core_y0 core_x1 core_y1 rows row_height
    set index [expr {max(0, min([llength $rows] - 1, round(double($y - $core_y0) / $row_height)))}]
    lassign [lindex $rows $index] row_y orient site_width
    set width [[$inst getMaster] getWidth]
    set x [expr {max($core_x0, min($core_x1 - $width, $x - $width / 2))}]
    set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "scan: net $name exists already"
    }
    return $net
}

proc new_inst {master name x y} {
    global block inserted
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "scan: instance $name exists already"
    }
    place_cell $inst $x $y
    lappend inserted $name
    return $inst
}

# Clock of a register: its clock net traced back to a port through buffers, inverters and clock gates
proc clock_port {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    lassign [net_driver $net] kind object
    switch $kind {
        port {
            set port [$object getName]
        }
        inst {
            set inst [$object getInst]
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[is_repeater $inst]} {
                set port [clock_port [[lindex [signal_iterms $inst INPUT] 0] getNet]]
            } else {
                error "scan: clock net [$net getName] is driven by [[$inst getMaster] getName] [$inst getName]"
            }
        }
        default {
            error "scan: clock net [$net getName] has no driver"
        }
    }
    set clock_of_net($net) $port
    return $port
}

# Registers that a net reaches through a few gates, leaving out scan inputs. The search stops at the
# second end found, and anything but a register (a port, a macro, a deeper gate) counts as an end.
proc fanout_registers {net depth} {
    set ends {}
    if {[llength [$net getBTerms]] > 0} {
        lappend ends other
    }
    foreach iterm [$net getITerms] {
        if {[llength $ends] > 1} break
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getName] eq "SI"} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend ends [list $inst [[$iterm getMTerm] getName]]
        } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || $depth == 0} {
            lappend ends other
        } else {
            foreach output [signal_iterms $inst OUTPUT] {
                if {[$output getNet] ne "NULL"} {
                    lappend ends {*}[fanout_registers [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lrange $ends 0 1]
}

# Source of a net, back through buffers and inverters: a port or an instance
proc source_through_repeaters {net} {
    lassign [net_driver $net] kind object
    if {$kind eq "port"} {
        return [list port [$object getName]]
    }
    if {$kind ne "inst"} {
        return {none}
    }
    set inst [$object getInst]
    if {[is_repeater $inst]} {
        return [source_through_repeaters [[lindex [signal_iterms $inst INPUT] 0] getNet]]
    }
    return [list inst $inst]
}

# Whether a register of another clock feeds a net within a few gates, buffers and inverters aside
proc foreign_in_cone {net clock depth} {
    global clock_of
    lassign [net_driver $net] kind object
    if {$kind ne "inst"} {
        return 0
    }
    set inst [$object getInst]
    if {[is_register $inst]} {
        return [expr {$clock_of($inst) ne $clock}]
    }
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || ($depth == 0 && ![is_repeater $inst])} {
        return 0
    }
    set next_depth [expr {[is_repeater $inst] ? $depth : $depth - 1}]
    foreach iterm [signal_iterms $inst INPUT] {
        if {[$iterm getNet] ne "NULL" && [foreign_in_cone [$iterm getNet] $clock $next_depth]} {
            return 1
        }
    }
    return 0
}

# Registers and their clocks
set scan_flops {}
set plain_registers {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set clock_of($inst) [clock_port [[$inst findITerm CLK] getNet]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    } else {
        lappend plain_registers $inst
    }
}
if {[llength $scan_flops] < $chain_count} {
    error "scan: [llength $scan_flops] scan flops for $chain_count chains"
}

# Synchronizers
# A first stage takes a reset port, or a register of the other clock through a few gates, and reaches
# exactly one register of its own clock and nothing else. The first stage of a reset synchronizer stays
# out of the chains. Every other first stage is followed in its chain by its own second stage, so that
# its output reaches nothing but that stage.
set reset_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match *rst_n [$bterm getName]]} {
        lappend reset_ports [$bterm getName]
    }
}
set reset_first_stages {}
array set second_stage {}
array set first_stage {}
foreach inst $scan_flops {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} continue
    set ends [fanout_registers [$output getNet] 3]
    if {[llength $ends] != 1 || [lindex $ends 0] eq "other"} continue
    lassign [lindex $ends 0] next pin
    if {$pin ne "D" || $next eq $inst || $clock_of($next) ne $clock_of($inst)} continue
    set data [[$inst findITerm D] getNet]
    lassign [source_through_repeaters $data] kind source
    if {$kind eq "port" && $source in $reset_ports} {
        lappend reset_first_stages $inst
    } elseif {[foreign_in_cone $data $clock_of($inst) 3]} {
        set second_stage($inst) $next
        set first_stage($next) $inst
    }
}

# Chain sizes
# Chains differ by one flop at most. The flops of the smaller clock come last, filling chains from the
# highest index, so at most one chain changes clock and needs a lockup latch.
set chain_flops {}
foreach inst $scan_flops {
    if {$inst ni $reset_first_stages} {
        lappend chain_flops $inst
    }
}
foreach inst $chain_flops {
    dict lappend flops_of_clock $clock_of($inst) $inst
}
set clocks [lsort -command {apply {{a b} {
    expr {[llength [dict get $::flops_of_clock $b]] - [llength [dict get $::flops_of_clock $a]]}
}}} [dict keys $flops_of_clock]]
if {[llength $clocks] > 2} {
    error "scan: flops on more than two clocks ($clocks)"
}
set main_clock [lindex $clocks 0]
set tail_clock [lindex $clocks 1]

set total [llength $chain_flops]
set base_size [expr {$total / $chain_count}]
set long_chains [expr {$total % $chain_count}]
set tail_left [expr {$tail_clock eq "" ? 0 : [llength [dict get $flops_of_clock $tail_clock]]}]
for {set chain [expr {$chain_count - 1}]} {$chain >= 0} {incr chain -1} {
    set size [expr {$base_size + ($chain < $long_chains)}]
    set tail_size($chain) [expr {min($size, $tail_left)}]
    set main_size($chain) [expr {$size - $tail_size($chain)}]
    incr tail_left -$tail_size($chain)
}

# Partition by location
# Recursive bisection along the longer side, with each cut at the exact flop count of its chains.
proc located {insts} {
    lmap inst $insts {list $inst {*}[center $inst]}
}

proc bisect {items targets} {
    if {[llength $targets] == 1} {
        return [list [lindex $targets 0 0] [lmap item $items {lindex $item 0}]]
    }
    set half [expr {[llength $targets] / 2}]
    set first [lrange $targets 0 $half-1]
    set first_size 0
    foreach target $first {
        incr first_size [lindex $target 1]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    concat [bisect [lrange $sorted 0 $first_size-1] $first] \
        [bisect [lrange $sorted $first_size end] [lrange $targets $half end]]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    set count [expr {max(1, [llength $items])}]
    list [expr {round($x / $count)}] [expr {round($y / $count)}]
}

# The nearest count items to a point, and the rest
proc nearest {items count point} {
    lassign $point px py
    set ranked [lsort -integer -index end [lmap item $items {
        list {*}$item [expr {abs([lindex $item 1] - $px) + abs([lindex $item 2] - $py)}]
    }]]
    set ranked [lmap item $ranked {lrange $item 0 2}]
    list [lrange $ranked 0 $count-1] [lrange $ranked $count end]
}

# The chain that changes clock takes the main-clock flops nearest the tail clock's flops, and the
# tail-clock flops nearest those.
set mixed_chain ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$main_size($chain) > 0 && $tail_size($chain) > 0} {
        set mixed_chain $chain
    }
}
set main_items [located [dict get $flops_of_clock $main_clock]]
set tail_items [expr {$tail_clock eq "" ? {} : [located [dict get $flops_of_clock $tail_clock]]}]
set main_parts {}
set tail_parts {}
if {$mixed_chain ne ""} {
    lassign [nearest $main_items $main_size($mixed_chain) [centroid $tail_items]] mixed_main main_items
    lassign [nearest $tail_items $tail_size($mixed_chain) [centroid $mixed_main]] mixed_tail tail_items
    lappend main_parts $mixed_chain [lmap item $mixed_main {lindex $item 0}]
    lappend tail_parts $mixed_chain [lmap item $mixed_tail {lindex $item 0}]
}
set main_targets {}
set tail_targets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {$chain eq $mixed_chain} continue
    if {$main_size($chain) > 0} {
        lappend main_targets [list $chain $main_size($chain)]
    }
    if {$tail_size($chain) > 0} {
        lappend tail_targets [list $chain $tail_size($chain)]
    }
}
if {[llength $main_targets] > 0} {
    lappend main_parts {*}[bisect $main_items $main_targets]
}
if {[llength $tail_targets] > 0} {
    lappend tail_parts {*}[bisect $tail_items $tail_targets]
}
foreach {chain insts} [concat $main_parts $tail_parts] {
    foreach inst $insts {
        set chain_of($inst) $chain
    }
}

# A second stage cut off from its first stage changes places with the nearest plain flop of the first
# stage's chain, so that chain lengths stay as they are. A move can cut the next pair of a longer
# synchronizer, hence the passes.
for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach first [array names second_stage] {
        set second $second_stage($first)
        set chain $chain_of($first)
        if {$chain_of($second) == $chain} continue
        lassign [center $second] sx sy
        set best ""
        set best_distance 0
        foreach inst [array names chain_of] {
            if {$chain_of($inst) != $chain || $clock_of($inst) ne $clock_of($first)
                || [info exists second_stage($inst)] || [info exists first_stage($inst)]} continue
            lassign [center $inst] x y
            set distance [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "scan: no flop of chain $chain can change places with [$second getName]"
        }
        set chain_of($best) $chain_of($second)
        set chain_of($second) $chain
        incr moved
    }
    if {$moved == 0} break
}
foreach first [array names second_stage] {
    if {$chain_of($first) != $chain_of($second_stage($first))} {
        error "scan: [$first getName] and [$second_stage($first) getName] end in different chains"
    }
}

# Chain numbers run west to east, by the centroid of each chain
array unset members
foreach inst [array names chain_of] {
    lappend members($chain_of($inst)) $inst
}
set order [lsort -integer -index 1 [lmap chain [array names members] {
    list $chain [lindex [centroid [located $members($chain)]] 0]
}]]
set number 0
foreach entry $order {
    set renumber([lindex $entry 0]) $number
    incr number
}

# Order within a chain
# A serpentine through bands across the shorter side of the chain's box, starting at its south or west
# end. The band count balances the runs along the bands against the steps between neighbours.
proc serpentine {items} {
    if {[llength $items] < 3} {
        return [lmap item $items {lindex $item 0}]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {$width >= $height} {
        lassign {1 2} along across
        set low [tcl::mathfunc::min {*}$ys]
        set bands [expr {max(1, round(sqrt([llength $items] * double($height) / (3.0 * $width))))}]
        set band_width [expr {double($height) / $bands}]
    } else {
        lassign {2 1} along across
        set low [tcl::mathfunc::min {*}$xs]
        set bands [expr {max(1, round(sqrt([llength $items] * double($width) / (3.0 * $height))))}]
        set band_width [expr {double($width) / $bands}]
    }
    array set band {}
    foreach item $items {
        set index [expr {min($bands - 1, int(([lindex $item $across] - $low) / $band_width))}]
        lappend band($index) $item
    }
    set ordered {}
    for {set index 0} {$index < $bands} {incr index} {
        if {![info exists band($index)]} continue
        set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
        foreach item [lsort -integer $direction -index $along $band($index)] {
            lappend ordered [lindex $item 0]
        }
    }
    return $ordered
}

# Second stages follow their first stage
proc keep_pairs {insts} {
    global second_stage first_stage
    foreach inst $insts {
        set member($inst) 1
    }
    set ordered {}
    foreach inst $insts {
        if {[info exists first_stage($inst)] && [info exists member($first_stage($inst))]} continue
        while {[info exists member($inst)]} {
            lappend ordered $inst
            unset member($inst)
            if {![info exists second_stage($inst)]} break
            set inst $second_stage($inst)
        }
    }
    if {[llength $ordered] != [llength $insts]} {
        error "scan: synchronizer stages form a loop among [llength $insts] flops"
    }
    return $ordered
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set sequence($renumber($chain)) {}
    foreach clock [list $main_clock $tail_clock] {
        set part {}
        foreach inst $members($chain) {
            if {$clock_of($inst) eq $clock} {
                lappend part $inst
            }
        }
        lappend sequence($renumber($chain)) {*}[keep_pairs [serpentine [located $part]]]
    }
}

# Stitch
# Every scan input is taken off its placeholder first. The first stage of a reset synchronizer keeps
# its functional input in every mode, with SI and SE tied low.
set inserted {}
foreach inst $scan_flops {
    [$inst findITerm SI] disconnect
}
set tie_index 0
foreach inst $reset_first_stages {
    [$inst findITerm SE] disconnect
    foreach pin {SI SE} {
        set tie [new_inst $tie_master scan_tie_$tie_index {*}[center $inst]]
        set tie_net [new_net scan_low_$tie_index]
        [$tie findITerm L] connect $tie_net
        [$inst findITerm $pin] connect $tie_net
        incr tie_index
    }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set lockups {}
set wire_length {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$port getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [new_net "scan_in\[$chain\]"]
        $port connect $previous_net
    }
    set previous ""
    set length 0
    foreach inst $sequence($chain) {
        lassign [center $inst] x y
        if {$previous ne ""} {
            lassign [center $previous] px py
            incr length [expr {abs($x - $px) + abs($y - $py)}]
        }

        # A lockup latch on the launching flop's clock holds its data for half a cycle, since the two
        # clock trees are not balanced against each other.
        if {$previous ne "" && $clock_of($inst) ne $clock_of($previous)} {
            set name scan_lockup_$chain
            set latch [new_inst $lockup_master $name {*}[center $previous]]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set previous_net [new_net ${name}_q]
            [$latch findITerm Q] connect $previous_net
            lappend lockups [list $chain $name $clock_of($previous) $clock_of($inst) [$previous getName]]
        }

        [$inst findITerm SI] connect $previous_net
        set output [$inst findITerm QN]
        set previous_net [$output getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [new_net scan_chain_${chain}_[$inst getName]]
            $output connect $previous_net
        }
        set previous $inst
    }
    lappend wire_length [expr {double($length) / $dbu}]

    # scan_out is the chain's end gated by scan_en, so it stays low outside scan. The gate takes the
    # place of the tie cell that held the port low, behind any port buffer.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [new_net scan_output_$chain]
        $port connect $net
    }
    set load ""
    while {1} {
        lassign [net_driver $net] kind driver
        if {$kind ne "inst"} break
        set cell [$driver getInst]
        if {[regexp {^(BUF|HB[0-9])} [[$cell getMaster] getName]]} {
            set load [lindex [signal_iterms $cell INPUT] 0]
            set net [$load getNet]
        } elseif {[string match TIE* [[$cell getMaster] getName]]} {
            break
        } else {
            error "scan: [$port getName] is driven by [[$cell getMaster] getName] [$cell getName], not a tie cell"
        }
    }
    if {$kind eq "port"} {
        error "scan: [$port getName] is fed from the port [$driver getName]"
    }
    if {$kind eq "inst"} {
        $driver disconnect
    }
    if {$load ne ""} {
        $load disconnect
        set out_net [new_net scan_output_$chain]
        $load connect $out_net
    } elseif {[llength [$net getITerms]] > 0} {
        $port disconnect
        set out_net [new_net scan_output_$chain]
        $port connect $out_net
    } else {
        set out_net $net
    }
    if {$kind eq "inst"} {
        if {[llength [$net getITerms]] > 0 || [llength [$net getBTerms]] > 0} {
            $driver connect $net
        } else {
            odb::dbInst_destroy $cell
            if {$net ne $out_net} {
                odb::dbNet_destroy $net
            }
        }
    }
    set box [$port getBBox]
    set gate [new_inst $output_gate_master scan_output_gate_$chain \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
}

# scan_en tree
# Buffers and inverters that placement put on scan_en are taken out, and the loads (flops, clock
# gates, scan_out gates) are clustered by location into groups of at most a fanout, level by level up
# to one root buffer beside the port. Loads that took scan_en inverted get inverters as their leaves.
# Repair leaves a port under case analysis alone, so the tree is built here.
set leaf_fanout 24
set trunk_fanout 12

proc enable_loads {net inverted} {
    global old_buffers
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend old_buffers $inst
            set output [lindex [signal_iterms $inst OUTPUT] 0]
            if {[$output getNet] ne "NULL"} {
                set flip [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
                lappend loads {*}[enable_loads [$output getNet] [expr {$inverted ^ $flip}]]
            }
        } else {
            lappend loads [list $iterm $inverted]
        }
    }
    return $loads
}
set old_buffers {}
set loads [enable_loads $scan_enable 0]
foreach inst $old_buffers {
    foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && $net ne $scan_enable} {
            foreach load [$net getITerms] {
                $load disconnect
            }
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

proc cluster {items size} {
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set targets {}
    set base [expr {[llength $items] / $groups}]
    set extra [expr {[llength $items] % $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        lappend targets [list $group [expr {$base + ($group < $extra)}]]
    }
    dict values [bisect $items $targets]
}

# One level of the tree: a cell of master for each group, placed at the group's centroid or at point
proc drive_groups {groups master level first point} {
    global buffer_count max_fanout
    set drivers {}
    set index $first
    foreach group $groups {
        set group_items [lmap iterm $group {list $iterm {*}[center [$iterm getInst]]}]
        if {$point eq ""} {
            set point [centroid $group_items]
        }
        set name scan_enable_tree_${level}_$index
        set cell [new_inst $master $name {*}$point]
        set net [new_net scan_enable_${level}_$index]
        [$cell findITerm Y] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        set max_fanout [expr {max($max_fanout, [llength $group])}]
        lappend drivers [list [$cell findITerm A] {*}[center $cell]]
        set point ""
        incr index
        incr buffer_count
    }
    return $drivers
}

set buffer_count 0
set max_fanout 0
set items {}
set inverted_items {}
foreach load $loads {
    lassign $load iterm inverted
    if {$inverted} {
        lappend inverted_items [list $iterm {*}[center [$iterm getInst]]]
    } else {
        lappend items [list $iterm {*}[center [$iterm getInst]]]
    }
}
set leaves {}
if {[llength $items] > 0} {
    set leaves [drive_groups [cluster $items $leaf_fanout] $leaf_buffer_master 0 0 ""]
}
if {[llength $inverted_items] > 0} {
    lappend leaves {*}[drive_groups [cluster $inverted_items $leaf_fanout] $leaf_inverter_master 0 [llength $leaves] ""]
}
# A release's settings may bound a leaf's spread: a leaf whose loads span more than
# settings(scan_enable_leaf_span) um of half perimeter takes the trunk's stronger cell, since sign-off
# holds the slew of the enable's nets, which the flow's timer sees as constant.
set leaf_span [setting scan_enable_leaf_span 0]
if {$leaf_span > 0} {
    set dbu_per_um [[ord::get_db_block] getDefUnits]
    foreach leaf $leaves {
        set cell [[lindex $leaf 0] getInst]
        set xs {}
        set ys {}
        foreach iterm [[[lindex [signal_iterms $cell OUTPUT] 0] getNet] getITerms] {
            if {[$iterm getInst] eq $cell} continue
            lassign [center [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu_per_um}]
        if {$span > $leaf_span && [$cell getMaster] eq $leaf_buffer_master} {
            $cell swapMaster $trunk_buffer_master
            puts [format "scan: leaf %s spans %.1f um, over %g: %s" [$cell getName] $span $leaf_span \
                [$trunk_buffer_master getName]]
        }
    }
}

set items $leaves
set level 1
set port_box [[$block findBTerm scan_en] getBBox]
set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
while {[llength $items] > 1} {
    if {[llength $items] <= $trunk_fanout} {
        set items [drive_groups [list [lmap item $items {lindex $item 0}]] $trunk_buffer_master $level 0 $port_point]
    } else {
        set items [drive_groups [cluster $items $trunk_fanout] $trunk_buffer_master $level 0 ""]
    }
    incr level
}
[lindex $items 0 0] connect $scan_enable

# Inserted cells stay as built: repair would otherwise see scan_en and its gates as constant.
set_dont_touch $inserted

# Chain report
set stream [open $report_file w]
puts $stream "# Scan chains of [$block getName], written by flow/scan.tcl"
puts $stream "chains $chain_count"
puts $stream "scan_flops [llength $chain_flops]"
puts $stream "clocks $main_clock $tail_clock"
foreach inst $reset_first_stages {
    puts $stream "excluded [$inst getName] reset_synchronizer_first_stage"
}
foreach inst $plain_registers {
    puts $stream "unscanned [$inst getName] [[$inst getMaster] getName]"
}
foreach first [lsort [array names second_stage]] {
    puts $stream "synchronizer [$first getName] [$second_stage($first) getName]"
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [llength $sequence($chain)]
    set first [lindex $sequence($chain) 0]
    set last [lindex $sequence($chain) end]
    puts $stream [format "chain %d length %d inverting %s first %s last %s clocks %s wire_um %.1f" \
        $chain $length [expr {$length % 2 ? "yes" : "no"}] [$first getName] [$last getName] \
        [join [lsort -unique [lmap inst $sequence($chain) {set clock_of($inst)}]] ,] [lindex $wire_length $chain]]
}
foreach lockup $lockups {
    lassign $lockup chain name from to after
    puts $stream "lockup $chain $name $from $to $after"
}
puts $stream "enable_tree cells $buffer_count levels $level max_fanout $max_fanout loads [llength $loads] inverted_loads [llength $inverted_items]"
close $stream

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [llength $sequence($chain)]
}
puts "scan: [llength $chain_flops] flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths],\
    [llength $lockups] lockup latches, [array size second_stage] synchronizers kept in pairs,\
    [llength $reset_first_stages] reset first stages and [llength $plain_registers] other registers left out"
set total_wire 0.0
foreach length $wire_length {
    set total_wire [expr {$total_wire + $length}]
}
puts [format "scan: chain wire %.0f um in all, longest chain %.0f um" $total_wire [tcl::mathfunc::max {*}$wire_length]]
puts "scan: scan_en tree of $buffer_count cells in $level levels, fanout at most $max_fanout, over [llength $loads] loads ([llength $inverted_items] inverted)"
