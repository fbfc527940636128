rebuild-3: releases 1.0 to 2.1 rebuilt from the 3.0 sources
===========================================================

Release 3.0 changed scripts that the earlier releases also run. The platform set-up takes further withdrawn shapes,
synthesis and every stage read only the SRAM views that the platform copy holds, the floorplan can size the core from
a row density and take its macros and regions from a script, the grid finds the channel store by any macro and takes
the SRAM strap pitch from the settings, the placement can hold the scheduler pin registers to a strip, and the spare
plan can come from the settings. Each new step runs only where 3.0's settings ask for it, so none of it may change
1.0, 1.1, 1.2, 2.0 or 2.1.

``make gds views eco-synth eco-gds eco-views recover-final recover-gds recover-views gds-2.0 views-2.0 gds-2.1
views-2.1`` ran in a clean clone of commit 585fdbf with ``build/`` empty, at the pinned 8 threads, from 04:34 to 05:49
on 2026-12-26 (75 min 38 s, exit 0), beside the 3.0 trial, its drop runs, the first whole sign-off run of 3.0 and the
drc draws of 2.1 and 3.0. It rebuilt 1.0 from synthesis, the 1.1 ECO on it, the 1.2 threshold swap on that, 2.0 from
the patched RTL's synthesis, and 2.1 from its own synthesis at 870 ps, with their final stages, GDS and views. Each
output was compared with ``cmp`` against the working build's layouts of pd-6, eco-1, recover-1, d20-2 and g21-8, which
are those of the release runs, and against the committed views.

.. list-table::
   :header-rows: 1

   * - release
     - compared
     - result
   * - 1.0 (pd-6)
     - synthesized netlist, placed, routed and final DEF, final netlist, SPEF of both corners, LEF, Liberty SS and
       FF, SDC, and the committed views in ``views/``
     - byte-identical
   * - 1.1 (eco-1)
     - patched RTL's synthesis, ECO-routed and final DEF, final netlist, SPEF, LEF, Liberty SS and FF, SDC, and
       ``views/release_1.1``
     - byte-identical
   * - 1.2 (recover-1)
     - swapped and final DEF, final netlist, SPEF, LEF, Liberty SS and FF, SDC, and ``views/release_1.2``
     - byte-identical
   * - 2.0 (d20-2)
     - floorplan, placed, routed and final DEF, final netlist, SPEF, clock report, LEF, Liberty SS and FF, SDC, and
       ``views/release_2.0``
     - byte-identical
   * - 2.1 (g21-8)
     - synthesized netlist, floorplan, placed, routed and final DEF, final netlist, SPEF, clock report, LEF, Liberty
       SS and FF, SDC, and ``views/release_2.1``
     - byte-identical
   * - 1.0, 1.1, 1.2, 2.0, 2.1
     - GDS
     - ``strmcmp`` found no difference in the layouts (the files differ only in the date records that the GDS writer
       stamps)

In all, 55 build files and the 20 committed views compared equal. The commits after 585fdbf change only release
3.0's own files (its make include, sign-off configurations, views and pending rows) and documents, so the result
holds for them too. Earlier in the job, 2.0's floorplan, grid and placement DEFs had been rebuilt from the working
tree with the new scripts and compared equal, before the scripts were committed.
