signoff-11: the whole sign-off run of release 3.0, with --record
================================================================

``signoff run signoff/sunshiner_srs_3_0.toml --record -j 8`` on the layout of g30-1 (sources of commit 585fdbf, views
committed in d58fa7c, pending rows of 4e110aa), in the working checkout, after ``make checks-3.0 final-checks-3.0
views-3.0 picture-3.0 equiv-3.0`` had passed on the same layout. It ran from 05:08 to 06:13 on 2026-12-26 (65 minutes),
beside the rebuild of the earlier releases (rebuild-3), the build of the release run's clone, the last drc draws on
2.1 and the first on 3.0, and wrote 17 figures of release 3.0 to ``runs/signoff.csv``.

A first start at 04:59 was stopped after a few minutes, once the trial's drop run had shown that sign-off's power
check stops on the locked limits' estimate for the withdrawn 128x64 shape; the two pending rows were written before
this run.

Verdict: **SIGNOFF OPEN**, 27 checks passed, power and ir open, 5 not applicable (frozen: 3.0 freezes nothing;
antenna: the kit has no rules; levels: no hardened block; faults: none listed; record: this run wrote the figures).
The six goals passed. The two open checks stopped at once on the line that the pending rows name::

    OPEN  power        0 of 1 items passed, 3175 s
            error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero [open: tool: ...
    OPEN  ir           0 of 1 items passed, 3175 s

Their stand-in, ``make power-3.0`` on the same final layout, is recorded in the power grid document and the release
notes (section Release 3.0).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (signoff-8)
     - 3.0 (signoff-11)
     - goal or limit
   * - die area
     - 32,640.7 um2
     - 34,518 um2 (235.008 x 146.88 um)
     - at most 35,300 um2
   * - setup slack, worst of func and shift, SS/TT/FF
     - +35.0 ps
     - +34.7 ps (func, SS: u_cov.sample_last[1] to u_cov.prod_ii[3][29])
     - at least 25 ps
   * - hold slack, worst of func and shift, SS/TT/FF
     - +9.1 ps
     - +14.8 ps (FF: u_cov.acc_re[6][30] to the scan input of u_align.angle[2])
     - at least 6 ps
   * - outputs' setup and hold
     - not read
     - +101.8 ps (sch_rsp_valid, SS), +51.9 ps (ring_out_data[43], FF)
     - at least 0
   * - port registers against the mean clock arrival, core_clk
     - not read
     - 11.5 ps at SS, 7.3 ps at FF (u_ingest.s0_data[33]), none over 47.6 ps
     - sign-off's bound
   * - search cycles x lanes, stream interval x lanes
     - 31,932, 31,928
     - 31,932, 31,928
     - at most 33,400
   * - synthesized cells
     - 99,481
     - 98,972
     - at most 170,000
   * - line and branch coverage
     - pass
     - 99.95% (2,127 of 2,128), 99.87% (783 of 784); not search_seq line 866, as before
     - at least 90%
   * - mutants, all and control
     - 29 of 30, 18 of 20
     - 29 of 30 (96.7%), 18 of 20 (90%)
     - at least 85%, 70%
   * - rtl, equivalence with the synthesized netlist
     - 1,412 of 43,309 compare points left to random simulation; pass
     - 12,199 of 13,755 registers' next states proved, 1,556 of 42,345 compare points left to 64 random runs of 20,000
       cycles with no difference; equiv 13,755 of 13,755
     - pass
   * - gatesim
     - 24 of 24
     - 24 of 24: every run passes on the synthesized and the final netlist from three random starts and all ones
     - pass
   * - routing, drc, lvs
     - pass
     - 0 violations, 0 opens and shorts of 124,864 nets; drc on 72 of the die's 360 windows with 42,885 markers in 12
       stock rules; lvs 0 opens and shorts, every port labelled
     - pass

Mutants. Four of the 50 drawn fell in the new store logic (the channel store's bank mux and bank address, a bank's
write enable at a macro pin, the covariance store's broadcast valid), and the bench caught all four. The three
survivors are those of 1.1 to 2.1 (mutants-1: ring_node's pull condition, cov_pass's WAIT_GROUP qualifier of
group_go and search_seq's ST_START qualifier of start_2), each of which changes nothing that the interface defines.

Not checked by this run: the power and the drop (open, standing in as above), and the 288 drc windows that the
default draw left, which the draws of drc-5 add to.
