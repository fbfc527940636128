backend-1: clock tree to GDS on the trial netlist
=================================================

The back-end stages (clock tree, routing, final, GDS, views) ran for the first time on the trial netlist of flow-1,
placed with the current floorplan (macros 4 um apart). The placement stage does not stitch the scan chains yet, so a
scratch copy of the global placement was stitched by the scan stage (24 chains of 686 and 687 flops, a scan_en tree
of 752 cells with at most 24 loads a net) and legalized before the clock tree. The figures belong to that netlist,
whose lane stand-ins fill most of the die, and say little about the design's own timing. The run decided how the
SRAM clocks are hung back on the tree, and showed that the global route gate stops this placement.

Clock tree
----------

The tree builder made one tree for core_clk (root buffer beside the port at the middle of the south edge) and one for
ring_clk, with BUFx12f buffers and wires estimated as M5. The core_clk tree reached its registers at 242.8 to
255.5 ps (skew 12.7 ps, 20,394 um of wire), and the ring_clk tree at 125.5 to 127.4 ps (skew 1.9 ps), with the
largest slew at a register 38.9 ps (tree summary in the tool folder's log excerpts).

The 20 SRAM clock pins are taken off core_clk before the tree and come back in six groups of at most four macros
(25 fF a pin), each behind its own buffer. For each group the stage tries the nearest eight ungated tree nets whose
own arrival leaves room for a buffer, with four buffer sizes on each, and keeps the pair that comes closest to 50 ps
ahead of the register mean at SS. A first grouping that split the pins by halves of their spread put the covariance
store and the capacity store under one buffer, 70 um apart, and left one macro 76 ps ahead. Grouping by the smallest
span, up to 60 um, keeps each group in one channel or column.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - after the tree, placement wires
     - extracted, after routing
   * - core_clk register mean at SS / FF
     - 235.5 / 139.9
     - 240.8 / 148.0
   * - SRAMs ahead of the mean at SS
     - 39.2 to 61.8
     - 36.7 to 63.5
   * - SRAMs ahead of the mean at FF
     - 23.2 to 40.5
     - 18.7 to 42.3
   * - core_clk port registers from the mean at SS
     - -4.7 to +7.2
     - -1.6 to +8.1
   * - ring_clk port registers from the mean at SS
     - -1.0 to +0.7
     - -1.5 to +1.0

A bound on skew for the tree builder (-max_skew 25) gave the same tree as none, so the stage runs without one.
Timing repair at both corners then added 1,340 hold buffers.

Global route
------------

The global route ended 29 tracks over the adjusted capacity, all on M6 over the back-to-back macro pair of the
channel store, and the gate stopped the stage before detailed routing. The router counted 29 gcell edges one track
over, each with free tracks left before the adjustment, and the tightest area at (84.4, 49.0) to (86.6, 51.3) um, at
102% of what detailed routing can fill (router lines in the tool folder's log excerpts)::

    route: global route overflow 29 tracks, setup slack at SS 15.6 ps

M1 to M4 are blocked over the SRAMs, so every wire that crosses the store east to west runs on M6. In this netlist
the read data of two column-2 macros (57 bits each) goes to stand-in logic west of the pair, which the real bank mux
keeps in the channel. The flow keeps 10% of M6 and M7 in reserve (25% on M2 to M5). With no reserve on M6 one track
still stood over, so the band is full and the fix belongs to the placement, not to the router's settings.

Detailed route past the gate
----------------------------

To try the later stages, a scratch copy of the routing stage with the overflow gate lifted routed the same global
route. The router reached 0 violations in its sixth iteration (8,578 after the first), and final, GDS and views all
completed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold at SS / FF (ps)
     - run time
   * - clock tree and repair (placement wires)
     - +25.9
     - +14.1 / +5.2
     - 1 min 52 s
   * - global route and repair
     - +15.6
     - +20.7 / +6.3
     - 39 s to the gate
   * - detailed route (extracted)
     - +18.3
     - +20.6 / +6.8
     - 60 s with the gate lifted
   * - sign-off timing (own extraction)
     - +25.1
     - +19.9 / +6.6
     - 8 min

Final took 19 s, the GDS 2 min 13 s, the views 30 s and the pictures 49 s, each pinned to 8 cores. Router violations
were 0 and antenna violations 0 (the kit has no antenna rules). The sign-off command, run on these files with only the
functional mode, passed routing, lvs, slack and clocks (clock skew 21 ps, latency 243 ps, port skew 8.7 ps, clock
slew 28.7 ps). Its drc failed on one rule, which the power grid causes::

    fail rule/M6.W.2: 95 of 'Max. vertical width of M6 : 640nm' at (48.08, 39.26) ...

The markers repeat every 5.4 um under the M8 straps over the SRAMs, where the SRAM grid's M5 to M8 via stacks leave
M6 pads as tall as the 1.6 um M8 straps.

An earlier placement of the same netlist, with the macros of a column abutting, left 14 M4 spacing violations after
routing, each between the pins of two neighbouring macros. That confirms the 4 um gaps that flow-1 chose.

Not checked
-----------

The shift mode, the power, the static drop and the decks' density rules were not run, and the GDS deck ran on 72 of
360 windows. Every figure here is from the trial netlist.
