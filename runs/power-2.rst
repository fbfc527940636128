power-2: the leakage of release 1.1 on eco-3, the baseline of 1.2's target
===========================================================================

``make measure-1.1 MEASURE_1_1="power-2: ..."`` on the 1.1 layout of eco-3, its output committed in d3abe2a (07:17 to 07:29 on
2026-12-27): sign-off's power check at SS (``--only power -D power_corner=SS``), then ``scripts/check_leakage.py
baseline`` on its instance table and on signoff-19's at TT, which wrote ``recover/leakage_1_1.json``. The SRAMs are
left out of the standard cells' figures, as in power-1.

.. list-table::
   :header-rows: 1

   * - standard cells' leakage (mW)
     - power-1 (eco-1, before the mends)
     - power-2 (eco-3)
   * - SS
     - 2.3818
     - 2.7562
   * - TT
     - 0.3330
     - 0.3982
   * - SLVT, LVT, RVT cells
     - 22,910, 78,924, 9,186
     - 27,658, 72,891, 9,309

1.1 on pd-8 leaks 16% more at SS than on pd-6: pd-8 holds 4,748 more SLVT cells (25.2% against 20.8% of the
cells), which its placement repair chose. 1.2's target is 60% of this baseline, 1.654 mW at SS; against power-1's
baseline it would be 1.429 mW, and ``runs/signoff-20.rst`` gives 1.2's figure against both.
