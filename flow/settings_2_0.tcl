# Release 2.0: the 1.1 RTL laid out anew on a smaller outline

# Floorplan
# The outline came from the first synthesis of the 1.1 RTL at 70% starting utilization, rounded down
# (floorplan document, section Release 2.0), and is kept as these numbers from then on.
set settings(utilization) 0.70
set settings(outline_rounding) down
set settings(rows) 513
set settings(sites) 4152
set settings(die_area_limit) 32750
# The east face held 1,740 um2 of cells in 1.0: 16.7 um of rows at 75%, and never less than 18 um.
set settings(east_face_rows) 18.0
set settings(west_pins) bus_order
set settings(west_pin_pitch) 0.864
# Every pin takes the layer and box that 2.0's committed abstract gives it, so that the SoC keeps its floorplan.
set settings(pins_from_lef) views/release_2.0/sunshiner_srs.lef

# Power grid
# M8 and M9 straps as wide as the 2.7 um slot allows (1.0 um apart), and M9 through the pin margin to the die edges so that
# every bump over the die feeds a strap (power grid document, section Release 2.0)
set settings(mesh_strap_width) 1.7
set settings(m9_to_die_edges) 1

# Placement
set settings(placement_density) 0.80
# Setup repair at every stage aims at the SoC's 25 ps, and 5 ps more for the extracted layout, since the
# threshold recovery keeps at most what routing leaves. Hold aims at 20 ps for the SoC's 6, since the extracted
# layout read about 10 ps less than the global routes (run d20-1).
set settings(setup_margin_place) 30
set settings(setup_margin_cts) 30
set settings(setup_margin_route) 30
set settings(hold_margin) 20
