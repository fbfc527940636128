Runs
====

One row for each run of the flow, newest last. Timing is at the slow corner with the functional constraints,
before the clock tree (ideal clocks), until the tree is built. Each run that decided something has its own record.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - flow-1
     - cc43e5e
     - detailed placement (trial netlist)
     - -74.9
     - -632.5
     - -6.9
     - not routed
     - not routed
     - 20,948 (64%)
