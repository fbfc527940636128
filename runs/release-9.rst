release-9: the release run of 3.0 from a clean clone, on the limits file of 3.0
==============================================================================

A clean clone of the repository was made at commit fe188de (the configuration on the limits file of 3.0, the stand-in
removed, the pending rows removed and signoff-13's figures recorded), with ``build/`` a link to an empty cache folder.
``make signoff-3.0 SIGNOFF_FLAGS=--release`` ran there from 11:15:41 to 12:19:06 on 2026-12-26 (1 h 3 min 25 s), at
the pinned 8 threads, with no other heavy run on the machine (the only other process was a memory and disk logger).
The largest process held 13.8 GB.

- 11:15:41 to 11:33:11 (17 min 30 s): the 3.0 sources and platform copy, synthesis, the layout to the final stage,
  GDS, views, picture and the project's checks. Every project check passed: the floorplan check (densest region
  80.5%), the SLVT share (28.0% at placement, 6.4% final), neither withdrawn shape in the netlists, DEF or GDS, the
  macro map (23 macros, none moved), the 24 chains of 573 to 574 flops traced and shifted, and the four-state reset.
- 11:33:11 to 12:18:30 (45 min 19 s): ``signoff run signoff/sunshiner_srs_3_0.toml --release``.

The synthesized netlist, the placed, routed, routed-before-recovery and final DEF, the final netlist, both SPEF, the
clock report and the LEF, Liberty and SDC views are byte-identical with the working build of g30-1 (``cmp``), and
``strmcmp`` finds the GDS equal (exit 0, 30 s); the GDS differs in its bytes only by the date records that the writer
stamps, as in release-8.

Verdict: **SIGNOFF PASS** with the release bars, 30 checks passed, 4 not applicable (frozen: 3.0 freezes nothing;
antenna: the kit has no rules; levels: no hardened block; faults: none listed). Lines from the log::

    PASS  power        4 of 4 items passed, 1884 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 2078 s
            note: static, with ideal supplies: VDD at the 42 points of power.sources; VSS at the 52 points of power.sources
    PASS  rtl          7 of 7 items passed, 2718 s
            note: not a full proof: 1556 of 42345 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_project.b_im[0], ...
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sunshiner_srs_3_0: 30 passed; not applicable: frozen, antenna, levels, faults

and from the report: power 174.5 mW at TT; drop VDD 2.2201% (15.5 mV at clkbuf_4_15__f_core_clk), VSS 2.882% (20.2 mV
at sram_clock_buffer_3, x 62.91 um, y 143.64 um); setup +34.695 ps (func, SS, u_cov.sample_last[1] to
u_cov.prod_ii[3][29]), hold +14.845 ps (func, FF); the record 20 of 20 against signoff-13's figures, power_mw
included (174.48 against 174.47 recorded).

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-11 (whole run, before)
     - release-8 (release run, before)
     - signoff-13 (whole run)
     - release-9 (release run)
   * - verdict
     - SIGNOFF OPEN: 27 passed, power and ir open
     - SIGNOFF FAIL: 28 passed, power and ir failed
     - SIGNOFF PASS: 29 passed
     - SIGNOFF PASS: 30 passed
   * - power, leakage at TT
     - stopped on the 128x64 estimate
     - stopped (the stand-in: 174.5 mW, 3.122 mW)
     - 174.5 mW, 3.122 mW
     - 174.5 mW, 3.122 mW
   * - drop VDD, VSS
     - stopped
     - stopped (the stand-in: 2.22%, 2.88%)
     - 2.22%, 2.88%
     - 2.22%, 2.88%
   * - setup, hold
     - +34.7 ps, +14.8 ps
     - +34.7 ps, +14.8 ps
     - +34.7 ps, +14.8 ps
     - +34.7 ps, +14.8 ps
   * - record
     - wrote 17 figures
     - 19 of 19
     - wrote 18 figures (power_mw added)
     - 20 of 20
   * - duration
     - 65 min (sign-off only)
     - 50 min 20 s (second attempt, build already made; the first was killed for memory)
     - 53 min 34 s (sign-off only)
     - 1 h 3 min 25 s from an empty build, 45 min 19 s of it sign-off

So release 3.0 is signed off with the release bars. VSS keeps 0.118% to the 3% limit (design review, R30-8), which
stays a listed weakness.
