signoff-1: first whole sign-off run on the routed block
=======================================================

The whole ``signoff run`` (both modes, every group) ran on the layout of pd-2's flow at commit ad6a7c5: the routed
full-size block at LANES 2 with the reset synchronizer's bypass built from kit cells. It took 52 minutes
(``build/signoff/full1``), and its verdict was FAIL on four checks, with the mutant score open.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause
     - fix
   * - structure
     - FAIL: ``scan_lockup_2`` is a latch not listed
     - the lockup latch where a chain crosses from ring_clk to core_clk flops
     - listed under the allowed latches
   * - electrical
     - FAIL: 69 ports meet logic with no buffer
     - the flow buffered no port
     - every signal port gets a buffer after scan stitching (buffer_ports, and insert_buffer for the ports that
       the constraints hold constant)
   * - slack
     - FAIL: hold in shift mode -72.6 ps at SS, -62.5 ps at FF, 23 of 29,206 endpoints
     - the flow timed func alone, where the crossings between the clocks and the reset ports have no hold check;
       in shift the functional inputs of the synchronizers and of ``cfg_*`` are timed across the clocks, and
       ``ring_rst_n`` is a clocked test input
     - func and shift timed together from the clock tree on, so hold repair covers both modes
   * - ir
     - FAIL: VDD 3.49% (24.4 mV), VSS 3.27% (22.9 mV), limit 3%
     - the SRAMs and the rows beside them: 17 to 24 mV over the channel store and the covariance column, 6 to 12 mV
       over the logic
     - 13 M5 straps a net over each SRAM in place of 7, and M9 straps every slot over the covariance column
   * - mutants
     - open: 23 of 30 (at least 26), control 17 of 20 (at least 14)
     - this run's bench was the one before the survivors were answered
     - better tests in the bench (28 of 30 and 18 of 20 in the bench's own sign-off run)

Everything else passed: lock, size (99,949 cells), design, placement, grid, bench (15 items), coverage, crossings (8
items), equiv, lvs (the GDS traced to the cells' pins, since the kit has no LVS deck), parasitics, corners, drc (on
80 of the die's 400 windows), power, routing, exceptions, constrained, clocks, sdc, gatesim (22 items), macros, rtl
and goals. Setup slack was +32.7 ps, and the power at the workload 165.9 mW, of which 69.5 mW are the SRAM powers
that the specification adds to their Liberty figures. Excerpts::

    FAIL  ir           0 of 2 items passed, 2525 s
            fail drop/VDD: 3.4926 % (at most 3), 24.4 mV at sram_clock_buffer_5 (154.872, 86.13)
            fail drop/VSS: 3.2657 % (at most 3), 22.9 mV at u_chan_store.g_macro[10].u_sram.u_macro (75.96, 62.208)
    FAIL  slack        33 of 36 items passed, 1161 s
            fail hold/shift/SS: -0.072572 ns (at least 0), u_ring.config_ack$_SDFFE_PP0P_/QN to
                 u_ring.u_config_ack_sync.stage1$_SDFF_PP0_/D; 23 of 29206 endpoints miss, by 1.086 ns in all
    PASS  rtl          7 of 7 items passed, 3090 s
            note: not a full proof: 1464 of 43288 compare points rest on 20000 random cycles
    figures: synth_cells=99949 die_area_um2=36317 core_area_um2=34644 cell_area_um2=15333 power_mw=165.93
             setup_slack_ns=0.032657 hold_slack_ns=-0.072572 lane_search_cycles=31932 lane_stream_cycles=31928

The drop map of this run, the largest drop in each 20 um square of the die (mV, VDD, north up), shows where the
current goes::

     9.5  18.8  21.4  20.0  15.3  21.3  11.8  22.2  10.1   9.5   9.1   8.2
    12.2  17.3  21.0  18.7  17.1  21.0  11.4  24.4  14.2   9.5  13.5   8.7
    11.3  20.4  23.5  22.0  17.7  23.6  11.9  22.5  12.4   8.8  17.7   8.5

(rows y = 60 to 120 um; the channel store spans x = 20 to 120 um and the covariance column x = 140 to 160 um).

Not checked here
----------------

The rtl check's proof left 1,464 of 43,288 compare points in the lanes' projection to random simulation. The drc
deck ran on a fifth of the die. Hold repair in the flow had seen func only, so shift-mode hold was first found
here.
