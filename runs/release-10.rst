release-10: the release run of 3.0 on the mended sources, from a clean clone
============================================================================

``make signoff-3.0 SIGNOFF_FLAGS=--release`` in a clean clone of commit 678c543 beside the checkout, with ``build/``
a link to an empty cache folder, from 22:48 to 23:22 on 2026-12-26 (33 min 42 s: the build from synthesis to the
views and checks took about 5 minutes, the sign-off run 28). Nothing heavy ran beside it. It rebuilt the 3.0
sources, platform copy, synthesis, layout, GDS, views, the project's checks and picture, then ran the whole sign-off
with the release bars against the record of signoff-16.

Verdict: **SIGNOFF PASS** with the release bars, 30 checks passed, 4 not applicable (frozen, antenna, levels,
faults)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 326 s
    PASS  slack        36 of 36 items passed, 332 s
    PASS  ir           2 of 2 items passed, 1000 s
    PASS  rtl          7 of 7 items passed, 1527 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sunshiner_srs_3_0: 30 passed; not applicable: frozen, antenna, levels, faults

The synthesized netlist, routed and final DEF, final netlist, SPEF and the views (LEF, Liberty of both modes, both
SDC) are byte-identical with g30-5's in the working build. The GDS differs from g30-5's at byte 18, in the date
records that the GDS writer stamps, and ``strmcmp`` finds the two layouts equal (exit 0, no difference printed).

.. list-table::
   :header-rows: 1

   * - figure
     - release-9 (g30-1, before the mends)
     - release-10 (g30-5)
   * - verdict, release bars
     - SIGNOFF PASS, 30 passed, record 20 of 20
     - SIGNOFF PASS, 30 passed, record 20 of 20
   * - wall time from an empty build
     - 1 h 3 min (17.5 min build)
     - 33 min 42 s (about 5 min build)
   * - rebuilt views
     - 4
     - 7

The drc check drew the default 72 of the 360 windows, as signoff-16 did; no other draw ran on g30-5.
