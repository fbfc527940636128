pd-2: first full-size route with no overflow and no router violation
======================================================================

The full-size netlist (LANES=2) ran from synthesis to detailed routing at 8 threads on cores 0 to 7. The constraints
had changed (both reset ports now have an input delay of 0, which cleared check_setup's four warnings), so synthesis
and placement ran again, and the single track of overflow of pd-1 became 16 in another place.

Cause
-----

The last overflow sat in gcell columns 5.4 um apart, at x = 192.7, 197.8, 203.5 and 208.6 um, between y = 119 and
138 um, which is the dense logic beside the scheduler pins on the east edge. Those columns are the M7 landing
straps, where a rail stack stands at every rail and its M4 and M6 pads close about a fifth of the horizontal
tracks. The router already counts those tracks as blocked, and the layer adjustment then took another 25% (M4) or
10% (M6) off what was left. The router's own note said that each of the 16 edges over the adjusted capacity still
had free tracks (tool folder, log excerpts).

The die as a whole used a quarter of its tracks (24.7%).

Moving the rail stacks onto the M4 and M6 tracks (pd-1) freed one track a pad, but on every 32nd rail V4 and V5
then stood 52 nm apart and the M5 pad between them became an L shape. Detailed routing reached 0 violations and
its final check then found 339 rect-only markers, all on VSS, on M5::

    Violations left: 339 Rect Only on M5.
      1 at ( 4.12 5.92 ) - ( 4.16 5.96 ): pins or wires hemmed in by obstructions or supply wires

Fix
---

Global placement is routability-driven, M4 and M6 keep no global-route reserve and the other layers 0.15 (M7 0.05),
and the rail stacks stand on the rail's centre line again.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - setup at SS after global route (ps)
     - router violations
   * - r0
     - timing-driven placement, reserve 0.25 on M2 to M5, 0.05 on M6 and M7
     - 16 (M2, M4, M6)
     - +17.3
     - not routed
   * - r1
     - r0 with routability-driven placement
     - 10
     - +19.1
     - not routed
   * - rt1, rt2
     - r1 with 0.20 and 0.15 on M2 to M5
     - 4, 2
     - +18.9, +17.5
     - not routed
   * - rt3
     - rt2 with 0.10 on M4
     - 3 (M4, M6)
     - +26.1
     - not routed
   * - rt5
     - rt3 with no reserve on M4 and M6
     - 0
     - +24.8
     - 339 (rect only, M5, VSS stacks)
   * - r6
     - rt5 with the rail stacks on the rail's centre line
     - 0
     - +16.4
     - 0

rt1 started from r1's clock tree, which still had the RTL before the alignment-word change, and rt2 to rt5 from
the clock tree of the changed RTL. These are scratch runs of the route stage on one clock tree, so only r6 rebuilt
every stage.

r6 on the extracted layout, at SS for setup and FF for hold, with the functional constraints::

    == detail_route
    Design area 22665 um^2 66% utilization.
    core_clk   setup +18.8 ps   hold +4.4 ps
    ring_clk   setup +24.0 ps   hold +5.4 ps

Detailed routing took 22 s of wall time (138 s of cpu). The routing stage's report puts the clock tree's spread at
180 ps (81 ps at the SRAM clock pins, 262 ps at the latest lane register), which the SRAMs' early clock is meant to
give.

Open
----

The power grid stage warns that one VDD rail, along the north edge of the channel store's top row of macros
(y = 126.1 um, x = 9.7 to 117.4 um), has no stack up for two strap pitches, so that row's cells are fed along the
rail. The drop analysis of the whole sign-off run shows whether that matters.
