ci-4: continuous integration with the 3.0 steps
===============================================

``.ci/run`` ran in a clean clone with ``build/`` a link to an empty cache folder and an empty HOME, under ``env -i``
with only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE passed on. The test command (``make ci``) now also runs
``rebank-selftest`` within the self-tests (the withdrawn-shape check with the 128x64, the macro map check and the
floorplan check's row density, each on its bad case), ``unit-3.0`` (the stores' unit testbenches in both simulators),
``ci-3.0-checks`` (sign-off's lock, design and bench checks of the 3.0 configuration) and ``ci-3.0``: the 3.0 platform
copy, synthesis and flow through detailed routing, the recovery and the final stage, its gate, floorplan checks and
early sign-off checks on the placement, the final netlist's equivalence with the 3.0 RTL, and the chains in the final
DEF. The steps of 1.0 to 2.1 stay.

The first start, at commit 27a39ba, was stopped a few minutes in: beside the release run and the drc draws it ran
the machine out of memory, and the kernel killed the release run's sign-off command (release-8).

The second start, at commit a401d0b, **passed** in 30 minutes 1 second (07:19 to 07:49 on 2026-12-26), beside the
stand-in drop run of release-8 only. Lines from its log::

  check-selftest: every check failed on its bad input
  unit-3.0: both stores passed in both simulators, and every illegal access failed on its assertion
  SIGNOFF PARTIAL sunshiner_srs_3_0 (not signed off): 3 passed; not run: ...
  route: global route overflow 0 tracks, setup slack at SS 38.6 ps
  SIGNOFF PARTIAL sunshiner_srs_3_0 (not signed off): 5 passed; not run: ...
  route: 0 rule violations and 0 antenna violations after detailed routing
  equiv: verdict EQUIVALENT, exit 0, 51 s
  equiv: PASS: build/release_3.0/final/sunshiner_srs.v equals the RTL
  check_scan: PASS: 24 chains of 573 to 574 flops, 1 lockup latches, 13753 flops traced in build/release_3.0/final/sunshiner_srs.def
  ci: every step passed

Every earlier step passed as before: the 1.0 flow with its placed and final netlists proved equal to the RTL, the
1.1 ECO and the 1.2 swap with the 1.2 netlist's equivalence, the 2.0 and 2.1 flows with their equivalence, chains and
the 2.1 drop-in checks. The 3.0 global route read +38.6 ps at SS, as in g30-1, and its final netlist gave the same 24
chains of 573 to 574 flops.
