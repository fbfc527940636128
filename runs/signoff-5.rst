signoff-5: whole sign-off run on the release layout
===================================================

The layout of pd-6 (flow of commit 5cafd60, sources and committed views of 208ebec) repairs hold to 12 ps. The whole
sign-off run on it (``build/signoff/signoff5``, 53 minutes, with ``--record``, which wrote runs/signoff.csv) passed
every check that applies. The default mutant draw now catches 29 of 30 and 18 of 20: the new test-mode search of the
bench catches mutant 16 (the capacity store's chip enable).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (pd-5)
     - signoff-5 (pd-6)
   * - setup, worst of both modes and all corners
     - +32.2 ps
     - +26.0 ps, func at SS, in the covariance engine (sample_head to prod_qi)
   * - hold, worst of both modes and all corners
     - +1.2 ps
     - +6.3 ps, at FF, a channel-store bank write enable into macro 8
   * - VDD drop
     - 2.62% (18.4 mV)
     - 2.62% (18.4 mV), at channel-store macro 3
   * - VSS drop
     - 2.52% (17.7 mV)
     - 2.52% (17.7 mV), at channel-store macro 10
   * - power at the workload
     - 166.7 mW
     - 166.9 mW
   * - cell area (standard cells)
     - 15,637 um2
     - 15,659 um2
   * - mutants (all, control)
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20

The run's own summary, with the survivors' notes left out (13, 93 and 94, answered in mutants-1)::

    signoff 1.6d: sunshiner_srs (block, asap7); logs in /var/cache/sunshiner/build/signoff/signoff5
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 99 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  placement    4 of 4 items passed, 131 s
    PASS  structure    7 of 7 items passed, 149 s
            note: latches that are listed: 1
    PASS  bench        16 of 16 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 197 s
            note: 3 points in constant functions, or in code that constants switch off, are not counted
    PASS  grid         7 of 7 items passed, 228 s
    PASS  crossings    8 of 8 items passed, 491 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/core_rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 734 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
    PASS  mutants      2 of 2 items passed, 746 s
            note: all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  macros       11 of 11 items passed, 1144 s
    PASS  lvs          7 of 7 items passed, 1300 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  gatesim      24 of 24 items passed, 1542 s
    PASS  electrical   13 of 13 items passed, 1632 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1637 s
    PASS  slack        36 of 36 items passed, 1648 s
            note: paths that touch fakeram7_128x64, fakeram7_256x32 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1651 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  drc          3 of 3 items passed, 1900 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
            note: 37680 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 2028 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  power        4 of 4 items passed, 2028 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 2330 s
            note: static, with ideal supplies: VDD at the 39 points of power.sources; VSS at the 48 points of power.sources
    PASS  exceptions   3 of 3 items passed, 3006 s
    PASS  clocks       16 of 16 items passed, 3007 s
    PASS  constrained  19 of 19 items passed, 3007 s
    PASS  sdc          21 of 21 items passed, 3007 s
    PASS  rtl          7 of 7 items passed, 3119 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
            note: not a full proof: 1402 of 43289 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_project.b_im[0], g_lane[0].u_lane.u_project.b_im[10], g_lane[0].u_lane.u_project.b_im[11] and 1399 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=2 bench_search_cycles=15966 bench_stream_cycles=15964 synth_cells=99977 die_area_um2=36317 core_area_um2=34644 cell_area_um2=15659 wire_length_um=7.1047e+05 power_mw=166.88 period_ns=0.952 setup_slack_ns=0.025991 hold_slack_ns=0.006254 timed_endpoints=58616 exceptions=13 excepted_endpoints=350 max_delays_ns=0.952 lane_search_cycles=31932 lane_stream_cycles=31928
    SIGNOFF PASS sunshiner_srs: 29 passed; not applicable: frozen, antenna, levels, faults, record
