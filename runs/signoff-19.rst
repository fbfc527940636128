signoff-19: the whole 1.1 sign-off run on eco-3, SIGNOFF PASS
=============================================================

``make signoff-1.1 SIGNOFF_FLAGS="--record -j 8"`` at 7886a14, from 06:44 to 07:17 on 2026-12-27, with CI (ci-9)
running in a clone beside it. Verdict: **SIGNOFF PASS**, 30 checks passed, 4 not applicable (antenna, levels,
faults, record). The figures went into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-19
   * - setup / hold, worst of both modes and all corners
     - +33.3 ps (func, SS, u_align.k1_y to k2_x) / +9.4 ps
   * - frozen against pd-8
     - 0 changes to base layers, placement, pins, pin order, outline and clock tree
   * - goals
     - 0 cells added, removed, moved or resized; 31,932 and 31,928 lane-cycles; die 36,317 um2
   * - rtl
     - 91 of 91 outputs and 1,449 of 1,449 macro inputs proved; 12,455 of 14,021 registers' next states proved
   * - power at TT, leakage
     - 167.3 mW, 2.976 mW
   * - static drop VDD / VSS
     - 2.62% / 2.67%
   * - mutants (all, control)
     - 29 of 30, 18 of 20
   * - rebuilt views
     - 4 of 4
