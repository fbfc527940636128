# Floorplan: scan netlist, die and core, macros, pins, rows and taps

set flow_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(STAGE_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
set top sunshiner_srs
source $flow_dir/settings.tcl

set_thread_count $::env(THREADS)

# Design
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram7_128x64 fakeram7_256x32} {
    if {[file exists $lef_dir/$macro.lef]} {
        read_lef $lef_dir/$macro.lef
    }
}
source $flow_dir/libraries.tcl
read_verilog $::env(NETLIST)
link_design $top
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Scan flops
# Every flop takes its scan twin now, so that the core is sized for the scan netlist. SE joins scan_en,
# and SI is held at the flop's own output until the chains are stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> size vt]} {
        continue
    }
    set name [$inst getName]
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set scan_flop [odb::dbInst_create $block $twin $name.scan]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DH|DL)} [[$inst getMaster] getName]]} {
        lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
}
puts "floorplan: $swapped flops swapped to scan twins"
if {[llength $plain] > 0} {
    error "floorplan: [llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
}

# Areas of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Die and core
# The die is 1.6 times as wide as it is high, and the core keeps a margin on each side for the pins.
# Core area = (cells + macros) / utilization, solved for the die height:
#   (aspect h - 2 margin) (h - 2 margin) = core area
set utilization [setting utilization 0.63]
set aspect 1.6
set margin 2.16
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# A release whose macros take tall halos sizes the core from the rows that the cells need instead:
# cells over a row density, plus each macro with its 2 um halo on every side.
set row_density [setting row_density 0]
if {$row_density > 0} {
    set footprints 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set footprints [expr {$footprints + (double([$master getWidth]) / $dbu + 4.0) * (double([$master getHeight]) / $dbu + 4.0)}]
        }
    }
    set core_area [expr {$cell_area / $row_density + $footprints}]
    puts [format "floorplan: %.1f um2 of cells at a row density of %.2f%% need %.1f um2 of rows, and the macros with halos %.1f um2" \
        $cell_area [expr {100.0 * $row_density}] [expr {$cell_area / $row_density}] $footprints]
}
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# A derivative rounds down to whole rows and sites, and keeps the outline that its first synthesis gave
# as numbers in its settings (rows, sites). Rounding to the nearest row can put the die over its cap.
set rounding [setting outline_rounding nearest]
proc whole {value} {
    if {$::rounding eq "down"} {
        return [expr {int(floor($value + 1e-9))}]
    }
    return [expr {round($value)}]
}
set rows [whole [expr {($die_height - 2.0 * $margin) / $row_height}]]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set sites [whole [expr {($aspect * $die_height - 2.0 * $margin) / $site_width}]]
if {$row_density > 0} {
    puts [format "floorplan: outline of this netlist at a row density of %.2f%%, rounded %s: %d rows of %d sites" \
        [expr {100.0 * $row_density}] $rounding $rows $sites]
} else {
        puts [format "floorplan: outline of this netlist at %.0f%%, rounded %s: %d rows of %d sites" \
            [expr {100.0 * $utilization}] $rounding $rows $sites]
}
set rows [setting rows $rows]
set sites [setting sites $sites]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f x %.1f um (%d rows of %d sites), die %.3f x %.3f um, aspect %.4f, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $rows $sites $die_width $die_height \
    [expr {$die_width / $die_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set die_area_limit [setting die_area_limit 0]
if {$die_area_limit > 0 && $die_width * $die_height > $die_area_limit} {
    error [format "floorplan: die of %.1f um2 exceeds the cap of %.1f um2" [expr {$die_width * $die_height}] $die_area_limit]
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Macros
# Placed by master and instance name, in R0 (pins west) or MY (pins east) only, with a 2 um halo.
# A macro moves flush to the core edge where the rows left beside it would be under 14 um, since a
# strip that narrow holds too little logic to be worth its rails and taps.
set halo 2.0
set least_row 14.0

proc macros_of {block master pattern} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    set names [lsort -dictionary [lmap inst $found {$inst getName}]]
    return [lmap name $names {$block findInst $name}]
}

proc place_at {inst x y orientation} {
    global core_x0 core_y0 core_x1 core_y1 halo least_row dbu
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set short [expr {$halo + $least_row - 0.001}]
    if {$x - $core_x0 > 0 && $x - $core_x0 < $short} { set x $core_x0 }
    if {$core_x1 - $x - $width > 0 && $core_x1 - $x - $width < $short} { set x [expr {$core_x1 - $width}] }
    if {$y - $core_y0 > 0 && $y - $core_y0 < $short} { set y $core_y0 }
    if {$core_y1 - $y - $height > 0 && $core_y1 - $y - $height < $short} { set y [expr {$core_y1 - $height}] }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}] \
        [expr {round($halo * $dbu)}] [expr {round($halo * $dbu)}]
}

# A release with macros of its own places them from its settings' script, which also gives the regions.
set macro_script [setting macro_script ""]
if {$macro_script ne ""} {
    source [file join $flow_dir $macro_script]
} else {
set channel_store [macros_of $block fakeram7_128x64 *u_chan_store*]
set covariance_store [macros_of $block fakeram7_128x64 *u_cov_store*]
set capacity_store [macros_of $block fakeram7_256x32 *u_cap_store*]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {[llength $channel_store] != 16 || [llength $covariance_store] != 3 || [llength $capacity_store] != 1 || $macro_count != 20} {
    error "floorplan: expected 16 channel-store, 3 covariance-store and 1 capacity-store macros of 20,\
        found [llength $channel_store], [llength $covariance_store], [llength $capacity_store] of $macro_count"
}
set ram_width [expr {double([[[lindex $channel_store 0] getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[[lindex $channel_store 0] getMaster] getHeight]) / $dbu}]

# Channel store: four columns of four at the west side, in two back-to-back pairs. The columns of a
# pair face each other across a logic channel (west column MY, east column R0), which holds the bank
# registers and the first mux level of its eight macros. In name order, pair 0 takes banks 0 to 3 and
# pair 1 banks 4 to 7, with the two halves of a bank side by side.
# A channel is 12 um, which leaves 8 um of rows between the halos. Its rows end in tap cells on both
# sides, so they need not be 14 um long, and the wide buses cross the macros on M5 to M7.
# Neighbouring macros stand two halos apart, so that no halo lies over another macro, where the grid
# would leave that macro's supply pins without straps.
set west_strip 16.0
set channel 12.0
set gap [expr {2.0 * $halo}]
set store_height [expr {4 * $ram_height + 3 * $gap}]
set store_y [expr {$core_y0 + round(($core_y1 - $core_y0 - $store_height) / 2.0 / $row_height) * $row_height}]
set column_x {}
set x [expr {$core_x0 + $west_strip}]
foreach pair {0 1} {
    lappend column_x $x [expr {$x + $ram_width + $channel}]
    set x [expr {$x + 2.0 * $ram_width + $channel + $gap}]
}
set store_east [expr {[lindex $column_x 3] + $ram_width}]
foreach inst $channel_store index [lsearch -all $channel_store *] {
    set pair [expr {$index / 8}]
    set side [expr {$index % 2}]
    set level [expr {($index % 8) / 2}]
    set orientation [expr {$side == 0 ? "MY" : "R0"}]
    place_at $inst [lindex $column_x [expr {2 * $pair + $side}]] [expr {$store_y + $level * ($ram_height + $gap)}] $orientation
}

# Covariance store: a column of three about 15 um east of the middle, pins east towards the lanes. The
# rows of the channel store's east face hold the alignment fit and the covariance engine, so they are
# never narrower than the settings' east_face_rows.
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set covariance_x [expr {$middle + 15.0}]
set least_covariance_x [expr {$store_east + 2.0 * $halo + max($least_row, [setting east_face_rows $least_row])}]
if {$covariance_x < $least_covariance_x} {
    puts "floorplan: covariance store moved east from $covariance_x to $least_covariance_x to leave a strip after the channel store"
    set covariance_x $least_covariance_x
}
set covariance_y [expr {$core_y0 + round(($core_y1 - $core_y0 - 3 * $ram_height - 2 * $gap) / 2.0 / $row_height) * $row_height}]
foreach inst $covariance_store level {0 1 2} {
    place_at $inst $covariance_x [expr {$covariance_y + $level * ($ram_height + $gap)}] MY
}

# Capacity store: east of the lanes, pins west towards the sequencer, leaving a strip along the east
# edge for the scheduler port registers
set capacity [lindex $capacity_store 0]
set capacity_width [expr {double([[$capacity getMaster] getWidth]) / $dbu}]
set capacity_height [expr {double([[$capacity getMaster] getHeight]) / $dbu}]
set east_strip 16.0
set capacity_x [expr {$core_x1 - $east_strip - $capacity_width}]
set capacity_y [expr {$core_y0 + round(($core_y1 - $core_y0 - $capacity_height) / 2.0 / $row_height) * $row_height}]
place_at $capacity $capacity_x $capacity_y R0

foreach inst [concat $channel_store $covariance_store $capacity_store] {
    set box [$inst getBBox]
    puts [format "floorplan: %-48s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
}

# Rows and taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo \
    -halo_width_y $halo

# Pins
# West: channel ingest. East: scheduler port. North: register ring, around ring_clk at the middle.
# South: clock, resets and scan, with core_clk at the middle.
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}

set die_middle [expr {$die_width / 2.0}]
set pins_lef [setting pins_from_lef ""]
if {$pins_lef ne ""} {
    # Every signal pin on the layer and in the box that an earlier release's abstract gives it, so that
    # the block drops into that release's place. A pin that one side has and the other lacks stops the stage.
    set tech [$db getTech]
    set stream [open $pins_lef r]
    set pin ""
    set placed {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            set signal 1
            set layer ""
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
            set signal 0
        } elseif {$pin ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer [$tech findLayer $name]
        } elseif {$pin ne "" && $signal && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            set bterm [$block findBTerm $pin]
            if {$bterm eq "NULL"} {
                error "floorplan: $pins_lef has pin $pin, which the design lacks"
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
            $bpin setPlacementStatus FIRM
            lappend placed $pin
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    close $stream
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "floorplan: $pins_lef gives no place for pin [$bterm getName]"
        }
    }
    puts "floorplan: [llength $placed] pins placed as in $pins_lef"
} else {
    place_pin -pin_name core_clk -layer M5 -location [list $die_middle 0] -force_to_die_boundary
    place_pin -pin_name ring_clk -layer M5 -location [list $die_middle $die_height] -force_to_die_boundary

    # West pins in bus order, where the settings ask for it, so that the estimator can abut with its outputs
    # in the same order: ch_data from bit 0 in the south, the handshake and framing pins, then ch_noise, on M4
    # tracks at an even pitch about the edge's middle.
    if {[setting west_pins free] eq "bus_order"} {
        proc bus {name} {
            set width [llength [get_ports $name\[*\]]]
            set bits {}
            for {set bit 0} {$bit < $width} {incr bit} {
                lappend bits $name\[$bit\]
            }
            return $bits
        }
        set west_order [concat [bus ch_data] {ch_valid ch_ready ch_first ch_last} [bus ch_tag] [bus ch_noise]]
        if {[llength $west_order] != [llength [get_ports ch_*]]} {
            error "floorplan: the west order names [llength $west_order] of the [llength [get_ports ch_*]] ch_ ports"
        }
        set west_pitch [setting west_pin_pitch 0.864]
        set track_offset 0.012
        set track_pitch 0.048
        set first_y [expr {$die_height / 2.0 - ([llength $west_order] - 1) * $west_pitch / 2.0}]
        set first_y [expr {$track_offset + round(($first_y - $track_offset) / $track_pitch) * $track_pitch}]
        foreach pin $west_order index [lsearch -all $west_order *] {
            place_pin -pin_name $pin -layer M4 -location [list 0 [expr {$first_y + $index * $west_pitch}]] \
                -force_to_die_boundary
        }
        puts [format "floorplan: %d west pins in bus order, %.3f um apart, from y %.3f to %.3f um" [llength $west_order] \
            $west_pitch $first_y [expr {$first_y + ([llength $west_order] - 1) * $west_pitch}]]
    } else {
        set_io_pin_constraint -pin_names [port_names {ch_*}] -region left:*
    }

    set ring_span 30.0
    set_io_pin_constraint -pin_names [port_names {sch_*}] -region right:*
    set_io_pin_constraint -pin_names [port_names {ring_rst_n ring_id* ring_in_* ring_out_*}] \
        -region top:[expr {$die_middle - $ring_span}]-[expr {$die_middle + $ring_span}]
    set_io_pin_constraint -pin_names [port_names {core_rst_n test_mode scan_en scan_in* scan_out*}] -region bottom:*
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance [expr {2.0 * $margin}] -min_distance 2 -min_distance_in_tracks
}

# Regions
# Bands in data-flow order from west to east, for the density report at placement. Each line is a
# name and a box in um, and a density counts against the rows inside the box.
if {$macro_script eq ""} {
    set columns [lmap x $column_x {list [expr {$x - $halo}] [expr {$x + $ram_width + $halo}]}]
    set store_y0 [expr {$store_y - $halo}]
    set store_y1 [expr {$store_y + $store_height + $halo}]
    set lane_east [expr {$capacity_x - $halo - $least_row - 4.0}]
    set lane_east [expr {$lane_east + [setting lane_east_shift 0.0]}]
    set regions [list \
        ingest_strip $core_x0 $core_y0 [lindex $columns 0 0] $core_y1 \
        store_channel_0 [lindex $columns 0 1] $store_y0 [lindex $columns 1 0] $store_y1 \
        store_channel_1 [lindex $columns 2 1] $store_y0 [lindex $columns 3 0] $store_y1 \
        store_north [lindex $columns 0 0] $store_y1 [lindex $columns 3 1] $core_y1 \
        store_south [lindex $columns 0 0] $core_y0 [lindex $columns 3 1] $store_y0 \
        store_east_face [lindex $columns 3 1] $core_y0 [expr {$covariance_x - $halo}] $core_y1 \
        covariance_column [expr {$covariance_x - $halo}] $core_y0 [expr {$covariance_x + $ram_width + $halo}] $core_y1 \
        lane_array [expr {$covariance_x + $ram_width + $halo}] $core_y0 $lane_east $core_y1 \
        sequencer $lane_east $core_y0 [expr {$capacity_x + $capacity_width + $halo}] $core_y1 \
        scheduler_strip [expr {$capacity_x + $capacity_width + $halo}] $core_y0 $core_x1 $core_y1]
}
set stream [open $stage_dir/regions.txt w]
puts $stream "# region x0 y0 x1 y1 (um), written by the floorplan"
foreach {name x0 y0 x1 y1} $regions {
    puts $stream [format "%s %.3f %.3f %.3f %.3f" $name $x0 $y0 $x1 $y1]
}
close $stream

# Results
report_design_area
write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
write_verilog $stage_dir/$top.v
