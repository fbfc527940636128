release-1: the release run from a clean checkout
================================================

Commit 63cbe7d was cloned into an empty folder with ``build/`` linked to an empty cache folder, and
``make signoff SIGNOFF_FLAGS=--release`` ran from there, at the pinned 8 threads: synthesis, floorplan, power grid,
placement, clock tree, routing, the final layout and GDS, the project's checks (floorplan, SLVT share, withdrawn
shape, scan chains traced and shifted, four-state reset), the hand-off views, the timing record, the pictures, and
the whole sign-off run with the release bars. It took 69 minutes, 34 of them before the sign-off run, and ended
with SIGNOFF PASS (exit 0).

Every figure equals the record of signoff-5 (the record check passed 20 of 20), since the rebuilt layout was
byte-identical with pd-6: the synthesized netlist, the placed and routed DEF, the final netlist, the SPEF and the four
small views had the same SHA-256, and the GDS differed only in its date records (Sunshiner-SRS 1.0 release notes,
section Views). The committed views passed the rebuilt check, the die area goal held, and no item was open.

The run's own summary, with the survivors' notes left out (13, 93 and 94 of the default draw)::

    signoff 1.6d: sunshiner_srs (block, asap7); logs in /var/cache/sunshiner/clean_build/signoff/full
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 113 s
    PASS  design       14 of 14 items passed, 134 s
    PASS  placement    4 of 4 items passed, 171 s
    PASS  bench        16 of 16 items passed, 184 s
    PASS  structure    7 of 7 items passed, 193 s
            note: latches that are listed: 1
    PASS  coverage     3 of 3 items passed, 238 s
            note: 3 points in constant functions, or in code that constants switch off, are not counted
    PASS  grid         7 of 7 items passed, 283 s
    PASS  crossings    8 of 8 items passed, 463 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/core_rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 758 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
    PASS  mutants      2 of 2 items passed, 874 s
            note: all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  macros       11 of 11 items passed, 1131 s
    PASS  lvs          7 of 7 items passed, 1347 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  electrical   13 of 13 items passed, 1655 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1671 s
    PASS  slack        36 of 36 items passed, 1683 s
            note: paths that touch fakeram7_128x64, fakeram7_256x32 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1685 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  gatesim      24 of 24 items passed, 1712 s
    PASS  drc          3 of 3 items passed, 2096 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
            note: 37680 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 2256 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  routing      6 of 6 items passed, 2281 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 2625 s
            note: static, with ideal supplies: VDD at the 39 points of power.sources; VSS at the 48 points of power.sources
    PASS  exceptions   3 of 3 items passed, 3067 s
    PASS  constrained  19 of 19 items passed, 3069 s
    PASS  clocks       16 of 16 items passed, 3069 s
    PASS  sdc          21 of 21 items passed, 3070 s
    PASS  rtl          7 of 7 items passed, 3203 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
            note: not a full proof: 1402 of 43289 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_project.b_im[0], g_lane[0].u_lane.u_project.b_im[10], g_lane[0].u_lane.u_project.b_im[11] and 1399 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_lanes=2 bench_search_cycles=15966 bench_stream_cycles=15964 synth_cells=99977 die_area_um2=36317 core_area_um2=34644 cell_area_um2=15659 wire_length_um=7.1047e+05 power_mw=166.88 period_ns=0.952 setup_slack_ns=0.025991 hold_slack_ns=0.006254 timed_endpoints=58616 exceptions=13 excepted_endpoints=350 max_delays_ns=0.952 lane_search_cycles=31932 lane_stream_cycles=31928
    SIGNOFF PASS sunshiner_srs: 30 passed; not applicable: frozen, antenna, levels, faults
