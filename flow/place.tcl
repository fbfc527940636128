# Placement: global (timing driven), design repair, detailed, with timing and region densities

set flow_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(STAGE_DIR)
set top sunshiner_srs
source $flow_dir/settings.tcl

set_thread_count $::env(THREADS)
read_db $::env(PDN_DB)
source $flow_dir/libraries.tcl
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
source $flow_dir/layers.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Region densities
# Cell area whose centre lies in a region of the floorplan, over the area of the rows in it, which
# leaves out the macros and their halos.
set regions {}
set stream [open $::env(REGIONS) r]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend regions {*}$line
}
close $stream

proc box_overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    expr {$width > 0 && $height > 0 ? $width * $height : 0.0}
}

proc report_densities {stage} {
    global block dbu regions stage_dir
    set rows [lmap row [$block getRows] {
        set box [$row getBBox]
        list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        lappend cells [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set lines [list "region density at $stage"]
    set worst 0.0
    foreach {name x0 y0 x1 y1} $regions {
        set free 0.0
        foreach row $rows {
            set free [expr {$free + [box_overlap $x0 $y0 $x1 $y1 {*}$row]}]
        }
        set used 0.0
        foreach {x y area} $cells {
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set used [expr {$used + $area}]
            }
        }
        set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
        set worst [expr {max($worst, $density)}]
        lappend lines [format "%-20s %9.1f um2 of %9.1f um2 of rows %6.1f%%" $name $used $free $density]
    }
    lappend lines [format "worst %.1f%%" $worst]
    set stream [open $stage_dir/densities_$stage.rpt w]
    puts $stream [join $lines \n]
    close $stream
    puts [join $lines \n]
}

proc report_stage {stage} {
    global stage_dir top
    puts "== $stage"
    report_design_area
    report_wns -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    report_checks -path_delay max -group_path_count 5 -format end > $stage_dir/paths_$stage.rpt
    report_checks -path_delay max -digits 1 >> $stage_dir/paths_$stage.rpt
    write_db $stage_dir/${top}_$stage.odb
    write_def $stage_dir/${top}_$stage.def
}

# Scheduler pin registers
# A release may hold the flops behind the east pins to a strip along the east core edge, so that each
# stands next to its pin and the placer can't draw it towards its logic. A flop on a port net, or
# behind the one buffer or inverter of an output, joins the strip's group.
set pin_strip [setting pin_register_strip_east 0]
set pin_registers {}
if {$pin_strip > 0} {
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block pin_registers_east]
    odb::dbBox_create $region [expr {[$core xMax] - round($pin_strip * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
    set group [odb::dbGroup_create $region pin_registers_east]
    foreach bterm [$block getBTerms] {
        if {![string match sch_* [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$iterm isOutputSignal]} {
                set iterm [$inst findITerm A]
                set inst [[[$iterm getNet] getFirstOutput] getInst]
            }
            if {[[$inst getMaster] isSequential] && $inst ni $pin_registers} {
                lappend pin_registers $inst
                $group addInst $inst
            }
        }
    }
    puts [format "place: %d scheduler pin registers held to the east %.1f um of the core" [llength $pin_registers] $pin_strip]
}

# Global placement
# The target density sits below the density that any region may reach (80% in 1.0, 85% in 2.0, whose
# settings give their own target from the row area), since the placer lets bins run
# over it by the overflow it ends at. Placement is routability-driven: with timing alone, the global
# route ran over by 16 tracks on M2, M4 and M6 in logic beside the scheduler pins on the east edge,
# while the die as a whole used a quarter of its tracks.
global_placement -timing_driven -routability_driven -density [setting placement_density 0.68]
estimate_parasitics -placement
report_stage global_place
report_densities global_place

# Scan chains
# Stitched by location on the first global placement, with the scan_en tree, so that repair and
# legalisation see the chain wires and the enable buffers.
source $flow_dir/scan.tcl
estimate_parasitics -placement

# Port buffers
# Every signal port meets a buffer of its own, so that the pins' timing and load stay the same
# whatever logic lies behind them. buffer_ports leaves out the ports that the constraints hold
# constant (scan_en, test_mode, scan_in), and those get theirs one at a time.
# A grade whose port paths are short of time may ask for a stronger buffer at every port.
set port_buffer_cell [setting port_buffer_cell BUFx2_ASAP7_75t_L]
if {[info exists ::settings(port_buffer_cell)]} {
    buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
} else {
    buffer_ports -inputs -outputs
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {core_clk ring_clk}} {
        continue
    }
    set others [lsearch -all -inline -not -regexp [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}] {^BUF}]
    if {[llength $others] == 0 && [llength [$net getITerms]] == 1} {
        continue
    }
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name port_buffer_$name \
        -net_name port_net_$name
}
estimate_parasitics -placement

# Spare cells
source $flow_dir/spares.tcl
estimate_parasitics -placement

# Design repair, then setup repair with ideal clocks
# Without the setup repair the placed design missed by 20.7 ps at the slow corner (pd-4), which the
# tree and routing stages then repaired; with it, the placed design meets its own gate.
repair_design
estimate_parasitics -placement
report_stage repair_design
repair_timing -setup -setup_margin [setting setup_margin_place 5]
estimate_parasitics -placement
report_stage repair_timing

# Detailed placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage detail_place
report_densities detail_place

# Scheduler pin registers outside their strip after legalisation
if {[llength $pin_registers] > 0} {
    set strip_x0 [expr {[[$block getCoreArea] xMax] - round($pin_strip * $dbu)}]
    set outside 0
    foreach inst $pin_registers {
        if {[[$inst getBBox] xMin] < $strip_x0} {
            incr outside
        }
    }
    puts "place: $outside of [llength $pin_registers] scheduler pin registers lie outside their strip"
}

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def

# Figures for continuous integration
source $flow_dir/gate.tcl
write_gate_report $stage_dir
