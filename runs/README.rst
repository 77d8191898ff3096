Runs
====

One row for each run that decided something; the record of each stands beside
this file under the name given. WNS and hold are the worst setup and hold
slack (slow corner for setup, either corner for hold) in the functional mode,
in ps. Runs before the clock tree have ideal clocks. Figures that involve the
SRAMs rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 16 9 9 9 9 9 17

   * - Run (record)
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - engine synthesis 1, CONTEXTS 8 and 12 (``engine_synth_1``)
     - synthesis
     - +20 (estimate)
     - 0
     -
     -
     -
     - 6,034 um2 at 8, 6,565 at 12 (SRAMs included)
   * - engine placement 1, CONTEXTS 8 (``engine_place_1``)
     - placement
     - +87.5
     - 0
     - -6.5
     - 0
     -
     - 6,594 um2 cells and SRAMs, die 85.32 x 140.67 um
   * - cluster placement on the engine's placement views (``cluster_place``)
     - placement
     - +54.3
     - 0
     - +37.5
     - 0
     -
     - die 362.88 x 313.47 um
   * - engine route 1, CONTEXTS 12 (``engine_route_1``)
     - GDS
     - +73.9
     - 0
     - +8.4
     - 0
     - 0
     - die 85.32 x 154.17 um, 61.8% utilization
   * - engine sign-off 1 (``engine_signoff_1``)
     - sign-off, PASS
     - +78.3
     - 0
     - +7.8
     - 0
     - 0
     - 13,154 um2 die, 3,426 um2 cells
   * - cluster route 1 on the routed engine's views (``cluster_route``)
     - GDS
     - +66.9
     - 0
     - +13.8
     - 0
     - 0
     - die 363.53 x 340.47 um
   * - flat timing 1 (``verify_flat_timing``)
     - both levels' sign-off netlists
     - +84.7
     - 0
     - +7.7
     -
     -
     - 18 engine budget misses
   * - engine route 2, re-derived budgets (``engine_route_2``)
     - GDS
     - +34.5
     - 0
     - +8.1
     - 0
     - 0
     - die 85.32 x 153.63 um
   * - engine sign-off 2 (``engine_signoff_2``)
     - sign-off, PASS after a clock slew fix
     - +37.6
     - 0
     - +7.6
     - 0
     - 0
     - 13,108 um2 die
   * - cluster sign-off 1 (``cluster_signoff_1``)
     - sign-off, PASS
     - +58.4
     - 0
     - +13.0
     - 0
     - 0
     - die 363.53 x 339.39 um
   * - flat timing 2 (``flat_timing_2``)
     - both levels' sign-off netlists
     - +47.6
     - 0
     - -24.6
     -
     -
     - 6 engine budget misses
   * - engine route 3 (``engine_route_3``)
     - GDS
     - +29.3
     - 0
     - +6.8
     - 0
     - 0
     - die 85.32 x 153.63 um
   * - engine sign-off 3 (``engine_signoff_2``)
     - sign-off, PASS
     - +32.0
     - 0
     - +6.8
     - 0
     - 0
     - 3,405 um2 cells, 61.9% utilization
   * - cluster route 2, new station and tree target (``flat_timing_2``)
     - GDS
     - +82.7
     - 0
     - +9.0
     - 0
     - 0
     - die 363.53 x 339.39 um
   * - flat timing 3 (``flat_timing_2``)
     - routed databases of both levels
     - +86.6
     - 0
     - +6.8
     -
     -
     - no budget miss
   * - cluster sign-off 2 (``cluster_signoff_1``)
     - sign-off, PASS
     - +87.1
     - 0
     - +9.6
     - 0
     - 0
     - die 363.53 x 339.39 um, 1,236 um2 of top cells
   * - flat timing 4, on both sign-off runs (``flat_timing_2``)
     - both levels' sign-off netlists
     - +88.4
     - 0
     - +6.8
     -
     -
     - no budget miss
   * - clean rebuild 1, make signoff on e885c8b (``clean_rebuild_1``)
     - sign-off, PASS at both levels
     - +32.0 / +87.1
     - 0
     - +6.8 / +9.6
     - 0
     - 0
     - equal to the stepwise runs
   * - engine sign-off 4, chain along the tree, SRAMs clocked ahead (``engine_hold_1``)
     - sign-off, PASS
     - +29.0
     - 0
     - +13.1
     - 0
     - 0
     - 13,108 um2 die, 3,188 um2 cells, 590 hold buffers
   * - cluster sign-off 3, tree aimed at the engine's registers (``engine_hold_1``)
     - sign-off, PASS
     - +81.8
     - 0
     - +15.1
     - 0
     - 0
     - die 363.53 x 339.39 um, 1,260 um2 of top cells
   * - flat timing 5, on sign-off 4 and 3 (``engine_hold_1``)
     - both levels' sign-off netlists
     - +62.5
     - 0
     - +13.2
     -
     -
     - no budget miss
   * - release 1.0, make signoff, --release and make handoff on 84036c0 (``release_1``)
     - sign-off, PASS at both levels, release bars
     - +29.0 / +81.8
     - 0
     - +13.1 / +15.1
     - 0
     - 0
     - equal to engine sign-off 4 and cluster sign-off 3
   * - timing views from sign-off's parasitics, guarded port by port; cluster
       built again on them (``timing_views_1``)
     - views; cluster sign-off timing group
     - +87.9 (cluster)
     - 0
     - +15.5 (cluster)
     -
     -
     - views 0.5 to 6.1 ps pessimistic at every port and corner
   * - hand-off SDCs with the reference register written out (``handoff_sdc_1``)
     - hand-off
     - equal to sign-off
     - 0
     - equal to sign-off
     -
     -
     - 12 rows within 0.000 ps
   * - cluster stations fenced, east pins mirrored, port registers clocked
       early, delay cells for hold; on release 1.1's views (``cluster_stations_1``)
     - routed; sign-off timing group and flat timing
     - +104.4
     - 0
     - +9.3
     - 0
     - 0
     - 7,953 top cells (8,855), 479 hold cells (1,652)
   * - release 1.1, make signoff, --release and make handoff on a7f397d (``release_2``)
     - sign-off, PASS at both levels, release bars
     - +29.0 / +87.9
     - 0
     - +13.1 / +15.5
     - 0
     - 0
     - flat +69.1 / +4.9 ps; views 0.49 to 6.14 ps pessimistic
   * - release 1.2, make signoff, --release and make handoff on 728b0f2 (``release_3``)
     - sign-off, PASS at both levels, release bars
     - +29.0 / +104.4
     - 0
     - +13.1 / +9.3
     - 0
     - 0
     - flat +83.8 / +9.9 ps; 7,953 top cells, 479 hold cells
   * - release 1.3, make signoff, --release and make handoff on bb87e19 (``release_4``)
     - sign-off, PASS at both levels, release bars
     - +37.7 / +103.9
     - 0
     - +12.6 / +12.9
     - 0
     - 0
     - flat +81.2 / +9.7 ps; 8,099 top cells (192 spare), 372 hold cells
   * - ECO of release 1.4 on release 1.3's routed cluster, working build (``eco_sequence_1``)
     - ECO sign-off, all passed but record (no row yet)
     - +103.6
     - 0
     - +12.9
     - 0
     - 0
     - 0 cells added, removed or moved; 25 nets rerouted; flat +81.7 / +9.5 ps
   * - release 1.4, make signoff, --release and make handoff on 8b2d55f (``release_5``)
     - sign-off, PASS at both levels and of the ECO, release bars
     - +37.7 / +103.9 / +103.6
     - 0
     - +12.6 / +12.9 / +12.9
     - 0
     - 0
     - ECO: 0 cells added, removed or moved, 25 nets rerouted, frozen 5 of 5; flat +81.7 / +9.5 ps; hand-off 18 SDC rows within 0.05 ps
   * - release 1.4 timed at 1.000 ns, engine, top and flat (``grade_1g_gap``)
     - timing only, on release 1.4's sign-off netlists
     - -3.0 / -7.8 / flat -29.3
     -
     -
     -
     -
     - misses: readies into the engine's queue and credit port; ``cluster_id`` to the taps' clock gates
   * - 1 GHz engine runs 1 to 4 (``grade_1g_engine_1``)
     - routed
     - -11.2, +7.2, +11.3, +11.5
     - 0 in runs 2 to 4
     - +14.6, +14.4, +13.9, +14.0
     - 0
     - 0
     - 13,457 then 13,082 cells synthesized; die fixed at 85.32 x 153.63 um from run 3 (start 54.38%)
   * - 1 GHz cluster runs 1 and 2 (``grade_1g_cluster_1``)
     - routed
     - +53.4, +34.4 (top)
     - 0
     - +12.8, +12.3
     - 0
     - 0
     - flat +40.0 then +20.9 ps; run 1 moved 493 pins, run 2 keeps the 900 MHz pins
   * - 1 GHz sign-off of the working build, both levels and the project's checks (``grade_1g_signoff_1``)
     - sign-off, PASS at both levels
     - +12.3 / +40.5
     - 0
     - +13.9 / +11.7
     - 0
     - 0
     - flat +19.4 / +11.7 ps; 183.24 mW; IR 0.59% + 1.45%; 64.000 Gb/s
   * - release 2.0, make signoff with --release and make handoff on 2491f5e (``release_6``)
     - sign-off, PASS at every level of both grades, release bars
     - 1 GHz +12.3 / +40.5; 900 MHz +37.7 / +103.9 / +103.6
     - 0
     - 1 GHz +13.9 / +11.7; 900 MHz +12.6 / +12.9 / +12.9
     - 0
     - 0
     - 1 GHz flat +19.4 / +11.7 ps, 183.24 mW, 64.000 Gb/s; hand-off 12 and 18 SDC rows within 0.05 ps
   * - power of both grades by component from release 2.0's sign-off runs (``power_breakdown_1``)
     - sign-off reports
     -
     -
     -
     -
     -
     - SRAM view's clock pins 64.6 of the 1 GHz cluster's 99.2 mW beyond the fixed SRAM figure
   * - power by mode of release 2.0, the project's script (``power_modes_1``)
     - routed netlists
     -
     -
     -
     -
     -
     - 1 GHz cluster: workload 183.18, idle 170.88, shift 110.69 mW
   * - cause of the 1 GHz top's bus hold cells (``grade_1g_top_hold_1``)
     - routed
     -
     -
     -
     -
     -
     - 469 against 372 hold cells; reference register chosen before the wire estimates
   * - 1 GHz engine power runs 1 to 6 and the cluster on run 6 (``grade_1g_power_engine_1``)
     - sign-off
     - +9.1 / +52.6
     - 0
     - +14.6 / +12.3
     - 0
     - 0
     - engine 22.30 -> 20.15 mW, cluster 183.24 -> 166.00 mW; flat +31.6 / +12.3 ps
   * - power by mode of the gated 1 GHz build (``power_modes_2``)
     - routed netlists
     -
     -
     -
     -
     -
     - 1 GHz cluster: workload 167.26, idle 102.83, shift 111.17 mW
   * - release 2.1, make signoff with --release, make handoff and the power targets on 6817b08 (``release_7``)
     - sign-off, PASS at every level of both grades, release bars
     - 1 GHz +9.1 / +52.6; 900 MHz +37.7 / +103.9 / +103.6
     - 0
     - 1 GHz +14.6 / +12.3; 900 MHz +12.6 / +12.9 / +12.9
     - 0
     - 0
     - 1 GHz flat +31.6 / +12.3 ps, 166.00 mW (idle 102.83, shift 111.17), 64.000 Gb/s; hand-off 12 and 18 SDC rows within 0.05 ps
   * - BENCH-DFA 2K engine at placement, floorplan 1 (``derivative_2k_1``)
     - placement
     - +72.0
     - 0
     -
     - 0
     -
     - start 65.9%, placed 70.7%; hottest spot 93% at the pointer's pin edge
   * - BENCH-DFA 2K engine, first sign-off (``derivative_2k_1``)
     - sign-off, FAIL in the function checks
     - +30.3
     - 0
     - +13.4
     - 0
     - 0
     - four bench runs: pairs split by another engine's transfer gave error code 4; the low half's address moved to the free clock
   * - BENCH-DFA 2K engine and cluster with --record (``derivative_2k_1``)
     - sign-off, PASS at both levels
     - +32.8 / +102.4
     - 0
     - +12.9 / +11.8
     - 0
     - 0
     - cluster 189.59 mW (at most 190), IR 0.75% + 1.51%, flat +86.4 / +10.0 ps, 57.606 Gb/s
   * - release 3.0, make signoff with --release, make handoff and the derivative's power on 5cb11c7 (``release_8``)
     - sign-off, PASS at every level of all three products, release bars
     - 2K +32.8 / +102.4; others as release 2.1
     - 0
     - 2K +12.9 / +11.8; others as release 2.1
     - 0
     - 0
     - 2K flat +86.4 / +10.0 ps, 189.59 mW (idle 129.46, shift 139.64), 57.606 Gb/s; earlier DEFs equal release 2.1's
   * - 1 GHz cluster against the power goal of its limits, with --release and with --record (``grade_1g_power_goal_1``)
     - sign-off, PASS at both levels of the grade, release bars
     - +9.1 / +52.6
     - 0
     - +14.6 / +12.3
     - 0
     - 0
     - 165.999 mW against the goal of at most 173.97 mW; every recorded figure as release 2.1
