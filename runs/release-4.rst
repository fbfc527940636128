release-4: the release run of 1.2 from a clean checkout
=======================================================

``make signoff-1.2 SIGNOFF_FLAGS=--release`` rebuilds the 1.0 database from the committed sources as ``make signoff``
does, applies the patches of ``eco/`` to a copy, synthesizes the patched RTL, runs the 1.1 ECO and its final stage,
runs the swap (``make recover``), the final stage, GDS and views of 1.2, the project's checks on the 1.2 layout
(``make recover-checks``: threshold share, withdrawn shape, power sources, the 24 chains traced and shifted on the 1.2
netlist, four-state reset on the netlist), the mask report, the census and the picture, and then the whole sign-off
run of ``signoff/sunshiner_srs_1_2.toml`` with the release bars, beside sign-off's power check at SS; last, the
leakage target (``make recover-leakage``). Each attempt cloned the named commit into an empty folder beside the
locked limits, with ``build/`` linked to an empty cache folder, and ran the target at the pinned 8 threads.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - duration
     - result
   * - 1
     - 837136c
     - 52 minutes, stopped
     - the layouts of 1.0, 1.1 and 1.2 rebuilt in 14 minutes, byte-identical with pd-6, eco-1 and recover-1; in
       sign-off, size, equiv and gatesim could not run: "files.synth: there is no file
       build/eco/synth/sunshiner_srs.v". ``make signoff-1.2`` did not build the patched RTL's synthesis, which the
       working checkout held from earlier steps. 19 checks had passed (lock, rebuilt, structure, placement, design,
       bench, coverage, grid, crossings, frozen, mutants, macros, lvs, electrical, parasitics, slack, corners, drc,
       power) when the run was stopped. The target now builds it (commit d7d4a92).
   * - 2
     - d7d4a92
     - 60 minutes (14 before the sign-off run)
     - SIGNOFF PASS with the release bars (exit 0): 31 checks passed, 3 not applicable, record 20 of 20; the
       leakage target passed

The second attempt ran alone but for one drc draw of drc-2 (a second was stopped by the memory guard). Its rebuilt
layouts were byte-identical with the working ones: the 1.0 final DEF (as pd-6), the patched RTL's netlist, the 1.1
final DEF (as eco-1), and the 1.2 routed and final DEF, final netlist and SPEF (as recover-1) had the same SHA-256,
and the four small views of 1.2 equal the committed ones (rebuilt 4 of 4). So every figure equals signoff-7's
record, and the record check passed 20 of 20.

Commit d7d4a92 differs from e5d8422, the sources of signoff-7, in the records and documents, and in the make target
``signoff-1.2``, which now depends on the patched RTL's synthesis. The stage, the constraints, the configuration and
the design file are the same.

The leakage target (``make recover-leakage``, on this run's instance table at TT and its power check at SS)::

  PASS leakage at SS: 1.1568 mW of standard cells, 48.6% of 2.3818 mW (at most 60%)
  INFO leakage at TT: 0.1545 mW of standard cells, 46.4% of 0.3330 mW

The power check at SS gave power_mw 159.44, as in recover-1's.

The run's summary, passed items and notes left out::

  signoff 1.6d: sunshiner_srs_1_2 (block, asap7); logs in /var/cache/sunshiner/rel12_build/signoff/release_1.2/full
  PASS  lock         2 of 2 items passed, 1 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 90 s
  PASS  placement    4 of 4 items passed, 116 s
  PASS  structure    7 of 7 items passed, 152 s
  PASS  design       14 of 14 items passed, 160 s
  PASS  bench        16 of 16 items passed, 185 s
  PASS  grid         7 of 7 items passed, 218 s
  PASS  coverage     3 of 3 items passed, 367 s
  PASS  mutants      2 of 2 items passed, 717 s
  PASS  equiv        6 of 6 items passed, 795 s
  PASS  macros       11 of 11 items passed, 796 s
  PASS  crossings    9 of 9 items passed, 835 s
  PASS  frozen       23 of 23 items passed, 937 s
  PASS  electrical   13 of 13 items passed, 1058 s
  PASS  parasitics   3 of 3 items passed, 1065 s
  PASS  slack        36 of 36 items passed, 1076 s
  PASS  corners      11 of 11 items passed, 1092 s
  PASS  lvs          7 of 7 items passed, 1168 s
  PASS  drc          3 of 3 items passed, 1770 s
  PASS  gatesim      24 of 24 items passed, 1791 s
  PASS  routing      6 of 6 items passed, 1830 s
  PASS  power        4 of 4 items passed, 1846 s
  PASS  ir           2 of 2 items passed, 2099 s
  PASS  exceptions   3 of 3 items passed, 2287 s
  PASS  constrained  19 of 19 items passed, 2287 s
  PASS  clocks       16 of 16 items passed, 2288 s
  PASS  sdc          21 of 21 items passed, 2288 s
  PASS  rtl          7 of 7 items passed, 2690 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_lanes=2 bench_search_cycles=15966 bench_stream_cycles=15964 synth_cells=99481 die_area_um2=36317 core_area_um2=34644 cell_area_um2=15659 wire_length_um=7.1143e+05 power_mw=165.62 period_ns=0.952 setup_slack_ns=0.027965 hold_slack_ns=0.007497 timed_endpoints=58630 exceptions=13 excepted_endpoints=354 max_delays_ns=0.952 lane_search_cycles=31932 lane_stream_cycles=31928
  SIGNOFF PASS sunshiner_srs_1_2: 31 passed; not applicable: antenna, levels, faults
