drc-6: drc draws on the 3.0 layout of g30-5
===========================================

Sign-off's drc runs the kit's deck on a fifth of the die's windows, drawn from the run's seed (``--seed``): 72 of the
3.0 die's 360 windows (24 x 15 of 9.792 x 9.792 um) a draw. The whole run signoff-16 ran the default draw on g30-5.
Nine more draws ran on the same final layout with seeds 51 to 59, each ``signoff run
signoff/sunshiner_srs_3_0.toml --only drc --seed N`` with its own output folder
(``build/signoff/release_3.0/drc_seedN``): seeds 51 to 53 at ``-j 4`` side by side from 23:33 to 23:45 on
2026-12-26, then seeds 54 to 59 at ``-j 2`` side by side from 23:48 to 00:11. Ten draws is where the rule stops,
before every window was drawn.

Every draw passed (3 of 3 items). ``scripts/drc_windows.py --columns 24 --rows 15`` places each draw's windows on the
grid; two windows needed the nearest free place.

.. list-table::
   :header-rows: 1

   * - draw
     - duration
     - verdict
     - new windows
     - windows so far
   * - default (signoff-16)
     - within signoff-16
     - pass, 44,403 markers in 13 stock rules
     - 72
     - 72
   * - seed 51
     - 694 s
     - pass, 44,956 markers in stock rules
     - 54
     - 126
   * - seed 52
     - 669 s
     - pass, 45,344 markers in stock rules
     - 41
     - 167
   * - seed 53
     - 648 s
     - pass, 42,618 markers in stock rules
     - 30
     - 197
   * - seed 54
     - 1,300 s
     - pass, 45,327 markers in stock rules
     - 22
     - 219
   * - seed 55
     - 1,337 s
     - pass, 46,373 markers in stock rules
     - 16
     - 235
   * - seed 56
     - 1,293 s
     - pass, 43,199 markers in stock rules
     - 14
     - 249
   * - seed 57
     - 1,320 s
     - pass, 46,072 markers in stock rules
     - 7
     - 256
   * - seed 58
     - 1,281 s
     - pass, 43,581 markers in stock rules
     - 9
     - 265
   * - seed 59
     - 1,344 s
     - pass, 44,786 markers in stock rules
     - 5
     - 270

The ten draws checked 270 of the 360 windows (75%), against 267 on g30-1 (drc-5). The map, north at the top, gives
the draws that checked each window; the 90 windows marked '.' were never drawn and were not checked by the deck. As on
g30-1 they lie mostly over the macro columns::

    22.2..4.34321...1342324.
    3..1....24442121.5446331
    6..1...1323421.312455322
    2313..2.313651.213256231
    23.14112141432.335575341
    13..5241.2216141144451.2
    13.5..2..21.41.3.6.2211.
    3111..11..425213.242414.
    2112..2...2333.2.3216.1.
    63.2124..32333222433425.
    212631312435431142344432
    3111..4..32.52121342234.
    4411..4..41263.4.251644.
    3313..2..2.212.1.441423.
    1..4..21.1121.1122..532.

Not checked: the 90 windows never drawn. The router's own check reported no violation on the whole layout (g30-4,
whose routing g30-5 keeps).
