signoff-25: make signoff-2.1 from a clean clone of a639f6c, SIGNOFF PASS
========================================================================

``make signoff-2.1`` with no flags in a clean clone of a639f6c beside the checkout, ``build/`` a link to an empty
cache folder, from 14:33 to 15:17 on 2026-12-27 (2,655 s), with nothing else running. It is the input of the report
that ``make signoff-2.1`` from a clean clone stopped on the scaled drop, now on the commit that lands the west
landing straps.

The target built 2.1 from an empty build, synthesis included (14:33 to 14:42). The synthesized netlist and the final
DEF equal those of g21-15 byte for byte, the project's checks and ``make dropin-2.1`` passed as in signoff-24, and
the whole run (14:42 to 15:06) and the scaled drop (15:06 to 15:17) followed::

    PASS  ir           2 of 2 items passed, 916 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sunshiner_srs_2_1: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  ir           2 of 2 items passed, 650 s
    figures: power_mw=180.83
    SIGNOFF PARTIAL sunshiner_srs_2_1_sram_scaled (not signed off): 2 passed; ...

The target exited 0. The record check compared all 20 figures with those signoff-24 wrote into
``runs/signoff.csv`` and found each equal. The drop is that of signoff-24 to the last digit: VDD 2.7206% and VSS
2.741% with the specification's SRAM power, VDD 2.8483% and VSS 2.7629% with it scaled. Not run here: the other
releases' targets, and the release bars (``SIGNOFF_FLAGS=--release``).
