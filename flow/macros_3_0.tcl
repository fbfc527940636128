# Macros and regions of release 3.0, sourced by the floorplan stage: 23 macros of the 256x32 shape, in R0 (pins
# west) or MY (pins east), with a 2 um halo and two halos between neighbours

set channel_store [macros_of $block fakeram7_256x32 *u_chan_store*]
set covariance_store [macros_of $block fakeram7_256x32 *u_cov_store*]
set capacity_store [macros_of $block fakeram7_256x32 *u_cap_store*]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {[llength $channel_store] != 16 || [llength $covariance_store] != 6 || [llength $capacity_store] != 1 || $macro_count != 23} {
    error "floorplan: expected 16 channel-store, 6 covariance-store and 1 capacity-store macros of 23,\
        found [llength $channel_store], [llength $covariance_store], [llength $capacity_store] of $macro_count"
}
set ram_width [expr {double([[[lindex $channel_store 0] getMaster] getWidth]) / $dbu}]
set ram_height [expr {double([[[lindex $channel_store 0] getMaster] getHeight]) / $dbu}]
set gap [expr {2.0 * $halo}]

# Levels
# Three macros stand in a column: one flush with the south core edge, one flush with the north edge and
# one between them on a row boundary. The rows between two levels are about 4.3 um tall and join the
# channels, so they hold logic and no row is stranded under 14 um against the core edge.
set level_y [list $core_y0 \
    [expr {$core_y0 + round(($core_y1 - $core_y0 - $ram_height) / 2.0 / $row_height) * $row_height}] \
    [expr {$core_y1 - $ram_height}]]

# Channel store
# Six columns at the west side, in three facing pairs: the west column of a pair is MY and the east one R0,
# so both face a 12 um logic channel that holds the bank mux and the address registers of its macros.
# Each transmit port's four macros, one of each bank, stand together, so that the 4:1 mux of a port's 32
# bits and its write data stay local to one channel: ports 0, 1 and 2 take the two lower levels of
# pairs 0, 1 and 2, and port 3 takes the top level of pairs 0 and 1. The top level of pair 2 stays free,
# which leaves rows for the read side next to the store's east face. Macro 4b + t is bank b, port t.
set west_strip 16.0
set channel 12.0
set column_x {}
set x [expr {$core_x0 + $west_strip}]
foreach pair {0 1 2} {
    lappend column_x $x [expr {$x + $ram_width + $channel}]
    set x [expr {$x + 2.0 * $ram_width + $channel + $gap}]
}
set store_east [expr {[lindex $column_x 5] + $ram_width}]

# Slot of each transmit port's bank b, as column and level
proc channel_slot {port bank} {
    if {$port < 3} {
        return [list [expr {2 * $port + $bank % 2}] [expr {$bank / 2}]]
    }
    return [list $bank 2]
}

foreach inst $channel_store {
    if {![regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "floorplan: no macro index in [$inst getName]"
    }
    lassign [channel_slot [expr {$index % 4}] [expr {$index / 4}]] column level
    set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
    place_at $inst [lindex $column_x $column] [lindex $level_y $level] $orientation
}

# Covariance store
# A facing pair east of the channel store, past a strip of rows for the alignment fit and the covariance
# engine (east_face_rows). Bank w stands at level w, its low macro (2w) in the west column and its high
# macro (2w + 1) in the east one, so the channel between them holds the issue register and the
# broadcast register, which feeds the lanes to the east.
set east_face [setting east_face_rows $least_row]
set covariance_x [expr {$store_east + 2.0 * $halo + $east_face}]
set covariance_column_x [list $covariance_x [expr {$covariance_x + $ram_width + $channel}]]
foreach inst $covariance_store {
    if {![regexp {g_macro\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "floorplan: no macro index in [$inst getName]"
    }
    set column [expr {$index % 2}]
    set orientation [expr {$column == 0 ? "MY" : "R0"}]
    place_at $inst [lindex $covariance_column_x $column] [lindex $level_y [expr {$index / 2}]] $orientation
}
set covariance_east [expr {[lindex $covariance_column_x 1] + $ram_width}]

# Capacity store
# East of the lanes, pins west towards the sequencer, leaving a strip along the east edge for the
# scheduler port registers
set capacity [lindex $capacity_store 0]
set capacity_width $ram_width
set east_strip 16.0
set capacity_x [expr {$core_x1 - $east_strip - $capacity_width}]
set capacity_y [expr {$core_y0 + round(($core_y1 - $core_y0 - $ram_height) / 2.0 / $row_height) * $row_height}]
place_at $capacity $capacity_x $capacity_y R0

foreach inst [concat $channel_store $covariance_store $capacity_store] {
    set box [$inst getBBox]
    puts [format "floorplan: %-48s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Regions
# Bands in data-flow order from west to east, each over the core's height, for the density report at
# placement
set pair_x [lmap pair {0 1 2} {
    list [expr {[lindex $column_x [expr {2 * $pair}]] - $halo}] [expr {[lindex $column_x [expr {2 * $pair + 1}]] + $ram_width + $halo}]
}]
set lane_east [expr {$capacity_x - $halo - $least_row - 4.0 + [setting lane_east_shift 0.0]}]
set regions [list \
    ingest_strip $core_x0 $core_y0 [lindex $pair_x 0 0] $core_y1 \
    store_pair_0 [lindex $pair_x 0 0] $core_y0 [lindex $pair_x 0 1] $core_y1 \
    store_pair_1 [lindex $pair_x 1 0] $core_y0 [lindex $pair_x 1 1] $core_y1 \
    store_pair_2 [lindex $pair_x 2 0] $core_y0 [lindex $pair_x 2 1] $core_y1 \
    store_east_face [lindex $pair_x 2 1] $core_y0 [expr {$covariance_x - $halo}] $core_y1 \
    covariance_pair [expr {$covariance_x - $halo}] $core_y0 [expr {$covariance_east + $halo}] $core_y1 \
    lane_array [expr {$covariance_east + $halo}] $core_y0 $lane_east $core_y1 \
    sequencer $lane_east $core_y0 [expr {$capacity_x + $capacity_width + $halo}] $core_y1 \
    scheduler_strip [expr {$capacity_x + $capacity_width + $halo}] $core_y0 $core_x1 $core_y1]
