g30-4: the 3.0 release layout, with the pins of g30-1
=====================================================

g30-4 is g30-3 with every signal pin taken from the committed abstract of g30-1 (commit 23a21dd,
``settings(pins_from_lef)``), so that the mended block keeps the pins of 3.0's slot. The sources and netlist are
g30-2's and g30-3's, and the SRAM clock buffers stand between the rails' stacks as in g30-3. ``make flow-3.0`` reran
from the floorplan on, at 8 threads pinned to cores 0 to 7, in about 6 minutes (with CI's run ci-7 beside it on the
other cores). It passed every gate and check of the flow, but the whole sign-off run signoff-15 failed on slew at
SS on one net of the test_mode cone, so g30-5, with a change of the threshold recovery alone, replaced it. Slack is
in ps, at SS for setup and at FF for hold.

The floorplan placed all 379 signal pins from the abstract, and the abstract that ``make views-3.0`` wrote from the
final layout is byte-identical with g30-1's, so the pins, their layers and their boxes are those of 3.0's slot.

.. list-table::
   :header-rows: 1

   * - figure
     - g30-1
     - g30-3
     - g30-4
   * - pins
     - placed by the rules
     - 106 moved against g30-1
     - from g30-1's abstract, abstract byte-identical
   * - func setup / hold, global route
     - +38.6 / +17.3
     - +44.9 / +19.9
     - +46.2 / +19.6
   * - routed (route stage), setup / hold
     - not in the record
     - +48.2 / +13.6
     - +52.3 / +15.5
   * - final, setup / hold (flow)
     - +30.0 / +15.4
     - +30.0 / +19.1
     - +30.0 / +18.1
   * - router violations, unrouted and open nets
     - 0, not gated
     - 0, 0, 0
     - 0, 0, 0
   * - design area, final
     - 24,452 um2 (74%)
     - 24,354 um2 (74%)
     - 24,458 um2 (74%)
   * - SLVT share, final
     - 6.4%
     - 6.6%
     - 7.0%
   * - drop VDD / VSS, routed trial
     - 2.25% / 2.90%
     - 2.20% / 2.47%
     - 2.25% / 2.46%
   * - core_clk mean at the registers, SS / FF
     - 241.0 / 143.6
     - 238.9 / 145.0
     - 240.7 / 143.8
   * - ring_clk mean at the registers, SS / FF
     - 72.3 / 42.7
     - 70.6 / 41.8
     - 81.4 / 47.2
   * - port registers against their clock's mean, SS
     - core_clk -11.5 to +6.2, ring_clk -1.1 to +1.0
     - core_clk -11.4 to +10.1, ring_clk -1.2 to +1.1
     - core_clk -8.4 to +13.3, ring_clk -2.4 to +0.3
   * - SRAM clocks against the register mean, SS
     - 31 to 78 ahead
     - 25.0 to 69.5 ahead
     - 28.4 behind to 79.6 ahead

The routed trial's drop (``make ir-trial-3.0``): VDD 2.2513%, 15.8 mV at a cell at x 205.956 um, y 70.47 um; VSS
2.4597%, 17.2 mV at sram_clock_buffer_3 (x 64.908 um, y 144.18 um), the north-level buffer of the channel store's
second channel, now between its stacks. Power on the routed trial 175.92 mW.

One SRAM group is now clocked after the registers. The clock tree stage hangs each group's buffer on the tree net
within 60 um whose arrival comes nearest the SRAM target, and for the north level of the channel store's second
channel (group 3, four macros) only two tree nets lay within reach in g30-4: the best gave 260.6 ps at SS, against
172 to 195 ps for the other eight groups. Those four macros therefore take their clock 28.4 ps after the register
mean at SS (18.6 ps at FF), where the other 19 take it 25 to 80 ps ahead. The paths from those macros' read data to
registers lose that time, and every path still meets the setup guard in the flow; sign-off times them
(signoff-15, signoff-16). This is recorded as a weakness of the tree stage's search, not mended here.

Checks run on g30-4, all passed: ``make checks-3.0 gate-3.0 gate-routed-3.0 gate-final-3.0 final-checks-3.0
record-3.0 equiv-3.0 views-3.0 picture-3.0`` (floorplan with the west pins in bus order, densest region 81.9%;
SLVT; withdrawn shapes; macro map; power sources; 24 chains of 577 to 578 traced and shifted; four-state reset; the
final netlist equivalent to the 3.0 RTL) and ``make ir-trial-3.0``. The gate reports of the final layout read setup
+30.007 ps (func, SS), hold +18.079 ps (func, FF), 0 markers, 0 router violations, 0 unrouted and 0 open nets.
