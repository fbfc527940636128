drc-7: drc draws on 2.1's layout with the west landing straps
=============================================================

The default draw of signoff-24 checked 69 of the 345 windows of g21-15 (23 x 15 of about 9.9 x 9.5 um), ten of
them in the two west columns, which hold the new M7 landing straps and their rail stacks. Three more draws ran on
the final layout of g21-15 in the checkout after signoff-24, with seeds 61 to 63, each ``signoff run
signoff/sunshiner_srs_2_1.toml --only drc --seed N -j 3`` with its own output folder, the three side by side from
14:06 to 14:23 on 2026-12-27, with nothing else running.

.. list-table::
   :header-rows: 1

   * - draw
     - duration
     - verdict
     - new windows
     - windows so far
   * - default (signoff-24)
     - within signoff-24
     - pass
     - 69
     - 69
   * - seed 61
     - 983 s
     - pass, 41,197 markers in 13 stock rules
     - 48
     - 117
   * - seed 62
     - 965 s
     - pass, 38,901 markers in 12 stock rules
     - 35
     - 152
   * - seed 63
     - 1,007 s
     - pass, 42,433 markers in 13 stock rules
     - 24
     - 176

Every draw passed (3 of 3 items). The markers lie in the rules that stock blocks break too, which sign-off does not
judge. ``scripts/drc_windows.py --columns 23 --rows 15`` places each draw's windows on the grid; in seed 63 one
window was placed by the nearest free place. The four draws checked 176 of the 345 windows, 12 of the 15 in the
west column and 8 of the 15 in the next one, so 10 of the 30 windows over the strip with the new straps were never
drawn, nor were 159 windows elsewhere, most of them over the channel store's macro columns. The map, north at the
top (digit: draws that checked the window, '.': none)::

    1211..1.2...21111.11111
    22211.21.2121.3.213123.
    1.1.1...1...111212.2341
    1...2......1331112421..
    11..1.......21...12442.
    2...3.......11.1..1311.
    21..1.......1....11....
    1...1...1...22...13....
    .1..1.......3..1.122.2.
    2...3...11.1.1...112.1.
    22.12.......1....11121.
    41..1........12.1.1231.
    1.......1..11123.13212.
    .2.1321122.121.112211..
    ..1.2213121411.2.11112.
