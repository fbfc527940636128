d20-3: release 2.0 laid out from the mended sources
===================================================

``make flow-2.0 PIN_CPUS=8-14`` in a clone at 57b9b9c (2.0's pins from its committed abstract; the outline of
513 rows of 4,152 sites as before), 8 threads. A first run at 2de23c6 placed the non-west pins itself and moved
them against 2.0's abstract; with the pins taken from the abstract, the abstract written from d20-3 is
byte-identical with the committed one.

.. list-table::
   :header-rows: 1

   * - figure
     - d20-3
   * - utilization at first placement
     - 72.25% (15,224.0 um2 of cells; 70 +-2): a listed miss, ``signoff/pending`` floorplan_2_0_utilization
   * - densest region after detailed placement
     - lane_array, 77.6% (at most 85%)
   * - clock arrival, register mean at SS / FF
     - core_clk 232.0 / 140.5 ps, ring_clk 87.9 / 50.5 ps (2.0's layout before the mends: 230.6 / 136.7, 82.8 / 48.0)
   * - recovery, setup at SS / hold at FF (flow)
     - +30.0 ps / +18.5 ps (guard 30 ps)
   * - sign-off, ``--only electrical,ir,slack``
     - PASS: setup +23.0 ps at SS (u_cov.prod_iq to acc_im), worst slew 0.309 ns, drop VDD 2.62%, VSS 2.90%

Rebuilt at 62d6290, after the changes to the tree and scan stages (off for 2.0), the routed DEF, the final DEF and
the final netlist were byte-identical with d20-3's.

Sign-off's setup of +23.0 ps is under 2.0's goal of +25 ps, 7 ps below the flow's +30.0 ps at the same layout.
d20-4 and d20-5 try other guards of the recovery (``runs/d20-5.rst``).
