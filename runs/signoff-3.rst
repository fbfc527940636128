signoff-3: whole sign-off run passes
====================================

The flow of commit 064b73f (pd-4) differs from signoff-2's only in the clock tree stage, where each SRAM clock
buffer now stands on the VDD landing strap nearest its group. Every stage was rebuilt from synthesis at 8 threads,
and the route again ended with no overflow and no router violation (setup +18.6 ps, hold +6.7 ps on the extracted
layout). The whole sign-off run on it (``build/signoff/full3``, 51 minutes, with ``--record``, which wrote
runs/signoff.csv) passed every check that applies:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - VDD drop
     - 3.19% (22.3 mV)
     - 2.62% (18.4 mV)
   * - VSS drop
     - 2.66% (18.6 mV)
     - 2.69% (18.8 mV)
   * - setup, worst of both modes and all corners
     - +27.3 ps
     - +32.3 ps
   * - hold, worst of both modes and all corners
     - +6.1 ps
     - +6.7 ps
   * - power at the workload
     - 165.9 mW
     - 166.1 mW

The run's own summary, with the mutant survivors' notes left out (they are the four of mutants-1)::

    signoff 1.6d: sunshiner_srs (block, asap7); logs in /var/cache/sunshiner/build/signoff/full3
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 128 s
    PASS  placement    4 of 4 items passed, 134 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  structure    7 of 7 items passed, 165 s
            note: latches that are listed: 1
    PASS  bench        16 of 16 items passed, 175 s
    PASS  coverage     3 of 3 items passed, 226 s
            note: 3 points in constant functions, or in code that constants switch off, are not counted
    PASS  grid         7 of 7 items passed, 235 s
    PASS  crossings    8 of 8 items passed, 412 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/core_rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 600 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
    PASS  mutants      2 of 2 items passed, 715 s
            note: all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  macros       11 of 11 items passed, 752 s
    PASS  lvs          7 of 7 items passed, 996 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  electrical   13 of 13 items passed, 1028 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1032 s
    PASS  slack        36 of 36 items passed, 1038 s
            note: paths that touch fakeram7_128x64, fakeram7_256x32 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 1039 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  gatesim      24 of 24 items passed, 1228 s
    PASS  drc          3 of 3 items passed, 1535 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32
            note: the deck ran on 80 of the die's 400 windows; --seed draws others
            note: 36753 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  routing      6 of 6 items passed, 1544 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  power        4 of 4 items passed, 1644 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_256x32, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  ir           2 of 2 items passed, 1933 s
            note: static, with ideal supplies: VDD at the 39 points of power.sources; VSS at the 48 points of power.sources
    PASS  exceptions   3 of 3 items passed, 2240 s
    PASS  constrained  19 of 19 items passed, 2240 s
    PASS  clocks       16 of 16 items passed, 2241 s
    PASS  sdc          21 of 21 items passed, 2242 s
    PASS  rtl          7 of 7 items passed, 3059 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
            note: not a full proof: 1411 of 43289 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_project.b_im[0], g_lane[0].u_lane.u_project.b_im[10], g_lane[0].u_lane.u_project.b_im[11] and 1408 more)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=2 bench_search_cycles=15966 bench_stream_cycles=15964 synth_cells=99977 die_area_um2=36317 core_area_um2=34644 cell_area_um2=15346 wire_length_um=7.0209e+05 power_mw=166.14 period_ns=0.952 setup_slack_ns=0.032291 hold_slack_ns=0.006715 timed_endpoints=58616 exceptions=13 excepted_endpoints=350 max_delays_ns=0.952 lane_search_cycles=31932 lane_stream_cycles=31928
    SIGNOFF PASS sunshiner_srs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Left out or estimated
---------------------

The drc deck ran on 80 of the die's 400 windows, and 36,753 markers in 12 rules that stock blocks also break were
not judged. The rtl check's proof left 1,411 of 43,289 compare points (in the lanes' projection) to 20,000 random
cycles. The SRAMs are black boxes with no layout, timed by typical views only, and their power is the
specification's estimate on top of their Liberty figures. The crossing listed as "other" (the reset ports in shift
mode) is taken on its reason. Antenna rules do not exist in the kit.
