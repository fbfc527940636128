synth-1: first full synthesis and the choice of LANES
=====================================================

The whole RTL was synthesized at LANES = 6, 3 and 2 (slow corner, LVT with SLVT allowed, registers kept), with the
lane RTL as it stood before its own commit. The plan assumed 8,000 cells a lane. A lane came out near 28,000, because
its solver holds about 5,000 registers (five LF multipliers, four adders, the reciprocal and log2 units, and the
operand store of a modulo-scheduled LDL over six groups in flight), so the sizing parameter lands at the bottom of its
range.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - registers
     - raw worst slack (ps)
     - slack by the layout estimate
   * - 6
     - 220,757
     - 35,866
     - -345
     - missed by 11 ps
   * - 3
     - 133,774
     - 20,842
     - -299
     -
   * - 2
     - 100,324
     - 15,834
     - -208
     - missed by 3 ps

LANES = 2 is nearest the planned 85,000 cells (LANES = 1, outside the accepted range, would give about 72,000).
The count stays 18% over the plan. We neither pad nor cut function to move it. The per-unit counts below come from
each unit synthesized alone, so they add up only roughly to the whole.

.. list-table::
   :header-rows: 1

   * - unit
     - cells (alone)
   * - cand_lane (each)
     - about 28,000 (the whole less the other units)
   * - align_fit
     - 17,067
   * - cov_engine
     - 11,658
   * - search_seq (2 lanes)
     - 3,815
   * - ch_ingest
     - 2,635
   * - chan_store
     - 1,892
   * - ring_node
     - 1,340
   * - cov_store
     - 857
   * - sched_port
     - 333
   * - cov_pass
     - 327
   * - cap_store
     - 233

The throughput target holds at two lanes. The bench's workload run on this RTL printed ``search_cycles 15966`` and
``stream_cycles 15964``, which is 31,932 and 31,928 lane-cycles against the limit of 33,400.

The raw slack counts unbuffered fan-out and ideal wires. The worst raw path runs from a lane's schedule phase
register through the operand select into an LF multiplier. The layout estimate, and the placement that followed
(flow-2), met the clock.
