signoff-7: the whole sign-off run of release 1.2, with --record
===============================================================

``signoff run signoff/sunshiner_srs_1_2.toml --record`` on the layout of recover-1 (sources of commit e5d8422; the
release run release-4 cloned the commit that records this run), in the working checkout, beside two drc draws of
drc-2. It took 59 minutes and wrote 18 figures of release 1.2 to ``runs/signoff.csv``.

A first attempt beside the first release attempt, its power check at SS and two drc draws was killed by the kernel
for lack of memory in the rtl check, its last, after 29 checks had passed with the same results; nothing was
recorded, and this run was started alone.

Verdict: **SIGNOFF PASS**, 30 checks passed, 4 not applicable (antenna: the kit has no rules; levels: no hardened
block; faults: none listed; record: this run wrote the figures).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (signoff-6)
     - 1.2 (signoff-7)
     - goal
   * - setup slack, worst of func and shift, SS/TT/FF
     - +26.0 ps
     - +28.0 ps (func, SS: u_cov.sample_head[2][18] to u_cov.prod_qi[2][26])
     - at least 25 ps
   * - hold slack, worst of func and shift, SS/TT/FF
     - +6.3 ps
     - +7.5 ps (FF: u_ring.cfg_align_en to u_align.align_phase[22] SI)
     - at least 6 ps
   * - power_mw (TT, workload)
     - 166.878
     - 165.623
     - not above 166.878
   * - leakage_power_mw (TT, SRAMs included)
     - 2.911
     - 2.733
     - not above 2.9111
   * - internal, switching power (mW)
     - 81.003, 13.464
     - 80.119, 13.271
     - 
   * - clock, sequential, combinational, macro power (mW)
     - 8.471, 17.959, 11.820, 128.629
     - 8.402, 17.462, 11.130, 128.629
     - 
   * - IR drop (worst rail)
     - 2.62%
     - 2.62% (18.3 mV)
     - at most 3%
   * - cells added, removed, moved; nets rerouted
     - 
     - 0, 0, 0; 0 (67,489 resized)
     - 0 each
   * - rtl compare points left to random simulation
     - 1,400 of 43,310
     - 1,400 of 43,310
     - 

The standard cells' leakage from this run's instance table and from the power check at SS (``make
recover-power-ss``), by ``scripts/check_leakage.py check`` against the baseline of power-1::

  new SS: standard cells 1.1568 mW (by threshold SL 0.6185, L 0.4356, R 0.1027; by kind clock 0.0243, logic 0.9219, physical 0.0000, sequential 0.2007, spare 0.0098); SRAMs 2.5780 mW (20 macros)
  cells by threshold: SL 22910 -> 8257, L 78924 -> 37620, R 9186 -> 65143
  PASS leakage at SS: 1.1568 mW of standard cells, 48.6% of 2.3818 mW (at most 60%)
  new TT: standard cells 0.1545 mW (by threshold SL 0.1017, L 0.0451, R 0.0077; by kind clock 0.0024, logic 0.1240, physical 0.0000, sequential 0.0269, spare 0.0012); SRAMs 2.5780 mW (20 macros)
  INFO leakage at TT: 0.1545 mW of standard cells, 46.4% of 0.3330 mW

The power check at SS of 1.2 (``--only power -D power_corner=SS``, 1,409 s) gave power_mw 159.44 (1.1: 162.34),
leakage_power_mw 3.735 (4.960), combinational 9.98 (11.81), sequential 14.18 (15.21).

The run's summary, passed items left out:

::

  signoff 1.6d: sunshiner_srs_1_2 (block, asap7); logs in /var/cache/sunshiner/build/signoff/release_1.2/record
  PASS  lock         2 of 2 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 115 s
  PASS  placement    4 of 4 items passed, 166 s
  PASS  bench        16 of 16 items passed, 190 s
  PASS  structure    7 of 7 items passed, 196 s
          note: latches that are listed: 1
  PASS  design       14 of 14 items passed, 298 s
  PASS  grid         7 of 7 items passed, 310 s
  PASS  coverage     3 of 3 items passed, 317 s
          note: 3 points in constant functions, or in code that constants switch off, are not counted
  PASS  mutants      2 of 2 items passed, 837 s
          note: all: set aside by rule, without proof, and redrawn: 22. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 13 (all): ../../var/cache/sunshiner/build/eco/src/rtl/ring_node.sv:257: '!config_ack_sync && (pull_pending || config_changed_sync)' stuck at 0 as the condition of 'if (!config_ack_sync && (pull_pending || config_changed_sync)) begin', in the logic of u_ring.pull_pending
          note: survivor 93 (control): ../../var/cache/sunshiner/build/eco/src/rtl/cov_pass.sv:90: 'state == WAIT_GROUP' stuck at 1, in the logic of u_pass.group_go
          note: survivor 94 (control): ../../var/cache/sunshiner/build/eco/src/rtl/search_seq.sv:330: 'state == ST_START' stuck at 1 as the condition of 'if (state == ST_START) begin', in the logic of u_seq.start_2
  PASS  macros       11 of 11 items passed, 947 s
  PASS  equiv        6 of 6 items passed, 1050 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
  PASS  crossings    9 of 9 items passed, 1122 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/core_rst_n
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  frozen       23 of 23 items passed, 1305 s
  PASS  parasitics   3 of 3 items passed, 1346 s
  PASS  electrical   13 of 13 items passed, 1348 s
          note: neither Liberty nor the SDC limits fanout
  PASS  slack        36 of 36 items passed, 1380 s
          note: paths that touch fakeram7_128x64, fakeram7_256x32 are estimates: the timing views are typical only
  PASS  corners      11 of 11 items passed, 1448 s
          note: one set of RC rules serves the slow and the fast corner
  PASS  lvs          7 of 7 items passed, 1752 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  gatesim      24 of 24 items passed, 2274 s
  PASS  drc          3 of 3 items passed, 2457 s
          note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32
          note: the deck ran on 80 of the die's 400 windows; --seed draws others
          note: 37683 markers lie in 12 rules that stock blocks break too, and are not judged
  PASS  power        4 of 4 items passed, 2521 s
          note: activity comes from a run without cell delays, so glitch power is left out
          note: the power of fakeram7_256x32, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
  PASS  routing      6 of 6 items passed, 2626 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 2807 s
          note: static, with ideal supplies: VDD at the 39 points of power.sources; VSS at the 48 points of power.sources
  PASS  exceptions   3 of 3 items passed, 3085 s
  PASS  clocks       16 of 16 items passed, 3086 s
  PASS  constrained  19 of 19 items passed, 3086 s
  PASS  sdc          21 of 21 items passed, 3086 s
  PASS  rtl          7 of 7 items passed, 3502 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 19 more
          note: not a full proof: 1400 of 43310 compare points rest on 20000 random cycles (g_lane[0].u_lane.u_project.b_im[0], g_lane[0].u_lane.u_project.b_im[10], g_lane[0].u_lane.u_project.b_im[11] and 1397 more)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_lanes=2 bench_search_cycles=15966 bench_stream_cycles=15964 synth_cells=99481 die_area_um2=36317 core_area_um2=34644 cell_area_um2=15659 wire_length_um=7.1143e+05 power_mw=165.62 period_ns=0.952 setup_slack_ns=0.027965 hold_slack_ns=0.007497 timed_endpoints=58630 exceptions=13 excepted_endpoints=354 max_delays_ns=0.952 lane_search_cycles=31932 lane_stream_cycles=31928
  SIGNOFF PASS sunshiner_srs_1_2: 30 passed; not applicable: antenna, levels, faults, record
