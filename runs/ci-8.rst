ci-8: continuous integration with 3.0 as the one layout
=======================================================

``.ci/run`` at commit c7fbd75 in a clean clone with ``build/`` a link to an empty cache folder and an empty HOME,
under ``env -i`` with only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE passed on, with nothing heavy beside it:
**passed** in 8 minutes 25 seconds (22:32 to 22:41 on 2026-12-26). CI now lays out 3.0 alone (commit e350afe, after
ci-7): the self-tests, sign-off's lock, design, bench, coverage and mutants checks of the 1.0 sources with the front
unit bench, the lock, design and bench checks of the 1.1, 2.1 and 3.0 sources, the 3.0 unit benches (stores and
front end), and the 3.0 flow through routing with its placed, routed and final gates, early check, equivalence and
chains. Lines from its log::

  check-selftest: every check failed on its bad input
  unit-front: every run passed in both simulators, and every bad run failed as it should
  unit-3.0: both stores and the front end passed in both simulators, and every bad run failed as it should
  PASS flow gate of the placed layout
  PASS flow gate of the routed layout
  PASS flow gate of the final layout
  equiv: PASS: build/release_3.0/final/sunshiner_srs.v equals the RTL
  check_scan: PASS: 24 chains of 577 to 578 flops, 1 lockup latches, 13850 flops traced in build/release_3.0/final/sunshiner_srs.def
  ci: every step passed

The 3.0 synthesized netlist, routed DEF, final DEF and final netlist that CI built are byte-identical with g30-5's.
The build folder held 4.4 GB at the end; the peak was not read.

Sign-off's lock check read N/A in every CI step of this run (``not applicable: lock``), because the clone stood in a
folder with no locked files beside it. The lock was checked in the working checkout instead: ``signoff lock`` gave
LOCK PASS, and signoff-16 passed its lock check (3 of 3).

Against ci-6 (36 min 11 s, six layouts) the run is shorter because it lays out one release. Not run: the flows of
1.0 to 2.1, which left CI in this change.
