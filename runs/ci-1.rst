ci-1: CI with the 1.2 step, from a clean clone
==============================================

The CI run on record for release 1.2's job failed (exit 2 after 344 s). ``make ci`` runs ``check-selftest``, then
``make -j3 ci-function ci-layout``. ``ci-flow`` named the scan chain check (``scan-check``) as a prerequisite beside
the flow's targets, but that check names none of the files that it reads (the placement's chain report and the
final DEF). Under ``-j3`` make started it at once, before synthesis, and it failed on the missing report::

  /opt/eda/bin/python3 scripts/check_scan.py build/flow/place/scan_chains.txt build/flow/final/sunshiner_srs.def
  check_scan: FAIL: cannot read the chain report: [Errno 2] No such file or directory: 'build/flow/place/scan_chains.txt'
  make[1]: *** [tests/scan/scan.mk:16: scan-check] Error 1

The runs of the layout steps in the job before had been one at a time, so the order was never tested under ``-j3``.
Commit 388a814 moves the chain check into ``ci-flow``'s recipe, after the flow and the final netlist's equivalence.
The other prerequisites of ``ci-layout`` were read for the same fault: each names the database that it reads
(``gate``, ``checks`` and ``ci-early`` the placed one, ``equiv-route`` and ``ci-eco`` the final one), and
``ci-recover`` waits for ``ci-eco`` and ``ci-eco-checks``.

Run
---

``.ci/run`` from a clean clone of 388a814, with ``build/`` empty and an empty HOME, on the machine with no other run
(a 95-second window count ran beside its first minutes). Wall time 1,003 s (16.7 minutes), exit 0, last line
``ci: every step passed``.

- The self-tests: every check failed on its bad input.
- Sign-off's lock, design, bench, coverage and mutants checks on 1.0 (``ci-function``): 5 passed; mutants 405 s.
- Sign-off's lock, design and bench checks on the patched sources (``ci-eco-checks``): 3 passed.
- The flow through the final netlist; flow gate, threshold share (22.2% placed), withdrawn shape and floorplan
  checks passed; ``signoff --early`` on the placed DEF: 5 passed; the placed and the final netlists EQUIVALENT
  (82 s and 72 s); 24 chains of 579 to 580 flops traced in the final DEF.
- The ECO (``make eco``) on the 1.0 layout that it routed, then the swap, its final stage and the 1.2 netlist
  against the patched RTL: EQUIVALENT in 79 s.

The layouts that CI made are the working ones byte for byte: ``cmp`` found the final DEFs of 1.0 (pd-6), 1.1 (eco-1)
and 1.2 (recover-1) and the 1.2 netlist equal to those of the working build.

The aim of about 30 minutes is met. The three parallel jobs each run tools of 4 to 8 threads; on the 15-core machine
the load average rose to about 19 while the layout steps and the mutants overlapped.

A second ``.ci/run`` from a clean clone of 6b70002 (after the final stage's report change of run final-1), with an
empty HOME and nothing else running, passed in 942 s (15.7 minutes). Its final stages' reports give a worst hold of
+7.2, +7.2 and +8.0 ps on 1.0, 1.1 and 1.2, and its three final DEFs equal the working ones.
