signoff-9: the first whole sign-off run of release 2.1, on g21-4
================================================================

``make signoff-2.1 SIGNOFF_FLAGS=--record`` on the layout of g21-4 (sources of commit 371a0bc), in the working
checkout, beside the rebuild of the earlier releases (rebuild-2). The project's checks ran first and passed; the
sign-off run took 40 minutes (23:45 to 00:25).

Verdict: **SIGNOFF FAIL**, 27 checks passed, 2 failed, 5 not applicable. The seven goals passed.

- rebuilt: the 2.1 views had not been committed (``make views-2.1-commit``), so the committed LEF was missing.
  They were committed before the next run.
- ir: VSS dropped 3.113% (21.8 mV) at the core_clk root buffer, over the 3% limit. VDD dropped 2.75% (19.3 mV) at
  channel-store SRAM 1, within it.

::

  FAIL  ir           1 of 2 items passed, 2037 s
          fail drop/VSS: 3.113 % (at most 3), 21.8 mV at clkbuf_0_core_clk (115.668, 55.62)

Diagnosis
---------

From sign-off's ``ir/VSS.voltage.csv``, the drop is local. Twelve cells over 21 mV sit in one row at y = 55.62 um,
at x = 115.1 to 116.1 um around the root buffer, while the rows 5 um away read 11 to 13 mV. Two more spots in the
same strip come close: the row at y = 70.74 um with the first-level buffer clkbuf_1_0_0_core_clk (BUFx16f) at
20.97 mV, and the row at y = 54.54 um near x = 130 um at 20.0 mV. All three lie in the east face strip, between the
channel store's last column (halo edge at x = 115.04 um) and the covariance column (halo edge at x = 133.04 um). The
M7 landing straps stand in every slot only over the channel store's span, up to x = 115.4 um, and every other slot
elsewhere. In the strip that leaves one VSS stack, at x = 122.96 um, and VDD stacks at 117.56 and 128.36 um, for rows
that end at a macro halo on both sides. A cell at a row's west end draws its VSS current 7 um along the rail, and
at 870 ps the clock root's current is 9% above 2.0's. The VDD list in the same strip is led by the SRAMs, not by
these rows.

Fix: the 2.1 settings land the rails in every slot from the channel store to the covariance column
(``landing_straps_to_covariance``). VSS then has stacks at x = 120.26, 125.66 and 131.06 um in the strip, where it
had one at 122.96 um, and VDD at 117.56, 122.96 and 128.36 um. Run g21-5 built it.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (signoff-8)
     - g21-4 (signoff-9)
   * - period
     - 0.952 ns
     - 0.870 ns
   * - setup slack, worst of func and shift, SS/TT/FF
     - +35.0 ps
     - +16.0 ps (func, SS: sch_req_coherence[1] to u_sched.pin_request[5])
   * - hold slack
     - +9.1 ps
     - +18.3 ps (func, FF: a lane's u_solve.hold[13][0] to the scan input of g_add[1].u_add.mant_q[10])
   * - power, leakage (TT, workload)
     - 165.620, 2.7299 mW
     - 174.6, 2.787 mW (SRAMs 134.0 mW, clock 8.8 mW)
   * - IR drop VDD, VSS
     - 2.63%, 2.52%
     - 2.75%, 3.113%
   * - search cycles x lanes, stream x lanes
     - 31,932, 31,928
     - 31,932, 31,928

The other checks (bench, gatesim on the synthesized and final netlists, coverage, mutants, equiv, rtl, crossings,
slack, electrical, clocks, routing, drc, lvs) passed. The rtl check left 1,469 of 43,309 compare points to random
simulation. The figures that ``--record`` wrote are of this failing layout, and the next recorded run replaced them.
