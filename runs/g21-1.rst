g21-1: the 2.1 grade at 870 ps, trial before any RTL change
==========================================================

g21-1 is the first layout of release 2.1: the 1.1 RTL synthesized at 870 ps and laid out on 2.0's floorplan
numbers, regions and pins (``flow/settings_2_1.tcl``, sources of commit 0ce5491 with the effort setting of the
flow include), through detailed routing, the threshold recovery and the final stage. The grade was judged at
placement, after the clock tree with hold repaired, and at global route, with ``make record-2.1`` (one mode and
corner in each timer session). Every figure below is from that record, or from the stage logs where it says so.
Slack is in ps, at SS for setup and at FF for hold unless given otherwise.

Synthesis
---------

At the default effort the synthesis estimated that the layout would miss 870 ps by 36 ps, with the lane's
reciprocal (``g_lane[1].u_lane.u_solve.u_recip``) as the latest path, and suggested more effort. At the higher effort,
which also builds at the default and keeps the better, the estimate missed by 20 ps with 0.7% less area, and the
latest path was a scheduler output. The 2.1 synthesis therefore runs at that effort, which the tool include sets
for the grade (the lines are in the tool folder's log excerpts). The default stays for every earlier release, whose netlists
were rebuilt byte for byte with the changed script (1.0's checked in this run).

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area (um2)
     - synthesis estimate of the layout
   * - 2.0, 952 ps, default effort
     - 99,501
     - 13,923
     - 20,473.3
     - met with 1 ps to spare
   * - 2.1, 870 ps, default effort
     - 99,923
     - 13,923
     - 20,578.6
     - missed by 36 ps
   * - 2.1, 870 ps, high effort (laid out)
     - 98,550
     - 13,923
     - 20,425.5
     - missed by 20 ps

The first attempt at the floorplan stopped on the first pin taken from 2.0's abstract, which it had given the
status FIXED, a name the database does not take: the status of a fixed pin is FIRM there (the line is in the tool
folder's log excerpts). With that mended, the floorplan placed the 379 signal
pins of 2.0's abstract, and its PINS section, macro places and regions equal 2.0's floorplan (2.0's pins that the
pin placer had set are PLACED there and FIRM here, the places the same).

Placement, clock tree and global route
--------------------------------------

Setup repair aimed at 20 ps at every stage and hold at 20 ps. Synthesis, floorplan, placement and the tree took
6 min 51 s at 8 threads, the route stage 1 min 55 s, of which the detailed route took 23 s and left no violation. The global route ended with no overflow.
The densest region after detailed placement is the covariance column at 78.4% (85% allowed), the sequencer 78.3%.

.. list-table:: Worst slack of the whole design
   :header-rows: 1

   * - mode, check
     - placement (ideal clocks)
     - clock tree, hold repaired
     - global route
   * - func setup SS
     - +33.4
     - +30.4
     - +22.0
   * - func hold SS / FF
     - +12.4 / -10.7 (before hold repair)
     - +33.4 / +19.9
     - +40.5 / +14.6
   * - shift setup SS
     - +1,454.7
     - +1,417.4
     - +1,387.8
   * - shift hold SS / FF
     - -7.6 / -10.7 (before hold repair)
     - +33.4 / +19.9
     - +38.3 / +14.6

Every port group, against the routed baseline at 952 ps of the plan (1.0's timing-1 and timing-2, moved by the
82 ps that the period loses; the port budgets do not move):

.. list-table:: Port groups, func, setup at SS (hold at FF)
   :header-rows: 1

   * - group
     - baseline at 952, moved to 870
     - placement
     - clock tree, hold repaired
     - global route
   * - sch\_ inputs (pin to u_sched.pin_request)
     - +75.1, about -7
     - +98.1
     - +43.7 (+22.8)
     - +26.0 (+21.2)
   * - sch\_ outputs (u_sched.sch_rsp\_ to pin)
     - +73.2, about -9
     - +60.5
     - +47.9 (+23.8)
     - +43.2 (+29.9)
   * - ch\_ inputs (ch_valid to u_ingest.ue_waiting)
     - +79.8, about -2
     - +134.2
     - +105.0 (+19.9)
     - +117.5 (+14.6)
   * - ch_ready
     - 
     - +268.1
     - +236.2 (+66.7)
     - +260.0 (+41.5)
   * - ring\_ inputs / outputs
     - unchanged (ring_clk)
     - 
     - +1,503.9 / +2,020.8
     - +1,490.2 / +2,019.0

Every group stays positive. As the review expected, the scheduler inputs lose most of their placed slack to the
hold repair (+98.1 to +43.7 ps): the worst of them at global route passes two hold buffers and the port buffer,
which drives 19 fF of wire to its pin register. The ingest path needs 9 cells from ch_valid, 4 fewer than in 1.0.

.. list-table:: Named paths, func setup at SS
   :header-rows: 1

   * - unit
     - placement
     - clock tree
     - global route
     - depth, wire share at global route
   * - alignment loop (u_align.corr_y to k1_x)
     - +41.2
     - +36.3
     - +31.9
     - 30 cells, 1.1%
   * - derotator sum (u_align.coef_sin to rot_q_sum)
     - +64.1
     - +51.5
     - +38.5
     - 23 cells, 1.2%
   * - covariance product (u_cov.prod_qq)
     - +33.4
     - +35.3
     - +30.7
     - 20 cells, 0.9%
   * - lane 0 / lane 1 reciprocal
     - +50.9 / +45.2
     - +36.7 / +49.9
     - +31.5 / +41.6
     - 25 cells, 0.6%
   * - channel-store read
     - +321.9
     - +298.3
     - +256.7
     - 7 cells, 2.2%

The ten worst setup endpoints at global route run from +22.0 to +26.6 ps. Six are lane projections (stage_bank[0]
or a product register to ``u_project.b_re``, 22 to 25 cells, 1.3 to 5.9% of the delay in wires) and four are
scheduler inputs (3 or 4 cells, 11 to 14% in wires). No path is bound by its logic with a negative slack, so the
trial asks for no RTL change, and the 2.1 RTL is 1.1's (``speed/`` holds no patch).

SLVT took 34.5% of the standard cells at placement (36,078 of 104,516; 2.0 had 25.3%), 33.7% after the tree and
33.2% at global route (38,958 of 117,285), under the 35% that the specification allows.

Routed layout, recovery and final stage
---------------------------------------

The extracted layout read +30.7 ps of setup and +12.8 ps of hold before the threshold recovery. The recovery, with
a guard of 12 ps in this run, left +12.0 ps and +19.1 ps, 10,654 SLVT cells (9.1%) and a leakage estimate of
1.2323 mW at SS (2.0: 0.9909 mW, same estimate). The guard is now 15 ps, since sign-off read 2.0's layout within
5 ps of the flow and the grade must end at +10 ps in sign-off.

The mean clock arrival did not hold 2.0's. From ``build/release_2.1/final/clock_arrivals.rpt``:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - 2.0 final (d20-2)
     - g21-1 tree stage
     - g21-1 final
     - difference
   * - core_clk SS
     - 230.6
     - 222.6
     - 223.8
     - -6.8
   * - core_clk FF
     - 136.7
     - 127.7
     - 133.7
     - -3.0
   * - ring_clk SS
     - 82.8
     - 81.6
     - 76.7
     - -6.1
   * - ring_clk FF
     - 48.0
     - 46.2
     - 44.9
     - -3.1

So the clock roots had to be sized for 2.0's insertion. Runs g21-2 and g21-3 (one record) found how, and g21-4
is the layout that holds it. A change at the root moves every register of its clock alike, so internal paths keep
their slack, and only the port budgets, which count from the mean, follow it.
