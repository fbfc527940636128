eco-3: the 1.1 ECO on pd-8 (release layout of 1.1)
===================================================

``make recover-final eco-gds PIN_CPUS=0-7`` at 62d6290 on pd-8, with the anchors of ``eco/rank_limit.tcl`` carried
to pd-8 by ``make eco-anchors`` (commit dabe466: 22 by value, four register decodes by a z3 proof). The ECO took 40
spare cells for the logic and 10 BUFx2 for hold (seven on config_offer[9]'s path to the core, three on [10]; shift
hold at FF +37.2 and +40.2 ps on the placement estimate), rewired 84 nets and routed them with 0 rule violations and
0 antenna violations. The spare flops are spare_ring_0_20 and spare_ring_0_19 (CONFIG[10:9]), spare_ring_0_18 and
spare_ring_1_19 (config_offer[9] and [10]), spare_store_north_1_18 and spare_store_north_3_19 (cfg_rank_limit[0] and
[1]) and spare_store_east_face_2_19 (the override), so sign-off's crossing entry names them (fe3906b).

``make recover-equiv`` proved the 1.2 netlist built on eco-3 equal to the patched RTL, where eco-2's was refused.
``make eco-checks`` passed: SLVT 25.2%, no withdrawn shape, the power sources of 1.0, 24 chains traced and shifted,
the four-state reset on the RTL and the netlist. signoff-19 signed eco-3 off (``runs/signoff-19.rst``).
