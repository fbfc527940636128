rebuild-2: releases 1.0 to 2.0 rebuilt from the 2.1 sources
===========================================================

Release 2.1 changed scripts that the earlier releases also run. The synthesis script takes an optional effort, the
floorplan can take every pin from an earlier abstract, the clock tree stage can size the clock roots and its first
level and now follows any buffer when it walks the register tree, the grid can land the rails up to the covariance
column, and the placement can take another port buffer. Each new step runs only where 2.1's settings ask for it, so
none of it may change 1.0, 1.1, 1.2 or 2.0.

``make gds views eco-gds eco-views recover-final recover-gds recover-views gds-2.0 views-2.0 eco-synth`` ran in a clean
clone of commit 371a0bc with ``build/`` empty, at the pinned 8 threads, beside the first whole sign-off run of 2.1
(signoff-9). It rebuilt 1.0 from synthesis, the 1.1 ECO on it, the 1.2 threshold swap on that, and 2.0 from the
patched RTL's synthesis, with their final stages, GDS and views, in 36 min 39 s, exit 0. Each output was compared
with ``cmp`` against the working build's layouts of pd-6, eco-1, recover-1 and d20-2, which are those of the release
runs.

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
   * - 1.0, 1.1, 1.2, 2.0
     - GDS
     - ``strmcmp`` found no difference in the layouts (the files differ only in the date records that the GDS writer
       stamps)

Commits after 371a0bc changed ``flow/pdn.tcl`` and ``flow/place.tcl`` again, each by a step that runs only under a
2.1 setting (``landing_straps_to_covariance``, ``port_buffer_cell``). The same clone was then fast-forwarded to
09ec83f and the same ``make`` ran again (02:01 to 02:36, exit 0). The grid and placement stages of 1.0 and 2.0 ran
anew on the changed scripts, and every later stage of 1.0, 1.1, 1.2 and 2.0 after them. All the files above compared
byte-identical again, the grid DEFs of 1.0 and 2.0 too, and ``strmcmp`` found the four GDS equal.
