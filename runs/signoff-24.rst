signoff-24: the whole 2.1 sign-off run on g21-15 and the drop with the SRAM power scaled, SIGNOFF PASS
======================================================================================================

``make signoff-2.1 SIGNOFF_FLAGS="--record -j 8"`` at a35263b in the checkout, on 2026-12-27, with nothing beside it
until the whole run had ended. The target first built 2.1 again from its floorplan on (13:11 to 13:19), since the
power grid stage and 2.1's settings had changed, and the final DEF was byte-identical with g21-15's in the clone
where it was first built. The views it wrote equal those committed in a562529. The project's checks passed, the
utilization as its listed miss (72.52%), the chains (24 of 584 to 585 flops, shifted on the final netlist) and the
bump sources among them, and ``make dropin-2.1`` passed with the four clock means within 0.9 ps of 2.0's.

The whole run (13:19 to 13:44, 1,532 s)::

    PASS  ir           2 of 2 items passed, 1275 s
    PASS  drc          3 of 3 items passed, 1308 s
    PASS  rtl          7 of 7 items passed, 1532 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sunshiner_srs_2_1: 29 passed; not applicable: frozen, antenna, levels, faults, record

Then ``make ir-scaled-2.1`` (13:44 to 13:57)::

    PASS  power        4 of 4 items passed, 553 s
    PASS  ir           2 of 2 items passed, 750 s
    figures: power_mw=180.83
    SIGNOFF PARTIAL sunshiner_srs_2_1_sram_scaled (not signed off): 2 passed; not run: lock, design, ...

The target ended with exit 0, 46 min 18 s after it started.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-22 (g21-13)
     - signoff-24 (g21-15)
   * - verdict
     - SIGNOFF FAIL on ir
     - **SIGNOFF PASS**, 29 checks
   * - setup at SS (goal 10 ps)
     - +18.7 ps, a lane's projection
     - +14.8 ps, sch_req_subset[1] to u_sched.pin_request[3]
   * - hold (goal 6 ps)
     - +18.4 ps
     - +18.2 ps at FF, into a scan input of the channel store
   * - static drop VDD
     - 2.73% at channel-store SRAM 3
     - 2.7206% (19.0 mV), same place
   * - static drop VSS
     - **3.611%** at clkbuf_2_1__f__015273_
     - 2.741% (19.2 mV) at sram_clock_buffer_6 (155.574, 82.08)
   * - drop, SRAM power scaled by 952/870 (VDD / VSS)
     - 2.8534% / **3.6633%** (signoff-23)
     - 2.8483% / 2.7629% (sram_clock_buffer_6), 180.83 mW
   * - power, leakage at TT
     - 175.1 mW, 2.783 mW
     - 174.27 mW, 2.783 mW
   * - worst slew at SS
     - 0.2573 ns
     - 0.2554 ns (rebuffer701)
   * - cell area, wire length
     - 16,474.4 um2, 687,117 um
     - 16,351.2 um2, 683,660 um
   * - rtl
     - 12,618 of 14,020 next states proved
     - 12,569 of 14,020 next states proved; 91 of 91 outputs, 1,449 macro inputs; 64 random runs equal
   * - mutants (all, control)
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

``--record`` wrote the figures into ``runs/signoff.csv``. The worst setup path is again a scheduler input into its
pin register, as in g21-11, and keeps 4.8 ps over the goal. Setup at TT and FF is +81.4 and +114.9 ps on the same
path.

The drc check ran its default draw only, 69 of the 345 windows. Ten of them lie in the two west columns of the
grid, over the new landing straps (``scripts/drc_windows.py --columns 23 --rows 15``), and all passed; the rest of
the strip was not drawn.
