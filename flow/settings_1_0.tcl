# Release 1.0: the outline and pins of the signed-off slot
#
# The outline comes from the first synthesis at 63% starting utilization and is fixed at RTL freeze: 542 rows
# of 4,384 sites, a core of 236.736 x 146.34 um and a die of 241.056 x 150.66 um. It is kept here as numbers,
# so that a later netlist of the same release (the mended sources among them) keeps the die.
set settings(rows) 542
set settings(sites) 4384

# Every pin takes the layer and box that 1.0's committed abstract gives it, so that the SoC keeps its floorplan.
set settings(pins_from_lef) views/sunshiner_srs.lef
