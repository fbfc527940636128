signoff-21: the whole 2.0 sign-off run on d20-5, SIGNOFF OPEN on its power goal
================================================================================

``make signoff-2.0 SIGNOFF_FLAGS="--record -j 8"`` at the commit that lists 2.0's power goal as pending (after
cbf3051, 2.0's views of d20-5 committed), from 08:03 to 08:42 on 2026-12-27. The target first built 2.0 from the
synthesis on, and its final DEF was byte-identical with d20-5's in the clone where the guard was chosen. Verdict:
**SIGNOFF OPEN**, 28 checks passed, the goals open on one item that ``signoff/pending`` lists::

    fail power_mw: 165.84 (at most 165.62) [open: 165.84 mW at TT on the workload against the 165.62 mW of 1.2's first layout ...]
    SIGNOFF OPEN sunshiner_srs_2_0 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

2.0 is therefore not signed off at this commit. Sign-off's power check at SS ran beside the whole run, and the
leakage target after both passed: 1.1441 mW of standard cells at SS, 98.9% of 1.2's first layout's 1.1568 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8 (d20-2, before the mends)
     - signoff-21 (d20-5)
   * - setup / hold
     - +35.0 / +9.1 ps
     - +33.6 ps (func, SS, u_cov.prod_iq to acc_im) / +17.2 ps
   * - power, leakage at TT (goals 165.62, 2.7325 mW)
     - 165.62, 2.7299 mW
     - 165.84 (open), 2.7294 mW
   * - static drop VDD / VSS
     - 2.63% / 2.52%
     - 2.62% / 2.90% (at clkbuf_2_1__f__015273_)
   * - worst slew at SS
     - (not read for this table)
     - 0.3088 ns
   * - rtl
     - (not read for this table)
     - 91 of 91 outputs and 1,449 macro inputs proved; 12,519 of 14,020 next states proved, the rest without a
       difference in 64 random runs of 20,000 cycles
   * - rebuilt views; drc default draw; lvs
     - 4 of 4; pass; pass
     - 4 of 4; pass; pass

The power at TT is 0.22 mW (0.13%) over the goal. The guard of the recovery moved it by 0.03 mW between 33 and 38 ps
(``runs/d20-5.rst``); the rest comes from the 180 um2 of cells that the mended sources add on the fixed outline.
