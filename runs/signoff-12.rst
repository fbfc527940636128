signoff-12: release 3.0's power and ir checks tried again
========================================================

``signoff run signoff/sunshiner_srs_3_0.toml --only power,ir`` on the final layout of g30-1 (the working build of
commit 44590fc, unchanged since signoff-11), from 09:00 to 09:18 on 2026-12-26 (18 minutes), alone on the machine.
The two checks stand as 'tool:' rows of ``signoff/pending`` (design review, R30-7), and this run tried them again with
the machine's sign-off command, signoff 1.6d, the same release that ran signoff-11 and release-8.

Verdict: **SIGNOFF PARTIAL** (only two checks run), both open on the same stop as before, after the workload's
simulation and the power run (1,074 s)::

    OPEN  power        0 of 1 items passed, 1074 s
            error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero [open: tool: ...
    OPEN  ir           0 of 1 items passed, 1074 s
            error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero [open: tool: ...

So the rows stand, and ``make power-3.0`` (the locked figures less the withdrawn shape's estimate) stays the stand-in,
with the figures recorded in release-8: 174.5 mW at TT, VDD 2.22%, VSS 2.88%. Nothing of the layout or the
configuration changed, so no figure of signoff-11 or release-8 changes.

Read beside this run: the hand-off timing views of 3.0 are written one corner a session (``flow/views.tcl`` stops
with more than one corner loaded), and the committed fast view gives the fast clock-to-output, not the slow one: the
clock-to-output of ``ch_ready`` reads 276.5 to 404.3 ps over the table in
``views/release_3.0/sunshiner_srs_fast.lib``, against 506.6 to 782.1 ps in the slow view.
