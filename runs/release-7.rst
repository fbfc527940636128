release-7: the release run of 2.1 from a clean clone
====================================================

A clean clone of the repository was made at commit ddff9d6 (the 2.1 views committed), with ``build/`` a link to an
empty cache folder, under the same parent folder as the working checkout. From 01:21 to 01:45, beside the working
checkout's whole sign-off run signoff-10, it built the 2.1 layout from synthesis with ``make checks-2.1
final-checks-2.1 dropin-2.1 picture-2.1`` at the pinned 8 threads. Once signoff-10 had passed, the clone was
fast-forwarded to 09ec83f, which adds only ``runs/signoff.csv`` with signoff-10's figures and documents, and no input
stamp changed. ``make signoff-2.1 SIGNOFF_FLAGS=--release`` then ran there from 02:00. The project's checks passed
again, and the release run of the sign-off command took 40 minutes (02:00 to 02:40).

Verdict: **SIGNOFF PASS** with the release bars, 30 checks passed, 4 not applicable (frozen, antenna, levels,
faults). The record check passed 20 of 20 items against signoff-10's figures::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  slack        36 of 36 items passed, 717 s
  PASS  ir           2 of 2 items passed, 1922 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS sunshiner_srs_2_1: 30 passed; not applicable: frozen, antenna, levels, faults

The clone's synthesized netlist, placed, routed and final DEF, final netlist, SPEF of both corners, clock report and
LEF, Liberty and SDC views are byte-identical with the working build of g21-8. The figures are therefore those of
signoff-10: setup +11.7 ps, hold +13.9 ps, VDD 2.89% and VSS 2.87%, 174.8 mW.

The target then ran the drop with the SRAM power scaled by 952/870 (``make ir-scaled-2.1``) and ended with exit 0 at
03:05: VDD 2.96% (20.7 mV at clkbuf_leaf_14_core_clk) and VSS 2.89% (20.2 mV at sram_clock_buffer_6), within 3% and
equal to the working checkout's figures.
