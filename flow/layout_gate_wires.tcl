# Gate report of a routed or final layout: markers, placement, supplies and the connection of every signal net

set stage_dir $::env(STAGE_DIR)

set_thread_count $::env(THREADS)
read_db $::env(LAYOUT_DB)
set lines {}
set block [ord::get_db_block]

file delete $stage_dir/wires.rpt

# Markers
# Every marker in the database fails the gate: the router's rule check, global-route congestion and the
# power-grid check each keep theirs in a category of their own. They are counted before the checks below
# add any of their own.
set markers 0
set stream [open $stage_dir/markers.rpt w]
foreach category [$block getMarkerCategories] {
    set count [llength [$category getAllMarkers]]
    puts $stream "[$category getName] $count"
    incr markers $count
    foreach marker [lrange [$category getAllMarkers] 0 99] {
        set box [$marker getBBox]
        set layer [$marker getTechLayer]
        puts $stream [format "  %s %s (%d %d) (%d %d)" [[$marker getCategory] getName] \
            [expr {$layer eq "NULL" ? "-" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
close $stream
lappend lines "markers $markers"

# Router's rule check report
set drc_report $::env(DRC_REPORT)
if {![file exists $drc_report]} {
    error "layout_gate_wires: no rule check report $drc_report"
}
set stream [open $drc_report r]
lappend lines "router_violations [regexp -all -line {^\s*violation type:} [read $stream]]"
close $stream

# Placement and supplies
if {[catch { check_placement -verbose -report_file_name $stage_dir/placement_faults.rpt }]} {
    lappend lines "placement illegal"
} else {
    lappend lines "placement legal"
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt }]} {
        lappend lines "grid_$net open"
    } else {
        lappend lines "grid_$net joined"
    }
}

# Connected nets
# Every signal net must join all its terminals through its own wires and vias. The wires are read
# shape by shape, and shapes that touch on a metal layer are merged with each other and with the pin
# shapes, so a gap that the router left without a marker shows as terminals in separate groups. A
# branch from a junction is read without its first segment and special wiring is not read, so either
# would show as an open net rather than pass unseen.
set via_shapes [dict create]
proc via_rectangles {via} {
    if {![dict exists $::via_shapes $via]} {
        set rectangles {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                lappend rectangles [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        dict set ::via_shapes $via $rectangles
    }
    return [dict get $::via_shapes $via]
}

# Pieces of a net's wire, each a list of layer and rectangle
# A virtual wire joins its points without metal, so it adds no piece.
set wire_ops [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set wire_ops [set ::odb::dbWireDecoder_$name] $name
}
proc wire_pieces {wire} {
    set pieces {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set metal 1
    while {[set op [dict get $::wire_ops [$decoder next]]] ne "END_DECODE"} {
        switch $op {
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set last {}
                set metal [expr {$op ne "VWIRE"}]
            }
            RULE {
                set half [expr {[[$decoder getRule] getWidth] / 2}]
            }
            POINT - POINT_EXT {
                lassign [$decoder getPoint] x y
                if {$last ne {} && $metal} {
                    lassign $last x0 y0
                    lappend pieces [list [$layer getName] [expr {min($x, $x0) - $half}] [expr {min($y, $y0) - $half}] \
                        [expr {max($x, $x0) + $half}] [expr {max($y, $y0) + $half}]]
                }
                set last [list $x $y]
            }
            VIA - TECH_VIA {
                set via [expr {$op eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $last x y
                set piece {}
                foreach {name x0 y0 x1 y1} [via_rectangles $via] {
                    lappend piece $name [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
                }
                lappend pieces $piece
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
            }
            RECT {
                lassign $last x y
                lassign [$decoder getRect] x0 y0 x1 y1
                lappend pieces [list [$layer getName] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] \
                    [expr {$y + $y1}]]
            }
        }
    }
    return $pieces
}

proc root {index} {
    while {$::parent($index) != $index} {
        set ::parent($index) $::parent($::parent($index))
        set index $::parent($index)
    }
    return $index
}

# Groups of a net's terminals that its shapes join, as lists of terminal names
proc terminal_groups {net} {
    set names {}
    set pieces {}
    foreach iterm [$net getITerms] {
        set piece {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rectangle
            if {[$layer getType] eq "ROUTING"} {
                lappend piece [$layer getName] [$rectangle xMin] [$rectangle yMin] [$rectangle xMax] [$rectangle yMax]
            }
        }
        lappend names [$iterm getName]
        lappend pieces $piece
    }
    foreach bterm [$net getBTerms] {
        set piece {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend piece [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        lappend names [$bterm getName]
        lappend pieces $piece
    }
    set terminals [llength $names]
    if {[$net getWire] ne "NULL"} {
        lappend pieces {*}[wire_pieces [$net getWire]]
    }

    # Shapes that touch, layer by layer, swept in order of their left edge
    array unset ::parent
    set by_layer [dict create]
    set index 0
    foreach piece $pieces {
        set ::parent($index) $index
        foreach {name x0 y0 x1 y1} $piece {
            dict lappend by_layer $name [list $x0 $y0 $x1 $y1 $index]
        }
        incr index
    }
    dict for {name shapes} $by_layer {
        set shapes [lsort -integer -index 0 $shapes]
        set count [llength $shapes]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $shapes $i] x0 y0 x1 y1 a
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $shapes $j] u0 v0 u1 v1 b
                if {$u0 > $x1} {
                    break
                }
                if {$v0 <= $y1 && $v1 >= $y0} {
                    set ::parent([root $a]) [root $b]
                }
            }
        }
    }
    set groups [dict create]
    for {set i 0} {$i < $terminals} {incr i} {
        dict lappend groups [root $i] [lindex $names $i]
    }
    return [dict values $groups]
}

set unrouted 0
set open 0
set checked 0
set stream [open $stage_dir/open_nets.rpt w]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    incr checked
    set groups [terminal_groups $net]
    if {[llength $groups] == 1} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts $stream "unrouted [$net getName]: [llength $groups] terminals without wire"
    } else {
        incr open
        puts $stream "open [$net getName]: terminals in [llength $groups] groups"
        foreach group $groups {
            puts $stream "    [lrange $group 0 7][expr {[llength $group] > 8 ? " and [expr {[llength $group] - 8}] more" : ""}]"
        }
    }
}
close $stream
puts "layout_gate_wires: $checked signal nets checked, $unrouted unrouted, $open open"
lappend lines "signal_nets $checked"
lappend lines "unrouted_nets $unrouted"
lappend lines "open_nets $open"

set stream [open $stage_dir/wires.rpt w]
puts $stream [join $lines \n]
close $stream
puts "layout_gate_wires: $stage_dir/wires.rpt\n[join $lines \n]"
