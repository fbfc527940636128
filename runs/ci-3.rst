ci-3: continuous integration with the 2.1 step
==============================================

``.ci/run`` ran in a clean clone with ``build/`` a link to an empty cache folder and an empty HOME, under ``env -i``
with only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE passed on. The test command (``make ci``) now also runs
``ci-2.1-checks`` (sign-off's lock, design and bench checks of the 2.1 configuration, whose bench runs at 870 ps)
and ``ci-2.1``: the 2.1 synthesis and flow through detailed routing, the recovery and the final stage, its gate,
floorplan checks and early sign-off checks on the placement, the final netlist's equivalence with the 2.1 RTL, the
views and the drop-in checks, and the chains in the final DEF.

First attempt, commit 9fdca37: failed after a few seconds, in the self-test of the GDS merge. KLayout's DEF reader
takes every LEF in the DEF's folder, and the two LEF cases of the drop-in check, added to ``tests/cases``, define the
same macro::

  RuntimeError: Duplicate MACRO name: small_block (inside MACRO) (line=9, cell=small_block, file=lef_dropin_base.lef) in Layout.read

The cases moved to ``tests/cases/lef_dropin/`` (commit 5ac655f), and ``make check-selftest`` passed in the working
checkout.

Second attempt, commit 5ac655f: **passed** in 22 minutes (02:48 to 03:10), beside the scaled-SRAM drop of the
release run. Lines from its log::

  check-selftest: every check failed on its bad input
  route: global route overflow 0 tracks, setup slack at SS 19.0 ps
  route: 0 rule violations and 0 antenna violations after detailed routing
  PASS sdc_change: 0 of the checks failed, 101 -> 101 lines
  PASS lef_dropin: 0 of the checks failed
  PASS clock_arrival: 0 of 4 clocks and corners off the baseline
  equiv: PASS: build/release_2.1/final/sunshiner_srs.v equals the RTL
  check_scan: PASS: 24 chains of 580 to 581 flops, 1 lockup latches, 13921 flops traced in build/release_2.1/final/sunshiner_srs.def
  ci: every step passed

The final DEFs and netlists of 2.0 and 2.1 that CI built are byte-identical with d20-2's and g21-8's.
