signoff-20: the whole 1.2 sign-off run on recover-3, SIGNOFF PASS
=================================================================

``make signoff-1.2 SIGNOFF_FLAGS="--record -j 8"`` at d3abe2a (the layout of recover-3, its views of 7886a14,
1.1's leakage baseline of d3abe2a), from 07:29 to 08:03 on 2026-12-27, with layout runs of 2.0 in a clone beside
it. Sign-off's power check at SS ran beside the whole run, and the leakage target after both. Verdict: **SIGNOFF
PASS**, 30 checks passed, 4 not applicable (antenna, levels, faults, record); frozen found 0 changes to the logic,
placement, pins, clock tree and every metal and via layer against eco-3.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-20
   * - setup / hold, worst of both modes and all corners
     - +32.8 ps (func, SS, u_align.k1_y to k2_x) / +10.0 ps (goals: at least 25 and 6)
   * - power at TT, leakage
     - 165.85 mW (goal at most 166.878), 2.7596 mW (goal at most 2.9111)
   * - standard cells' leakage at SS (``make recover-leakage``)
     - 1.3165 mW, 47.8% of 1.1's 2.7562 mW on eco-3 (at most 60%); 55.3% of 1.1's 2.3818 mW on eco-1
   * - standard cells' leakage at TT
     - 0.1816 mW, 45.6% of 1.1's 0.3982 mW
   * - static drop VDD / VSS
     - 2.62% / 2.64%
   * - worst slew at SS
     - 0.2736 ns
   * - rebuilt views
     - 4 of 4

The power and leakage goals are those of 1.2's first sign-off, from 1.1's figures in signoff-6, and stand as they
were; 1.1 on eco-3 reads 167.26 mW and 2.976 mW (signoff-19).
