eco-1: the release 1.1 ECO on pd-6
=================================

Run eco-1 is ``make eco`` and the stages after it (final, GDS, views) on the routed database of pd-6, the 1.0
layout, with the ECO stage of commit d6f1586. The stage takes 40 patch cells from the spares, adds 10 spare buffers of
hold delay, and routes the 92 changed nets again. It runs in under a minute, and the final stage, GDS and views of
1.1 take about four more.

Mapping
-------

Each patch cell took the free spare of its kind nearest the 1.0 cells on its nets, so the ring side landed in the two
ring islands and store_north, the core's copy beside cfg_kp and cfg_ki in store_north, the capped max rank in
store_east_face_3 beside the queue head, and the override logic between the capacity store's read register and
result_valid. The two AOI22 of the ring islands went to CONFIG, so the core's copy took the AOI22 of ring_0 and
store_north_1. The table of every spare used and of those left free is in the document Spare cells of the release 1.1
ECO.

Hold on the crossing
--------------------

In shift mode the offer bits reach the core's copy with only their own delay. Timed at FF on the patched database
with placement parasitics, before any buffer, config_offer[9] missed hold by 56.7 ps and config_offer[10] by 36.9
ps, which matches the 1.0 neighbours (about 60 ps). The stage added the nearest free BUFx2 one at a time until the
margin was at least 20 ps:

.. list-table::
   :header-rows: 1

   * - path
     - buffers
     - hold at FF, shift, placement estimate (ps)
     - hold at FF, shift, sign-off on the routed layout (ps)
   * - config_offer[9] to cfg_rank_limit[0]
     - 7
     - -56.7 to +30.3
     - +34.3
   * - config_offer[10] to cfg_rank_limit[1]
     - 3
     - -36.9 to +31.5
     - +22.4

Routing and masks
-----------------

The stage destroys the wires of every net whose pins changed (the new nets, the 1.0 nets that gained or lost a pin,
and the spare tie nets whose pins moved) and routes them incrementally. The detailed router finished in 3 s of wall
time with 8 violations after its first pass and none after the second. ``make eco-masks`` compares the DEF with
1.0's: 94 nets differ, the 92 changed nets and the two outputs of the dead inverters, whose nets were removed. No
other net, special net or fill changed.

The patch's wires use M2 to M7 and their vias, and every pin via lands on M1, so the masks M1 to M7 and V1 to V6
change. M8, M9, V7 and V8 and every base layer stay as in 1.0, which sign-off's [frozen] check holds. Two attempts
to keep the patch to M2 and M3 failed:

- Setting the signal layers to M2 to M3 (and closing M4 to M7 to the global router) before the incremental global
  route gave guides on M1 to M3 only, but the detailed router still wired the changed nets on M4 to M7. The DEF was
  byte for byte the same as without the setting.
- Giving the detailed router M3 as its top layer made it take every wire above M3 as a violation: 613,795 after the
  first pass, and 30,934 nets rewired.

Holding the other nets' wires as special wires in a scratch session, and routing the patch there on M2 and M3 alone,
was not tried.

Checks
------

On this layout the sign-off checks frozen (0 cells added, removed, moved or resized, 94 nets rerouted), equiv, rtl,
crossings, slack, routing and the others of the layout and timing groups passed (run signoff-6 records the whole
run). The ECO's own paths are not the block's worst: the slowest, from cfg_rank_limit[1] through the capped max rank
into the job counts, has +343.7 ps of setup at SS, and the worst setup and hold of the block stay those of 1.0
(+26.0 ps and +6.3 ps).
