Sunshiner-SRS release notes
===========================

Release 1.2
-----------

Release 1.2 is the block's leakage recovery. 67,489 standard cells of the routed 1.1 layout moved to a higher
threshold voltage where their setup slack at SS allowed it (52,836 LVT to RVT, 11,532 SLVT to LVT, 3,121 SLVT to
RVT); no cell was added, removed or moved, no net was routed again, and the RTL, bench and model are 1.1's. The
standard cells' leakage at SS fell to 48.6% of 1.1's (1.157 against 2.382 mW), at TT to 46.4% (0.154 against
0.333 mW). Release 1.2 is identified by the commit that records its release run release-4; the repository holds no
tag for it. The release run cloned commit d7d4a92; the sources of signoff-7 are those of commit e5d8422, and the commits
between change documents, records and, in d7d4a92, the make target ``signoff-1.2``, which now also builds the
patched RTL's synthesis that sign-off reads (the first release attempt found it missing).

Masks changed: the threshold implant layers only, 97/0 (SLVT) and 98/0 (LVT); the kit's RVT cells carry no
implant layer. Every metal and via mask of 1.1 (M1 to M9, V1 to V8) and every other layer stays: the DEF is equal
outside the masters of the swapped components, and the twins' layouts differ on no other drawn layer
(``make recover-masks``, run recover-1).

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
     - ``make signoff SIGNOFF_FLAGS=--release`` (1.0) from a clean clone, on this job's sources (``runs/release-3.rst``)
     - SIGNOFF PASS, 29 checks, 5 not applicable (lock, run on its own: pass); layout byte-identical with pd-6
   * - release-5
     - ``make signoff-1.1 SIGNOFF_FLAGS=--release`` (1.1) from a clean clone of 74bb447, on this job's final sources
       (``runs/release-5.rst``)
     - SIGNOFF PASS, 31 checks, 3 not applicable, record 20 of 20; layout byte-identical with eco-1; 62 minutes
   * - ci-1
     - ``.ci/run`` from a clean clone of 388a814 with an empty HOME (``runs/ci-1.rst``)
     - passed in 16.7 minutes, the 1.0, 1.1 and 1.2 layouts byte-identical with the working ones (the CI run
       before it failed on a step order under ``make -j3``, fixed in 388a814)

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

Open items of 1.2: five of the 46 windows of the 1.1 ECO's wires, and 102 of the 400 in all, were not checked by any
drc draw (run drc-2); the port buffers moved to RVT, so outputs driving more than the budgets' 5 fF are much
slower than in 1.1 (E2-7); the SRAMs' leakage is typical only (E2-4); and the items of 1.1 and 1.0 below. The
final stage's report timed the shift scenes without parasitics (E2-3); fixed after the release run in 5533c6a, a
change of the report only (run final-1: the 1.0, 1.1 and 1.2 outputs byte-identical).

Release 1.1
-----------

Release 1.1 adds RANK_LIMIT in CONFIG[10:9], the carrier's cap on the rank of every search (interface page, section
Register ring). At its default of 3 the block answers exactly as release 1.0 does. It is a metal-only ECO on the 1.0
layout of run pd-6: 50 spare cells are wired in and 92 nets routed again, while the base layers, the placement, the
pins and the clock tree of 1.0 stay (integration notes, section Release 1.1). Release 1.1 is identified by the
commit that records its release run release-2; the repository holds no tag for it.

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

The small views of 1.1 are committed in ``views/release_1.1/`` with their checksums, and sign-off holds each equal to
the one rebuilt from the ECO layout. The LEF abstract and the SDC are those of 1.0, byte for byte. The Liberty
models differ from 1.0's only in small figures of their tables, since the ECO changed the wiring of a few port nets
(ring_in_data[9] and [10]).

For the SoC, 1.1 is a drop-in replacement of 1.0: the same outline, pins and power grid, and the same timing at the
ports within the Liberty's figures. Software that never writes CONFIG[10:9] sees the 1.0 behaviour, except that
CONFIG reads 0x752 after a ring reset where 1.0 reads 0x152.

Release 1.0
-----------

Release 1.0 is the hard block ``sunshiner_srs`` at LANES = 2 on ASAP7, core_clk 1.05 GHz (0.952 ns) and ring_clk
250 MHz, 241.056 x 150.66 um with 19 fakeram7_128x64 and one fakeram7_256x32, for the SoC's four instances. The
sources and flow of the release are those of commit 63cbe7d (RTL frozen at 0549fd7), and the layout is the one of
run pd-6. Release 1.0 is identified by commit ade7197, the commit that completed these notes and the README;
commits after 63cbe7d up to it change documents only. The repository holds no tag for it.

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

Everything the specification asks of the block is met and signed off, with the README's table of targets and
figures. ``signoff/pending`` is empty: the flow gate's placed setup row of earlier layouts was closed at its cause by
a setup repair at placement (+35.1 ps placed, run pd-5).

Known limits and open items
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's drc checks 80 of the die's 400 windows a run. Six draws on pd-6 covered 243 of the 400 windows (61%),
  mostly the logic, since the draws favour windows with cells. No marker was found.
- The RTL-to-netlist proof left 1,402 of 43,289 compare points (the lanes' projection) to 20,000 random cycles.
- The SRAMs are the kit's black boxes: typical-only timing views with a 10% derate, power from the specification's
  estimates, no layout in the GDS.
- Mutant survivors are listed with their arguments in runs mutants-1 and mutants-2.
- Stuck-at coverage was not measured. The change of scan_en between shift and capture is timed in neither mode.
- A lane is about 28,000 cells against the plan's 8,000, hence LANES = 2.
- The bits of ch_data and ch_noise are not in bus order on the west edge.
- Hold at FF is +6.3 ps, and timing at the SoC's top reads a block's hold a few ps worse. The SoC should time its
  paths to the block with the block's views before tape-out.

The integration notes give pins, budgets, clocks, resets, power, test and the rebank map for the SoC team.
