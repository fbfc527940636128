Runs
====

One row for each run of the flow, newest last. Timing is at the slow corner with the functional constraints,
before the clock tree (ideal clocks), until the tree is built. Each run that decided something has its own record.

Correction made in release 1.2's job: the rows of pd-6, release-1, eco-1 and release-2 gave +20.9 ps as WNS. That
figure is the first core_clk row of the final stage's check table, which is the hold slack at SS; the worst setup
path at SS in the same stage's path report is +19.6 ps (as the timing record timing-2 reads it), and the rows now
give that. The rows of pd-5 and earlier were read from the same table, and their builds are gone, so they could not
be read again: their WNS may be the hold at SS as well.

power-1 (the measurement of 1.1's power and leakage at TT and SS, ``runs/power-1.rst``), drc-2, drc-3 and drc-4 (further drc
draws on the 1.2, 2.0 and 2.1 layouts, ``runs/drc-2.rst``, ``runs/drc-3.rst``, ``runs/drc-4.rst``) and signoff-8 (the whole 2.0 sign-off run on
the layout of d20-2, ``runs/signoff-8.rst``), signoff-9 and signoff-10 (the whole 2.1 sign-off runs on g21-4 and
g21-8), signoff-11 (the whole 3.0 sign-off run on g30-1), drc-5 (drc draws on the 3.0 layout) and signoff-12 (3.0's power and
ir checks tried again on g30-1) built no layout and have no row. signoff-13, the whole 3.0 sign-off run on 3.0's own
limits file, built no layout either, but has a row, with sign-off's figures, as the run that signs 3.0 off, and so
have signoff-14, signoff-15 and signoff-16, the whole sign-off runs on g30-3, g30-4 and g30-5. unit-4 (the front unit bench on the two RTL mends,
``runs/unit-4.rst``) and drc-6 (drc draws on g30-5, ``runs/drc-6.rst``) built no layout and have no row, nor does
power-2 (1.1's leakage on eco-3, ``runs/power-2.rst``), nor does signoff-23 (2.1's power and ir checks alone on
g21-13 and g21-14, ``runs/signoff-23.rst``) or drc-7 (drc draws on g21-15, ``runs/drc-7.rst``).

The rows of release 2.0 (fp-1, d20-1 and d20-2) and of release 2.1 (g21-1 to g21-8) give the area as a share of
the 2.0 core of 31,055 um2. The 2.1 rows give the final stage's setup at SS and hold at FF, after the threshold
recovery. The 3.0 rows (g30-1 and its release run) do the same, with the area as a share of the 3.0 core of
32,887 um2.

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
   * - backend-1
     - c61fffe
     - global route, stopped by the overflow gate (trial netlist)
     - +15.6
     - 0
     - +6.3 (FF)
     - 29 (M6)
     - not routed
     - 21,202 (65%)
   * - backend-1, gate lifted
     - c61fffe
     - GDS and views (trial netlist)
     - +18.3
     - 0
     - +6.8 (FF)
     - 29 (M6)
     - 0
     - 21,307 (66%)
   * - pd-1 r0, old grid
     - 1fff117
     - global route, stopped by the overflow gate
     - +19.2
     - 0
     - +5.1 (FF)
     - 26 (M6)
     - not routed
     - 23,405 (66%)
   * - pd-1 r1, gate lifted
     - 1fff117
     - GDS, drc
     - +17.0
     - 0
     - +4.8 (FF)
     - 8
     - 0
     - 23,404 (66%)
   * - pd-1 r6
     - f4c2ac6
     - global route, stopped by the overflow gate
     - +16.0
     - 0
     - +5.1 (FF)
     - 1 (M6)
     - not routed
     - 23,415 (66%)
   * - pd-2 r0
     - 895757a
     - global route, stopped by the overflow gate
     - +17.3
     - 0
     - not built
     - 16 (M2, M4, M6)
     - not routed
     - not recorded
   * - pd-2 r6
     - c9af2ff
     - detailed route, extracted
     - +18.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 22,665 (66%)
   * - pd-2 r7 (signoff-1)
     - ad6a7c5
     - GDS, whole sign-off run
     - +20.5
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 22,708 (66%)
   * - pd-3 (signoff-2)
     - ebe7042
     - GDS, whole sign-off run
     - +13.3
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 22,714 (66%)
   * - pd-4 (signoff-3)
     - 064b73f
     - GDS, whole sign-off run
     - +18.6
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 22,721 (66%)
   * - pd-5 (signoff-4)
     - 638f8cc
     - GDS, whole sign-off run
     - +20.2
     - 0
     - +1.2 (FF)
     - 0
     - 0
     - 23,012 (66%)
   * - pd-6 (signoff-5)
     - 5cafd60
     - GDS, whole sign-off run
     - +19.6
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 23,034 (66%)
   * - release-1 (clean checkout)
     - 63cbe7d
     - GDS, release run
     - +19.6
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 23,034 (66%)
   * - eco-1 (release 1.1 ECO on pd-6; signoff-6)
     - d6f1586
     - GDS, ECO of 92 nets, whole sign-off run
     - +19.6
     - 0
     - +6.3 (FF)
     - 0 (incremental)
     - 0
     - 23,034 (66%)
   * - release-2 (1.1, clean checkout)
     - 8bc8e48
     - GDS, ECO, release run
     - +19.6
     - 0
     - +6.3 (FF)
     - 0 (incremental)
     - 0
     - 23,034 (66%)
   * - release-3 (1.0, clean checkout, on release 1.2's sources)
     - b504807
     - GDS, release run
     - +19.6
     - 0
     - +6.3 (FF)
     - 0
     - 0
     - 23,034 (66%)
   * - recover-1 (release 1.2 threshold swap on eco-1; signoff-7)
     - 7b987d8
     - GDS, 67,489 cells swapped, no net touched, whole sign-off run
     - +21.2
     - 0
     - +8.0 (FF)
     - 0 (not routed again)
     - 0
     - 23,034 (66%)
   * - release-4 (1.2, clean checkout, attempt 2)
     - d7d4a92
     - GDS, ECO, swap, release run
     - +21.2
     - 0
     - +8.0 (FF)
     - 0 (not routed again)
     - 0
     - 23,034 (66%)
   * - ci-1 (CI from a clean clone: 1.0 flow, 1.1 ECO and 1.2 swap; ``runs/ci-1.rst``)
     - 388a814
     - final netlists of 1.0, 1.1 and 1.2, byte-identical with pd-6, eco-1 and recover-1
     - +21.2
     - 0
     - +8.0 (FF)
     - 0 (not routed again)
     - 0
     - 23,034 (66%)
   * - release-5 (1.1, clean checkout, on release 1.2's final sources)
     - 74bb447
     - GDS, ECO, release run
     - +19.6
     - 0
     - +6.3 (FF)
     - 0 (incremental)
     - 0
     - 23,034 (66%)
   * - fp-1 step 1 (2.0 floorplan, M8 and M9 straps of 2.0 um; ``runs/fp-1.rst``)
     - sources of 32bdf03 with the settings of the step
     - power grid, stopped (1,001 vias from M5 to M8 left out, the SRAMs cut off)
     - not placed
     - not placed
     - not placed
     - not routed
     - not routed
     - not placed
   * - fp-1 step 2 (straps of 1.7 um, setup repair margin 5 ps)
     - sources of 32bdf03 with the settings of the step
     - detailed placement
     - +19.7
     - 0
     - +12.4
     - not routed
     - not routed
     - 22,511 (72%)
   * - fp-1 step 3 (setup repair margin 30 ps; the placement of d20-1 and d20-2)
     - sources of 32bdf03 with the settings of the step
     - detailed placement, routed in d20-1 and d20-2
     - +60.5
     - 0
     - +12.4
     - 0 (global routes of d20-1 and d20-2)
     - not routed in this run
     - 22,568 (73%)
   * - d20-1 (first full 2.0 layout, hold margin 15 ps; ``runs/d20-1.rst``)
     - sources of 32bdf03 with a hold margin of 15 ps
     - detailed route, extracted
     - +50.0
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 23,090 (74%)
   * - d20-2 (release 2.0 layout, hold margin 20 ps; signoff-8; ``runs/d20-2.rst``)
     - 32bdf03
     - GDS, 78,694 cells swapped by the threshold recovery, project's final checks
     - +30.0
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 23,539 (76%)
   * - rebuild-1 (1.0, 1.1 and 1.2 rebuilt from the 2.0 sources in a clean clone; ``runs/rebuild-1.rst``)
     - 197ab22
     - GDS and views of 1.0, 1.1 and 1.2, byte-identical with pd-6, eco-1 and recover-1
     - +21.2 (1.2)
     - 0
     - +8.0 (FF, 1.2)
     - 0
     - 0
     - 23,034 (66%)
   * - release-6 (2.0, clean checkout; ``runs/release-6.rst``)
     - 28610d3
     - GDS, views, project's checks, release run, byte-identical with d20-2
     - +30.0
     - 0
     - +15.5 (FF)
     - 0
     - 0
     - 23,539 (76%)
   * - g21-1 (2.1 trial at 870 ps before any RTL change; ``runs/g21-1.rst``)
     - 0ce5491, recovery guard 12 ps
     - detailed route, recovery, final stage
     - +12.0
     - 0
     - +19.1 (FF)
     - 0
     - 0
     - 23,605 (76%)
   * - g21-2 (clock roots sized on the tree's estimate; ``runs/g21-2.rst``)
     - 0ce5491 with the root search on the tree's estimate
     - final stage; core_clk 6.1 ps late at SS
     - +15.0
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 23,667 (76%)
   * - g21-3 (core_clk root BUFx12f, ring_clk root BUFx10; ``runs/g21-2.rst``)
     - 0ce5491 with fixed root sizes, as 371a0bc without the first level
     - final stage, root trial; core_clk 3.6 ps early at SS
     - +15.0
     - 0
     - +18.7 (FF)
     - 0
     - 0
     - 23,591 (76%)
   * - g21-4 (first 2.1 layout with 2.0's insertion; signoff-9; ``runs/g21-4.rst``)
     - 371a0bc
     - GDS, views, project's checks; sign-off failed on IR
     - +15.0
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 23,581 (76%)
   * - g21-5 (landing straps up to the covariance column; ``runs/g21-5.rst``)
     - 709d6e7 with the grid change of ae9f6a4, placement repair at 20 ps
     - final stage; 36.3% SLVT at placement
     - +15.0
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 23,630 (76%)
   * - g21-6 (placement repair at 10 ps; ``runs/g21-5.rst``)
     - ae9f6a4
     - final stage; sign-off slack only: +11.1 ps
     - +9.9
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 23,600 (76%)
   * - g21-7 (BUFx6f at every port; ``runs/g21-5.rst``)
     - ae9f6a4 with the port buffer of 2b86472, 2b86472's parent clock sizes
     - final stage, root trial; core_clk 9.9 ps early at SS
     - +15.0
     - 0
     - +16.4 (FF)
     - 0
     - 0
     - 23,574 (76%)
   * - g21-8 (release 2.1 layout; signoff-10; ``runs/g21-8.rst``)
     - 2b86472
     - GDS, views, project's checks
     - +15.0
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 23,585 (76%)
   * - rebuild-2 (1.0 to 2.0 rebuilt from the 2.1 sources in a clean clone; ``runs/rebuild-2.rst``)
     - 371a0bc, then 09ec83f
     - GDS and views of 1.0, 1.1, 1.2 and 2.0, byte-identical with pd-6, eco-1, recover-1 and d20-2
     - +30.0 (2.0)
     - 0
     - +15.5 (FF, 2.0)
     - 0
     - 0
     - 23,539 (76%)
   * - release-7 (2.1, clean clone; ``runs/release-7.rst``)
     - ddff9d6 built, 09ec83f signed off
     - GDS, views, project's checks, release run, byte-identical with g21-8
     - +15.0
     - 0
     - +16.7 (FF)
     - 0
     - 0
     - 23,585 (76%)
   * - rebuild-3 (1.0 to 2.1 rebuilt from the 3.0 sources in a clean clone; ``runs/rebuild-3.rst``)
     - 585fdbf
     - GDS and views of 1.0, 1.1, 1.2, 2.0 and 2.1, byte-identical with pd-6, eco-1, recover-1, d20-2 and g21-8
     - +15.0 (2.1)
     - 0
     - +16.7 (FF, 2.1)
     - 0
     - 0
     - 23,585 (76%, 2.1)
   * - g30-1 (release 3.0 trial and layout, 23 macros of the 256x32 shape; signoff-11; ``runs/g30-1.rst``)
     - 585fdbf
     - GDS, views, project's checks; whole sign-off run OPEN on power and ir only
     - +30.0
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 24,452 (74%)
   * - release-8 (3.0, clean clone; ``runs/release-8.rst``)
     - 2bab1a5 built, c414990 signed off
     - GDS, views, project's checks, release run SIGNOFF FAIL on the power and ir tool rows only; byte-identical with
       g30-1
     - +30.0
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 24,452 (74%)
   * - signoff-13 (3.0 whole sign-off run on the limits file of 3.0, on g30-1's layout; ``runs/signoff-13.rst``)
     - aecec4c run, fe188de recorded
     - whole sign-off run SIGNOFF PASS (29 checks), power 174.5 mW, drop VDD 2.22%, VSS 2.88%; no layout built
     - +34.7 (sign-off, SS)
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 24,452 (74%)
   * - release-9 (3.0, clean clone, limits file of 3.0; ``runs/release-9.rst``)
     - fe188de
     - GDS, views, project's checks, release run SIGNOFF PASS (30 checks, record 20 of 20); byte-identical with g30-1
     - +30.0
     - 0
     - +15.4 (FF)
     - 0
     - 0
     - 24,452 (74%)
   * - ci-6 (CI from a clean clone with the limits file of 3.0; ``runs/ci-6.rst``)
     - fe188de
     - final netlists of 1.0, 1.2, 2.0, 2.1 and 3.0 proved equal to their RTL; 3.0 synthesized netlist, final DEF and
       netlist byte-identical with g30-1
     - +30.0 (3.0)
     - 0
     - +15.4 (FF, 3.0)
     - 0
     - 0
     - 24,452 (74%, 3.0)
   * - g30-2 (3.0 from the mended sources; routed trial's VSS drop 3.26%; ``runs/g30-2.rst``)
     - 5367bfb
     - GDS, project's checks, flow gates; ``make ir-trial-3.0`` FAIL on VSS
     - +30.0
     - 0
     - +17.1 (FF)
     - 0
     - 0
     - 24,352 (74%)
   * - g30-3 (3.0: SRAM clock buffers between the rails' stacks; 106 pins moved; ``runs/g30-3.rst``)
     - 5b5dc83
     - GDS, views, project's checks, flow gates; routed trial VDD 2.20%, VSS 2.47%; pins moved against g30-1
     - +30.0
     - 0
     - +19.1 (FF)
     - 0
     - 0
     - 24,354 (74%)
   * - signoff-14 (3.0 whole sign-off run on g30-3's layout; ``runs/signoff-14.rst``)
     - 5b5dc83 layout, 3e81933 recorded
     - whole sign-off run SIGNOFF PASS (29 checks), power 174.2 mW, drop VDD 2.19%, VSS 2.46%; no layout built
     - +35.8 (sign-off, SS)
     - 0
     - +17.8 (FF)
     - 0
     - 0
     - 24,354 (74%)
   * - ci-7 (CI from a clean clone on the mended sources; ``runs/ci-7.rst``)
     - 597eb15
     - stopped after 7 minutes on 2.0's floorplan check (72.22% at first placement, want 70 +-2)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - g30-4 (3.0: g30-3 with every pin from g30-1's abstract; ``runs/g30-4.rst``)
     - 23a21dd
     - GDS, views, project's checks, flow gates; routed trial VDD 2.25%, VSS 2.46%; abstract byte-identical with g30-1
     - +30.0
     - 0
     - +18.1 (FF)
     - 0
     - 0
     - 24,458 (74%)
   * - signoff-15 (3.0 whole sign-off run on g30-4's layout; ``runs/signoff-15.rst``)
     - 23a21dd layout, not recorded
     - whole sign-off run SIGNOFF FAIL on electrical only (slew at SS, 9 pins of the test_mode_n net, 0.3925 ns)
     - +31.7 (sign-off, SS)
     - 0
     - +16.8 (FF)
     - 0
     - 0
     - 24,458 (74%)
   * - g30-5 (3.0 release layout: g30-4 with the test_mode cone's long-net drivers at SLVT; ``runs/g30-5.rst``)
     - 4f62a5f
     - recovery and final stage again; GDS, views, project's checks, final gate; sign-off's electrical check passes
     - +30.0
     - 0
     - +16.3 (FF)
     - 0
     - 0
     - 24,458 (74%)
   * - signoff-16 (3.0 whole sign-off run on g30-5's layout; ``runs/signoff-16.rst``)
     - 4f62a5f layout, c7fbd75 recorded
     - whole sign-off run SIGNOFF PASS (29 checks), power 174.3 mW, drop VDD 2.23%, VSS 2.45%; no layout built
     - +34.0 (sign-off, SS)
     - 0
     - +13.6 (FF)
     - 0
     - 0
     - 24,458 (74%)
   * - ci-8 (CI from a clean clone, 3.0 as the one layout; ``runs/ci-8.rst``)
     - c7fbd75
     - every step passed in 8 min 25 s; 3.0 netlists and DEFs byte-identical with g30-5
     - +30.0 (3.0)
     - 0
     - +16.3 (FF, 3.0)
     - 0
     - 0
     - 24,458 (74%, 3.0)
   * - release-10 (3.0, clean clone, on the mended sources; ``runs/release-10.rst``)
     - 678c543
     - GDS, views, project's checks, release run SIGNOFF PASS (30 checks, record 20 of 20); byte-identical with g30-5
     - +30.0
     - 0
     - +16.3 (FF)
     - 0
     - 0
     - 24,458 (74%)
   * - pd-7 (1.0 on the mended sources, outline and pins kept; ``runs/pd-7.rst``)
     - 773edc9
     - GDS, views, project's checks
     - +28.3
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 22,964 (66%)
   * - signoff-17 (1.0 whole sign-off run on pd-7; ``runs/signoff-17.rst``)
     - 54ccac5
     - SIGNOFF FAIL on ir (VSS 3.471%) and electrical (slew 0.346 ns on a scan_en leaf)
     - (passed)
     - 0
     - (passed)
     - 0
     - 0
     - 22,964 (66%)
   * - pd-8 (1.0 release layout: pd-7 with landing straps and no wide scan_en leaf; ``runs/pd-8.rst``)
     - 62d6290
     - GDS, views, project's checks; sign-off's electrical and ir pass
     - +29.3
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 23,020 (66%)
   * - signoff-18 (1.0 whole sign-off run on pd-8; ``runs/signoff-18.rst``)
     - ae76371 layout, 9469833 recorded
     - whole sign-off run SIGNOFF PASS (29 checks), drop VDD 2.62%, VSS 2.67%
     - +33.3 (sign-off, SS)
     - 0
     - +9.4
     - 0
     - 0
     - 23,020 (66%)
   * - eco-2 (1.1 ECO on pd-7; ``runs/eco-2.rst``)
     - d874d7f
     - routed with 0 violations; the 1.2 swap on it not proved equal to the RTL
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - eco-3 (1.1 release layout: the ECO on pd-8; ``runs/eco-3.rst``)
     - 62d6290
     - GDS, views, project's checks, equivalence of the 1.2 swap on it
     - (see signoff-19)
     - 0
     - (see signoff-19)
     - 0
     - 0
     - 23,020 (66%)
   * - signoff-19 (1.1 whole sign-off run on eco-3; ``runs/signoff-19.rst``)
     - 7886a14
     - whole sign-off run SIGNOFF PASS (30 checks), frozen 0 changes
     - +33.3 (sign-off, SS)
     - 0
     - +9.4
     - 0
     - 0
     - 23,020 (66%)
   * - d20-3 (2.0 on the mended sources, pins from 2.0's abstract; ``runs/d20-3.rst``)
     - 57b9b9c
     - GDS, views, checks (utilization 72.25%, listed); sign-off's slack +23.0 ps at SS
     - +30.0
     - 0
     - +18.5 (FF)
     - 0
     - 0
     - 23,618 (76%)
   * - recover-3 (1.2 release layout: the swap on eco-3; ``runs/recover-3.rst``)
     - 62d6290
     - GDS, views, project's checks, equivalence with the patched RTL
     - (see signoff-20)
     - 0
     - (see signoff-20)
     - 0
     - 0
     - 23,020 (66%)
   * - ci-9 (CI from a clean clone, every release laid out; ``runs/ci-9.rst``)
     - 0802ee6
     - every step passed in 27 min 44 s; every layout byte-identical with its release layout
     - (as the release layouts)
     - 0
     - (as the release layouts)
     - 0
     - 0
     - (as the release layouts)
   * - signoff-20 (1.2 whole sign-off run on recover-3; ``runs/signoff-20.rst``)
     - d3abe2a layout, e7e1aa2 recorded
     - whole sign-off run SIGNOFF PASS (30 checks), leakage at SS 47.8% of 1.1's
     - +32.8 (sign-off, SS)
     - 0
     - +10.0
     - 0
     - 0
     - 23,020 (66%)
   * - d20-4 (2.0: d20-3 with the recovery's guard at 38 ps; ``runs/d20-5.rst``)
     - fe3906b + guard
     - recovery and final stage; sign-off power 165.87 mW, leakage 2.7367 mW (goals 165.62, 2.7325)
     - +38.0
     - 0
     - +18.5 (FF)
     - 0
     - 0
     - 23,618 (76%)
   * - d20-5 (2.0 layout: guard 33 ps; ``runs/d20-5.rst``)
     - cbf3051
     - recovery, final stage, views, checks (utilization 72.25%, listed)
     - +33.0
     - 0
     - +18.5 (FF)
     - 0
     - 0
     - 23,618 (76%)
   * - signoff-21 (2.0 whole sign-off run on d20-5; ``runs/signoff-21.rst``)
     - e03e411 recorded
     - whole sign-off run SIGNOFF OPEN (28 checks passed; power 165.84 mW against 165.62, listed); not signed off
     - +33.6 (sign-off, SS)
     - 0
     - +17.2
     - 0
     - 0
     - 23,618 (76%)
   * - g21-9 (2.1 on the mended sources, 2b86472's clock sizes; ``runs/g21-13.rst``)
     - 79e3980
     - GDS; clock means 20 ps (core_clk) and 14 ps (ring_clk) over 2.0's at SS
     - (not read)
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - (not read)
   * - g21-10 (2.1: lone repeaters out; ``runs/g21-13.rst``)
     - feed863
     - GDS, root trial
     - (not read)
     - 0
     - +18.0 (FF)
     - 0
     - 0
     - (not read)
   * - g21-11 (2.1: sizes of the trial on g21-10; ``runs/g21-13.rst``)
     - f0c8226
     - GDS, views, checks; partial sign-off: setup +0.2 ps at SS, VSS drop 3.38%
     - (not read)
     - 0
     - +17.5 (FF)
     - 0
     - 0
     - 23,853 (77%)
   * - g21-12 (2.1: g21-11 with the scheduler's pin strip; ``runs/g21-13.rst``)
     - e03e411 (settings not committed)
     - GDS, root trial; clock means 10 ps early for core_clk
     - (not read)
     - 0
     - (not read)
     - 0
     - 0
     - (not read)
   * - g21-13 (2.1 release layout: pin strip, sizes of the trial on g21-12; ``runs/g21-13.rst``)
     - e03e411
     - GDS, views, checks (utilization 72.52%, listed), drop-in within 0.6 ps
     - +15.0
     - 0
     - +18.8 (FF)
     - 0
     - 0
     - 23,838 (77%)
   * - signoff-22 (2.1 whole sign-off run on g21-13; ``runs/signoff-22.rst``)
     - 53b9127 layout, d7ce18b recorded
     - whole sign-off run SIGNOFF FAIL on ir (VSS 3.611%), 28 checks passed; listed; not signed off
     - +18.7 (sign-off, SS)
     - 0
     - +18.4
     - 0
     - 0
     - 23,838 (77%)
   * - ci-10 (CI from a clean clone at the release layouts of 2.0 and 2.1; ``runs/ci-10.rst``)
     - db32da5
     - every step passed in 24 min 41 s; every layout byte-identical with the signed-off ones
     - (as the release layouts)
     - 0
     - (as the release layouts)
     - 0
     - 0
     - (as the release layouts)
   * - g21-14 (2.1: M7 landing straps from the west core edge; ``runs/g21-15.rst``)
     - c7286a0 less the root size
     - GDS; drop passes (signoff-23); core_clk mean 9.0 ps after 2.0's at SS, drop-in fails
     - +15.0
     - 0
     - +17.9 (FF)
     - 0
     - 0
     - 23,714 (76%)
   * - g21-15 (2.1 release layout: west landing straps, core_clk root BUFx16f; ``runs/g21-15.rst``)
     - c7286a0
     - GDS, views, checks (utilization 72.52%, listed), drop-in within 0.9 ps
     - +15.0
     - 0
     - +18.6 (FF)
     - 0
     - 0
     - 23,715 (76%)
   * - signoff-24 (2.1 whole sign-off run and scaled drop on g21-15; ``runs/signoff-24.rst``)
     - a35263b
     - whole sign-off run SIGNOFF PASS, 29 checks; scaled drop VDD 2.85%, VSS 2.76%
     - +14.8 (sign-off, SS)
     - 0
     - +18.2
     - 0
     - 0
     - 23,715 (76%)
   * - ci-11 (CI from a clean clone at 2.1's layout with the west landing straps; ``runs/ci-11.rst``)
     - a35263b
     - every step passed in 19 min 23 s; every layout byte-identical with the signed-off ones
     - (as the release layouts)
     - 0
     - (as the release layouts)
     - 0
     - 0
     - (as the release layouts)
   * - signoff-25 (make signoff-2.1 from a clean clone of a639f6c; ``runs/signoff-25.rst``)
     - a639f6c
     - built from an empty build, layout byte-identical with g21-15; SIGNOFF PASS, 30 checks, record 20 of 20; scaled drop passes
     - +14.8 (sign-off, SS)
     - 0
     - +18.2
     - 0
     - 0
     - 23,715 (76%)
