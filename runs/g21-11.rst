g21-11: release 2.1 on the mended sources, its trees' lone repeaters taken out (g21-9 to g21-11; release layout)
================================================================================================================

``make final-2.1 PIN_CPUS=8-14`` in a clone, three times, each from the synthesis at 870 ps of the mended 1.1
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

In g21-9 the tree builder put one buffer between each root and the rest of its tree (the core_clk tree 7 to 8
levels deep, 2.0's 5), and the root trial on its extracted layout (``make root-trial-2.1``) found no size pair
within 9 ps of 2.0 at SS. The tree stage now takes such a repeater out where a release sets
``clock_root_drives_first_level``; the trial on g21-10 then gave the sizes of g21-11. At SS both clocks are within
3 ps of 2.0 (+0.1 and +2.8 ps); at FF core_clk is +7.8 ps and ring_clk +10.7 ps later, and every size that the trial
tries keeps FF over 150 ps (core_clk) and 62 ps (ring_clk). The two FF means are listed misses, and so is the
utilization at first placement, 72.47% (15,292.0 um2 of cells) against 70 +-2.

g21-11, flow: setup +15.0 ps at SS after the recovery (guard 15), hold +17.5 ps at FF; SLVT 32.6% at placement;
``make checks-2.1 final-checks-2.1 views-2.1 dropin-2.1`` pass with the listed misses (the abstract equals 2.0's in
all 381 pins, the functional SDC differs from 2.0's in the period alone). Sign-off's partial run
(``--only electrical,ir,slack``) passed before the whole run, signoff-22.
