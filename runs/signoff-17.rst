signoff-17: the whole 1.0 sign-off run on pd-7, failed on VSS drop and on slew
===============================================================================

``make signoff-1.0 SIGNOFF_FLAGS="--record -j 8"`` at 54ccac5 (the layout of pd-7 and its views),
from 04:39 to 05:04 on 2026-12-27, beside two layout runs in clones. Verdict: **SIGNOFF FAIL**, 27 checks passed,
two failed::

    FAIL  electrical   11 of 13 items passed, 367 s
            fail slew/func/SS: 25 pins over; worst u_cov.u_clock_gate.u_icg/SE 0.3459 ns (at most 0.32), u_align.u_clock_gate.u_icg/SE 0.3456 ns (at most 0.32)
            fail slew/shift/SS: 25 pins over; worst u_cov.u_clock_gate.u_icg/SE 0.3459 ns (at most 0.32), u_align.u_clock_gate.u_icg/SE 0.3456 ns (at most 0.32)
    FAIL  ir           1 of 2 items passed, 1165 s
            fail drop/VSS: 3.471 % (at most 3), 24.3 mV at clkbuf_4_9__f_core_clk (132.894, 82.62)
    SIGNOFF FAIL sunshiner_srs (not signed off): 27 passed; failed: ir, electrical; not applicable: frozen, antenna, levels, faults, record

Every other check passed, slack, rtl, equiv, bench, gatesim, mutants, coverage, drc and lvs among them. The figures
it wrote into ``runs/signoff.csv`` were not committed.

Slew: the 25 pins are the loads of one scan_en leaf, scan_enable_tree_0_67, a BUFx2 whose loads (the two clock
gates' SE pins and flops of the channel store, alignment and covariance engine) spanned 43 um of half perimeter, where
every other leaf spanned 17 um or less. scan_en is constant in both modes, so the flow's timer does not repair it.
Drop: the worst VSS points were two core_clk tree buffers at row ends in the strip between the stores
(clkbuf_4_9__f_core_clk 3.471%, the root clkbuf_0_core_clk 3.43%), the cause that 2.1 met in signoff-9. pd-8
takes 2.1's M7 landing straps up to the covariance column and gives scan_en leaves over 25 um the trunk's BUFx4
(commit 62d6290).
