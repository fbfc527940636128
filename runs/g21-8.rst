g21-8: the release 2.1 layout
=============================

g21-8 is the layout of release 2.1. ``make final-2.1`` built it from the sources of commit 2b86472, and its hand-off
views were committed in ddff9d6. It is g21-7 with the clock sizes that the trial on g21-7's extracted layout chose:
core_clk keeps the tree's BUFx16f root and its first level of three buffers takes BUFx12, and ring_clk's root takes
BUFx12. The synthesis, floorplan, grid and placement are g21-7's, the same files. Floorplan to final stage took
8 min 50 s at 8 threads, and the three timing records (``make record-2.1``) under a minute more. Slack is in ps,
at SS for setup and at FF for hold.

Judged before detailed routing
------------------------------

From ``build/release_2.1/record/*/summary.rst``, func mode. Shift mode has over 1.4 ns of setup at every stage and no
worse hold.

.. list-table::
   :header-rows: 1

   * - path
     - placement (ideal clocks)
     - clock tree, hold repaired
     - global route
   * - whole design, setup / hold
     - +32.6 / -10.3 (before hold repair)
     - +32.5 / +19.8
     - +8.8 / +19.8
   * - sch\_ inputs
     - +96.7
     - +47.2
     - +8.8
   * - sch\_ outputs
     - +60.6
     - +41.9
     - +49.4
   * - ch\_ inputs (ch_valid to u_ingest.ue_waiting)
     - +134.2 (9 cells)
     - +111.8 (9 cells)
     - +61.8 (12 cells)
   * - ch_ready
     - +267.6
     - +222.5
     - +246.5
   * - alignment loop
     - +32.6
     - +36.9
     - +30.7
   * - derotator sum
     - +54.3
     - +40.0
     - +26.2
   * - covariance product
     - +43.9
     - +36.5
     - +39.3
   * - lane 0 / lane 1 reciprocal
     - +46.7 / +47.9
     - +35.8 / +32.5
     - +37.6 / +43.1
   * - channel-store read
     - +319.9
     - +315.8
     - +288.1

The global route ended with no overflow. Its record reads the scheduler inputs as the worst path, +8.8 ps, where the
route stage's own gate read +19.0 ps for the whole design. The record reads the constraints after the wire
estimates and the stage before them, so the two pick different reference registers for the port budgets
(``flow/stage_record.tcl`` gives the reason). The extracted layout read +33.8 ps, and sign-off judges the port paths
on the extracted layout (signoff-10). The ingest path has three cells
more at global route than at the tree, where the repair rebuilt it, and keeps +61.8 ps.

SLVT took 32.5% of the standard cells at placement (33,926 of 104,419) and 35.7% on the routed database (41,685 of
116,873), which the threshold recovery then takes to 9.2%. The densest region after detailed placement is the
sequencer at 78.2%. The detailed route took 22 s and left no rule or antenna violation.

Recovery and final stage
------------------------

From ``build/release_2.1/recover/recover.rpt``::

  guard 15.0 ps setup at SS (func and shift); hold at FF kept at each endpoint's 2.1 routed value near the worst
  worst setup at SS: 2.1 routed 33.8 ps, 2.1 15.0 ps
  worst hold at FF:  2.1 routed 11.5 ps, 2.1 16.7 ps
  standard-cell leakage at SS, flow estimate with default activity: 2.1 routed 3.2527 mW, 2.1 1.2432 mW (38.2%)
    SL  2.1 routed   41685  2.1   10733
    L   2.1 routed   67990  2.1   40043
    R   2.1 routed    7198  2.1   66097

The final stage read +15.0 ps of setup and +16.7 ps of hold. By the same leakage estimate 2.0 (d20-2) had
0.9909 mW, so 2.1 leaks 25% more, with 10,733 SLVT cells against 7,266.

The project's checks
--------------------

``make checks-2.1``, ``make final-checks-2.1``, ``make dropin-2.1`` and ``make equiv-2.1`` passed on g21-8 (in the
working checkout, and again in the clean clone of release-7). Lines from their output::

  PASS build/release_2.1/place/sunshiner_srs.def: 33926 SLVT of 104419 standard cells, 32.5% (at most 35%)
  PASS region_density: 10 regions, the densest sequencer at 78.2% (at most 85%)
  PASS build/release_2.1/final/sunshiner_srs.def: 10733 SLVT of 116873 standard cells, 9.2% (at most 35%)
  PASS pins: 381 of 381 pins with the same name, direction, use, layers and shapes
  PASS core_clk SS: mean 228.9 ps against 230.6 ps, -1.7 ps (at most 3 ps either way); 13820 registers against 13820
  PASS core_clk FF: mean 135.8 ps against 136.7 ps, -0.9 ps (at most 3 ps either way); 13820 registers against 13820
  PASS ring_clk SS: mean 83.1 ps against 82.8 ps, +0.3 ps (at most 3 ps either way); 244 registers against 244
  PASS ring_clk FF: mean 47.3 ps against 48.0 ps, -0.7 ps (at most 3 ps either way); 244 registers against 244
  equiv: PASS: build/release_2.1/final/sunshiner_srs.v equals the RTL

The chains (24 of 580 to 581 flops, 13,921 flops, one lockup latch) were traced in the final DEF and shifted on the
final netlist, and the four-state reset check passed on it. The bump sources made from the final DEF equal
``signoff/power_sources_2_0.toml``. The equivalence checker proved the final netlist equal to the 2.1 RTL in 50 s.
The trial on g21-7 had foretold core_clk's means as 229.4 and 136.1 ps; the layout gave 228.9 and 135.8 ps.
