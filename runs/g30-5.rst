g30-5: the 3.0 release layout, g30-4 with the test_mode cone's drivers of long nets at SLVT
===========================================================================================

g30-5 is g30-4 with one change of the threshold recovery (commit 4f62a5f, ``KEEP_TEST_MODE_CONE=1`` for 3.0 alone),
after signoff-15 failed on slew at SS on the test_mode_n net. The floorplan, placement, clock tree and routing are
g30-4's, unchanged, since ``make flow-3.0`` reran only the recovery and the final stage. The recovery now leaves the
2,566 cells of test_mode's combinational fanout at their threshold, and after its own checks moves the 108 of them
whose output net spans more than 40 um of half perimeter to SLVT, without new routing.

.. list-table::
   :header-rows: 1

   * - figure
     - g30-4
     - g30-5
   * - final setup / hold (flow)
     - +30.0 / +18.1
     - +30.0 / +16.3
   * - worst slew at SS in sign-off
     - 0.3925 ns at u_ring_rst.u_sync_path/B, 9 pins over 0.32 (signoff-15)
     - 0.2851 ns at the same pin (``signoff run --only electrical``)
   * - SLVT share, final
     - 7.0%
     - 7.2%
   * - standard-cell leakage at SS, flow estimate
     - 1.0009 mW
     - 1.0334 mW
   * - clock arrivals, pins, routing
     - as in ``runs/g30-4.rst``
     - unchanged

The checks of the final layout passed again: ``make gate-final-3.0 final-checks-3.0 equiv-3.0 views-3.0
picture-3.0`` (final gate setup +30.007 ps, hold +16.311 ps, 0 markers, 0 router violations, 0 unrouted and 0 open
nets; SLVT 7.2%; withdrawn shapes; macro map; power sources; chains traced and shifted; four-state reset; the final
netlist equivalent to the 3.0 RTL). The routed layout is g30-4's, so its routed trial (VDD 2.25%, VSS 2.46%) and its
placed and routed gates stand. The views committed in 8b9aa2c come from g30-5.

The cone is wider than the nets that test_mode alone drives: it also holds the gates where test_mode meets
functional logic, which the flow does time. They keep their threshold too, which costs about 3% of the flow's
leakage estimate at SS; a narrower cone was not tried.
