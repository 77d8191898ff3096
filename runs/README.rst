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
