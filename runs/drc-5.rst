drc-5: drc draws on the 3.0 layout
==================================

Sign-off's drc runs the kit's deck on a fifth of the die's windows, drawn from the run's seed (``--seed``). The 3.0
die has 360 windows (24 x 15 of 9.792 x 9.792 um), and each draw checks 72. The whole run signoff-11 ran the default
draw. Nine more draws ran on the final layout of g30-1 with seeds 51 to 59, each ``signoff run
signoff/sunshiner_srs_3_0.toml --only drc --seed N -j 3`` with its own output folder
(``build/signoff/release_3.0/drc_seedN``), three at a time from 05:33 to 07:24 on 2026-12-26, beside signoff-11, the
release run (release-8) and the drop runs. Ten draws is where the rule stops, before every window was drawn.

Every draw passed (3 of 3 items), with 40,792 to 45,214 markers in the 12 or 13 rules that stock blocks break too,
which sign-off does not judge. ``scripts/drc_windows.py --columns 24 --rows 15`` places each draw's windows on the
grid, and no window needed the nearest free place.

.. list-table::
   :header-rows: 1

   * - draw
     - duration
     - verdict
     - new windows
     - windows so far
   * - default (signoff-11)
     - within signoff-11
     - pass, 42,885 markers in 12 stock rules
     - 72
     - 72
   * - seed 51
     - 2,277 s
     - pass, 43,157 markers in 13 stock rules
     - 51
     - 123
   * - seed 52
     - 2,287 s
     - pass, 45,214 markers in 12 stock rules
     - 39
     - 162
   * - seed 53
     - 2,188 s
     - pass, 40,845 markers in 13 stock rules
     - 27
     - 189
   * - seed 54
     - 2,447 s
     - pass, 41,802 markers in 12 stock rules
     - 20
     - 209
   * - seed 55
     - 2,483 s
     - pass, 44,295 markers in 12 stock rules
     - 19
     - 228
   * - seed 56
     - 2,359 s
     - pass, 41,857 markers in 12 stock rules
     - 11
     - 239
   * - seed 57
     - 1,921 s
     - pass, 44,824 markers in 12 stock rules
     - 7
     - 246
   * - seed 58
     - 1,780 s
     - pass, 43,181 markers in 13 stock rules
     - 12
     - 258
   * - seed 59
     - 1,940 s
     - pass, 40,792 markers in 12 stock rules
     - 9
     - 267

Together the ten draws checked **267 of the 360 windows (74%)**. The draws favour windows with cells, and the last
three added 28. The 93 windows never drawn lie mostly over the channel store's macro columns (columns 1 to 11, x
9.8 to 117.5 um) and the covariance store's (columns 13 to 16), where few cells stand and the wires are the buses that
cross the macros on M5 to M7, and a few over the lanes and the east strip. **Unchecked** windows (column and row of
the 24 x 15 grid from the south-west corner; window (c, r) spans x from 9.792 c to 9.792 (c + 1) um and y from
9.792 r to 9.792 (r + 1) um)::

  row 14: columns 2 4 5 7 13 14 15 23
  row 13: columns 1 2 4 5 6 7 14 16
  row 12: columns 1 2 4 5 6 7 14
  row 11: columns 4 5 16
  row 10: columns 14
  row  9: columns 8 22
  row  8: columns 0 4 5 7 8 11 14 16 18 23
  row  7: columns 2 4 5 8 9 16 20 23
  row  6: columns 4 5 8 9 16 19 21 23
  row  5: columns 5 7 8 23
  row  4: columns 14 23
  row  3: columns 4 5 7 8 11 23
  row  2: columns 4 5 7 8 14 16 23
  row  1: columns 4 5 7 8 10 13 14 16 23
  row  0: columns 1 2 4 5 7 8 10 13 19 23

The map of all ten draws (digit: draws that checked the window, '.': none; north at the top)::

  22.1..4.24321...1442224.
  3..1....245421.2.5446431
  6..2....312211.313454322
  2312..3141334112.4246341
  23254112141323.315465341
  13112243.2116262144341.3
  .215..2..21.61.6.6.4211.
  31.1..11..436424.144.14.
  2112..31..337312.32.8.1.
  31121.4..12343222423624.
  22263131233437.14434363.
  4111..4..32.52121641242.
  3311..4..31251.5.241544.
  3312..2..2.21..1.441413.
  1..2..4..1.11.11221.533.

Windows not drawn by any draw were not checked by the deck. The router reported no violation on the whole layout
(signoff-11's routing check: 0 violations, 0 opens and 0 shorts of 124,864 nets).
