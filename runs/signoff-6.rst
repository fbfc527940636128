signoff-6: whole sign-off run of release 1.1
============================================

The layout of eco-1 (the release 1.1 ECO on pd-6) was signed off with its own configuration,
``signoff/sunshiner_srs_1_1.toml``: the locked limits of 1.0, the design file of the patched RTL, bench and model,
the crossing entry on the spare flops, the 1.1 views and a [frozen] table against the 1.0 DEF. The whole run with
``--record`` (``build/signoff/release_1.1/record``, 58 minutes beside other runs, sources of commit 4657d0f and
layout of eco-1) gave SIGNOFF PASS: 30 checks passed, 4 not applicable (antenna: the kit has no antenna rules;
levels: no hardened block inside; faults: none listed; record: figures written, not compared). It wrote the 18
figures of ``sunshiner_srs_1_1`` to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-5 (1.0, pd-6)
     - signoff-6 (1.1, eco-1)
   * - setup, worst of both modes and all corners
     - +26.0 ps
     - +26.0 ps, the same path (covariance engine)
   * - hold, worst of both modes and all corners
     - +6.3 ps
     - +6.3 ps, the same path
   * - the ECO's own paths
     - 
     - setup +343.7 ps at SS (cfg_rank_limit[1] into the job counts); hold +16.1 ps at FF (ring_in_data[9] and
       [10] into CONFIG), +22.4 and +34.3 ps in shift mode on the new crossing
   * - VDD and VSS drop
     - 2.62%, 2.52%
     - 2.62%, 2.52%
   * - power at the workload
     - 166.9 mW
     - 166.9 mW
   * - rtl proof
     - all but 1,402 of 43,289 points
     - all but 1,400 of 43,310 points, the rest 0 differences in 64 random runs; none of the ECO's registers
       among the rest
   * - equiv with the synthesized netlist
     - pass
     - pass, 13,924 of 13,924 registers (the new spare flops matched to the patched RTL's registers)
   * - frozen against the 1.0 DEF
     - 
     - base layers, placement, pins, pin order, outline, clock tree, V7, M8, V8, M9: 0 changes; 0 cells added,
       removed, moved or resized; 94 nets rerouted
   * - bench, coverage, mutants
     - 12 runs; 99.95%, 99.87%; 29 of 30, 18 of 20
     - 12 runs (rank_limit new, mix folded); 99.95%, 99.87%; 29 of 30, 18 of 20, the same three survivors
       (13, 93, 94, answered in mutants-1)

The run's summary, the survivors' and crossing notes left out::

    signoff 1.6d: sunshiner_srs_1_1 (block, asap7); logs in /var/cache/sunshiner/build/signoff/release_1.1/record
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 112 s
    PASS  placement    4 of 4 items passed, 162 s
    PASS  structure    7 of 7 items passed, 187 s
    PASS  bench        16 of 16 items passed, 205 s
    PASS  design       14 of 14 items passed, 254 s
    PASS  grid         7 of 7 items passed, 264 s
    PASS  coverage     3 of 3 items passed, 453 s
    PASS  crossings    9 of 9 items passed, 557 s
    PASS  mutants      2 of 2 items passed, 724 s
    PASS  macros       11 of 11 items passed, 864 s
    PASS  equiv        6 of 6 items passed, 996 s
    PASS  frozen       10 of 10 items passed, 1042 s
    PASS  parasitics   3 of 3 items passed, 1273 s
    PASS  electrical   13 of 13 items passed, 1273 s
    PASS  slack        36 of 36 items passed, 1309 s
    PASS  corners      11 of 11 items passed, 1340 s
    PASS  lvs          7 of 7 items passed, 1550 s
    PASS  routing      6 of 6 items passed, 2078 s
    PASS  gatesim      24 of 24 items passed, 2080 s
    PASS  power        4 of 4 items passed, 2260 s
    PASS  drc          3 of 3 items passed, 2311 s
    PASS  ir           2 of 2 items passed, 2511 s
    PASS  exceptions   3 of 3 items passed, 2638 s
    PASS  clocks       16 of 16 items passed, 2640 s
    PASS  constrained  19 of 19 items passed, 2640 s
    PASS  sdc          21 of 21 items passed, 2640 s
    PASS  rtl          7 of 7 items passed, 3423 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sunshiner_srs_1_1: 30 passed; not applicable: antenna, levels, faults, record

Earlier runs of parts of this configuration on the same layout found two faults of the configuration, each fixed
before this run. The bench had 18 runs, and sign-off's design check allows 12, so the six limit runs were folded into
one (test=rank_limit) and the two mix seeds into one, with every response unchanged. The [frozen] table first named
the 1.0 database as its start, which sign-off's reader cannot open (a newer schema), and listed the changed layers
where sign-off expects the kept ones; it now starts from the 1.0 DEF and keeps V7 to M9.

DRC
---

Sign-off's drc checks 80 of the die's 400 windows a draw. The default draw of this run and two further draws
(``--only drc --seed 1`` and ``--seed 2``) all passed, with no marker in a judged rule. ``scripts/drc_windows.py``
places them on the grid: together they checked 179 of the 400 windows (45%), and 21 of the 46 windows that the ECO's
changed wires cross (``make eco-masks`` lists those). The other 25 were not checked by the deck.
