drc-2: further drc draws on the 1.2 layout, for the windows of the 1.1 ECO
==========================================================================

Sign-off's drc runs the kit's deck on 80 of the die's 400 windows, drawn from the run's seed (``--seed``; the
default draw is the same on every run of one die). Release 1.1's ECO routed 92 nets again, and its wires cross 46 of
the 400 windows (``make eco-masks``, ``build/eco/windows.txt``). Release 1.1's draws (signoff-6's default, seeds 1
and 2) checked 21 of them. Release 1.2 keeps every metal and via of 1.1 (sign-off's frozen check, M1 to M9 and V1 to
V8), so a draw on the 1.2 layout checks 1.1's wires as well as the new implant layers.

Each draw below is ``signoff run signoff/sunshiner_srs_1_2.toml --only drc --seed N -j 3`` (or ``-j 4``) with its own
output folder, on the layout of recover-1. ``scripts/drc_windows.py --mark build/eco/windows.txt`` places each draw's
windows on the 25 x 16 grid and counts the ECO's windows among them; the counts below are from one run of it over
all thirteen draws' folders.

Every draw passed (3 of 3 items), with 34,769 to 38,971 markers in the 12 or 13 rules that stock blocks break too,
which sign-off does not judge.

.. list-table::
   :header-rows: 1

   * - draw
     - layout
     - verdict
     - new windows
     - windows so far
   * - default (signoff-6)
     - 1.1
     - pass
     - 80
     - 80
   * - seed 1
     - 1.1
     - pass
     - 54
     - 134
   * - seed 2
     - 1.1
     - pass
     - 45
     - 179
   * - default (signoff-7)
     - 1.2
     - pass
     - 0 (the same draw as signoff-6's)
     - 179
   * - seed 3
     - 1.2
     - pass
     - 27
     - 206
   * - seed 4
     - 1.2
     - pass
     - 23
     - 229
   * - seed 5
     - 1.2
     - pass
     - 14
     - 243
   * - seed 6
     - 1.2
     - pass
     - 15
     - 258
   * - seed 7
     - 1.2
     - pass
     - 13
     - 271
   * - seed 8
     - 1.2
     - pass
     - 8
     - 279
   * - seed 9
     - 1.2
     - pass
     - 7
     - 286
   * - seed 10
     - 1.2
     - pass
     - 5
     - 291
   * - seed 11
     - 1.2
     - pass
     - 7
     - 298

Together the draws checked 298 of the 400 windows (74%) and **41 of the 46 windows that the 1.1 ECO's wires cross**.
Ten draws ran on 1.2 (the default and seeds 3 to 11), which is where the job's rule stops. The seed 11 draw was
stopped once by a memory guard beside the release run of 1.2, started again at that run's end, and passed
(3 of 3 items, 1,629 s); it added one more of the ECO's windows (column 5, row 13). The draws
favour windows with cells, and the five windows left lie over the SRAM columns' north ends and over the covariance
store, where few cells stand. **Unchecked** (column and row of the 25 x 16 grid, from the south-west corner; die
coordinates in um):

::

  10 15: x   96.42- 106.06, y  141.24- 150.66
  8 14: x   77.14-  86.78, y  131.83- 141.24
  11 14: x  106.06- 115.71, y  131.83- 141.24
  14 11: x  134.99- 144.63, y  103.58- 113.00
  15 11: x  144.63- 154.28, y  103.58- 113.00

The map of all draws (digit: draws that checked the window; M and m: an ECO window checked and unchecked; north at
the top)::

  255314MMMMm13313326622133
  92MMMMMMmMMmMMM7477452522
  .1232MMMM6MMMMMM87836544.
  44.21....3..MMMMMMM545742
  31.16....2..2MmmMMMMMMM41
  25..31...1..43..513625M12
  41.......1..43..556653.33
  12.13....3..73..551211.55
  32.21...11..54..164.27.11
  35.12....1..55..343269.44
  32.12....8..34..545473353
  33.24....5.153..649144253
  23.21....5..612391553373.
  73355.3322118346325455622
  1629755445343546662316133
  14912.5633141224144..312.

Windows not drawn by any draw (102 of 400) were not checked by the deck on either layout.
