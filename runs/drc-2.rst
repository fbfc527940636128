drc-2: further drc draws on the 1.2 layout, for the windows of the 1.1 ECO
==========================================================================

Sign-off's drc runs the kit's deck on 80 of the die's 400 windows, drawn from the run's seed (``--seed``; the
default draw is the same on every run of one die). Release 1.1's ECO routed 92 nets again, and its wires cross 46 of
the 400 windows (``make eco-masks``, ``build/eco/windows.txt``). Release 1.1's draws (signoff-6's default, seeds 1
and 2) checked 21 of them. Release 1.2 keeps every metal and via of 1.1 (sign-off's frozen check, M1 to M9 and V1 to
V8), so a draw on the 1.2 layout checks 1.1's wires as well as the new implant layers.

Each draw below is ``signoff run signoff/sunshiner_srs_1_2.toml --only drc --seed N -j 3`` (or ``-j 4``) with its own
output folder, on the layout of recover-1. ``scripts/drc_windows.py --mark build/eco/windows.txt`` places each draw's
windows on the 25 x 16 grid and counts the ECO's windows among them.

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

Together the draws checked 291 of the 400 windows (73%) and **40 of the 46 windows that the 1.1 ECO's wires cross**.
Nine draws ran on 1.2 (the default and seeds 3 to 10), not ten: a draw with seed 11 was stopped by a memory guard
beside the release run of 1.2; started again at its end, it had not finished when these records were written, and
seed 12 was not started, for lack of memory and time. The draws
favour windows with cells, and the six windows left lie over the SRAM columns' north ends and over the covariance
store, where few cells stand. **Unchecked** (column and row of the 25 x 16 grid, from the south-west corner; die
coordinates in um):

::

  10 15: x   96.42- 106.06, y  141.24- 150.66
  8 14: x   77.14-  86.78, y  131.83- 141.24
  11 14: x  106.06- 115.71, y  131.83- 141.24
  5 13: x   48.21-  57.85, y  122.41- 131.83
  14 11: x  134.99- 144.63, y  103.58- 113.00
  15 11: x  144.63- 154.28, y  103.58- 113.00

The map of all draws (digit: draws that checked the window; M and m: an ECO window checked and unchecked; north at
the top)::

  255214MMMMm13213326622133
  92MMMMMMmMMmMMM7377452522
  .1222mMMM6MMMMMM87835444.
  43.21....3..MMMMMMM545742
  21.15....2..2MmmMMMMMMM31
  25..31......42..513524M12
  41.......1..42..445653.32
  12.13....3..63..55.111.45
  32.21...11..53..164.17.11
  35.12.......45..343258.34
  22.12....7..24..444472353
  23.23....5.153..548134252
  22.21....5..51128.552372.
  63355.33211.8236215454622
  1529644344343546562315122
  14812.5633.41224143..212.

Windows not drawn by any draw (109 of 400) were not checked by the deck on either layout.
