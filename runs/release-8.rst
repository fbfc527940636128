release-8: the release run of 3.0 from a clean clone
====================================================

A clean clone of the repository was made at commit 2bab1a5 (the 3.0 views, pending rows and stand-in committed), with
``build/`` a link to an empty cache folder, beside the working checkout. From 05:37 to 06:06 on 2026-12-26 (28 min 37
s), beside the working checkout's whole sign-off run signoff-11 and the rebuild of the earlier releases, it built
release 3.0 from the platform copy and synthesis with ``make checks-3.0 final-checks-3.0 views-3.0 picture-3.0`` at
the pinned 8 threads. Every project check passed. The synthesized netlist, the placed, routed and final DEF, the
final netlist, both SPEF, the clock report and the LEF, Liberty and SDC views are byte-identical with the working
build of g30-1, and ``strmcmp`` finds the GDS equal. Once signoff-11 had ended, the clone was fast-forwarded to
c414990, which adds only ``runs/signoff.csv`` with signoff-11's figures and documents, and no input stamp changed.
``make signoff-3.0 SIGNOFF_FLAGS=--release`` then ran there.

The first attempt, from 06:16, was ended after 16 minutes by the kernel's out-of-memory killer, which took the
sign-off command itself when CI (ci-4's first start) began beside it, the drc draws of drc-5 and the stand-in's drop
run::

    Out of memory: Killed process 24115 (python3) total-vm:16267604kB, anon-rss:11408456kB

CI was stopped and started again later, and the release target ran again from 06:37 to 07:27 (50 min 20 s), beside
the drc draws only. The project's checks passed again, and the release run of the sign-off command gave:

Verdict: **SIGNOFF FAIL** with the release bars, 28 checks passed, power and ir failed, 4 not applicable (frozen,
antenna, levels, faults). Power and ir stopped at once on the locked limits' estimate for the withdrawn 128x64 shape,
the two 'tool:' rows of ``signoff/pending``, which the release bars count as failures::

    ERROR power        0 of 1 items passed, 2071 s
            error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero [open: tool: ...
    ERROR ir           0 of 1 items passed, 2071 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL sunshiner_srs_3_0 (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, levels, faults

The record check passed 19 of 19 items against signoff-11's figures, and the goals six of six: setup +34.7 ps, hold
+14.8 ps, die 34,518 um2, 31,932 and 31,928 lane-cycles, as in signoff-11.

The target should then have run the stand-in for power and drop, ``make power-3.0``. Its recipe took the sign-off
command's status after the command, but the make shell stops at a failing command, so the recipe ended with the
failing run, before printing its log and before the stand-in; commit 2f8a38a mends the recipe. ``make power-3.0`` then
ran by hand in the same clone from 07:29 to 07:52, on the same final layout, and
passed with the working checkout's figures::

    PASS  power        4 of 4 items passed, 1102 s
    PASS  ir           2 of 2 items passed, 1371 s
    power total 174.5 mW on the run test=workload, mode func, corner TT
    drop/VDD 2.2201 % (at most 3), 15.5 mV at clkbuf_4_15__f_core_clk (205.848, 62.91)
    drop/VSS 2.882 % (at most 3), 20.2 mV at sram_clock_buffer_3 (62.91, 143.64)

So release 3.0 does not reach SIGNOFF PASS with the release bars. Every check but power and ir passes, and those two
fail only on the 'tool:' rows, whose stand-in passes. The open items are listed in the release notes.
