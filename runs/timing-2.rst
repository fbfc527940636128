timing-2: worst paths of the release layout
===========================================

``make timing-record`` ran on the routed layout of pd-6 (commit 5cafd60), the layout of the whole sign-off run
signoff-5 and of release 1.0. It repeats timing-1, which read the layout of pd-5, after hold was repaired to 12 ps.
Each mode and corner was timed in a session of its own, with the mode's constraints and that corner's extracted
parasitics: setup and hold at SS, hold at FF, in func and in shift. The script writes the worst path of
each group and of the specification's risk paths, and the figures below are taken from its summary
(``build/flow/timing/summary.rst``, rebuilt by the same target). Slack is in ps. Depth counts the cells of the data
path after the launching register or port, and the largest stage is the largest single delay on it.

The record's own timer read the worst setup slack as +19.6 ps and the worst hold slack as +7.2 ps (func, FF), against
+26.3 ps and +2.2 ps on pd-5. Sign-off's timing of the same layout is the figure that counts, and the README gives it.

Worst path of each group, func at SS
------------------------------------

.. list-table::
   :header-rows: 1

   * - group
     - from, to
     - setup
     - depth
     - largest stage
     - hold (SS / FF)
   * - core_clk registers
     - the covariance engine, sample_head to prod_qi
     - +19.6
     - 22
     - 82.6 FAx1 of the product's adder
     - +20.9 / +7.3
   * - ring_clk registers
     - u_ring reset synchronizer to ring_out_data
     - +3,367.4
     - 8
     - 80.2 clock to output
     - +35.0 / +11.9
   * - clock-gate enables
     - u_core_rst.s3 to a lane's clock gate
     - +288.1
     - 8
     - 74.9 OR2x2 of the reset bypass
     - +198.1 / +100.9
   * - SRAM outputs
     - channel-store macro 8 to the read register
     - +430.0
     - 2
     - 239.8 macro clock to output
     - +120.1 / +145.0
   * - SRAM inputs
     - write data register to macro 0; bank write enable to macro 8 (hold)
     - +513.9
     - 3
     - 104.9 BUFx2
     - +68.6 / +7.2
   * - core_clk to ring_clk (bounded)
     - u_core_rst.s3 to its ring_clk synchronizer
     - +653.5
     - 5
     - 68.7 BUFx4
     - no hold check in func
   * - ring_clk to core_clk (bounded)
     - config_offer to cfg_kp
     - +479.9
     - 15
     - 69.2 clock to output
     - no hold check in func
   * - ch\_ inputs
     - ch_first to u_ingest.tag
     - +106.9
     - 11
     - 47.6 AO32x1
     - +114.1 / see shift
   * - ch_ready
     - u_ingest.ch_ready to its pin
     - +334.8
     - 2
     - 71.9 clock to output
     - +108.5 / see shift
   * - sch\_ inputs
     - sch_req_coherence[1] to u_sched.pin_request
     - +75.1
     - 4
     - 47.1 BUFx4 of the port
     - +57.3 / see shift
   * - sch\_ outputs
     - u_sched.sch_rsp_tag[0] to its pin
     - +76.7
     - 2
     - 86.2 clock to output
     - +65.3 / see shift
   * - ring\_ inputs and outputs
     - ring_in_data[44] to ring_out_data; ring_out_data[7] to its pin
     - +1,419.7, +1,985.1
     - 12, 2
     - 90.0 AND2x2, 79.9 clock to output
     - +33.7 / +11.6
   * - resets (bounded)
     - core_rst_n, ring_rst_n to the first synchronizer stage
     - +785.2, +855.6
     - 4, 3
     - 41.6 BUFx3
     - +44.8 / +16.0 (shift, FF)

The ports' hold at FF: ch\_ +52.0, ch_ready +53.8, sch\_ inputs +41.1, sch\_ outputs +30.4, and in shift scan_in
+13.9 and scan_out +40.0. In shift mode the worst setup slack is +4,736 ps at the 10 ns tester period, and the worst
hold slacks are those of func.

The specification's risk paths
------------------------------

The gains in the last column are estimates from the stage delays in the reports. None of them was tried.

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - depth
     - largest stage
     - what would buy time for a faster grade
   * - channel-store read cycle: macro select through the bank mux to the read register
     - +306.9 (macro to read register +430.0)
     - 7
     - 84.1, an AO32x1 of the bank mux
     - The mux levels carry a wide select and a heavy load. A two-level AO22 mux with the read register's D on a
       larger drive, or the last level in the east face's logic closer to the register, would take most of it.
       The macros' timing is typical only, so this slack rests on a derated typical view.
   * - alignment loop back to the derotator (CORDIC stage k2_y to angle)
     - +33.5
     - 29
     - 63.6, clock to output of an SDFHx1 SLVT
     - Each CORDIC stage is a 16-bit add and a shift with a sign decision in one cycle. A carry-select adder on the
       stage, or two stages per three cycles, would buy 60 to 100 ps, and the loop's latency would grow by a cycle,
       which the specification would have to allow.
   * - derotator: coefficients to the rotation sums
     - +31.8
     - 19
     - 91.1, an FAx1 of the product's adder tree
     - The tightest risk path here. The product's ripple of full adders dominates. A compressor tree with a prefix
       adder at its end, or SLVT on the FA chain, would buy about 50 ps.
   * - scheduler port, sch\_ inputs to their flops (620 ps outside)
     - +75.1
     - 4
     - 47.1, the port's BUFx4
     - The path is the port buffer, repeaters and the flop. Taking out the repeaters and putting the flops at the
       pins would buy about 30 ps, and the rest sits in the 620 ps budget, which the SoC sets.
   * - scheduler port, flops to sch\_ outputs (620 ps outside)
     - +76.7
     - 2
     - 86.2, clock to output of the SDFHx1
     - A larger or SLVT output flop would buy 15 to 20 ps. Otherwise only the budget can move.
   * - covariance broadcast: macro to broadcast register, spine, lane inputs, lane loads
     - +658.6, +724.7, +698.1, +208.7
     - 1, 2, 3, 19
     - 239.8 macro clock to output; 77.7 clock to output in the lane
     - The broadcast is pipelined and has room at each register. The lane's own logic behind its input
       registers is the part that would bind first.

The tightest path of all is in the covariance engine (+19.6 ps, 22 cells, a product's full-adder chain). The same
remedy as for the derotator applies there.

Clock insertion and skew
------------------------

Insertion delay is the mean of the early and late arrival of the rising edge at each register clock pin, SRAMs and
clock gates apart. Spread is the difference between its largest and smallest value, which is the skew of the
tree. The timer's report_clock_skew, which pairs the extremes of any two clock pins that a path joins with derates
and uncertainty (SRAM and clock-gate pins included), is given beside it.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - registers
     - insertion min to max
     - spread
     - timer's setup skew
     - SRAM clock pins
   * - func
     - SS
     - core_clk
     - 13,817
     - 217.5 to 236.6
     - 19.1
     - 178.1
     - 165.0 to 206.5
   * - func
     - SS
     - ring_clk
     - 240
     - 83.2 to 85.2
     - 2.0
     - 38.3
     - none
   * - func
     - FF
     - core_clk
     - 13,817
     - 128.2 to 147.5
     - 19.3
     - 118.0
     - 96.5 to 125.8
   * - func
     - FF
     - ring_clk
     - 240
     - 47.1 to 49.8
     - 2.7
     - 35.9
     - none
   * - shift
     - SS and FF
     - both
     - as in func
     - as in func
     - as in func
     - as in func
     - as in func

The shift mode runs both clocks from the same tester clock through the same trees, so its insertion figures equal
those of func. The register counts include the 141 spare flops.

What was not run
----------------

The record times what the two modes' constraints time. Capture with scan_en changing, and the clock gates' enables
in capture, are in neither mode. The SRAM paths rest on the typical-only macro views with a 10% derate.
