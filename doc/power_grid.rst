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
