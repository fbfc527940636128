g21-15: release 2.1 with M7 landing straps over the west strip (g21-14 and g21-15; release layout)
==================================================================================================

Cause
-----

signoff-22 failed 2.1's VSS drop on g21-13, and the run with the SRAM power scaled by 952/870 failed it at the same
buffer (signoff-23)::

    fail drop/VSS: 3.6111 % (at most 3), 25.3 mV at clkbuf_2_1__f__015273_ (15.552, 69.66)

The buffer drives part of u_align's clock-gate branch and stands in the strip between the west core edge
(x = 2.16 um) and the channel store's halo (x = 16.16 um). 2.1's M7 landing straps began at the channel store, so the rows
of that strip had one M7 strap of each net, VSS at x = 4.16 um and VDD at 9.56 um, and the buffer drew its VSS
current 11.4 um along the M1 and M2 rails. 2.0 reads 2.90% at the same buffer, since its logic switches 9.4% less
often.

Fix
---

``flow/pdn.tcl`` has the setting ``landing_straps_from_west_edge``, off by default and set by
``flow/settings_2_1.tcl``. The M7 landing straps then stand in every slot from the west core edge to the channel
store, on the slots of the store's parity, so that each net keeps its slots. The strip's rows now have full-height
VSS straps at x = 6.86 and 12.26 um and VDD straps at 9.56 and 14.96 um, so a cell where the buffer stood is 3.3 um
of rail from a VSS strap. The straps at 17.66 and 20.36 um stop at the store's halos, as before. The stage prints
``pdn: M7 straps of 0.288 um, every slot from 4.70 to 153.20 um`` (g21-13: from 15.50 um). Only 2.1 sets it, so 1.0
to 2.0 and 3.0 build as before.

``make gds-2.1 picture-2.1`` in a clone (8 threads), once with the straps alone (g21-14, 7 min 9 s from the
floorplan) and once with the root size of the trial on g21-14 (g21-15, 6 min 56 s).

g21-14
------

The global route had no overflow and read +29.0 ps at SS, and detailed routing ended with 0 rule and 0 antenna
violations. Sign-off's power and ir on the final layout (signoff-23) passed in both configurations: VSS 2.75% with
the specification's SRAM power and 2.77% with it scaled, the worst point now at sram_clock_buffer_6 east of the
stores. The clock tree did not stay as before, though. The core_clk root drove four first-level buffers instead of
three, and the final core_clk mean was 241.0 ps at SS against 2.0's 232.0 ps, which the drop-in's 3 ps would fail.

``make root-trial-2.1`` on g21-14's extracted layout (each corner in a session of its own):

.. list-table::
   :header-rows: 1

   * - clock
     - root over first level
     - mean at SS / FF (ps)
   * - core_clk
     - BUFx10 over BUFx24 (as set for g21-13)
     - 241.2 / 142.6
   * - core_clk
     - BUFx16f over BUFx24
     - 233.5 / 140.2
   * - core_clk
     - BUFx16f over BUFx12
     - 235.2 / 138.7
   * - ring_clk
     - BUFx16f over BUFx12 (as set)
     - 89.2 / 51.4
   * - 2.0 (d20-5)
     - core_clk / ring_clk
     - 232.0 / 140.5, 87.9 / 50.5

g21-15
------

``clock_root_core_clk`` is BUFx16f, as the tree builder builds it. The trees came out as in g21-14, and the means
came within 1 ps of 2.0's:

.. list-table::
   :header-rows: 1

   * - figure
     - g21-13
     - g21-14
     - g21-15
   * - M7 landing straps from
     - channel store (first at x = 17.66 um)
     - west core edge (6.86 um)
     - west core edge (6.86 um)
   * - core_clk root, first-level buffers
     - BUFx10, 3
     - BUFx10, 4
     - BUFx16f, 4
   * - core_clk mean SS / FF (ps)
     - 232.6 / 140.9
     - 241.0 / 142.4
     - 232.5 / 139.6
   * - ring_clk mean SS / FF (ps)
     - 87.7 / 50.6
     - 88.9 / 51.2
     - 88.7 / 51.1
   * - global route: overflow, setup at SS
     - 0
     - 0, +29.0 ps
     - 0, +29.8 ps
   * - final stage: setup at SS, hold at FF
     - +15.0, +18.8 ps
     - +15.0, +17.9 ps
     - +15.0, +18.6 ps
   * - design area
     - 23,838 um2 (77%)
     - 23,714 um2 (76%)
     - 23,715 um2 (76%)
   * - VSS drop, specification's / scaled SRAM power
     - 3.61% / 3.66% (fail)
     - 2.75% / 2.77%
     - signoff-24

``make views-2.1 dropin-2.1`` on g21-15 passed: the abstract equals 2.0's in all 381 pins, and the clock means are
+0.5 and -0.9 ps (core_clk) and +0.8 and +0.6 ps (ring_clk) off 2.0's at SS and FF. The views of g21-15 are
committed (a562529). signoff-24 is the whole sign-off run of 2.1 on g21-15, which ``make signoff-2.1`` built again
from the committed sources.

Not done: the drc draws beyond the one of the sign-off run.
