# Sunshiner-SRS

Sunshiner-SRS is the uplink SRS resource and precoder (SRI/TPMI) selector of the 5G baseband SoC: one flat block,
`sunshiner_srs`, on ASAP7 at 1.05 GHz with 19 fakeram7_128x64 and one fakeram7_256x32, rebanked because the memory
release withdrew the 256x64 shape. Channel estimates are stored, aligned to the reference resource and reduced to
covariances, and a row of candidate lanes evaluates every allowed precoder for the scheduler. The design is
described in `doc/`: the block specification, the interface (ports and ring registers), the floorplan, the power
grid and the design review table.

![Routed layout](doc/layout_routed.png)

The routed block at LANES = 2 (241.1 x 150.7 um), made by `make picture` from the layout of run pd-6 (commit
5cafd60): the channel store's 16 SRAMs in four columns on the left, the covariance store's three in the middle, the
capacity store on the right, and the lanes, sequencer and ports around them.

**Release 1.2 (leakage recovery by threshold swap on the 1.1 layout): SIGNOFF PASS** (run signoff-7). Cells of the
routed 1.1 layout with setup slack to spare at SS move to a higher threshold voltage (SLVT to LVT or RVT, LVT to RVT);
a kit cell's three threshold versions have the same size, pins and obstructions, so no cell moves, no net is routed
again, and every metal and via mask of 1.1 stays: only the threshold implant layers, the GDS and the timing views
change. `make recover` (`recover/recover.tcl`) swapped 67,489 of the 111,020 standard cells on the 1.1 database
(run recover-1), SLVT cells falling from 22,910 (20.6%) to 8,257 (7.4%), and the standard cells' leakage at SS fell
to 48.6% of 1.1's (1.157 against 2.382 mW, sign-off's power check at SS with the bench's workload). The whole sign-off
run of `signoff/sunshiner_srs_1_2.toml` with `--record` is run signoff-7, and the release run from a clean checkout
is run release-4: from a clean clone of commit d7d4a92 it rebuilt 1.0, 1.1 and 1.2 byte for byte and gave SIGNOFF
PASS with the release bars (31 checks, 3 not applicable, record 20 of 20) and the leakage target in 60 minutes
(`runs/signoff-7.rst`, `runs/release-4.rst`); its first attempt found the patched RTL's synthesis missing from the
make target, which was then added. Release 1.2 is identified by the commit that records release-4 (no tag). The swap, its guard and what the SoC must do to take
1.2 are in `doc/integration.rst` (section Release 1.2), `runs/power-1.rst` and `runs/recover-1.rst`; the release
notes in `doc/release_notes.rst`.

![Release 1.2 by threshold](doc/vt_layout.png)

The 1.2 layout (top) and the 1.1 layout (bottom) by threshold voltage, made by `make recover-picture` from the
layouts of recover-1 and eco-1: RVT cells green, LVT amber, SLVT red, SRAMs grey. The SLVT cells left in 1.2 sit in
the lanes' projection and solver and in the alignment unit, whose multiplier paths set the clock.

**Release 1.1 (rank limit, metal-only ECO on the 1.0 layout): SIGNOFF PASS** (run signoff-6). Release 1.1 adds RANK_LIMIT in
CONFIG[10:9], which caps the rank of every search for the carrier (interface page, section Register ring). It is
built as a metal-only ECO on the routed database of 1.0 with the spare cells that 1.0 placed: the RTL, model and bench
changes are patches in `eco/`, applied by make to a copy in `build/eco/src`, and `make eco` wires 50 spares into the
1.0 layout and routes only the 92 changed nets again. The whole sign-off run of its own configuration
(`signoff/sunshiner_srs_1_1.toml`) with `--record` is run signoff-6: SIGNOFF PASS, 30 checks, 4 not applicable (`runs/signoff-6.rst`). The release
run of 1.1 from a clean checkout, `make signoff-1.1 SIGNOFF_FLAGS=--release` with `build/` empty, is run release-2:
from a clean clone of commit 8bc8e48 it rebuilt 1.0's database and the ECO byte for byte and gave SIGNOFF PASS with
the release bars (31 checks, 3 not applicable, record 20 of 20) in 72 minutes (`runs/release-2.rst`); a first attempt
was killed for lack of memory while other runs shared the machine. Release 1.1 is identified by the commit that
records release-2 (no tag). The ECO, its spares, hold
delay and masks are described in `doc/integration.rst` (section Release 1.1) and `runs/eco-1.rst`, with the spare
table in `doc/eco_spares.rst`.

![Release 1.1 ECO](doc/eco_layout.png)

The ECO of run eco-1 over the die, made by `make eco-picture`: the 50 spare cells used in red, the free ones in grey
and the wires of the 92 changed nets in blue: the ring side and the core's copy by the ring pins in the north, the
capped max rank in the store's east face, and one net east to the capacity store's read register.

**Release 1.0: SIGNOFF PASS** at the specification's targets, identified by commit ade7197 (no tag). The whole
sign-off run signoff-5 (both modes, every group, with `--record`) passed 29 checks with 5 not applicable, on the
layout of pd-6 and the sources of commit 208ebec (`runs/signoff-5.rst`). The release run release-1, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit 63cbe7d with `build/` empty, rebuilt everything and gave
SIGNOFF PASS (30 checks, every figure equal to signoff-5's record, 69 minutes) (`runs/release-1.rst`). The RTL is
frozen at commit 0549fd7, and release 1.1 leaves it so. The release notes, the integration notes and the hand-off
views are in `doc/release_notes.rst`, `doc/integration.rst` and `views/` (1.1's in `views/release_1.1/`).

## Targets against measured results

Each figure comes from the named run; the runs are recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| search cycles x lanes | <= 33,400 | 15,966 x 2 = 31,932 | signoff-5, bench workload |
| stream interval x lanes | <= 33,400 | 15,964 x 2 = 31,928 | signoff-5, bench workload |
| decisions bit-exact to the model | every run | 12 runs (16 items) pass | signoff-5 bench, gatesim on both netlists |
| line and branch coverage | >= 90% | 99.95% lines, 99.87% branches | signoff-5 coverage |
| mutants caught (all, control) | >= 85%, >= 70% | 29 of 30, 18 of 20; draws 2 and 3: 26 of 30, 15 of 20 and 28 of 30, 15 of 20 | signoff-5 mutants; mutants-2 |
| setup slack, func and shift, SS/TT/FF | >= 0 | +26.0 ps | signoff-5 slack |
| hold slack, func and shift, SS/TT/FF | >= 0 | +6.3 ps | signoff-5 slack |
| static IR drop | <= 3% | VDD 2.62% (18.4 mV), VSS 2.52% (17.7 mV) | signoff-5 ir, bumps of the power grid document |
| power at the workload | recorded | 166.9 mW (69.5 mW of it the SRAM estimates) | signoff-5 power |
| cells after synthesis (planned about 85,000) | <= 1.5 x plan | 99,977 at LANES = 2 | signoff-5 size; LANES choice in `runs/synth-1.rst` |
| die area | <= 36,320 um2 (frozen outline) | 36,317 um2 (241.056 x 150.66 um), core 34,644 um2 | signoff-5 goals |
| SLVT share | <= 35% | 21.6% synthesized, 20.6% final (22,910 of 111,020 cells) | `make checks final-checks` on pd-6 |
| withdrawn 256x64 shape | absent | absent from netlist, DEF and GDS | `make final-checks` on pd-6 |
| routing | no overflow, no violation, signals M1 to M7 | 0 tracks, 0 violations | route stage of pd-6; signoff-5 routing |
| DRC, LVS | clean | pass; DRC on 243 of the 400 windows (61%) over six draws (drc-1); LVS traced to cell pins | signoff-5 drc, lvs; drc-1 |
| scan | 24 chains within one flop | 24 chains of 579 to 580, every one shifted on the final netlist | `make final-checks` on pd-6 |
| spare cells | about 1% | 1,128 cells in 47 islands (1.0%) | pd-6 (`doc/floorplan.rst`) |
| netlist equals RTL | proved | EQUIVALENT (placed and final netlists) | `make equiv-place equiv-route` in CI; signoff-5 equiv, rtl |
| committed views equal the rebuilt ones | equal | LEF, Liberty SS and FF, SDC: 4 of 4 | signoff-5 rebuilt |
| channel-store read latency, alignment recursion | <= 3, <= 6 cycles | held by assertions in every bench run | signoff-5 bench |

The worst paths of every group, the specification's risk paths and the clock insertion and skew are in
`runs/timing-2.rst` (`make timing-record`). The block is one flat level with no hardened partition inside, so flat
timing across a hierarchy does not apply.

## Release 1.2 against its targets

The same locked limits as 1.0 and 1.1, and the swap's own targets. Figures from run signoff-7 (the whole sign-off run
of release 1.2 with `--record`, on the layout of recover-1), unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| cells added, removed, moved; nets rerouted | 0 each | 0, 0, 0; 0 (67,489 cells resized: threshold swaps) | signoff-7 frozen, goals |
| logic, placement, pins, pin order, outline, clock tree, M1 to M9 and V1 to V8 | as in 1.1 | unchanged | signoff-7 frozen |
| masks changed | threshold implants only | implant layers 97/0 (SLVT) and 98/0 (LVT) only; DEF equal but for the masters | recover-1 (`make recover-masks`) |
| standard cells' leakage at SS | <= 60% of 1.1's | 1.1568 mW, 48.6% of 2.3818 mW | power-1 and `make recover-power-ss`, `make recover-leakage` |
| standard cells' leakage at TT (power corner) | reported | 0.1545 mW, 46.4% of 0.3330 mW | signoff-7 power, `make recover-leakage` |
| leakage_power_mw, power_mw (TT, with SRAMs) | not above 1.1's (2.911, 166.878) | 2.733 mW, 165.6 mW | signoff-7 goals |
| setup slack, func and shift, SS/TT/FF | >= 25 ps (1.1's margin for the SoC) | +28.0 ps (func, SS) | signoff-7 slack, goals |
| hold slack, func and shift, SS/TT/FF | >= 6 ps (1.1's +6.3 ps) | +7.5 ps (FF) | signoff-7 slack, goals |
| SLVT share | <= 35% | 7.4% (8,257 of 111,020) | `make recover-checks` |
| netlist equals the patched RTL | proved | the equivalence checker proves the 1.2 netlist equal (`make recover-equiv`, tool layer in `tools/`); sign-off's equiv passes, rtl proves all but 1,400 of 43,310 points and simulates those | recover-1; signoff-7 equiv, rtl |
| clock insertion | as 1.1 | mean arrival at the registers within 0.3 ps of 1.1's at SS and FF | final stage of recover-1 |
| IR drop | <= 3% | 2.62% (18.3 mV) | signoff-7 ir |
| DRC | clean | pass on every draw; with 1.1's, the draws checked 298 of 400 windows and 41 of the 46 windows of the 1.1 ECO's wires | signoff-7 drc; drc-2 |
| release run from a clean checkout | SIGNOFF PASS | SIGNOFF PASS with the release bars, 31 checks, 3 not applicable, record 20 of 20, leakage target passed; 60 minutes; layouts byte-identical with the working ones (a first attempt found the patched synthesis missing from the target, now fixed) | release-4 |
| CI (`.ci/run`) with the 1.2 step, from a clean clone | about 30 minutes | 16.7 minutes at 388a814 and 15.7 at 6b70002, passed; 1.0, 1.1 and 1.2 layouts byte-identical with the working ones | ci-1 |
| 1.0 and 1.1 still sign off on the final sources | SIGNOFF PASS | 1.0: 29 checks, 5 not applicable (lock run on its own: pass); 1.1: 31 checks, 3 not applicable, record 20 of 20; each layout byte-identical | release-3, release-5 |

## Release 1.1 against its targets

The same locked limits as 1.0, and the ECO's own targets. Figures from run signoff-6 (the whole sign-off run of
release 1.1 with `--record`, on the layout of eco-1), unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 (94 nets rerouted) | signoff-6 frozen, goals |
| base layers, placement, pins, pin order, outline, clock tree, V7 to M9 | as in 1.0 | unchanged | signoff-6 frozen |
| masks changed | as few as the change allows | M1 to M7 and V1 to V6 (94 nets); M2 and M3 alone was tried and failed | eco-1 |
| netlist equals the patched RTL | proved | equiv passes; rtl proves all but 1,400 of 43,310 points, simulated 64 x 20,000 cycles, 0 differences | signoff-6 equiv, rtl |
| bench on the patched RTL (12 runs, 1.0's decisions at the default limit) | every run | 12 runs pass; the 1.0 cases (eleven runs, mix now runs both seeds) give 1.0's responses cycle for cycle | signoff-6 bench; `eco/bench.patch` |
| line and branch coverage | >= 90% | 99.95% lines, 99.87% branches | signoff-6 coverage |
| mutants caught (all, control) | >= 85%, >= 70% | 29 of 30, 18 of 20 | signoff-6 mutants |
| setup, hold slack, func and shift, SS/TT/FF | >= 0 | +26.0 ps, +6.3 ps (1.0's paths; the ECO's worst: +343.7 ps setup, +16.1 ps hold) | signoff-6 slack |
| shift-mode hold on the new crossing, FF | >= 0 | +34.3 ps and +22.4 ps (7 and 3 spare buffers) | eco-1, signoff-6 |
| crossings | each listed and of its scheme | 9 of 9, the new bits on the listed spare flops | signoff-6 crossings |
| static IR drop, power | <= 3%, recorded | VDD 2.62%, 166.9 mW | signoff-6 ir, power |
| scan | 24 chains within one flop | 24 chains of 579 to 580, shifted on the 1.1 netlist; the 7 new flops left out | `make eco-checks` |
| DRC, LVS | clean | pass; DRC on 179 of the 400 windows over three draws, 21 of the 46 windows that the ECO's wires cross | signoff-6 drc, lvs; drc seeds 1 and 2 |
| search cycles x lanes, stream | <= 33,400 | 31,932 and 31,928 (as 1.0) | signoff-6 bench workload |

## What is closed and what is open

Closed for release 1.0 (layout pd-6, sources of commit 208ebec, records of commit 63cbe7d): the specification,
reference model, RTL (frozen) and bench; the full-size layout to GDS with spare cells, no global-route overflow and no
router violation; timing with parasitics in both modes at every corner; the drop at the SoC's bumps; scan (24
chains, one lockup latch, shift simulated on the final netlist); the four-state reset check on RTL and netlist; the
hand-off views (`make views`, with the small ones committed in `views/` and held by sign-off); the integration notes;
and CI (`.ci/run`: the project's self-tests, sign-off's lock, design, bench, coverage and mutants checks, the flow
through detailed routing and the final netlist, equivalence of the placed and final netlists, scan chain count and
balance, and `signoff --early` on the placed DEF; 22 minutes from a clean clone of commit ad7a301, with an
empty HOME). `signoff/pending` is empty.

The constraints set no clock-path slew limit, so no project slew script stands beside sign-off's clocks check.

Closed for release 1.1 (layout eco-1, sources of commit 4657d0f): the specification of RANK_LIMIT (interface page
and block specification, marked new in 1.1), the RTL, model and bench patches, the ECO stage, the 1.1 views in
`views/release_1.1/`, the spare-cell table, the review rows E1-1 to E1-5 (`doc/design_review.rst`), the whole
sign-off run signoff-6 with `--record`, and the project's checks on the 1.1 layout (`make eco-checks`: threshold
voltages, withdrawn shape, power sources, the 24 chains traced and shifted on the 1.1 netlist, four-state reset on
the patched RTL and the 1.1 netlist). CI (`make ci`) now also runs sign-off's lock, design and bench checks on the
patched sources and the ECO on the layout that it routed (`make ci-eco`); `.ci/run` passed from a clean clone of
commit 101619d in 36 minutes, on a machine that three sign-off runs shared, so above the aim of 30 (the ECO in CI
wrote the same DEF as eco-1). The unit benches of the sequencer and the ring node pass on the patched RTL.

The 1.0 sources, flow, constraints, limits, design file and views are untouched, so `make signoff` still rebuilds
1.0: the clean rebuilds of release-2 gave the 1.0 database byte for byte as pd-6, and CI's 1.0 checks passed on the
1.1 commits. The whole 1.0 sign-off run was started again on the 1.1 sources (`make signoff
SIGNOFF_FLAGS=--release`): the project's checks passed, and the 11 sign-off checks that had finished (lock to
equiv) passed, when it was stopped to free memory for release-2. It was completed in release 1.2's job as run
release-3 (`runs/release-3.rst`): SIGNOFF PASS from a clean clone, 65 minutes, the layout byte-identical with pd-6.

Closed for release 1.2 (layout recover-1, sources of commit e5d8422): the measurement of 1.1 (run power-1), the
swap stage and its final stage, GDS and views (`views/release_1.2/`), the mask report, the census by unit, the
picture, the leakage check with its self-test, the 1.2 configuration with its [frozen] table and goals, the whole
sign-off run signoff-7 with `--record`, the release run release-4 from a clean checkout, the review rows E2-1 to E2-7
(`doc/design_review.rst`) and the release and integration notes. CI runs the swap on the 1.1 layout that it made and
proves the 1.2 netlist equal to the patched RTL (`make ci-recover`), beside the function checks (`make ci` now runs
them in three jobs): `.ci/run` passed from a clean clone of 388a814 with an empty HOME in 16.7 minutes, its
layouts byte-identical with the working ones (run ci-1); the first CI run with the 1.2 step had failed after 344 s,
because under `make -j3` the scan chain check started before the flow had written the chain report
(`runs/ci-1.rst`). The whole 1.0 sign-off run on this job's sources (`make signoff SIGNOFF_FLAGS=--release` from a
clean clone, run release-3) gave SIGNOFF PASS, its layout byte-identical with pd-6, and so did the whole 1.1
sign-off run on the final sources (`make signoff-1.1 SIGNOFF_FLAGS=--release` from a clean clone of 74bb447, run
release-5: 31 checks, 3 not applicable, record 20 of 20, 62 minutes, its layout byte-identical with eco-1).
The final stage's report now times the shift scenes with the extracted wires (review E2-3, fixed in 5533c6a); its
layouts, netlists and parasitics of 1.0, 1.1 and 1.2 came out byte-identical (run final-1).

Open for release 1.2:

- DRC: ten draws on the 1.2 layout (the default and seeds 3 to 11) and release 1.1's three checked 298 of the
  400 windows and 41 of the 46 windows that the 1.1 ECO's wires cross; five of those (over the SRAM columns' north
  ends and the covariance store) and 102 windows in all were not checked (`runs/drc-2.rst` lists them).
- The slack above the guard is spent: about 53,000 cells lie within 30 ps of it, so a top-level effect beyond the 25 ps
  that the guard keeps fails many paths at once (review E2-1); the SoC must time the block with the 1.2 views.
- The port buffers moved to RVT with the rest: within the budgets' 5 fF nothing breaks, but an output's
  transition at loads far beyond it is much slower, and the port arcs use more of the budgets (review E2-7;
  integration notes, section Release 1.2).
- The SRAMs' leakage is typical only, the same 2.58 mW at SS and TT (review E2-4).

Open for release 1.1:

- The ECO changes the masks M1 to M7 and V1 to V6. The two ways tried to keep it on M2 and M3 failed
  (`runs/eco-1.rst`); holding every other net as special wires in a scratch session was not tried.
- DRC checked 21 of the 46 windows that the ECO's wires cross, over three draws on 1.1; with the draws on the 1.2
  layout, which keeps 1.1's metal, 41 of the 46 (run drc-2).
- The seven new flops are not in scan, so the rank-limit logic is not covered by the chains' stuck-at patterns.
- The bench cannot see, at the ports, that the core uses the default limit between a core reset and its first pull,
  since no search completes in that window; the reset value is proved by the rtl check.
- The sequencer's unit bench drives the limit at its default of 3 only, so the limit in the job counts and the
  override is checked by the top-level bench alone; the ring node's unit bench checks CONFIG[10:9] and the core's copy.

Open for release 1.0 and 1.1 (each with its figure and reason):

- Sign-off's drc checks 80 of the die's 400 windows a run. Six draws on pd-6 covered 243 of the 400 windows (61%), mostly the
  logic, since the draws favour windows with cells; the windows over the SRAM columns were hardly drawn
  (`runs/drc-1.rst`). No marker was found.
- The rtl check proved all but 1,402 of 43,289 compare points, and simulated those (in the lanes' projection).
- The SRAMs are the kit's black boxes: timed by typical views only, with power from the specification's estimates.
- Mutant survivors: three of the default draw (`runs/mutants-1.rst`), four of draws 2 and 3 (`runs/mutants-2.rst`),
  each changing only what the interface leaves free or nothing at the ports.
- A lane is about 28,000 cells against the plan's 8,000, so LANES = 2 comes nearest 85,000 cells
  (`runs/synth-1.rst`); the search still meets the lane-cycle limit. search_seq and ring_node keep a LANES default
  of 6 of their own, which the top overrides.
- Stuck-at coverage was not measured, and the change of scan_en between shift and capture is timed in neither mode.
- The bits of ch_data and ch_noise are not in bus order on the west edge (`doc/integration.rst`, section Pins).

## Use

Tools needed: the `signoff` command (the project's sign-off), and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst` (which also says which tool runs each step), with OpenROAD, Verilator, Yosys and
KLayout.

- Test command (CI): `make ci`
- Sign-off from a clean checkout to GDS, the project's checks on the final layout, the timing record and the whole
  sign-off run: `make signoff` (`make signoff SIGNOFF_FLAGS=--release` for a release run); hand-off views (GDS, LEF,
  Liberty per corner, netlist, SPEF, SDC): `make views`, and `make views-commit` to commit the small ones
- Release 1.1: `make signoff-1.1` rebuilds 1.0's database, applies `eco/`, runs the ECO, its checks and views and the
  whole sign-off run of `signoff/sunshiner_srs_1_1.toml` (`SIGNOFF_FLAGS=--release` for a release run); by step
  `make eco-src eco-synth eco-cones eco eco-final eco-gds eco-views eco-checks eco-masks eco-picture`,
  `make eco-views-commit` and `make eco-doc LAYOUT=<run>` for the committed views and the spare table
- Release 1.2: `make signoff-1.2` rebuilds 1.1 as `make signoff-1.1` does, runs the swap, its final stage, GDS,
  views, checks, mask report, census and picture, then the whole sign-off run of `signoff/sunshiner_srs_1_2.toml`
  beside sign-off's power check at SS, and the leakage target (`SIGNOFF_FLAGS=--release` for a release run); by
  step `make recover recover-final recover-gds recover-views recover-checks recover-masks recover-census
  recover-picture recover-equiv recover-power-ss recover-leakage`, `make recover-views-commit` for the committed
  views, and `make measure-1.1 MEASURE_1_1=<run>` to measure 1.1 again (`recover/leakage_1_1.json`)
- Timing record of the routed layout: `make timing-record`; pin tables of the integration notes:
  `make doc-pins LAYOUT=<run>`
- Bench: `make bench`; unit benches: `make unit unit-ctrl unit-front unit-lane`; model self-test: `make model-selftest`
- Flow by stage: `make synth floorplan pdn place cts route final gds`, pinned with `PIN_CPUS=0-7` (8 threads)
- Project checks: `make checks final-checks check-selftest`

`build/` may be a link to a cache folder; every result rebuilds from the committed files.
