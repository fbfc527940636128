# Spare cells for metal-only ECOs
# Islands of gates and scan flops spread over the logic areas, each with its own tie cells: every input
# is tied low, and the flops' clock pins join their area's clock so that the tree reaches them. Gates,
# ties and tie nets are dont_touch so that repair keeps them; the flops stay free of it, since the tree
# builder must connect their clock pins. Created after the first global placement and the scan stitch,
# at each island's centre, and legalised with the rest. Sourced by flow/place.tcl, which has read the
# floorplan's regions into 'regions' (name x0 y0 x1 y1, um).

global spare_flops

# The mix of one island: NAND2, NOR2, INV, BUF, AO22 (with an INV, a 2:1 mux), AOI22, XOR2 and the
# design's scan flop, at the drive and threshold voltage that most of the design uses
set spare_mix {
    NAND2x1_ASAP7_75t_L 4
    NOR2x1_ASAP7_75t_L 4
    INVx2_ASAP7_75t_L 3
    BUFx2_ASAP7_75t_L 2
    AO22x1_ASAP7_75t_L 2
    AOI22x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 2
    SDFHx1_ASAP7_75t_L 3
}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_tie_output L
# One tie cell for this many spare cells, so that no tie net runs far or drives more than a few pins
set spare_cells_per_tie 7

# Islands: per region of the floorplan, how many, and on which clock. The ring node's logic lies by
# the ring pins in the middle of the north edge, inside store_north: its two islands take ring_clk.
set spare_plan {
    ingest_strip      3  core_clk
    store_channel_0   2  core_clk
    store_channel_1   2  core_clk
    store_north       4  core_clk
    store_south       4  core_clk
    store_east_face   4  core_clk
    covariance_column 4  core_clk
    lane_array        10 core_clk
    sequencer         8  core_clk
    scheduler_strip   4  core_clk
}
set spare_ring_islands {{ring_0 58.0 139.0} {ring_1 70.0 139.0}}
# A release with regions of its own gives its own plan
set spare_plan [setting spare_plan $spare_plan]
set spare_ring_islands [setting spare_ring_islands $spare_ring_islands]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: the libraries have no cell $name"
    }
    return $master
}

# Island centres: a grid of columns and rows over the region, as square as the count allows
proc spare_centres {x0 y0 x1 y1 count} {
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set columns [expr {max(1, min($count, int(round(sqrt(double($count) * $width / $height)))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    set centres {}
    for {set index 0} {$index < $count} {incr index} {
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        lappend centres [expr {$x0 + ($column + 0.5) * $width / $columns}] [expr {$y0 + ($row + 0.5) * $height / $rows}]
    }
    return $centres
}

set islands {}
foreach {region count clock} $spare_plan {
    set index [lsearch -exact $regions $region]
    if {$index < 0 || $index % 5 != 0} {
        error "spares: the floorplan has no region $region"
    }
    lassign [lrange $regions [expr {$index + 1}] [expr {$index + 4}]] x0 y0 x1 y1
    set number 0
    foreach {x y} [spare_centres $x0 $y0 $x1 $y1 $count] {
        lappend islands [list ${region}_$number $x $y $clock]
        incr number
    }
}
foreach island $spare_ring_islands {
    lappend islands [list {*}$island ring_clk]
}

set tie_master [spare_master $spare_tie_cell]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set spare_flops {}
set spare_gates {}
set spare_nets {}
set spare_report {}
foreach island $islands {
    lassign $island name x y clock
    set clock_net [$block findNet $clock]
    if {$clock_net eq "NULL"} {
        error "spares: no clock net $clock"
    }
    # Cells stand in rows of about 4 um around the centre; the legaliser moves them to free sites.
    set x_start [expr {int(($x - 2.0) * $dbu)}]
    set cursor $x_start
    set y_cursor [expr {int(($y - 1.5 * $row_height / double($dbu)) * $dbu)}]
    set serial 0
    set tie_net NULL
    foreach {cell count} $spare_mix {
        set master [spare_master $cell]
        for {set copy 0} {$copy < $count} {incr copy} {
            if {$serial % $spare_cells_per_tie == 0} {
                set tie_name spare_${name}_tie[expr {$serial / $spare_cells_per_tie}]
                set tie [odb::dbInst_create $block $tie_master $tie_name]
                set tie_net [odb::dbNet_create $block ${tie_name}_net]
                [$tie findITerm $spare_tie_output] connect $tie_net
                $tie setLocation $cursor $y_cursor
                $tie setPlacementStatus PLACED
                set cursor [expr {$cursor + [$tie_master getWidth]}]
                lappend spare_gates $tie
                lappend spare_nets $tie_net
            }
            set inst [odb::dbInst_create $block $master spare_${name}_$serial]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                if {[$mterm getName] eq "CLK"} {
                    [$inst findITerm CLK] connect $clock_net
                } else {
                    [$inst findITerm [$mterm getName]] connect $tie_net
                }
            }
            $inst setLocation $cursor $y_cursor
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + [$master getWidth]}]
            if {$cursor - $x_start > 4.0 * $dbu} {
                set cursor $x_start
                set y_cursor [expr {$y_cursor + $row_height}]
            }
            if {[string match SDFH* $cell]} {
                lappend spare_flops $inst
            } else {
                lappend spare_gates $inst
            }
            incr serial
        }
    }
    lappend spare_report [format "%-22s %8.2f %8.2f %-8s %d cells" $name $x $y $clock $serial]
}

# Repair keeps the gates, ties and tie nets; the flops stay free for the tree builder.
set_dont_touch [get_cells [lmap inst $spare_gates {$inst getName}]]
set_dont_touch [get_nets [lmap net $spare_nets {$net getName}]]

# The flops take no part in scan: each is listed in the chain report as left out, with its scan input and
# enable tied low, as the scan check asks of every flop outside a chain.
set stream [open $::env(STAGE_DIR)/scan_chains.txt a]
foreach inst $spare_flops {
    puts $stream "excluded [$inst getName] spare_cell"
}
close $stream

set stream [open $::env(STAGE_DIR)/spares.rpt w]
puts $stream "# Spare-cell islands: name, centre x y (um), clock, cells (ties aside); written by flow/spares.tcl"
puts $stream [join $spare_report \n]
puts $stream "islands [llength $islands] flops [llength $spare_flops] gates_and_ties [llength $spare_gates] ties [llength $spare_nets]"
close $stream
puts "spares: [llength $islands] islands, [llength $spare_flops] flops, [expr {[llength $spare_gates] - [llength $spare_nets]}] gates and [llength $spare_nets] tie cells"
