# Sunshiner-SRS

Sunshiner-SRS is the uplink SRS resource and precoder (SRI/TPMI) selector of the 5G baseband SoC: one flat block,
`sunshiner_srs`, on ASAP7 at 1.05 GHz. Release 3.0 builds its stores from 23 fakeram7_256x32 macros alone, because
the memory release withdraws the 256x64 and the 128x64 shapes; releases 1.0 to 2.1 use 19 fakeram7_128x64 and one
fakeram7_256x32. Channel estimates are stored, aligned to the reference resource and reduced to covariances, and a
row of candidate lanes evaluates every allowed precoder for the scheduler. The design is described in `doc/`: the
block specification, the interface, the floorplan, the power grid, the design review table, the integration notes
and the release notes.

![Routed layout of release 3.0](doc/layout_3_0.png)

Release 3.0 routed (235.0 x 146.9 um), drawn by `make picture-3.0` from the layout of run g30-5 (commit 4f62a5f):
the channel store's 16 macros in three facing pairs on the west, the covariance store's six as a facing pair past
the east face, the capacity store by the east strip, with the lanes, sequencer and ports around them.

## Targets against measured results

Release 3.0, the current release, is the 1.1 function with both stores rebanked onto 23 fakeram7_256x32 macros, at
952 ps on a new outline with its own pins, bumps and clock insertion. Its layout is that of run g30-5, built from the
sources of commit 4f62a5f, which carry the two RTL mends of design review rows R30-12 (the ALIGN registers hold the
last completed pass) and R30-13 (no beat of a dropped UE is written), and keeps every pin of 3.0's first layout.
Figures are from signoff-16, the whole sign-off run with `--record` on that layout (recorded by commit c7fbd75),
unless another run is named. The runs are recorded in `runs/`.

**Release 3.0 is signed off** on the layout of g30-5: signoff-16 gave SIGNOFF PASS with 29 checks passed, and the
release run from a clean clone, release-10, gave SIGNOFF PASS with the release bars (30 checks passed, record 20 of
20), its layout byte-identical with g30-5. The tree and scan stages have new settings since, off for 3.0; CI's 3.0
layout at 0802ee6 gives all seven committed views byte for byte (ci-9), so 3.0's sign-off run was not repeated.

| target | limit | measured | run |
|---|---|---|---|
| setup, hold slack, both modes, SS/TT/FF | >= 25 ps, >= 6 ps | +34.0 ps (func, SS, covariance products), +13.6 ps (FF) | signoff-16 slack, goals |
| die area | <= 35,300 um2 | 34,518 um2 (235.008 x 146.88 um) | signoff-16 goals |
| memories, withdrawn shapes | 256x32 only; no 256x64 or 128x64 | 23 fakeram7_256x32; neither withdrawn shape in netlist, DEF or GDS | g30-5, `make final-checks-3.0` |
| channel-store read, alignment recursion | <= 3, <= 6 cycles | held by assertions in every bench run; the read path keeps its 3 stages | signoff-16 bench; g30-4 record |
| search cycles x lanes, stream interval x lanes | <= 33,400 | 15,966 x 2 = 31,932, 15,964 x 2 = 31,928 | signoff-16 goals |
| decisions bit-exact to the model | every run | bench 16 of 16 items (12 runs), gatesim 24 of 24 on the synthesized and final netlists | signoff-16 bench, gatesim |
| ALIGN registers hold the last completed pass; a dropped UE writes nothing | every cycle; no assertion on legal input | front unit bench on the 1.0 and the 3.0 sources: every cycle checked, drops at every half-bank edge; the new tests fail on the sources before the mends | unit-4, `make unit-front unit-3.0` |
| stores' unit testbenches | pass; illegal accesses fail | pass in both simulators; 5 illegal runs fail on their assertions | `make unit-3.0` |
| line, branch coverage; mutants (all, control) | >= 90%; >= 85%, >= 70% | 99.95%, 99.87%; 29 of 30, 18 of 20 (the three survivors of 1.0) | signoff-16 coverage, mutants |
| static IR drop (estimate) | <= 3% | VDD 2.23%, VSS 2.45% | signoff-16 ir |
| power, leakage (TT, estimate) | reported against 2.0 | 174.3 mW, 3.127 mW (2.0: 165.6, 2.730); the three added macros | signoff-16 power |
| SLVT share | <= 35% | 25.7% at placement, 7.2% final | g30-4, g30-5 |
| port registers from their clock's mean | within 30 ps | core_clk -8.4 to +13.3 ps (SS), ring_clk within 2.6 ps | g30-5 final stage |
| scan | every functional flop, 24 chains within one flop | 13,850 flops in 24 chains of 577 to 578, shifted on the final netlist | g30-5, `make final-checks-3.0` |
| timing views in every mode | Liberty SS and FF, SDC | functional and scan shift views, held by sign-off's rebuilt check (7 of 7) | signoff-16 rebuilt |
| final netlist equals the 3.0 RTL | proved | equivalent by the equivalence checker; rtl leaves 1,618 of 42,637 points to simulation | g30-5, `make equiv-3.0`; signoff-16 rtl |
| routing, DRC, LVS | clean | 0 router violations, 0 unrouted or open nets; drc (ten draws, 270 of 360 windows) and lvs pass | signoff-16, drc-6, g30-5 gates |
| pins of 3.0's slot | as in g30-1 | every pin from g30-1's abstract; the abstract written from g30-5 is byte-identical | g30-4, signoff-16 rebuilt |
| release run from a clean checkout | SIGNOFF PASS | SIGNOFF PASS: 30 checks passed, record 20 of 20, 33 min 42 s from an empty build; layout byte-identical with g30-5 | release-10 |
| CI (`.ci/run`) | about 30 minutes | 19 min 23 s, every step passed; lays out every release, each layout byte-identical with the one its sign-off run read; 3.0's views equal those signed off on g30-5 | ci-11 |

## Every release at this commit

`make signoff` signs off every release whose figures `runs/signoff.csv` holds, one at a time: 1.0, 1.1, 1.2, 2.0,
2.1 and 3.0, each by its own target (`make signoff-1.0` and so on), and ends with each one's verdict. Every layout is
built from the sources with the two RTL mends, on its release's signed-off outline, pins and bumps. The whole
`make signoff` was not run in one go from a clean clone (about four hours); each release's target was run on its
own in this checkout, and CI rebuilt every layout from a clean clone byte for byte (ci-11).

| release | layout | sign-off run | verdict | setup / hold | drop VDD / VSS | power, leakage (TT) |
|---|---|---|---|---|---|---|
| 1.0 | pd-8 | signoff-18 | **SIGNOFF PASS** (29 checks) | +33.3 / +9.4 ps | 2.62% / 2.67% | 167.3 mW, 2.976 mW |
| 1.1 | eco-3 (ECO on pd-8) | signoff-19 | **SIGNOFF PASS** (30 checks) | +33.3 / +9.4 ps | 2.62% / 2.67% | 167.3 mW, 2.976 mW |
| 1.2 | recover-3 (swap on eco-3) | signoff-20 | **SIGNOFF PASS** (30 checks); leakage at SS 47.8% of 1.1's | +32.8 / +10.0 ps | 2.62% / 2.64% | 165.85 mW, 2.760 mW |
| 2.0 | d20-5 | signoff-21 | SIGNOFF OPEN (28 checks passed; power goal listed open): not signed off | +33.6 / +17.2 ps | 2.62% / 2.90% | 165.84 mW (goal 165.62), 2.729 mW |
| 2.1 | g21-15 | signoff-24 | **SIGNOFF PASS** (29 checks); drop with the SRAM power scaled passes too | +14.8 / +18.2 ps | 2.72% / 2.74% | 174.3 mW, 2.783 mW |
| 3.0 | g30-5 | signoff-16 | **SIGNOFF PASS** (29 checks), release-10 | +34.0 / +13.6 ps | 2.23% / 2.45% | 174.3 mW, 3.127 mW |

Listed misses (`signoff/pending`, each check printing MISS with its figure): 2.0 and 2.1 fill 2.0's fixed outline to
72.25% and 72.52% at first placement against the 70% +-2 that sized it, and 2.0's power at TT is 165.84 mW against
its goal of 165.62 mW, the power of 1.2's first layout that the derivative's specification names (1.2's layout of
this commit reads 165.85 mW). With that goal open, 2.0's sign-off run ends SIGNOFF OPEN, and **2.0 is not signed
off** at this commit. 2.1 has M7 landing straps in every slot from the west core edge to the covariance column, and
its VSS drop is 2.74% with the specification's SRAM power and 2.76% with the SRAM power scaled by 952/870
(`make ir-scaled-2.1`, which `make signoff-2.1` runs after the whole run); its clock means are within 0.9 ps of
2.0's at SS and FF. **2.1 is signed off** on g21-15 by signoff-24, run at commit a35263b, and `make signoff-2.1`
from a clean clone of a639f6c gave the same layout and SIGNOFF PASS with record 20 of 20 (signoff-25).

## Releases

Each release is identified by a commit, with no tag. Its targets, runs, views and notes for the SoC are in
`doc/release_notes.rst`. The first sign-off of each release, before the RTL mends:

- 1.0, the block: commit ade7197, runs signoff-5 (layout pd-6) and release-1.
- 1.1, rank limit as a metal-only ECO on 1.0's layout: commit b504807, runs signoff-6 (eco-1) and release-2.
- 1.2, leakage recovery by threshold swap on 1.1's layout: commit f79ff75, runs signoff-7 (recover-1) and release-4.
- 2.0, 1.1's RTL on a new layout 10% smaller: commit c36c9de, runs signoff-8 (d20-2) and release-6.
- 2.1, the 1.15 GHz grade of 2.0 at 870 ps, a physical drop-in on 2.0's outline, pins, bumps and clock insertion:
  commit d14c3d4, runs signoff-10 (g21-8) and release-7.
- 3.0 (current), the 1.1 function on 23 fakeram7_256x32 macros at 952 ps on a new outline: commit 6de4bad, runs
  signoff-16 (g30-5) and release-10, already on the mended sources; its first layout g30-1 was signed off before
  them (signoff-13, release-9).

Those layouts of 1.0 to 2.1 carry the ALIGN and dropped-UE faults (integration notes, Known limits and open items).
The layouts of this commit replace them: pd-8 (1.0), eco-3 (1.1), recover-3 (1.2), d20-5 (2.0) and g21-15 (2.1).
1.0, 1.1, 1.2 and 2.1 are signed off on them by the runs in the table above; 2.0 is not, so at this commit
`make signoff` cannot end with every release signed off, and its last lines give each release's verdict.

## Open items

- The views of 1.0 to 2.1 cover the functional mode only; the SoC times their scan boundary from netlist and SPEF.
- The 1.1 ECO's patch names 1.0 nets by their drivers in the current 1.0 layout, and sign-off's crossing entry of 1.1
  and 1.2 names the spare flops that the ECO takes. A new 1.0 layout needs `make eco-anchors` (which calls z3 for
  register decodes) and those names again (integration notes, Release 1.1).
- 1.0's outline is now kept as numbers in `flow/settings_1_0.tcl`, as 2.0's is; a netlist that outgrew it would show
  only in the floorplan check's utilization.
- 3.0's SRAM clock buffers now stand between the two rails' stacks, and VSS keeps 0.55% to the 3% limit at the
  top row of the channel store's second channel (R30-8; Power grid, section Release 3.0).
- The four macros of the channel store's second channel at its north level take their clock 28.4 ps after the
  register mean at SS, where the other 19 take it ahead, because the tree stage found only two tree nets within reach
  for their buffer (run g30-4). Sign-off's slack includes their paths.
- The recovery of 3.0 keeps the whole combinational fanout of test_mode (2,566 cells) at its threshold, though only
  the nets that test_mode alone drives escape the flow's timer, and puts 108 drivers of long nets at SLVT (g30-5).
- The figures of 3.0's power and drop rest on the SRAM estimates and the macros' typical-only views, so they are
  estimates; power rises against 2.0 with no goal, since 3.0 has three more macros (R30-2).
- Sign-off's drc draws part of the die's windows a run. The ten draws on g30-5 checked 270 of 360
  (`runs/drc-6.rst`), all passing, the windows never drawn lying mostly over the macro columns. The layouts of 1.0
  to 2.0 of this commit had the default draw of their sign-off run alone (80 of 400 and 69 of 345 windows); four
  draws on 2.1's g21-15 checked 176 of 345, all passing, 10 of the 30 windows over the new west straps never drawn
  (`runs/drc-7.rst`).
- The 3.0 shift views give test_mode no arc, because it is held at 1 in both test modes.
- The gate reports count the timer's constraint warnings, but a constraint that matches nothing is only a warning
  there and is not counted.
- The stores' unread flags have no output but the stores' assertions, and the unit testbenches' own mutant probe left
  two survivors that change only an illegal access or read data while no read is valid (R30-9).
- 2.1 keeps 4.8 ps over its setup goal of 10 ps (+14.8 ps at SS, from sch_req_subset[1] to its pin register in
  the east strip; design review, S21-8).
- 2.1's clock insertion rests on the tree stage taking out the lone repeater under each root and on root and
  first-level sizes chosen by trial on an extracted layout (g21-14); any change ahead of its clock tree must run
  `make root-trial-2.1` again (S21-7).
- 2.1's drop with the SRAM power scaled by 952/870 leaves 0.15% on VDD at the channel store (Power grid, section
  Release 2.1).
- The threshold recovery spends setup slack down to its guard (38 ps in 2.0, 30 ps in 1.2 and 3.0, 15 ps in 2.1), so
  the SoC must time the block with its own release's views (design review, E2-1). Sign-off read 7 ps less than the
  flow's timer at 2.0's worst path (d20-3).
- The two reset synchronizers' first stages stay out of the chains, as in 1.0, so that no chain crosses a clock
  there (design review, D20-5).
- The rtl check leaves 1,618 of 42,637 points in the lanes' projection to simulation in 3.0 (1,455 in 2.1).
- The mutant survivors change only what the interface leaves free, or nothing at the ports (`runs/mutants-1.rst`,
  `runs/mutants-2.rst`); 3.0 has the same three.
- A lane is about 28,000 cells against the plan's 8,000, so LANES = 2 (`runs/synth-1.rst`), and search_seq and
  ring_node keep a LANES default of 6 that the top overrides.
- Stuck-at coverage was not measured.
- The bench cannot see at the ports that the core uses the default rank limit between a core reset and its first
  pull. The rtl check proves the reset value.
- A make started by hand beside another make, or beside a running sign-off run, can restage the sources that the
  other reads, and two makes can race on the same stamp (design review, D20-9). Run such makes in a separate clone.
- A change to any file that the 1.1 sources are copied from (rtl, tests, scripts, flow, the Makefile) restages them,
  and 2.0's stages then run again from the floorplan on, since they name the synthesized netlist by date; the
  result is the same layout, at the cost of a run.
- The open items of the earlier releases are listed in the release notes.

## Build and test

The flow needs the `signoff` command, which is the project's sign-off, and OpenROAD, Verilator, Yosys and KLayout;
`make eco-anchors` also needs z3.
`FLOW_HOME` must name the OpenROAD-flow-scripts installation, whose ASAP7 platform the set-up steps copy.
The synthesis, layout, simulation and equivalence tools, and which of them runs each step, are in `tools/README.rst`.
`build/` may be a link to a cache folder, since every result rebuilds from the committed files.

- Test command (CI): `make ci`; it lays out every release, needs 20 GB free where `build/` lies and checks that first
  (`make ci-disk`, `CI_DISK_GB`)
- Sign-off of every release from a clean checkout to GDS, with the project's checks, views and the whole sign-off
  run of each, one release at a time: `make signoff`; one release: `make signoff-1.0`, `make signoff-1.1`,
  `make signoff-1.2`, `make signoff-2.0`, `make signoff-2.1` or `make signoff-3.0` (steps in the release notes); add
  `SIGNOFF_FLAGS=--release` for release runs
- The 1.1 ECO's anchors carried to a new 1.0 layout: `make eco-anchors ECO_ANCHORS_FROM=<1.0 netlist they name>`
- The 3.0 flow by stage: `make setup-3.0 src-3.0 synth-3.0 floorplan-3.0 pdn-3.0 place-3.0 cts-3.0 route-3.0
  routed-3.0 recover-3.0 final-3.0`, with its settings in `flow/settings_3_0.tcl` and its macros and regions in
  `flow/macros_3_0.tcl`; timing records before detailed routing: `make record-3.0`; sign-off's power and drop
  on a routed trial: `make ir-trial-3.0`; hand-off in one folder: `make handoff-3.0`;
  unit testbenches of the stores and of the front end on the 3.0 sources: `make unit-3.0`; pin table and macro
  map: `make doc-3.0 LAYOUT=<run>`
- The 2.1 flow by stage: `make synth-2.1 floorplan-2.1 pdn-2.1 place-2.1 cts-2.1 route-2.1 routed-2.1 recover-2.1
  final-2.1`, with its settings in `flow/settings_2_1.tcl`; timing records before detailed routing:
  `make record-2.1`; clock root trial on the routed layout: `make root-trial-2.1`; drop-in checks against 2.0:
  `make dropin-2.1`
- The 2.0 flow by stage: `make floorplan-2.0 pdn-2.0 place-2.0 cts-2.0 route-2.0 routed-2.0 recover-2.0 final-2.0`,
  with its settings in `flow/settings_2_0.tcl`
- Hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC): `make views`, and `make views-commit` to commit
  the small ones
- Flow by stage: `make synth floorplan pdn place cts route final gds`, pinned with `PIN_CPUS=0-7` (8 threads)
- Bench, unit benches, model self-test: `make bench`, `make unit unit-ctrl unit-front unit-lane unit-3.0`,
  `make model-selftest`
- Project checks: `make checks final-checks check-selftest`, timing record: `make timing-record`, pin tables of the
  integration notes: `make doc-pins LAYOUT=<run>`
- Flow gates, which CI runs on every layout it builds: `make gate gate-routed gate-final` for the placed, routed and
  final 1.0 layout, `make eco-gate recover-gate` for 1.1 and 1.2, and `make gate-3.0 gate-routed-3.0 gate-final-3.0`
  (and the same for 2.0 and 2.1). The routed and final reports hold setup and hold in both modes at SS and FF on the
  extracted layout, the markers in the database, the router's rule violations, and the signal nets whose wires leave
  a terminal apart. A negative slack passes only under a row of `signoff/pending` such as `flow_gate_routed_hold` or,
  for one mode and corner, `flow_gate_final_setup_func_slow`
