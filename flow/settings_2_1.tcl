# Release 2.1: the 1.15 GHz grade of 2.0 on 2.0's outline, pins and grid

# Floorplan and power grid
# 2.0's numbers, so that the outline, macros, regions and straps come out as in 2.0. Every pin takes the
# layer and box that 2.0's committed abstract gives it, so that the SoC keeps its floorplan.
source [file join [file dirname [info script]] settings_2_0.tcl]
set settings(pins_from_lef) views/release_2.0/sunshiner_srs.lef

# Placement, clock tree and routing
# The grade must end at +10 ps or more on the extracted layout, which read about 5 ps above the global
# routes in 2.0, so repair aims at 20 ps at every stage.
set settings(setup_margin_place) 20
set settings(setup_margin_cts) 20
set settings(setup_margin_route) 20
set settings(hold_margin) 20
