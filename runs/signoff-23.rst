signoff-23: 2.1's drop on g21-13 with the SRAM power scaled, and on g21-14 in both configurations
=================================================================================================

Sign-off's power and ir checks alone (``--only power,ir``), so each run ends PARTIAL or FAIL and signs nothing off.

g21-13, SRAM power scaled
-------------------------

``make ir-scaled-2.1`` at f897f65 on the build of g21-13, from 12:32 to 12:44 on 2026-12-27, nothing beside it. It
runs ``signoff/sunshiner_srs_2_1_sram_scaled.toml``, whose SRAM power is the specification's scaled by 952/870::

    PASS  power        4 of 4 items passed, 556 s
    FAIL  ir           1 of 2 items passed, 724 s
            fail drop/VSS: 3.6633 % (at most 3), 25.6 mV at clkbuf_2_1__f__015273_ (15.552, 69.66)
    figures: power_mw=181.64
    SIGNOFF FAIL sunshiner_srs_2_1_sram_scaled (not signed off): 1 passed; failed: ir; ...
    make: *** [flow/release_2_1.mk:337: ir-scaled-2.1] Error 1

VDD read 2.8534% (20 mV at channel-store SRAM 3). The worst VSS point is the buffer at which signoff-22 read 3.61%
with the specification's SRAM power, so the scaled run fails at the same cause, the strip west of the channel store
with one M7 landing strap of each net (``runs/g21-15.rst``). The pending row of the drop named only the
configuration sunshiner_srs_2_1, so ``make signoff-2.1`` would have stopped here.

g21-14, both configurations
---------------------------

In the clone that built g21-14, from 12:44 to 12:56, the two runs side by side with their own ``--out``::

    signoff run signoff/sunshiner_srs_2_1_sram_scaled.toml --only power,ir
    PASS  ir           2 of 2 items passed, 740 s
    figures: power_mw=180.84
    SIGNOFF PARTIAL sunshiner_srs_2_1_sram_scaled (not signed off): 2 passed; ...

    signoff run signoff/sunshiner_srs_2_1.toml --only power,ir
    FAIL  ir           2 of 3 items passed, 729 s
            fail pending/drop/VSS: nothing fails under the pending row sunshiner_srs_2_1:ir:drop/VSS: remove the row
    figures: power_mw=174.29

.. list-table::
   :header-rows: 1

   * - figure
     - g21-13, specification's SRAM power (signoff-22)
     - g21-13, scaled
     - g21-14, specification's SRAM power
     - g21-14, scaled
   * - power at TT, workload
     - 175.1 mW
     - 181.64 mW
     - 174.29 mW
     - 180.84 mW
   * - VDD
     - 2.73%
     - 2.8534% at channel-store SRAM 3
     - 2.7203%, same place
     - 2.848%, same place
   * - VSS
     - **3.611%** at clkbuf_2_1__f__015273_
     - **3.6633%**, same place
     - 2.7457% at sram_clock_buffer_6 (155.574, 82.08)
     - 2.7676%, same place

With the west landing straps both rails pass in both configurations, and VSS's worst point moves to an SRAM clock
buffer east of the covariance column. The only failure left was the pending row itself, so a35263b takes it out of
``signoff/pending``. The scaled VDD keeps 0.15% to the limit at the channel store, as on g21-13.

Not run here: every other check. g21-15, which changes only the core_clk root size after the tree, is signed off
by signoff-24.
