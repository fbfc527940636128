pd-6: hold repaired to 12 ps
============================

signoff-4 passed on the layout of pd-5 with +1.2 ps of hold at FF, on a scan hop in a lane (slot_v[0][28] QN to
slot_v[0][9] SI). The flow had repaired hold to 5 ps on the global routes, and the extracted layout read about 4 ps
less. Timing at the SoC's top reads a block's hold a few ps worse than the block alone, so 1.2 ps would not have
lasted there. pd-6 repairs hold to 12 ps after the clock tree and on the global routes, and ran the flow from the
clock tree to the hand-off views at 8 threads in 14 minutes. Placement was unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - pd-5
     - pd-6
   * - setup at SS after global route and repair (flow, ps)
     - +22.6
     - +14.8
   * - hold at SS, extracted (flow's final report, core_clk, ps)
     - +20.2
     - +20.9
   * - setup at SS (timing record, ps)
     - +26.3 (timing-1)
     - +19.6 (timing-2)
   * - hold at FF (timing record, ps)
     - +2.2 (timing-1)
     - +7.2 (timing-2)
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - routed cell area (um2, macros included)
     - 23,012 (66%)
     - 23,034 (66%)

The row of the flow's final report was first labelled setup at SS; it is the hold at SS, the first row of the
report's check table (corrected in release 1.2's job; the worst setup path of the same report is +19.6 ps on pd-6).

The hold buffers cost 22 um2 and a few ps of setup on the global routes, which the extracted layout does not show.
Every project check passed again (scan chains traced and shifted on the final netlist, four-state reset, SLVT share,
withdrawn shape, power sources), and the four small hand-off views were committed again: the two Liberty models
changed, the LEF abstract and the SDC did not.

The SLVT share of the final layout rose from 16.7% (pd-5, 18,447 of 110,592 cells) to 20.6% (pd-6, 22,910 of
111,020), still under the bar of 35%. The count of cells barely moved. Comparing the two final netlists instance by
instance, 6,022 cells that both layouts hold went from LVT or RVT to SLVT and 1,532 went back, and the cells that only
one layout holds (repair buffers and remapped gates) carry about the same number of SLVT cells in each. So the rise
comes from threshold swaps by the setup repair of the clock-tree and routing stages, which had to win back what the
larger hold margin put on the paths. The README gave pd-5's figure for pd-6 until release 1.1.
