Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of
cases was found later by reading the plan. Each row below is a fault shown with a concrete case, the fix that went into
the specification, and the test or run that covers it. Bench runs are named by their plusargs (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - Noise variances lived only in the ingest. The next UE's ingest runs during the current search, so the last
       resources of a UE were regularized with the next UE's noise.
     - The pass writes each group's noise variance into the imaginary half of covariance element 0, so the noise
       moves with its UE.
     - test=noise (two UEs of different noise, the second ingested during the first one's search), checked
       bit-exact against the model
   * - DR-2
     - high
     - With a covariance store for one UE, the next pass waited for the whole search, and a stream ran at pass plus
       search per UE with the lanes idle a third of the time.
     - The covariance store is released by resource once the search's last round reading it is broadcast. The bench
       prints stream_cycles, which the locked limits bound.
     - test=workload, FIGURE stream_cycles
   * - DR-3
     - high
     - About 3.5 W/mm2 over the core. A stock mesh fed at one point per bump drops about 6%, more over the channel
       store.
     - Bumps are modelled as 16 um pads with source points on the M9 straps under each. M8 and M9 are sized by hand
       calculation, densest over the channel store.
     - The calculation in the power-grid page, and sign-off's ir check on the routed block with these bumps as
       sources: 3.49% (VDD) at the first whole run, 2.62% (VDD) and 2.69% (VSS) at the third, after the SRAM
       grid was made denser (runs signoff-1 to signoff-3)
   * - DR-4
     - high
     - A core reset in the middle of a UE made its tail look like a new UE, and every later request was paired with
       the wrong data.
     - ch_first and ch_tag frame every UE. After a core reset the ingest discards beats until ch_first, and pairing
       compares tag and resource count.
     - test=malformed and test=resets (a core reset after 200 and after 300 beats of a two-resource UE, the rest of
       its beats offered after the release, then the next UE and its request)
   * - DR-5
     - medium
     - With ch_valid held high, a ready formed from registered inputs stayed high for one beat after ch_last, and the
       next UE overwrote the reference resource before the pass had read it.
     - ch_ready's next value is formed from the ch_valid and ch_last pins, so it falls in the cycle after ch_last. An
       assertion in the channel store fails on a write into a bank with unread data.
     - test=back_to_back (four UEs with ch_valid held high across each ch_last) and the channel store's
       write_over_unread assertion
   * - DR-6
     - medium
     - A rank override after a four-resource and then a two-resource search returned a resource-3 capacity of the
       older UE.
     - Every search writes all 248 capacity words with a valid bit. The override reads only valid words.
     - test=override
   * - DR-7
     - medium
     - Toggle handshakes across a one-sided reset lost or invented configuration transfers.
     - Four-phase level handshakes that capture only on a rising request. The core pulls CONFIG after its own reset
       and whenever the ring marks it changed. During a core reset the ring reports CORE_IN_RESET.
     - test=reset_sweep (a core, ring or joint reset stepped through a configuration pull, and a core or ring
       reset through a status read), test=resets (each reset alone and both together in mid-traffic, and
       CORE_IN_RESET during a long core reset), test=reset_start (from a random start state). Apart from the long
       core reset, every reset is at its minimum length.
   * - DR-8
     - medium
     - A request for four resources paired with a two-resource UE searched unwritten entries or hung both ports.
     - Pairing checks the resource count and answers error, dropping the UE. Reserved codes answer error at once.
     - test=malformed (resource counts that differ both ways, and reserved codes)
   * - DR-9
     - medium
     - In func mode the scan outputs had no output delay and the reset ports no bound.
     - scan_out is ANDed with scan_en. scan_in, scan_en and test_mode are held at 0 by case analysis in func. Both
       reset ports get set_max_delay -ignore_clock_latency and set_false_path -hold, each with its reason.
     - signoff --early on the placed design in CI, both modes
   * - DR-10
     - medium
     - The covariance store at the middle of the die left about 830 um2 for the alignment fit and covariance engine,
       which need about 5,000 um2.
     - Those units take the pockets north and south of the channel-store columns and a strip at its east face. The
       covariance store sits about 15 um east of the middle. The floorplan script reports region densities.
     - The floorplan check at placement, and the layout picture
   * - DR-11
     - medium
     - Derotating the 40-bit correlation by a 16-bit phase needs two wide products and a 55-bit add, about 980 ps
       at SS, so the loop would need a seventh cycle.
     - The loop works on angles. The correlation is block-normalized, a pipelined CORDIC takes its angle, and the phase
       detector is a wrapped subtraction. The bound of 6 counts from the normalized correlation's register.
     - The alignment_bound assertion in align_fit, exercised by every bench run but test=reset_start, whose UEs
       have one resource; placed timing at SS
   * - DR-12
     - medium
     - At 6 lanes the search takes 42 rounds plus the fill, about 5,440 cycles, 2.7% over the ideal.
     - No change. Packing the last round would add a partial-sum path to the sequencer to gain 80 cycles. The limit
       bounds search cycles times lanes at 33,400.
     - test=workload, FIGURE search_cycles

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R2-1
     - high
     - One lost UE made every later request fail: request A took UE B, answered error and dropped B, and so on down
       the stream.
     - Tags count up modulo 256. A UE older than the request is dropped and the request waits for the next UE. A
       request older than the UE is answered error and the UE is kept.
     - test=malformed (a UE lost by framing, then requests A to D)
   * - R2-2
     - high
     - With searches A and B queued, a rank override for A ran after B and answered with B's precoder and status ok.
     - The sequencer keeps the tag of the last completed search, and an override with another tag answers error.
     - test=override
   * - R2-3
     - medium
     - The asynchronous assertion of core_rst_n dropped ch_ready and sch_req_ready at any time in the cycle, inside
       the setup window of the neighbours' flops.
     - Both edges of each reset are synchronized. The ready registers take the synchronizer's second stage, so they
       fall on a clock edge, one cycle before the logic behind them is reset.
     - test=resets and test=reset_start (both readies checked in every cycle around each reset, asserted off the
       clock grid with transfers waiting). The bench samples once a cycle, so no run sees a ready that falls inside
       a cycle.
   * - R2-4
     - high
     - If a search waited for all covariances of its UE, a stream ran about 6,076 cycles per response, 36,456
       lane-cycles against 33,400. If it started on ch_last alone, early rounds read the previous UE's covariances.
     - A search starts once its UE is complete. Each round's broadcast waits until every resource it reads is
       written for this UE, and the covariance-store slots are handed from UE to UE by resource.
     - test=workload (FIGURE stream_cycles), test=noise (the second UE's pass and search behind the first one's,
       checked bit-exact)

Release 1.1 review
------------------

The change plan of release 1.1 (the rank limit as a metal-only ECO) was reviewed once against the 1.0 documents, RTL
and layout. Each finding below was checked against the RTL and the 1.0 layout and changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1-1
     - high
     - A limit register loaded at search start comes after the sequencer has fixed the allowed set: its job counts
       are loaded in the cycle that it evaluates the request. Search A with max rank 3, then search B with max rank 0:
       B's counts would follow A's value, and B could answer rank 4 where 1.0 answers rank 1.
     - The limit enters the job-count load itself, beside sch_req_max_rank, in the evaluation cycle. The counts are
       the per-search register, so a search cannot mix two limits.
     - test=rank_limit (its stream part alternates max rank and limit, each checked against the model); the twelve
       1.0 runs unchanged on the 1.1 RTL and netlists
   * - E1-2
     - medium
     - In shift mode both clocks come from the tester clock, so the new config_offer to cfg_rank_limit paths need
       hold delay like their 1.0 neighbours (config_offer to cfg_ki needed 13 hold buffers).
     - The ECO builds hold delay from spare buffers, timed in shift mode at FF on the patched database before the
       incremental route.
     - the ECO stage's hold loop (run eco-1) and sign-off's slack check, shift mode at FF
   * - E1-3
     - medium
     - With limit 3 a search stores valid rank-4 words. After the limit is lowered to 1, an override at rank 4 for
       that tag would answer *ok* with rank 4, which the carrier's receiver cannot decode.
     - An override above the limit that the core holds when it evaluates the override answers *no candidate*.
     - test=rank_limit (its override part: search, limit lowered to 2, 1 and 0, overrides above and at the limit)
   * - E1-4
     - medium
     - A sign-off configuration that keeps the 1.0 design file reads CONFIG as 0x152 after a ring reset where the
       ECO netlist gives 0x752, and the 1.0 crossing entry does not name the spare flops that carry the new bits.
     - Release 1.1 has its own design file (patched RTL, bench and model) and a crossing entry naming the spare
       instances, with its reason.
     - the whole sign-off run of release 1.1 (bench, rtl, equiv, crossings)
   * - E1-5
     - low
     - The plan put the search's limit logic in the sequencer islands, about 90 um east of the job counts and the
       queue head, which sit in the store's east face.
     - The ECO takes the free spare nearest the 1.0 places of the cells that each patch cell connects to.
     - the ECO's spare table (Spare cells of the release 1.1 ECO) and its timing

Release 1.2 review
------------------

Release 1.2 (leakage recovery by threshold swap on the 1.1 layout) changes no RTL and no wire. Each row below is a
weakness that the job found, by a run or by reasoning, with what was done about it; rows marked *open* stay open.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - finding
     - what was done
     - covered by
   * - E2-1
     - high
     - The swap spends the slack that 1.1 left: about 53,000 of the 99,456 candidates now lie within 30 ps of the
       guard (runs/recover-1.rst), where 1.1 had 11,600. A top-level derate, clock skew or coupling beyond the 25 ps
       that the guard keeps for the SoC then fails many paths at once, where 1.1 failed a few.
     - The guard is 30 ps in the stage's timing, which read 6.4 ps below sign-off on 1.1's worst path; sign-off's worst
       setup at SS is +28.0 ps. *Open:* the SoC must time the block with the 1.2 views, not reuse 1.1's margins.
     - sign-off's slack check (goal setup_slack_ns of at least 0.025); runs/power-1.rst (the guard)
   * - E2-2
     - medium
     - Scan flops swap too. An RVT flop's clock pin loads the tree about 3% less than its LVT twin, so the clock
       insertion moves without any tree cell changing.
     - Measured by the final stage's clock report: the mean arrival of core_clk's registers moves from 224.5 to
       224.3 ps at SS and 134.5 to 134.3 ps at FF, ring_clk's by 0.3 ps; port registers stay within 5.5 ps of the
       mean (bound 30). The SDC view names another reference register for ring_clk's port budgets, the one nearest
       the new mean. Hold is checked at each endpoint near the worst.
     - sign-off's clocks and slack checks; the final stage's clock report
   * - E2-3
     - medium
     - The final stage's report times the shift-mode scenes without parasitics: it reads the SPEF for the slow and
       fast scenes only, so its shift hold figure (-40.7 ps on 1.1, -37.9 ps on 1.2) is not the layout's. Sign-off
       extracts and times every mode afresh and is not affected.
     - The recovery stage reads the parasitics for every scene. Fixed in 5533c6a: the final stage reads the SPEF once
       for every scene. Run final-1 reran the final stages of 1.0, 1.1 and 1.2: database, DEF, netlist, SPEF, clock
       arrivals and path report byte-identical with CI run ci-1's, worst hold over all scenes +7.2, +7.2 and +8.0 ps.
     - sign-off's slack check, shift mode at FF; runs/final-1.rst
   * - E2-4
     - medium
     - The leakage target rests on the SRAM-free part of sign-off's instance tables. The SRAMs' views are typical
       only, so their 2.58 mW is the same at SS and TT, and the block's leakage at SS as the SoC sees it is
       understated by what the SRAMs leak more there.
     - The target and the figures are on the standard cells alone, as the release 1.2 targets set them. *Open* with
       the SRAM black-box item of 1.0.
     - scripts/check_leakage.py (make recover-leakage)
   * - E2-5
     - low
     - The stage's leakage estimate uses the flow's default activity; the leakage tables have states, so the
       workload's figure differs (2.09 against 2.38 mW at SS on 1.1).
     - The target is judged on sign-off's tables with the workload's activity, at SS by a power check run at that
       corner (make recover-power-ss); the stage's estimate only steers.
     - make recover-leakage
   * - E2-7
     - medium
     - The port buffers (input* and output* cells) swapped like any other cell. Within the budgets' 5 fF nothing
       breaks, but an output's transition at a load far beyond it is much slower in the 1.2 views (ring_out_data[36]:
       703 ps against 287 ps at the table's largest load, SS), and the port arcs use more of the budgets (input setup
       constraints up to 192 ps more at SS).
     - Found by comparing the 1.1 and 1.2 Liberty views after the swap. The integration notes (section Release 1.2)
       give the figures and repeat the 5 fF rule. *Open:* keeping the port buffers at their 1.1 threshold would cost
       little leakage (324 of the 327 port buffers swapped) and keep the port drive as 1.1 had it; not done in this
       release.
     - sign-off's slack and electrical checks at the SDC's drivers and loads
   * - E2-6
     - low
     - Vt swap leaves the scan-enable tree, the reset bypass and the spare gates (dont_touch) in LVT.
     - Left alone on purpose: the scan-enable change between shift and capture is untimed in both modes (an open
       item of 1.0), so slowing its tree is not justified by any check; the spares keep their speed for later ECOs.
     - runs/recover-1.rst (cells left alone)

Release 2.0 review
------------------

Release 2.0 lays the 1.1 function out anew for a full mask set, on a die about 10% smaller. Its plan was reviewed
once against the requirements, the 1.0 documents, scripts and runs, and the plan itself. Rows D20-1 to D20-4 are the
faults that the review showed, each checked against the 1.0 floorplan script, the power grid and the bump sources,
and each changed the plan. Rows D20-5 to D20-10 are weaknesses that the 2.0 job found by its runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D20-1
     - high
     - The 2.0 core ends at y = 140.67 um, and the north VSS bump row at y = 150 um spans 142 to 158 um, so no M9
       strap that stops at the core lies under it. VSS drops from 20 bumps to 15, the strip north of y = 100 um (the
       channel store's top row of SRAMs and the north pocket) is fed from the south only, and a sheet model scaled
       from 1.0's measured 2.52% gives about 3.4%, over the 3% limit. The bump-source list left such bumps out
       without an error.
     - The M9 straps of both nets run through the pin margin to the die's edges, so that every bump that overlaps the
       die feeds a strap. The bump-source script fails when a bump that overlaps the die feeds none. The grid is
       sized from 1.0's measured drops rather than the hand formula, for at most 2.7% per rail (estimated 2.58% on
       VDD and 2.48% on VSS).
     - sign-off's ir check on the 2.0 layout, per rail, in signoff-8; the bump-source script's failing case
       tests/cases/power_edge_bump.def (make check-selftest)
   * - D20-2
     - medium
     - 1.0's rounding of the outline to whole rows and sites gives 514 rows and a die of 228.96 x 143.10 um
       (32,764 um2) for any cell area from about 14,570 to 14,690 um2, above the 32,750 um2 cap. The outline was also
       to be derived again on every run, so it would have moved with every netlist.
     - The outline is rounded down, to 513 rows of 4,152 sites and a die of 228.528 x 142.83 um (32,641 um2). It was
       derived once from the first synthesis of the 1.1 RTL and is kept as numbers in the 2.0 settings. The
       floorplan stage stops with an error if the die would exceed the cap.
     - the goal die_area_um2 of at most 32,750 in signoff-8; the floorplan stage's cap (die_area_limit)
   * - D20-3
     - medium
     - The rows of the alignment fit and the covariance engine (the channel store's north and south pockets and its
       east face) held about 4,485 um2 of cells in 1.0. On the 2.0 outline the 14 um minimum leaves the east face
       14 um wide (1,943 um2 of rows), so the three regions would be at about 81% and the east face at 90%. The
       average row density rises from 64% to about 75%, above the placement's target density of 0.68, and the
       alignment loop's fixed bound has no cycle to absorb cells pushed away from the read register.
     - The east-face strip is sized from its content, at least 18 um, taken from the lane side (the covariance store
       moves east from 129.264 to 135.04 um). The regions are derived again from 1.0's content, the target density is
       0.80 from the 2.0 row area, and the densest region may reach 85% after detailed placement with no
       global-route overflow.
     - fp-1 (region densities after detailed placement, global-route overflow, placed timing of the alignment loop
       and the covariance engine); d20-2 (routed and extracted timing, make checks-2.0)
   * - D20-4
     - low
     - "Every flop in a chain" fails on 1.0's 141 spare flops, and stitching them in would make a later metal-only ECO
       that uses one rewire a chain.
     - Every functional flop is in a chain, the seven flops of the 1.1 ECO included. The spare flops stay out of the
       chains with their scan inputs tied, as in 1.0.
     - make final-checks-2.0, chain check and shift simulation on the final 2.0 netlist (d20-2)
   * - D20-5
     - low
     - The first stages of the two reset synchronizers (u_core_rst.s1 and u_ring_rst.s1) stay out of the chains, as
       in 1.0, because a chain through a reset synchronizer's first stage fails the crossing check. "Every functional
       flop in a chain" therefore holds for all flops but these two.
     - None needed. Their scan inputs and enables are tied low, the chain report lists both with their reason, and
       the integration notes say so.
     - make final-checks-2.0, chain check (d20-2); sign-off's crossings check in signoff-8
   * - D20-6
     - high
     - Setup repair at 1.0's margin of 5 ps left +19.7 ps at placement, on the alignment fit's derotator sum
       (u_align.coef_sin[1] to u_align.rot_i_sum[1][29], six full adders, bound by its logic). 1.0 lost 15.5 ps from
       placement to the extracted layout, so the layout would have ended under the SoC's 25 ps.
     - Setup repair aims at 30 ps at placement, clock tree and routing, the SoC's 25 ps and 5 ps for extraction. The
       2.0 layout then read +60.5 ps placed, +42.8 ps extracted and +30.0 ps after the threshold recovery.
     - fp-1 (placed timing); d20-2; sign-off's slack check, goal setup_slack_ns of at least 0.025, in signoff-8
   * - D20-7
     - high
     - With hold repaired to 15 ps on the global routes, the extracted layout read +5.4 ps at FF (d20-1), under the
       SoC's 6 ps. Extraction read about 10 ps less hold than the global routes' estimate (9.6 ps in d20-1,
       10.3 ps in d20-2), against about 4 ps in 1.0.
     - Hold is repaired to 20 ps at the clock tree and routing. The 2.0 layout then read +9.7 ps extracted and
       +15.5 ps after the threshold recovery, for 449 um2 more of hold buffers.
     - d20-1, d20-2; sign-off's slack check, goal hold_slack_ns of at least 0.006, in signoff-8
   * - D20-8
     - medium
     - M8 and M9 straps of 2.0 um, meant to lower the drop, leave 0.7 um in their 2.7 um slots where the tech LEF asks
       1.0 um beside wires 1.0 um wide or more. M8 wider than 1.805 um also needs two cuts a via, which the SRAM
       stacks, held to one row, cannot give. 1,001 vias from M5 to M8 were left out and all 20 SRAMs were cut off from
       the mesh (fp-1).
     - Straps of 1.7 um, the widest that keeps 1.0 um of spacing and stays under 1.805 um. The mesh resistance is 6%
       below 1.0's.
     - fp-1 (the grid stage clean, both nets joined); sign-off's grid and ir checks in signoff-8
   * - D20-9
     - low
     - Two makes started by hand at once in one checkout (``make early-2.0`` and ``make power-ss-2.0``) both rewrote
       the patched sources' input stamp, which has no file of its own to wait for; one found its temporary stamp gone
       and failed, and make deleted the stamp, so the next make copied and patched the sources again.
     - CI runs one make, and its 2.0 step takes the equivalence as a prerequisite rather than a second make, so no two
       makes rewrite a stamp at once there. Makes run by hand side by side in one checkout can still race; run them
       one after another or in separate clones.
     - ci-2 (one make under -j3, every step passed)
   * - D20-10
     - medium
     - The power goal (not above 1.2's 165.623 mW) is met by 0.003 mW and the standard cells' leakage at SS (not above
       1.2's 1.1568 mW) by 0.0024 mW. The smaller die's shorter wires pay for the 6,100 more cells and the port
       buffers kept at their threshold, with almost nothing left, so any later change that adds cells will miss both.
     - None in 2.0. A later change must measure power again; the repair margins and the hold buffers'
       threshold are the first places to look.
     - signoff-8 goals; release-6 leakage target

Release 2.1 review
------------------

Release 2.1 is the 1.15 GHz grade of 2.0, the 1.1 function closed at 870 ps on 2.0's outline, pins, bump map and
clock insertion. Its plan was reviewed once against the requirements, the plan, the 2.0 plan, the locked limits and
the project's specification, interface, constraints and run records. Rows S21-1 to S21-4 are the faults that the
review showed, each checked against the runs it cites, and each changed the plan. Rows S21-5 and later are
weaknesses that the 2.1 job found by its runs.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S21-1
     - high
     - The plan took the east port's slack at 870 ps from fp-1's placement (outputs +11, inputs +93 ps), which has
       ideal clocks and no hold repair. The routed 1.0 layouts read +75.1 ps on the sch\_ inputs and +73.2 ps on the
       outputs at 952 ps (timing-1, timing-2), so both land at about -7 and -9 ps at 870 ps, under the +10 ps goal.
       The inputs lose about 100 ps from placement to routing to the hold repair that the 0 ps minimum input delay
       needs, and the port can take no stage.
     - Every port group is judged after the clock tree with hold repaired, against the routed baseline, and closes
       by placement, drive and the port registers' clock arrival within their 30 ps of the mean. No stage is added.
     - Stage timing records of g21-1 and g21-8 at placement, after the tree with hold repaired, and at global route
       (``make record-2.1``); sign-off's slack check and the setup_slack_ns goal of at least 0.010 (signoff-10)
   * - S21-2
     - medium
     - The plan called the channel ingest "not a risk" and judged only named paths. ch_valid to u_ingest.ue_waiting
       read +79.8 ps routed at 952 ps through 13 cells (timing-1), so about -2 ps at 870 ps. It can't be pipelined,
       because ch_ready must fall in the cycle after ch_last is taken.
     - The gate is the whole design's worst slack per mode and corner, with every port group and the named paths
       by unit. The ingest logic may be restructured, not pipelined; the trial needed neither.
     - The records of g21-1 and g21-8 (ingest group); sign-off's slack check (signoff-10)
   * - S21-3
     - medium
     - The plan kept the locked design data, whose core_clk period_ns and target_ns are 0.952 and whose file list is
       1.1's RTL. Sign-off runs the bench and the power workload at the design file's period, and the power check
       needs it within 1% of the SDC's 870 ps, so power and IR would fail.
     - 2.1 has a design file of its own, ``speed/design.json``: the 2.1 sources, the locked bench and model, and
       period_ns = target_ns = 0.870. The locked ``eco/design.json`` stays 2.0's.
     - Sign-off's design, bench and power checks in the 2.1 whole run (signoff-10) and in CI (``make ci-2.1-checks``)
   * - S21-4
     - medium
     - "Drop-in" held the outline, pins and straps but left the clock insertion free. Every port budget counts from
       the mean clock arrival, which the SoC balances its tree to (230.6 ps at SS and 136.7 ps at FF in 2.0). 2.0's
       new layout moved it 6.3 ps against 1.0, which equals the whole +6 ps hold margin. The setup margin also falls
       from 2.0's +25 ps to +10 ps without the SoC being told.
     - Each clock's mean arrival at SS and FF is held within 3 ps of 2.0's and checked on the final layout
       (``scripts/check_clock_arrival.py``, failing case ``tests/cases/clock_arrival_late.rpt``). The drop-in is
       physical: the integration notes tell the SoC to re-time the block at 870 ps with 2.1's Liberty and SDC, and
       give the new setup margin.
     - ``make dropin-2.1`` on the final layout of g21-8, and in CI (``make ci-2.1``); the integration notes,
       section Release 2.1
   * - S21-5
     - high
     - At 870 ps the clock root and the first-level buffers in the strip between the channel store and the covariance
       column draw 9% more current, and that strip had one VSS rail stack for rows that end at a macro halo on both
       sides. VSS dropped 3.113% at the core_clk root (signoff-9, g21-4).
     - M7 landing straps in every slot from the channel store to the covariance column in 2.1, so that VSS has three
       stacks in the strip and VDD three.
     - Sign-off's ir check: VDD 2.89%, VSS 2.87% (signoff-10)
   * - S21-6
     - medium
     - Repair to 20 ps at placement left 36.3% of the cells SLVT on g21-5's placement, and the routed database
       before the threshold recovery holds 35.7% (g21-8). The specification's 35% is met only once the recovery has
       run (9.2%), and a change that adds logic can push the placement over it.
     - Placement repair aims at 10 ps in 2.1 (32.5% at placement); ``make checks-2.1`` holds the placement and
       ``make final-checks-2.1`` the final layout to 35%. The routed database is not checked, and its share is
       given in the run records.
     - ``make checks-2.1`` and ``make final-checks-2.1`` on g21-8
   * - S21-7
     - medium
     - The clock insertion is held by root and first-level sizes chosen on an extracted layout of the same
       placement. Each change of the grid or placement moved core_clk's mean by up to 10 ps (g21-5, g21-7), and the
       tree stage's estimate does not foretell a change at the root (g21-2).
     - After any change ahead of the tree, ``make root-trial-2.1`` runs on the new routed layout and the settings
       take its sizes. ``make dropin-2.1`` fails when a mean is more than 3 ps off.
     - ``make dropin-2.1`` in ``make signoff-2.1`` and in CI (``make ci-2.1``)
   * - S21-8
     - medium
     - The scheduler inputs are the worst paths of 2.1 (+11.7 ps in signoff-10, 1.7 ps over the goal). The pin
       registers are placed where their other connections want them, up to 15 fF of wire from the pin, and hold
       buffers at the pin cost up to 80 ps at SS (g21-6).
     - A BUFx6f at every port (g21-7). The pin registers are not moved to the pins in 2.1; the SoC's margin on
       these ports is the block's +10 ps.
     - Sign-off's slack check and setup_slack_ns goal (signoff-10)
   * - S21-9
     - low
     - The recovery's guard reads the final layout 3.3 ps better than sign-off (15.0 against 11.7 ps), so a lower
       guard would miss the goal.
     - The guard stays at 15 ps.
     - signoff-10, ``build/release_2.1/recover/recover.rpt``
   * - S21-10
     - low
     - Power at TT rises from 165.6 to 174.8 mW and the standard cells' leakage estimate at SS by 25% (10,733 SLVT
       cells against 7,266), with no goal for the grade.
     - Reported against 2.0 in the release notes and the integration notes.
     - signoff-10 power figures; g21-8 recovery report

Release 3.0 review
------------------

Release 3.0 is the 1.1 function with both stores on the 256x32 shape alone, at 952 ps on an outline of its own. Its
plan was reviewed once against the requirements, the plan, the project's specification, interface, floorplan and power
grid documents, the two stores' RTL, the 2.0 sign-off configuration and the kit's macro views. Rows R30-1 to R30-3 are
the faults that the review showed, each checked against the documents it cites, and each changed the plan. Rows
R30-4 to R30-6 are the changes of a unit's structure, and rows R30-7 to R30-11 are weaknesses that the 3.0 job found.
Rows R30-12 to R30-15 are faults found in simulation and in the flow after 3.0 was first signed off, and mended in
one change to the 3.0 layout, and row R30-16 a fault that the layout of that change met at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R30-1
     - medium
     - The plan started the outline at 2.0's 70% of cells and macros (about 34,000 um2) and gave two rows of eight
       facing pairs as the channel store's example, 126.9 um wide against 2.0's 94.9 um. With an 18 um east face and
       the covariance store in two columns, the strip left for the lanes, sequencer and scheduler port is 41.4 um
       wide, 5,283 um2 of rows for the 7,193 um2 of cells that 2.0 placed there: 136% density (119% at 35,300 um2).
       The 70% rule ignores the 1,570 um2 that the tall macros' halos add.
     - The outline comes from 2.0's density of cells over the rows that macros and halos leave (71.75% for the
       scan netlist, 73.9% at the first global placement), rounded down, with a band-by-band row check in the
       floorplan document. The channel store stands three high in six columns of three facing pairs (94.16 um).
     - Floorplan document, section Release 3.0 (derivation and rows by band); the trial g30-1 (densest region
       80.5% after detailed placement, no global-route overflow); the floorplan check with the row density
       (``make checks-3.0``); the die_area_um2 goal of the whole run
   * - R30-2
     - low
     - The plan compared macro power as 69 against 69.5 mW. Sign-off adds each macro's Liberty power (about 2.95 mW)
       to the 3 mW estimate, so 23 macros give 136.9 mW against 2.0's 128.5 mW, about 174 mW for the block at TT and
       0.39 mW more leakage, and 3.0 would miss 2.0's power and leakage goals. Each 8.36 um macro also takes about 6
       VDD and 5 VSS M5 straps against 13 on a 128x64, so each stack carries about 20% more current.
     - No power or leakage goal in 3.0; the figures go against 2.0 into the release and integration notes. The M5
       straps over the 256x32 stand 0.864 um apart (7 of each net). Static IR runs on the trial before the
       outline is fixed.
     - The trial's drop (ir-trial on g30-1); sign-off's power and ir checks of the 3.0 whole run
   * - R30-3
     - low
     - The plan gave the covariance store three entries a cycle against 40 a slot, as if 8 reads were spare. A
       resource's 10 entries of a group take four reads across three banks, so a slot of four resources takes all
       16 cycles.
     - Plan corrected; the store stays at three banks.
     - The covariance store's unit testbench (a four-resource slot at the full rate, ``make unit-3.0``); the locked
       bench's throughput goals (lane_search_cycles and lane_stream_cycles in the whole run)
   * - R30-4
     - low
     - Channel store: four banks of four macros, one bank per resource and one macro per transmit port, word
       {group, receive port}, and one 4:1 bank mux into the read register in place of 4:1 then 2:1. Reads of the
       pass and writes of the ingest could now meet in one bank where 2.0 had two.
     - The ingest takes a UE only after the pass has read the whole store, so they never meet; the store's
       assertion read_write_same_bank now holds the four physical banks. The read stays at 3 cycles.
     - The store's unit testbench, with its illegal runs (``make unit-3.0``); the locked bench with its assertions
       on the 3.0 RTL (sign-off's bench and gatesim checks)
   * - R30-5
     - low
     - Covariance store: three banks of two macros, the low and high 32 bits of an entry, 107 of 256 words used.
       A wrong half or bank would swap entry bits in every broadcast.
     - The write goes to both macros of its bank with one address; the broadcast register takes all six.
     - The store's unit testbench reads the macro models by instance; sign-off's equivalence and gatesim checks
   * - R30-6
     - low
     - Top: the ingest and the pass still name a half bank {resource, group[2]} and a word {group[1:0], receive
       port}, which the top joins into the store's bank (resource) and word {group, receive port}. A wrong join
       would store one group half over the other.
     - The join is two wires in the top's instance of the store, given in the specification.
     - The locked bench on the 3.0 RTL and netlists (bit-exact decisions, sign-off's bench and gatesim)
   * - R30-7
     - medium
     - Release 3.0's configuration first included the limits file of 1.0 to 2.1, whose [power.macro_mw] gives an
       SRAM estimate for fakeram7_128x64 as well as for the 256x32. Sign-off requires every macro named there to be
       in the layout, and 3.0 withdraws that shape, so its power and ir checks stopped ("fakeram7_128x64 must be a
       macro of the layout, with a power above zero"). The cause was the limits file, and the command was right to
       stop: the two pending rows that gave it as a fault of the command ('tool:') misstated the cause.
     - Release 3.0 has a limits file of its own, ``signoff/sunshiner_srs_3_0.limits.toml``, which gives only
       fakeram7_256x32 its 3 mW, and its configuration includes that file; 1.0 to 2.1 keep theirs. The two pending
       rows and the stand-in are removed, and ``make ir-trial-3.0`` runs the 3.0 configuration itself.
     - signoff-13 (whole run with ``--record``, power and ir pass at 3 mW a macro, and ``make ir-trial-3.0`` on the
       routed trial), release-9 (release run from a clean clone), ci-6; the stops before the fix: the trial's drop
       (g30-1), signoff-11, release-8 and signoff-12
   * - R30-8
     - low
     - The VSS drop of g30-1's routed trial is 2.90% (20.3 mV), 0.1% under the limit, at a cell in the top row of
       the channel store's second channel, and sign-off read 2.88% at the SRAM clock buffer there.
     - The M5 straps over each macro were made denser (0.864 um) before the trial. The first layout from the
       mended sources (g30-2) read 3.26% there: the drop was local to the top row of that channel, where the
       north level's SRAM clock buffer, centred on its VDD landing strap and moved by the legalizer, drew its VSS
       current along 4.4 um of rail to the row's one VSS stack. Each 3.0 SRAM clock buffer now stands midway
       between a VDD and a VSS landing strap, fixed on its site (``sram_buffer_between_stacks``).
     - ``make ir-trial-3.0`` on g30-2 (3.26%), g30-3 (2.47%) and g30-4 (2.46%); sign-off's ir check on the final
       layout (signoff-16: VSS 2.45%)
   * - R30-9
     - low
     - The stores' unread flags drive nothing but the stores' assertions, so only an assertion can show a wrong flag.
       A mutant probe of the unit testbenches on copies of the RTL left two survivors: the write-over-read priority
       of a bank's address register, which matters only for an illegal access, and rd_data changing while rd_valid
       is low, which no unit reads.
     - The illegal-access runs of ``make unit-3.0`` fail on the assertions; the interface leaves the read data free
       while no read is valid.
     - ``make unit-3.0``
   * - R30-10
     - low
     - Sign-off's drc checks a draw of 72 of the 3.0 die's 360 windows a run; windows that no draw reaches are not
       checked by the deck.
     - Nine more draws on each layout (drc-5 on g30-1, drc-6 on g30-5), listing the windows never drawn.
     - drc-5 on g30-1, drc-6 on g30-5; the router's 0 violations on the whole layout (signoff-11, signoff-16 routing)
   * - R30-11
     - low
     - CI keeps six layouts' databases, 16.3 GB at the peak. The project's CI run after ci-4 stopped 22 minutes in
       with "No space left on device" in the 1.2 equivalence and the 3.0 global route, and nothing had checked the
       free space before.
     - CI first checks that the build's file system has 20 GB free (``scripts/check_disk.py``, ``make ci-disk``),
       and fails at once with the figures if not; the check fails on a need of 10^12 GB in ``check-selftest``. The
       databases are kept, so that a failed step can be read.
     - ci-5
   * - R30-12
     - medium
     - ALIGN_R1 to ALIGN_R3 read 0 from 33 cycles after the next UE's ch_last, and then took that UE's words one
       resource at a time, while its pass ran (284 of 343 reads in one case). align_fit cleared the words at the
       start of every pass and wrote each as its resource's loop ended, so they followed the pass in progress and
       not the last completed pass. Every release carried it.
     - The pass's words are held aside and move to the ALIGN registers together in the cycle after pass_busy falls,
       0 for a resource that the pass did not have (block specification, Alignment loop).
     - Front unit bench (``make unit-front``, and on the 3.0 sources in ``make unit-3.0``): the words are checked
       every cycle against the last completed pass, test ``align_hold``; run unit-4
   * - R30-13
     - medium
     - A UE dropped after exactly 128 beats (ch_last on beat 127, a cut by ch_first or a one-beat UE in the next
       beat, or ch_last on beat 128) made the channel store's write_over_unread assertion fire, and stopped the
       simulation, on legal input. A beat reaches the store two cycles after it is taken, and the pass releases half
       bank 0 in the cycle after the dropping beat, so word 127 landed in or after the release and left the bank
       marked unread. Every release carried it. The flags drive only the assertion, so no data was harmed.
     - The ingest writes no beat of a UE once the UE is dropped, in neither of its two write registers (block
       specification, Operation of one UE).
     - Front unit bench, tests ``drop_last_N``, ``drop_cut_N``, ``drop_one_beat_N`` and ``drop_full_1024`` at
       every half-bank edge, each followed by a legal UE, on the 1.0 and 3.0 sources; run unit-4
   * - R30-14
     - medium
     - The hand-off Liberty and SDC views were written from the functional constraints only, which hold scan_en,
       test_mode and scan_in at 0. The 3.0 views wrote every scan_out as a constant 0 and gave scan_in, scan_en and
       test_mode no arc, so an SoC that timed its test mode against them checked nothing at the chains' ends.
     - Release 3.0 adds shift-mode views (Liberty at SS and FF, and an SDC) from its shift constraints, built by
       ``make views-3.0`` and held by sign-off with the others. test_mode keeps no arc, because it is held at 1
       in both test modes. The views of 1.0 to 2.1 stay functional only (integration notes, Hand-off views).
     - Sign-off's rebuilt check of the 3.0 views (signoff-16)
   * - R30-15
     - medium
     - CI gated slack only at placement, with ideal clocks. A layout with negative routed setup at SS, negative hold
       at FF after extraction, or an open net without a router marker would have passed CI.
     - A gate report on the routed layout (with the route's parasitics) and on the final layout (with the final
       SPEF) of every layout CI builds: setup and hold in both modes at SS and FF, unrouted and open nets traced on
       the database, and the router's markers. CI fails on any of them unless signoff/pending lists the slack; the
       bad inputs fail in ``make check-selftest``.
     - ci-8; ``make check-selftest``
   * - R30-16
     - medium
     - Sign-off failed 3.0's g30-4 on slew at SS: an INVx1 drove test_mode_n over about 106 um to both reset
       synchronizers' bypasses, 0.39 ns against 0.32. Both modes hold test_mode constant, so the flow's timer saw
       no transition there, placement repair left the INVx1 and the threshold recovery made it RVT.
     - The 3.0 recovery leaves test_mode's combinational fanout at its threshold and moves its drivers of nets over
       40 um of half perimeter to SLVT (``KEEP_TEST_MODE_CONE``), a swap that needs no routing.
     - signoff-15 (fail), g30-5, signoff-16 (0.285 ns)
   * - R36-1
     - high
     - ``make signoff`` from a clean checkout stopped in 1.0's final checks: 1.0's floorplan sized the die from the
       netlist it was given, so the mended sources gave a die 0.27 um lower and narrower, and the power sources no
       longer matched the committed ones. The 1.0 stages' input stamps also lacked the settings files, and CI did
       not lay out 1.0 to 2.1, so nothing had shown it.
     - 1.0 keeps its outline as numbers and takes every pin from its committed abstract (``flow/settings_1_0.tcl``),
       as 2.0 now does too; the stamps name the settings; CI lays out every release again; ``make signoff`` runs
       every release's sign-off.
     - pd-8, d20-4; ci-9 (every layout byte-identical); signoff-18 to signoff-22
   * - R36-2
     - high
     - The 1.1 ECO names 1.0 nets by their synthesized drivers. On a new 1.0 layout the names changed, and a carry
       by random simulation matched four register decodes (nearly constant under random values) to wrong nets; the
       ECO routed clean and only the equivalence check saw ring_out_data[9] and [10] differ.
     - ``scripts/eco_anchors.py`` refuses to match a rare value by simulation and proves those anchors with z3
       among the nets of the same sources (``make eco-anchors``).
     - eco-2 (refused), eco-3 with ``make recover-equiv`` and signoff-19
   * - R36-3
     - medium
     - scan_en is constant in both modes, so the flow never repairs its tree; a leaf of 1.0's new layout drove 25
       loads over 43 um from a BUFx2, 0.346 ns of slew at SS against 0.32.
     - A release may bound a scan_en leaf's span (``settings(scan_enable_leaf_span)``, 25 um in 1.0), over which the
       leaf takes the trunk's BUFx4.
     - signoff-17 (fail), signoff-18 (0.227 ns)
   * - R36-4
     - medium
     - The tree builder put a lone repeater under both of 2.1's roots on the mended sources, so 2.1's insertion
       stood 20 ps (core_clk) and 14 ps (ring_clk) after 2.0's at SS; no root or first-level size could take that
       back.
     - The tree stage takes out such a repeater where a release asks (``settings(clock_root_drives_first_level)``),
       before the sizes of the trial; 2.1 also keeps the scheduler's pin registers in a strip by their pins, and its
       means are within 0.6 ps of 2.0's at SS and FF.
     - g21-9 to g21-13; ``make dropin-2.1``
   * - R36-5
     - medium
     - Sign-off read 2.0's worst setup 7 ps below the flow's timer after the threshold recovery (+23.0 against
       +30.0 ps), so a recovery to the 30 ps guard missed 2.0's 25 ps goal.
     - 2.0's recovery guard is 33 ps, between +23.0 ps of setup at 30 and a leakage over 1.2's at 38.
     - d20-3, d20-4, d20-5, signoff-21
   * - R36-6
     - high
     - 2.1's layout of the mended sources drew 3.61% of VSS drop (3.66% with the SRAM power scaled) at a buffer of the
       alignment engine's clock gate branch in the strip west of the channel store, whose rows had one M7 landing
       strap of each net (2.90% in 2.0).
     - 2.1 lands the rails in every slot from the west core edge (``settings(landing_straps_from_west_edge)``), and
       its core_clk root size was chosen again by trial on that layout: VSS 2.74%, 2.76% scaled.
     - signoff-22 and signoff-23 (fail), g21-15, signoff-24 (pass in both configurations)

Changes from the plan made in the specification
-----------------------------------------------

* The pass starts on a UE only once it is complete, instead of as soon as its first resource is written. A UE dropped
  by framing then never has a pass to cancel, and throughput is unchanged because the pass is paced by the covariance
  store's release.
* The covariance engine takes one beat every three cycles (four complex MACs for 10 products), about 800 cycles per
  resource as the plan estimated.
* The lanes compute in a 16-bit-mantissa floating-point format and take the per-layer SINR from the diagonal of K^-1
  via the LDL factors. Pivots are clamped to the noise, so a singular matrix gives a defined result.
* Every legal request allows at least the non-coherent rank-1 precoders, so "no candidate" is answered only by a rank
  override.
