# Sunshiner-SRS

Sunshiner-SRS is the uplink SRS resource and precoder (SRI/TPMI) selector of the 5G baseband SoC: one flat block,
`sunshiner_srs`, on ASAP7 at 1.05 GHz with 19 fakeram7_128x64 and one fakeram7_256x32, rebanked because the memory
release withdrew the 256x64 shape. Channel estimates are stored, aligned to the reference resource and reduced to
covariances, and a row of candidate lanes evaluates every allowed precoder for the scheduler. The design is
described in `doc/`: the block specification, the interface (ports and ring registers), the floorplan, the power
grid and the design review table.

![Routed layout](doc/layout_routed.png)

The routed block at LANES = 2 (241.1 x 150.7 um), made by `make picture` from the layout of commit 064b73f: the
channel store's 16 SRAMs in four columns on the left, the covariance store's three in the middle, the capacity store
on the right, and the lanes, sequencer and ports around them.

**Status: SIGNOFF PASS** at the specification's targets. The whole sign-off run signoff-3 (both modes, every
group), on the layout and sources of commit 064b73f, passed 28 checks, with 6 not applicable (`runs/signoff-3.rst`).
The RTL is frozen at commit 0549fd7.

## Targets against measured results

Each figure comes from the named run; the runs are recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| search cycles x lanes | <= 33,400 | 15,966 x 2 = 31,932 | signoff-3, bench workload |
| stream interval x lanes | <= 33,400 | 15,964 x 2 = 31,928 | signoff-3, bench workload |
| decisions bit-exact to the model | every run | 12 runs (16 items) pass | signoff-3 bench, gatesim on both netlists |
| line and branch coverage | >= 90% | passed | signoff-3 coverage |
| mutants caught (all, control) | >= 26 of 30, >= 14 of 20 | 28 of 30, 18 of 20 | signoff-3 mutants; survivors in `runs/mutants-1.rst` |
| setup slack, func and shift, SS/TT/FF | >= 0 | +32.3 ps | signoff-3 slack |
| hold slack, func and shift, SS/TT/FF | >= 0 | +6.7 ps | signoff-3 slack |
| static IR drop | <= 3% | VDD 2.62% (18.4 mV), VSS 2.69% (18.8 mV) | signoff-3 ir, bumps of the power grid document |
| power at the workload | recorded | 166.1 mW (69.5 mW of it the SRAM estimates) | signoff-3 power |
| cells after synthesis (planned about 85,000) | <= 1.5 x plan | 99,977 at LANES = 2 | signoff-3 size; LANES choice in `runs/synth-1.rst` |
| die / core area | kept from 63% utilization | 36,318 / 34,644 um2 (241.1 x 150.7 um die) | signoff-3 figures |
| SLVT share | <= 35% | 21.6% synthesized, 22.3% final | `make checks final-checks`, commit 064b73f |
| withdrawn 256x64 shape | absent | absent from netlist, DEF and GDS | `make final-checks`, commit 064b73f |
| routing | no overflow, no violation, signals M1 to M7 | 0 tracks, 0 violations | route stage, pd-4 (`runs/runs.rst`); signoff-3 routing |
| DRC, LVS | clean | pass (DRC on 80 of 400 windows; LVS traced to cell pins) | signoff-3 drc, lvs |
| scan | 24 chains within one flop | 24 chains, every one shifted on the final netlist | `make final-checks`, commit 064b73f |
| netlist equals RTL | proved | EQUIVALENT (placed and final netlists) | `make equiv-place equiv-route` in CI; signoff-3 equiv, rtl |
| channel-store read latency, alignment recursion | <= 3, <= 6 cycles | held by assertions in every bench run | signoff-3 bench |

The block is one flat level with no hardened partition inside, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed at commit 064b73f: the specification, reference model, RTL (frozen) and bench; the full-size layout to
GDS with no global-route overflow and no router violation; timing with parasitics in both modes at every corner;
the drop at the SoC's bumps; scan (24 chains, one lockup latch, shift simulated on the final netlist); the
four-state reset check on RTL and netlist; the hand-off views (`make views`: GDS, LEF, Liberty for the slow and fast
corners, netlist, SPEF, SDC); and CI (`.ci/run`, 25 minutes from a clean checkout of commit 46f71f8 on this machine: the project's
self-tests, sign-off's lock, design, bench, coverage and mutants checks, the flow through detailed routing and
the final netlist, equivalence of the placed and final netlists, and `signoff --early` on the placed DEF).

The constraints set no clock-path slew limit, so no project slew script stands beside sign-off's clocks check.

Open (each miss with its figure stands in `signoff/pending` or in the list below):

- `flow_gate_placed_setup` (`signoff/pending`): the placed design, before the clock tree and with no repair
  after placement, misses setup by 20.7 ps, within the 5% of the period allowed there; routing repairs it.
- Sign-off's drc ran on 80 of the die's 400 windows; a run with other `--seed` values has not been made.
- The rtl check proved all but 1,411 of 43,289 compare points, and simulated those (in the lanes' projection).
- The SRAMs are the kit's black boxes: timed by typical views only, with power from the specification's estimates.
- Four mutants survive, each explained in `runs/mutants-1.rst`; two show redundant qualifiers left in the
  frozen RTL.
- A lane is about 28,000 cells against the plan's 8,000, so LANES = 2 comes nearest 85,000 cells
  (`runs/synth-1.rst`); the search still meets the lane-cycle limit.
- CI takes about 25 minutes here, near its 30-minute aim.

## Use

Tools needed: the `signoff` command (the project's sign-off), and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, with OpenROAD, Verilator, Yosys and KLayout.

- Test command (CI): `make ci`
- Sign-off from a clean checkout to GDS, the project's checks on the final layout and the whole sign-off run:
  `make signoff`; hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC): `make views`
- Bench: `make bench`; unit benches: `make unit unit-ctrl unit-front unit-lane`; model self-test: `make model-selftest`
- Flow by stage: `make synth floorplan pdn place cts route final gds`, pinned with `PIN_CPUS=0-7` (8 threads)
- Project checks: `make checks final-checks check-selftest`

`build/` may be a link to a cache folder; every result rebuilds from the committed files.
