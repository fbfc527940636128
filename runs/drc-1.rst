drc-1: sign-off's drc on six draws of windows
=============================================

Sign-off's drc runs the kit's deck on 80 of the die's 400 windows, drawn from the run's seed. On the layout of pd-6
the whole run signoff-5 drew the default windows, and five runs of the drc check alone
(``signoff run signoff/sunshiner_srs.toml --only drc --seed N -j 6``, N = 1 to 5, each in its own output folder)
drew others. Every draw passed: no marker in any judged rule, and the GDS held every wire, via, pin and cell of the
database. The markers of the rules that stock blocks break too (35,654 to 37,680 a draw, in 12 or 13 rules) are not
judged by the check.

The windows each draw checked were found from the clipped GDS that the check leaves for each window, by
``scripts/drc_windows.py``, on the grid of 25 x 16 windows of 9.6 x 9.4 um. A window whose GDS holds almost no
shapes of its own (mostly macro) is placed by the best overlap with a free place of the grid, and one window of
seed 1 only by the nearest free place.

.. list-table::
   :header-rows: 1

   * - draw
     - result
     - windows not drawn before
     - windows covered so far
   * - signoff-5 (default seed)
     - pass
     - 80
     - 80
   * - seed 1
     - pass
     - 54
     - 134
   * - seed 2
     - pass
     - 45
     - 179
   * - seed 3
     - pass
     - 27
     - 206
   * - seed 4
     - pass
     - 23
     - 229
   * - seed 5
     - pass
     - 14
     - 243

Six draws covered 243 of the 400 windows (61%), and each new draw added fewer, since the draws favour windows with
cells in them. The windows inside the SRAM columns, which hold only the macros' pins and the wires that cross them,
were seldom drawn, and 157 windows were never checked. The map of draws per window, north at the top::

    123..313.1..21.2113312.11
    41.31311....3.1424542.411
    .1.11.1..211312354313312.
    31.1.....2..22.23.123331.
    1...3....2..11..333133.2.
    24..1.......22..2.141311.
    1........1..21..3.1432.21
    1..11....1..11..32.1...22
    11.1....11..31..131.14.1.
    13..1.......22..111134.22
    11.11....4..11..22.14.132
    11.11....3..41..424.22232
    22.......2..411.4.232131.
    31123.22111.4.24..2421211
    1214321123222213432112.21
    133.1.2411.3.111.23...12.

Two earlier draws on the layout of pd-4 (seeds 11 and 12) also passed. They are not counted above, since that
layout has no spare cells.
