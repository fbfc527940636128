pd-5: spare cells, setup repair at placement, and the router's stale markers
==========================================================================

The layout of pd-4 had no spare cells, and its placed design missed the flow gate's setup by 20.7 ps, which stood
as a pending row. pd-5 added both at the placement stage and ran the flow from placement to the hand-off views at
8 threads. Synthesis, floorplan and power grid were unchanged and were not run again. The last of the three runs
below took 13 minutes from placement to the pictures.

Spare cells and the placed setup
--------------------------------

47 islands of 21 spare cells and 3 tie cells each go in after the scan stitch (Floorplan, section Spare cells), and
a setup repair with ideal clocks now follows design repair. The repair cleared the -19.1 ps that design repair left
(112.5 ps of total negative slack), and the gate, which reads the slack after detailed placement with the functional
constraints at SS, found +35.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - pd-4
     - pd-5
   * - placed setup at SS, ideal clocks (ps)
     - -20.7 (pending row)
     - +35.1
   * - placed hold (ps)
     - +7.7
     - +12.4
   * - cell area after detailed placement (um2, macros included)
     - not recorded
     - 22,578
   * - routed cell area (um2, macros included)
     - 22,721 (66%)
     - 23,012 (66%)
   * - standard cells in the final layout
     - not recorded
     - 110,592, 1,128 of them spares
   * - SLVT share, final
     - 22.3%
     - 16.7%

The pending row ``flow_gate_placed_setup`` was removed, since the gate now passes without it.

The router's stale markers
--------------------------

The first run stopped at the global-route gate with one track over, at a single gcell edge in the lane array
(181.8, 128.3 um), 5 um south of the lane_array_9 island. The second run routed globally again after repair, and
the router's summary then showed no overflow, yet the congestion report still held the same gcell. The router keeps
its congestion markers in the database and writes the report from them. A route that ends clean stores none, and
the report then repeats the markers of the route before (the router's warning is among the tool folder's log
excerpts). The route stage now clears the old markers before each global route, and routes globally again in full
if the incremental update after repair keeps any overflow.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at the gate (tracks)
     - setup at SS after global route (ps)
     - result
   * - r1
     - spares and placement repair
     - 1 (lane array)
     - +22.6
     - stopped before detailed routing
   * - r2
     - r1 with a full global route after repair
     - 1 in the report, 0 in the router's summary
     - +22.3
     - stopped before detailed routing
   * - r3
     - r2 with the old markers cleared before each route
     - 0
     - +22.6
     - detailed route with 0 violations, GDS, views, pictures

Result
------

r3 is the layout that the whole sign-off run signoff-4 judged. The flow's own report on it read setup +20.2 ps for
core_clk at SS, every project check passed (floorplan, SLVT share, withdrawn shape, scan chains traced on the final
DEF and shifted on the final netlist, four-state reset on RTL and netlist), and the power sources generated from
the final DEF equal the committed ones. The flow's multi-corner report reads hold as -40.7 ps, as it read -43.1 ps
on pd-4. That report loads both corners at once and mixes their clock latencies, and the timing record, one corner
a session, reads +2.2 ps (run timing-1).
