mutants-1: survivors of sign-off's mutant check
===============================================

Sign-off's mutant check first ran on the bench with 24 of 30 mutants caught over all modules (at least 26) and 17
of 20 in control logic (at least 14). The bench then got better tests for the survivors, and the whole sign-off run
signoff-2 caught 28 of 30 and 18 of 20.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - answer
   * - 0
     - lane_project, the conjugate case of the sign flips (line 151)
     - caught by override: rank-2 TPMI 15 on a channel of a few LSBs, once as resource 0 and once behind a zero
       two-port resource, so that the case runs on both lanes
   * - 8
     - align_fit, bit 5 of the CORDIC's x in its last stage
     - caught by align, a new run: correlations chosen so that y enters the last iteration at 0 or -1, five CONFIG
       settings (KP and KI at their extremes, ALIGN_EN off), the angle's edge values; ALIGN_R1 to R3 and the
       responses are checked
   * - 10
     - lane_solve, a constant bit of solve step 11
     - caught by override: a rank-4 channel with strongly correlated layers
   * - 28
     - lane_project, the noise scale of class 3'd3 (line 58)
     - caught by override: a rank-3 TPMI 4 channel and its rank-3 override
   * - 90
     - search_seq, a resource's written flag held low (line 198)
     - caught by malformed: a UE dropped in each cycle from 10 before to 8 after the end of a pass
   * - 20
     - reset_sync, test_mode held low at the bypass
     - caught by resets: both resets in test mode, at rest after a search
   * - 13
     - ring_node, the pull condition stuck at 0 (line 251), which feeds only pull_pending
     - survives: config_request keeps its own correct condition, so the core pulls CONFIG after every change and
       also when none is pending. Every write still reaches the core; only the pull's timing changes, and the
       interface document leaves the order of a write against a pull free
   * - 16
     - cap_store, the SRAM chip enable stuck at 1
     - survives: in operation an idle cycle reads the capacity store and nothing uses the data. Only test mode,
       whose outputs the specification does not define, would show it
   * - 93
     - cov_pass, the WAIT_GROUP qualifier of group_go stuck at 1 (line 90)
     - survives: the loop's next phase is ready at most 6 cycles after the correlation, always before the engine's
       drain of the last group (at least 10 cycles), so the qualifier never decides
   * - 94
     - search_seq, the ST_START qualifier of start_2 stuck at 1 (line 327)
     - survives: total_start changes only in ST_TOTAL, so start_2 already holds its value before ST_RUN. The
       check's proof ran out of time rather than finding a difference

The two redundant qualifiers (93, 94) stay in the RTL, which is frozen. Weaknesses of the new tests: the tests of
one lane depend on crafted winners and on LANES = 2 for the lane that a job lands on, and the drop sweep of
malformed assumes that a one-resource pass ends within about 8 cycles of ch_ready rising, which it checks only
through the times at which requests were taken.
