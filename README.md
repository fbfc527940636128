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

**Release 1.0: SIGNOFF PASS** at the specification's targets. The whole sign-off run signoff-5 (both modes, every
group, with `--record`) passed 29 checks with 5 not applicable, on the layout of pd-6 and the sources of commit
208ebec (`runs/signoff-5.rst`). The release run release-1, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of commit 63cbe7d with `build/` empty, rebuilt everything and gave SIGNOFF PASS (30 checks, every figure equal to signoff-5's record, 69 minutes)
(`runs/release-1.rst`). The RTL is frozen at commit 0549fd7. The release notes, the integration notes and the
hand-off views are in `doc/release_notes.rst`, `doc/integration.rst` and `views/`.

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

Open (each with its figure and reason):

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
- Timing record of the routed layout: `make timing-record`; pin tables of the integration notes:
  `make doc-pins LAYOUT=<run>`
- Bench: `make bench`; unit benches: `make unit unit-ctrl unit-front unit-lane`; model self-test: `make model-selftest`
- Flow by stage: `make synth floorplan pdn place cts route final gds`, pinned with `PIN_CPUS=0-7` (8 threads)
- Project checks: `make checks final-checks check-selftest`

`build/` may be a link to a cache folder; every result rebuilds from the committed files.
