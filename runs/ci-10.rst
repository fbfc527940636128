ci-10: continuous integration at the release layouts of 2.0 and 2.1
===================================================================

``.ci/run`` at commit db32da5, as in ci-9 (clean clone beside the checkout, ``build/`` a link to an empty cache
folder, empty HOME, ``env -i`` with PATH, FLOW_HOME, PDK_ROOT and PYTHON_EXE): **passed** in 1,481 s (24 min 41 s,
08:56 to 09:21 on 2026-12-27), with the 2.1 sign-off run beside it. Since ci-9 the 2.0 recovery's guard (33 ps),
2.1's pin strip and clock sizes and the pending rows had changed. Its last line::

    ci: every step passed

The final DEFs of 1.0, 1.1, 1.2, 2.0 and 2.1 and the final netlists of 2.0 and 2.1 that CI built equal byte for
byte those of pd-8, eco-3, recover-3, d20-5 and g21-13 on which signoff-18 to signoff-22 ran. The floorplan checks of
2.0 and 2.1 printed their utilization as listed misses (72.25% and 72.52%); 2.1's clock check passed all four means.
