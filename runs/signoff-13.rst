signoff-13: the whole sign-off run of release 3.0 on its own limits file, with --record
=====================================================================================

``signoff run signoff/sunshiner_srs_3_0.toml --record -j 8 --out build/signoff/s13`` on the final layout of g30-1 (the
working build, unchanged since signoff-11 and signoff-12), with the configuration of commit aecec4c: it includes
``signoff/sunshiner_srs_3_0.limits.toml``, the locked limits file of release 3.0, in place of the limits file of 1.0
to 2.1. The two files differ only in [power.macro_mw], which for 3.0 gives fakeram7_256x32 alone its 3 mW (the
specification's estimate), and in comments. The run went from 10:21:42 to 11:15:16 on 2026-12-26 (53 min 34 s wall,
13.5 GB at its largest process), with signoff 1.6d, the release that ran signoff-11, signoff-12 and release-8. The
two 'tool:' rows of ``signoff/pending`` were still in place while it ran.

Beside it ran ``make ir-trial-3.0`` (section below). That make restaged ``build/release_3.0/src`` at 10:22:21, 39 s
into this run, because the Makefile and a flow file copied there had changed. The RTL it wrote is the same 1.1 sources
with the same patches, byte for byte, and the bench, coverage, mutants, gatesim and rtl checks that read those files
passed. This is recorded because a restage beside a running sign-off run is not good practice; release-9 repeats
every check from a clean clone with nothing beside it.

Verdict: **SIGNOFF PASS**, 29 checks passed, 5 not applicable (frozen: 3.0 freezes nothing; antenna: the kit has no
rules; levels: no hardened block; faults: none listed; record: this run wrote the figures). Lines from the log::

    PASS  power        4 of 4 items passed, 1767 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
            note: nothing fails under the pending row sunshiner_srs_3_0:power in signoff 1.6d: remove the row if its fault is mended
    PASS  ir           2 of 2 items passed, 2376 s
            note: static, with ideal supplies: VDD at the 42 points of power.sources; VSS at the 52 points of power.sources
            note: nothing fails under the pending row sunshiner_srs_3_0:ir in signoff 1.6d: remove the row if its fault is mended
    PASS  drc          3 of 3 items passed, 2786 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sunshiner_srs_3_0: 29 passed; not applicable: frozen, antenna, levels, faults, record

and from the report, the power and ir items::

    total    pass  174.5 mW on the run test=workload, mode func, corner TT
    drop/VDD pass  2.2201 % (at most 3), 15.5 mV at clkbuf_4_15__f_core_clk (205.848, 62.91)
    drop/VSS pass  2.882 % (at most 3), 20.2 mV at sram_clock_buffer_3 (62.91, 143.64)

As the run's notes ask, commit fe188de removes the two pending rows and records the run's figures in
``runs/signoff.csv``. The figures of the other 17 are those of signoff-11 to the last digit; the new one is power_mw
(174.475), which signoff-11 could not write.

Against signoff-11, release-8 and the stand-in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (signoff-8)
     - 3.0 before: signoff-11, release-8, stand-in
     - 3.0 now (signoff-13)
     - goal or limit
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, 27 passed (signoff-11); SIGNOFF FAIL with the release bars, 28 passed (release-8); power and ir
       stopped on the limits file's 128x64 estimate
     - SIGNOFF PASS, 29 passed
     - PASS
   * - total power at TT, workload
     - 165.6 mW
     - not computed by sign-off; 174.475 mW by the stand-in
     - 174.475 mW (macros 137.008, internal 88.674, switching 13.680, clock 8.390)
     - reported against 2.0, no goal
   * - leakage at TT, macros included
     - 2.730 mW
     - 3.1218 mW by the stand-in
     - 3.1218 mW
     - no goal
   * - static drop VDD
     - 2.63%
     - 2.2201% (15.5 mV) by the stand-in
     - 2.2201% (15.5 mV at clkbuf_4_15__f_core_clk, x 205.848 um, y 62.91 um)
     - at most 3%
   * - static drop VSS
     - 2.52%
     - 2.882% (20.2 mV) by the stand-in
     - 2.882% (20.2 mV at sram_clock_buffer_3, x 62.91 um, y 143.64 um), 0.118% under the limit
     - at most 3%
   * - setup, hold slack, worst of func and shift, SS/TT/FF
     - +35.0 ps, +9.1 ps
     - +34.7 ps, +14.8 ps
     - +34.7 ps (func, SS: u_cov.sample_last[1] to u_cov.prod_ii[3][29]), +14.8 ps (FF)
     - at least 25 ps, 6 ps
   * - die area
     - 32,640.7 um2
     - 34,518 um2
     - 34,518 um2
     - at most 35,300 um2
   * - search and stream lane-cycles
     - 31,932, 31,928
     - 31,932, 31,928
     - 31,932, 31,928
     - at most 33,400
   * - coverage, mutants
     - pass
     - 99.95%, 99.87%; 29 of 30, 18 of 20
     - 99.95%, 99.87%; 29 of 30, 18 of 20 (the three survivors as before)
     - 90%; 85%, 70%
   * - rtl
     - pass
     - 1,556 of 42,345 compare points left to random simulation
     - the same
     - pass
   * - routing, drc, lvs
     - pass
     - 0 violations of 124,864 nets; drc on 72 of 360 windows; lvs pass
     - the same
     - pass

Why the power and drop equal the stand-in's: the stand-in configuration carried the locked figures less the 128x64
estimate, which is what the 3.0 limits file now holds, on the same final layout, bump sources, workload run, corner
(TT) and 3 mW estimate for each of the 23 macros. The one entry that differs named no macro of the layout, so no
figure of the analysis could change, and the two reports agree to the last digit (174.47519509645207 mW, VSS 2.882%).

The trial's drop on the 3.0 configuration (make ir-trial-3.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-trial-3.0`` at commit d8fb1ec now runs ``signoff run signoff/sunshiner_srs_3_0.toml --only power,ir -D
layout=route`` on g30-1's routed layout before recovery. It ran from 10:22:21 to 10:48:06 (25 min 45 s), beside the
whole run above, and gave SIGNOFF PARTIAL (the two checks only), both passing::

    PASS  power        4 of 4 items passed, 1191 s
    PASS  ir           2 of 2 items passed, 1539 s
    figures: power_mw=176.19

with 176.19 mW at TT, leakage 3.414 mW, VDD 2.2526% (15.8 mV at clkbuf_3_5__f__014493_) and VSS 2.9023% (20.3 mV at
_133419_, x 61.83 um, y 143.64 um): the figures that the stand-in gave on the same routed layout in g30-1.
