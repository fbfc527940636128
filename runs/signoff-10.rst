signoff-10: the whole sign-off run of release 2.1, with --record
================================================================

``make signoff-2.1 SIGNOFF_FLAGS=--record`` on the layout of g21-8 (sources of commit 2b86472, views committed in
ddff9d6), in the working checkout, beside the first part of the release run's build (release-7). The project's
checks (``checks-2.1``, ``final-checks-2.1``, ``dropin-2.1``) passed first; the sign-off run took about 43 minutes
(01:17 to 02:00) and wrote 18 figures of release 2.1 to ``runs/signoff.csv``, which commit 09ec83f holds.

Verdict: **SIGNOFF PASS**, 29 checks passed, 5 not applicable (frozen: 2.1 freezes nothing; antenna: the kit has no
rules; levels: no hardened block; faults: none listed; record: this run wrote the figures). The seven goals passed.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (signoff-8)
     - 2.1 (signoff-10)
     - goal or limit
   * - period of core_clk
     - 0.952 ns
     - 0.870 ns
     - at most 0.870 ns
   * - die area
     - 32,640.7 um2
     - 32,640.7 um2 (228.528 x 142.83 um)
     - at most 32,641 um2
   * - setup slack, worst of func and shift, SS/TT/FF
     - +35.0 ps
     - +11.7 ps (func, SS: sch_req_tag[0] to u_sched.pin_request[14])
     - at least 10 ps
   * - hold slack, worst of func and shift, SS/TT/FF
     - +9.1 ps
     - +13.9 ps (func and shift, FF: u_align.rot_data[101] to the scan input of u_cov.prod_phase[1])
     - at least 6 ps
   * - static IR drop VDD / VSS
     - 2.63% / 2.52%
     - 2.89% (20.3 mV at clkbuf_leaf_14_core_clk) / 2.87% (20.1 mV at sram_clock_buffer_6)
     - at most 3%
   * - power, TT, workload
     - 165.620 mW
     - 174.836 mW (SRAMs 133.96, internal 87.97, switching 14.59, clock 8.99)
     - reported against 2.0
   * - leakage, TT, SRAMs included
     - 2.7299 mW
     - 2.7777 mW
     - reported against 2.0
   * - search cycles x lanes, stream interval x lanes
     - 31,932, 31,928
     - 31,932, 31,928 (15,966 cycles a search: 13.9 us at 870 ps)
     - at most 33,400
   * - port registers against the mean, core_clk at SS / FF
     - 
     - 13.5 / 12.9 ps at most
     - at most 30 ps (ASAP7: 5% or 30 ps)
   * - cells, wire
     - 117,126, 672,362 um
     - 116,873, 691,263 um
     - 

Every bench run passed on the RTL (12 runs) and on the synthesized and final netlists from three random starts and
from all ones (gatesim, 24 items): the final 2.1 netlist gives the 1.1 decisions. Coverage is 99.95% of lines and
99.87% of branches, and 29 of 30 mutants (18 of 20 of control) were caught. The rtl check proved the outputs, clocks,
resets and macro inputs and 12,468 of 13,923 registers' next states, and left 1,455 of 43,309 compare points to
random simulation (64 runs of 20,000 cycles, no difference). The router's checker, the drc deck, lvs, crossings,
electrical, clocks, sdc and exceptions passed, and the committed 2.1 views equal the rebuilt ones.

The worst setup path is a scheduler input, as in g21-6, at +11.7 ps. Its margin to the goal is 1.7 ps. The
threshold recovery's guard of 15 ps in the flow read the same layout 3.3 ps better than sign-off does, so the guard
cannot go lower.
