final-1: the final stage's report with parasitics in every scene
===============================================================

Review row E2-3 found that the final stage (``flow/final.tcl``) read the extracted SPEF once for each corner
(``read_spef -corner``), which reaches the func scenes only: its report timed the shift scenes with no wires, and its
worst hold read -40.7 ps on 1.0 and 1.1 and -37.9 ps on 1.2, figures that are not the layout's. Sign-off extracts and
times every mode afresh and was not affected. Commit 5533c6a reads the SPEF once without ``-corner``, which serves
every scene (the slow and fast files are the same, since the kit has one set of extraction rules).

Run: ``make final eco-final recover-final`` on the working build at 5533c6a (8 threads), after a trial of the new
stage on the 1.0 routed database in a scratch folder. The stages' other outputs were compared with ``cmp`` against
those that CI run ci-1 made (commit 388a814, the stage before the change); the 'before' figures are from ci-1's
logs: for 1.0, 1.1 and 1.2 the database, DEF, netlist,
both SPEF files, the clock arrival report and the path report are byte-identical. Only the report's lines that the
shift scenes feed change:

.. list-table::
   :header-rows: 1

   * - layout
     - worst hold over all scenes, before (ps)
     - after (ps)
     - total negative hold slack, before (ps)
     - after (ps)
   * - 1.0 (pd-6)
     - -40.7
     - +7.2
     - -409.7
     - 0
   * - 1.1 (eco-1)
     - -40.7
     - +7.2
     - -409.7
     - 0
   * - 1.2 (recover-1)
     - -37.9
     - +8.0
     - -327.2
     - 0

The worst hold after the change is the func scene's at FF (the group table's core_clk row), so the shift scenes hold
at least that much in the stage's timing; sign-off's worst hold over both modes is +6.3 ps on 1.0 and 1.1 and +7.5 ps
on 1.2. The skew and latency lines that report_clock_skew and report_clock_latency print for the shift scenes now
include wire delay as well (core_clk setup skew in shift, 1.0: 136.6 ps before, 176.6 ps after).
