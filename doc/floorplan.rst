Floorplan
=========

The block is a rectangle 1.6 times as wide (east-west) as it is high, and its units are placed in data-flow order
from west to east. Channel estimates enter on the west edge and go straight into the channel store, four columns of
SRAMs that fill most of the west half. The covariance store stands just east of the middle and broadcasts to the
candidate lanes east of it. The sequencer, the capacity store and the scheduler port registers take the east end,
next to the scheduler's pins. The ring's pins are at the middle of the north edge, and clock, resets and scan come
in on the south edge.

The floorplan stage (``flow/floorplan.tcl``) builds all of this from the synthesized netlist. It finds macros by
master and instance name and ports by name pattern, so no list of instances is kept anywhere. The figures on this
page come from the flow's floorplan and placement stages at LANES 2 in run pd-5 (commit 638f8cc), whose floorplan
and placement the release layout pd-6 keeps (sign-off runs signoff-4, signoff-5 and release-1).

Outline
-------

Before sizing anything, the stage swaps every flop for its scan twin (DFFHQNx1 to x3 become SDFHx1 to x3, 13,916
flops at LANES 2), so that the core is sized for the scan netlist. The core area is the cell and macro area over the
starting utilization of 63%:

    (14,595.5 um2 of cells + 7,213.0 um2 of macros) / 0.63 = 34,617 um2

The macros are 19 fakeram7_128x64 of 16.72 x 21.6 um and one fakeram7_256x32 of 8.36 x 42.0 um. The die keeps a
margin of 2.16 um (eight rows) around the core for the pins, so its height h solves
(1.6 h - 4.32)(h - 4.32) = 34,617 um2, which gives h = 150.6 um. Rounded to whole rows of 0.27 um and sites of
0.054 um, the core is 542 rows of 4,384 sites, 236.736 x 146.34 um (34,643.9 um2), and the die is
241.056 x 150.66 um (36,317 um2). The utilization comes out at 62.95%. The outline was fixed at RTL freeze, and the
die may not grow past 36,320 um2. ``flow/settings_1_0.tcl`` keeps it as these numbers (542 rows, 4,384 sites), and
takes every pin from 1.0's committed abstract, since a later netlist of 1.0 would size a different die: the sources
with the two RTL mends have 14,547.7 um2 of cells and would give 541 rows of 4,376 sites. On them the utilization at
the first placement is 64.39% (pd-8).

Macros
------

Every macro is fixed in R0 (pins west) or MY (pins east), with a 2 um halo on each side. Neighbouring macros stand
two halos (4 um) apart, because the power grid leaves no strap on a macro under another macro's halo. A macro that
would leave a strip of rows under 14 um between its halo and the core edge is moved flush to that edge, since such a
strip holds too little logic to be worth its rails and taps. The stage stops with an error unless it finds exactly
16 channel-store, 3 covariance-store and 1 capacity-store macros.

The channel store is four columns of four macros, 16 um from the west core edge and centred north-south, 94.88 um
wide and 98.4 um high. The columns form two back-to-back pairs. The west column of a pair is MY and the east column
R0, so both face a 12 um logic channel between them, which holds the per-bank address and write registers and the
first level of the bank mux for its eight macros. The channel leaves 8 um of rows between the halos. Those rows end
in tap cells on both sides, so they need not be 14 um long, and the wide buses cross the macros on M5 to M7. The two
halves of a bank sit side by side across the channel: macro 2b holds the low 64 bits of bank b and macro 2b+1 the
high 64 bits. A bank is {resource, group[2]}, so the west pair holds resources 0 and 1 and the east pair resources
2 and 3, with bank 0 (and 4) at the south end.

The covariance store is a column of three, 15 um east of the core's middle and centred north-south, in MY so that
its pins face the lanes. The stage moves it further east if it would leave under 14 um of rows after the channel
store's east halo. At LANES 2 that strip is 18.49 um wide and the column stays where it is. The capacity store is in
R0 with its pins west towards the sequencer, 16 um from the east core edge so that a strip stays free for the
scheduler port registers.

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - orientation
     - lower left x (um)
     - lower left y (um)
   * - channel store, pair 0 west column
     - u_chan_store g_macro 0, 2, 4, 6 (banks 0 to 3, low halves)
     - MY
     - 18.160
     - 26.208, 51.792, 77.424, 103.008
   * - channel store, pair 0 east column
     - u_chan_store g_macro 1, 3, 5, 7 (banks 0 to 3, high halves)
     - R0
     - 46.880
     - as above
   * - channel store, pair 1 west column
     - u_chan_store g_macro 8, 10, 12, 14 (banks 4 to 7, low halves)
     - MY
     - 67.600
     - as above
   * - channel store, pair 1 east column
     - u_chan_store g_macro 9, 11, 13, 15 (banks 4 to 7, high halves)
     - R0
     - 96.320
     - as above
   * - covariance store
     - u_cov_store g_way 0, 1, 2
     - MY
     - 135.528
     - 38.880, 64.512, 90.096
   * - capacity store
     - u_cap_store (fakeram7_256x32)
     - R0
     - 214.536
     - 54.288

The rows are cut around the macros and their halos, and tap cells go in every 25 um with end caps at each cut.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - placement
   * - west
     - ch\_ (channel ingest)
     - 156
     - M4
     - along the edge
   * - east
     - sch\_ (scheduler port)
     - 65
     - M4
     - along the edge
   * - north
     - ring_clk, ring_rst_n, ring_id, ring_in\_, ring_out\_
     - 106
     - M5
     - ring_clk at the middle, the others within 30 um of it
   * - south
     - core_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out
     - 52
     - M5
     - core_clk at the middle, the others along the edge

Pins keep 4.32 um from the corners and stand at least two tracks apart. Both clock pins land at x = 120.54 um, 12 nm
off the middle of the die, where the pin snaps to a track. The integration notes list every pin with its position.

Regions and placement
---------------------

The floorplan stage also writes ten regions, bands in data-flow order from west to east, for a density report at
placement. They are not fences. The placer puts cells wherever timing and wire length take them, and the regions
only measure the result. A region's density is the area of the cells whose centre lies inside it over the area of
its rows, which leaves out the macros and their halos. No region may exceed 80%.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - meant for
     - density at detailed placement
   * - ingest_strip
     - 2.16 to 16.16
     - channel ingest registers, next to the ch\_ pins
     - 65.0%
   * - store_channel_0, store_channel_1
     - 36.88 to 44.88, 86.32 to 94.32 (y 24.19 to 126.59)
     - bank address and write registers, first bank mux level
     - 65.9%, 61.9%
   * - store_north, store_south
     - 16.16 to 115.04, above and below the channel store
     - alignment fit and covariance engine
     - 61.5%, 64.6%
   * - store_east_face
     - 115.04 to 133.53
     - last bank mux level, read register, correlator and derotator
     - 64.5%
   * - covariance_column
     - 133.53 to 154.25
     - covariance store and broadcast register
     - 62.7%
   * - lane_array
     - 154.25 to 194.54
     - candidate lanes
     - 65.3%
   * - sequencer
     - 194.54 to 224.90
     - sequencer and capacity store
     - 66.1%
   * - scheduler_strip
     - 224.90 to 238.90
     - scheduler port registers, next to the sch\_ pins
     - 59.6%

Global placement (``flow/place.tcl``) is timing-driven and routability-driven, with a target density of 0.68. The
target sits below the 80% region limit because the placer lets bins run over it by the overflow it ends at, which was
0.0995 here. Routability is on because with timing alone the global route overflowed on M2, M4 and M6 in the
logic beside the scheduler pins, while the die as a whole used a quarter of its tracks. Timing repair during
global placement added 3.25% of cell area, so the first placement holds 15,171.3 um2 of cells and 7,213.0 um2 of
macros, 64.6% of the core. Port buffers, the spare cells, design repair and the setup repair at placement bring the
design to 22,578 um2, and the densest region after detailed placement is the sequencer at 66.1%.

Spare cells
-----------

A released block is mended by metal-only ECOs, so the placement stage (``flow/spares.tcl``) adds 47 islands of spare
cells right after the scan stitch, before design repair. Each island holds a mix from which a small function or a
register can be built:

.. list-table::
   :header-rows: 1

   * - cell
     - per island
     - in the block
     - use
   * - NAND2x1, NOR2x1
     - 4 each
     - 188 each
     - any two-input gate, or an AND/OR with an inverter
   * - INVx2
     - 3
     - 141
     - inversion, or a NAND2 or NOR2 input turned round
   * - BUFx2
     - 2
     - 94
     - a repeater, or a hold delay
   * - AO22x1, AOI22x1
     - 2 and 1
     - 94 and 47
     - a 2:1 mux (AO22 and an INVx2 on the select), AND-OR logic
   * - XOR2x1
     - 2
     - 94
     - parity, comparison, an inverter that can be turned off
   * - SDFHx1
     - 3
     - 141
     - a register bit, the design's own scan flop
   * - TIELOx1
     - 3
     - 141
     - holds the inputs of up to seven spare cells low

All are LVT cells, the threshold voltage of most of the design, and the x1 drives are those that most of its gates
and flops use. The 1,128 cells are 1.0% of the layout's standard cells. Every input is tied low by the island's tie
cells, one for every seven spares, so that no tie net runs far. Repair still reports each of the 141 tie nets as holding more pins than it would give one tie cell, and leaves
them as they are since they are dont_touch. Sign-off's electrical check passes them. A flop's clock pin is joined to the clock of its area
before the clock tree is built, so each spare flop is a leaf of the tree and an ECO needs no new clock wiring. The
gates, the tie cells and the tie nets are dont_touch, so that repair neither removes nor resizes them. The flops are
not, since the tree builder has to connect their clock pins, and nothing else changes a flop with no load. The flops
take no part in scan. The chain report lists them as left out, and the scan check holds their scan inputs and
enables tied low.

The islands follow the regions below (section Regions and placement). A region gets a grid of islands as square as
its count allows, and the two islands of the register ring stand by the ring pins at the north edge, on ring_clk.
Their instances are named ``spare_<island>_<n>`` and ``spare_<island>_tie<n>``, and
``build/flow/place/spares.rpt`` gives every island's centre.

.. list-table::
   :header-rows: 1

   * - regions
     - islands
     - centres (um)
   * - ingest_strip
     - 3
     - x 9.16, y 26.6, 75.3, 124.1
   * - store_channel_0, store_channel_1
     - 2 each
     - x 40.88 and 90.32, y 49.8 and 101.0
   * - store_north, store_south
     - 4 each
     - x 28.5, 53.2, 78.0, 102.7, y 137.6 and 13.2
   * - store_east_face, covariance_column
     - 4 each
     - x 124.28 and 143.89, y 20.5, 57.0, 93.6, 130.2
   * - lane_array
     - 10
     - x 164.32 and 184.46, y 16.8, 46.1, 75.3, 104.6, 133.9
   * - sequencer
     - 8
     - x 209.72, y 11.3 to 139.4 every 18.3
   * - scheduler_strip
     - 4
     - x 231.90, y 20.5, 57.0, 93.6, 130.2
   * - register ring (ring_clk)
     - 2
     - x 58.0 and 70.0, y 139.0

A metal-only ECO on the routed database takes the nearest free spare of the needed function, disconnects the inputs
it uses from their tie net, and connects them and its output to the nets of the change. For a spare flop, D (and SE
and SI if the register must be in scan) come off the tie net as well. Every net whose pins changed has its wires
removed, and the router then routes those nets again incrementally (global route, then detailed route), with every
cell held where it stands. The fill, the rails and the mesh stay as they are, so only the metal and via masks change.
The ECO is a stage of its own, scripted like the others, and sign-off judges its layout like any other.

Routing layers and power grid
-----------------------------

Signals route on M2 to M7, with M1 left to the cells' own pins, and clock nets on M4 to M7 (``flow/layers.tcl``,
read by every stage from placement on). M8 and M9 carry only the power mesh. Its straps are 1.6 um wide, VDD and
VSS alternate, and each net has a strap every 10.8 um, or every 5.4 um over the channel store's span, where 16 of the
20 macros draw their current, and on M9 over the covariance column too. The M9 straps are the block's supply pins. Cell rails on M1 and M2 reach the mesh
through via stacks and M7 landing straps, and each SRAM's M4 supply pins are strapped on M5 and joined to M8. The
Power grid document gives the structure and derives it from the IR-drop budget.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds the placed design and the flow's settings to the rules below. CI runs it on the
placed DEF (``make checks``), and ``make check-selftest`` runs it on a bad DEF, where every rule must fail.

.. list-table::
   :header-rows: 1

   * - rule
     - holds
   * - aspect
     - die width over height is 1.6, within 1%
   * - utilization
     - standard cells (taps included, fill and decap left out) plus macros over the core's rows is 63 +-2% at the
       first global placement, which already carries the timing repair's buffers
   * - orientation, halo, inside, grid
     - every macro is in R0 or MY, has a halo of at least 2 um, lies inside the core and stands on the
       manufacturing grid
   * - edge rows
     - no macro stands between 0 and 16 um (halo and 14 um of rows) from a core edge
   * - keep-out
     - no row and no cell lies in a macro's halo
   * - pin sides
     - every signal pin is placed, and on its edge as in the pin table
   * - pin middle
     - core_clk and ring_clk lie within 1 um of the middle of their edge, the other ring\_ pins within a sixth of
       the die width
   * - routing layers
     - every set_routing_layers in the flow's Tcl stays within M1 to M7, and every signal range ends at M7
   * - power layers
     - no signal wire is on M8 or M9, and both carry power straps
   * - region density
     - no region of the floorplan is above 80%

Release 2.0
-----------

Release 2.0 lays the 1.1 RTL out anew on a smaller die. The same floorplan stage builds it, and its 2.0 values
stand in ``flow/settings_2_0.tcl``, with 1.0's values kept as the defaults, so 1.0 still rebuilds as above. The
figures below come from the floorplan and placement of run d20-2 (commit 32bdf03), which are those that run fp-1
settled on.

Outline
~~~~~~~

The outline was derived once, from the first synthesis of the patched (1.1) RTL, by 1.0's rule at a starting
utilization of 70%. With every flop swapped for its scan twin (13,923 flops), the core area is

    (14,608.6 um2 of cells + 7,213.0 um2 of macros) / 0.70 = 31,174 um2

With the same 1.6:1 rectangle and the same 2.16 um margin, (1.6 h - 4.32)(h - 4.32) = 31,174 um2 gives
h = 143.10 um, which is 513.98 rows inside the margins. Rounded to the nearest row, as in 1.0, that would be 514 rows
of 4,160 sites and a die of 228.96 x 143.10 um (32,764 um2), over the 2.0 cap of 32,750 um2. We round down to whole
rows and sites instead. The core is 513 rows of 4,152 sites, 224.208 x 138.51 um (31,055 um2), and the die is
228.528 x 142.83 um (32,641 um2), 10.1% below 1.0's 36,317 um2. The utilization comes out at 70.27% at the floorplan
and 71.67% at the first global placement.

The rows and sites are kept as numbers in ``flow/settings_2_0.tcl``, so the outline no longer follows the netlist.
The stage still prints the outline that the netlist at hand would give, builds the one in the settings, and stops
with an error if the die would exceed 32,750 um2.

Macros
~~~~~~

The macros are placed by 1.0's rules, by query, at the positions below (``build/release_2.0/floorplan/floorplan.log``).
The channel store keeps its x positions, since it stands 16 um from the west core edge, and stays centred
north-south on the shorter core. The pockets north and south of it shrink from about 22 um of rows to 18 um.

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - orientation
     - lower left x (um)
     - lower left y (um)
   * - channel store, pair 0 west column
     - u_chan_store g_macro 0, 2, 4, 6 (banks 0 to 3, low halves)
     - MY
     - 18.160
     - 22.176, 47.760, 73.344, 98.976
   * - channel store, pair 0 east column
     - u_chan_store g_macro 1, 3, 5, 7 (banks 0 to 3, high halves)
     - R0
     - 46.880
     - as above
   * - channel store, pair 1 west column
     - u_chan_store g_macro 8, 10, 12, 14 (banks 4 to 7, low halves)
     - MY
     - 67.600
     - as above
   * - channel store, pair 1 east column
     - u_chan_store g_macro 9, 11, 13, 15 (banks 4 to 7, high halves)
     - R0
     - 96.320
     - as above
   * - covariance store
     - u_cov_store g_way 0, 1, 2
     - MY
     - 135.040
     - 35.136, 60.720, 86.304
   * - capacity store
     - u_cap_store (fakeram7_256x32)
     - R0
     - 202.008
     - 50.496

The rows at the channel store's east face hold the last bank mux level, the read register, the correlator and the
derotator. In 1.0 they held 1,740 um2 of cells in a strip 18.49 um wide. On the 2.0 core, 15 um east of the middle puts
the covariance store at x = 129.264 um, and the 14 um minimum alone would leave the strip 14 um wide (1,943 um2 of rows,
90% with 1.0's cells). We size the strip from its content instead. 1,740 um2 at 75% needs 2,320 um2 of rows, about 16.7
um across the core's height, and the settings ask for at least 18 um (``east_face_rows``). The stage therefore moves the
covariance store east from 129.264 to 135.04 um. Everything east of the covariance column keeps its width, so the lane
side takes the narrower die. The lane band is 28.25 um wide against 40.29 um in 1.0.

Regions and placement
~~~~~~~~~~~~~~~~~~~~~

The stage writes the ten regions by 1.0's rules on the new outline (``build/release_2.0/floorplan/regions.txt``).
The table sets 1.0's content of each region, from 1.0's detailed placement (pd-5,
``build/flow/place/densities_detail_place.rpt``), against the 2.0 rows, and gives the density measured after the
2.0 detailed placement (d20-2, ``build/release_2.0/place/densities_detail_place.rpt``). A box without y spans the
core's height, y 2.16 to 140.67 um.

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - 1.0 content (um2)
     - 2.0 rows (um2)
     - density with 1.0's content
     - 2.0 density at detailed placement
   * - ingest_strip
     - x 2.16 to 16.16
     - 1,329.9
     - 1,937.7
     - 68.6%
     - 78.4%
   * - store_channel_0
     - x 36.88 to 44.88, y 20.14 to 122.54
     - 539.1
     - 818.4
     - 65.9%
     - 70.4%
   * - store_channel_1
     - x 86.32 to 94.32, y 20.14 to 122.54
     - 503.1
     - 812.9
     - 61.9%
     - 71.3%
   * - store_north
     - x 16.16 to 115.04, y 122.54 to 140.67
     - 1,329.6
     - 1,789.4
     - 74.3%
     - 76.3%
   * - store_south
     - x 16.16 to 115.04, y 2.16 to 20.14
     - 1,399.1
     - 1,764.6
     - 79.3%
     - 76.2%
   * - store_east_face
     - x 115.04 to 133.04
     - 1,740.1
     - 2,486.8
     - 70.0%
     - 75.4%
   * - covariance_column
     - x 133.04 to 153.76
     - 897.5
     - 1,269.9
     - 70.7%
     - 71.2%
   * - lane_array
     - x 153.76 to 182.008
     - 3,850.8
     - 3,910.2
     - 98.5%
     - 77.9%
   * - sequencer
     - x 182.008 to 212.368
     - 2,555.8
     - 3,632.4
     - 70.4%
     - 78.1%
   * - scheduler_strip
     - x 212.368 to 226.368
     - 1,220.1
     - 1,938.5
     - 62.9%
     - 67.6%
   * - all ten
     -
     - 15,365.1
     - 20,360.8
     - 75.5%
     - 75.4%

With 1.0's content the three regions of the alignment fit and the covariance engine (store_north, store_south and
store_east_face) come to 74%, against about 81% with a 14 um east face. The lane band, which lost the 12 um by which
the die is narrower, would hold 1.0's lane logic at 98.5%. The regions are not fences, though, and the placer spread
the lanes into the bands beside them, so that every region ended between 67.6% and 78.4%.

The average row density rises from about 64% in 1.0 to between 72% (start of global placement) and 76% (after detailed
placement) in 2.0. At the end of global placement the cells fill 0.737 of the free rows, so 1.0's target density of 0.68
can no longer be met. The target is therefore 0.80, set from the 2.0 row area. A region may reach 85% after detailed
placement (80% in 1.0), provided the global route has no overflow. The densest region is the ingest strip at 78.4%, and
the global route of d20-2 has no overflow. ``make checks-2.0`` runs the floorplan check with these limits (utilization
70 +-2%, regions at most 85%) and with the west pins' bus order, and passed on d20-2's placement.

Pins
~~~~

The west pins are placed in bus order, so that the estimator can abut with its outputs in the same order. From south
to north they are ch_data[0] to ch_data[127], ch_valid, ch_ready, ch_first, ch_last, ch_tag[0] to ch_tag[7] and
ch_noise[0] to ch_noise[15], 156 pins on M4 every 0.864 um (18 M4 tracks), from y = 4.476 to 138.396 um, centred on
the edge. 18 tracks is the widest whole number of tracks at which the 156 pins fit between the 4.32 um corner
keep-outs. The east, north and south pins are placed as in 1.0 on the new edges, and both clock pins land at
x = 114.252 um, 12 nm off the middle of the die. ``doc/pins_2_0.rst`` lists every pin and is generated from the
routed layout by ``make doc-pins-2.0``.

Spare cells and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement adds the same 47 islands of spare cells by the same rules as 1.0, with 141 flops, 846 gates and 141
tie cells. The lane band, now 28 um wide, takes its ten islands in one column at x = 167.88 um.
``build/release_2.0/place/spares.rpt`` gives every island's centre.

The M8 and M9 straps are 1.7 um wide, and the M9 straps run through the pin margin to the die's south and north
edges. The Power grid document gives the reasons (section Release 2.0).

Release 2.1
-----------

Release 2.1 is the 1.15 GHz grade of 2.0 and drops into 2.0's place in the SoC, so its floorplan is 2.0's. Its
settings, ``flow/settings_2_1.tcl``, read 2.0's and add where the pins come from, a denser grid between the two
stores, a stronger buffer at every port, lower repair margins and the sizes of the clock roots. The figures below come
from run g21-8 (commit 2b86472).

Outline, macros, regions and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows and sites are 2.0's numbers (513 rows of 4,152 sites), so the die is again 228.528 x 142.83 um. The
netlist synthesized at 870 ps has 14,560.8 um2 of cells, 0.3% less than 2.0's, and the outline that it would give
at 70% is the same. The macros, the east face and the ten regions come out exactly as in 2.0, because they depend
only on the outline and the settings.

The pins are no longer placed by the stage's rules. With ``pins_from_lef`` set, the floorplan stage reads every
signal pin's layer and box from 2.0's committed abstract (``views/release_2.0/sunshiner_srs.lef``), creates it as
given and fixes it. A pin that the abstract has and the design lacks, or the reverse, stops the stage. The pin
placer would have chosen places from the new netlist's connections, which could move the east, north and south pins.
The PINS section of the floorplan DEF equals 2.0's, and ``make dropin-2.1`` finds the final abstract equal to 2.0's
in size and in all 381 pins, VDD and VSS included.

Placement
~~~~~~~~~

The placement density target stays at 0.80, and the densest region after detailed placement is the sequencer at
78.2% (85% allowed). The global route has no overflow. Setup repair aims at 10 ps at placement and 20 ps from the
clock tree on. At 20 ps the placement left more than 35% of its cells SLVT once the grid changed (run g21-5).

Every port now meets a BUFx6f rather than 2.0's BUFx2 (``port_buffer_cell``). A port buffer drives the wire to its pin
register, which the placer puts where the register's other connections want it. In g21-6 that was up to 15 fF of
wire, which took a BUFx2 44 ps and left an 88 ps slew at the register, and the scheduler inputs were the worst paths
of the design.

Power grid
~~~~~~~~~~

The M7 landing straps stand in every slot from the west core edge to the covariance column
(``landing_straps_from_west_edge`` and ``landing_straps_to_covariance``), rather than over the channel store only.
The Power grid document gives the reasons in its section Release 2.1.

Clock insertion
~~~~~~~~~~~~~~~

The SoC balances its tree to 2.0's mean clock arrival at the block's registers, so 2.1 holds each clock's mean within
3 ps of 2.0's at SS and FF. The tree is built as in 2.0, and the settings may then size the root buffer of each
clock and the buffers of its first level, the tree buffers on the root's net. With 2.0's sizes the 2.1 netlist came
out 6.8 ps early for core_clk and 6.1 ps early for ring_clk at SS (g21-1), because its tree has a different shape,
and each change of the placement moved the means again by up to 10 ps (g21-5, g21-7).

The placement estimate at the tree stage did not foretell a change at the root well (it read about half of the
effect, run g21-2), so the sizes are chosen by trial on an extracted layout of the same placement. ``make
root-trial-2.1`` swaps each root and first-level size in turn on the routed layout, keeps the extracted wires, and
times every register's clock pin at each corner in a session of its own. On g21-7 it gave:

.. list-table::
   :header-rows: 1

   * - clock
     - root
     - first level
     - mean at SS / FF, trial on g21-7 (ps)
     - final, g21-8 (ps)
     - 2.0 (ps)
   * - core_clk
     - BUFx16f, as built
     - BUFx12 (3 buffers)
     - 229.4 / 136.1
     - 228.9 / 135.8
     - 230.6 / 136.7
   * - ring_clk
     - BUFx12
     - BUFx12f, as built
     - 83.6 / 47.6
     - 83.1 / 47.3
     - 82.8 / 48.0

A smaller first level loads the root less but adds its own delay. The spread of core_clk's registers at SS is 29 ps
(216.3 to 245.4 ps), and the port registers lie from -5.3 to +11.9 ps of the mean (30 ps allowed). The SRAM clocks are
then hung on the tree as in 2.0, 50 ps ahead of the register mean.

On the mended sources
~~~~~~~~~~~~~~~~~~~~~

The 870 ps netlist of the mended sources has 15,307.6 um2 of cells at the first placement, 72.52% of the outline
against the 70% +-2 that sized it, a listed miss (``signoff/pending``). Its first layout (g21-9) had a lone buffer
between each clock root and the rest of the tree, 20 ps of core_clk insertion over 2.0's, and read +0.2 ps of setup
at SS from sch_req_subset[1] to its pin register. 2.1 now keeps the flops behind the scheduler pins in a 6 um strip
along the east core edge, as 3.0 does (``pin_register_strip_east``), and the tree stage takes out a lone repeater
under a root (``clock_root_drives_first_level``). With the strip the trees came out without one. The landing
straps over the strip west of the channel store then changed the placement enough for the core_clk root to drive
four first-level buffers instead of three (g21-14, 241.0 ps at SS), and the trial on g21-14 chose the sizes of
g21-15:

.. list-table::
   :header-rows: 1

   * - clock
     - root
     - first level
     - mean at SS / FF, trial on g21-14 (ps)
     - final, g21-15 (ps)
     - 2.0 (ps)
   * - core_clk
     - BUFx16f, as built
     - BUFx24 (4 buffers)
     - 233.5 / 140.2
     - 232.5 / 139.6
     - 232.0 / 140.5
   * - ring_clk
     - BUFx16f, as built
     - BUFx12 (8 buffers)
     - 89.2 / 51.4
     - 88.7 / 51.1
     - 87.9 / 50.5

Release 3.0
-----------

Release 3.0 keeps the 1.1 function and builds both stores from the 256x32 macro alone, 23 of them (specification,
section Release 3.0). It gets a new slot in the SoC, so the outline, the macros, the pins and the grid are its own.
Its settings stand in ``flow/settings_3_0.tcl``, and its macros and regions in ``flow/macros_3_0.tcl``, which the
floorplan stage sources in place of 1.0's macro rules. The figures below come from the trial layout, run g30-1.

Outline
~~~~~~~

The 256x32 macro is 8.36 x 42 um. Its 2 um halo costs 217 um2 against 169 um2 for a 128x64, and the 23 halos take
about 1,570 um2 more rows than 2.0's 20, so 2.0's rule of 70% of cells and macros would leave too few rows (design
review, R30-1). The outline comes instead from the rows that the cells need. 2.0's scan netlist had 14,608.6 um2 of
cells on 20,360.6 um2 of rows, a row density of 71.75%, which was 73.9% at its first global placement once taps, port
buffers, scan buffers and spares had joined. 3.0 takes the same density:

    core area = 14,449.0 um2 of cells / 0.7175 + 23 x (8.36 + 4) x (42 + 4) um2 = 20,138.0 + 13,076.9 = 33,214.9 um2

With the 1.6:1 rectangle and the 2.16 um margin this is 530 rows of 4,288 sites, rounded down. The macro placer moves a
macro up onto the 0.048 um grid of the M4 tracks, and with 530 rows that pushed the north level of macros 36 nm past
the core, which the floorplan check failed. The core therefore keeps 528 rows, the nearest count below at which the
core's north edge minus 42 um lies on that grid, and 4,272 sites at 1.6:1. The core is 230.688 x 142.56 um and the die
235.008 x 146.88 um (34,518 um2, against the cap of 35,300 um2). At the first global placement the cells fill 75.2%
of the rows (floorplan check: 74% +-2).

Macros
~~~~~~

A core of 142.56 um holds three 46 um macro footprints in a column. Each column has a macro flush with the south edge,
one flush with the north edge and one between them, so the rows between two levels are about 4.3 um tall
and join the channels. No row is left under 14 um against the core edge.

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - orientation
     - lower left x (um)
     - lower left y (um)
   * - channel store, pairs 0 to 2, west columns
     - channel macros of transmit ports 0, 1, 2 in banks 0 and 2, and port 3 in banks 0 and 2
     - MY
     - 18.160, 50.880, 83.600
     - 2.160, 52.416 (lower two levels); 102.720 (top level, pairs 0 and 1)
   * - channel store, pairs 0 to 2, east columns
     - the same ports in banks 1 and 3
     - R0
     - 38.520, 71.240, 103.960
     - as above
   * - covariance store, west column
     - low macros of banks 0, 1, 2
     - MY
     - 134.320
     - 2.160, 52.416, 102.720
   * - covariance store, east column
     - high macros of banks 0, 1, 2
     - R0
     - 154.680
     - as above
   * - capacity store
     - the one macro
     - R0
     - 208.488
     - 52.416

The channel store stands at the west side, 16 um from the core edge, in three facing pairs around 12 um channels:
94.16 um wide, as 2.0's four columns were 94.9 um. Two rows of eight in facing pairs would be 126.9 um wide and leave
the lanes too few rows (R30-1). Each transmit port's four macros, one of each bank, stand together, so that the 4:1
mux of a port's 32 bits and its write data stay in one channel. Ports 0, 1 and 2 take the two lower levels of pairs
0, 1 and 2, and port 3 takes the top level of pairs 0 and 1. The top level of pair 2 stays free and gives the read
side rows next to the store's east face. The bank address registers drive one macro in each port group.

East of the store an 18 um strip of rows (``east_face_rows``, as in 2.0) holds the alignment fit and the covariance
engine. The covariance store follows as a facing pair, bank w at level w, its low macro west and its high macro east,
so the channel between them holds the issue register and the broadcast register, which drives the lanes to the east.
The capacity store stands 16 um from the east edge with its pins west towards the sequencer, as in 2.0. The exact
places of every instance are in the macro map (``doc/macro_map_3_0.rst``, generated from the final DEF).

Rows by band
~~~~~~~~~~~~

The regions are bands over the core's height in data-flow order (``build/release_3.0/floorplan/regions.txt``). The
table holds each band's rows against the cells that 2.0 placed in the same band (run d20-2), which is the check that
R30-1 asks for, and gives the density measured after the 3.0 trial's detailed placement.

.. list-table::
   :header-rows: 1

   * - band
     - x (um)
     - 3.0 rows (um2)
     - 2.0's cells there (um2)
     - density with 2.0's cells
     - 3.0 trial, g30-1
   * - ingest strip
     - 2.16 to 16.16
     - 1,994.0
     - 1,519.2
     - 76.2%
     - 80.2%
   * - channel store, pairs 0 to 2
     - 16.16 to 114.32
     - 5,090.6
     - 3,865.4 (channels, north and south pockets)
     - 75.9%
     - 80.5%, 80.4%, 78.8%
   * - east face
     - 114.32 to 132.32
     - 2,558.7
     - 1,874.7
     - 73.3%
     - 79.2%
   * - covariance pair
     - 132.32 to 165.04
     - 1,332.4
     - 903.9
     - 67.8%
     - 77.5%
   * - lanes, sequencer and scheduler strip
     - 165.04 to 232.85
     - 9,084.8
     - 7,192.2
     - 79.2%
     - 79.6%, 79.3%, 47.5%

Every band lies within the 85% that any region may reach after detailed placement. The strip east of the stores,
which R30-1 found at 119% to 136% with a wider store, holds 2.0's 7,192 um2 of lanes, sequencer and scheduler port at
79%. The trial placed the cells of 3.0 as the placer saw fit, and the covariance engine spread into the store's
channels, while the lanes took the east face. The global route had no overflow.

Pins
~~~~

The pins are placed by 1.0's rules on the new outline: the ch_ pins on the west edge in bus order, 0.864 um apart
from y = 6.492 to 140.412 um, sch_ on the east edge, ring_ on the north edge around ring_clk at its middle, and clock,
resets and scan on the south edge around core_clk. The pin placer sets the east, north and south pins from the
netlist, so a new netlist would move them. Those rules therefore placed the pins once, in g30-1, and every later 3.0
layout takes each pin's layer and box from the committed abstract ``views/release_3.0/sunshiner_srs.lef``
(``pins_from_lef``), as 2.1 does from 2.0's. The integration notes give the pin table of 3.0.

The 65 flops behind the scheduler pins, 24 input registers and 41 output registers, are held to a strip 6 um wide
along the east core edge (``pin_register_strip_east``): the placement stage puts them in a group with a region over
that strip before global placement. In 2.1 the placer drew them towards their logic, and their port buffers then drove
up to 15 fF of wire (design review, S21-8). In g30-1 and in g30-4, whose placement g30-5 keeps, all 65 stand in the
strip after legalisation. The hold repair puts the delay of an input beside its register: on three inputs traced on
g30-1's final layout, the register lies 1 to 16 um along the edge from its port buffer, with its hold buffers within
2 um of it.
