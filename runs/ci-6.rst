ci-6: continuous integration with the limits file of 3.0
========================================================

``.ci/run`` at commit fe188de (the 3.0 configuration on the limits file of 3.0, the stand-in and the pending rows
removed) in a clean clone with ``build/`` a link to an empty cache folder and an empty HOME, under ``env -i`` with only
PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE passed on. It started once the release run release-9 had ended, with nothing
heavy beside it (a ``strmcmp`` of release-9's GDS ran for its first 30 seconds), and **passed** in 36 minutes 11
seconds (12:19:42 to 12:55:53 on 2026-12-26). The steps are those of ci-5; ``ci-3.0-checks`` now runs sign-off's lock,
design and bench checks on the configuration that includes the limits file of 3.0. Lines from its log::

  PASS disk: 81.5 GB free on the file system of /var/cache/sunshiner/ci6_build (build), 20.0 GB needed
  FAIL disk: 81.4 GB free on the file system of /var/cache/sunshiner/ci6_build (build), 1000000000000.0 GB needed
  check-selftest: every check failed on its bad input
  SIGNOFF PARTIAL sunshiner_srs_3_0 (not signed off): 3 passed; not run: ...
  unit-3.0: both stores passed in both simulators, and every illegal access failed on its assertion
  route: global route overflow 0 tracks, setup slack at SS 19.0 ps
  route: 0 rule violations and 0 antenna violations after detailed routing
  equiv: PASS: build/release_3.0/final/sunshiner_srs.v equals the RTL
  check_scan: PASS: 24 chains of 573 to 574 flops, 1 lockup latches, 13753 flops traced in build/release_3.0/final/sunshiner_srs.def
  ci: every step passed

The 3.0 synthesized netlist, final DEF and final netlist that CI built are byte-identical with g30-1's. The free
space, read every 15 seconds, fell by 16.5 GB at the most (77.7 GB to 61.2 GB).

Against ci-5 (29 min 17 s at 234c709) the run took 6 min 54 s longer with the same steps and the same results. Each
step was slower by about the same share on this machine, with nothing else heavy running: the 3.0 bench check 79 s
against 57 s, the mutants 395 s against 335 s, the 1.0 placement's equivalence 71 s against 61 s, the detailed
router's first iteration 11 s against 10 s of wall time with 80 s against 66 s of CPU. So the run is about 30 minutes
of work on the machine of ci-5 and 36 on this one; the project's own CI run times it again.

Before and after
~~~~~~~~~~~~~~~~

signoff-11 and release-8 ran no CI; the CI runs beside them were ci-4 and ci-5, on the limits file of 1.0 to 2.1.

.. list-table::
   :header-rows: 1

   * - figure
     - ci-5 (234c709, limits file of 1.0 to 2.1)
     - ci-6 (fe188de, limits file of 3.0)
   * - verdict
     - every step passed
     - every step passed
   * - 3.0 lock, design and bench (``ci-3.0-checks``)
     - SIGNOFF PARTIAL, 3 passed
     - SIGNOFF PARTIAL, 3 passed
   * - 3.0 final netlist equal to the RTL, chains
     - equivalent; 24 chains of 573 to 574
     - equivalent; 24 chains of 573 to 574
   * - duration
     - 29 min 17 s
     - 36 min 11 s (every step slower by a similar share on this machine)
   * - disk at the peak
     - 16.3 GB
     - 16.5 GB
