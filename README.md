# Sunshiner-SRS

Sunshiner-SRS is the uplink SRS resource and precoder (SRI/TPMI) selector of the 5G baseband SoC: one flat block,
`sunshiner_srs`, on ASAP7 at 1.05 GHz with 19 fakeram7_128x64 and one fakeram7_256x32, rebanked because the memory
release withdrew the 256x64 shape. Channel estimates are stored, aligned to the reference resource, reduced to
covariances, and a row of candidate lanes evaluates every allowed precoder. The specification is in `doc/spec.rst`,
the ports and registers in `doc/interface.rst`, the review findings in `doc/design_review.rst`.

**Status: not signed off.** The RTL, reference model and testbench are complete and pass; the full-size design is
placed. Clock tree, routing and the whole sign-off run are written but not yet closed at full size.

## Targets against measured results

Figures from commit named in each row's run (runs/ has the records).

| target | limit | measured | run |
|---|---|---|---|
| search cycles x lanes | <= 33,400 | 15,966 x 2 = 31,932 | bench workload (signoff fn1, lane commit) |
| stream interval x lanes | <= 33,400 | 15,964 x 2 = 31,928 | bench workload (signoff fn1) |
| decisions bit-exact to the model | all runs | 11 of 11 bench runs pass in Verilator | `make bench` |
| setup at SS, func, placed | >= -48 ps (issue bound), 0 at sign-off | -2.2 ps, LANES 2, scan stitched (open) | `make flow` at commit fb29dc1 |
| hold, placed, ideal clocks | >= 0 | -6.8 ps (open, repaired at clock tree) | same |
| cells (planned about 85,000) | <= 170,000 | 100,324 at LANES = 2 | runs/synth-1.rst |
| SLVT share | <= 35% | checked by `make checks` | flow |
| withdrawn 256x64 shape | absent | checked in netlist and DEF by `make checks` | flow |
| channel-store read latency | <= 3 cycles | 3 (assertion in chan_store, every bench run) | bench |
| alignment recursion | <= 6 cycles | 6 (assertion in align_fit) | bench |
| static IR drop | <= 3% | not run at full size (estimate 1.7% in doc/power_grid.rst) | open |
| routing, DRC, LVS, timing with parasitics | clean | not run at full size | open |

## Open items

Every miss stands in `signoff/pending`. Not done yet: clock tree, routing and GDS of the full-size design (one track
of global-route overflow remains, runs/pd-1.rst), the whole sign-off run in both modes, coverage and mutants in CI,
equivalence in CI, RTL freeze, and the hand-off views.

## Use

Tools needed: the `signoff` command (the project's sign-off), and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, with OpenROAD, Verilator and KLayout.

- Test command (CI): `make ci`
- Bench: `make bench`; unit benches: `make unit unit-ctrl unit-front`; model self-test: `make model-selftest`
- Flow: `make flow` (synthesis to placement), then `make cts route final gds views`
- Project checks: `make checks check-selftest`

`build/` may be a link to a cache folder; every result rebuilds from the committed files.
