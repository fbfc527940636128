recover-1: the threshold swap of release 1.2
===========================================

``make recover`` (``recover/recover.tcl`` from ``recover/recover.mk``) on the 1.1 routed database of eco-1 as make
rebuilds it, then ``make recover-final recover-gds recover-views recover-masks recover-census recover-picture``.
8 threads (the Makefile's pinned count); the stage took 5 minutes on a shared machine, and the same counts came out
at 4 threads.

The stage
---------

The stage reads the 1.1 database and the extracted parasitics of its final stage (one set of extraction rules
serves every scene), the slow and fast Liberty of all three thresholds, and both modes' constraints (func and
shift, each at SS and FF). It takes as candidates every standard cell but:

.. list-table::
   :header-rows: 1

   * - left alone
     - cells
     - why
   * - clock network
     - 592 (587 LVT, 5 SLVT clock gates)
     - tree buffers and inverters and the clock gates, found by a walk from the clock ports; their delay is the
       insertion that the SoC balanced to
   * - lockup latch
     - 1
     - scan_lockup_* holds a chain across the clocks for half a cycle
   * - dont_touch
     - 1,651
     - the scan-enable tree (whose change between shift and capture is untimed in both modes), the reset bypass
       built from kit cells, and the spare gates, as 1.0 and 1.1 set them
   * - free spare flops
     - 134
     - spare flops carry no dont_touch (the tree builder refuses it); a later ECO counts on their speed
   * - already RVT
     - 9,186
     - 
   * - fillers, taps, decaps
     - 
     - no logic and no leakage

That leaves 99,456 candidates: the logic, the scan flops (SDFH) and the spares that the 1.1 ECO used. Every swapped
master's twin was checked to have the same size, pins and pin shapes and obstructions as the original, the
threshold implant's obstruction aside (174 masters).

The swap goes in two phases. An SLVT cell leaks about six times as much as its LVT twin at SS, and an LVT cell
about ten times as much as its RVT twin, so slack goes first to SLVT cells:

1. Every SLVT candidate whose worst setup slack at SS (func and shift) is over the guard goes to LVT. The stage times
   the result and undoes: on each path to an endpoint under the guard (or, for the 13 endpoints that 1.1 left under
   it, under its 1.1 slack), swapped cells step back one flavour, the longest delay first, until the estimated gain
   covers the deficit with a margin. A path that lost slack with nothing swapped on it (a neighbour's pin load, or
   the timer's worst slew from a side input) steps back the swapped neighbours. Three more rounds try the cells left
   in SLVT again where their slack has 20, 10 and 5 ps of room over the guard, each undone the same way.
2. The same from LVT to RVT, with phase 1's result as the floor: its undo steps back to LVT only.

Then hold at FF in both modes (each endpoint within 2 ps of 1.1's worst keeps its 1.1 slack or better: 22 cells
stepped back at two endpoints) and Liberty's slew, load and fanout limits (no new violation) are checked and undone,
and setup is checked once more. No cell is added, removed or moved, and no wire is touched; the database, DEF,
netlist, parasitics, GDS and views are written by the flow's own final and views stages.

Result
------

From ``build/recover/route/recover.rpt`` and ``build/recover/census.rpt``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - SLVT cells
     - 22,910 (20.6%)
     - 8,257 (7.4%)
   * - LVT cells
     - 78,924
     - 37,620
   * - RVT cells
     - 9,186
     - 65,143
   * - worst setup at SS, both modes (stage's timing)
     - +19.6 ps
     - +21.2 ps
   * - worst hold at FF, both modes (stage's timing)
     - +7.2 ps
     - +8.0 ps
   * - standard cells' leakage at SS, flow estimate with its default activity
     - 2.0885 mW
     - 1.0022 mW (48.0%)

67,489 cells swapped: 52,836 LVT to RVT, 11,532 SLVT to LVT, 3,121 SLVT to RVT, with 104,852 undo steps on the way.
By unit (``scripts/vt_census.py``; a gate counts in the unit of the nearest register that it feeds):

::

  unit                        SL       L       R    SL%      SL       L       R    SL%
                             1.1                              1.2
  clock tree                   0     581       0   0.0%       0     581       0   0.0%
  lane                       485    8786     688   4.9%      79    2089    7791   0.8%
  lane.u_gate                  2       3       4  22.2%       2       0       7  22.2%
  lane.u_project            6795    9049     178  42.4%    1838    8810    5374  11.5%
  lane.u_solve              6292   26927    3413  17.2%    2970   12157   21505   8.1%
  ports or other              41    1677      52   2.3%       0     946     824   0.0%
  top                          0     229       9   0.0%       0     217      21   0.0%
  u_align                   7404   10910    1485  37.4%    2658    7924    9217  13.4%
  u_cap_store                  0     170      95   0.0%       0       2     263   0.0%
  u_chan_store                 9    2079     195   0.4%       3      25    2255   0.1%
  u_core_rst                   0      10       2   0.0%       0       3       9   0.0%
  u_cov                     1839   10268    1064  14.0%     701    4440    8030   5.3%
  u_cov_store                 11     766      93   1.3%       4      51     815   0.5%
  u_ingest                     7    2914     202   0.2%       2      55    3066   0.1%
  u_pass                       0     214      80   0.0%       0       2     292   0.0%
  u_ring                       0    1303     457   0.0%       0     173    1587   0.0%
  u_ring_rst                   0       8       2   0.0%       0       2       8   0.0%
  u_sched                      4     317      52   1.1%       0      27     346   0.0%
  u_seq                       21    2713    1115   0.5%       0     116    3733   0.0%
  all                      22910   78924    9186  20.6%    8257   37620   65143   7.4%

  swaps by unit              L>R    SL>L    SL>R     all
  lane                      6981     284     122    7387
  lane.u_gate                  3       0       0       3
  lane.u_project            4320    4081     876    9277
  lane.u_solve             17507    2737     585   20829
  ports or other             754      23      18     795
  top                         12       0       0      12
  u_align                   6471    3485    1261   11217
  u_cap_store                168       0       0     168
  u_chan_store              2057       3       3    2063
  u_core_rst                   7       0       0       7
  u_cov                     6717     889     249    7855
  u_cov_store                721       6       1     728
  u_ingest                  2861       2       3    2866
  u_pass                     212       0       0     212
  u_ring                    1130       0       0    1130
  u_ring_rst                   6       0       0       6
  u_sched                    293       3       1     297
  u_seq                     2616      19       2    2637
  all                      52836   11532    3121   67489

Setup slack at SS of the candidates, before and after (stage's timing, ps):

::

  slack            1.1      1.2
  10 .. 20          23        0
  20 .. 30         208      476
  30 .. 40        1237    28674
  40 .. 60       10393    24469
  60 .. 80       17107     9052
  80 .. 100      15697     4666
  100 .. 150     16737     5911
  150 .. 200      6126     4403
  200 .. 300      9878     4778
  300 .. 500      8737     6468
  500 .. 1000    11798     9044
  1000 .. 1e5      639      639
  over 1e5         876      876

The slack has moved down to the guard: 53,000 candidates now lie between 30 and 60 ps. The 476 cells between 20
and 30 ps lie on paths to endpoints that 1.1 already left under the guard, which kept their 1.1 slack or more.

What was left unswapped, and why: 8,257 SLVT cells (of which 1,838 in the projection, 2,970 in the solver and
2,658 in the alignment unit) sit on paths with less than about 5 ps of room over the guard for an LVT step; 37,620
LVT cells are LVT because an RVT step would break the guard on some path through them (or they are the clock
network, 587, and dont_touch or free spares, 1,785); the flops stepped the least, since a slower clock-to-output
costs every path that starts at them.

Masks
-----

``make recover-masks`` (``scripts/vt_masks.py``) compares the 1.1 and 1.2 DEFs and the kit's layouts of every pair
of twins used:

::

  instances 410422, swapped 67489 in 230 pairs of twins
  swap L>R 52836
  swap SL>L 11532
  swap SL>R 3121
  DEF outside the components: equal
  layer 97/0: drawn shapes differ in the cells of 14653 swapped instances
  layer 98/0: drawn shapes differ in the cells of 64368 swapped instances
  text labels: the same in every pair of twins (duplicate copies of a label aside)

Layer 97/0 is the SLVT implant and 98/0 the LVT implant; the kit's RVT cells carry neither. Every other layer of
every swapped cell is drawn the same, and the DEF (wires, vias, pins, rows, special nets) is equal outside the
masters of the components, so every metal and via mask of 1.1 stays. The kit's LVT layouts hold some pin labels
twice on the M1 pin layer (19/251); a label is not a mask shape. Sign-off's frozen check on the 1.2 DEF against
1.1's (``--only frozen``, 408 s): 23 of 23 items pass, logic, placement, pins, pin order, outline and clock tree
unchanged, M1 to M9 and V1 to V8 unchanged; cells_added 0, cells_removed 0, cells_moved 0, cells_resized 67,489,
nets_rerouted 0.

The picture (``make recover-picture``, ``doc/vt_layout.png``) draws each cell of the 1.2 layout (top) and the 1.1
layout (bottom) in the colour of its threshold: RVT green, LVT amber, SLVT red, SRAMs grey.

Attempts that decided the stage
-------------------------------

Each on the same 1.1 database and guard, in a scratch folder; only the last is the stage.

.. list-table::
   :header-rows: 1

   * - attempt
     - what
     - result
     - decided
   * - 1
     - logic only (flops left alone); every candidate to RVT at once, then undo by the longest delay first
     - SLVT 11,208, LVT 41,211, RVT 58,601; about 62% of 1.1's leakage at SS, estimated from power-1's instance
       table with the kit's average ratios between twins
     - not enough for 60%; the flops hold 19% of the leakage at SS
   * - 2
     - flops added; undo ordered by gain per leakage cost; rooms of 30, 15 and 8 ps
     - SLVT 13,413, LVT 55,734, RVT 41,873; flow estimate 70.9%
     - worse: putting every cell in RVT first spends the slack on LVT-to-RVT steps, worth a sixth of an SLVT step
   * - 3
     - two phases, SLVT to LVT first
     - the room rounds swung about 19,000 cells up and back each round
     - a path whose swapped cells had been stepped back by an earlier path of the same round was taken as "nothing
       swapped", and its neighbours were stepped back too; the undo now counts the round's own steps
   * - 4 (the stage)
     - two phases as above
     - SLVT 8,257, LVT 37,620, RVT 65,143; flow estimate 48.0%
     - kept

The project's checks on bad inputs
----------------------------------

``make recover-selftest`` (part of ``make check-selftest`` and so of CI) runs each of the stage's own checks on an
input that must fail it. The leakage check (``scripts/check_leakage.py check``), against a hand-written baseline of
1.51 mW at SS, on a table where only one of two SLVT cells moved to LVT::

  new SS: standard cells 1.0900 mW (by threshold SL 0.5000, L 0.5800, R 0.0100; by kind logic 1.0900); SRAMs 0.1000 mW (1 macros)
  FAIL leakage at SS: 1.0900 mW of standard cells, 72.2% of 1.5100 mW (at most 60%)
  INFO leakage at TT: 0.2180 mW of standard cells, 72.4% of 0.3010 mW

and on a table with a line that does not parse::

  FAIL tests/cases/leakage_ss_bad_line.tsv:4: unparsed line: '_6_\tINVx1_ASAP7_75t_L\t0.0\t0.0\tnan-ish'

The mask report (``scripts/vt_masks.py``) on a DEF whose second cell swapped its threshold and also moved::

  FAIL _2_ changed place or orientation: + PLACED ( 2000 1080 ) N -> + PLACED ( 2216 1080 ) N
  FAIL 1 instances changed place or orientation

Equivalence
-----------

``make recover-equiv`` proves the 1.2 final netlist equal to the patched RTL with the equivalence checker (the
reference written by synthesis from the patched sources, the hints of the patched RTL's synthesis, scan_en and
test_mode held at 0, the SRAMs compared at their pins; the tool layer is described in ``tools/README.rst``):
equivalent in 185 s. The first attempt gave no answer after 1,238 s (no relation found between the registers, 369
registers without a partner): the seven registers that the 1.1
ECO built from spare flops keep the spares' instance names in the netlist (spare_ring_1_18 for
u_ring.config_rank_limit[0] and so on), and the checker pairs registers by name. The job now gives its copy of the
netlist the RTL's names for those seven (``recover/registers.txt``, joined with the ECO's spare table); the netlist
and the layout are not changed. A run with 1.0's synthesis hints in place of the patched RTL's was stopped after about
10 minutes, its search then in the same state as the first attempt's (1,463 registers of the reference unknown).
