signoff-18: the whole 1.0 sign-off run on pd-8, SIGNOFF PASS
============================================================

``make signoff-1.0 SIGNOFF_FLAGS="--record -j 8"`` at ae76371 (the layout of pd-8 and its views), from 06:16 to
about 06:43 on 2026-12-27, with layouts and partial sign-off runs of other releases in clones beside it. The target
first ran the project's checks of the placement and the final layout (floorplan, SLVT, withdrawn shape, power
sources, chains traced and shifted, four-state reset on the RTL and the final netlist), the views, the timing record
and the pictures; all passed. Verdict: **SIGNOFF PASS**, 29 checks passed, 5 not applicable (frozen, antenna,
levels, faults, record). The figures went into ``runs/signoff.csv`` (commit 9469833).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (pd-6, before the mends)
     - signoff-18 (pd-8)
   * - setup, worst of both modes and all corners
     - +26.0 ps
     - +33.3 ps, func at SS (u_align.k1_y to k2_x)
   * - hold
     - +6.3 ps
     - +9.4 ps
   * - static drop VDD / VSS
     - 2.62% / 2.52%
     - 2.62% / 2.67%
   * - worst slew at SS
     - (not recorded)
     - 0.2271 ns
   * - power at TT on the workload, leakage
     - 166.9 mW
     - 167.3 mW, 2.976 mW
   * - search and stream cycles x lanes
     - 31,932, 31,928
     - 31,932, 31,928
   * - coverage (lines, branches); mutants (all, control)
     - (not read for this table)
     - 99.95%, 99.87%; 29 of 30, 18 of 20
   * - rtl
     - (not read for this table)
     - 91 of 91 outputs proved; 12,433 of 14,014 registers' next states proved, the rest by random simulation
   * - rebuilt views
     - 4 of 4
     - 4 of 4 (LEF byte-identical with the committed one)

drc ran the default draw (80 of 400 windows) and passed; lvs traced the GDS's metal to the cells' pins (the kit
has no LVS deck).
