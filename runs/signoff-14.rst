signoff-14: the whole sign-off run of release 3.0 on the layout of g30-3, with --record
=======================================================================================

``signoff run signoff/sunshiner_srs_3_0.toml --record -j 8 --out build/signoff/s14`` on the final layout of g30-3,
built from the sources of commit 5b5dc83, with the views of that layout committed in ``views/release_3.0`` (the four
functional views and the three new scan shift views). The configuration is that of d829931, which adds the three
shift views as [[rebuilt]] entries and is otherwise signoff-13's. The run went from 20:03 to 20:39 on 2026-12-26
(36 min wall) with signoff 1.6d, and nothing else ran beside it.

Verdict: **SIGNOFF PASS**, 29 checks passed, 5 not applicable (frozen: 3.0 freezes nothing; antenna: the kit has no
rules; levels: no hardened block; faults: none listed; record: this run wrote the figures). Lines from the log::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        36 of 36 items passed, 434 s
    PASS  bench        16 of 16 items passed, 595 s
    PASS  ir           2 of 2 items passed, 1329 s
    PASS  gatesim      24 of 24 items passed, 1473 s
    PASS  mutants      2 of 2 items passed, 1572 s
    PASS  rtl          7 of 7 items passed, 1640 s
            note: not a full proof: 1629 of 42636 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_project.b_im[0], ...)
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS sunshiner_srs_3_0: 29 passed; not applicable: frozen, antenna, levels, faults, record

and from the report::

    setup/func/SS    0.035788 ns, u_align.coef_sin[3]$_SDFFE_PP0P_/QN to u_align.rot_q_sum[1][31]$_DFF_P_/D
    hold/func/FF     0.017771 ns, g_lane[1].u_lane.u_solve.u_recip.exp_q[0][9]$_DFF_P_/QN to ...exp_q[1][9]$_DFF_P_/D
    total            174.2 mW on the run test=workload, mode func, corner TT
    drop/VDD         2.191 % (at most 3), 15.3 mV at u_chan_store.g_macro[1].u_sram.u_macro (55.06, 23.328)
    drop/VSS         2.4617 % (at most 3), 17.2 mV at rebuffer1526 (61.911, 144.18)

The run wrote its figures into ``runs/signoff.csv`` (commit 3e81933).

Against signoff-13 on g30-1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-13 (g30-1)
     - signoff-14 (g30-3)
     - goal or limit
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
     - PASS
   * - rebuilt views
     - 4 (LEF, Liberty SS and FF, SDC)
     - 7 (and the shift Liberty at SS and FF and the shift SDC)
     - equal to the committed ones
   * - setup, worst of func and shift, SS
     - +34.7 ps (covariance products)
     - +35.8 ps (alignment derotator)
     - at least +25 ps
   * - hold, worst, FF
     - +14.8 ps
     - +17.8 ps
     - at least +6 ps
   * - total power at TT, workload
     - 174.475 mW
     - 174.203 mW
     - reported against 2.0, no goal
   * - leakage at TT, macros included
     - 3.1218 mW
     - 3.1190 mW
     - no goal
   * - static drop VDD
     - 2.2201% (15.5 mV)
     - 2.191% (15.3 mV)
     - at most 3%
   * - static drop VSS
     - 2.882% (20.2 mV at sram_clock_buffer_3)
     - 2.4617% (17.2 mV at a repair buffer in the same row)
     - at most 3%
   * - synthesized cells, timed endpoints
     - 98,972, 70,789
     - 99,399, 71,274
     - recorded
   * - cell area, wire length
     - 16,149 um2, 698,849 um
     - 16,051.3 um2, 670,166 um
     - recorded
   * - line, branch coverage
     - 99.95%, 99.87%
     - 99.953%, 99.873%
     - at least 90%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20 (the same three survivors)
     - at least 85%, 70%
   * - rtl points left to simulation
     - 1,556 of 42,345
     - 1,629 of 42,636
     - listed
   * - search and stream lane-cycles
     - 31,932, 31,928
     - 31,932, 31,928
     - at most 33,400

Not run by sign-off and not claimed here: the unit benches (run by ``make unit-front unit-3.0`` and CI), the
project's own checks of the layout (run on g30-3, ``runs/g30-3.rst``), and the drc windows that this run's draw did
not reach (72 of 360 were drawn; no further draws were run on g30-3).
