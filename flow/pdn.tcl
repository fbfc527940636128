# Power grid: M1/M2 rails, M8/M9 mesh over via stacks, SRAM straps on M5

set flow_dir [file dirname [file normalize [info script]]]
set stage_dir $::env(STAGE_DIR)
set top sunshiner_srs
source $flow_dir/settings.tcl

set_thread_count $::env(THREADS)
read_db $::env(FLOORPLAN_DB)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The mesh is sized in the power grid document. Straps of 1.6 um on M8 and M9 alternate VSS and VDD
# 5.4 um apart, so a net has a strap every 10.8 um. Over the channel store, where 16 of the 20 macros
# draw their current, they stand 2.7 um apart, which halves the mesh resistance there. The M9 straps
# are the block's supply pins. The stacks from the rails land on 0.288 um M7 straps under the M9 ones:
# the tool joins rails only to a layer that crosses them, and M8 runs along them.
set strap_width [setting mesh_strap_width 1.6]
set landing_width 0.288
set slot 2.7
set first_slot 2.0
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set store_x0 1e9
set store_y0 1e9
set store_x1 -1e9
set store_y1 -1e9
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *u_chan_store* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set store_x0 [expr {min($store_x0, double([$box xMin]) / $dbu)}]
    set store_y0 [expr {min($store_y0, double([$box yMin]) / $dbu)}]
    set store_x1 [expr {max($store_x1, double([$box xMax]) / $dbu)}]
    set store_y1 [expr {max($store_y1, double([$box yMax]) / $dbu)}]
}
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Straps sit on slots 2.7 um apart from the core's corner: every slot over the store's span (from
# and to, as core offsets), every other slot before and after it. At each join one slot stays free,
# since the tool keeps straps of two sets further apart than those of one.
proc add_mesh_layer {layer width length from to {extend {}}} {
    global slot first_slot
    set last [expr {int(floor(($length - $first_slot - $width) / $slot))}]
    set dense_first [expr {max(0, int(floor(($from - $first_slot) / $slot)))}]
    set dense_last [expr {min($last, int(ceil(($to - $first_slot) / $slot)))}]
    set dense_count [expr {($dense_last - $dense_first) / 2 + 1}]
    set before [expr {$dense_first / 4}]
    if {$before > 0} {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {2 * $slot - $width}] -pitch [expr {4 * $slot}] \
            -offset $first_slot -number_of_straps $before {*}$extend
    }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$slot - $width}] -pitch [expr {2 * $slot}] \
        -offset [expr {$first_slot + $dense_first * $slot}] -number_of_straps $dense_count {*}$extend
    set after [expr {$dense_first + 2 * $dense_count + 1}]
    if {$after <= $last} {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {2 * $slot - $width}] -pitch [expr {4 * $slot}] \
            -offset [expr {$first_slot + $after * $slot}] {*}$extend
    }
    puts [format "pdn: %s straps of %.3f um, every slot from %.2f to %.2f um" $layer $width \
        [expr {$first_slot + $dense_first * $slot}] [expr {$first_slot + ($after - 2) * $slot}]]
}

# The M9 straps stand every slot over the covariance column too, whose SRAMs dropped as much as the
# store's (3.2% against the 3% budget, at the sign-off analysis of the first full pass). The M7
# landing straps keep to the store, since each of their rail stacks closes M4 and M6 tracks.
set sram_x1 $store_x1
foreach inst [$block getInsts] {
    if {[string match *u_cov_store* [$inst getName]]} {
        set sram_x1 [expr {max($sram_x1, double([[$inst getBBox] xMax]) / $dbu)}]
    }
}
set store_from_x [expr {$store_x0 - $core_x0}]
set store_to_x [expr {$store_x1 - $core_x0}]
# A grade that draws more current may also land the rails in every slot up to the covariance column. The
# rows between the two stores end at macro halos on both sides, and with one stack of each net in their
# 18 um, VSS dropped 3.1% at the clock root there at 870 ps (signoff-9).
set landing_to_x $store_to_x
if {[setting landing_straps_to_covariance 0]} {
    set landing_to_x [expr {$sram_x1 - $core_x0}]
}
# A grade may also land the rails in every slot from the west core edge to the store. Without that, the rows
# west of the channel store reach the mesh through one landing strap of each net, both within 7.4 um of the
# core edge (Power grid document, section Release 2.1). The strip's straps keep the slots that each net has
# over the store, so the first is the slot of the store's parity nearest the edge.
set landing_from_x $store_from_x
if {[setting landing_straps_from_west_edge 0]} {
    set store_first_slot [expr {max(0, int(floor(($store_from_x - $first_slot) / $slot)))}]
    set landing_from_x [expr {$first_slot + ($store_first_slot % 2 + 0.5) * $slot}]
}
add_mesh_layer M7 $landing_width $core_width $landing_from_x $landing_to_x
add_mesh_layer M8 $strap_width $core_height [expr {$store_y0 - $core_y0}] [expr {$store_y1 - $core_y0}]
# On a die whose edge cuts a row of bumps, the M9 straps run through the pin margin to the die edges, so
# that the bumps that overlap the die still feed them.
set m9_extend [expr {[setting m9_to_die_edges 0] ? "-extend_to_boundary" : ""}]
add_mesh_layer M9 $strap_width $core_width $store_from_x [expr {$sram_x1 - $core_x0}] $m9_extend

# Connections
# Cut pitches keep the V6 and V8 spacing rules of the deck. The rail stacks stay on the rail's centre
# line: moved onto the M4 and M6 tracks, V4 and V5 stood up to 52 nm apart on every 32nd rail, and the
# M5 pad between them became an L shape, which breaks M5's rule of rectangles only (339 markers).
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps across the macros' M4 supply pins, at least 1.2 um from either edge so that the signal
# pins stay free, joined to the M8 straps above by stacks through M6 and M7. The stacks keep to one
# row of cuts: one as tall as the M8 strap leaves an M6 pad over the 0.64 um maximum width, and a row
# of such pads under each strap closes the M6 tracks that cross the SRAMs east to west. For a lower
# drop each net has 13 straps 1.08 um apart rather than 7, which nearly doubles the stacks and adds
# no pad to the M6 rows.
# A release of narrower macros may set the straps closer, as many as fit between the edges' 1.2 um.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -orient {R0 MY} -halo 0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing [setting sram_strap_spacing 0.42] \
    -pitch [setting sram_strap_pitch 1.08] -offset 1.2 -number_of_straps 13
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.114} -max_rows 1

pdngen -failed_via_report $stage_dir/failed_vias.rpt

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/$net.grid.rpt
}

write_db $stage_dir/$top.odb
write_def $stage_dir/$top.def
