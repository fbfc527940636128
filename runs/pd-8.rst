pd-8: release 1.0 on the mended sources with landing straps and no wide scan_en leaf (release layout)
=======================================================================================================

pd-7 with the two changes that signoff-17 asked for (commit 62d6290, ``flow/settings_1_0.tcl``): M7 landing straps
in every slot from the channel store to the covariance column, as in 2.1, and the trunk's BUFx4 for each scan_en
leaf whose loads span more than 25 um at the first global placement (33 leaves). The tree stage's new setting
(feed863) is off for 1.0. ``make build/flow/final/sunshiner_srs.gds PIN_CPUS=0-7`` from the power grid stage on,
about 5 minutes at 8 threads; the synthesis and floorplan are pd-7's.

.. list-table::
   :header-rows: 1

   * - figure
     - pd-7
     - pd-8
   * - utilization at first placement, densest region
     - 64.39%, 65.7%
     - 64.39%, 65.8%
   * - worst slew at SS (sign-off)
     - 0.3459 ns, 25 pins over 0.32 (signoff-17)
     - 0.2271 ns (``signoff run --only electrical,ir``, then signoff-18)
   * - static drop VDD / VSS (sign-off)
     - 2.62% / 3.471% (signoff-17)
     - 2.62% / 2.67% (worst VSS point sram_clock_buffer_5)
   * - scan chains
     - 24 of 583 to 584 flops
     - 24 of 583 to 584 flops, traced and shifted on the final netlist

The pins, outline and power sources are 1.0's committed ones; the abstract written from pd-8 equals the committed
LEF. The Liberty and SDC views were committed from pd-8 in ae76371. signoff-18 signs pd-8 off
(``runs/signoff-18.rst``).
