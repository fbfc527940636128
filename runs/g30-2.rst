g30-2: the 3.0 layout from the mended sources, stopped by the VSS drop of its routed trial
==========================================================================================

g30-2 is the first 3.0 layout after the two RTL mends of this change: the ALIGN registers now take a pass's words
when the pass ends (019b05d), and the ingest writes no beat of a dropped UE (5367bfb). It was built by ``make
flow-3.0`` from an empty build folder on the sources of commit 5367bfb, with g30-1's settings unchanged, at 8 threads
pinned to cores 0 to 7. Synthesis to the final stage took about 6 minutes. The layout passed every gate of the flow,
and then failed sign-off's drop check on its routed layout, so it did not become the release layout.

Synthesis gives 99,422 cells, 13,852 of them registers, and 21,437.4 um2 with the macros, against g30-1's 98,995,
13,755 and 21,357.9. The 97 added registers are the alignment fit's held words of resources 1 to 3 (96 bits, since
resource 0's words are constant 0 and synthesis drops them) and the delayed pass_busy. The estimate met 952 ps with
nothing to spare, as in g30-1.

.. list-table:: Flow figures, ps, setup at SS and hold at FF
   :header-rows: 1

   * - figure
     - g30-1
     - g30-2
   * - global route, func setup / hold
     - +38.6 / +17.3
     - +41.4 / +19.8
   * - routed (route stage), setup / hold
     - not in the record
     - +47.7 / +10.1
   * - final, setup / hold
     - +30.0 / +15.4
     - +30.0 / +17.1
   * - router violations, antenna faults
     - 0, 0
     - 0, 0
   * - SLVT share, final
     - 6.4%
     - 6.4%
   * - chains
     - 24 of 573 to 574
     - 24 of 577 to 578 (13,850 flops)

The final netlist was proved equal to the 3.0 RTL (50 s), and the checks of ``make checks-3.0 final-checks-3.0``
passed: floorplan, SLVT, withdrawn shapes, macro map, power sources, chains, shift simulation and four-state reset.

``make ir-trial-3.0`` (sign-off's power and ir checks on the routed layout) then failed on VSS::

    PASS  power        4 of 4 items passed, 585 s
    FAIL  ir           1 of 2 items passed, 760 s
            fail drop/VSS: 3.2601 % (at most 3), 22.8 mV at rebuffer1540 (61.722, 143.64)
    figures: power_mw=175.71

g30-1's trial had read 2.90% at the same spot (design review, R30-8). The drop map shows a single row segment: the
cells of the top row of the channel store's second channel between x = 61.3 and 64.1 um read 18 to 22.8 mV, while
the rows above and below it read about 9 mV. The segment's VSS rail runs from the macro halo at x = 61.29 um to 69.23
um and meets a VSS stack only at x = 66.26 um (the M7 landing strap under the M9 strap), with VDD stacks at 63.56 and
68.96 um. The north level's SRAM clock buffer, sram_clock_buffer_3, is placed centred on the VDD landing strap
nearest its group, and the legalizer had moved it to x = 61.88 um, 4.4 um of rail from the VSS stack. It read 22.8
mV, the repair buffer and flops beside it slightly less. In g30-1 the same buffer stood at x = 62.9 um and read 20.2
mV in sign-off.

The fix, in 5b5dc83, places each SRAM clock buffer of 3.0 midway between the VDD landing strap nearest its group
and the VSS landing strap nearest that, on a site of the row below, and fixes it so that the legalizer moves its
neighbours instead. g30-3 is the layout with that fix. No other setting changed.

Not run on g30-2: the whole sign-off run, the shift views (written once by ``make views-3.0`` during development
of the view targets, and not committed), the pictures.
