ci-5: continuous integration after a full disk
==============================================

The project's CI run on the commits of ci-4 and the 3.0 documents (at 44590fc) **failed** after 1,351 s on the CI
machine: the build's file system filled while the 2.1 and 3.0 layouts routed and the 1.2 netlist's equivalence
copied its inputs::

    equiv: FAIL: Error: [... "[Errno 28] No space left on device: ...
    make[2]: *** [recover/recover.mk:171: recover-equiv] Error 5
    Error: route.tcl, 94 cannot write the redirected output: No space left on devic

CI keeps the databases of six layouts (1.0, 1.1, 1.2, 2.0, 2.1 and 3.0), about 16 GB; ci-4 had passed with the same
steps where the disk had room. The CI log does not give the free space it started with; this machine's disk had 11
GB free at the start of the next session, the rest held by the build folders of earlier runs (the clones of
release-8, rebuild-3 and ci-4 among them), which were then deleted. Commit 234c709 adds ``scripts/check_disk.py``, which CI now runs first (``make
ci-disk``): it fails at once, with the figures, when the build's file system has less than ``CI_DISK_GB`` (20 GB)
free, instead of 22 minutes in. ``check-selftest`` shows it failing on a need of 10^12 GB.

ci-5 ran ``.ci/run`` at commit 234c709 in a clean clone with ``build/`` a link to an empty cache folder and an empty
HOME, under ``env -i`` with only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE passed on, alone on the machine. It
**passed** in 29 minutes 17 seconds (09:11:55 to 09:41:12 on 2026-12-26). Lines from its log::

  PASS disk: 92.0 GB free on the file system of /var/cache/sunshiner/ci31_build (build), 20.0 GB needed
  FAIL disk: 91.9 GB free on the file system of /var/cache/sunshiner/ci31_build (build), 1000000000000.0 GB needed
  check-selftest: every check failed on its bad input
  unit-3.0: both stores passed in both simulators, and every illegal access failed on its assertion
  equiv: PASS: build/release_3.0/final/sunshiner_srs.v equals the RTL
  check_scan: PASS: 24 chains of 573 to 574 flops, 1 lockup latches, 13753 flops traced in build/release_3.0/final/sunshiner_srs.def
  check_scan: PASS: 24 chains of 580 to 581 flops, 1 lockup latches, 13921 flops traced in build/release_2.1/final/sunshiner_srs.def
  ci: every step passed

The free space, read every 15 seconds, fell from 87.6 GB to 71.3 GB at its lowest, so the run needed 16.3 GB at its
peak, and left 16 GB in the build folder. Every step of ci-4 passed again with the same figures: the 1.0 flow's
placed and final netlists, the 1.2 and 2.0 to 3.0 final netlists equal to their RTL, the chains of each layout, the
2.1 drop-in checks and the 3.0 early checks.
