pd-7: release 1.0 laid out from the mended sources, on its signed-off outline and pins
=======================================================================================

``make build/flow/final/sunshiner_srs.gds PIN_CPUS=0-7`` from commit 773edc9 on an empty build (about 5 minutes at
8 threads). The sources carry the ALIGN and dropped-UE mends (design review, R30-12 and R30-13).

A first run at 2de23c6, before this layout, computed the outline from the mended netlist (14,547.7 um2 of cells):
541 rows of 4,376 sites, a die of 240.624 x 150.39 um against the signed-off 241.056 x 150.66 um. That moved the
top row of VSS bump sources from y = 145.255 to 145.120 um, and ``make final-checks`` stopped at the comparison of
the power sources. pd-7 keeps the outline as numbers (542 rows of 4,384 sites,
``flow/settings_1_0.tcl``) and takes every pin from 1.0's committed abstract; the abstract written from pd-7 is
byte-identical with it, and the power sources equal the committed ``signoff/power_sources.toml``.

.. list-table::
   :header-rows: 1

   * - figure
     - pd-7
   * - utilization at first placement
     - 64.39% (15,094.5 um2 of cells; 63 +-2)
   * - densest region after detailed placement
     - sequencer, 65.7% (at most 80%)
   * - SLVT share, placement and final
     - 26.5%, 23.0%
   * - final stage, setup at SS / hold at FF (flow)
     - +28.3 ps / +8.6 ps
   * - router violations
     - 0

signoff-17 ran the whole sign-off on pd-7 and failed on the drop and on slew (``runs/signoff-17.rst``); pd-8 mends
both.
