unit-4: the front unit bench on the ALIGN registers and on drops at the half-bank edges
=======================================================================================

Two front-end faults were mended in the RTL: the alignment fit in 019b05d and the channel ingest in 5367bfb. The
front unit bench at 3aff144 tests both, on the 1.0 sources with ``make unit-front`` and on the 3.0 sources with
``make unit-3.0``. The 1.1 front end is the 1.0 one, because the 1.1 patch changes only the ring node, the sequencer
and the top. After the mend both targets pass. To see the new tests fail before the mend, we ran the same bench
against scratch copies of ``rtl/align_fit.sv`` and ``rtl/ch_ingest.sv`` from 81519a3, first each alone and then both
together, with the rest of either source set unchanged. Each run used seeds 1 to 3, in the simulator and in
Verilator. The committed bench stops after 20 errors, so for the per-test table we also used a scratch copy without
that limit, and gave Verilator a raised error limit. The scratch copies and their logs were not kept.

The interface (Register ring, ALIGN_R0 to ALIGN_R3) says that these registers hold the words of the last completed
pass. Before the mend, the alignment fit cleared the words when resource 0 of a pass started and then wrote each
word as its loop ended, so the registers followed the pass in progress. The bench used to read the words at
store_free, which comes before pass_busy falls. It now compares them in every cycle with the last completed pass,
whose words move in the cycle after pass_busy falls. Test align_hold runs a four-resource UE whose loops end away
from zero, followed by UEs of two, one and three resources. The run also fails unless some cycle of a pass has held
a word of a resource that the pass itself does not have. Before the mend, the very first pass failed (R1 showed its
new word while the pass ran), and align_hold failed both ways::

    ERROR at 604500 in sizes: ALIGN_R1: phase 8d0f slope f7bd, last completed pass 0000 0000
    ERROR at 5569100 in align_hold: ALIGN_R1: phase 6b77 slope 07c8, last completed pass 0000 0000
    ERROR at 6066500 in align_hold: ALIGN_R3: phase 0000 slope 0000, last completed pass 8e59 f846

A beat reaches the channel store two cycles after it is taken. The pass releases half bank 0 in the cycle of the
framing error, and half banks 1 to 7 one per cycle from two cycles later. Before the mend, a UE dropped after exactly
128 beats therefore wrote word 127 of half bank 0 in or after the cycle of its release, which left the half bank
marked unread. The drop tests cut or end a UE at every half-bank edge at one beat a cycle, and a legal UE of two
resources follows each drop. Besides the store's write_over_unread assertion, the bench keeps its own unread flag
for each half bank. Before the mend, the four cases at the first edge failed in both source sets. Every later edge
passed, because those half banks are released after the late write. In drop_last_128, drop_cut_128 and
drop_last_129, all 128 writes of the legal UE into half bank 0 fell on unread data. drop_one_beat_128 failed only
once, at the one-beat UE's own beat (word 0 of half bank 0). Its second framing error releases half bank 0 again in
the next cycle, so the legal UE after it was written without error. Lines from seed 1 (3.0 sources in Verilator,
1.0 in the simulator)::

    ERROR at 7470700 in drop_last_128: write of word 0 into half bank 0, which holds unread data
    ERROR at 12552700 in drop_one_beat_128: write of word 0 into half bank 0, which holds unread data
    [7550700] %Error: chan_store.sv:183: Assertion failed in front_tb.u_chan_store.u_store.write_over_unread: 'assert' failed.

After the mend, every run passes, and each of the three bad runs fails on its own message
(+bad=hold on an ALIGN_R line)::

    checked 46 passes (36 with a phase turned), 135 ready rules, 36391 beats
    ALIGN words held for 64148 cycles of a pass, 11845 of them for a resource that the pass did not have
    unit-front: every run passed in both simulators, and every bad run failed as it should
    unit-3.0: both stores and the front end passed in both simulators, and every bad run failed as it should

Before and after
----------------

Each cell covers seeds 1 to 3 in both simulators, and every cell in a row gave the same result. The ALIGN rows come
from the runs with only the alignment fit before its mend, and the drop rows from the runs with only the ingest
before its mend. When both files were before the mend, each test failed on its own fault as shown here. Every test
with a pass also failed on the ALIGN words.

.. list-table::
   :header-rows: 1

   * - test
     - 1.0 before
     - 1.0 after
     - 3.0 before
     - 3.0 after
   * - ALIGN words in every cycle (every pass)
     - fail from the first pass
     - pass
     - fail from the first pass
     - pass
   * - align_hold
     - fail
     - pass
     - fail
     - pass
   * - drop_last_128 (ch_last on beat 127)
     - fail, 128 writes
     - pass
     - fail, 128 writes
     - pass
   * - drop_cut_128 (ch_first on beat 128)
     - fail, 128 writes
     - pass
     - fail, 128 writes
     - pass
   * - drop_one_beat_128 (both flags on beat 128)
     - fail, 1 write
     - pass
     - fail, 1 write
     - pass
   * - drop_last_129 (ch_last on beat 128)
     - fail, 128 writes
     - pass
     - fail, 128 writes
     - pass
   * - drop_last at 255, 257, 383, 384, 385 and 1023 beats
     - pass
     - pass
     - pass
     - pass
   * - drop_cut and drop_one_beat after 255, 256, 383, 384 and 1023 beats
     - pass
     - pass
     - pass
     - pass
   * - drop_full_1024 (1,024 beats without ch_last)
     - pass
     - pass
     - pass
     - pass

``make unit-front`` took 18 s from an empty build folder, and ``make unit-3.0`` took 31 s, against 15 s for the two
store benches alone. Both ran on cores 8 to 14 while a 3.0 layout used cores 0 to 7. We ran ``make unit-3.0`` with
make's ``-o`` on the staged sources' marker, so the running layout's staged copy was not restaged. That copy already
held both mended files. ``unit-front`` is now a prerequisite of ``ci-function``, beside the layout steps.

Not run: the top-level bench and sign-off's bench check (this change touches only the unit benches), and CI as a
whole, so the new ``ci-function`` prerequisite has not yet run there. The directed drops send one beat a cycle. A
gap before the dropping beat puts the late write ahead of the release, so gaps cannot reach the fault, and gaps are
left to the random part of the bench.
