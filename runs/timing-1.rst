timing-1: worst paths of the spare-cell layout
==============================================

``make timing-record`` ran on the routed layout of pd-5 (commit 638f8cc), the layout of the whole sign-off run
signoff-4. Each mode and corner was timed in a session of its own, with the mode's constraints and that corner's
extracted parasitics: setup and hold at SS, hold at FF, in func and in shift. The script writes the worst path of
each group and of the specification's risk paths, and the figures below are taken from its summary
(``build/flow/timing/summary.rst``, rebuilt by the same target). Slack is in ps. Depth counts the cells of the data
path after the launching register or port, and the largest stage is the largest single delay on it.

The record's own timer read the worst setup slack as +26.3 ps and the worst hold slack as +2.2 ps (func, FF).
Sign-off's timing of the same layout is the figure that counts, and the README gives it.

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
     - a lane's reciprocal, divisor_q to rem_q
     - +26.3
     - 24
     - 92.4 clock to output of the launching SDFHx1
     - +20.2 / +2.2
   * - ring_clk registers
     - u_ring reset synchronizer to ring_out_data
     - +3,368.8
     - 8
     - 80.0 clock to output
     - +34.3 / +11.6
   * - clock-gate enables
     - u_core_rst.s3 to a lane's clock gate
     - +286.0
     - 8
     - 73.5 OR2x2 of the reset bypass
     - +199.3 / +101.5
   * - SRAM outputs
     - channel-store macro 8 to the read register
     - +408.2
     - 2
     - 239.8 macro clock to output
     - +120.9 / +145.6
   * - SRAM inputs
     - write data register to macro 0
     - +534.2
     - 3
     - 101.6 BUFx2
     - +71.8 / +17.5
   * - core_clk to ring_clk (bounded)
     - u_core_rst.s3 to its ring_clk synchronizer
     - +654.7
     - 5
     - 68.1 BUFx4
     - no hold check in func
   * - ring_clk to core_clk (bounded)
     - config_offer to cfg_kp
     - +493.9
     - 14
     - 69.0 clock to output
     - no hold check in func
   * - ch\_ inputs
     - ch_valid to u_ingest.ue_waiting
     - +79.8
     - 13
     - 41.3 OA21x2
     - +111.8 / see shift
   * - ch_ready
     - u_ingest.ch_ready to its pin
     - +329.4
     - 2
     - 72.0 clock to output
     - +113.2 / see shift
   * - sch\_ inputs
     - sch_req_num_res[1] to u_sched.pin_request
     - +80.0
     - 3
     - 67.9 BUFx2 port buffer
     - +40.6 / see shift
   * - sch\_ outputs
     - u_sched.sch_rsp_tag[2] to its pin
     - +73.2
     - 2
     - 80.0 clock to output
     - +65.6 / see shift
   * - ring\_ inputs and outputs
     - ring_in_data[44] to ring_out_data; ring_out_data[5] to its pin
     - +1,417.3, +1,991.5
     - 12, 2
     - 90.6 AND2x2, 77.5 clock to output
     - +30.4 / +10.2 (shift, FF)
   * - resets (bounded)
     - core_rst_n, ring_rst_n to the first synchronizer stage
     - +788.0, +855.3
     - 4, 3
     - 42.1 BUFx3
     - +42.9 / +16.7 (shift, FF)

The ports' hold at FF is in the shift session, which times the same paths with the tester clock: ch\_ +51.2,
ch_ready +55.8, sch\_ inputs +32.8, sch\_ outputs +30.5, scan_in +12.7 and scan_out +44.8. In shift mode the worst
setup slack is +4,733 ps at the 10 ns tester period, and the worst hold slacks are those of func.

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
     - +296.7 (macro to read register +408.2)
     - 5
     - 132.8, the AO332x1 of the last mux level
     - The AO332 carries the mux level and a heavy load. A two-level AO22 mux with the read register's D on a
       larger drive, or the last level in the east face's logic closer to the register, would take most of it.
       The macros' timing is typical only, so this slack rests on a derated typical view.
   * - alignment loop back to the derotator (CORDIC stage k1_x to k2_z)
     - +35.5
     - 31
     - 63.8, clock to output of an SDFHx2 SLVT
     - The tightest risk path. Each CORDIC stage is a 16-bit add and a shift with a sign decision in one cycle.
       A carry-select adder on the stage, or two stages per three cycles, would buy 60 to 100 ps, and the loop's
       latency would grow by a cycle, which the specification would have to allow.
   * - derotator: coefficients to the rotation products
     - +45.6
     - 21
     - 70.8, an FAx1 of the product's adder tree
     - The product's ripple of full adders dominates. A compressor tree with a prefix adder at its end, or SLVT on
       the FA chain, would buy about 50 ps.
   * - scheduler port, sch\_ inputs to their flops (620 ps outside)
     - +80.0
     - 3
     - 67.9, the port buffer
     - The path is the port buffer, one repeater and the flop. Taking out the repeater and putting the flops at
       the pins would buy about 30 ps, and the rest sits in the 620 ps budget, which the SoC sets.
   * - scheduler port, flops to sch\_ outputs (620 ps outside)
     - +73.2
     - 2
     - 80.0, clock to output of the SDFHx1
     - A larger or SLVT output flop would buy 15 to 20 ps. Otherwise only the budget can move.
   * - covariance broadcast: macro to broadcast register, spine, lane inputs, lane loads
     - +658.9, +724.4, +703.4, +210.4
     - 1, 2, 1, 18
     - 239.8 macro clock to output; 77.2 clock to output in the lane
     - The broadcast is pipelined and has room at each register. The lane's own logic behind its input
       registers is the part that would bind first.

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
     - 219.5 to 238.0
     - 18.5
     - 177.6
     - 166.9 to 207.2
   * - func
     - SS
     - ring_clk
     - 240
     - 83.1 to 85.5
     - 2.4
     - 37.9
     - none
   * - func
     - FF
     - core_clk
     - 13,817
     - 129.3 to 148.4
     - 19.1
     - 118.0
     - 97.5 to 125.8
   * - func
     - FF
     - ring_clk
     - 240
     - 47.1 to 49.7
     - 2.5
     - 35.5
     - none
   * - shift
     - SS and FF
     - both
     - as in func
     - as in func
     - as in func
     - 176.5 (core_clk, SS)
     - as in func

The shift mode runs both clocks from the same tester clock through the same trees, so its insertion figures equal
those of func. The register counts include the 141 spare flops.

What was not run
----------------

The record times what the two modes' constraints time. Capture with scan_en changing, and the clock gates' enables
in capture, are in neither mode. The SRAM paths rest on the typical-only macro views with a 10% derate.
