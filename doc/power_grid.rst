Power grid
==========

The block is fed from the SoC's bumps through a mesh on M8 and M9, which carry nothing else. Cell rails on M1 and
M2 reach the mesh through via stacks, and the SRAMs' own M4 supply pins are strapped on M5 and joined to M8. The
grid is built by ``flow/pdn.tcl`` and sized by the calculation below, which the sign-off IR analysis checks at the
first full pass.

Structure
---------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of one net (um)
   * - M1, M2
     - cell rails, along the rows
     - 0.018
     - 0.54
   * - M5
     - straps over each SRAM, across its M4 supply pins, 13 for each net
     - 0.12
     - 1.08
   * - M7
     - landing straps under the M9 straps, for the stacks from the rails
     - 0.288
     - 10.8, 5.4 over the channel store
   * - M8
     - mesh, horizontal
     - 1.6
     - 10.8, 5.4 over the channel store
   * - M9
     - mesh, vertical, and the block's supply pins
     - 1.6
     - 10.8, 5.4 over the channel store

VSS and VDD straps alternate 5.4 um apart on M8 and M9, and 2.7 um apart over the channel store's span. The rails
join the M7 landing straps through a stack of single cuts at every crossing, on the rail's centre line, M7 joins
M8, and M8 joins M9. Stacks moved onto the M4 and M6 tracks would free one horizontal track each, but on every
32nd rail their V4 and V5 then stand 52 nm apart, and the M5 pad between them is no longer a rectangle, which M5's
rules forbid. The global router instead keeps no reserve on M4 and M6, since it already counts the tracks that the
stacks close. Over an
SRAM the M5 straps stay at least 1.2 um from both edges, so that the signal pins stay free, and join M8 by stacks
through M6 and M7. Those stacks have one row of cuts, so their M6 and M7 pads are 0.05 um tall rather than
the 1.6 um of the M8 strap above. A full-height pad breaks M6's maximum width of 0.64 um, and a row of them under
each M8 strap closed most M6 tracks over the SRAMs, which is where the signals that cross the channel store east to
west run. Neighbouring SRAMs stand two halos (4 um) apart, because the grid leaves no strap on a macro
under another macro's halo. Via arrays between the wide straps use the cut pitches that keep the deck's V6 and V8
spacing rules.

Budget
------

The specification allows a static drop of 3% on each rail. Sign-off analyses the drop at the typical corner
(0.7 V), so each rail may lose 21 mV. The SRAMs draw 69.5 mW (16 x 3.5 mW in the channel store, 3 x 3.5 mW in the
covariance store and 3 mW in the capacity store), and the logic about 40 mW, so each rail carries about 157 mA.

The SoC feeds each rail from 16 um bumps on a 50 um grid, VDD at (25 + 50 i, 25 + 50 j) um from the die's lower left
corner and VSS offset by 25 um in both directions, at (50 i, 50 j) um. The analysis takes as sources the points of
the M9 straps that lie under each bump. With one strap of a net every 10.8 um, at least one strap of each net passes
under every bump, and two in most places.

Mesh
----

One direction of the mesh acts as a sheet of resistance R = R_sq x P / w, where R_sq is M8's and M9's 0.401 ohm a
square, P the pitch of one net and w the strap width. A bump that draws current I uniformly from its 50 x 50 um
cell, taken as a disc of radius b = 50 / sqrt(pi) = 28.2 um and fed at a radius a, loses

    dV = I R / (2 pi) x (ln(b / a) - 1/2)

at the edge of the cell. We take a = 5 um for the straps under a 16 um bump, rather than the pad's own 9 um,
since only one to three straps of a net pass under it. The factor (ln(b / a) - 1/2) / (2 pi) is then 0.196.

The reference is a mesh that drops 2.7% at 1.6 W/mm2 when fed at one point a bump (a = 0.8 um, half a strap).
There I = 1.6 W/mm2 x 2,500 um2 / 0.7 V = 5.7 mA and the factor is 0.487, so its R is 18.9 mV / (5.7 mA x 0.487)
= 6.8 ohm. At this block's 3.6 W/mm2 it would drop about 6%, and about 10% over the channel store.

.. list-table::
   :header-rows: 1

   * - area
     - power density
     - I a bump
     - R of the mesh
     - mesh drop
   * - average
     - 110 mW over about 30,500 um2 = 3.6 W/mm2
     - 12.9 mA
     - 0.401 x 10.8 / 1.6 = 2.71 ohm
     - 6.9 mV (0.98%)
   * - channel store
     - 56 mW of SRAMs and about 4 mW of logic over about 9,400 um2 = 6.4 W/mm2
     - 23 mA
     - 0.401 x 5.4 / 1.6 = 1.35 ohm
     - 6.1 mV (0.87%)

The mesh is thus 2.5 times less resistive than the reference, and 5 times over the channel store. Without the
extra straps there, the store would drop 12.2 mV in the mesh alone.

Rails, stacks and SRAM straps
-----------------------------

Under the mesh the current passes a stack, a landing strap and a stretch of rail. We take dense logic at 3 W/mm2.

* A VDD rail feeds 0.54 um of row height, and meets a stack every 10.8 um, so a stack serves 5.8 um2, or 25 uA at
  3 W/mm2. A stack of single cuts (V2 to V6: 17.2 + 17.2 + 11.8 + 11.8 + 8.2 ohm = 66 ohm) drops 1.7 mV.
* A landing strap (1.39 ohm/um) carries the current of 20 rails, 0.5 mA, to the M8 crossings 10.8 um apart:
  0.5 mA x 1.39 ohm/um x 10.8 um / 8 = 0.9 mV.
* M1 and M2 in parallel (28 ohm/um) carry 2.3 uA/um to the stacks at both ends of 10.8 um:
  2.3 uA/um x (10.8 um)^2 x 28 ohm/um / 8 = 0.9 mV.
* An SRAM draws 5 mA through its 13 M5 straps (3.86 ohm/um), which meet M8 every 5.4 um over the channel store:
  0.1 mA x 3.86 ohm/um x 5.4 um / 8 = 0.3 mV.
* Each of those 52 crossings carries 0.1 mA through a stack of single cuts on V5, V6 and V7
  (11.8 + 8.2 + 8.2 = 28.2 ohm), which drops 2.7 mV.

.. list-table::
   :header-rows: 1

   * - path
     - logic (average area)
     - SRAM (channel store)
   * - mesh
     - 6.9 mV
     - 6.1 mV
   * - stacks and straps below the mesh
     - 3.5 mV
     - 3.0 mV
   * - total
     - 10.4 mV (1.5%)
     - 9.1 mV (1.3%)

Both stay within the 21 mV of each rail with a margin of two, which covers crowding of logic near a bump's corner
and the error of the disc model. The figures rest on the estimated logic power and on the SRAMs' estimated
3.5 and 3 mW.

Measured drop
-------------

Sign-off analyses the static drop on the routed block at the workload's power, with the bumps above as sources.
That power came to 166 mW rather than 110, because the analysis adds the SRAMs' estimated 69.5 mW to the 59 mW
that their Liberty views already give. At the first whole run, with 7 M5 straps a net over each SRAM and the
sparse mesh over the covariance column, the drop was 24.4 mV on VDD (3.5%) and 22.9 mV on VSS (3.3%), 17 to 24 mV
over the SRAMs and 6 to 12 mV over the logic. With 13 straps a net, M9 every slot over the covariance column, and
each SRAM clock buffer standing on a landing strap, the third whole run (signoff-3, layout pd-4) and the release
layout (signoff-5, pd-6, with spare cells and more hold buffers) measured:

.. list-table::
   :header-rows: 1

   * - rail
     - signoff-3
     - signoff-5
     - where, in signoff-5
   * - VDD
     - 18.4 mV (2.62%)
     - 18.4 mV (2.62%)
     - channel-store SRAM 3, at (55.2, 62.6) um
   * - VSS
     - 18.8 mV (2.69%)
     - 17.7 mV (2.52%)
     - channel-store SRAM 10, at (76.0, 62.2) um

The hand calculation thus comes out low by about a factor of two, most of it from the power.

Layouts of the mended sources
-----------------------------

Every release is laid out again from the sources with the two RTL mends, on its own outline and bumps. On 1.0's
first such layout (pd-7) sign-off read 3.47% of VSS drop at a core_clk tree buffer at a row end in the strip between
the stores, and 3.43% at the root next to it (signoff-17), the cause that 2.1 met in signoff-9. 1.0 therefore takes
2.1's M7 landing straps in every slot from the channel store to the covariance column
(``settings(landing_straps_to_covariance)``), and 1.1 and 1.2 keep 1.0's grid. Sign-off's drop of each release
layout:

.. list-table::
   :header-rows: 1

   * - release
     - layout, run
     - VDD
     - VSS
   * - 1.0
     - pd-8, signoff-18
     - 2.62% at channel-store SRAM 3
     - 2.67% at sram_clock_buffer_5
   * - 1.1
     - eco-3, signoff-19
     - 2.62%, same place
     - 2.67%, same place
   * - 1.2
     - recover-3, signoff-20
     - 2.62%, same place
     - 2.64%, same place
   * - 2.0
     - d20-5, signoff-21
     - 2.62% at channel-store SRAM 3
     - 2.90% at clkbuf_2_1__f__015273_
   * - 2.1
     - g21-15, signoff-24
     - 2.72% at channel-store SRAM 3
     - 2.74% at sram_clock_buffer_6

2.1 also has landing straps over the strip west of the channel store (section Release 2.1, Strip west of the
channel store).

Release 2.0
-----------

Release 2.0 keeps this grid on a smaller die, 228.528 x 142.83 um with the core ending at y = 140.67 um (Floorplan,
section Release 2.0). The rails, the landing straps, the SRAM straps and the slots of the mesh are 1.0's, with the
dense straps over the channel store and the covariance column as before. Two things change, both set in
``flow/settings_2_0.tcl`` and read by ``flow/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - 1.0 to 1.2
     - 2.0
   * - M8
     - 1.6 um straps
     - 1.7 um straps
   * - M9
     - 1.6 um straps over the core, y 2.15 to 148.51 um
     - 1.7 um straps from die edge to die edge, y 0 to 142.83 um

North bump row
~~~~~~~~~~~~~~

The SoC's bumps stay on the same 50 um grids from the die's lower left corner. On 1.0's die the core reached
y = 148.5 um, so the north VSS row at y = 150 um, whose bumps span 142 to 158 um, fed the M9 straps at
y = 145.3 um. The 2.0 core ends at y = 140.67 um, below that row. With straps that stop at the core, its five
bumps would feed nothing and VSS would be fed from 15 of its 20 bumps. The strip north of y = 100 um, with the
channel store's top row of SRAMs and the north pocket, would then draw its VSS current from the south only, and a
sheet model scaled from 1.0's measured 2.52% puts that at about 3.4%, over the limit.

The M9 straps of both nets therefore run through the 2.16 um pin margin to the die's south and north edges. Nothing
else is on M9 there, since the signal pins are on M4 and M5. Every bump that overlaps the die now lies over straps
of its own net, and the north VSS row feeds them in the 0.83 um of the die that it covers (at y = 142.4 um). The
sources of the 2.0 analysis (``signoff/power_sources_2_0.toml``) are 39 points under 15 VDD bumps and 48 points
under 20 VSS bumps, as many as on 1.0's die.

A die cut this way would otherwise pass unnoticed, since the bump list used to drop a bump that fed no strap.
``scripts/power_sources.py`` now fails when a bump that overlaps the die, even only at an edge, feeds no strap of
its rail. ``make check-selftest`` runs it on ``tests/cases/power_edge_bump.def``, the 2.0 die with straps that stop
at the core, where it fails with five lines such as::

    FAIL VSS bump at (100.0, 150.0) um overlaps the die but feeds no M9 strap

Strap width
~~~~~~~~~~~

In run fp-1 we first widened the M8 and M9 straps to 2.0 um to lower the drop, and the grid stage failed in two
ways. The tech LEF's spacing table asks 1.0 um beside a wire 1.0 um wide or more, but a 2.0 um strap leaves 0.7 um
in its 2.7 um slot. And an M8 wire wider than 1.805 um needs two cuts in every via (MINIMUMCUT 2 WIDTH 1.805), which
the SRAM stacks, held to one row of cuts, cannot give. 1,001 vias from M5 to M8 were left out, and the grid check
then found the VDD pins of all 20 SRAMs cut off from the mesh.

The straps are therefore 1.7 um wide, the most that keeps 1.0 um of spacing in a 2.7 um slot and stays below
1.805 um. The grid is then clean, with the same four warnings about rails beside channel-store macros as 1.0's grid.
The mesh resistance falls from 0.401 x 10.8 / 1.6 = 2.71 ohm to 0.401 x 10.8 / 1.7 = 2.55 ohm, and over the channel
store from 1.35 to 1.27 ohm, 6% lower.

Drop estimate
~~~~~~~~~~~~~

We scale the 2.0 drop from 1.0's measured drops (signoff-5, VDD 2.62% at channel-store SRAM 3 and VSS 2.52% at
channel-store SRAM 10), not from the hand formula, which read about half the measured drop in 1.0. At those points
three things change:

* The SRAMs draw the same currents, through the same M5 straps and stacks.
* The logic draws 1.0's power on 32,641 um2 of die rather than 36,317 um2, so its power density and its current per bump
  rise by 36,317 / 32,641 = 1.113. In sign-off's power of 1.1, which equals 1.0's 166.9 mW, the standard cells take
  38.2 mW (23%) and the SRAMs 128.6 mW (run power-1). With the logic's die-wide share at the worst point, the current
  there rises by 0.77 + 0.23 x 1.113 = 1.026.
* The mesh resistance is 6% lower. The mesh carries about two thirds of the drop over the channel store (6.1 of
  9.1 mV in the table of section Rails, stacks and SRAM straps), so the drop falls by 1/3 + 2/3 x 0.94 = 0.96.

Together the drop changes by 1.026 x 0.96 = 0.985. Even if the whole drop rose with the logic's density, it would
come to 2.62 x 1.113 x 0.96 = 2.80% on VDD and 2.69% on VSS, within the 3% limit. Like 1.0's figures, the
estimate rests on the SRAMs' estimated power, and it is an estimate, not a measurement:

.. list-table::
   :header-rows: 1

   * - rail
     - 1.0, measured (signoff-5)
     - 2.0, estimated
   * - VDD
     - 2.62% (18.4 mV)
     - 2.58% (18.1 mV)
   * - VSS
     - 2.52% (17.7 mV)
     - 2.48% (17.4 mV)

Release 2.1
-----------

Release 2.1 runs core_clk at 870 ps on 2.0's die, bumps and M9 straps, which are its supply pins and may not move.
The logic and the clock tree switch 9.4% more often, and the specification's SRAM power (3.5 mW per 128x64 and 3 mW
per 256x32 macro) was given at 1.05 GHz. One thing changes in the grid, set in ``flow/settings_2_1.tcl`` and read by
``flow/pdn.tcl``: the M7 landing straps stand in every slot from the west core edge to the covariance column, not over
the channel store only (``landing_straps_from_west_edge`` and ``landing_straps_to_covariance``).

Strip between the stores
~~~~~~~~~~~~~~~~~~~~~~~~

The rows between the channel store's last column and the covariance column (x = 115.04 to 133.04 um) end at a macro
halo on both sides. With the landing straps of 2.0 they had one VSS stack, at x = 122.96 um, and VDD stacks at 117.56
and 128.36 um, so a cell at a row's end drew its current up to 8 um along the M1 and M2 rails. On the first 2.1
layout that went to sign-off (signoff-9, g21-4) the core_clk root buffer stood at the west end of such a row, and VSS
dropped 3.113% (21.8 mV) there, over the limit; the row 5 um away read 11 to 13 mV. With a stack in every slot the
strip has VSS stacks at 120.26, 125.66 and 131.06 um and VDD stacks at 117.56, 122.96 and 128.36 um. Each stack
closes M4 and M6 tracks in its column, which the global route absorbed with no overflow.

Strip west of the channel store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rows between the west core edge (x = 2.16 um) and the channel store's halo (16.16 um) carry the alignment
engine's clock-gate branch, among other logic. With 2.0's landing straps they had one M7 strap of each net, VSS at
4.16 um and VDD at 9.56 um, and on 2.1's layout g21-13 a buffer of that branch at x = 15.55 um drew its VSS current
11.4 um along the rails: 3.61% of drop with the specification's SRAM power and 3.66% with it scaled (signoff-22,
signoff-23), where 2.0 reads 2.90% at the same buffer. The strip now has a strap in every slot of the store's parity,
VSS at 6.86 and 12.26 um and VDD at 9.56 and 14.96 um. Every cell of the strip is then within 4.7 um of rail of a VSS
strap (3.3 um where the buffer stood), and the first VDD strap is 2.0's, 7.4 um from the core edge. The extra stacks
closed no route (no overflow in g21-14 and g21-15), but they changed the placement enough for the core_clk root to
drive four first-level buffers instead of three, and the root size was chosen again by trial (Floorplan, section
Release 2.1).

Drop of the 2.1 layout
~~~~~~~~~~~~~~~~~~~~~~

Sign-off measures the drop of 2.1 at the specification's SRAM power, and the same analysis runs again with the SRAM
power scaled by 952/870, to 3.830 mW per 128x64 and 3.283 mW per 256x32 macro, as an estimate of the SRAMs at
1.15 GHz (``make ir-scaled-2.1``, with its own configuration ``signoff/sunshiner_srs_2_1_sram_scaled.toml``, with the
same bump sources, corner, workload and 3% limit; it cannot include the locked limits, whose SRAM figures it
replaces). ``make signoff-2.1`` runs both. Both rest on the SRAMs' estimated power, so both are estimates.

.. list-table::
   :header-rows: 1

   * - rail
     - 2.0 (signoff-21, d20-5)
     - 2.1, the specification's SRAM power (signoff-24, g21-15)
     - 2.1, SRAM power scaled by 952/870 (signoff-24, g21-15)
   * - total power at TT
     - 165.8 mW
     - 174.3 mW
     - 180.8 mW
   * - VDD
     - 2.62% (18.3 mV at channel-store SRAM 3)
     - 2.72% (19.0 mV at channel-store SRAM 3)
     - 2.85% (19.9 mV, same place)
   * - VSS
     - 2.90% (20.3 mV at clkbuf_2_1__f__015273_)
     - 2.74% (19.2 mV at sram_clock_buffer_6)
     - 2.76% (19.3 mV, same place)

Both are within 3% per rail. The scaled estimate leaves 0.15% on VDD at the channel store. How the 3% is split
between the SoC above the bumps and the block is still open, as for 1.0.

Release 3.0
-----------

Release 3.0 has its own die (235.008 x 146.88 um), bump sources and macros, all of the 256x32 shape, and the grid is
built by the same stage from ``flow/settings_3_0.tcl``. The M8 and M9 mesh keeps 2.0's straps of 1.7 um on the 2.7 um
slots, every slot over the channel store and the covariance store, every other slot elsewhere, with the M9 straps
running to the die's south and north edges. There are 35 M9 straps of each net, and they are the supply pins.

Changes against 2.0
~~~~~~~~~~~~~~~~~~~

- **M7 landing straps** stand in every slot from the channel store's west column to the covariance store's east
  column (``landing_straps_to_covariance``, as in 2.1). The rows of the store's channels, of the east face and of the
  covariance store's channel all end at halos on both sides, and each needs stacks of both nets within a few um.
- **M5 straps over each macro** stand 0.864 um apart rather than 1.08 (``sram_strap_pitch``,
  ``sram_strap_spacing``), so that an 8.36 um wide 256x32 takes seven straps of each net between its 1.2 um edge
  margins, against six VDD and five VSS at 1.08 um. The review estimated that each stack of a 256x32 would carry about
  20% more current than on a 128x64 with 13 of each (design review, R30-2); seven of each, stacked to the M8 straps
  above, bring it back to about 2.0's current for each stack. The straps keep one row of cuts under each M8 strap,
  as in 2.0.
- **Bump sources** follow the new die (``signoff/power_sources_3_0.toml``): 42 VDD points under 15 bumps and 52 VSS
  points under 20 bumps.
- **SRAM clock buffers** stand midway between a VDD and a VSS landing strap, fixed on their sites
  (``sram_buffer_between_stacks``). Each draws more current than any other cell, and centred on its VDD strap the
  north-level buffer of the channel store's second channel was moved by the legalizer to 4.4 um of rail from the
  only VSS stack of its row segment, which read 3.26% on VSS (run g30-2).

Drop
~~~~

Sign-off's power and ir checks of 3.0 run on the limits file of 3.0, which gives the specification's estimate of 3 mW
for each 256x32 macro, on top of the macros' own Liberty power, so the figures are estimates. The final layout's
figures are those of the whole sign-off run signoff-16 on g30-5; the trial's are those of ``make ir-trial-3.0``, which
runs the same configuration on the routed layout before recovery (g30-4's, which g30-5 shares).

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, measured (signoff-8)
     - 3.0 trial before recovery (g30-4 routed, ``make ir-trial-3.0``)
     - 3.0 final (g30-5, signoff-16)
   * - total power at TT, workload
     - 165.6 mW
     - 175.9 mW
     - 174.3 mW
   * - leakage at TT
     - 2.730 mW
     - 3.391 mW
     - 3.127 mW
   * - VDD
     - 2.63% (18.4 mV)
     - 2.25% (15.8 mV at a cell, x 206.0 um, y 70.5 um)
     - 2.23% (15.6 mV at the same cell)
   * - VSS
     - 2.52% (17.7 mV)
     - 2.46% (17.2 mV at sram_clock_buffer_3, x 64.9 um, y 144.2 um)
     - 2.45% (17.2 mV at sram_clock_buffer_3)

Both rails stay within 3%. VSS keeps 0.55%: its worst point is still the north-level SRAM clock buffer of the channel
store's second channel, at the die's north edge, but that buffer now stands between a VDD and a VSS landing strap.
Before that (g30-1, and g30-2 from the mended sources), the legalizer had moved it towards the row's end, and its VSS
current ran along up to 4.4 um of rail to the one VSS stack of the row segment: 2.88% in g30-1's sign-off and 3.26%
in g30-2's routed trial (design review, R30-8). A change that adds current at the store's north edge must run the
drop again. How the 3% is split between the SoC above the bumps and the block is still open, as for
1.0.
