signoff-16: the whole sign-off run of release 3.0 on the layout of g30-5, with --record
=======================================================================================

``signoff run signoff/sunshiner_srs_3_0.toml --record -j 8 --out build/signoff/s16`` on the final layout of g30-5,
built from the sources of commit 4f62a5f, with its views committed in 8b9aa2c (LEF, Liberty at SS and FF and SDC of
the functional and the scan shift modes). The run went from 22:02 to 22:32 on 2026-12-26 (30 min wall) with signoff
1.6d, and nothing else ran beside it. It signs off the 3.0 layout that carries the RTL mends of the ALIGN registers
and the dropped UE, keeps the pins of g30-1 and places the SRAM clock buffers between the rails' stacks.

Verdict: **SIGNOFF PASS**, 29 checks passed, 5 not applicable (frozen, antenna, levels, faults, record). Lines from
the log::

    PASS  rebuilt      7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1618 of 42637 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_project.b_im[0], ...)
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS sunshiner_srs_3_0: 29 passed; not applicable: frozen, antenna, levels, faults, record

and from the report::

    setup/func/SS    0.033969 ns, u_cov.prod_phase[1]$_SDFF_PP0_/QN to u_cov.acc_re[9][37]$_SDFFE_PP0P_/D
    hold/func/FF     0.013622 ns, u_cov.queue_data[0][31]$_DFFE_PP_/QN to u_cov_store.issue_wdata[31]$_DFFE_PP_/D
    slew/func/SS     0 pins over; worst u_ring_rst.u_sync_path/B 0.2851 ns (at most 0.32)
    total            174.3 mW on the run test=workload, mode func, corner TT
    drop/VDD         2.2297 % (at most 3), 15.6 mV at _108355_ (205.956, 70.47)
    drop/VSS         2.4531 % (at most 3), 17.2 mV at sram_clock_buffer_3 (64.908, 144.18)

The run wrote its figures into ``runs/signoff.csv`` (commit c7fbd75).

Against signoff-13 (g30-1) and signoff-15 (g30-4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-13 (g30-1, before the mends)
     - signoff-15 (g30-4)
     - signoff-16 (g30-5)
     - goal or limit
   * - verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL on electrical, 28 passed
     - SIGNOFF PASS, 29 passed
     - PASS
   * - rebuilt views
     - 4
     - 7
     - 7 (LEF, Liberty SS and FF of both modes, both SDC)
     - equal to the committed ones
   * - worst slew at SS
     - under 0.32 ns
     - 0.3925 ns, 9 pins over
     - 0.2851 ns
     - at most 0.32 ns
   * - setup, worst, SS
     - +34.7 ps
     - +31.7 ps
     - +34.0 ps
     - at least +25 ps
   * - hold, worst, FF
     - +14.8 ps
     - +16.8 ps
     - +13.6 ps
     - at least +6 ps
   * - total power at TT, leakage
     - 174.475 mW, 3.122 mW
     - 174.27 mW
     - 174.27 mW, 3.127 mW
     - no goal
   * - static drop VDD, VSS
     - 2.22%, 2.88%
     - 2.23%, 2.45%
     - 2.23%, 2.45%
     - at most 3%
   * - line, branch coverage; mutants all, control
     - 99.95%, 99.87%; 29 of 30, 18 of 20
     - as signoff-16
     - 99.953%, 99.873%; 29 of 30, 18 of 20 (the three survivors of 1.0)
     - 90%; 85%, 70%
   * - rtl points left to simulation
     - 1,556 of 42,345
     - 1,618 of 42,637
     - 1,618 of 42,637
     - listed
   * - search, stream lane-cycles
     - 31,932, 31,928
     - 31,932, 31,928
     - 31,932, 31,928
     - at most 33,400

The drc check drew 72 of the die's 360 windows (the default draw); no further draws ran on
g30-5. The unit benches and the project's checks of the layout are not sign-off's and were run by make
(``runs/unit-4.rst``, ``runs/g30-5.rst``).
