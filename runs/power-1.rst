power-1: the power of release 1.1 before the threshold swap
============================================================

The "before" of release 1.2, measured on the 1.1 layout of eco-1 (the layout that ``make signoff-1.1`` rebuilds
byte for byte, release-2).

Runs
----

- At the power corner (TT, sign-off's default): the whole sign-off run signoff-6, whose power check ran the bench's
  workload on the final netlist with extracted parasitics. Its figures are in ``runs/signoff.csv``.
- At the slow corner (SS, 0.63 V, 100 C): ``signoff run signoff/sunshiner_srs_1_1.toml --only power -D
  power_corner=SS`` with its own output folder, the same power check with the same workload and parasitics and the
  SS Liberty (26 minutes). The configuration's ``[power] corner`` is the variable ``power_corner``, TT by default,
  so that the TT run of 1.1 is as before. ``make measure-1.1`` repeats this run.
- The standard cells' leakage at both corners is summed from sign-off's instance tables (``power/instances.tsv``) by
  ``scripts/check_leakage.py baseline``, which wrote ``recover/leakage_1_1.json`` (generated; ``make
  leakage-baseline``). The SRAMs (fakeram7_*) are left out: their Liberty gives each 128x64 about 0.13 mW at both
  corners (the views are typical only), which cannot be recovered.

Power figures of sign-off
-------------------------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - TT (signoff-6)
     - SS (power-1)
   * - power_mw
     - 166.878
     - 162.341
   * - internal_power_mw
     - 81.003
     - 77.487
   * - switching_power_mw
     - 13.464
     - 10.394
   * - leakage_power_mw
     - 2.911
     - 4.960
   * - clock_power_mw
     - 8.471
     - 6.696
   * - sequential_power_mw
     - 17.959
     - 15.208
   * - combinational_power_mw
     - 11.820
     - 11.808
   * - macro_power_mw
     - 128.629
     - 128.628

The macro figure holds the SRAMs' power from the specification's estimates (``[power.macro_mw]`` of the limits).

Leakage of the standard cells
-----------------------------

From the instance tables, SRAMs left out (mW):

.. list-table::
   :header-rows: 1

   * - part
     - TT
     - SS
   * - all standard cells
     - 0.3330
     - 2.3818
   * - SLVT cells
     - 0.2317
     - 1.4096
   * - LVT cells
     - 0.1008
     - 0.9646
   * - RVT cells
     - 0.0005
     - 0.0076
   * - logic
     - 0.2700
     - 1.8948
   * - flops and latches (sequential)
     - 0.0594
     - 0.4527
   * - clock tree
     - 0.0024
     - 0.0243
   * - spare cells
     - 0.0012
     - 0.0100
   * - SRAMs (20, not recoverable)
     - 2.5780
     - 2.5780

At SS an SLVT logic cell leaked 57 nW on average, an LVT one 9.6 nW and an RVT one 0.8 nW; SS leakage is 7.2
times TT's. The 22,257 SLVT logic cells (20% of the cells) gave 53% of the standard cells' leakage at SS, the
648 SLVT flops 6%, the LVT logic 25% and the LVT flops 13%.

Cells by threshold and unit
---------------------------

``scripts/vt_census.py`` on the 1.1 final netlist (fillers, taps and decaps left out). The gates of the flat netlist
carry no hierarchy, so a gate counts in the unit of the nearest register or SRAM that it feeds.

::

  unit                        SL       L       R    SL%
  clock tree                   0     581       0   0.0%
  lane                       485    8786     688   4.9%
  lane.u_gate                  2       3       4  22.2%
  lane.u_project            6795    9049     178  42.4%
  lane.u_solve              6292   26927    3413  17.2%
  ports or other              41    1677      52   2.3%
  top                          0     229       9   0.0%
  u_align                   7404   10910    1485  37.4%
  u_cap_store                  0     170      95   0.0%
  u_chan_store                 9    2079     195   0.4%
  u_core_rst                   0      10       2   0.0%
  u_cov                     1839   10268    1064  14.0%
  u_cov_store                 11     766      93   1.3%
  u_ingest                     7    2914     202   0.2%
  u_pass                       0     214      80   0.0%
  u_ring                       0    1303     457   0.0%
  u_ring_rst                   0       8       2   0.0%
  u_sched                      4     317      52   1.1%
  u_seq                       21    2713    1115   0.5%
  all                      22910   78924    9186  20.6%

The projection, solver and alignment units, whose multiplier paths set the clock, hold nearly all the SLVT cells.

Setup slack at SS of the cells that could be swapped
----------------------------------------------------

Worst setup slack through each of the 99,456 candidates (every standard cell but the clock network, latches,
dont_touch cells, free spares, fillers, taps, decaps and the cells already RVT), in both modes, from the recovery
stage's timing of the 1.1 layout (the flow's extraction, SS Liberty; ``build/recover/route/recover.rpt``). Slack
over 1e5 ps means that no timed path passes the cell.

::

  slack (ps)        cells
  10 .. 20             23
  20 .. 30            208
  30 .. 40           1237
  40 .. 60          10393
  60 .. 80          17107
  80 .. 100         15697
  100 .. 150        16737
  150 .. 200         6126
  200 .. 300         9878
  300 .. 500         8737
  500 .. 1000       11798
  1000 .. 1e5         639
  over 1e5            876

The stage's timing reads 1.1's worst setup path at SS at +19.6 ps where sign-off reads +26.0 ps (signoff-6): it is
about 6 ps pessimistic there.

The guard
---------

A swap must leave every path through the cell at least the guard of setup slack at SS, in both modes. The block's
sign-off timing does not see:

- the SoC's flat timing: at the top, the block's ports meet the SoC's drivers, loads and clock arrival, not the
  SDC's models; flat timing has read paths inside a block 4 to 6 ps worse than the block alone (sign-off's notes on
  closing, ASAP7);
- the SoC's clock beyond the SDC's 30 ps of setup uncertainty: the top tree's own skew to the block's clock pin and
  its jitter on a long insertion;
- the SoC's extraction: the top's wires and straps over the block couple to the block's upper-layer nets, which the
  block's extraction does not have;
- variation beyond the SDC's flat 5% derate: an RVT cell at 0.63 V has less overdrive than an SLVT one and a wider
  spread of delay, and a path of swapped cells carries more of it.

Release 1.1 left the SoC 26.0 ps for these (signoff-6), and release 1.2's goal holds it to 25 ps. The swap must not
spend it: the guard is 25 ps at sign-off. The stage times with the flow's extraction, which read 6.4 ps below
sign-off on 1.1's worst path; that difference is not shown to run the same way on every swapped path, so it is not
taken as credit but added: the guard is **30 ps in the stage's timing** (``SETUP_GUARD`` in
``recover/recover.mk``). Endpoints that 1.1 left under 30 ps (13 in the stage's timing) may not lose slack.

Hold at FF in both modes must not fall below 1.1's +6.3 ps (signoff-6): the stage keeps each endpoint within 2 ps of
1.1's worst at its 1.1 value or better, and adds no cell.
