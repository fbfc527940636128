signoff-2: second whole sign-off run, one miss left in the drop
===============================================================

The flow of commit ebe7042 (pd-3) rebuilt every stage from synthesis with the fixes of signoff-1: SLVT priced
higher in synthesis (21.6% of the cells), a buffer at every signal port, func and shift timed together from the
clock tree on, and the denser SRAM grid (13 M5 straps a net, M9 every slot over the covariance column). The route
stage again ended with no overflow and no router violation, at setup +13.3 ps and hold +6.4 ps on the extracted
layout. The whole sign-off run on it (``build/signoff/full2``, 45 minutes, bench and tests of commit ebe7042) passed
27 checks and failed one::

    FAIL  ir           1 of 2 items passed, 2098 s
            fail drop/VDD: 3.186 % (at most 3), 22.3 mV at sram_clock_buffer_5 (154.656, 86.13)
    PASS  slack        36 of 36 items passed, 1122 s
    PASS  electrical   13 of 13 items passed, 1110 s
    PASS  mutants      2 of 2 items passed, 1407 s
    figures: synth_cells=99977 core_area_um2=34644 cell_area_um2=15338 power_mw=165.94
             setup_slack_ns=0.027259 hold_slack_ns=0.006058 lane_search_cycles=31932 lane_stream_cycles=31928

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - VDD drop
     - 3.49% (24.4 mV)
     - 3.19% (22.3 mV)
   * - VSS drop
     - 3.27% (22.9 mV)
     - 2.66% (18.6 mV)
   * - largest drop at an SRAM (VDD)
     - 23.6 mV
     - 18.3 mV
   * - setup, worst of both modes and all corners
     - +32.7 ps
     - +27.3 ps
   * - hold, worst of both modes and all corners
     - -72.6 ps (shift)
     - +6.1 ps
   * - mutants (all, control)
     - 23 of 30, 17 of 20
     - 28 of 30, 18 of 20 (survivors 13, 16, 93 and 94, answered in mutants-1)

Cause of the last miss
----------------------

The VDD drop is highest at one cell, the clock buffer that drives the covariance column's three SRAMs. The next
highest point on the die is 18.3 mV, at an SRAM of the channel store. The buffer stood at its SRAMs' pin edge, where
the rail runs about 5 um to the nearest stack, and it draws more current than any other cell. In the clock tree
stage each SRAM clock buffer now stands on the VDD landing strap nearest its group, clear of the macros.

Not checked here
----------------

The rtl check's proof again left 1,416 of 43,289 compare points to random simulation, and the drc deck ran on 80 of
the die's 400 windows. The drop is static, with the SRAMs' power taken from the specification's estimates on top
of their Liberty figures.
