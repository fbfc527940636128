# Bad input for the layout gate's wire check: a net with a gap in its M2 wire, a net with no wire, and a
# marker of the router's rule check over the gap
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_def [file dirname [file normalize [info script]]]/open_net.def

set category [odb::dbMarkerCategory_createOrReplace [ord::get_db_block] DRC]
set marker [odb::dbMarker_create $category]
$marker addShape [odb::Rect 1600 1206 1800 1224]
$marker setTechLayer [[ord::get_db_tech] findLayer M2]

write_db $::env(OUTPUT)
