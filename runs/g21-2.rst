g21-2 and g21-3: the clock insertion held to 2.0's
=================================================

g21-1 left the mean clock arrival at the registers 6.8 ps (core_clk) and 6.1 ps (ring_clk) under 2.0's at SS, over
the 3 ps that the drop-in allows. g21-2 and g21-3 tried two ways of sizing the clock roots, each a whole layout from
the same synthesis and placement as g21-1 (the placement is byte for byte the same, since the settings that changed
are read by the clock tree stage only), with the recovery guard at 15 ps. Means are in ps, at SS and FF, from the
final stage's clock report; 2.0's are 230.6 and 136.7 (core_clk) and 82.8 and 48.0 (ring_clk).

g21-2: roots chosen on the tree's estimate
------------------------------------------

The clock tree stage tried five root sizes, with and without a buffer ahead of the root at the pin, on the placement
estimate right after the tree was built, and kept the one closest to targets derived from g21-1's shift between
the tree stage and the extracted layout. It chose BUFx10 for both roots, with no lead buffer::

  core_clk registers at 219.3 and 130.4 ps at SS and FF by the tree, now 226.9 and 132.6 with root BUFx10
  ring_clk registers at 83.2 and 47.8 ps at SS and FF by the tree, now 90.0 and 50.5 with root BUFx10

.. list-table::
   :header-rows: 1

   * - clock
     - g21-1, root BUFx16f
     - g21-2, root BUFx10
     - change by the estimate
     - change on the extracted layout
   * - core_clk
     - 223.8 / 133.7
     - 236.7 / 138.3
     - +7.6 / +2.2
     - +12.9 / +4.6
   * - ring_clk
     - 76.7 / 44.9
     - 82.5 / 46.6
     - +6.8 / +2.7
     - +5.8 / +1.7

core_clk ended 6.1 ps late at SS. The placement estimate read the weaker root at little more than half of its
extracted effect, since the root drives a net across the die whose extracted load it underrates. The weaker roots
also hurt hold: the extracted layout read +2.7 ps at FF before the recovery, at the scan input of
u_align.corr_im_term[0][10] from scan_in[2] in shift mode, whose clock came 40 ps after the reference register. The
recovery took it to +10.6 ps. The search on the estimate was dropped.

g21-3: roots set, then tried on the extracted layout
----------------------------------------------------

The settings then named the roots directly: BUFx12f for core_clk, which by the drive ratio should have given about
half of BUFx10's delay, and BUFx10 for ring_clk, which g21-2 had put on 2.0's mean. core_clk ended at 227.0 and
133.7 ps, 3.6 and 3.0 ps early, and ring_clk at 82.6 and 46.7 ps. BUFx12f has the same input stage as BUFx16f, so it
added almost nothing. The extracted layout read +32.3 ps of setup and +14.1 ps of hold before the recovery, and
+15.0 and +18.7 ps after it.

``make root-trial-2.1`` (``flow/clock_root_trial.tcl``) then timed g21-3's routed layout with its extracted
parasitics, one corner a session, for each root size with each size of the tree's first level (the buffers on the
root's net: 4 for core_clk, 9 for ring_clk). A swap moves no wire, so only the cells' delays and input loads change.
Rows near 2.0's means (``build/release_2.1/root_trial/root_trial.rpt``)::

  core_clk slow root BUFx16f first level BUFx12f (4) mean 225.3 min 211.1 max 252.1
  core_clk slow root BUFx12f first level BUFx12f (4) mean 227.2 min 213.0 max 253.6 built
  core_clk slow root BUFx12f first level BUFx16f (4) mean 228.9 min 213.3 max 257.2
  core_clk slow root BUFx16f first level BUFx24  (4) mean 231.4 min 214.3 max 262.2
  core_clk slow root BUFx12  first level BUFx12f (4) mean 234.9 min 220.8 max 261.0
  core_clk fast root BUFx12f first level BUFx16f (4) mean 135.7 min 118.4 max 162.9
  core_clk fast root BUFx16f first level BUFx24  (4) mean 140.0 min 122.2 max 168.1
  ring_clk slow root BUFx12  first level BUFx12f (9) mean 82.8 min 81.8 max 84.0
  ring_clk fast root BUFx12  first level BUFx12f (9) mean 47.4 min 46.3 max 48.7

No root size alone puts core_clk within 3 ps at both corners. A BUFx12f root with a BUFx16f first level gives 228.9
and 135.7 ps, and a BUFx12 root for ring_clk 82.8 and 47.4 ps. The settings of 2.1 took these, and g21-4 built them.
The first level of core_clk drives subtrees of different sizes, so the swap also widens the spread at SS by 3.6 ps.
