pd-1: M6 over the channel store and the SRAM grid's stacks
==========================================================

The full-size netlist (LANES=2, 100,300 cells, 15,832 scan flops) ran from its floorplan through scan stitching,
clock tree and global route, each run pinned to 7 or 8 cores. Placement now stitches the 24 chains right after
global placement (659 and 660 flops a chain, one lockup latch, a scan_en tree of 723 cells, fanout at most 24).
Stitching cost 19 ps at placement (align_fit correlator terms), which repair at the clock tree took back.

Cause
-----

With the old grid the global route ended 26 tracks over, on M6 above columns 1 and 2 of the channel store. The
SRAM grid joined each M5 strap to every M8 strap above it with a full stack, and each stack left an M6 pad as
tall as the 1.6 um M8 strap. Under the dense M8 straps over the store that closed most M6 tracks, which carry
every wire that crosses the store east to west, since M1 to M4 are blocked over the macros. The same pads broke
M6.W.2 (0.64 um maximum width)::

    M6 supply shapes 35673, over 0.64 um tall 3591

What remained after that fix sat in gcell columns 5.4 um apart, at the core grid's rail stacks up to the M7
landing straps, whose M4 and M6 pads fell between tracks and closed two horizontal tracks each.

Fix
---

The SRAM grid's M5 to M8 stacks have one row of cuts, so their pads are 0.05 um tall, and the rail stacks sit on
the M4 and M6 tracks. The power grid document carries the new stack drop (SRAM path 11.7 mV against 21 mV).
Wider store channels (16 and 20 um in place of 12) were tried as well: they cleared the store but moved the
overflow to the sequencer and the covariance column (24 tracks each), so the channels stay at 12 um.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (tracks)
     - setup at SS after global route (ps)
   * - r0
     - old grid
     - 26
     - +19.2
   * - r1
     - SRAM stacks of two rows
     - 8
     - +15.7
   * - r2, r3
     - r1 with 16 and 20 um channels
     - 24, 24
     - +23.2, +15.1
   * - r4
     - r1 with rail stacks on track
     - 2
     - +15.6
   * - r6
     - r4 with SRAM stacks of one row
     - 1
     - +16.0

Hold after repair at global route was +5.1 ps in every run, with about 2,250 hold buffers from the clock tree
stage. r1 was routed past the gate: 0 router violations after 30 s of detailed routing, setup +17.0 ps at SS and
hold +4.8 ps on the extracted layout. Sign-off's drc on its GDS passed with no M6.W.2 marker (1,126 s)::

    PASS  drc          3 of 3 items passed, 1126 s
        note: the deck ran on 80 of the die's 400 windows; --seed draws others

Open
----

One track of overflow remains, on M6 over channel-store column 2 at (82.1, 55.3) um, beside its pin edge, so
the gate still stops routing. The committed grid (r6) was not routed in detail, and its drc and the static drop
with single-cut SRAM stacks are unchecked. The drc ran on a fifth of the die's windows.
