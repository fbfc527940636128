signoff-15: the whole 3.0 sign-off run on g30-4, failed on slew at SS
=====================================================================

``signoff run signoff/sunshiner_srs_3_0.toml --record -j 8 --out build/signoff/s15`` on the final layout of g30-4
(sources of 23a21dd, views of fb62871), from 21:07 to 21:40 on 2026-12-26, with nothing beside it. Verdict: **SIGNOFF
FAIL**, 28 checks passed, one failed::

    FAIL  electrical   11 of 13 items passed, 335 s
            fail slew/func/SS: 9 pins over; worst u_ring_rst.u_sync_path/B 0.3925 ns (at most 0.32), u_ring_rst.u_test_mode_n/A 0.3925 ns (at most 0.32)
            fail slew/shift/SS: 9 pins over; worst u_ring_rst.u_sync_path/B 0.3925 ns (at most 0.32), u_ring_rst.u_test_mode_n/A 0.3925 ns (at most 0.32)
    SIGNOFF FAIL sunshiner_srs_3_0 (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Every other check passed: setup +31.7 ps at SS (func, covariance products), hold +16.8 ps at FF, power 174.3 mW at
TT, drop VDD 2.23% and VSS 2.45%, the goals, the rebuilt views, bench, gatesim, mutants, rtl, coverage, drc and lvs.
The run wrote its figures into ``runs/signoff.csv``; they were not committed, and signoff-16 wrote them again.

The nine pins are the loads of one net, test_mode_n (net435): the reset bypass gates of both reset synchronizers and
four NOR2 gates, from x 67 to 99 um and y 68 to 143 um, about 106 um of half perimeter, driven by one INVx1
(rebuffer435). The slew report at SS::

    u_ring_rst.u_sync_path/B                0.320000    0.392484   -0.072484 (VIOLATED)
    u_ring_rst.u_test_mode_n/A              0.320000    0.392480   -0.072480 (VIOLATED)
    rebuffer435/Y                           0.320000    0.390715   -0.070715 (VIOLATED)

In the routed database the INVx1 was LVT; the threshold recovery made it RVT. Both modes hold test_mode constant by
case analysis, so the flow's timer sees no transition on the nets that test_mode alone drives, and neither placement
repair nor the recovery's electrical check judged this slew. In g30-3 the same logic had been placed closer together
and passed. The recovery of 3.0 now leaves test_mode's combinational fanout at its threshold and moves its drivers
of nets longer than 40 um to SLVT (commit 4f62a5f). A first try that only kept the threshold read 0.3248 ns in
``signoff run --only electrical``, still over; with the SLVT drivers the same partial run passed 13 of 13 (worst
0.2851 ns at the same pin). That layout is g30-5, which signoff-16 signs off.
