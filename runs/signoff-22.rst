signoff-22: the whole 2.1 sign-off run on g21-13, SIGNOFF FAIL on VSS drop
==========================================================================

``make signoff-2.1 SIGNOFF_FLAGS="--record -j 8"`` at e03e411 with 2.1's views of g21-13 committed (53b9127), from
08:43 to 09:34 on 2026-12-27, with CI (ci-10) beside it. The target first built 2.1 from its synthesis on; the final
DEF was byte-identical with g21-13's in the clone where the clock sizes were chosen. The project's checks passed,
the utilization as its listed miss (72.52%), and ``make dropin-2.1`` passed with all four clock means within 0.6 ps
of 2.0's. Verdict: **SIGNOFF FAIL**, 28 checks passed, one failed::

    FAIL  ir           1 of 2 items passed, 1430 s
            fail drop/VSS: 3.6111 % (at most 3), 25.3 mV at clkbuf_2_1__f__015273_ (15.552, 69.66)
    SIGNOFF FAIL sunshiner_srs_2_1 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, levels, faults, record

Since the make target stopped there, ``make ir-scaled-2.1`` did not run. The figures went into ``runs/signoff.csv``
(d7ce18b), which also lists the VSS drop in ``signoff/pending``: 2.1 is not signed off at this commit.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10 (g21-8, before the mends)
     - signoff-22 (g21-13)
   * - setup / hold (goals 10 and 6 ps)
     - +11.7 / +13.9 ps
     - +18.7 ps (func, SS, g_lane[1] projection) / +18.4 ps
   * - static drop VDD / VSS
     - 2.89% / 2.87%
     - 2.73% / 3.61% (fails)
   * - power, leakage at TT
     - 174.8 mW, 2.778 mW
     - 175.1 mW, 2.783 mW
   * - worst slew at SS
     - (not read for this table)
     - 0.2573 ns
   * - rtl
     - (not read for this table)
     - 91 of 91 outputs and 1,449 macro inputs proved; 12,618 of 14,020 next states proved
   * - goals
     - 7 of 7
     - 7 of 7 (period 0.870 ns, die 32,641 um2)

The worst VSS point is a buffer of u_align's clock gate branch (the net _015273_ is the gate's output), in the strip
between the west core edge and the channel store, where 2.0 reads 2.90% at the same buffer (signoff-21). The M7
landing straps begin at the channel store's west edge, so that strip's rails reach the mesh only through the stacks
under the M8 straps. g21-11 read 3.38% at an SRAM clock buffer instead (partial run); the pin strip of g21-13 moved
the tree. Not tried: landing straps over the west strip, or the branch's buffers fixed on a strap, each with a new
layout and sign-off run.
