# Sunshiner-SRS

Sunshiner-SRS is the uplink SRS resource and precoder (SRI/TPMI) selector of the 5G baseband SoC: one flat block,
`sunshiner_srs`, on ASAP7 at 1.05 GHz with 19 fakeram7_128x64 and one fakeram7_256x32, rebanked because the memory
release withdrew the 256x64 shape. Channel estimates are stored, aligned to the reference resource and reduced to
covariances, and a row of candidate lanes evaluates every allowed precoder for the scheduler. The design is
described in `doc/`: the block specification, the interface, the floorplan, the power grid, the design review table,
the integration notes and the release notes.

![Routed layout of release 2.1](doc/layout_2_1.png)

Release 2.1 routed (228.5 x 142.8 um), drawn by `make picture-2.1` from the layout of run g21-8 (commit 2b86472):
the channel store's 16 SRAMs in four columns on the west, the covariance store's three east of the middle, the
capacity store in the east, with the lanes, sequencer and ports around them.

## Targets against measured results

Release 2.1, the current release, is the 1.15 GHz grade of 2.0: the 1.1 function closed at 870 ps on 2.0's
outline, pins, bump map and clock insertion. Figures are from signoff-10, its whole sign-off run with `--record` on
the layout of g21-8, unless another run is named. The runs are recorded in `runs/`.

| target | limit | measured | run |
|---|---|---|---|
| core_clk period | <= 870 ps (1.15 GHz) | 870 ps; a search of 15,966 cycles takes 13.9 us | signoff-10 goals |
| setup, hold slack, both modes, SS/TT/FF | >= 10 ps, >= 6 ps | +11.7 ps (func, SS, a scheduler input), +13.9 ps (FF) | signoff-10 slack, goals |
| die area, pins, bump sources | 2.0's | 32,640.7 um2; LEF equal to 2.0's in size and all 381 pins; same bump sources | signoff-10 goals; g21-8, `make dropin-2.1`, `make final-checks-2.1` |
| mean clock arrival at the registers | within 3 ps of 2.0's at SS and FF | core_clk 228.9 / 135.8 ps (2.0: 230.6 / 136.7), ring_clk 83.1 / 47.3 ps (82.8 / 48.0) | g21-8, `make dropin-2.1` |
| search cycles x lanes, stream interval x lanes | <= 33,400 | 15,966 x 2 = 31,932, 15,964 x 2 = 31,928 | signoff-10 bench workload |
| decisions bit-exact to the model | every run | bench 16 of 16 items (12 runs), gatesim 24 of 24 on the synthesized and final netlists | signoff-10 bench, gatesim |
| channel-store read, alignment recursion | <= 3, <= 6 cycles | held by assertions in every bench run; no RTL change | signoff-10 bench; g21-1 |
| line, branch coverage; mutants (all, control) | >= 90%; >= 85%, >= 70% | 99.95%, 99.87%; 29 of 30, 18 of 20 | signoff-10 coverage, mutants |
| static IR drop | <= 3% | VDD 2.89%, VSS 2.87%; with the SRAM power scaled by 952/870 see the open items | signoff-10 ir |
| power, leakage (TT) | reported against 2.0 | 174.8 mW, 2.778 mW (2.0: 165.6, 2.730) | signoff-10 power |
| SLVT share, withdrawn 256x64 shape | <= 35%, absent | 9.2% (10,733 of 116,873 cells); absent from netlist, DEF and GDS | g21-8, `make final-checks-2.1` |
| scan | every functional flop, 24 chains within one flop | 13,921 flops in 24 chains of 580 to 581, shifted on the final netlist | g21-8, `make final-checks-2.1` |
| final netlist equals the 2.1 RTL | proved | equivalent by the equivalence checker; rtl leaves 1,455 of 43,309 points to simulation | g21-8, `make equiv-2.1`; signoff-10 rtl |
| routing, DRC, LVS | clean | 0 router violations, drc and lvs pass | signoff-10 |
| 1.0, 1.1, 1.2 and 2.0 rebuilt from this checkout | byte for byte | DEFs, netlists, SPEF and views equal, GDS equal in layout | rebuild-2 |
| release run from a clean checkout | SIGNOFF PASS | 30 checks, record 20 of 20, layout byte-identical with g21-8; scaled-SRAM drop VDD 2.96%, VSS 2.89% | release-7 |
| CI (`.ci/run`) with the 2.1 step | about 30 minutes | 22 minutes, every step passed | ci-3 |

## Releases

Each release is identified by a commit, with no tag. Its targets, runs, views and notes for the SoC are in
`doc/release_notes.rst`.

- 1.0, the block: SIGNOFF PASS, commit ade7197, runs signoff-5 (layout pd-6) and release-1 (clean checkout of 63cbe7d).
- 1.1, rank limit as a metal-only ECO on 1.0's layout: SIGNOFF PASS, commit b504807, runs signoff-6 (layout eco-1)
  and release-2 (clean clone of 8bc8e48).
- 1.2, leakage recovery by threshold swap on 1.1's layout: SIGNOFF PASS, commit f79ff75, runs signoff-7
  (layout recover-1) and release-4 (clean clone of d7d4a92).
- 2.0, 1.1's RTL on a new layout 10% smaller: SIGNOFF PASS, runs signoff-8 (layout d20-2, sources of 197ab22) and
  release-6 (clean clone of 28610d3); identified by commit c36c9de, which records release-6.
- 2.1 (current), the 1.15 GHz grade of 2.0 at 870 ps, a physical drop-in on 2.0's outline, pins, bumps and clock
  insertion: SIGNOFF PASS, runs signoff-10 (layout g21-8, sources of 2b86472) and release-7 (clean clone of ddff9d6
  signed off at 09ec83f); identified by commit d14c3d4, which records release-7 and ci-3 (the latest commit that
  changes more than documents is 5ac655f).

## Open items

- Release 2.1 keeps 1.7 ps over its setup goal at a scheduler input (+11.7 ps against 10), whose pin registers are
  placed away from the pins; the SoC's margin on the block is now 10 ps, and it must re-time the block at 870 ps
  with the 2.1 views (design review, S21-8).
- With the SRAM power scaled by 952/870 the drop is 2.96% on VDD, 0.04% under the limit, at a clock buffer; the
  specification's SRAM figures give 2.89% (Power grid, section Release 2.1).
- 2.1's clock insertion rests on root and first-level sizes chosen by trial on an extracted layout; any change ahead
  of the clock tree must run `make root-trial-2.1` again (S21-7). core_clk's mean sits 1.7 ps under 2.0's at SS.
- SLVT is 9.2% on the final 2.1 layout but 32.5% at placement and 35.7% on the routed database before the threshold
  recovery; only the placement and the final layout are checked against 35% (S21-6).
- 2.1's power and leakage rise over 2.0's (174.8 against 165.6 mW at TT), with no goal for the grade (S21-10).
- The threshold recovery spends setup slack down to its guard (15 ps in 2.1, 30 ps in 2.0), so the SoC must time the
  block with its own release's views (design review, E2-1).
- The two reset synchronizers' first stages stay out of the chains, as in 1.0, so that no chain crosses a clock
  there (design review, D20-5).
- The SRAMs are the kit's black boxes, timed typical only, with estimated power and typical leakage (E2-4).
- The rtl check leaves 1,455 of 43,309 points in the lanes' projection to simulation in 2.1 (1,412 in 2.0).
- Sign-off's drc draws part of the die's windows a run; the ten draws on 2.0 checked 246 of 345 (`runs/drc-3.rst`),
  and the ten on 2.1 248 of 345 (`runs/drc-4.rst`). The windows never drawn lie mostly over the macro columns.
- The mutant survivors change only what the interface leaves free, or nothing at the ports (`runs/mutants-1.rst`,
  `runs/mutants-2.rst`).
- A lane is about 28,000 cells against the plan's 8,000, so LANES = 2 (`runs/synth-1.rst`), and search_seq and
  ring_node keep a LANES default of 6 that the top overrides.
- Stuck-at coverage was not measured.
- The bench cannot see at the ports that the core uses the default rank limit between a core reset and its first
  pull. The rtl check proves the reset value.
- The open items of the earlier releases are listed in the release notes.

## Build and test

The flow needs the `signoff` command, which is the project's sign-off, and OpenROAD, Verilator, Yosys and KLayout.
`FLOW_HOME` must name the OpenROAD-flow-scripts installation, whose ASAP7 platform the set-up step copies.
The synthesis, layout, simulation and equivalence tools, and which of them runs each step, are in `tools/README.rst`.
`build/` may be a link to a cache folder, since every result rebuilds from the committed files.

- Test command (CI): `make ci`
- Sign-off of 2.1 from a clean checkout to GDS, with the project's checks, drop-in checks, views, the whole sign-off
  run and the drop with the SRAM power scaled: `make signoff-2.1`; `make signoff-2.0`, `make signoff`,
  `make signoff-1.1` and `make signoff-1.2` for the earlier releases (steps in the release notes); add
  `SIGNOFF_FLAGS=--release` for a release run
- The 2.1 flow by stage: `make synth-2.1 floorplan-2.1 pdn-2.1 place-2.1 cts-2.1 route-2.1 routed-2.1 recover-2.1
  final-2.1`, with its settings in `flow/settings_2_1.tcl`; timing records before detailed routing:
  `make record-2.1`; clock root trial on the routed layout: `make root-trial-2.1`; drop-in checks against 2.0:
  `make dropin-2.1`
- The 2.0 flow by stage: `make floorplan-2.0 pdn-2.0 place-2.0 cts-2.0 route-2.0 routed-2.0 recover-2.0 final-2.0`,
  with its settings in `flow/settings_2_0.tcl`
- Hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC): `make views`, and `make views-commit` to commit
  the small ones
- Flow by stage: `make synth floorplan pdn place cts route final gds`, pinned with `PIN_CPUS=0-7` (8 threads)
- Bench, unit benches, model self-test: `make bench`, `make unit unit-ctrl unit-front unit-lane`, `make model-selftest`
- Project checks: `make checks final-checks check-selftest`, timing record: `make timing-record`, pin tables of the
  integration notes: `make doc-pins LAYOUT=<run>`
