g30-1: the 3.0 trial, which became the release layout
======================================================

g30-1 is the first layout of release 3.0: the 3.0 RTL (the 1.1 sources with ``rebank/rtl.patch``) synthesized at
952 ps on the platform copy without the 256x64 and 128x64 shapes, and laid out with ``flow/settings_3_0.tcl`` and
``flow/macros_3_0.tcl`` through detailed routing, the threshold recovery and the final stage, from the sources of
commit 585fdbf. It was judged at placement, after the clock tree with hold repaired and at global route with ``make
record-3.0`` (one mode and corner in each timer session), and its drop was measured before the outline was fixed.
Everything passed, so the outline was fixed and no later layout run was needed. Slack is in ps, at SS for setup and
at FF for hold unless given otherwise.

Synthesis
---------

The 3.0 netlist has 168 fewer registers than 2.0's: the channel store's write data is one 128-bit register
instead of one for each of 2.0's two logic channels, and its four bank address registers of 8 bits replace eight of
7 bits. The synthesis estimate of the layout reached 952 ps with nothing to spare ("missed by 0 ps", within the 3% by
which layouts part from the estimate; 2.0's met it by 1 ps), with a scheduler output as the latest path, so the
default effort stands (the lines are in the tool folder's log excerpts).

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - area with macros (um2)
     - macros (um2)
   * - 2.0 (1.1 RTL), 952 ps
     - 99,501
     - 13,923
     - 20,473.3
     - 7,213.0 (20)
   * - 3.0, 952 ps
     - 98,995
     - 13,755
     - 21,357.9
     - 8,075.8 (23)

Outline
-------

The floorplan stage sized the core from the scan netlist's 14,449.0 um2 of cells at 2.0's row density of 71.75%
plus the 23 macros with their halos (13,076.9 um2), which gave 530 rows of 4,288 sites (die 34,772 um2). On that
outline the placement's floorplan check failed in one part::

    FAIL inside: 23 macros inside the core; outside: u_chan_store.g_macro[11].u_sram.u_macro, ...

The five macros of the north level stood at y = 103.296 um, 36 nm above the core edge less their 42 um height,
because the macro placer moves a macro up onto the 0.048 um grid of the M4 tracks. The settings therefore keep 528
rows of 4,272 sites, at which the core's north edge less 42 um lies on that grid (102.72 um). The die is 235.008 x
146.88 um, 34,518 um2 against the cap of 35,300 um2. The floorplan document gives the derivation and the rows of
each band (section Release 3.0).

Placement, clock tree and global route
--------------------------------------

Setup repair aimed at 30 ps at every stage and hold at 20 ps. Floorplan and grid took under a minute at 8 threads,
placement 1.5 minutes and the route stage 9 min 7 s, of which the detailed route took 41 s and left no violation
and no antenna fault. The global route's first pass ran over by 288 tracks on 268 gcell edges, and its own
iterations took that to none. All 65 scheduler pin registers stood in their 6 um strip after legalisation.

.. list-table:: Worst slack of the whole design
   :header-rows: 1

   * - mode, check
     - placement (ideal clocks)
     - clock tree, hold repaired
     - global route
   * - func setup SS
     - +56.3
     - +50.4
     - +38.6
   * - func hold SS / FF
     - +12.4 / -10.0 (before hold repair)
     - +30.1 / +19.9
     - +34.5 / +17.3
   * - shift setup SS
     - +1,432.7
     - +1,395.5
     - +1,309.5
   * - shift hold SS / FF
     - -8.8 / -10.0 (before hold repair)
     - +30.1 / +19.9
     - +34.5 / +17.3

.. list-table:: Port groups, func, worst setup at SS and hold at FF
   :header-rows: 1

   * - group
     - placement
     - clock tree
     - global route
   * - ch\_ inputs
     - +186.8 / +0.0
     - +156.3 / +20.1
     - +197.2 / +17.3
   * - ch\_ outputs
     - +196.3 / +149.4
     - +213.4 / +116.6
     - +235.5 / +93.0
   * - sch\_ inputs
     - +235.3 / +0.3
     - +115.5 / +21.3
     - +96.4 / +21.1
   * - sch\_ outputs
     - +132.5 / +42.7
     - +114.0 / +33.0
     - +119.0 / +39.0
   * - ring\_ inputs
     - +1,542.7 / +1.2
     - +1,511.3 / +20.8
     - +1,493.0 / +20.7
   * - ring\_ outputs
     - +2,017.2 / +41.6
     - +2,003.0 / +40.6
     - +2,000.5 / +40.5

The scheduler inputs, the worst paths of 2.1, keep 96 ps at global route: their pin registers now stand at the pins,
and the six cells of the worst one are the port buffer and the hold buffers between it and the register. On the
final layout three inputs were traced cell by cell (sch_req_four_port[1], sch_req_valid and sch_req_tag[7]): each
register lies within 6 um of the east core edge and 1 to 16 um along the edge from its port buffer, and its four or
five hold buffers stand within 2 um of the register, so the hold delay sits on the register's side of the wire. The
other 62 pin registers were checked only for the strip, by the placement stage.

The channel-store read and the covariance broadcast stage by stage, func at SS, at global route. Every stage keeps
more than 440 ps, so neither the 4:1 read mux nor the six macros that feed the broadcast register bind.

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - cells / wires (ps)
     - start, end
   * - chan_store.issue
     - +507.7
     - 387.1 / 1.6
     - issue_bank[0], bank_addr[0][4]
   * - chan_store.address
     - +442.7
     - 379.0 / 17.7
     - write_data[104], macro 7
   * - chan_store.macro
     - +480.3
     - 368.2 / 13.0
     - macro 3, rd_data[107]
   * - cov_store.issue
     - +513.1
     - 250.9 / 35.6
     - issue_wdata[60], macro 1
   * - cov_store.macro
     - +627.8
     - 268.7 / 25.8
     - macro 4, bc_data[141]
   * - cov_store.spine
     - +649.4
     - 205.8 / 6.2
     - bc_data[56], u_seq.lane_bc_data[56]
   * - cov_store.lane
     - +660.9
     - 188.0 / 11.6
     - u_seq.lane_bc_data[34], g_lane[1] bc_data_q[34]

The ten worst setup endpoints at global route lie between +38.6 and +44.8 ps in the covariance products, the
alignment fit's derotator and CORDIC, and the lanes' multipliers and adders, paths of 20 to 35 cells whose wires take
1% to 4% of the delay. They are bound by their logic, as in 2.0. Setup is met with room, so no RTL change was made
for timing.

.. list-table:: Region densities after detailed placement
   :header-rows: 1

   * - region
     - cells (um2)
     - rows (um2)
     - density
   * - ingest_strip
     - 1,599.3
     - 1,994.0
     - 80.2%
   * - store_pair_0
     - 1,072.3
     - 1,332.4
     - 80.5%
   * - store_pair_1
     - 1,071.5
     - 1,332.4
     - 80.4%
   * - store_pair_2
     - 1,912.3
     - 2,425.8
     - 78.8%
   * - store_east_face
     - 2,025.6
     - 2,558.7
     - 79.2%
   * - covariance_pair
     - 1,032.4
     - 1,332.4
     - 77.5%
   * - lane_array
     - 2,656.1
     - 3,337.6
     - 79.6%
   * - sequencer
     - 2,976.1
     - 3,752.0
     - 79.3%
   * - scheduler_strip
     - 947.4
     - 1,995.2
     - 47.5%

SLVT took 28.0% of the cells at placement (29,432 of 105,099), 27.6% after the tree and 27.1% on the routed
database before the threshold recovery (31,927 of 117,702), all within 35%. The recovery then moved cells to LVT and
RVT down to its guard of 30 ps, and the final layout has 6.4% (7,549 of 117,702).

Final layout
------------

The flow's final timing on the extracted layout: setup +30.0 ps at SS (the recovery's guard) and hold +15.4 ps at FF.
The port registers lie from -11.5 to +6.2 ps of core_clk's mean arrival at SS (241.0 ps) and within 1.3 ps of
ring_clk's (72.3 ps), against a bound of 30 ps.

Drop before the outline was fixed
---------------------------------

The first attempt ran sign-off's power and ir checks on the placed DEF (``make ir-trial-3.0`` as first written,
with the layout stage set to place). After 15 minutes both stopped::

    ERROR power        0 of 1 items passed, 894 s
            error run: extraction found no routed net; see .../ir_trial/parasitics/SS.log

The power check extracts the routed wires, so the trial's drop runs on its routed layout before the threshold
recovery (``build/release_3.0/route``), whose placement, macros and grid are those of the trial. The second attempt,
on that DEF with the 3.0 sign-off configuration, stopped after 22 minutes on the locked limits::

    ERROR power        0 of 1 items passed, 1302 s
            error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero

The locked limits give the withdrawn 128x64 shape an estimate, and sign-off requires every shape so named in the
layout. That stands as two rows of ``signoff/pending`` starting with 'tool:', and the same checks run with
``signoff/sunshiner_srs_3_0_power.toml``, which carries the locked figures without that entry (``make power-3.0``;
``make ir-trial-3.0`` runs it on the routed trial). On g30-1's routed layout, at TT with the workload's activity
(power_route, 2026-12-26, 33 minutes)::

    PASS  power        4 of 4 items passed, 1543 s
    PASS  ir           2 of 2 items passed, 1954 s
    drop/VDD  2.2526 % (at most 3), 15.8 mV at clkbuf_3_5__f__014493_ (205.848, 54.27)
    drop/VSS  2.9023 % (at most 3), 20.3 mV at _133419_ (61.83, 143.64)

The total power before the recovery was 176.2 mW, of which the 23 macros drew 137.0 mW (the review estimated
136.9 mW) and the standard cells leaked 3.41 mW. Both rails are within 3%, so the outline was fixed. VSS keeps
only 0.1%: its worst point is a cell in the top rows of the second pair's channel, at the north edge, where the
north row of VSS bumps (y = 150 um) covers only the top 2.88 um of the die.
