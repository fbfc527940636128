Sunshiner-SRS integration notes
===============================

Sunshiner-SRS is delivered as one flat hard block, ``sunshiner_srs``, 241.056 x 150.66 um on ASAP7, built with
LANES = 2 and holding 19 fakeram7_128x64 and one fakeram7_256x32. The SoC places four identical instances, one per
100 MHz carrier. Apart from where they sit, the instances differ only in their ring_id strap. The layout that these
notes describe is the one of run pd-6 (commit 5cafd60), release 1.0, which passed the whole sign-off run signoff-5
and the release run release-1 (Sunshiner-SRS 1.0 release notes). Its hand-off views (GDS, LEF abstract, Liberty for
the slow and fast corners, netlist, SPEF and SDC) are built from it by ``make views``, and the LEF, both Liberty
models and the SDC are also committed in ``views/``, where sign-off holds them equal to the rebuilt ones. The LEF abstract marks every layer that the block uses as blocked over the whole die, so the SoC
routes nothing across it. The Liberty and SDC views of releases 1.0 to 2.1 cover the functional mode only: they hold
scan_en, test_mode and scan_in at 0, write scan_out as a constant 0 and give the scan pins no arc, so the SoC must
time the block's boundary in scan shift from the netlist and SPEF of those releases. Release 3.0 adds shift-mode
views (section Release 3.0, Timing views).

What the ports carry, the ring registers and the outcome of every collision are in the Sunshiner-SRS interface
document. These notes cover what the SoC team needs to place, connect, power and test the block.

Pins
----

Every signal pin is 0.084 um long and 0.024 um wide and stands on the die edge, on M4 on the west and east edges and
on M5 on the north and south edges. Neighbouring pins are at least 0.096 um (two tracks) apart. The floorplan stage
places them, each group on its own edge (Floorplan, section Pins), and the tables below are generated from the routed
layout of pd-6 (``make doc-pins``).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span along the edge (um)
   * - west
     - channel ingest (ch\_)
     - 156
     - M4
     - y 105.708 to 140.94
   * - east
     - scheduler port (sch\_)
     - 65
     - M4
     - y 86.796 to 144.684
   * - north
     - register ring (ring\_)
     - 106
     - M5
     - x 90.54 to 102.444, ring_clk at 120.54
   * - south
     - clock, reset and test
     - 52
     - M5
     - x 4.428 to 236.652, core_clk at 120.54

The channel estimator abuts on the west edge, so its output pins must meet the block's pins at the same heights. The
floorplan stage's pin placer chose the order of the west pins, and the bits of ch_data and ch_noise are not in bus
order. The order table below lists the west pins from south to north with the free tracks between them, and the LEF
abstract gives every position. An order that the estimator prefers would need the pins placed again, and with them a
new layout and sign-off run.

.. include:: pins.rst

Port budgets
~~~~~~~~~~~~

The block was closed to the budgets below, in its functional constraints. Each budget counts from the mean clock
arrival at the block's registers, so the SoC's clock must reach those registers at the same time as its own, with the
block's insertion delay (section Clocks) taken into the SoC's tree. Every minimum delay, in and out, is 0. The block's
share is the period less the outside delay and the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
     - input delay, max (ps)
     - output delay, max (ps)
     - block's share (ps)
   * - channel ingest, west
     - ch_valid, ch_data, ch_noise, ch_tag, ch_first, ch_last in; ch_ready out
     - core_clk
     - 380
     - 380
     - 542
   * - scheduler port, east
     - sch_req_* in; sch_req_ready, sch_rsp_* out
     - core_clk
     - 620
     - 620
     - 302
   * - register ring, north
     - ring_id, ring_in_valid, ring_in_data in; ring_out_valid, ring_out_data out
     - ring_clk
     - 1,800
     - 1,800
     - 2,170
   * - resets
     - core_rst_n, ring_rst_n
     - none
     - bounded to 952 ps from the pin to the synchronizer, no hold check
     -
     -
   * - test
     - test_mode, scan_en, scan_in
     - none
     - held at 0 by case analysis
     - scan_out is 0 (gated by scan_en)
     -

The scheduler sits across the die, and its 620 ps each way cover the SoC's wire and the scheduler's own logic. Inside
the block, every sch_req_* input goes straight into a flop and every output comes straight from one, with only
buffers on the way (Sunshiner-SRS block specification, section Pipelines). In scan shift every port has 4,000 ps in
and out of the 10,000 ps tester period, and test_mode and scan_en are held at 1.

Every input was timed as driven by a BUFx4_ASAP7_75t_R and every output as loaded with 5 fF, in both modes. The
SoC's drivers must be at least that strong, and an output whose wire and loads exceed 5 fF (the scheduler's wire
across the die, for example) needs a buffer of the SoC's own close to the pin. Every signal port has a buffer inside
the block (added after run signoff-1).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional mode
     - scan shift
   * - core_clk
     - south edge, x = 120.54 um, M5
     - 0.952 ns (1.05 GHz)
     - 10 ns, tester clock
   * - ring_clk
     - north edge, x = 120.54 um, M5
     - 4.0 ns (250 MHz), asynchronous to core_clk
     - 10 ns, the same tester clock

Both clocks were timed with 30 ps setup and 8 ps hold uncertainty, and with 5% on-chip variation on cells and nets
(10% on the SRAMs). Setup was closed at SS (0.63 V, 100 C) and hold at SS and FF, in both modes. In the functional
mode the two clocks are asynchronous, and each crossing between them is bounded to one core_clk period with no hold
check, since it passes a two-flop synchronizer.

.. list-table:: Clock insertion delay and skew at the registers (run timing-2, layout of pd-6)
   :header-rows: 1

   * - clock
     - mode
     - corner
     - insertion delay, min to max (ps)
     - skew (ps)
   * - core_clk
     - functional
     - SS
     - 217.5 to 236.6
     - 19.1
   * - core_clk
     - functional
     - FF
     - 128.2 to 147.5
     - 19.3
   * - ring_clk
     - functional
     - SS
     - 83.2 to 85.2
     - 2.0
   * - ring_clk
     - functional
     - FF
     - 47.1 to 49.8
     - 2.7
   * - core_clk
     - scan shift
     - SS
     - 217.5 to 236.6
     - 19.1
   * - core_clk
     - scan shift
     - FF
     - 128.2 to 147.5
     - 19.3
   * - ring_clk
     - scan shift
     - SS
     - 83.2 to 85.2
     - 2.0
   * - ring_clk
     - scan shift
     - FF
     - 47.1 to 49.8
     - 2.7

Insertion delay is the arrival of the rising edge at each register's clock pin from the clock port, and skew is the
spread of those arrivals. The 20 SRAM clock pins are clocked earlier on purpose, at 165.0 to 206.5 ps (SS) and 96.5
to 125.8 ps (FF) on core_clk, to give the read data time (Sunshiner-SRS timing record timing-2, section Clock
insertion and skew). The SoC's tree should meet each clock port so that the block's registers, at their mean
insertion delay, see the same edge as the SoC's registers that talk to them, since every port budget counts from
that mean arrival.

In scan shift both clock ports carry one 100 MHz tester clock. The shift constraints give the two clocks the same
period and waveform and no exception between them, so the block was timed as one synchronous design, with the
tester clock reaching both ports at the same time. The SoC must therefore feed both ports of an instance from one
point of its test clock, because skew between the two ports comes straight off the hold margins between the domains
(the worst hold slack over both modes was +6.3 ps in signoff-5). Where a scan chain passes from core_clk flops to
ring_clk flops, a lockup latch holds the bit for half a cycle (section Test).

Resets and handshakes
---------------------

Each clock domain has its own active-low reset port, asynchronous to both clocks. Inside, each reset passes a
synchronizer of three flops in its own domain: two synchronizer stages, then the register that resets the logic.
Both edges are synchronized, because the ASAP7 scan flops have no asynchronous clear and every flop is reset
synchronously. Both resets must be held low for at least 8 ring_clk cycles (32 ns), alone or together (Sunshiner-SRS
interface, section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - what it does
   * - core_rst_n
     - core_clk
     - Clears the UE in progress, the channel store's contents, the request queue, the search, the lanes, the
       capacity-valid flag and the core's counters. A response still due when the logic is reset is not sent. The ring
       keeps its registers and reads CORE_IN_RESET = 1 in STATUS, and the core pulls CONFIG again after the reset. The
       ingest then discards beats until the next ch_first.
   * - ring_rst_n
     - ring_clk
     - Returns CONFIG to its defaults (KP 2, KI 5, ALIGN_EN 1) and marks it changed, so the core pulls the defaults.
       Packets that reach the node around the reset are dropped, and the status registers read the core's reset
       values for a few cycles after it (Sunshiner-SRS interface, section Resets). The core keeps working, and a
       search in progress completes.
   * - test_mode = 1
     - both
     - Bypasses both synchronizers, so each reset port drives its domain's reset directly. The bypass is built from
       kit cells so that synthesis cannot merge it into the logic behind it.

The ready registers of the two core_clk ports, ch_ready and sch_req_ready, are reset from the second synchronizer
stage. They fall three or four core_clk edges after core_rst_n falls, one cycle before the logic behind them is
reset, so that no port takes a transfer into logic in reset. After the reset ends they rise at the edge at which the
logic leaves reset, and the first transfer can be taken at the next edge. The ring has no ready, and ring_out_valid
is 0 for the packets that a ring reset drops.

Every transfer on the west and east edges is a valid/ready handshake in core_clk (Sunshiner-SRS interface, sections
Channel ingest (west) and Scheduler port (east)). ch_ready is low in the cycle after every beat with ch_last, and
after a complete UE until the block has read the whole UE. sch_rsp_valid is a single-cycle pulse with no backpressure,
so the scheduler must take every response in the cycle it is offered. Inside the block, the core and the ring exchange
CONFIG and the status snapshot through four-phase handshakes whose request and acknowledge levels cross in two-flop
synchronizers. At the ring this shows as the age of the status registers, at most 20 ring_clk cycles outside a ring
reset, and as the few cycles before a CONFIG write reaches the core.

Register ring
~~~~~~~~~~~~~

The ring is a daisy chain of 48-bit packets in ring_clk: command in [47:46], node ID in [45:40], register address in
[39:32] and data in [31:0]. Each node registers every packet and sends it on one ring_clk cycle later. A read or
write request whose node ID equals the node's ring_id is answered in place, and every other packet passes unchanged.
Four instances in one ring therefore add four ring_clk cycles to its loop.

Each instance needs its own ring_id[5:0], distinct from every other node of the ring. The SoC assigns the four values
and ties them as static straps, which must not change while ring_rst_n is high. The functional constraints time
ring_id as a ring_clk input with the ring's 1.8 ns. Because a node in ring reset drops every packet that reaches it,
a ring reset of one instance also cuts the ring for the nodes behind it. The CAPABILITY register of every instance
reads LANES = 2.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, 1.6 um wide, running from y = 2.151 to 148.509 um (pin
table above). The straps of one net are 10.8 um apart, and 5.4 um apart over x = 23 to 155 um, the span of the
channel store and the covariance column. M8 and M9 over the block carry the block's mesh and nothing else (Power grid,
section Structure).

The drop analysis assumed the SoC's bumps below. Each source is a point of an M9 strap of the rail that passes under
a bump of that rail (39 points for VDD and 48 for VSS in signoff-5). Bumps that the die cuts at its edge count with
the part that lies on the die.

.. list-table::
   :header-rows: 1

   * - rail
     - bump
     - centres, from the die's lower left corner (um)
   * - VDD
     - 16 um, on a 50 um grid
     - (25 + 50 i, 25 + 50 j)
   * - VSS
     - 16 um, on a 50 um grid
     - (50 i, 50 j), offset from VDD by 25 um in both directions

The analysis covers an instance placed unrotated with its lower left corner on a VSS bump position of that grid.
Any other placement against the bumps needs its own drop run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop, VDD (limit 3%, 21 mV at 0.7 V)
     - 2.62% (18.4 mV), at channel-store SRAM 3
     - signoff-5
   * - static drop, VSS (limit 3%)
     - 2.52% (17.7 mV), at channel-store SRAM 10
     - signoff-5
   * - power at the workload, one instance (typical corner)
     - 166.9 mW, about 238 mA on each rail at 0.7 V
     - signoff-5
   * - of that, the specification's SRAM estimates
     - 69.5 mW, added to what the SRAMs' Liberty views state
     - signoff-5
   * - power at the workload, four instances
     - 667.6 mW, about 954 mA on each rail
     - 4 x signoff-5

Several parts of these figures are estimates. The SRAMs are the kit's black boxes, so their power is the
specification's estimate (3.5 mW for each 128x64 and 3 mW for the 256x32) added to what their Liberty views state,
which counts them about twice and makes the total pessimistic. Their timing views are typical only, so every path
through an SRAM is an estimate too, timed with a 10% derate. The activity comes from the bench's workload run without
cell delays, which leaves out glitch power. The drop is static, with ideal supplies at the bump points. No dynamic
drop analysis was run.

The drop of 2.62% uses most of the 3% on its own. The package, the bumps and the SoC's grid above the block add
their drop to it, so if the SoC holds 3% from bump to cell in total, that budget has to be shared out between the
SoC and the block.

Test
----

The block is full scan, with 24 chains stitched by location after placement and clock gating that scan_en forces
on. The chains of the signed-off layout, from the scan stitch of run pd-5, which pd-6 kept:

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - clocks
     - scan_out against scan_in
   * - 0 to 2, 4 to 12, 14, 15, 17, 18, 20, 22
     - 580
     - core_clk
     - not inverted
   * - 13, 16, 19, 21, 23
     - 579
     - core_clk
     - inverted
   * - 3
     - 579
     - core_clk, then ring_clk after lockup latch scan_lockup_3
     - inverted

The chains hold 13,914 scan flops. Chain n runs from scan_in[n] to scan_out[n]. Each flop passes its inverted output
(QN) to the next, so a chain of odd length inverts. The first stage of each reset synchronizer (u_core_rst.s1 and
u_ring_rst.s1) stays out of the chains, with its scan input and scan enable tied low. So do the 141 spare flops. Every other synchronizer's
second stage follows its first stage in the same chain. The single lockup latch, a DLLx1 on core_clk, sits where
chain 3 passes from core_clk flops to ring_clk flops.

.. list-table::
   :header-rows: 1

   * - port
     - edge
     - use
   * - test_mode
     - south
     - Static. 1 for the whole test: bypasses the reset synchronizers and turns every SRAM chip enable off.
       0 in operation.
   * - scan_en
     - south
     - 1 during shift: every scan flop takes its scan input and every clock gate is enabled. Drives a buffer tree
       of 636 cells in 4 levels (pd-6). 0 in operation.
   * - scan_in[23:0]
     - south, in two groups near the corners
     - Chain inputs. Tied low by the SoC in operation.
   * - scan_out[23:0]
     - south
     - Chain outputs, each ANDed with scan_en, so they are 0 whenever scan_en is 0.

A test holds test_mode at 1 throughout, shifts with scan_en at 1 and both clock ports on the 100 MHz tester clock,
and captures with scan_en at 0. The reset ports then act directly, so the tester controls reset. The SRAMs are off
in test and are not covered by scan, and the block has no memory self-test.

Capture (test_mode 1, scan_en 0) is not a mode of its own. The shift mode also times every flop's functional input,
at the tester clock with both clock ports as one, so most capture paths are covered there. Not covered are the paths
that scan_en itself changes: the clock gates' enables, which shift forces on, and the change of scan_en through its
tree of 636 cells, which neither mode times because both hold scan_en constant.

A shift simulation through every chain on the final netlist passed (``make final-checks`` on pd-6 and in the release run).
Stuck-at fault coverage was not measured: no run generates patterns or grades faults.

Rebank map
----------

The memory release withdrew the fakeram_256x64 shape, of which the architecture had planned ten instances. The
stores are now built from the release's smaller shapes, and the channel store keeps its read latency of 3 cycles.

.. list-table::
   :header-rows: 1

   * - store
     - planned
     - built
     - organization
     - read latency
   * - channel store
     - 8 x fakeram_256x64
     - 16 x fakeram7_128x64
     - 8 banks of two macros, 128 words of 64 bits each
     - 3 cycles from address issue to registered data, bank select included
   * - covariance store
     - 2 x fakeram_256x64
     - 3 x fakeram7_128x64
     - 320 entries, entry e in macro e mod 3 at word e div 3 (107 of 128 words)
     - 2 cycles from address issue to the broadcast register
   * - capacity store
     - 1 x fakeram7_256x32
     - 1 x fakeram7_256x32, unchanged
     - 248 of 256 words
     - 2 cycles from the request register to registered data

In the channel store, bank b is {resource, group[2]} and the word is {group[1:0], receive port}. Macro 2b holds the
low 64 bits of a beat (ch_data[63:0], transmit ports 0 and 1) and macro 2b+1 the high 64 bits (ch_data[127:64],
ports 2 and 3). The instances are ``u_chan_store.g_macro[m].u_sram.u_macro``, placed as the Floorplan document
describes in section Macros.

.. list-table::
   :header-rows: 1

   * - bank
     - resource
     - groups
     - macros (low, high)
     - column pair, level from the south
   * - 0
     - 0
     - 0 to 3
     - 0, 1
     - west pair, 1
   * - 1
     - 0
     - 4 to 7
     - 2, 3
     - west pair, 2
   * - 2
     - 1
     - 0 to 3
     - 4, 5
     - west pair, 3
   * - 3
     - 1
     - 4 to 7
     - 6, 7
     - west pair, 4
   * - 4
     - 2
     - 0 to 3
     - 8, 9
     - east pair, 1
   * - 5
     - 2
     - 4 to 7
     - 10, 11
     - east pair, 2
   * - 6
     - 3
     - 0 to 3
     - 12, 13
     - east pair, 3
   * - 7
     - 3
     - 4 to 7
     - 14, 15
     - east pair, 4

The channel store's read latency, bank select included, and the capacity store's are held by assertions in every
bench run (signoff-5). No instance of the withdrawn shape is in the netlist, DEF or GDS (``make final-checks`` on
pd-6 and in the release run).

Spare cells
-----------

The layout carries 1,128 spare cells in 47 islands over the logic areas, about 1% of its standard cells. Each island
holds 4 NAND2x1, 4 NOR2x1, 3 INVx2, 2 BUFx2, 2 AO22x1, 1 AOI22x1, 2 XOR2x1 and 3 SDFHx1, all LVT, with every input
tied low by the island's TIELOx1 cells (one for every seven spares). The spare flops are leaves of the clock tree of
their area (core_clk, or ring_clk for the two islands by the ring pins) and take no part in scan. The instances are
named ``spare_<island>_<n>`` and ``spare_<island>_tie<n>``.

A metal-only ECO takes the nearest free spare of the needed function, moves the inputs it uses off their tie net
onto the nets of the change, connects its output, and routes the changed nets again with every cell where it stands,
so only metal and via masks change. The Floorplan document gives the islands' places and the procedure (section
Spare cells). A block changed so is signed off again like any other layout, and its timing views are written again.

Release 1.1
-----------

Release 1.1 adds the carrier's rank limit, RANK_LIMIT in CONFIG[10:9] (interface page, section Register ring). At its
default of 3 the block answers exactly as release 1.0 does. It is built as a metal-only ECO on the routed database of
1.0 (run pd-8), with the spare cells that 1.0 placed, so the base layers, the placement, the pins and the clock tree
of 1.0 stand unchanged. The 1.0 RTL, flow and limits are untouched and ``make signoff-1.0`` still rebuilds and signs
off 1.0. The change itself lives in eco/:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``eco/rtl.patch``
     - the RTL change, applied by make to a copy of the sources in ``build/eco/src``
   * - ``eco/bench.patch``
     - the reference model, the testbench (one new run, test=rank_limit), the model self-test and the unit benches
       of the sequencer and the ring node
   * - ``eco/rank_limit.tcl``
     - the patch as spare-cell logic: cells, their pins on 1.0 nets or new nets, rewired pins, dead gates
   * - ``eco/eco.tcl``
     - the ECO stage on the 1.0 routed database
   * - ``eco/eco.mk``
     - the make targets, from ``make eco`` to ``make signoff-1.1``
   * - ``eco/design.json``
     - sign-off's design file of 1.1 (patched RTL, bench and model)

``make signoff-1.1`` rebuilds 1.0's database as ``make signoff-1.0`` does, applies the patches, synthesizes the patched
RTL, runs the ECO, the final stage, GDS and views, the project's checks on the 1.1 layout, and then the whole sign-off
run of ``signoff/sunshiner_srs_1_1.toml``.

Logic of the change
~~~~~~~~~~~~~~~~~~~

Synthesis of the patched RTL gives the netlist that equivalence compares the ECO with, and ``make eco-cones``
compares its registers' fan-in cones with those of the 1.0 netlist. Seven registers are new (CONFIG[10:9] as
config_rank_limit, config_offer[10:9], the core's copy cfg_rank_limit[1:0] and the override's scan_over_limit), and
four groups of 1.0 registers read new registers: the job counts of ranks 2 to 4 (48 of the 80 bits of counts),
result_valid, and ring_out_data[9] and [10]. The report lists a few more registers whose cones read a different set
(a lane's noise_q bits, two alignment terms, slot_owner), which come from synthesis restructuring the same function.
Equivalence of the 1.1 netlist with the patched RTL's netlist settles them.

The patch expresses the same functions in spare cells, on nets that the 1.0 layout already has:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - function
     - built from
   * - CONFIG[10:9], reset to 3, written by a ring write to CONFIG
     - per bit a spare flop, an INV for its true output, an AOI22 that selects the write data or the held bit under
       1.0's write and hold enables (each already gated by the ring reset), and a NAND2 with the ring reset that
       forces 1
   * - config_offer[10:9], loaded on a rising synchronized request
     - per bit a spare flop, an INV, and an AO22 under 1.0's offer load and hold enables
   * - CONFIG read of bits 9 and 10
     - per bit an AO22 wired as an OR of 1.0's "not a CONFIG read" with the inverted RANK_LIMIT bit, and a NAND2 that
       joins it with 1.0's read mux ahead of ring_out_data's D, where an INV stood (now dead, input tied)
   * - cfg_rank_limit[1:0], reset to 3 with the core, loaded when the pull completes
     - as CONFIG, under 1.0's load enables of KP, KI and ALIGN_EN (each gated by the core reset)
   * - the job-count load: the request's max rank capped at the limit
     - min(max_rank, limit) from six NOR2, which take every 1.0 load of the max-rank nets
   * - an override above the limit takes no scan word
     - a spare flop loaded with "rank above limit" (an INV, NOR2, NAND2 and AO22) when act_scan is high, held by
       an AO22 otherwise, and a NOR2 that clears the scan word's valid bit into result_valid

Spares, hold and masks
~~~~~~~~~~~~~~~~~~~~~~

The ECO stage (``make eco``) takes, for each patch cell, the free spare of its kind nearest the 1.0 cells on its nets.
It used 40 spares for the logic and 10 BUFx2 for hold delay (run eco-3); the document Spare cells of the release 1.1
ECO lists every spare used, its function and the free ones by island.

The patch names the 1.0 nets that it reads by the instance and pin that drive them in the 1.0 layout. A new 1.0
layout names them otherwise, so ``make eco-anchors ECO_ANCHORS_FROM=<the 1.0 netlist the patch names>`` carries the
names to the current 1.0 netlist by function: ``scripts/eco_anchors.py`` simulates both netlists with the same
random values on every port, register and macro output and takes the net of the same value; an anchor whose value
is too rare to tell nets apart by simulation (a register decode such as CONFIG's write enable) is taken among the
nets that rest on the same sources and that z3 proves equal to it. The 26 anchors of the patch were carried so from
the 1.0 layout before the RTL mends to pd-8; the equivalence check of the 1.2 netlist (``make recover-equiv``) and
sign-off's equivalence and rtl checks of 1.1 judge the result.

In shift mode both clocks come from the tester clock, so the new config_offer to cfg_rank_limit paths need hold delay
as their 1.0 neighbours do. The stage adds spare buffers one at a time and times hold at FF in shift mode on the
patched database after each, until the margin is 20 ps on the placement estimate. On pd-8 it took seven buffers on
bit 9 and three on bit 10 (shift hold at FF +37.2 and +40.2 ps on the placement estimate, run eco-3).

Only the changed nets are routed again. The patch's wires use M2 to M7 with their vias, and the pin vias land on M1,
so the metal and via masks M1 to M7 and V1 to V6 change. M8, M9, V7, V8 and every base layer are those of 1.0. The
run record eco-1 gives the two attempts to keep the patch on M2 and M3 and why they failed.

The seven new registers are spare flops, which stay out of scan: their scan inputs and enables remain on their tie
nets, and the chain report of 1.0 lists them as left out. The 24 chains, their balance (583 to 584 flops) and the
shift through every chain are checked on the 1.1 netlist by ``make eco-checks``. In scan test the new flops capture
their functional inputs and are not observed through a chain, so the rank-limit logic is not covered by the
stuck-at patterns of the chains.

Crossings
~~~~~~~~~

config_offer[10:9] joins the existing qualified crossing: the word is held while config_ack is high and the core loads
it only on the synchronized acknowledge, through the same enable as KP, KI and ALIGN_EN. Sign-off's configuration of
1.1 names the spare flops that carry it on pd-8: spare_ring_0_18 and spare_ring_1_19 (config_offer[9] and [10]) and
spare_store_north_1_18 and spare_store_north_3_19 (cfg_rank_limit[0] and [1]). A new 1.0 layout can move the ECO to
other spares, and these names must then follow ``build/eco/route/spares_used.rpt``.

Release 1.2
-----------

Release 1.2 is the block's leakage recovery. Cells of the routed 1.1 layout with setup slack to spare at SS move to a
higher threshold voltage: SLVT to LVT or RVT, LVT to RVT. A kit cell's three threshold versions have the same size,
pins and obstructions and differ only in the threshold implant, so no cell moves and no wire changes. The RTL,
bench, model and design file are those of 1.1 (``eco/``), and ``make signoff-1.0`` and ``make signoff-1.1``
rebuild and sign off 1.0 and 1.1. The change lives in recover/:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``recover/recover.tcl``
     - the swap on the 1.1 routed database, timed in both modes with 1.1's extracted parasitics
   * - ``recover/recover.mk``
     - the make targets, from ``make recover`` to ``make signoff-1.2``, with the guard and the leakage target
   * - ``recover/leakage_1_1.json``
     - the 1.1 standard cells' leakage at SS and TT from sign-off's instance tables (generated by
       ``scripts/check_leakage.py``, run power-1)
   * - ``signoff/sunshiner_srs_1_2.toml``
     - sign-off's configuration of 1.2, its [frozen] table against the 1.1 DEF and its goals

``make signoff-1.2`` rebuilds 1.1 as ``make signoff-1.1`` does, runs the swap, the final stage, GDS and views, the
project's checks on the 1.2 layout, the mask report, the census and the picture, and then the whole sign-off run of
its configuration beside sign-off's power check at SS, and last the leakage target.

What changed
~~~~~~~~~~~~

Of 111,020 standard cells (fillers, taps and decaps aside), 67,489 changed threshold (run recover-1): 52,836 LVT to
RVT, 11,532 SLVT to LVT and 3,121 SLVT to RVT. SLVT cells fell from 22,910 (20.6%) to 8,257 (7.4%), RVT cells rose
from 9,186 to 65,143. The clock network (tree buffers and inverters, clock gates), the lockup latch, the dont_touch
cells (scan-enable tree, reset bypass, spare gates) and the free spare flops were left alone; scan flops and the
spares that the 1.1 ECO used could swap.

Only the threshold implant layers change: in the kit's layouts of every pair of twins used, the drawn shapes differ
on layer 97/0 (SLVT) and 98/0 (LVT) only (RVT cells carry neither), and the DEF is equal outside the components'
masters (``make recover-masks``). Sign-off's frozen check holds M1 to M9 and V1 to V8, the placement, pins, pin order,
outline, logic and clock tree to 1.1's DEF.

Taking 1.2
~~~~~~~~~~

.. image:: vt_layout.png
   :width: 600

``doc/vt_layout.png`` shows the 1.2 layout (top) and the 1.1 layout (bottom) by threshold: RVT green, LVT amber,
SLVT red, SRAMs grey (``make recover-picture``).

For the SoC, 1.2 replaces 1.1 with:

- new Liberty views, ``views/release_1.2/sunshiner_srs_slow.lib`` and ``_fast.lib``: the port arcs are slower where
  cells on the port paths moved to a higher threshold. At SS, at each table's first point, clock-to-output grew by
  38 ps at the median (up to 78 ps), the inputs' setup constraints by 68 to 74 ps (up to 192 ps), and their hold
  constraints fell by 52 to 60 ps; at FF by about a third of that. Every port path still keeps the guard inside its
  budget at the SDC's drivers and 5 fF loads (sign-off's slack check). The port buffers moved to RVT too, so an
  output's transition at loads far beyond 5 fF is much slower (ring_out_data[36]: 703 ps against 287 ps at the
  table's largest load, SS): keep each output's load to the 5 fF of the budgets, or buffer it close to the pin, as
  for 1.0 (section Budgets);
- new leakage figures: the block's leakage at TT is 2.733 mW (signoff-7; 1.1: 2.911), of which 2.578 mW is the
  SRAMs' typical figure and 0.155 mW the standard cells' (1.1: 0.333); at SS the standard cells leak 1.157 mW (1.1:
  2.382), to which the SRAMs' 2.578 mW adds as their views stand (typical only); power at the workload is 165.6 mW at
  TT (1.1: 166.9);
- a new GDS, whose only changed layers are the threshold implants;
- the same LEF (``views/release_1.2/sunshiner_srs.lef`` is byte-identical with 1.1's), pins and pin order, outline,
  power grid and bumps, and the same port budgets;
- the same clock insertion within 0.3 ps: the mean arrival at core_clk's registers is 224.3 ps at SS and 134.3 ps at FF
  (224.5 and 134.5 in 1.1), ring_clk's 84.3 and 48.6 ps (84.6 and 48.8), and the port registers stay within 5.5 ps of
  the mean. RVT scan flops load the clock tree about 3% less than LVT ones; no tree cell changed. The SDC view names
  another ring_clk register as the reference pin of the ring port budgets, the one now nearest the mean arrival, at
  the same budget values.

The margins that 1.1 left the SoC are kept: setup at SS at least 25 ps (the stage's guard of 30 ps in its own
timing) and hold at FF at least 1.1's +6.3 ps. The slack that 1.1 had above the guard is spent, though: most of the
block's paths now lie within 30 ps of the guard (design review, finding E2-1), so the SoC should time the block with
the 1.2 views and not reuse 1.1's top-level results.

Known limits and open items
---------------------------

The block passed the whole sign-off run signoff-5 and the release run release-1. What those runs and the project's
own checks left open:

- Sign-off's DRC checks 80 of the die's 400 windows a run. Six draws on pd-6 (run record drc-1) checked part of
  the die, mostly the logic, since the draws favour windows with cells in them, and found no marker. The rest of
  the die was not checked by the deck.
- The RTL-to-netlist check proved all but 1,402 of 43,289 compare points, in the lanes' projection, and simulated
  those (signoff-5).
- The SRAMs are the kit's black boxes, timed by typical views only, with power from the specification's estimates.
- Three mutants of the default draw survive the bench (29 of 30, 18 of 20 in signoff-5), explained in run
  mutants-1, and four of draws 2 and 3, explained in run mutants-2. Each changes only what the interface leaves
  free, or nothing at the ports.
- A lane is about 28,000 cells against the plan's 8,000, so the block is built at LANES = 2 (run synth-1). The
  search still meets the lane-cycle limit (signoff-5). The submodules search_seq and ring_node keep a default of
  LANES = 6 of their own, which the top always overrides. A unit bench that uses either alone gets 6.
- The bits of ch_data and ch_noise are not in bus order along the west edge (section Pins).
- Hold at FF is +6.3 ps (signoff-5). Timing at the SoC's top reads a block's hold a few ps worse than the block
  alone, so the SoC should time its paths to the block flat, or with the block's views, before tape-out.

Release 1.2 adds (design review, rows E2-1 to E2-7):

- The swap spends the setup slack that 1.1 had above the SoC's 25 ps: most paths now lie within 30 ps of it, so a
  top-level effect beyond that margin fails many paths at once. Time the block with the 1.2 views.
- The port buffers moved to RVT: keep each output's load within the budgets' 5 fF, or buffer it at the pin.
- The SRAMs' leakage is the typical figure at every corner, so the block's leakage at SS is understated by what the
  SRAMs leak more there.
- Sign-off's drc checks a draw of windows: the windows of the 1.1 ECO's wires that no draw on 1.1 or 1.2 checked
  are listed in run drc-2.

Every release's layout built from this checkout carries the two RTL mends of design review rows R30-12 and
R30-13: ALIGN_R1 to ALIGN_R3 hold the last completed pass, and a dropped UE writes nothing to the channel store.
The layouts of 1.0 to 2.1 handed off before the mends (those of the commits that the release notes name for each
release's first sign-off) carry both faults:

- ALIGN_R1 to ALIGN_R3 follow the pass in progress instead of the last completed pass: they read 0 from about 33
  cycles after the next UE's ch_last, and each takes the new UE's word as its resource's loop ends. They hold the
  last pass's words only from its end until the next pass starts, so software must read them in that window,
  allowing for the age of the ring's snapshot (at most 20 ring_clk cycles).
- A UE dropped after exactly 128 beats leaves the first half bank of the channel store marked unread, and the
  store's write_over_unread assertion then fires at the next UE's first write in a simulation of the RTL. The flag
  drives only that assertion, so the block's function is unchanged, but an SoC simulation with assertions on stops
  there.

The layouts of the mended sources keep each release's outline, pins and bumps, but their timing views, clock
insertion and drop are new, so the SoC re-times each block with the views of the layout it takes in. 2.0's mean
clock arrival moved by up to +5.1 ps against its first layout (ring_clk at SS, run d20-3), and 2.1 follows 2.0's
current layout within 1 ps (section Release 2.1).

Open for the integration:

- Stuck-at coverage has not been measured. The change of scan_en between shift and capture, and the clock gates'
  enables in capture, have not been timed.
- The block's static drop uses most of the 3% on its own. How the 3% is shared between the SoC above the bumps
  and the block is not set by the specification.

Release 2.0
-----------

Release 2.0 is the 1.1 function laid out anew for a full mask set, on a die 10.1% smaller. The RTL, bench, model and
design file are those of 1.1 (``eco/``), and 1.0, 1.1 and 1.2 still rebuild from the same checkout. The layout is that
of run d20-2 (commit 32bdf03), built by ``make flow-2.0``. Its LEF, Liberty and SDC views are committed in
``views/release_2.0`` (commit 197ab22), where sign-off holds them equal to the rebuilt ones, and the GDS, netlist and
SPEF stay build products of ``make views-2.0``. ``make signoff-2.0`` runs the sign-off of
``signoff/sunshiner_srs_2_0.toml``, and run signoff-8 is the whole sign-off run of that configuration on d20-2. The
figures below are the flow's own on d20-2 unless another run is named.

Outline and pins
~~~~~~~~~~~~~~~~

The abstract is ``views/release_2.0/sunshiner_srs.lef``, 228.528 x 142.83 um (241.056 x 150.66 um in 1.0 to 1.2).
Every signal pin moves with the new edges. Pin size, layers and spacing are as in 1.0, and both clock pins now land
at x = 114.252 um.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span along the edge (um)
   * - west
     - channel ingest (ch\_)
     - 156
     - M4
     - y 4.476 to 138.396
   * - east
     - scheduler port (sch\_)
     - 65
     - M4
     - y 79.308 to 136.428
   * - north
     - register ring (ring\_)
     - 106
     - M5
     - x 84.3 to 103.308, ring_clk at 114.252
   * - south
     - clock, reset and test
     - 52
     - M5
     - x 4.332 to 224.172, core_clk at 114.252

The west pins are now in bus order, every 0.864 um (18 M4 tracks, so 17 free tracks between two pins), from y = 4.476 um
(ch_data[0]) to y = 138.396 um (ch_noise[15]). Pin n from the south, for n = 0 to 155, is at
y = 4.476 + 0.864 n um. The estimator's outputs must meet them in this order and at these heights.
``doc/pins_2_0.rst`` lists every pin of 2.0 and is generated from the routed layout of d20-2
(``make doc-pins-2.0``).

.. list-table:: West pins from south to north
   :header-rows: 1

   * - pins
     - order
     - first y (um)
     - last y (um)
   * - ch_data[0] to ch_data[127]
     - bit 0 first
     - 4.476
     - 114.204
   * - ch_valid, ch_ready, ch_first, ch_last
     - as listed
     - 115.068
     - 117.660
   * - ch_tag[0] to ch_tag[7]
     - bit 0 first
     - 118.524
     - 124.572
   * - ch_noise[0] to ch_noise[15]
     - bit 0 first
     - 125.436
     - 138.396

Power
~~~~~

The bumps stay on the same 50 um grids (section Power), and the analysis still assumes an instance placed unrotated
with its lower left corner on a VSS bump position. On the smaller die these bumps overlap it:

.. list-table::
   :header-rows: 1

   * - rail
     - bump centres over the die (um)
     - bumps
     - source points
   * - VDD
     - x 25, 75, 125, 175, 225 and y 25, 75, 125
     - 15
     - 39
   * - VSS
     - x 0, 50, 100, 150, 200 and y 0, 50, 100, 150
     - 20
     - 48

The die's edges cut the VDD column at x = 225 um and the VSS column and row at 0, and the north VSS row at
y = 150 um covers only the top 0.83 um of the die. Those five north bumps feed the mesh because the M9 supply pins
now reach the die's south and north edges. The pins are the M9 straps, 33 of VDD and 34 of VSS, 1.7 um wide, from
y = 0 to 142.83 um (1.6 um, from y = 2.151 to 148.509 um, in 1.0 to 1.2). The straps of one net are 10.8 um apart,
and 5.4 um apart over x = 23 to 155 um. Why the straps changed is in the Power grid document, section Release 2.0,
which also estimates the 2.0 drop from 1.0's measured drops at 2.58% on VDD and 2.48% on VSS. How the 3% is split
between the SoC above the bumps and the block is still open, as for 1.0.

Timing views
~~~~~~~~~~~~

The Liberty views ``views/release_2.0/sunshiner_srs_slow.lib`` (SS) and ``views/release_2.0/sunshiner_srs_fast.lib``
(FF) and the SDC view ``views/release_2.0/sunshiner_srs.sdc`` replace those of 1.2. The block keeps the margins that 1.1
and 1.2 gave the SoC, setup at least 25 ps at SS and hold at least 6 ps, as goals of its sign-off configuration. The
flow closed d20-2 at +30.0 ps setup at SS, the guard of the threshold recovery, and +15.5 ps hold at FF on the extracted
layout.

The threshold recovery of 1.2 runs on the 2.0 routed layout too, but leaves the 355 port buffers at their threshold (334
LVT and 21 SLVT) rather than moving them to RVT. The outputs therefore drive loads beyond 5 fF as they did in 1.1. For
example, ring_out_data[36]'s rise transition at 92 fF is 572 ps at SS, against 703 ps in 1.2. Each output's load should
still stay within the budgets' 5 fF, or be buffered near the pin, as for 1.0.

The clock tree is new, so the mean arrivals at the registers, from which every port budget counts, have moved by a
few ps:

.. list-table:: Clock insertion at the registers (d20-2, final stage)
   :header-rows: 1

   * - clock
     - corner
     - mean, 2.0 (ps)
     - mean, 1.2 (ps)
     - port registers against the mean, 2.0 (ps)
   * - core_clk
     - SS
     - 230.6
     - 224.3
     - -11.0 to +14.6
   * - core_clk
     - FF
     - 136.7
     - 134.3
     - -7.7 to +13.1
   * - ring_clk
     - SS
     - 82.8
     - 84.3
     - -0.9 to +0.2
   * - ring_clk
     - FF
     - 48.0
     - 48.6
     - -0.9 to +0.5

Test
~~~~

The chains now hold the seven flops of the 1.1 ECO (config_rank_limit[1:0], config_offer[10:9],
cfg_rank_limit[1:0] and scan_over_limit) like every other functional flop, so the rank-limit registers can be
loaded and observed through the chains. There are 13,921 scan flops (13,914 in 1.0 to 1.2) in 24 chains of 580 to
581, shifted at 100 MHz:

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - clocks
     - scan_out against scan_in
   * - 0, 2, 4 to 23
     - 580
     - core_clk
     - not inverted
   * - 1
     - 581
     - core_clk
     - inverted
   * - 3
     - 580
     - core_clk, then ring_clk after lockup latch scan_lockup_3
     - not inverted

As before, the first stages of the two reset synchronizers and the 141 spare flops stay out of the chains with
their scan inputs and enables tied low, and every other synchronizer's second stage follows its first stage.
``make final-checks-2.0`` runs the chain check and the shift simulation through every chain on the final netlist, and
both passed on the layout of d20-2 (24 chains traced in the final DEF, 24 chains shifted in the final netlist).

scan_en is now timed. In shift mode (``constraints/shift_2_0.sdc``) it is no longer held at 1 by case analysis but
takes the test inputs' port budget, an input delay of 4,000 ps of the 10 ns tester cycle from core_clk's mean
arrival, with a minimum of 0. Its tree of 637 cells (4 levels, fanout at most 24, 13,950 loads) to every scan flop's
scan enable and every clock gate's test enable is thus timed for setup and hold. In d20-2, before the threshold
recovery, it met setup with at least 5.28 ns to spare at SS and hold with at least 126 ps at FF. The tester may
therefore switch scan_en between shift and capture cycles, within the same 4,000 ps as its other inputs. In
functional mode scan_en stays held at 0 (``constraints/func.sdc``), so the SoC must keep it at 0 in operation.

What stays
~~~~~~~~~~

For the SoC, 2.0 keeps:

- the function and registers of 1.1, RANK_LIMIT included (Sunshiner-SRS interface), and LANES = 2 in CAPABILITY
- every port, its direction and its budget (section Port budgets), with the drivers and 5 fF loads it was timed
  with
- the clocks, their periods, uncertainty and on-chip variation, and the functional and scan shift modes, with both
  clock ports of an instance fed from one point of the test clock in shift (section Clocks)
- the resets, their synchronizers, minimum lengths and what each does (section Resets and handshakes)
- the 20 SRAMs in 1.0's banking and memory map, with the same read latencies (section Rebank map), placed as the
  Floorplan document gives in section Release 2.0
- 47 islands of spare cells for metal-only ECOs on the 2.0 layout, as in 1.0
- the 3% limit on the static drop, with its share between the SoC and the block still to be set
- four identical instances in the SoC, each with its own ring_id

Release 2.1
-----------

Release 2.1 is the 1.15 GHz grade of 2.0: the 1.1 function closed with core_clk at 870 ps instead of 952 ps, so that
a four-resource, four-port search comes back in 13.9 us instead of 15.2 us (15,966 cycles). It is a physical
drop-in for 2.0. The outline, every pin, the M9 supply pins, the bump sources and the mean clock arrival at the
registers are 2.0's, so the SoC takes the new abstract, Liberty, SDC and GDS without touching its floorplan or its
clock tree. The RTL, bench and model are 1.1's, synthesized again at 870 ps; ``speed/`` holds no RTL patch, since no
path asked for one (run record g21-1). The layout of this commit is that of run g21-15 (commit c7286a0), built by
``make flow-2.1`` under ``build/release_2.1`` from the sources with the two RTL mends, and its LEF, Liberty and SDC
views are committed in ``views/release_2.1`` (commit a562529). ``make signoff-2.1`` runs the sign-off of
``signoff/sunshiner_srs_2_1.toml`` and then the drop with the SRAM power scaled; run signoff-24 is both on g21-15,
and **2.1 is signed off** on it (release notes, section The layouts of this commit). 2.1's first layout, g21-8, was
signed off by signoff-10.

Re-timing at 870 ps
~~~~~~~~~~~~~~~~~~~

The drop-in is physical, not a timing one. The SoC must time the block again at 870 ps with the 2.1 views,
``views/release_2.1/sunshiner_srs_slow.lib`` (SS), ``views/release_2.1/sunshiner_srs_fast.lib`` (FF) and
``views/release_2.1/sunshiner_srs.sdc``. The constraints are 2.0's with one change, the core period, and ``make
dropin-2.1`` checks that no other line differs. Every port budget is absolute and unchanged (ch\_ 380 ps, sch\_ 620 ps,
ring\_ 1.8 ns), so the block's own share of each core_clk port path shrinks by the 82 ps that the period loses. The
bounded crossings and the reset arrivals, which are held to one core period, are now held to 870 ps.

The block gives the SoC less setup margin than before. 1.1 to 2.0 kept at least 25 ps at SS; 2.1 keeps at least
10 ps, a goal of its sign-off configuration, and signoff-24 read +14.8 ps at a scheduler input. Hold stays at
least 6 ps, and signoff-24 read +18.2 ps.

.. list-table:: Sign-off of 2.1 (signoff-24 on g21-15) against 2.0 (signoff-21 on d20-5)
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - core_clk period
     - 952 ps
     - 870 ps
   * - worst setup at SS, func and shift
     - +33.6 ps
     - +14.8 ps
   * - worst hold, func and shift
     - +17.2 ps
     - +18.2 ps
   * - power at TT on the workload, leakage
     - 165.8 mW, 2.729 mW
     - 174.3 mW, 2.783 mW
   * - static drop VDD, VSS
     - 2.62%, 2.90%
     - 2.72%, 2.74% (2.85%, 2.76% with the SRAM power scaled by 952/870)

Outline, pins, bumps and clock insertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract ``views/release_2.1/sunshiner_srs.lef`` equals 2.0's in size (228.528 x 142.83 um), class and every one
of its 381 pins, VDD and VSS included, by name, direction, layer and shape, and differs only in its obstructions
(``make dropin-2.1``). The floorplan stage took every signal pin from 2.0's committed abstract, so the pin tables of
``doc/pins_2_0.rst`` hold for 2.1 too. The bump sources are 2.0's (``signoff/power_sources_2_0.toml``), and the final
DEF gives the same list.

Each clock's mean arrival at its registers, from which every port budget counts, stays within 3 ps of 2.0's at SS
and FF, so the SoC's tree needs no change:

.. list-table:: Clock insertion at the registers (g21-15 against 2.0's d20-5, final stage)
   :header-rows: 1

   * - clock
     - corner
     - mean, 2.1 (ps)
     - mean, 2.0 (ps)
     - port registers against the mean, 2.1 (ps)
   * - core_clk
     - SS
     - 232.5
     - 232.0
     - -8.6 to +3.2
   * - core_clk
     - FF
     - 139.6
     - 140.5
     - -5.4 to +3.3
   * - ring_clk
     - SS
     - 88.7
     - 87.9
     - -0.9 to +0.6
   * - ring_clk
     - FF
     - 51.1
     - 50.5
     - -1.0 to +0.5

The check is ``scripts/check_clock_arrival.py`` against 2.0's clock report (``speed/clock_arrivals_2_0.rpt``), run by
``make dropin-2.1``. The Floorplan document tells how the roots were sized (section Release 2.1).

Ports, power and test
~~~~~~~~~~~~~~~~~~~~~

Every port now meets a BUFx6f inside the block rather than a BUFx2, and the threshold recovery leaves the port
buffers at their threshold, as in 2.0. The outputs drive the budgets' 5 fF more strongly than before. The power
and leakage figures above are estimates, since they rest on the specification's SRAM power, which was given at
1.05 GHz (Power grid document, section Release 2.1). Scan is as in 2.0: 14,018 flops in 24 chains of 584 to 585 with
one lockup latch, the seven rank-limit flops included, scan_en timed in shift mode, and the reset synchronizers' first
stages and the 141 spare flops out of the chains with tied scan inputs. ``make final-checks-2.1`` traced the chains
in the final DEF and shifted every chain on the final netlist of g21-15.

What stays
~~~~~~~~~~

For the SoC, 2.1 keeps everything that 2.0 keeps (section Release 2.0, What stays) but the core_clk period and the
setup margin given above, and adds the same outline, pins, bump map and clock insertion as 2.0.

Release 3.0
-----------

Release 3.0 is the 1.1 function on the memory release that withdraws the 128x64 single-port shape as well as the
256x64. Both stores are rebuilt from 23 macros of the one remaining shape, fakeram7_256x32, with every read latency of
the specification unchanged, at 952 ps on a new outline. It is not a drop-in: the SoC gives it a new slot, and the
outline, pins, bump sources and clock insertion are 3.0's own. The RTL is 1.1's with ``rebank/rtl.patch``, the bench
and model are 1.1's, and the design file is ``rebank/design.json``. The layout is that of run g30-5 (sources of commit
4f62a5f), built by ``make flow-3.0`` under ``build/release_3.0``, and its LEF, Liberty and SDC views of both modes are
committed in ``views/release_3.0`` (commit 8b9aa2c). Its RTL carries the two mends of design review rows R30-12 and
R30-13: the ALIGN registers hold the last completed pass, and no beat of a dropped UE is written. It keeps every pin of
3.0's first layout, g30-1, whose abstract it reproduces byte for byte. ``make signoff-3.0`` runs the sign-off of
``signoff/sunshiner_srs_3_0.toml``, which signs 3.0 off (signoff-16, and release-10 with the release bars), and ``make handoff-3.0`` gathers the GDS, LEF,
Liberty SS and FF of both modes, netlist, SPEF of both corners and both SDC views, with their checksums, in
``build/release_3.0/views``.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - store
     - 2.0
     - 3.0
     - read latency
   * - channel store
     - 16 x fakeram7_128x64, 8 banks of two
     - 16 x fakeram7_256x32: 4 banks (one per resource) of four (one per transmit port), word {group, receive port}
     - 3 cycles from address issue to registered data, bank select included, unchanged
   * - covariance store
     - 3 x fakeram7_128x64
     - 6 x fakeram7_256x32: 3 banks of two (low and high 32 bits), 107 of 256 words
     - 2 cycles from address issue to the broadcast register, unchanged
   * - capacity store
     - 1 x fakeram7_256x32
     - unchanged
     - unchanged

The memory test of the SoC must cover the 23 instances of ``doc/macro_map_3_0.rst``, which gives each one's store,
bank, bits, words, place and orientation on the layout; ``make final-checks-3.0`` holds the map to the final netlist
and DEF. No instance of fakeram_256x64 or fakeram7_128x64 is in the 3.0 netlist, DEF or GDS.

Outline and pins
~~~~~~~~~~~~~~~~

The abstract ``views/release_3.0/sunshiner_srs.lef`` is 235.008 x 146.88 um (34,518 um2; 2.0 and 2.1: 228.528 x 142.83
um). The pins follow 1.0's rules on the new edges, with the same sizes and layers. ``doc/pins_3_0.rst`` lists every
pin, generated from the final DEF of g30-1 (``make doc-3.0 LAYOUT=g30-1``).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span along the edge (um)
   * - west
     - channel ingest (ch\_)
     - 156
     - M4
     - y 6.492 to 140.412, in bus order every 0.864 um
   * - east
     - scheduler port (sch\_)
     - 65
     - M4
     - y 70.668 to 133.644
   * - north
     - register ring (ring\_)
     - 106
     - M5
     - x 87.564 to 117.516, ring_clk at 117.516
   * - south
     - clock, reset and test
     - 52
     - M5
     - x 4.428 to 230.604, core_clk at 117.516

The west pins keep 2.0's order, ch_data[0] at y = 6.492 um and pin n from the south at y = 6.492 + 0.864 n um, up to
ch_noise[15] at 140.412 um. The 65 registers behind the scheduler pins now stand within 6 um of the east edge, next
to their pins.

Bumps and supply pins
~~~~~~~~~~~~~~~~~~~~~

The supply pins are the M9 straps, 35 of VDD and 35 of VSS, 1.7 um wide, from y = 0 to 146.88 um. The bump model is
that of section Power, with an instance placed unrotated and its lower left corner on a VSS bump position. On the 3.0
die the VDD bumps at x 25, 75, 125, 175, 225 um and y 25, 75, 125 um (15 bumps) feed 42 source points, and the VSS
bumps at x 0, 50, 100, 150, 200 um and y 0, 50, 100, 150 um (20 bumps) feed 52. The list is
``signoff/power_sources_3_0.toml``, generated from the final DEF (``make power-sources-3.0``) and checked against it by
``make final-checks-3.0``.

Clock insertion
~~~~~~~~~~~~~~~

The tree is new, so each clock's mean arrival at its registers, from which every port budget counts, is 3.0's own.
The SoC balances its tree to these figures:

.. list-table:: Clock insertion at the registers (g30-5, final stage)
   :header-rows: 1

   * - clock
     - corner
     - mean, 3.0 (ps)
     - mean, 2.0 (ps)
     - port registers against the mean, 3.0 (ps)
   * - core_clk
     - SS
     - 240.7
     - 230.6
     - -8.4 to +13.3
   * - core_clk
     - FF
     - 143.8
     - 136.7
     - -3.9 to +18.7
   * - ring_clk
     - SS
     - 81.4
     - 82.8
     - -2.4 to +0.3
   * - ring_clk
     - FF
     - 47.2
     - 48.0
     - -2.6 to +0.4

Every port register lies within 30 ps of its clock's mean, which the final stage checks. Against 3.0's first layout
(g30-1: core_clk 241.0 and 143.6 ps, ring_clk 72.3 and 42.7 ps) core_clk's means are unchanged within 0.3 ps and
ring_clk's are 9.1 ps later at SS and 4.5 ps at FF. The SRAM clocks are hung on the tree up to 80 ps ahead of the
register mean at SS, except the four macros of the channel store's second channel at its north level, whose clock
comes 28.4 ps after the mean (run g30-4).

Timing views
~~~~~~~~~~~~

The Liberty views ``views/release_3.0/sunshiner_srs_slow.lib`` (SS) and ``views/release_3.0/sunshiner_srs_fast.lib``
(FF), each written in a session of its own, and the SDC view ``views/release_3.0/sunshiner_srs.sdc`` replace 2.0's.
They time the functional mode. The scan shift mode has views of its own, written from the shift constraints:
``sunshiner_srs_shift_slow.lib``, ``sunshiner_srs_shift_fast.lib`` and ``sunshiner_srs_shift.sdc``. In them scan_in
and scan_en have setup and hold arcs to the clocks and scan_out has clock-to-output arcs and an arc from scan_en,
which gates it. test_mode has no arc, because both test modes hold it at 1, so the SoC must keep it static.
The constraints are 2.0's, ``constraints/func.sdc`` and ``constraints/shift_2_0.sdc``, unchanged, so every port budget,
clock, mode, uncertainty and derate stays. The block keeps the margins that 2.0 gave the SoC, setup at least 25 ps at
SS and hold at least 6 ps, as goals of its sign-off configuration: signoff-16 read +34.0 ps of setup at SS (func, in the covariance products) and
+13.6 ps of hold at FF. The flow closed g30-5 at +30.0 ps, the threshold recovery's guard, and +16.3 ps at FF on the extracted
layout. The recovery leaves many paths near its guard,
so the SoC must time the block with the 3.0 views.

Power
~~~~~

The 23 macros draw more than 2.0's 20. Sign-off counts each macro's Liberty power (1.345 pJ on each clock edge and
0.129 mW of leakage) on top of the specification's estimate of 3 mW for a 256x32, about 5.95 mW for each, so the
macros come to about 137 mW against 2.0's 128.5 mW. On the workload at TT the block draws 174.3 mW against 2.0's
165.6 mW, and it leaks 3.127 mW against 2.730 mW (sign-off's power check in signoff-16, on the layout of g30-5). The three added macros cause the rise, and the standard cells can't win
it back, so 3.0 has no power or leakage goal. The figures rest on the macros' estimated power, so
they are estimates. The static drop stays within 3% on each rail (Power grid document, section Release 3.0), with the
bumps of section Bumps and supply pins; how the 3% is split between the SoC above the bumps and the block is still
open, as for 1.0.

Test
~~~~

Scan is as in 2.0: 13,850 scan flops (71 fewer than 2.0's 13,921: the channel store has 168 fewer registers, and the
alignment fit's held ALIGN words add 97) in 24 chains of 577 to 578 with one lockup latch, shifted at 100 MHz, the seven rank-limit flops included, scan_en timed in
shift mode, and the first stages of the two reset synchronizers and the 141 spare flops out of the chains with their
scan inputs and enables tied low. ``make final-checks-3.0`` traced the 24 chains in the final DEF and shifted every
chain through the final netlist of g30-5. The memory test covers the 23 macros of the macro map; each macro's
enable is held off in test_mode, as before.

What stays
~~~~~~~~~~

For the SoC, 3.0 keeps:

- the function and registers of 1.1, RANK_LIMIT included (Sunshiner-SRS interface), and LANES = 2 in CAPABILITY;
  every decision is bit-exact to the model, and the throughput in cycles is 1.1's (15,966 cycles for a four-resource,
  four-port search)
- every port, its direction and its budget (section Port budgets), with the drivers and 5 fF loads it was timed
  with, and the scheduler port's pin-into-a-flop and flop-to-the-pin structure
- the clocks, their periods, uncertainty and on-chip variation, and the functional and scan shift modes (section
  Clocks), with the constraints of 2.0 unchanged
- the resets, their synchronizers, minimum lengths and what each does (section Resets and handshakes)
- the read latencies of every store (section Rebank map), on the 23 macros of the macro map
- the setup and hold margins of 2.0, 25 ps and 6 ps
- 47 islands of spare cells for metal-only ECOs on the 3.0 layout, 45 in the logic and two by the ring pins
- the 3% limit on the static drop, with its share between the SoC and the block still to be set
- four identical instances in the SoC, each with its own ring_id
