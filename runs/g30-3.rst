g30-3: the 3.0 layout with the SRAM clock buffers between the rails' stacks, whose pins had moved
=================================================================================================

g30-3 is g30-2 with one change of the clock tree stage (commit 5b5dc83): each SRAM clock buffer of 3.0 stands
midway between the VDD landing strap nearest its group and the VSS landing strap nearest that, fixed on a site of
its row (``settings(sram_buffer_between_stacks)``). The sources, the netlist and every other setting are g30-2's, so
``make flow-3.0`` reran from the floorplan stage on, at 8 threads pinned to cores 0 to 7, in about 6 minutes. It
passed every gate and the whole sign-off run signoff-14, but its pins were no longer those of 3.0's slot (below), so
g30-4 replaced it. Slack is in ps, at SS for setup and at FF for hold.

The nine SRAM buffers now stand between their straps. The north level's buffer of the channel store's second channel,
which drew the worst VSS drop of g30-2, stands at x = 64.42 um, with the VDD stack 0.9 um to its west and the VSS
stack 1.3 um to its east. The buffers' arrivals at the macros moved by under 1 ps from g30-2 (group 3 at 207.2
against 206.5 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - g30-1 (release layout before the mends)
     - g30-2
     - g30-3
   * - synthesized cells, registers
     - 98,995, 13,755
     - 99,422, 13,852
     - 99,422, 13,852
   * - func setup / hold, clock tree with hold repaired
     - +50.4 / +19.9
     - +50.1 / +20.0
     - +44.6 / +20.0
   * - func setup / hold, global route
     - +38.6 / +17.3
     - +41.4 / +19.8
     - +44.9 / +19.9
   * - routed (route stage), setup / hold
     - not in the record
     - +47.7 / +10.1
     - +48.2 / +13.6
   * - final, setup / hold (flow)
     - +30.0 / +15.4
     - +30.0 / +17.1
     - +30.0 / +19.1
   * - final, setup / hold (sign-off)
     - +34.7 / +14.8 (signoff-13)
     - not run
     - +35.8 / +17.8 (signoff-14)
   * - router violations, antenna faults, unrouted nets
     - 0, 0, not gated
     - 0, 0, 0
     - 0, 0, 0
   * - design area, final
     - 24,452 um2 (74%)
     - 24,352 um2 (74%)
     - 24,354 um2 (74%)
   * - SLVT share, placement / final
     - 28.0% / 6.4%
     - 25.7% / 6.4%
     - 25.7% / 6.6%
   * - drop VDD / VSS, routed trial
     - 2.25% / 2.90%
     - not read / 3.26% (fail)
     - 2.20% / 2.47%
   * - chains
     - 24 of 573 to 574
     - 24 of 577 to 578
     - 24 of 577 to 578 (13,850 flops)

The global route's first pass ran over by 18,745 tracks on 5,419 gcell edges (g30-2: 18,758 on 5,394), and its own
iterations took that to none. g30-1's record gives 288 tracks on 268 edges for its first pass; that log is no longer
at hand, so whether the two figures count the same thing was not checked. Detailed routing went from 9,652
violations to none in eight iterations.

Checks run on g30-3, all passed: ``make checks-3.0 gate-3.0 gate-routed-3.0 gate-final-3.0 final-checks-3.0
record-3.0 equiv-3.0`` (floorplan, SLVT, withdrawn shapes, macro map, power sources, 24 chains traced and shifted,
four-state reset on the final netlist, the final netlist equivalent to the 3.0 RTL in 42 s), ``make ir-trial-3.0``
(VDD 2.1974%, 15.4 mV at a channel-store macro; VSS 2.4723%, 17.3 mV at x 61.614 um, y 144.18 um), ``make views-3.0``
and ``make picture-3.0``. The gate reports of the final layout::

    setup_slack_ps_func_slow 30.004
    hold_slack_ps_func_fast 19.106
    setup_slack_ps_shift_slow 1252.311
    markers 0
    router_violations 0
    unrouted_nets 0
    open_nets 0

Port registers against their clock's mean, final stage: core_clk -11.4 to +10.1 ps at SS and -5.6 to +10.4 ps at FF
(mean 238.9 and 145.0 ps), ring_clk -1.2 to +1.1 ps (mean 70.6 and 41.8 ps), all within 30 ps. The SRAMs' clocks
run 25.0 to 69.5 ps ahead of the register mean at SS.

Pins
----

``make doc-3.0 LAYOUT=g30-3``, run after signoff-14 to write the pin table of the integration notes, changed 106 rows
of it against g30-1: the pin placer sets the east, north and south pins from the netlist, and the mended netlist
moved them (sch_rsp_rank[1:0], for example, from x 106.092 to 106.668 um to 85.74 to 86.124 um). Only the west pins,
which the settings put in bus order, stayed. The SoC's slot for 3.0 takes its pins from g30-1's abstract, so a new
run must keep them. Commit 23a21dd makes every later 3.0 layout take each pin's layer and box from the committed
abstract of g30-1 (``pins_from_lef``), and g30-4 is the layout so built. The regenerated table was not committed.
