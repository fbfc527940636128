g21-13: release 2.1 on the mended sources (g21-9 to g21-13; release layout)
===========================================================================

``make final-2.1 PIN_CPUS=8-14`` in a clone, five times, each from the synthesis or the placement at 870 ps of the mended 1.1
sources. Every pin comes from 2.0's committed abstract, as before, and 2.0's clock report of its current layout
(``speed/clock_arrivals_2_0.rpt``, written by ``make clock-baseline-2.1`` from d20-3 and then d20-4) is the
baseline of the drop-in. Means of the clock arrival at the registers at SS and FF, final stage:

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - core_clk SS / FF (ps)
     - ring_clk SS / FF (ps)
   * - 2.0 (d20-3)
     - (the baseline)
     - 232.0 / 140.5
     - 87.9 / 50.5
   * - g21-9 (2b86472's sizes, at 79e3980)
     - core_clk first level BUFx12, ring_clk root BUFx12
     - 252.2 / 153.7
     - 101.8 / 62.5
   * - g21-10 (feed863)
     - lone repeaters out, sizes as built
     - 234.5 / 151.3
     - 92.4 / 66.7
   * - g21-11 (f0c8226)
     - lone repeaters out; BUFx12f, BUFx12f (core_clk); BUFx12f over BUFx12 (ring_clk)
     - 232.1 / 148.3
     - 90.7 / 61.2
   * - g21-12
     - g21-11 with the scheduler's pin strip (no lone repeater came out)
     - 222.0 / 133.6
     - 86.9 / 49.5
   * - g21-13 (e03e411)
     - pin strip; BUFx10 over BUFx24 (core_clk); BUFx16f over BUFx12 (ring_clk)
     - 232.6 / 140.9
     - 87.7 / 50.6

In g21-9 the tree builder put one buffer between each root and the rest of its tree (the core_clk tree 7 to 8
levels deep, 2.0's 5), and the root trial on its extracted layout (``make root-trial-2.1``) found no size pair
within 9 ps of 2.0 at SS. The tree stage now takes such a repeater out where a release sets
``clock_root_drives_first_level``, and the trial on g21-10 gave the sizes of g21-11: within 3 ps at SS, but 7.8 and
10.7 ps late at FF. A partial sign-off run on g21-11 (``--only electrical,ir,slack``) then read +0.2 ps of setup at
SS from sch_req_subset[1] to u_sched.pin_request[3], against 2.1's goal of 10 ps, and 3.38% of VSS drop at
sram_clock_buffer_6. 2.1 now keeps the flops behind the scheduler pins in a 6 um strip along the east core edge, as
3.0 does (g21-12). A first try also placed each SRAM clock buffer between the rails' landing straps, as 3.0 does, but
that setting stopped the tree stage ("no row under SRAM group 0"), since 2.1's landing straps end at the covariance
column, and it was left out. With the strip, no lone repeater came out and the trees were 10 ps early; the trial on
g21-12 gave the sizes of g21-13, whose four means are within 0.6 ps of 2.0's.

g21-13, flow: utilization 72.52% at first placement (15,307.6 um2 of cells, a listed miss); SLVT 30.6% at
placement; ``make final-2.1 dropin-2.1`` passes (the abstract equals 2.0's in all 381 pins, the functional SDC
differs from 2.0's in the period alone, the clock means are within 3 ps). signoff-22 is the whole sign-off run on
g21-13; whether the drop at the SRAM clock buffer stayed under 3% is read there.
