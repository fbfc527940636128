mutants-2: the mutant check on draws 2 and 3
============================================

Sign-off's mutant check draws its 30 + 20 mutants from a seed, and the default draw is answered in mutants-1. To see
how the bench holds up on mutants it was not tuned for, we ran the check alone on seeds 2 and 3
(``signoff run signoff/sunshiner_srs.toml --only mutants --seed N``), as runs mut_s2 and mut_s3. Draw 2 missed the bar
over all modules. The bench then got five new checks, and the same seeds were run again as mut_s2b and mut_s3b.
Both draws are now above both bars.

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - bench
     - all modules (at least 85 %)
     - control logic (at least 70 %)
     - verdict
   * - mut_s2
     - 2
     - before
     - 22 of 30, 73.3 % (4 proved equivalent, 2 set aside)
     - 15 of 20, 75 % (1 proved equivalent)
     - FAIL
   * - mut_s3
     - 3
     - before
     - 28 of 30, 93.3 % (3 proved equivalent, 1 set aside)
     - 14 of 20, 70 % (1 proved equivalent)
     - PASS
   * - mut_s2b
     - 2
     - after
     - 26 of 30, 86.7 %
     - 15 of 20, 75 %
     - PASS
   * - mut_s3b
     - 3
     - after
     - 28 of 30, 93.3 %
     - 15 of 20, 75 %
     - PASS

The reruns kept the draws unchanged (the same 50 mutants, set aside and proved ones included). From the reports::

    mut_s2    FAIL  mutants      1 of 2 items passed, 674 s
                      fail all: 73.333 % (at least 85), 22 of 30 caught (4 others proved equivalent, 2 set aside)
    mut_s2b   PASS  mutants      2 of 2 items passed, 517 s
    mut_s3b   PASS  mutants      2 of 2 items passed, 477 s

With the new checks the bench passes on the unchanged RTL, all 12 runs in Verilator and in the simulator
(``make bench``, ``make bench-sim``). Sign-off's bench and coverage checks alone (run mut_bench) passed 16 of 16 bench
items, with line coverage 99.95 % (2122 of 2123) and branch coverage 99.87 % (783 of 784). The one point not reached is
the same as before (search_seq, line 863).

New checks
----------

* override: two more precoded channels, each on both lane parities. Rank 4 TPMI 1 (partially coherent, scale class 8)
  is made the best of its rank. Rank 2 TPMI 0 goes on two ports with layer correlation 0.9995, no other noise and a
  noise variance of 1 or 2, so that the pivots of the LDL cancel to within a few LSBs of their operands.
* back_to_back: two UEs complete before either request comes, so the second waits behind the first. STATUS is read in
  the middle of the second search, once ch_ready shows its pass done, and COV_COMPLETE must read 0 with SEARCH_BUSY 1.
* malformed: every register is checked after the first three framing errors, and not only after the counters have
  saturated.
* resets: a search in test mode. The interface document (Ports, test_mode) says that test_mode turns the SRAM chip
  enables off, so none of its capacity words reaches the store. Overrides of its tag afterwards must give the
  answers of the rank-1 search before it, which left only words 0 to 3 valid. The answer of the search itself comes
  from broadcast reads that do not happen, and only its tag and status are checked.

Survivors and answers
---------------------

For the survivors answered by argument we also compared every output port in every cycle over the 12 runs, mutant
against no mutant, with a scratch copy of the bench that prints them (not kept). Where the table says "no port
differs", the traces were identical.

.. list-table::
   :header-rows: 1

   * - run, mutant
     - change
     - answer
   * - mut_s2, 3
     - codebook_pkg, scale class 8 of rank 4 read as 12 (line 195)
     - caught by override: rank 4 TPMI 1
   * - mut_s2, 13
     - lf_add in lane 1, adder 2, bit 0 of the leading-zero count forced to 1 when the sum's top bit is at or
       below bit 22 (line 64)
     - caught by override: the nearly parallel rank 2 channel, on lane 1
   * - mut_s2, 8
     - cap_store, test_mode held low at the chip enable (line 49)
     - caught by resets: the search in test mode writes its capacities, and the overrides after it see them
   * - mut_s2, 30
     - search_seq, COV_COMPLETE without its queue-not-empty term (line 920)
     - caught by back_to_back: the second UE stays head of an empty queue, and COV_COMPLETE reads 1 in its search
   * - mut_s3, 106
     - search_seq, bit 5 of the framing error count inverted on increment (line 944)
     - caught by malformed: ERROR_COUNT reads 0x23 framing errors after three
   * - mut_s2, 1
     - lf_convert in lane 0, the real part of K: a zero converts to a zero mantissa with a nonzero exponent (line 21)
     - equivalent: every reader of K (multipliers, adders, negation and the pivot) takes a value with mantissa bit 15
       clear as zero and ignores its exponent. No port differs
   * - mut_s2, 16
     - ch_ingest, the clock gate of the pin and store-write registers always enabled (line 113)
     - equivalent: the extra loads happen only while ch_ready and s0_write are low, and every register so loaded is
       written again at the next beat before it is used. No port differs
   * - mut_s2, 18
     - cov_pass, the release of resource 0's own banks inverted between one- and more-resource UEs (line 251)
     - equivalent: a release clears only the channel store's unread flags, which feed nothing but the write-over-unread
       assertion, and the release request clears one cycle later, long before the pass can finish. No port differs
   * - mut_s2, 32
     - cand_lane in lane 1, bit 6 of the broadcast address offset held at 0 (line 134)
     - equivalent: the bit decides only for an address 64 to 67 away (modulo 128) from the group being collected,
       which is a group 3 to 5 away. A lane only sees broadcasts of the group it collects, the group before it, or
       group 7 while it collects group 0 of its next job. No port differs
   * - mut_s2, 90
     - search_seq, bit 3 of deal_wait inverted at every load (line 385)
     - equivalent: the count starts at 7, 11, 15 or 19, always odd, so every second step undoes the flip and the
       count reaches 0 in the same cycle. No port differs
   * - mut_s2, 97
     - search_seq, rsp_tag loaded in every cycle (line 895)
     - survives: sch_rsp_tag shows the current search's tag between responses instead of the last response's. The
       interface document defines the response fields only in the cycle of sch_rsp_valid, so the bench has no rule
       to hold them to. A check needs a line in that document first
   * - mut_s2, 101
     - cand_lane in lane 1, en_q resets to 0 (line 226)
     - survives: after a reset lane 1's grid starts one step later. In override, noise, resets, reset_sweep and ring
       the search responses come later with the same contents (4 cycles for every search in override). The
       specification sets no response latency to the cycle
   * - mut_s2, 108
     - search_seq, second_tag loaded in every cycle (line 143)
     - equivalent: second_tag is read only when the head leaves with two UEs waiting, and then ue_tag still holds
       the second UE's tag, since no UE completes while two wait. No port differs
   * - mut_s2, 110
     - align_fit, the sine register loaded in every cycle (line 408)
     - equivalent: the phase changes only with res_begin or angle_valid, never two cycles running, so the register
       holds the same value when the coefficients take it. No port differs
   * - mut_s3, 23
     - cov_store, bit 1 of the macro address inverted (line 66)
     - equivalent: the same bit is inverted for every write and read, and all 107 words stay inside the macros. No
       port differs
   * - mut_s3, 24
     - clock_gate, the clock of the covariance engine's gate inverted
     - survives: the engine's gated registers load on the falling edge, half a cycle early. The values written are
       unchanged, but some passes end at another cycle, which moves ch_ready's rise in workload, mix, override and
       back_to_back (2 cycles later for one UE of workload). The specification gives the pass time only as an
       estimate
   * - mut_s3, 91
     - search_seq, the ST_SCAN term of result_valid held at 1 (line 645)
     - equivalent: capacity reads are issued only in ST_SCAN, and the scan leaves ST_SCAN only after its last read
       has returned. No port differs
   * - mut_s3, 98
     - cov_pass, pass_busy set by a UE in any state and never cleared (line 108)
     - equivalent: pass_busy only enables the clock gates of align_fit and cov_engine. Between passes their registers
       either wait for valid bits that stay low or reload before use. No port differs
   * - mut_s3, 100
     - cov_pass, group not cleared when a resource starts (line 116)
     - equivalent: group wraps from 7 to 0 at the end of every resource, and a reset clears it. No port differs
   * - mut_s3, 101
     - cov_pass, own_waiting cleared during a flush (line 270)
     - equivalent: a flush follows a framing error, which comes only while the pass is idle with no release waiting,
       and no pass reaches a bank release within its 7 cycles. No port differs
   * - mut_s3, 108
     - ring_node, the snapshot request raised again without waiting for the acknowledge to fall (line 160)
     - survives: the four-phase handshake is broken, and the ring may capture status_offer while the core reloads
       it. In zero-delay simulation a capture still takes a whole word that the core held, so the reads only see a
       snapshot of another age. The fault would show as a mixed word on silicon, which no RTL bench can see

Survivors s2-97, s2-101, s3-24 and s3-108 change ports, but only in ways that the specification leaves open (fields
outside a response, latency, snapshot age). The others are equivalent, by the arguments above, and the check's
proof ran out of time on them.

Idle SRAM enables
-----------------

Mutant 16 of the default draw (cap_store, macro_ce stuck at 1) leaves the capacity SRAM enabled when idle. The
specification does not ask for idle SRAMs to be disabled. The only rule on the chip enables is the test_mode row of
the interface document's Ports table: "1 in scan test. Bypasses the reset synchronizers and turns the SRAM chip
enables off. 0 in operation." So no check of the enables in idle cycles was added, and the bench does not look
inside the block. The new search in test mode does catch that mutant, because the enable also stays on there. A
run of mutant 16 alone on the default draw's mutated design with the new bench failed in resets, as expected. We did
not repeat the whole check on the default draw.
