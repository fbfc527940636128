release-2: the release run of 1.1 from a clean checkout
======================================================

``make signoff-1.1 SIGNOFF_FLAGS=--release`` rebuilds the 1.0 database from the committed sources exactly as ``make
signoff`` does (synthesis to the final layout), applies the patches of ``eco/`` to a copy, synthesizes the patched RTL
and compares its cones with 1.0's, runs the ECO on the 1.0 routed database, the final stage, GDS and views of 1.1,
the project's checks on the 1.1 layout (``make eco-checks``), the mask comparison and the picture, and then the whole
sign-off run of ``signoff/sunshiner_srs_1_1.toml`` with the release bars. Each attempt below cloned the named commit
into an empty folder with ``build/`` linked to an empty cache folder and ran the target at the pinned 8 threads.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - duration
     - result
   * - 1
     - 5b0eade
     - 60 minutes, killed
     - the layout of 1.1 rebuilt in 11 minutes; 24 sign-off checks passed (lock to ir, the drc and lvs decks
       included); the sign-off process was then killed by the kernel for lack of memory (15 GB of its own), while
       the 1.0 sign-off run, two drc draws and CI ran beside it
   * - 2
     - 8bc8e48
     - 72 minutes (12 before the sign-off run)
     - SIGNOFF PASS with the release bars (exit 0): 31 checks passed, 3 not applicable, record 20 of 20

The second attempt ran alone. Its rebuilt layouts were byte-identical with the working ones, as the first
attempt's had been: the 1.0 synthesized netlist, placed, routed and final DEF and final netlist, the patched RTL's
netlist, the ECO's routed and final DEF, its final netlist and SPEF, and the four small views of 1.1 had the same
SHA-256 as those of pd-6, eco-1 and signoff-6. The 1.1 GDS differs only in its date records. So every figure equals signoff-6's record, and the record check passed 20 of 20.

Commit 8bc8e48 differs from 4657d0f, the sources of signoff-6, in the make targets and scripts of the mask report,
the picture and the self-tests, the unit benches in ``eco/bench.patch`` (which sign-off does not run), CI, the record
of signoff-6 and documents. The RTL patch, the testbench and model, the ECO stage, the sign-off configuration and the
design file are the same.

The run's own summary, with the survivors' and crossing notes left out::

    signoff 1.6d: sunshiner_srs_1_1 (block, asap7); logs in /var/cache/sunshiner/clean11b_build/signoff/release_1.1/full
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 170 s
    PASS  size         2 of 2 items passed, 175 s
    PASS  structure    7 of 7 items passed, 203 s
    PASS  design       14 of 14 items passed, 229 s
    PASS  bench        16 of 16 items passed, 236 s
    PASS  grid         7 of 7 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 411 s
    PASS  crossings    9 of 9 items passed, 562 s
    PASS  macros       11 of 11 items passed, 597 s
    PASS  mutants      2 of 2 items passed, 662 s
    PASS  equiv        6 of 6 items passed, 926 s
    PASS  frozen       10 of 10 items passed, 947 s
    PASS  parasitics   3 of 3 items passed, 1103 s
    PASS  electrical   13 of 13 items passed, 1103 s
    PASS  slack        36 of 36 items passed, 1142 s
    PASS  corners      11 of 11 items passed, 1167 s
    PASS  lvs          7 of 7 items passed, 1506 s
    PASS  routing      6 of 6 items passed, 2055 s
    PASS  gatesim      24 of 24 items passed, 2315 s
    PASS  power        4 of 4 items passed, 2327 s
    PASS  drc          3 of 3 items passed, 2351 s
    PASS  exceptions   3 of 3 items passed, 2580 s
    PASS  constrained  19 of 19 items passed, 2581 s
    PASS  clocks       16 of 16 items passed, 2581 s
    PASS  sdc          21 of 21 items passed, 2582 s
    PASS  ir           2 of 2 items passed, 2633 s
    PASS  rtl          7 of 7 items passed, 3399 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sunshiner_srs_1_1: 31 passed; not applicable: antenna, levels, faults
