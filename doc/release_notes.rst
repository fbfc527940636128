Sunshiner-SRS release notes
===========================

The layouts of this commit
--------------------------

Every release's layout is built from the sources that carry the two RTL mends of design review rows R30-12 (the
ALIGN registers hold the last completed pass) and R30-13 (no beat of a dropped UE is written). ``make signoff``
signs off all six, one at a time, each by its own target, and ends with each one's verdict. The layouts of 1.0 to
2.1 that were first signed off (sections Release 1.0 to Release 2.1) came from the sources before the mends; those of
this commit keep each release's outline, pins and bumps, so that the SoC's floorplan stands, but their timing views,
clock insertion and drop are new.

.. list-table::
   :header-rows: 1

   * - release
     - layout
     - sign-off run
     - verdict
     - setup / hold
     - drop VDD / VSS
     - power, leakage (TT)
   * - 1.0
     - pd-8
     - signoff-18
     - SIGNOFF PASS, 29 checks
     - +33.3 / +9.4 ps
     - 2.62% / 2.67%
     - 167.3 mW, 2.976 mW
   * - 1.1
     - eco-3
     - signoff-19
     - SIGNOFF PASS, 30 checks
     - +33.3 / +9.4 ps
     - 2.62% / 2.67%
     - 167.3 mW, 2.976 mW
   * - 1.2
     - recover-3
     - signoff-20
     - SIGNOFF PASS, 30 checks
     - +32.8 / +10.0 ps
     - 2.62% / 2.64%
     - 165.85 mW, 2.760 mW
   * - 2.0
     - d20-5
     - signoff-21
     - SIGNOFF OPEN (power goal listed): not signed off
     - +33.6 / +17.2 ps
     - 2.62% / 2.90%
     - 165.84 mW, 2.729 mW
   * - 2.1
     - g21-15
     - signoff-24
     - SIGNOFF PASS, 29 checks
     - +14.8 / +18.2 ps
     - 2.72% / 2.74%
     - 174.3 mW, 2.783 mW
   * - 3.0
     - g30-5
     - signoff-16, release-10
     - SIGNOFF PASS, 29 checks
     - +34.0 / +13.6 ps
     - 2.23% / 2.45%
     - 174.3 mW, 3.127 mW

What each layout needed:

- 1.0 (pd-8). 1.0's outline came from whatever netlist the flow was given, so the mended sources gave a smaller die
  and moved the top row of VSS bump sources. ``flow/settings_1_0.tcl`` now keeps the outline as numbers (542 rows of
  4,384 sites) and takes every pin from 1.0's committed abstract. signoff-17 on the first such layout (pd-7) failed
  on VSS drop at two clock buffers between the stores (3.47%) and on slew at one scan_en leaf that spanned 43 um
  (0.346 ns); pd-8 takes 2.1's M7 landing straps up to the covariance column and gives wide scan_en leaves a BUFx4.
- 1.1 (eco-3). The ECO's patch names 1.0 nets by their drivers, which the new 1.0 layout names otherwise.
  ``make eco-anchors`` carries the 26 names by function, four of them (register decodes) by a proof with z3; a first
  carry by simulation alone took wrong nets for those four, and the equivalence check refused the result (eco-2).
  The ECO takes other spare flops than in eco-1, and sign-off's crossing entry names them.
- 1.2 (recover-3). The swap as before, on eco-3. Its leakage target is 60% of 1.1's standard-cell leakage at SS on
  eco-3 (power-2, 2.756 mW); recover-3 reads 1.317 mW there, 47.8% (55.3% of 1.1's first layout's). Its power
  and leakage goals stay those of its first sign-off, and it meets them.
- 2.0 (d20-5). The pins come from 2.0's committed abstract. The mended sources place 15,224 um2 of cells on the
  fixed outline, 72.25% at first placement against the 70% +-2 that sized it, a listed miss. The recovery's guard is
  33 ps: at 30 sign-off read +23.0 ps against 2.0's goal of 25 (d20-3), and at 38 the leakage at TT went over 1.2's
  (d20-4). On d20-5 sign-off reads +33.6 ps, leakage 2.729 mW against 2.7325 and 1.144 mW at SS against 1.157, but
  power 165.84 mW against the goal's 165.62 mW, the power of 1.2's first layout that the derivative's specification
  names; no guard brings it lower. The goal is listed open, signoff-21 ends SIGNOFF OPEN, and 2.0 is not signed off
  at this commit. 1.2's layout of this commit reads 165.85 mW.
- 2.1 (g21-15). The first layout (g21-9) had a lone repeater under each clock root, 20 ps of insertion over 2.0's,
  and read +0.2 ps of setup at a scheduler input and 3.38% of VSS drop at an SRAM clock buffer (g21-11, partial
  sign-off run). The tree stage can now take such a repeater out, and 2.1 keeps the scheduler's pin registers in a
  strip by their pins as 3.0 does. The next layout, g21-13, failed the VSS drop at a clock-gate branch buffer in the
  strip west of the channel store (3.61%, and 3.66% with the SRAM power scaled), where the rows had one M7 landing
  strap of each net; 2.1's landing straps now start at the west core edge. The root and first-level sizes are those
  of the trial on the layout with those straps (g21-14), and every clock's mean arrival is within 0.9 ps of 2.0's
  current layout at SS and FF. The 870 ps netlist fills the outline to 72.52%, a listed miss. signoff-24 passed
  29 checks, the goals among them (setup +14.8 ps against 10), and the drop with the SRAM power scaled passed too
  (VDD 2.85%, VSS 2.76%). ``make signoff-2.1`` from a clean clone built the same layout and passed with record 20 of
  20 (signoff-25).
- 3.0 (g30-5). Unchanged: CI's 3.0 layout gives all seven committed views byte for byte (ci-9), and signoff-16
  stands.

CI (ci-11) lays out every release from a clean clone in 19 minutes, each layout byte-identical with the one signed
off here. The whole ``make signoff`` was not run in one go from a clean clone; each release's target ran on its own.

Release 3.0
-----------

Release 3.0 is the 1.1 function on the memory release of the SoC's next revision, which withdraws the 128x64
single-port shape as well as the 256x64. Both stores are rebuilt from the one shape that remains, fakeram7_256x32, 23
of them: the channel store as four banks of four macros and the covariance store as three banks of two, with the
capacity store as it was and every read latency of the specification unchanged. It runs core_clk at 952 ps on a new
outline, with pins, bump sources and clock insertion of its own, so the SoC gives it a new slot. The RTL is 1.1's
with ``rebank/rtl.patch``, the bench and model are 1.1's, and the design file is ``rebank/design.json``. The settings
stand in ``flow/settings_3_0.tcl`` and ``flow/macros_3_0.tcl``, and ``make flow-3.0`` builds the layout under
``build/release_3.0``.

The layout is that of run g30-5, built from the sources of commit 4f62a5f; its hand-off views were committed in
8b9aa2c. Its RTL carries two mends that every release needed (design review, rows R30-12 and R30-13): the ALIGN
registers now hold the last completed pass while the next one runs, and the ingest writes no beat of a UE that it
drops, so the channel store's write_over_unread assertion no longer fires on legal input. The front unit bench tests
both on the 1.0 and the 3.0 sources (run unit-4). The layout keeps every pin of 3.0's first layout, g30-1, whose
abstract it reproduces byte for byte, and each SRAM clock buffer stands between a VDD and a VSS landing strap, which
brought the VSS drop from 3.26% in the first layout of the mended sources (g30-2) to 2.45%. The threshold recovery
leaves test_mode's combinational fanout at its threshold and puts its drivers of long nets at SLVT, since the flow's
timer cannot see their slew (runs signoff-15 and g30-5). 3.0 now also has scan shift views, Liberty at SS and FF and
an SDC, held by sign-off with the functional ones (R30-14), and CI gates setup, hold, unrouted and open nets and
router markers on the routed and final layouts as well as at placement (R30-15).

**Release 3.0 is signed off.** Its sign-off configuration ``signoff/sunshiner_srs_3_0.toml`` includes the limits file
of 3.0, ``signoff/sunshiner_srs_3_0.limits.toml``, which gives the one SRAM shape of the layout, fakeram7_256x32, the
specification's estimate of 3 mW. The whole sign-off run with ``--record`` on g30-5's layout is run signoff-16
(``runs/signoff-16.rst``), which commit c7fbd75 records: SIGNOFF PASS with 29 checks passed and the six goals met,
power 174.3 mW at TT and the static drop 2.23% on VDD and 2.45% on VSS. The release run from a clean clone, release-10
(cloned at 678c543), gave **SIGNOFF PASS** with the release bars: 30 checks passed, the record 20 of 20 against
signoff-16, 34 min from an empty build, its layout byte-identical with g30-5. CI, which now lays out 3.0 alone,
passed in 8 minutes (ci-8).

3.0's first layout, g30-1, was signed off by signoff-13 and the release run release-9 before the mends (commit
743827b); the first layouts of 1.0 to 2.1 carry both faults, and the layouts of this commit do not (section The
layouts of this commit). The
specification, the floorplan, the power grid and the integration notes each have a section Release 3.0, and the
design review table has rows R30-1 to R30-16. Release 3.0 is identified by commit 6de4bad, which records
release-10; the repository holds no tag for it.

.. figure:: layout_3_0.png
   :alt: Release 3.0 routed

   The routed 3.0 block (235.0 x 146.9 um), made by ``make picture-3.0`` from the layout of run g30-5 (commit
   4f62a5f): the channel store's 16 macros in three facing pairs on the west, the covariance store's six as a facing
   pair past the east face, the capacity store by the east strip.

Changes from 2.0
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - what
     - 2.0
     - 3.0
     - run
   * - memories
     - 16 + 3 fakeram7_128x64, 1 fakeram7_256x32 (7,213.0 um2)
     - 23 fakeram7_256x32 (8,075.8 um2); the platform copy has no view of the 256x64 or the 128x64
     - g30-5
   * - channel store
     - 8 banks {resource, group[2]} of two 64-bit halves, 4:1 then 2:1 read mux
     - 4 banks (one per resource) of four macros (one per transmit port), word {group, receive port}, one 4:1 read
       mux; 3 cycles from issue to the read register, as before
     - specification, section Release 3.0
   * - covariance store
     - 3 macros, entry e in macro e mod 3
     - 3 banks of two macros (low and high 32 bits), entry e in bank e mod 3; broadcast 2 cycles, as before
     - specification
   * - RTL
     - 1.1's
     - 1.1's with ``rebank/rtl.patch``: chan_store, cov_store and the top's join of half bank and word; the 128x64
       wrapper is gone. The ALIGN and dropped-UE mends are in the 1.0 sources that every release patches
     - sign-off design, bench, equiv
   * - synthesis
     - 99,501 cells, 13,923 registers, 20,473 um2 with macros
     - 99,422 cells, 13,852 registers, 21,437 um2 with macros
     - g30-5
   * - outline
     - 228.528 x 142.83 um (32,641 um2), 70% of cells and macros
     - 235.008 x 146.88 um (34,518 um2), the rows that the cells need at 2.0's row density plus every macro with its
       halo
     - g30-1, kept
   * - macros
     - channel store in four columns of four, covariance store in one column
     - channel store three high in three facing pairs, grouped by transmit port; covariance store as a facing pair
     - g30-5
   * - pins
     - 2.0's places
     - new places on the new edges by the same rules, set once in g30-1 and taken from its abstract since; the 65
       scheduler pin registers held within 6 um of the east edge
     - g30-5
   * - power grid
     - M7 landing straps over the channel store; 13 M5 straps of each net over a 128x64
     - M7 landing straps from the channel store to the covariance store; M5 straps 0.864 um apart, 7 of each net over a
       256x32; new bump sources; each SRAM clock buffer between a VDD and a VSS landing strap
     - g30-5
   * - clock insertion at SS / FF, core_clk
     - 230.6 / 136.7 ps
     - 240.7 / 143.8 ps
     - g30-5
   * - setup, hold margin for the SoC
     - at least 25 ps and 6 ps
     - at least 25 ps and 6 ps
     - signoff-16
   * - timing views
     - functional mode only
     - functional and scan shift modes
     - signoff-16 rebuilt
   * - power at TT, leakage
     - 165.6 mW, 2.730 mW
     - 174.3 mW, 3.127 mW (the three added macros; no goal)
     - signoff-16 power

Targets
~~~~~~~

The locked limits of 3.0, which are those of 1.0 to 2.1 less the 128x64 estimate, and 3.0's own goals and checks.
Figures are from run signoff-16 (the whole sign-off run of release 3.0 with ``--record``, on the layout of g30-5),
unless another run is named.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - setup slack, func and shift, SS/TT/FF
     - at least 25 ps
     - +34.0 ps (func, SS, u_cov.prod_phase[1] to u_cov.acc_re[9][37])
     - signoff-16 slack, goals
   * - hold slack, func and shift, SS/TT/FF
     - at least 6 ps
     - +13.6 ps (FF, u_cov.queue_data[0][31] to u_cov_store.issue_wdata[31])
     - signoff-16 slack, goals
   * - die area
     - at most 35,300 um2 (36,320 in the locked limits)
     - 34,518 um2 (235.008 x 146.88 um)
     - signoff-16 goals
   * - channel-store read, alignment recursion
     - at most 3 and 6 cycles
     - held by the bench's assertions in every run, and by the stores' own assertions
     - signoff-16 bench, gatesim
   * - throughput
     - at most 33,400 lane-cycles
     - 31,932 (search) and 31,928 (stream)
     - signoff-16 goals
   * - decisions
     - bit-exact to the model
     - every bench run passes on the RTL, and on the synthesized and final netlists from four starts each
     - signoff-16 bench, gatesim
   * - withdrawn shapes
     - no fakeram_256x64 or fakeram7_128x64
     - absent from the synthesized and final netlists, the placed and final DEF and the GDS
     - g30-5, ``make checks-3.0 final-checks-3.0``
   * - static IR drop (estimate)
     - at most 3% per rail
     - VDD 2.23% (15.6 mV), VSS 2.45% (17.2 mV, in the top row of the channel store's second channel)
     - signoff-16 ir
   * - power at TT (estimate)
     - reported against 2.0, no goal
     - 174.3 mW, leakage 3.127 mW
     - signoff-16 power
   * - SLVT share
     - at most 35%
     - 25.7% at placement, 7.2% on the final layout
     - g30-5, ``make checks-3.0 final-checks-3.0``
   * - port registers against their clock's mean arrival
     - within 30 ps
     - core_clk -8.4 to +13.3 ps at SS, ring_clk within 2.6 ps
     - g30-5 final stage; signoff-16 clocks
   * - scan
     - every functional flop in 24 chains within one flop
     - 13,850 flops in 24 chains of 577 to 578, one lockup latch; shifted on the final netlist
     - g30-5, ``make final-checks-3.0``
   * - equivalence of the final netlist with the 3.0 RTL
     - proved
     - equivalent
     - g30-5, ``make equiv-3.0``
   * - stores' unit testbenches
     - pass, illegal accesses fail on their assertions
     - both stores and the front end on the 3.0 sources pass in both simulators with three seeds; five illegal runs
       fail on their assertions
     - ``make unit-3.0``
   * - ALIGN registers, dropped UEs
     - the last completed pass; no assertion on legal input
     - held every cycle in the front unit bench; drops at every half-bank edge followed by a legal UE; the new tests
       fail on the sources before the mends
     - unit-4
   * - mutants, coverage
     - 85% and 70%; 90%
     - 29 of 30 and 18 of 20; 99.95% of lines and 99.87% of branches
     - signoff-16 mutants, coverage
   * - routing, drc, lvs
     - clean
     - 0 router violations, 0 unrouted or open nets; drc ten draws passed, 270 of the 360 windows checked; lvs pass
     - signoff-16, drc-6, g30-5 gates
   * - release run from a clean clone
     - SIGNOFF PASS with the release bars
     - SIGNOFF PASS: 30 checks passed, the record 20 of 20 against signoff-16, 34 min from an empty build; layout
       byte-identical with g30-5
     - release-10

Power against 2.0
~~~~~~~~~~~~~~~~~

3.0 has no power or leakage goal (design review, R30-2). Sign-off counts each macro's Liberty power (1.345 pJ on
each clock edge and 0.129 mW of leakage) on top of the specification's estimate of 3 mW for a 256x32, and 23 macros
against 20 raise the block's power by about 9 mW. The standard cells can't win that back. The figures come from
sign-off's power check on the final layout of g30-5 (signoff-16), at TT on the workload's activity, and rest on the
macros' estimated power.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (signoff-8)
     - 3.0 (g30-5, signoff-16)
   * - total power at TT
     - 165.6 mW
     - 174.3 mW
   * - the macros
     - 128.6 mW (20)
     - 137.0 mW (23)
   * - leakage at TT, macros included
     - 2.730 mW
     - 3.127 mW
   * - static drop VDD, VSS
     - 2.63%, 2.52%
     - 2.23%, 2.45%

Views
~~~~~

The hand-off of 3.0, gathered by ``make handoff-3.0`` in ``build/release_3.0/views`` with ``sha256.txt``. The LEF,
Liberty and SDC views of both modes are committed in ``views/release_3.0/``, where sign-off's rebuilt check holds
them and whose ``README.rst`` gives their checksums; the GDS, netlist and SPEF stay build products. The checksums of
g30-5's build:

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256
   * - sunshiner_srs.gds
     - ``0ad4c51fc1c28335fd4b94ae0f0d9ccae1376ac7fa1cdf74e91ce6212ef275e7``
   * - sunshiner_srs.lef
     - ``bc29a961c710bee7e5dc3d26d106a29dc6a6dc97a32e4d3d98241724bcfc2f13`` (g30-1's, byte for byte)
   * - sunshiner_srs_slow.lib
     - ``77281112ec75b2986dae986920d1cdc2a2cbe6a76703afa376c1633d604571b0``
   * - sunshiner_srs_fast.lib
     - ``f9ebe538a9bc60b2b6eb79e992d5a378deaf3d310199cddac13b5f131a5e8be3``
   * - sunshiner_srs_shift_slow.lib
     - ``b6a22d519f727b945a12a9e12fe7f6572e0ae06854e61fdbbcdb3ec64d70a111``
   * - sunshiner_srs_shift_fast.lib
     - ``a4018a8ab34136311cf901af5053dd5ca93206d18eeb6821c842b5851bd51cf2``
   * - sunshiner_srs.v
     - ``9f15bc82e5bd27ade77a8d2ab31c858e63237112404a2e7f6110c4f317e68170``
   * - sunshiner_srs_slow.spef, sunshiner_srs_fast.spef
     - ``90ce8c0d6d06b0be87edc148d7c6a2f8d34eae423afb4a535e56014e926ea84e`` (one set of RC rules serves both corners)
   * - sunshiner_srs.sdc
     - ``3ec509ec9ebf3fa6450d5e4a8856fd99df08d04f44b1d5fbcc292b485cfd5a3e``
   * - sunshiner_srs_shift.sdc
     - ``9bc9bc67ea481445133c7292167de37ff81ec14ae255e91d9845eb50bdec7f80``

The macro map is ``doc/macro_map_3_0.rst``, the pin table ``doc/pins_3_0.rst`` and the bump sources
``signoff/power_sources_3_0.toml``. What the SoC must do to take 3.0 is in the integration notes, section Release
3.0: a new slot of 235.008 x 146.88 um, the pins and M9 supply pins of 3.0's first layout, the bump sources above, its tree balanced to
3.0's clock insertion, the 23 macros in its memory test, and about 9 mW more at TT than 2.0.

Rebuilding
~~~~~~~~~~

``make signoff-3.0`` builds the 3.0 sources and platform copy, the synthesis, the layout, its checks, views and
picture, then the whole sign-off run of ``signoff/sunshiner_srs_3_0.toml``. ``SIGNOFF_FLAGS=--release`` makes it a
release run. The steps are ``make setup-3.0 src-3.0 synth-3.0 floorplan-3.0 pdn-3.0 place-3.0 cts-3.0 route-3.0
routed-3.0 recover-3.0 final-3.0 gds-3.0 views-3.0 checks-3.0 final-checks-3.0 picture-3.0``; ``make record-3.0``
writes the timing records before detailed routing, ``make ir-trial-3.0`` runs sign-off's power and ir on a routed
trial, ``make equiv-3.0`` proves the final netlist equal to the 3.0 RTL, ``make unit-3.0`` runs the stores' unit
testbenches and the front unit bench on the 3.0 sources, ``make gate-routed-3.0 gate-final-3.0`` the gates of the
routed and final layouts, ``make views-3.0-commit`` writes the committed views, and ``make doc-3.0 LAYOUT=<run>`` the pin table and
the macro map.

What is open in 3.0
~~~~~~~~~~~~~~~~~~~

- VSS keeps 0.55% to the 3% limit at the top row of the channel store's second channel (R30-8).
- The recovery keeps the whole combinational fanout of test_mode (2,566 cells) at its threshold, wider than the nets
  that the flow's timer cannot see, and puts 108 of its drivers at SLVT (g30-5).
- The four macros of the channel store's second channel at its north level take their clock 28.4 ps after the
  register mean at SS, where the other 19 take it ahead: the tree stage found only two tree nets within reach for
  their buffer (run g30-4). Sign-off's slack includes their paths.
- Power rises against 2.0 at TT with no goal (R30-2). The power, the drop and the macros' timing rest on the SRAM
  estimates and typical-only views.
- Sign-off's drc checks a draw of the die's windows. The ten draws on g30-5 (drc-6) checked 270 of the 360, all
  passing; the 90 never drawn, mapped in ``runs/drc-6.rst``, lie mostly over the macro columns.
- The rtl check leaves 1,618 of 42,637 compare points, in the lanes' projection, to random simulation.
- The scan shift views give test_mode no arc, since both test modes hold it at 1.
- The stores' unread flags drive only the stores' assertions, and the unit testbenches' own mutant probe left two
  survivors that change only an illegal access or the read data while no read is valid (R30-9).
- The three mutant survivors are those of 1.1 to 2.1, and change nothing that the interface defines (mutants-1).
- A make started by hand beside another make or a running sign-off run can restage the sources that the other reads
  (design review, D20-9). Such makes belong in a separate clone.

Release 2.1
-----------

Release 2.1 is the 1.15 GHz grade of 2.0. It closes the 1.1 function with core_clk at 870 ps instead of 952 ps, so
that a four-resource, four-port search comes back in 13.9 us instead of 15.2 us, and it drops into 2.0's place in
the SoC: the outline, every pin, the M9 supply pins, the bump sources and each clock's mean arrival at the registers
are 2.0's. The RTL, bench and model are 1.1's, synthesized again at 870 ps, with a design file of its own
(``speed/design.json``) at 0.870 ns. The trial at 870 ps (g21-1) found no path bound by its logic, so the grade has
no RTL change. The settings of 2.1 stand in ``flow/settings_2_1.tcl``, and ``make flow-2.1`` builds the layout under
``build/release_2.1``.

The layout is that of run g21-8, built from the sources of commit 2b86472, and its hand-off views were committed in
ddff9d6. The whole sign-off run of ``signoff/sunshiner_srs_2_1.toml`` with ``--record`` is run signoff-10
(``runs/signoff-10.rst``), which commit 09ec83f records. It gave SIGNOFF PASS with 29 checks passed and 5 not
applicable, and met the configuration's seven goals. The release run from a clean clone, release-7, gave SIGNOFF PASS with the
release bars (30 checks, record 20 of 20), its layout byte-identical with g21-8, and the drop with the SRAM power
scaled by 952/870 stayed within 3% (VDD 2.96%, VSS 2.89%). CI with the 2.1 step passed in 22 minutes (ci-3). Run
rebuild-2 rebuilt 1.0, 1.1, 1.2 and 2.0 from the 2.1 sources byte for byte. The floorplan, the power grid and the integration notes each have a section Release 2.1, and
the design review table has rows S21-1 to S21-10. Release 2.1 is identified by commit d14c3d4, which records
release-7 and ci-3; the repository holds no tag for it.

.. figure:: layout_2_1.png
   :alt: Release 2.1 routed

   The routed 2.1 block (228.5 x 142.8 um), made by ``make picture-2.1`` from the layout of run g21-8 (commit
   2b86472).

Changes from 2.0
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - what
     - 2.0
     - 2.1
     - run
   * - core_clk
     - 952 ps (1.05 GHz); ``constraints/func.sdc``
     - 870 ps (1.15 GHz); ``constraints/func_2_1.sdc``, 2.0's with the period the only change
     - g21-1
   * - synthesis
     - at 952 ps, default effort; 99,501 cells, 20,473 um2
     - at 870 ps, high effort (the default missed the estimate by 36 ps, high by 20); 98,550 cells, 20,425 um2
     - g21-1
   * - pins
     - placed by the floorplan stage's rules
     - taken from 2.0's committed abstract, every one with its layer and box; the LEF equals 2.0's but for its
       obstructions
     - g21-1, g21-8
   * - port buffers
     - BUFx2 at every port
     - BUFx6f at every port (the scheduler inputs were the worst paths with BUFx2)
     - g21-6, g21-7
   * - power grid
     - M7 landing straps in every slot over the channel store, every other slot elsewhere
     - every slot from the channel store to the covariance column (VSS dropped 3.113% at the clock root in that strip
       without it)
     - signoff-9, g21-5
   * - repair margins, recovery
     - setup 30 ps at every stage, hold 20 ps; recovery guard 30 ps
     - setup 10 ps at placement and 20 ps from the tree on, hold 20 ps; recovery guard 15 ps
     - g21-1, g21-6
   * - clock roots
     - core_clk and ring_clk roots BUFx16f, first level BUFx12f
     - core_clk's first level BUFx12, ring_clk's root BUFx12, chosen by trial on an extracted layout
       (``make root-trial-2.1``) for 2.0's mean arrival
     - g21-2, g21-3, g21-7, g21-8
   * - threshold voltages
     - 7,266 SLVT of 117,126 cells (6.2%)
     - 10,733 SLVT of 116,873 cells (9.2%); 32.5% at placement, 35.7% on the routed database before the recovery
     - g21-8
   * - setup and hold margin for the SoC
     - at least 25 ps and 6 ps
     - at least 10 ps and 6 ps; the SoC re-times the block at 870 ps with the 2.1 views
     - signoff-10

Targets
~~~~~~~

The same locked limits as 1.0 to 2.0, and the grade's own goals and checks. Figures are from run signoff-10 (the
whole sign-off run of release 2.1 with ``--record``, on the layout of g21-8), unless another run is named.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - core_clk period
     - at most 870 ps
     - 870 ps
     - signoff-10 goals
   * - setup slack, func and shift, SS/TT/FF
     - at least 10 ps
     - +11.7 ps (func, SS, sch_req_tag[0] to u_sched.pin_request[14])
     - signoff-10 slack, goals
   * - hold slack, func and shift, SS/TT/FF
     - at least 6 ps
     - +13.9 ps (FF, u_align.rot_data[101] to the scan input of u_cov.prod_phase[1])
     - signoff-10 slack, goals
   * - die area
     - at most 32,641 um2 (2.0's die)
     - 32,640.7 um2 (228.528 x 142.83 um)
     - signoff-10 goals
   * - abstract against 2.0's
     - same size and pins, obstructions aside
     - equal: size, class and all 381 pins by name, direction, layer and shape
     - g21-8, ``make dropin-2.1``
   * - mean clock arrival at the registers, SS and FF
     - within 3 ps of 2.0's
     - core_clk -1.7 and -0.9 ps, ring_clk +0.3 and -0.7 ps
     - g21-8, ``make dropin-2.1``
   * - static IR drop, the specification's SRAM power
     - at most 3% per rail
     - VDD 2.89% (20.3 mV), VSS 2.87% (20.1 mV)
     - signoff-10 ir
   * - SLVT share
     - at most 35%
     - 9.2% on the final layout
     - g21-8, ``make final-checks-2.1``
   * - scan
     - every functional flop in 24 chains within one flop
     - 13,921 flops in 24 chains of 580 to 581, one lockup latch; shifted on the final netlist
     - g21-8, ``make final-checks-2.1``
   * - equivalence of the final netlist with the 2.1 RTL
     - proved
     - equivalent (50 s)
     - g21-8, ``make equiv-2.1``
   * - throughput and decisions
     - as 1.1
     - 31,932 and 31,928 lane-cycles; every bench and gatesim item passed on the RTL, the synthesized and the final
       netlists
     - signoff-10 bench, gatesim
   * - static IR drop, SRAM power scaled by 952/870 (estimate)
     - at most 3% per rail
     - VDD 2.96% (20.7 mV), VSS 2.89% (20.2 mV)
     - ``make ir-scaled-2.1`` on g21-8, release-7
   * - release run from a clean clone
     - SIGNOFF PASS with the release bars
     - 30 checks passed, record 20 of 20, layout byte-identical with g21-8
     - release-7
   * - 1.0, 1.1, 1.2 and 2.0 from the 2.1 sources
     - byte for byte
     - DEFs, netlists, SPEF and views equal, GDS equal in layout
     - rebuild-2

What is open in 2.1
~~~~~~~~~~~~~~~~~~~

- The setup margin is 1.7 ps over the goal, at a scheduler input, and the SoC's margin on the block is now 10 ps
  (design review, S21-8).
- The scaled-SRAM drop leaves 0.04% on VDD, at a clock buffer (Power grid, section Release 2.1).
- The clock insertion rests on sizes chosen by trial on an extracted layout (S21-7); core_clk's mean is 1.7 ps under
  2.0's at SS.
- SLVT is 35.7% on the routed database before the recovery; only the placement (32.5%) and the final layout (9.2%)
  are checked (S21-6).
- Power and leakage rose over 2.0's, with no goal (S21-10). The SRAMs' power and timing remain estimates.
- Sign-off's drc checks a draw of the die's windows. The whole runs ran the default draw (69 of 345), and nine more
  draws on the layout of g21-8 (drc-4) brought the ten to 248 of the 345 windows, all passing. The 97 windows never
  drawn, listed in ``runs/drc-4.rst``, lie mostly over the channel store's and the covariance store's macro columns.
- The rtl check leaves 1,455 of 43,309 compare points to random simulation.

Release 2.0
-----------

Release 2.0 is the 1.1 function laid out anew for the SoC's next full mask set, on a die 10.1% smaller than that of
1.0 to 1.2 (228.528 x 142.83 um against 241.056 x 150.66 um). The SoC holds four instances of the block, and each
saves that area. The RTL, bench, model and design file are 1.1's (``eco/``), with LANES = 2 and the 20 SRAMs in 1.0's
banking, memory map and read latencies, and every limit of the block stands. Since every layer is new, 2.0 also
settles what the metal-only releases had to leave. The seven rank-limit flops of 1.1 are in the chains, the west pins
are in bus order, scan_en is timed in shift mode, and the threshold recovery keeps the port buffers at their
threshold. The flow's 2.0 values stand in ``flow/settings_2_0.tcl`` with 1.0's values as the defaults, and
``make flow-2.0`` builds the layout under ``build/release_2.0``.

The layout is that of run d20-2, built from the sources of commit 32bdf03, and its hand-off views were committed in
197ab22. The whole sign-off run of ``signoff/sunshiner_srs_2_0.toml`` with ``--record`` is run signoff-8
(``runs/signoff-8.rst``), on the sources of 197ab22, and commit 28610d3 records it. It gave SIGNOFF PASS with 29
checks passed and 5 not applicable in 49 minutes, and met the configuration's eight goals. The release run from a
clean checkout, release-6, gave SIGNOFF PASS with the release bars and the leakage target in 63 minutes, its layout
byte-identical with d20-2 (section Release run below). Run rebuild-1 rebuilt 1.0, 1.1 and 1.2
from the 2.0 sources, byte for byte but for the GDS date records. The floorplan, the power grid and the integration
notes each have a section Release 2.0.

.. figure:: layout_2_0.png
   :alt: Release 2.0 routed

   The routed 2.0 block (228.5 x 142.8 um), made by ``make picture-2.0`` from the layout of run d20-2 (commit
   32bdf03). The channel store's 16 SRAMs stand in four columns on the west, the covariance store's three east of
   the middle and the capacity store in the east, with the lanes, sequencer and ports around them.

Changes from 1.2
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - what
     - 1.2
     - 2.0
     - run
   * - outline
     - die 241.056 x 150.66 um (36,317 um2), core 236.736 x 146.34 um, 542 rows of 4,384 sites, 62.95% utilization
       at the floorplan
     - die 228.528 x 142.83 um (32,641 um2, -10.1%), core 224.208 x 138.51 um, 513 rows of 4,152 sites (70%,
       rounded down, kept as numbers), 70.27% utilization at the floorplan and 71.67% at the first placement
     - fp-1
   * - macros
     - covariance store at x 135.528 um, leaving an east face of 18.49 um after the channel store; capacity store at
       x 214.536 um
     - east face of at least 18 um, sized from its content, so the covariance store moves east from 129.264 to
       135.04 um; channel store at the same x, centred on the shorter core; capacity store at x 202.008 um
     - fp-1
   * - placement
     - target density 0.68, densest region at most 80% (sequencer, 66.1%)
     - target density 0.80, densest region at most 85% (ingest_strip, 78.4%); lane band 28.25 um wide (40.29 um)
     - fp-1
   * - west pins
     - 156 ch\_ pins in the pin placer's order, not in bus order, y 105.708 to 140.94 um
     - 156 ch\_ pins in bus order on M4, ch_data[0] southernmost, every 0.864 um (18 M4 tracks), y 4.476 to
       138.396 um
     - fp-1, ``make checks-2.0`` on d20-2
   * - power grid
     - M8 and M9 straps 1.6 um, M9 over the core (y 2.15 to 148.51 um); bump sources 39 points under 15 VDD bumps
       and 48 under 20 VSS bumps
     - M8 and M9 straps 1.7 um (2.0 um failed), M9 from die edge to die edge (y 0 to 142.83 um); the same 39 and
       48 source points, the five north VSS bumps feeding the mesh through the M9 extension
     - fp-1, ``make final-checks-2.0`` on d20-2
   * - scan
     - 13,914 flops in 24 chains of 579 to 580, the seven rank-limit flops of 1.1 out of the chains
     - 13,921 flops in 24 chains of 580 to 581, the seven rank-limit flops chained; as before one lockup latch,
       and the reset synchronizers' first stages and the 141 spare flops out of the chains
     - d20-2
   * - constraints
     - scan_en held at 1 by case analysis in shift mode, so its tree is not timed
     - scan_en timed in shift mode (``constraints/shift_2_0.sdc``) with the test inputs' 4,000 ps of the 10 ns tester
       cycle; its tree of 637 cells met setup by at least 5.28 ns at SS and hold by at least 126 ps at FF before the
       recovery
     - d20-2
   * - threshold voltages
     - recovery on the 1.1 layout, port buffers swapped with the rest (324 of 327); 67,489 cells swapped, SLVT 7.4%
       (8,257 of 111,020)
     - recovery on the new routed layout with the 355 port buffers kept (334 LVT, 21 SLVT); 78,694 cells swapped,
       SLVT 6.2% (7,266 of 117,126)
     - recover-1, d20-2
   * - repair margins
     - setup 5, 10 and 5 ps at placement, clock tree and routing; hold 12 ps
     - setup 30 ps at placement, clock tree and routing; hold 20 ps at clock tree and routing
     - fp-1, d20-1, d20-2
   * - cells and area
     - 111,020 standard cells, 15,658.9 um2 of cells, utilization 66%; 4,022 hold buffers
     - 117,126 standard cells, 16,175.4 um2 of cells, utilization 75.8%; 10,804 hold buffers
     - signoff-7, signoff-8, d20-2

The bench, model, registers, ports and port budgets, clocks, modes, uncertainty and on-chip variation are those of
1.1 and 1.2. The clock tree is new, and the mean arrival of core_clk's registers at SS moves from 224.3 to 230.6 ps
(integration notes, section Release 2.0).

Targets
~~~~~~~

The same locked limits as 1.0 to 1.2, and the derivative's own goals and checks. Figures are from run signoff-8 (the
whole sign-off run of release 2.0 with ``--record``, on the layout of d20-2), unless another run is named.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - die area
     - <= 32,750 um2
     - 32,640.7 um2 (228.528 x 142.83 um), 10.1% below 1.2's 36,317.5 um2
     - signoff-8 goals
   * - setup slack, func and shift, SS/TT/FF
     - >= 25 ps (the SoC's margin since 1.1)
     - +35.0 ps (func, SS, lane 1's reciprocal, u_solve.u_recip.divisor_q[1][6] to rem_q[2][11])
     - signoff-8 slack, goals
   * - hold slack, func and shift, SS/TT/FF
     - >= 6 ps
     - +9.1 ps (shift, FF, scan_in[10] to the head of chain 10, u_cov.prod_ii[3][3]); func at FF +17.8 ps
     - signoff-8 slack, goals
   * - power_mw, leakage_power_mw (TT, with SRAMs)
     - not above 1.2's 165.623, 2.7325
     - 165.620 mW, 2.7299 mW
     - signoff-8 goals
   * - standard cells' leakage at SS
     - not above 1.2's 1.157 mW
     - 1.1544 mW, 99.8% of 1.2's 1.1568 mW (0.1519 mW at TT)
     - release-6, ``make leakage-2.0``
   * - static IR drop
     - <= 3% (2.7% aimed)
     - VDD 2.63% (18.4 mV), VSS 2.52% (17.7 mV); estimated 2.58% and 2.48%
     - signoff-8 ir; power grid document, section Release 2.0
   * - SLVT share
     - <= 35%
     - 25.3% placed, 6.2% final (7,266 of 117,126 cells)
     - d20-2, ``make checks-2.0``, ``make final-checks-2.0``
   * - withdrawn 256x64 shape
     - absent
     - absent from netlist, DEF and GDS
     - d20-2, ``make final-checks-2.0``
   * - utilization at the first placement
     - 70 +-2%
     - 71.67%
     - d20-2, ``make checks-2.0``
   * - region density after detailed placement
     - <= 85%
     - 78.4% (ingest_strip)
     - fp-1, ``make checks-2.0``
   * - west pins
     - bus order
     - 156 ch\_ pins from ch_data[0] in the south, 0.864 um apart
     - d20-2, ``make checks-2.0``
   * - scan
     - every functional flop, 24 chains within one flop
     - 13,921 flops in 24 chains of 580 to 581, one lockup latch, every chain shifted on the final netlist
     - d20-2, ``make final-checks-2.0``
   * - routing
     - no overflow, no violation, signals M1 to M7
     - 0 tracks, 0 violations, 0 nets above M7
     - d20-2; signoff-8 routing
   * - DRC, LVS
     - clean
     - pass; ten draws checked 246 of the die's 345 windows; LVS traced to cell pins
     - signoff-8 drc, lvs; drc-3
   * - netlist equals the patched RTL
     - proved
     - the equivalence checker proves the final netlist equal (``make equiv-2.0``); sign-off's equiv passes, rtl
       leaves 1,412 of 43,309 points to 20,000 random cycles
     - d20-2; signoff-8 equiv, rtl
   * - decisions bit-exact to the model
     - every run
     - bench 16 of 16 items (12 runs), gatesim 24 of 24
     - signoff-8 bench, gatesim
   * - search cycles x lanes, stream interval x lanes
     - <= 33,400
     - 15,966 x 2 = 31,932, 15,964 x 2 = 31,928
     - signoff-8 bench workload
   * - channel-store read latency, alignment recursion
     - <= 3, <= 6 cycles
     - held by assertions in every bench run
     - signoff-8 bench
   * - line and branch coverage
     - >= 90%
     - 99.95% lines, 99.87% branches
     - signoff-8 coverage
   * - mutants caught (all, control)
     - >= 85%, >= 70%
     - 29 of 30, 18 of 20 (the same three survivors as 1.2)
     - signoff-8 mutants
   * - committed views equal the rebuilt ones
     - equal
     - LEF, Liberty SS and FF, SDC: 4 of 4
     - signoff-8 rebuilt
   * - 1.0, 1.1 and 1.2 rebuilt from the 2.0 sources
     - byte for byte
     - every DEF, netlist, SPEF and view equal; the GDS equal but for their date records
     - rebuild-1

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict and figures
   * - fp-1
     - the 2.0 floorplan, grid and placement, judged at placement and global route, in three steps on the sources of
       32bdf03 (``runs/fp-1.rst``)
     - step 1 failed at the grid, since straps of 2.0 um left 0.7 um where the tech LEF asks 1.0 um, and 1,001 vias
       from M5 to M8 were left out, which cut the 20 SRAMs off; straps now 1.7 um. Step 2 placed at +19.7 ps with
       1.0's setup margin of 5 ps; margin now 30 ps. Step 3, kept: placed setup +60.5 ps, hold +12.4 ps, densest
       region 78.4%, 0 overflow in the global routes of d20-1 and d20-2
   * - d20-1
     - the first full 2.0 layout through detailed routing and extraction, hold margin 15 ps (``runs/d20-1.rst``)
     - 0 overflow, 0 router violations; extracted setup +50.0 ps at SS, hold +5.4 ps at FF, under the SoC's 6 ps;
       hold margin now 20 ps
   * - d20-2
     - the release 2.0 layout, hold margin 20 ps, with the threshold recovery, final stage, GDS, views, checks and
       equivalence (``runs/d20-2.rst``)
     - 0 overflow, 0 router violations, 23,539 um2 of cells and macros (76%); extracted +42.8 ps setup and +9.7 ps
       hold before the recovery, +30.0 and +15.5 ps after it; 78,694 cells swapped, SLVT 6.2%; project's checks and
       equivalence pass
   * - signoff-8
     - the whole sign-off run of release 2.0 with ``--record`` on d20-2, sources of 197ab22 (``runs/signoff-8.rst``)
     - SIGNOFF PASS, 29 checks, 5 not applicable, 49 minutes; the eight goals met: die 32,640.7 um2, setup +35.0 ps,
       hold +9.1 ps, 165.620 mW, leakage 2.7299 mW; IR drop 2.63% and 2.52%
   * - rebuild-1
     - 1.0, 1.1 and 1.2 rebuilt from the 2.0 sources, ``make gds views eco-gds eco-views recover-final recover-gds
       recover-views`` in a clean clone of 197ab22 with ``build/`` empty (``runs/rebuild-1.rst``)
     - every DEF, netlist, SPEF and the views byte-identical with the working layouts of pd-6, eco-1 and recover-1,
       which equal those of their release runs; the three GDS equal but for their date records (213, 213 and 291),
       and ``strmcmp`` found no difference; 1,459 s for all three layouts and views
   * - release-6
     - ``make signoff-2.0 SIGNOFF_FLAGS=--release`` from a clean clone of 28610d3 (``runs/release-6.rst``)
     - SIGNOFF PASS with the release bars, 30 checks, 4 not applicable, record 20 of 20, goals 8 of 8; leakage target
       passed (1.1544 mW at SS); layout byte-identical with d20-2; 63 minutes
   * - drc-3
     - nine more drc draws on d20-2, seeds 21 to 29 (``runs/drc-3.rst``)
     - every draw passed; with signoff-8's default draw, 246 of the 345 windows checked, 99 never drawn (listed in
       the record)
   * - ci-2
     - ``.ci/run`` from a clean clone of 2fa4680 with an empty HOME (``runs/ci-2.rst``)
     - every step passed in 19.3 minutes, the 2.0 step included; the layouts of 1.0, 1.1, 1.2 and 2.0 equal the
       working and release ones

Release run
~~~~~~~~~~~

The release run of 2.0 is run release-6, ``make signoff-2.0 SIGNOFF_FLAGS=--release`` from a clean clone with
``build/`` empty (``runs/release-6.rst``). From a clone of 28610d3 at the pinned 8 threads it rebuilt the layout of
d20-2 byte for byte (routed and final DEF, final netlist, SPEF; the GDS but for its date records; the four views
equal the committed ones) and gave SIGNOFF PASS with the release bars: 30 checks passed, 4 not applicable (frozen,
antenna, levels, faults), record 20 of 20, goals 8 of 8, in 63 minutes. The leakage target passed: the standard
cells' leakage at SS is 1.1544 mW, 99.8% of 1.2's 1.1568 mW. Release 2.0 is identified by commit c36c9de, which records
release-6 (no tag).

Views
~~~~~

Views of 2.0, in ``views/release_2.0/`` (SHA-256 of d20-2's build, which sign-off's rebuilt check holds). Their
manifest names commit 41b2d2e, which changes only a make target's name against 32bdf03.

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256
     - against 1.2
   * - sunshiner_srs.lef
     - ``bad809a1f44bea2bffa09636d02675aaceb783a94636a8970b71977adb513e8d``
     - new: the 2.0 outline, every pin moved, the west pins in bus order, M9 supply pins to the die edges
   * - sunshiner_srs_slow.lib
     - ``68b212d8a352589cbb6ebe79157d86b7de3655954e00622397ccfec02df85f51``
     - new: the block's arcs at SS
   * - sunshiner_srs_fast.lib
     - ``809cb37485e619cbbeb7fda76dd04b2fac7768ce6753027ee48687d2870522eb``
     - new: the block's arcs at FF
   * - sunshiner_srs.sdc
     - ``0e396231012b05b6935f158b3c444b1d7865a7d182c1007a429c7dd78b90d40d``
     - the same budgets and exceptions; only the reference register of each clock's port budgets differs

The GDS, the final netlist and the SPEF of each corner stay build products of ``make views-2.0``.

What the SoC must do to take 2.0 (integration notes, section Release 2.0): take the new LEF, Liberty, SDC and GDS,
with the new outline, pin positions, M9 supply pins and clock insertion. The estimator's outputs must meet the west
pins in bus order at y = 4.476 + 0.864 n um. The function, registers, ports and budgets are 1.1's. The tester may
switch scan_en between shift and capture within its 4,000 ps, and the SoC must hold it at 0 in operation. Time the
block with the 2.0 views, since the recovery leaves many paths near its 30 ps guard, as in 1.2 (design review, E2-1).

Rebuilding
~~~~~~~~~~

``make signoff-2.0`` builds the patched RTL's synthesis, the 2.0 layout, its checks, views and picture, then the
whole sign-off run of ``signoff/sunshiner_srs_2_0.toml`` beside sign-off's power check at SS, and last the leakage
target. ``SIGNOFF_FLAGS=--release`` makes it a release run. The steps are ``make eco-synth floorplan-2.0 pdn-2.0
place-2.0 cts-2.0 route-2.0 routed-2.0 recover-2.0 final-2.0 gds-2.0 views-2.0 checks-2.0 final-checks-2.0
picture-2.0 power-ss-2.0 leakage-2.0``. ``make equiv-2.0`` proves the final netlist equal to the patched RTL with the
equivalence checker. ``make views-2.0-commit`` writes the committed views, and ``make doc-pins-2.0 LAYOUT=<run>`` the
pin tables of ``doc/pins_2_0.rst``.

What is closed
~~~~~~~~~~~~~~

Closed for release 2.0 (layout d20-2, sources of commit 32bdf03, views of 197ab22): the outline and its cap, the
floorplan, grid, placement, routing, threshold recovery, final stage, GDS and views, the project's checks on the
placement and the final layout, the equivalence of the final netlist, the 2.0 configuration with its goals, the whole
sign-off run signoff-8 with ``--record``, the review rows D20-1 to D20-8 (``doc/design_review.rst``), the rebuild of
1.0, 1.1 and 1.2 from the 2.0 sources (rebuild-1), and the floorplan, power grid, integration and release notes.

On the 2.0 layout, four open items of the earlier releases are closed. The west pins are in bus order (1.0). The
change of scan_en between shift and capture is timed in shift mode (1.0). The seven rank-limit flops are in the
chains (1.1). The port buffers keep their threshold, and an output drives large loads as in 1.1. For example,
ring_out_data[36]'s rise transition at 92 fF is 572 ps at SS, against 703 ps in 1.2 (E2-7). The layouts of 1.0, 1.1
and 1.2 keep these items as they were.

Open items
~~~~~~~~~~

- DRC: the ten draws checked 246 of the 345 windows; the 99 never drawn lie mostly over the SRAM columns and are
  listed in ``runs/drc-3.rst``.
- The standard cells' leakage at SS meets 1.2's by 0.0024 mW (1.1544 against 1.1568 mW, release-6).
- The power goal is met by 0.003 mW, and the IR drop of VDD is 2.63% against the 2.7% that the grid was sized for.
  The M8 and M9 straps are already as wide as their 2.7 um slots allow under the tech LEF's spacing and cut rules
  (design review, D20-8).
- The recovery spends the setup slack down to its 30 ps guard, as in 1.2. 51,459 candidates lie between 30 and
  60 ps (d20-2), so the SoC must time the block with the 2.0 views (E2-1).
- The margins of 30 ps setup and 20 ps hold (D20-6, D20-7) cost cells. 2.0 holds 6,106 more standard cells than 1.2,
  and its flow put in 6,782 more hold buffers.
- The extracted layout reads about 10 ps less hold than the global routes (9.6 ps in d20-1, 10.3 ps in d20-2,
  against about 4 ps in 1.0). It has not been traced path by path (D20-7).
- The first stages of the two reset synchronizers (u_core_rst.s1 and u_ring_rst.s1) stay out of the chains, as in
  1.0, since a chain through a reset synchronizer's first stage fails the crossing check (D20-5).
- How the 3% drop limit is shared between the SoC and the block is still to be set, as for 1.0.
- The SRAMs are the kit's black boxes, timed typical only, with estimated power and typical leakage (E2-4).
- The rtl check leaves 1,412 of 43,309 points in the lanes' projection to random simulation.
- The three mutant survivors are those of 1.2, each changing only what the interface leaves free, or nothing at the
  ports. Stuck-at coverage was not measured.
- The open items of 1.2, 1.1 and 1.0 below, but for those closed on the 2.0 layout.

Release 1.2
-----------

Release 1.2 is the block's leakage recovery. 67,489 of the 111,020 standard cells of the routed 1.1 layout moved to
a higher threshold voltage where their setup slack at SS allowed it (52,836 LVT to RVT, 11,532 SLVT to LVT, 3,121
SLVT to RVT), and the SLVT cells fell from 22,910 (20.6%) to 8,257 (7.4%). A kit cell's three threshold versions
have the same size, pins and obstructions, so no cell was added, removed or moved, no net was routed again, and
every metal and via mask of 1.1 stays. Only the threshold implant layers, the GDS and the timing views change. The
RTL, bench and model are 1.1's. ``make recover`` (``recover/recover.tcl``) made the swap on the 1.1 database in run
recover-1. The standard cells' leakage at SS fell to 48.6% of 1.1's (1.157 against 2.382 mW, sign-off's power check
at SS with the bench's workload), and at TT to 46.4% (0.154 against 0.333 mW).

The whole sign-off run of ``signoff/sunshiner_srs_1_2.toml`` with ``--record`` is run signoff-7
(``runs/signoff-7.rst``), on the sources of commit e5d8422. The release run release-4 (``runs/release-4.rst``)
cloned commit d7d4a92 into an empty folder, rebuilt 1.0, 1.1 and 1.2 byte for byte and gave SIGNOFF PASS with the
release bars (31 checks, 3 not applicable, record 20 of 20) and the leakage target in 60 minutes. The commits
between e5d8422 and d7d4a92 change documents, records and, in d7d4a92, the make target ``signoff-1.2``, which now
also builds the patched RTL's synthesis that sign-off reads. The first release attempt had found it missing.
Release 1.2 is identified by the commit that records release-4, f79ff75. The repository holds no tag for it. The
swap, its guard and what the SoC must do to take 1.2 are in the integration notes (section Release 1.2),
``runs/power-1.rst`` and ``runs/recover-1.rst``.

.. figure:: vt_layout.png
   :alt: Release 1.2 by threshold voltage

   The 1.2 layout (top) and the 1.1 layout (bottom) by threshold voltage, made by ``make recover-picture`` from the
   layouts of recover-1 and eco-1. RVT cells are green, LVT amber, SLVT red and SRAMs grey. The SLVT cells left in
   1.2 sit in the lanes' projection and solver and in the alignment unit, whose multiplier paths set the clock.

Masks changed: the threshold implant layers only, 97/0 (SLVT) and 98/0 (LVT); the kit's RVT cells carry no
implant layer. Every metal and via mask of 1.1 (M1 to M9, V1 to V8) and every other layer stays: the DEF is equal
outside the masters of the swapped components, and the twins' layouts differ on no other drawn layer
(``make recover-masks``, run recover-1).

Targets
~~~~~~~

The same locked limits as 1.0 and 1.1, and the swap's own targets. Figures are from run signoff-7 (the whole
sign-off run of release 1.2 with ``--record``, on the layout of recover-1), unless another run is named.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - cells added, removed, moved; nets rerouted
     - 0 each
     - 0, 0, 0; 0 (67,489 cells resized: threshold swaps)
     - signoff-7 frozen, goals
   * - logic, placement, pins, pin order, outline, clock tree, M1 to M9 and V1 to V8
     - as in 1.1
     - unchanged
     - signoff-7 frozen
   * - masks changed
     - threshold implants only
     - implant layers 97/0 (SLVT) and 98/0 (LVT) only; DEF equal but for the masters
     - recover-1 (``make recover-masks``)
   * - standard cells' leakage at SS
     - <= 60% of 1.1's
     - 1.1568 mW, 48.6% of 2.3818 mW
     - power-1 and ``make recover-power-ss``, ``make recover-leakage``
   * - standard cells' leakage at TT (power corner)
     - reported
     - 0.1545 mW, 46.4% of 0.3330 mW
     - signoff-7 power, ``make recover-leakage``
   * - leakage_power_mw, power_mw (TT, with SRAMs)
     - not above 1.1's (2.911, 166.878)
     - 2.733 mW, 165.6 mW
     - signoff-7 goals
   * - setup slack, func and shift, SS/TT/FF
     - >= 25 ps (1.1's margin for the SoC)
     - +28.0 ps (func, SS)
     - signoff-7 slack, goals
   * - hold slack, func and shift, SS/TT/FF
     - >= 6 ps (1.1's +6.3 ps)
     - +7.5 ps (FF)
     - signoff-7 slack, goals
   * - SLVT share
     - <= 35%
     - 7.4% (8,257 of 111,020)
     - ``make recover-checks``
   * - netlist equals the patched RTL
     - proved
     - the equivalence checker proves the 1.2 netlist equal (``make recover-equiv``, tool layer in ``tools/``);
       sign-off's equiv passes, rtl proves all but 1,400 of 43,310 points and simulates those
     - recover-1; signoff-7 equiv, rtl
   * - clock insertion
     - as 1.1
     - mean arrival at the registers within 0.3 ps of 1.1's at SS and FF
     - final stage of recover-1
   * - IR drop
     - <= 3%
     - 2.62% (18.3 mV)
     - signoff-7 ir
   * - DRC
     - clean
     - pass on every draw; with 1.1's, the draws checked 298 of 400 windows and 41 of the 46 windows of the 1.1 ECO's
       wires
     - signoff-7 drc; drc-2
   * - release run from a clean checkout
     - SIGNOFF PASS
     - SIGNOFF PASS with the release bars, 31 checks, 3 not applicable, record 20 of 20, leakage target passed; 60
       minutes; layouts byte-identical with the working ones (a first attempt found the patched synthesis missing from
       the target, now fixed)
     - release-4
   * - CI (``.ci/run``) with the 1.2 step, from a clean clone
     - about 30 minutes
     - 16.7 minutes at 388a814 and 15.7 at 6b70002, passed; 1.0, 1.1 and 1.2 layouts byte-identical with the working
       ones
     - ci-1
   * - 1.0 and 1.1 still sign off on the final sources
     - SIGNOFF PASS
     - 1.0: 29 checks, 5 not applicable (lock run on its own: pass); 1.1: 31 checks, 3 not applicable, record 20 of
       20; each layout byte-identical
     - release-3, release-5

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict and figures
   * - power-1
     - sign-off's power at TT (signoff-6) and at SS (``--only power -D power_corner=SS``) on 1.1 (``runs/power-1.rst``)
     - 1.1's standard cells leak 0.333 mW at TT and 2.382 mW at SS; SRAMs 2.578 mW at both
   * - recover-1
     - the swap on eco-1's database, its final stage, GDS, views, masks and census (``runs/recover-1.rst``)
     - 67,489 cells swapped, SLVT 22,910 -> 8,257 (7.4%); guard 30 ps at SS in the stage's timing; only the implant
       layers change; sign-off's power check at SS: 48.6% of 1.1's standard-cell leakage
   * - signoff-7
     - the whole sign-off run of release 1.2 with ``--record`` on recover-1 (``runs/signoff-7.rst``)
     - SIGNOFF PASS, 30 checks, 4 not applicable; setup +28.0 ps, hold +7.5 ps, 165.6 mW and leakage 2.733 mW at
       TT (1.1: 166.9 and 2.911), IR drop 2.62%; frozen: no metal or via changed, 0 cells added, removed or moved, 0
       nets rerouted
   * - drc-2
     - sign-off's drc on further draws on the 1.2 layout (``runs/drc-2.rst``)
     - pass on ten draws on 1.2; with 1.1's three, 298 of 400 windows and 41 of the 46 windows of the 1.1 ECO's
       wires checked; five of them unchecked, listed
   * - release-4
     - ``make signoff-1.2 SIGNOFF_FLAGS=--release`` from a clean checkout of d7d4a92 with ``build/`` empty
       (``runs/release-4.rst``)
     - SIGNOFF PASS with the release bars, 31 checks, 3 not applicable, record 20 of 20; leakage target passed;
       layouts byte-identical with recover-1; 60 minutes (a first attempt, from 837136c, found the patched synthesis
       missing from the target)
   * - release-3
     - ``make signoff SIGNOFF_FLAGS=--release`` (1.0) from a clean clone, on release 1.2's sources (``runs/release-3.rst``)
     - SIGNOFF PASS, 29 checks, 5 not applicable (lock, run on its own: pass); layout byte-identical with pd-6
   * - release-5
     - ``make signoff-1.1 SIGNOFF_FLAGS=--release`` (1.1) from a clean clone of 74bb447, on release 1.2's final sources
       (``runs/release-5.rst``)
     - SIGNOFF PASS, 31 checks, 3 not applicable, record 20 of 20; layout byte-identical with eco-1; 62 minutes
   * - ci-1
     - ``.ci/run`` from a clean clone of 388a814 with an empty HOME (``runs/ci-1.rst``)
     - passed in 16.7 minutes, the 1.0, 1.1 and 1.2 layouts byte-identical with the working ones (the CI run
       before it failed on a step order under ``make -j3``, fixed in 388a814)

Views
~~~~~

Views of 1.2, in ``views/release_1.2/`` (SHA-256 of recover-1's build, which sign-off's rebuilt check holds):

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256
     - against 1.1
   * - sunshiner_srs.lef
     - ``82be5da458a7d666027ea7098b076bc7c3d83a187924a3ab984380670f98b259``
     - byte-identical
   * - sunshiner_srs_slow.lib
     - ``ec516d4dd91e29f867ac79cb4216f078215fc06e67c6d706340b638e3a19991e``
     - new: the block's arcs at SS
   * - sunshiner_srs_fast.lib
     - ``2a7d5ec07f13750bf7e23cf11a880fdf071b06098753e3a4092d33816681626c``
     - new: the block's arcs at FF
   * - sunshiner_srs.sdc
     - ``2534cb59ad3cd58e37270eddb1fdb1e33be91e1482733be1b2b982387d54f327``
     - the same budgets; the ring ports' reference register is the one now nearest the mean clock arrival

What the SoC must do to take 1.2 (integration notes, section Release 1.2): take the new Liberty views and leakage
figures and the new GDS; the LEF, pins and pin order, outline, power grid and bumps, port budgets and clock insertion
(within 0.3 ps) are unchanged. Time the block with the 1.2 views: the swap leaves the 25 ps of setup at SS that 1.1
left the SoC, but most paths now lie near it (design review, E2-1).

Rebuilding
~~~~~~~~~~

``make signoff-1.2`` rebuilds 1.1 as ``make signoff-1.1`` does, runs the swap, its final stage, GDS, views, checks,
mask report, census and picture, then the whole sign-off run of ``signoff/sunshiner_srs_1_2.toml`` beside
sign-off's power check at SS, and last the leakage target. ``SIGNOFF_FLAGS=--release`` makes it a release run. The
steps are ``make recover recover-final recover-gds recover-views recover-checks recover-masks recover-census
recover-picture recover-equiv recover-power-ss recover-leakage``. ``make recover-views-commit`` writes the committed
views, and ``make measure-1.1 MEASURE_1_1=<run>`` measures 1.1 again (``recover/leakage_1_1.json``).

What is closed
~~~~~~~~~~~~~~

Closed for release 1.2 (layout recover-1, sources of commit e5d8422): the measurement of 1.1 (run power-1), the swap
stage and its final stage, GDS and views (``views/release_1.2/``), the mask report, the census by unit, the picture,
the leakage check with its self-test, the 1.2 configuration with its [frozen] table and goals, the whole sign-off run
signoff-7 with ``--record``, the release run release-4 from a clean checkout, the review rows E2-1 to E2-7
(``doc/design_review.rst``), and the release and integration notes.

CI runs the swap on the 1.1 layout that it made and proves the 1.2 netlist equal to the patched RTL (``make
ci-recover``), beside the function checks, which ``make ci`` now runs in three jobs. ``.ci/run`` passed from a clean
clone of 388a814 with an empty HOME in 16.7 minutes, its layouts byte-identical with the working ones (run ci-1). A
second run from a clean clone of 6b70002 passed in 15.7 minutes. The first CI run with the 1.2 step had failed after
344 s, because under ``make -j3`` the scan chain check started before the flow had written the chain report
(``runs/ci-1.rst``).

The whole 1.0 sign-off run on release 1.2's sources (``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, run
release-3) gave SIGNOFF PASS, its layout byte-identical with pd-6. So did the whole 1.1 sign-off run on the final
sources (``make signoff-1.1 SIGNOFF_FLAGS=--release`` from a clean clone of 74bb447, run release-5), with 31 checks,
3 not applicable, record 20 of 20, in 62 minutes, its layout byte-identical with eco-1.

The final stage's report timed the shift scenes without parasitics (review E2-3). It was fixed after the release run,
in 5533c6a, and now times them with the extracted wires. This changed the report only: the layouts, netlists and
parasitics of 1.0, 1.1 and 1.2 came out byte-identical (run final-1).

Open items
~~~~~~~~~~

- DRC: ten draws on the 1.2 layout (the default and seeds 3 to 11) and release 1.1's three checked 298 of the 400
  windows and 41 of the 46 windows that the 1.1 ECO's wires cross. Five of those 46 (over the SRAM columns' north
  ends and the covariance store), and 102 windows in all, were not checked by any draw (``runs/drc-2.rst`` lists
  them).
- The slack above the guard is spent. About 53,000 cells lie within 30 ps of it, so a top-level effect beyond the
  25 ps that the guard keeps fails many paths at once (design review, E2-1). The SoC must time the block with the 1.2
  views.
- The port buffers moved to RVT with the rest. Within the budgets' 5 fF nothing breaks, but an output that drives
  more is much slower than in 1.1, and the port arcs use more of the budgets (E2-7, integration notes, section
  Release 1.2).
- The SRAMs' leakage is typical only, the same 2.58 mW at SS and TT (E2-4).
- The open items of 1.1 and 1.0 below.

Release 1.1
-----------

Release 1.1 adds RANK_LIMIT in CONFIG[10:9], the carrier's cap on the rank of every search (interface page, section
Register ring). At its default of 3 the block answers exactly as release 1.0 does. It is a metal-only ECO on the 1.0
layout of run pd-6, with the spare cells that 1.0 placed. The RTL, model and bench changes are patches in ``eco/``,
which make applies to a copy in ``build/eco/src``, and ``make eco`` wires 50 spare cells into the 1.0 layout and
routes only the 92 changed nets again. The base layers, the placement, the pins and the clock tree of 1.0 stay
(integration notes, section Release 1.1).

The whole sign-off run of its own configuration (``signoff/sunshiner_srs_1_1.toml``) with ``--record`` is run
signoff-6 (``runs/signoff-6.rst``), on the sources of commit 4657d0f: SIGNOFF PASS, 30 checks, 4 not applicable.
The release run release-2 (``runs/release-2.rst``), ``make signoff-1.1 SIGNOFF_FLAGS=--release`` with ``build/``
empty, cloned commit 8bc8e48, rebuilt 1.0's database and the ECO byte for byte, and gave SIGNOFF PASS with the
release bars (31 checks, 3 not applicable, record 20 of 20) in 72 minutes. A first attempt was killed for lack of
memory while other runs shared the machine. Release 1.1 is identified by the commit that records release-2,
b504807. The repository holds no tag for it. The ECO, its spares, hold delay and masks are described in the
integration notes (section Release 1.1) and ``runs/eco-1.rst``, with the spare table in ``doc/eco_spares.rst``.

.. figure:: eco_layout.png
   :alt: Release 1.1 ECO

   The ECO of run eco-1 over the die, made by ``make eco-picture``. The 50 spare cells used are red, the free ones
   grey and the wires of the 92 changed nets blue. The changes are the ring side and the core's copy by the ring pins
   in the north, the capped max rank in the store's east face, and one net east to the capacity store's read
   register.

Targets
~~~~~~~

The same locked limits as 1.0, and the ECO's own targets. Figures are from run signoff-6 (the whole sign-off run of
release 1.1 with ``--record``, on the layout of eco-1), unless another run is named.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0 (94 nets rerouted)
     - signoff-6 frozen, goals
   * - base layers, placement, pins, pin order, outline, clock tree, V7 to M9
     - as in 1.0
     - unchanged
     - signoff-6 frozen
   * - masks changed
     - as few as the change allows
     - M1 to M7 and V1 to V6 (94 nets); M2 and M3 alone was tried and failed
     - eco-1
   * - netlist equals the patched RTL
     - proved
     - equiv passes; rtl proves all but 1,400 of 43,310 points, simulated 64 x 20,000 cycles, 0 differences
     - signoff-6 equiv, rtl
   * - bench on the patched RTL (12 runs, 1.0's decisions at the default limit)
     - every run
     - 12 runs pass; the 1.0 cases (eleven runs, mix now runs both seeds) give 1.0's responses cycle for cycle
     - signoff-6 bench; ``eco/bench.patch``
   * - line and branch coverage
     - >= 90%
     - 99.95% lines, 99.87% branches
     - signoff-6 coverage
   * - mutants caught (all, control)
     - >= 85%, >= 70%
     - 29 of 30, 18 of 20
     - signoff-6 mutants
   * - setup, hold slack, func and shift, SS/TT/FF
     - >= 0
     - +26.0 ps, +6.3 ps (1.0's paths; the ECO's worst: +343.7 ps setup, +16.1 ps hold)
     - signoff-6 slack
   * - shift-mode hold on the new crossing, FF
     - >= 0
     - +34.3 ps and +22.4 ps (7 and 3 spare buffers)
     - eco-1, signoff-6
   * - crossings
     - each listed and of its scheme
     - 9 of 9, the new bits on the listed spare flops
     - signoff-6 crossings
   * - static IR drop, power
     - <= 3%, recorded
     - VDD 2.62%, 166.9 mW
     - signoff-6 ir, power
   * - scan
     - 24 chains within one flop
     - 24 chains of 579 to 580, shifted on the 1.1 netlist; the 7 new flops left out
     - ``make eco-checks``
   * - DRC, LVS
     - clean
     - pass; DRC on 179 of the 400 windows over three draws, 21 of the 46 windows that the ECO's wires cross
     - signoff-6 drc, lvs; drc seeds 1 and 2
   * - search cycles x lanes, stream
     - <= 33,400
     - 31,932 and 31,928 (as 1.0)
     - signoff-6 bench workload

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict and figures
   * - eco-1
     - the ECO on pd-6: spares, hold delay, incremental route (``runs/eco-1.rst``)
     - 40 patch cells and 10 hold buffers from the spares, 92 nets rerouted, 0 router violations; masks M1 to M7
       and V1 to V6 change
   * - signoff-6
     - the whole sign-off run of release 1.1 with ``--record`` on eco-1 (``runs/signoff-6.rst``)
     - SIGNOFF PASS, 30 checks, 4 not applicable; setup +26.0 ps, hold +6.3 ps (1.0's paths), IR drop 2.62% and
       2.52%, 166.9 mW; frozen: 0 cells added, removed, moved or resized
   * - release-2
     - ``make signoff-1.1 SIGNOFF_FLAGS=--release`` from a clean checkout with ``build/`` empty
       (``runs/release-2.rst``)
     - SIGNOFF PASS with the release bars, 31 checks, 3 not applicable, record 20 of 20; layout byte-identical
       with eco-1 but for the GDS date records; 72 minutes

Views
~~~~~

The small views of 1.1 are committed in ``views/release_1.1/`` with their checksums, and sign-off holds each equal to
the one rebuilt from the ECO layout. The LEF abstract and the SDC are those of 1.0, byte for byte. The Liberty
models differ from 1.0's only in small figures of their tables, since the ECO changed the wiring of a few port nets
(ring_in_data[9] and [10]).

For the SoC, 1.1 is a drop-in replacement of 1.0: the same outline, pins and power grid, and the same timing at the
ports within the Liberty's figures. Software that never writes CONFIG[10:9] sees the 1.0 behaviour, except that
CONFIG reads 0x752 after a ring reset where 1.0 reads 0x152.

Rebuilding
~~~~~~~~~~

``make signoff-1.1`` rebuilds 1.0's database, applies ``eco/``, runs the ECO, its checks and views, and the whole
sign-off run of ``signoff/sunshiner_srs_1_1.toml``. ``SIGNOFF_FLAGS=--release`` makes it a release run. The steps are
``make eco-src eco-synth eco-cones eco eco-final eco-gds eco-views eco-checks eco-masks eco-picture``, and ``make
eco-views-commit`` and ``make eco-doc LAYOUT=<run>`` write the committed views and the spare table.

What is closed
~~~~~~~~~~~~~~

Closed for release 1.1 (layout eco-1, sources of commit 4657d0f): the specification of RANK_LIMIT (interface page and
block specification, marked new in 1.1), the RTL, model and bench patches, the ECO stage, the 1.1 views in
``views/release_1.1/``, the spare-cell table, the review rows E1-1 to E1-5 (``doc/design_review.rst``), the whole
sign-off run signoff-6 with ``--record``, and the project's checks on the 1.1 layout (``make eco-checks``: threshold
voltages, withdrawn shape, power sources, the 24 chains traced and shifted on the 1.1 netlist, four-state reset on
the patched RTL and the 1.1 netlist). The unit benches of the sequencer and the ring node pass on the patched RTL.

CI (``make ci``) also runs sign-off's lock, design and bench checks on the patched sources, and the ECO on the layout
that it routed (``make ci-eco``). ``.ci/run`` passed from a clean clone of commit 101619d in 36 minutes, on a machine
that three sign-off runs shared, so above the aim of 30. The ECO in CI wrote the same DEF as eco-1.

The 1.0 sources, flow, constraints, limits, design file and views are untouched, so ``make signoff-1.0`` rebuilds
1.0. The clean rebuilds of release-2 gave the 1.0 database byte for byte as pd-6, and CI's 1.0 checks passed on the
1.1 commits. The whole 1.0 sign-off run was started again on the 1.1 sources (``make signoff
SIGNOFF_FLAGS=--release``). The project's checks passed, and the 11 sign-off checks that had finished (lock to equiv)
passed, when it was stopped to free memory for release-2. It was completed in release 1.2's work as run release-3
(``runs/release-3.rst``): SIGNOFF PASS from a clean clone, 65 minutes, the layout byte-identical with pd-6.

Open items
~~~~~~~~~~

- The ECO changes the masks M1 to M7 and V1 to V6. The two ways tried to keep it on M2 and M3 failed
  (``runs/eco-1.rst``). Holding every other net as special wires in a scratch session was not tried.
- DRC checked 21 of the 46 windows that the ECO's wires cross, over three draws on 1.1. With the draws on the 1.2
  layout, which keeps 1.1's metal, 41 of the 46 are checked (run drc-2).
- The seven new flops are not in scan, so the rank-limit logic is not covered by the chains' stuck-at patterns.
- The bench cannot see, at the ports, that the core uses the default limit between a core reset and its first pull,
  since no search completes in that window. The reset value is proved by the rtl check.
- The sequencer's unit bench drives the limit at its default of 3 only, so the limit in the job counts and the
  override are checked by the top-level bench alone. The ring node's unit bench checks CONFIG[10:9] and the core's
  copy.
- The open items of 1.0 below.

Release 1.0
-----------

Release 1.0 is the hard block ``sunshiner_srs`` at LANES = 2 on ASAP7, core_clk 1.05 GHz (0.952 ns) and ring_clk
250 MHz, 241.056 x 150.66 um with 19 fakeram7_128x64 and one fakeram7_256x32, for the SoC's four instances. It
signed off at the specification's targets. The sources and flow of the release are those of commit 63cbe7d (RTL
frozen at 0549fd7, and release 1.1 leaves it so), and the layout is the one of run pd-6. Release 1.0 is identified
by commit ade7197, the commit that completed these notes and the README. Commits after 63cbe7d up to it change
documents only. The repository holds no tag for it.

The whole sign-off run signoff-5 (both modes, every group, with ``--record``) passed 29 checks with 5 not
applicable, on the layout of pd-6 and the sources of commit 208ebec (``runs/signoff-5.rst``). The release run
release-1, ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 63cbe7d with ``build/`` empty,
rebuilt everything and gave SIGNOFF PASS (30 checks, every figure equal to signoff-5's record, 69 minutes,
``runs/release-1.rst``). The integration notes are in ``doc/integration.rst`` and the hand-off views in ``views/``
(1.1's in ``views/release_1.1/`` and 1.2's in ``views/release_1.2/``).

.. figure:: layout_routed.png
   :alt: Routed layout

   The routed block at LANES = 2 (241.1 x 150.7 um), made by ``make picture`` from the layout of run pd-6 (commit
   5cafd60). The channel store's 16 SRAMs stand in four columns on the left, the covariance store's three in the
   middle and the capacity store on the right, with the lanes, sequencer and ports around them.

Targets
~~~~~~~

Each figure comes from the named run, and the runs are recorded in ``runs/``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - search cycles x lanes
     - <= 33,400
     - 15,966 x 2 = 31,932
     - signoff-5, bench workload
   * - stream interval x lanes
     - <= 33,400
     - 15,964 x 2 = 31,928
     - signoff-5, bench workload
   * - decisions bit-exact to the model
     - every run
     - 12 runs (16 items) pass
     - signoff-5 bench, gatesim on both netlists
   * - line and branch coverage
     - >= 90%
     - 99.95% lines, 99.87% branches
     - signoff-5 coverage
   * - mutants caught (all, control)
     - >= 85%, >= 70%
     - 29 of 30, 18 of 20; draws 2 and 3: 26 of 30, 15 of 20 and 28 of 30, 15 of 20
     - signoff-5 mutants; mutants-2
   * - setup slack, func and shift, SS/TT/FF
     - >= 0
     - +26.0 ps
     - signoff-5 slack
   * - hold slack, func and shift, SS/TT/FF
     - >= 0
     - +6.3 ps
     - signoff-5 slack
   * - static IR drop
     - <= 3%
     - VDD 2.62% (18.4 mV), VSS 2.52% (17.7 mV)
     - signoff-5 ir, bumps of the power grid document
   * - power at the workload
     - recorded
     - 166.9 mW (69.5 mW of it the SRAM estimates)
     - signoff-5 power
   * - cells after synthesis (planned about 85,000)
     - <= 1.5 x plan
     - 99,977 at LANES = 2
     - signoff-5 size; LANES choice in ``runs/synth-1.rst``
   * - die area
     - <= 36,320 um2 (frozen outline)
     - 36,317 um2 (241.056 x 150.66 um), core 34,644 um2
     - signoff-5 goals
   * - SLVT share
     - <= 35%
     - 21.6% synthesized, 20.6% final (22,910 of 111,020 cells)
     - ``make checks final-checks`` on pd-6
   * - withdrawn 256x64 shape
     - absent
     - absent from netlist, DEF and GDS
     - ``make final-checks`` on pd-6
   * - routing
     - no overflow, no violation, signals M1 to M7
     - 0 tracks, 0 violations
     - route stage of pd-6; signoff-5 routing
   * - DRC, LVS
     - clean
     - pass; DRC on 243 of the 400 windows (61%) over six draws (drc-1); LVS traced to cell pins
     - signoff-5 drc, lvs; drc-1
   * - scan
     - 24 chains within one flop
     - 24 chains of 579 to 580, every one shifted on the final netlist
     - ``make final-checks`` on pd-6
   * - spare cells
     - about 1%
     - 1,128 cells in 47 islands (1.0%)
     - pd-6 (``doc/floorplan.rst``)
   * - netlist equals RTL
     - proved
     - EQUIVALENT (placed and final netlists)
     - ``make equiv-place equiv-route`` in CI; signoff-5 equiv, rtl
   * - committed views equal the rebuilt ones
     - equal
     - LEF, Liberty SS and FF, SDC: 4 of 4
     - signoff-5 rebuilt
   * - channel-store read latency, alignment recursion
     - <= 3, <= 6 cycles
     - held by assertions in every bench run
     - signoff-5 bench

The worst paths of every group, the specification's risk paths and the clock insertion and skew are in
``runs/timing-2.rst`` (``make timing-record``). The block is one flat level with no hardened partition inside, so
flat timing across a hierarchy does not apply.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what
     - verdict and figures
   * - pd-6
     - the flow from synthesis to GDS and views, hold repaired to 12 ps (``runs/pd-6.rst``)
     - 0 overflow, 0 router violations, 23,034 um2 of cells and macros (66%)
   * - signoff-5
     - the whole sign-off run with ``--record`` on pd-6 (``runs/signoff-5.rst``)
     - SIGNOFF PASS, 29 checks, 5 not applicable; setup +26.0 ps, hold +6.3 ps, IR drop 2.62% (VDD) and 2.52%
       (VSS), 166.9 mW
   * - release-1
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of 63cbe7d with ``build/`` empty
       (``runs/release-1.rst``)
     - SIGNOFF PASS with the release bars, 30 checks, 4 not applicable, every figure equal to signoff-5's;
       69 minutes
   * - timing-2
     - worst path of each group, the risk paths, clock insertion and skew (``runs/timing-2.rst``)
     - worst setup +19.6 ps and hold +7.2 ps in the record's own timer
   * - drc-1
     - sign-off's drc on five further draws of windows (``runs/drc-1.rst``)
     - pass on every draw; six draws with signoff-5's cover 243 of 400 windows
   * - mutants-2
     - the mutant check on draws 2 and 3 (``runs/mutants-2.rst``)
     - 26 of 30 and 15 of 20; 28 of 30 and 15 of 20

Views
~~~~~

The small views are committed in ``views/``, and sign-off's rebuilt check holds each equal to the one that
``make views`` builds from the layout (Liberty within 1% or 0.5 ps). The large views stay build products of
``make views``. The checksums below are those of release-1's build.

.. list-table::
   :header-rows: 1

   * - view
     - where
     - what
     - SHA-256 (release-1)
     - byte-repeatable
   * - sunshiner_srs.lef
     - views/ (committed)
     - LEF abstract
     - ``82be5da458a7d666027ea7098b076bc7c3d83a187924a3ab984380670f98b259``
     - yes
   * - sunshiner_srs_slow.lib
     - views/ (committed)
     - Liberty timing model, SS
     - ``32df6febc23e276b05f088193718c6f4e660c4e67e7f34eb9450e9eb29f2ec13``
     - yes
   * - sunshiner_srs_fast.lib
     - views/ (committed)
     - Liberty timing model, FF
     - ``0d59c65e5e6dfc7a83094f0a410faed414437f675e9feb2014405d8443715250``
     - yes
   * - sunshiner_srs.sdc
     - views/ (committed)
     - block constraints
     - ``afe7d12712175b2372038c8a24741dc6ae16eda7deee91747eab64562d9ded01``
     - yes
   * - sunshiner_srs.v
     - build/flow/views
     - final netlist
     - ``03fa821ba551c4177812340eb5807cc3ccda2998e1f28a52e75309d1c75a1953``
     - yes
   * - sunshiner_srs_slow.spef, sunshiner_srs_fast.spef
     - build/flow/views
     - parasitics (one set of RC rules serves both corners, so the two are equal)
     - ``48edd291da34a96c8b8c8a79f656b876f34432cc366c120e6664cd970988a48a``
     - yes
   * - sunshiner_srs.def
     - build/flow/final
     - routed DEF
     - ``d9a68e3fd2b06cc23c5e0d6f9e111186e09792dee758c8dbd584bb82568e21df``
     - yes
   * - sunshiner_srs.gds
     - build/flow/final
     - GDS, SRAMs as empty cells
     - ``fa8eefaf56834d5aea4ac0eef39a74006dfcbc9b6019269fb33ede455ff32320``
     - all but the date records

The release run rebuilt everything from synthesis at the pinned 8 threads, and its synthesized netlist, placed DEF,
routed DEF, final netlist, SPEF and the four small views were byte-identical with those of pd-6, built separately
in the working build folder. The GDS differed in 1,278 bytes, all inside its 213 library and structure date
records, which the GDS writer stamps with the time of writing. Every other record of the two files was equal.

What is closed
~~~~~~~~~~~~~~

Everything the specification asks of the block is met and signed off, with the table of targets and figures above.
``signoff/pending`` is empty: the flow gate's placed setup row of earlier layouts was closed at its cause by a setup
repair at placement (+35.1 ps placed, run pd-5).

Closed for release 1.0 (layout pd-6, sources of commit 208ebec, records of commit 63cbe7d): the specification,
reference model, RTL (frozen) and bench, the full-size layout to GDS with spare cells, no global-route overflow and no
router violation, timing with parasitics in both modes at every corner, the drop at the SoC's bumps, scan (24 chains,
one lockup latch, shift simulated on the final netlist), the four-state reset check on RTL and netlist, the hand-off
views (``make views``, with the small ones committed in ``views/`` and held by sign-off), the integration notes, and
CI. ``.ci/run`` runs the project's self-tests, sign-off's lock, design, bench, coverage and mutants checks, the flow
through detailed routing and the final netlist, equivalence of the placed and final netlists, scan chain count and
balance, and ``signoff --early`` on the placed DEF. It took 22 minutes from a clean clone of commit ad7a301, with an
empty HOME.

The constraints set no clock-path slew limit, so no project slew script stands beside sign-off's clocks check.

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's drc checks 80 of the die's 400 windows a run. Six draws on pd-6 covered 243 of the 400 windows (61%),
  mostly the logic, since the draws favour windows with cells. The windows over the SRAM columns were hardly drawn
  (``runs/drc-1.rst``). No marker was found.
- The RTL-to-netlist proof (sign-off's rtl check) left 1,402 of 43,289 compare points (the lanes' projection) to
  20,000 random cycles.
- The SRAMs are the kit's black boxes: typical-only timing views with a 10% derate, power from the specification's
  estimates, no layout in the GDS.
- Mutant survivors: three of the default draw (``runs/mutants-1.rst``) and four of draws 2 and 3
  (``runs/mutants-2.rst``), each changing only what the interface leaves free, or nothing at the ports. The runs
  give their arguments.
- Stuck-at coverage was not measured. The change of scan_en between shift and capture is timed in neither mode.
- A lane is about 28,000 cells against the plan's 8,000, hence LANES = 2, which comes nearest 85,000 cells
  (``runs/synth-1.rst``). The search still meets the lane-cycle limit. search_seq and ring_node keep a LANES default
  of 6 of their own, which the top overrides.
- The bits of ch_data and ch_noise are not in bus order on the west edge (integration notes, section Pins).
- Hold at FF is +6.3 ps, and timing at the SoC's top reads a block's hold a few ps worse. The SoC should time its
  paths to the block with the block's views before tape-out.

The integration notes give pins, budgets, clocks, resets, power, test and the rebank map for the SoC team.
