g21-4: the first 2.1 layout with 2.0's clock insertion
======================================================

g21-4 was the first 2.1 layout to go to sign-off. Its whole sign-off run, signoff-9, failed on the static drop (VSS
3.113% at the core_clk root in the strip between the two stores), and g21-5 replaced it with a denser grid there. ``make final-2.1 record-2.1`` built it from the sources of commit 371a0bc, which
are those of g21-3 with the clock roots that g21-3's trial chose (run record g21-2): core_clk's root BUFx12f with its
first level of four buffers at BUFx16f, and ring_clk's root BUFx12. The synthesis and placement are g21-1's, the same
files. The flow from floorplan to the final stage, with the three timing records, took 9 min 46 s at 8 threads.
Slack is in ps, at SS for setup and at FF for hold.

Judged before detailed routing
------------------------------

From ``make record-2.1`` (``build/release_2.1/record/*/summary.rst``), func mode. Shift mode is no worse for hold
and has over 1.4 ns of setup at every stage.

.. list-table::
   :header-rows: 1

   * - path
     - placement (ideal clocks)
     - clock tree, hold repaired
     - global route
   * - whole design, setup / hold
     - +33.4 / -10.7
     - +28.9 / +19.6
     - +12.4 / +14.9
   * - sch\_ inputs
     - +98.1
     - +45.3
     - +12.4
   * - sch\_ outputs
     - +60.5
     - +47.6
     - +27.6
   * - ch\_ inputs (ch_valid to u_ingest.ue_waiting, 9 cells)
     - +134.2
     - +95.1
     - +107.8
   * - ch_ready
     - +268.1
     - +240.0
     - +265.8
   * - alignment loop
     - +41.2
     - +35.8
     - +32.1
   * - derotator sum
     - +64.1
     - +30.0
     - +29.5
   * - covariance product
     - +33.4
     - +36.2
     - +33.1
   * - lane 0 / lane 1 reciprocal
     - +50.9 / +45.2
     - +36.5 / +35.9
     - +37.1 / +39.0
   * - channel-store read
     - +321.9
     - +292.5
     - +243.3

The global route ended with no overflow and the route stage's gate read +15.8 ps. The worst path at global route is
now a scheduler input, sch_req_num_res[0] to u_sched.pin_request[12] (4 cells, 11% in wires), where g21-1's was a
lane projection (+22.0 ps). The first-level swap of core_clk moved the east subtree ahead of the others: the port
registers now lie from -20.4 to +10.1 ps of the mean at SS on the final layout (g21-1: -12.1 to +7.3), inside the
30 ps that sign-off allows. An input register clocked early has less of the cycle left after the 620 ps budget. SLVT
took 34.5% of the standard cells at placement, 31.9% after the tree and 34.9% at global route (41,059 of 117,496),
under the 35% that the specification allows, and the densest region after detailed placement is at 78.4%.

Routed layout, recovery and final stage
---------------------------------------

The detailed route took 24 s and left no rule or antenna violation. The extracted layout read +21.3 ps of setup and
+15.2 ps of hold before the threshold recovery. From ``build/release_2.1/recover/recover.rpt``::

  guard 15.0 ps setup at SS (func and shift); hold at FF kept at each endpoint's 2.1 routed value near the worst
  worst setup at SS: 2.1 routed 21.3 ps, 2.1 15.0 ps
  worst hold at FF:  2.1 routed 15.2 ps, 2.1 18.8 ps
  standard-cell leakage at SS, flow estimate with default activity: 2.1 routed 3.1019 mW, 2.1 1.2882 mW (41.5%)
    SL  2.1 routed   41059  2.1   11852
    L   2.1 routed   69243  2.1   38979
    R   2.1 routed    7194  2.1   66665

The final stage read +15.0 ps of setup and +18.7 ps of hold over both modes. The same estimate of leakage gave
0.9909 mW for 2.0 (d20-2), so 2.1 leaks 30% more by it, with 11,852 SLVT cells (10.1%) against 7,266.

The project's checks
--------------------

``make checks-2.1``, ``make final-checks-2.1``, ``make dropin-2.1`` and ``make equiv-2.1`` passed. Lines from their
output (the commands and most passed items of the floorplan check left out)::

  PASS build/release_2.1/place/sunshiner_srs.def: 36078 SLVT of 104516 standard cells, 34.5% (at most 35%)
  PASS region_density: 10 regions, the densest covariance_column at 78.4% (at most 85%)
  PASS build/release_2.1/final/sunshiner_srs.def: 11852 SLVT of 117496 standard cells, 10.1% (at most 35%)
  PASS build/release_2.1/final/sunshiner_srs.gds: no fakeram_256x64 among 297 cells
  check_scan: PASS: 24 chains of 580 to 581 flops, 1 lockup latches, 13921 flops traced in build/release_2.1/final/sunshiner_srs.def
  scan_shift_sim: PASS: 24 chains shifted in build/release_2.1/final/sunshiner_srs.v
  xprop_reset: PASS: netlist build/release_2.1/final/sunshiner_srs.v
  PASS sdc_change: 0 of the checks failed, 101 -> 101 lines
  PASS pins: 381 of 381 pins with the same name, direction, use, layers and shapes
  PASS core_clk SS: mean 228.0 ps against 230.6 ps, -2.6 ps (at most 3 ps either way); 13820 registers against 13820
  PASS core_clk FF: mean 135.8 ps against 136.7 ps, -0.9 ps (at most 3 ps either way); 13820 registers against 13820
  PASS ring_clk SS: mean 82.4 ps against 82.8 ps, -0.4 ps (at most 3 ps either way); 244 registers against 244
  PASS ring_clk FF: mean 47.1 ps against 48.0 ps, -0.9 ps (at most 3 ps either way); 244 registers against 244
  equiv: PASS: build/release_2.1/final/sunshiner_srs.v equals the RTL

The bump sources made from the final DEF are equal to ``signoff/power_sources_2_0.toml``. The equivalence checker
proved the final netlist equal to the 2.1 RTL in 58 s, with scan_en and test_mode held at 0 and the 20 SRAMs
compared at their pins. The 2.1 abstract equals 2.0's in size, class and all 381 pins (VDD and VSS included), and
differs in its obstructions only.

core_clk's mean at SS is 2.6 ps under 2.0's, 0.4 ps inside the bound. The trial on g21-3 had foretold 1.7 ps.
