flow-1: first pass through placement
====================================

The flow ran from synthesis to detailed placement while the lanes' RTL was still being written, on a trial netlist
with the block's ports, the 20 SRAMs under the RTL's instance names and 78,900 cells (13,250 um2 after the scan
swap). The timing figures in the table belong to that netlist and say nothing of the design. The run decided the
spacing of the SRAMs and the shape of the mesh.

SRAM supply pins
----------------

The static drop analysis of the layout tool warned that part of every 128x64 macro's supply pins reached no
strap: 19 macro VDD pins had metal that no wire or via joined to a source, the worst 21.4% of its area on
u_chan_store.g_macro[10] (the log lines are in the tool folder's log excerpts).

The macros of a column stood edge to edge, so each one's 2 um halo lay over its neighbour. The grid builder keeps
M5 straps out of another instance's halo, which left the bottom and top three VDD rows of M4 (6 of 28) without a
via. We now place neighbouring macros two halos (4 um) apart, which makes the channel store about 98 um high and
95 um wide, close to the 100 by 90 um of the plan.

.. list-table::
   :header-rows: 1

   * - figure
     - macros abutting
     - macros 4 um apart
   * - largest unjoined share of a macro's supply pins
     - 21.4%
     - 0
   * - static drop VDD / VSS (110 mW as planned, 16 um bumps at 50 um)
     - 0.94% / 0.84%, the unjoined metal taken as joined
     - 0.65% / 0.79%

Mesh
----

Two limits of the grid builder shaped the mesh. It joins rails only to a layer that crosses them, so the stacks
from the M2 rails land on narrow M7 straps under the M9 straps, since M8 runs along the rails. It also drops a
second set of straps on a layer where the first set runs, however far apart they are, so the denser straps over
the channel store are a set of their own, with one free slot at each join.

Logic channels
--------------

Rows in the 12 um channels between the macro columns are 8 um long, and the tap cells at both ends of each row
keep every cell within the 30 um tap rule, so the channels need no 14 um of rows.

Checked and not checked
-----------------------

The early sign-off run (constraints, crossings, exceptions and taps, both modes) passed on this placement. The
drop figures are from the layout tool's solver with the planned powers imposed, and are estimates. Clock tree,
routing and the design's own timing were not run.
