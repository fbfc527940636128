drc-4: drc draws on the 2.1 layout
==================================

Sign-off's drc runs the kit's deck on a fifth of the die's windows, drawn from the run's seed (``--seed``). The 2.1
die is 2.0's, 345 windows (23 x 15 of about 9.9 x 9.5 um), and each draw checks 69. The whole runs of 2.1 (signoff-10
and release-7) ran the default draw only. Nine more draws ran on the final layout of g21-8 (the GDS of signoff-10 in
the working build), with seeds 41 to 49, each ``signoff run signoff/sunshiner_srs_2_1.toml --only drc --seed N -j 3``
with its own output folder (``build/signoff/release_2.1/drc_seedN``), three at a time from 04:00 to 05:32 on
2026-12-26, beside the 3.0 flow runs. Ten draws is where the rule stops, before every window was drawn.

Every draw passed (3 of 3 items), with 35,330 to 38,230 markers in the 11 to 13 rules that stock blocks break too,
which sign-off does not judge. ``scripts/drc_windows.py --columns 23 --rows 15`` places each draw's windows on the
grid; in two draws one window was placed by the nearest free place, since its box lay on places already taken.

.. list-table::
   :header-rows: 1

   * - draw
     - duration
     - verdict
     - new windows
     - windows so far
   * - default (signoff-10)
     - within signoff-10
     - pass
     - 69
     - 69
   * - seed 41
     - 1,477 s
     - pass, 35,451 markers in 13 stock rules
     - 47
     - 116
   * - seed 42
     - 1,596 s
     - pass, 37,858 markers in 11 stock rules
     - 39
     - 155
   * - seed 43
     - 1,674 s
     - pass, 37,986 markers in 12 stock rules
     - 27
     - 182
   * - seed 44
     - 1,961 s
     - pass, 38,230 markers in 12 stock rules
     - 18
     - 200
   * - seed 45
     - 1,817 s
     - pass, 36,384 markers in 13 stock rules
     - 16
     - 216
   * - seed 46
     - 1,824 s
     - pass, 36,104 markers in 12 stock rules
     - 10
     - 226
   * - seed 47
     - 2,101 s
     - pass, 36,023 markers in 13 stock rules
     - 10
     - 236
   * - seed 48
     - 2,119 s
     - pass, 37,910 markers in 12 stock rules
     - 3
     - 239
   * - seed 49
     - 2,044 s
     - pass, 35,330 markers in 12 stock rules
     - 9
     - 248

Together the ten draws checked **248 of the 345 windows (72%)**, against 246 for the ten draws on 2.0 (drc-3). As
there, the draws favour windows with cells, and the last four added 32. The 97 windows never drawn lie mostly over
the channel store's macro columns (columns 2 to 10, x 19.9 to 109.3 um), the covariance column (columns 13 to 15) and
a few over the lanes and the sequencer (columns 16 to 22), where the wires are the buses that cross the macros on M5
to M7. **Unchecked** windows (column and row of the 23 x 15 grid from the south-west corner; window (c, r) spans x
from 9.936 c to 9.936 (c + 1) um and y from 9.522 r to 9.522 (r + 1) um)::

  row 14: columns 9
  row 13: columns 0
  row 12: columns 2 3 5 6 7 10 11
  row 11: columns 2 5 6 7 10 11 12 22
  row 10: columns 2 4 5 6 7 9 10 11 14 15 22
  row  9: columns 2 4 5 6 7 10 14 18 20
  row  8: columns 2 4 5 6 7 8 9 10 14 20
  row  7: columns 2 5 6 7 10 13 14 15 20
  row  6: columns 2 3 5 6 7 10 13 14 16 20
  row  5: columns 2 5 6 7 10 14 20
  row  4: columns 1 2 4 5 6 7 8 9 10 14
  row  3: columns 2 5 6 7 10
  row  2: columns 2 5 6 7 10
  row  0: columns 0 5 18 22

The map of all ten draws (digit: draws that checked the window, '.': none; north at the top)::

  211325333.1111431422415
  .2122224423321343335234
  33..2...12..52445236355
  42.13...12...323445643.
  65.2....2...41..512623.
  51.5....11.221.215.3.12
  35.3.......221.62753.32
  32.11...21.12...3631.13
  41..6...13.12..3.141.23
  23.31...13.322.14445.31
  3..5.......132.52435423
  42.12...22.124124314351
  11.22...11.143533234326
  37255434344322725213223
  .2122.454222112215.322.

Windows not drawn by any draw were not checked by the deck. The router reported no violation on the whole layout
(signoff-10's routing check: 0 router violations).
