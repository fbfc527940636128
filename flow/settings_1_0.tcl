# Release 1.0: the outline and pins of the signed-off slot
#
# The outline comes from the first synthesis at 63% starting utilization and is fixed at RTL freeze: 542 rows
# of 4,384 sites, a core of 236.736 x 146.34 um and a die of 241.056 x 150.66 um. It is kept here as numbers,
# so that a later netlist of the same release (the mended sources among them) keeps the die.
set settings(rows) 542
set settings(sites) 4384

# Every pin takes the layer and box that 1.0's committed abstract gives it, so that the SoC keeps its floorplan.
set settings(pins_from_lef) views/sunshiner_srs.lef

# Power grid
# M7 landing straps in every slot from the channel store to the covariance column, as in 2.1: the rows
# between the two stores end at macro halos, and the core_clk root and a tree buffer at such row ends read
# 3.43% and 3.47% of VSS drop with one stack of each net in the strip (signoff-17).
set settings(landing_straps_to_covariance) 1

# Scan
# A scan_en leaf spanning more than 25 um takes the trunk's cell: one leaf over 43 um, driven by a BUFx2,
# put 0.346 ns of slew on 25 SE pins at SS (signoff-17).
set settings(scan_enable_leaf_span) 25
