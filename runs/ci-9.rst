ci-9: continuous integration with every release laid out
========================================================

``.ci/run`` at commit 0802ee6 in a clean clone beside the checkout, with ``build/`` a link to an empty cache folder
and an empty HOME, under ``env -i`` with only PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE passed on: **passed** in
1,664 s (27 min 44 s, 06:44 to 07:12 on 2026-12-27), with the 1.1 sign-off run beside it. CI again lays out every
release (commit c03bf3b): the self-tests, sign-off's lock, design, bench, coverage and mutants checks of the 1.0
sources with the front unit bench, the lock, design and bench checks of the 1.1, 2.1 and 3.0 sources, the 1.0 flow
with its early sign-off check, the 1.1 ECO and the 1.2 swap with the 1.2 netlist's equivalence, the 2.0, 2.1 and
3.0 flows with their gates, early checks, equivalence and chains, 2.1's drop-in checks, and the unit benches. Its
last line::

    ci: every step passed

The final DEFs and netlists that CI built equal byte for byte those of the release layouts in the working builds:
pd-8 (1.0), eco-3 (1.1), recover-3 (1.2), d20-4 (2.0) and g21-11 (2.1). For 3.0, ``make views-3.0`` on CI's layout
gave the seven views of ``views/release_3.0`` byte for byte, which sign-off's rebuilt check held equal to g30-5's
in signoff-16; the tree and scan stages' new settings are off for 3.0. The 2.0 and 2.1 floorplan checks printed
their utilization as listed misses, and 2.1's clock check its two FF means.
