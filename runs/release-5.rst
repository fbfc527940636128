release-5: the whole 1.1 sign-off run on release 1.2's final sources
===================================================================

``make signoff-1.1 SIGNOFF_FLAGS=--release`` for release 1.1, from a clean clone with ``build/`` linked to an empty
cache folder, at the pinned 8 threads, with nothing else running on the machine. It rebuilt 1.0 from synthesis to the
routed database, the patched copy of the sources and their synthesis, the ECO, the 1.1 final stage, GDS and views,
ran the project's checks on the 1.1 layout (``make eco-checks``: threshold share, withdrawn shape, power sources, the
24 chains traced and shifted on the 1.1 netlist, four-state reset on the patched RTL and the 1.1 netlist), the cone
report, the mask report and the picture, then the whole sign-off run of ``signoff/sunshiner_srs_1_1.toml`` with the
release bars. Release 1.2's job had left this run open: 1.1's layout had been rebuilt byte for byte in release-4,
but its whole sign-off run had not been repeated on the job's sources (a run of its lock and power checks was stopped
for memory).

- Commit: 74bb447, which changes nothing that the 1.1 target reads after release 1.2's records (f79ff75); the
  commits since change only the CI target's order (388a814), a script's listing and documents. Against release 1.1
  (b504807) the 1.1 configuration differs only in the power corner, now a variable with TT as its default, which is
  what sign-off took before.
- Started 15:11, ended after 3,690 s (61.5 minutes); the sign-off run took 2,966 s of that.
- Result: exit 0, **SIGNOFF PASS** with the release bars: 31 checks passed, 3 not applicable (antenna, levels,
  faults), record 20 of 20. The clone lay where the locked limits are found, so lock passed (2 of 2).
- Figures: setup +26.0 ps, hold +6.3 ps, 166.88 mW, the same as signoff-6's.
- The rebuilt layout is byte-identical with the working one (eco-1's): the 1.0 and patched synthesized netlists, the
  1.0 and 1.1 final DEFs, the 1.1 final netlist and SPEF compare equal (``cmp``), and the four small views equal the
  committed ones in ``views/release_1.1`` (rebuilt 4 of 4).

The project's checks on the 1.1 layout, from the make log::

  PASS build/eco/final/sunshiner_srs.def: 22910 SLVT of 111020 standard cells, 20.6% (at most 35%)
  PASS build/eco/final/sunshiner_srs.gds: no fakeram_256x64 among 214 cells
  check_scan: PASS: 24 chains of 579 to 580 flops, 1 lockup latches, 13914 flops traced in build/eco/final/sunshiner_srs.def
  scan_shift_sim: PASS: 24 chains shifted in build/eco/final/sunshiner_srs.v
  xprop_reset: PASS: netlist build/eco/final/sunshiner_srs.v
  xprop_reset: PASS: RTL

The run's summary::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 95 s
  PASS  placement    4 of 4 items passed, 125 s
  PASS  structure    7 of 7 items passed, 144 s
  PASS  bench        16 of 16 items passed, 166 s
  PASS  design       14 of 14 items passed, 194 s
  PASS  coverage     3 of 3 items passed, 354 s
  PASS  grid         7 of 7 items passed, 520 s
  PASS  mutants      2 of 2 items passed, 568 s
  PASS  macros       11 of 11 items passed, 598 s
  PASS  equiv        6 of 6 items passed, 732 s
  PASS  crossings    9 of 9 items passed, 741 s
  PASS  frozen       10 of 10 items passed, 754 s
  PASS  parasitics   3 of 3 items passed, 996 s
  PASS  electrical   13 of 13 items passed, 996 s
  PASS  slack        36 of 36 items passed, 1007 s
  PASS  corners      11 of 11 items passed, 1014 s
  PASS  lvs          7 of 7 items passed, 1127 s
  PASS  routing      6 of 6 items passed, 1448 s
  PASS  drc          3 of 3 items passed, 1780 s
  PASS  gatesim      24 of 24 items passed, 1963 s
  PASS  power        4 of 4 items passed, 1966 s
  PASS  exceptions   3 of 3 items passed, 2161 s
  PASS  constrained  19 of 19 items passed, 2162 s
  PASS  clocks       16 of 16 items passed, 2162 s
  PASS  sdc          21 of 21 items passed, 2163 s
  PASS  ir           2 of 2 items passed, 2260 s
  PASS  rtl          7 of 7 items passed, 2966 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_lanes=2 bench_search_cycles=15966 bench_stream_cycles=15964 synth_cells=99481 die_area_um2=36317 core_area_um2=34644 cell_area_um2=15659 wire_length_um=7.1143e+05 power_mw=166.88 period_ns=0.952 setup_slack_ns=0.025991 hold_slack_ns=0.006253 timed_endpoints=58630 exceptions=13 excepted_endpoints=354 max_delays_ns=0.952 lane_search_cycles=31932 lane_stream_cycles=31928
  SIGNOFF PASS sunshiner_srs_1_1: 31 passed; not applicable: antenna, levels, faults
