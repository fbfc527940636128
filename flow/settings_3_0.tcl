# Release 3.0: the 1.1 function on 23 macros of the 256x32 shape, on an outline of its own

# Floorplan
# The core holds the rows that the cells need at 2.0's row density, plus every macro with its halo
# (floorplan document, section Release 3.0). 2.0's scan netlist had 14,608.6 um2 of cells on 20,360.6 um2
# of rows, 71.75%, which became 73.9% at its first global placement. The die is rounded down to whole rows
# and sites and may not pass 35,300 um2.
set settings(row_density) 0.7175
set settings(outline_rounding) down
set settings(die_area_limit) 35300
# The first 3.0 netlist gave 530 rows of 4,288 sites. The core keeps 528 rows, the nearest count below at
# which its north edge lies 42 um above an M4 track (a multiple of 0.048 um), since the macro placer moves a
# macro up onto that grid and would push the north level 36 nm past the core. 528 rows at 1.6:1 give 4,272
# sites, and the die is 235.008 x 146.880 um (34,518 um2).
set settings(rows) 528
set settings(sites) 4272
set settings(macro_script) macros_3_0.tcl
set settings(east_face_rows) 18.0
set settings(west_pins) bus_order
set settings(west_pin_pitch) 0.864
# The pins of 3.0 were placed from these settings in its first layout (g30-1), and the SoC's slot takes them
# from its committed abstract. Every later 3.0 layout takes each pin's layer and box from that abstract, so
# that a new run keeps the pins.
set settings(pins_from_lef) views/release_3.0/sunshiner_srs.lef

# Power grid
# 2.0's M8 and M9 straps, and M7 landing straps in every slot from the channel store to the covariance
# store, whose rows end at halos on both sides. The SRAM straps on M5 stand 0.864 um apart rather than
# 1.08, which gives an 8.36 um macro seven stacks of each net instead of six and five.
set settings(mesh_strap_width) 1.7
set settings(m9_to_die_edges) 1
set settings(landing_straps_to_covariance) 1
set settings(sram_strap_pitch) 0.864
set settings(sram_strap_spacing) 0.312

# Placement
# The flops behind the scheduler pins stay in a strip along the east core edge, next to their pins
# (2.1 lost its setup margin at these inputs, whose flops the placer had drawn towards their logic).
set settings(placement_density) 0.80
set settings(pin_register_strip_east) 6.0
# Spare islands as in 2.0, 45 of them, by the 3.0 regions. The ring node's two islands stand by the ring
# pins at the north edge's middle, in the rows above the free top slots of the channel store's last pair.
set settings(spare_plan) {
    ingest_strip      3  core_clk
    store_pair_0      4  core_clk
    store_pair_1      4  core_clk
    store_pair_2      4  core_clk
    store_east_face   4  core_clk
    covariance_pair   4  core_clk
    lane_array        10 core_clk
    sequencer         8  core_clk
    scheduler_strip   4  core_clk
}
set settings(spare_ring_islands) {{ring_0 104.0 138.0} {ring_1 116.0 138.0}}
# Setup repair aims at the SoC's 25 ps and 5 ps more, as in 2.0, and hold at 20 ps for the SoC's 6.
set settings(setup_margin_place) 30
set settings(setup_margin_cts) 30
set settings(setup_margin_route) 30
set settings(hold_margin) 20

# Clock tree
# Each SRAM clock buffer stands midway between a VDD and a VSS landing strap, fixed on its site, so that both
# rails' stacks feed it (the north level's buffer drew the block's worst VSS drop, design review R30-8).
set settings(sram_buffer_between_stacks) 1
