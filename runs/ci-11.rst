ci-11: continuous integration at 2.1's layout with the west landing straps
==========================================================================

``.ci/run`` at commit a35263b, as in ci-10 (clean clone beside the checkout, ``build/`` a link to an empty cache
folder, empty HOME, ``env -i`` with PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE): **passed** in 1,163 s (19 min 23 s,
13:39 to 13:59 on 2026-12-27), with the end of signoff-24 (the drop with the SRAM power scaled) beside it. Since
ci-10 the power grid stage, 2.1's settings and views and the pending rows had changed. Its last line::

    ci: every step passed

The final DEFs of 1.0, 1.1, 1.2, 2.0 and 2.1 that CI built equal byte for byte those of pd-8, eco-3, recover-3,
d20-5 and g21-15, on which signoff-18 to signoff-21 and signoff-24 ran, so the new setting left every other release
as it was. ``make views-3.0`` on CI's 3.0 layout, run in the clone afterwards, gave all seven views of
``views/release_3.0`` byte for byte. The floorplan checks of 2.0 and 2.1 printed their utilization as listed misses
(72.25% and 72.52%), and 2.1's clock check passed all four means. Not run by CI: sign-off's whole runs.
