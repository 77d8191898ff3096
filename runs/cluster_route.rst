Cluster clock tree, routing and GDS on the routed engine
========================================================

The cluster flow now runs from placement to a routed database, ``build/cluster/final.def``,
and a GDS merged with the engines' layouts, ``build/cluster/final.gds`` (``make cluster``, about
75 seconds on four threads after synthesis). All figures below rest on the engine's views written
from its routed database (85.32 x 154.17 um), at the slow corner for setup and the fast corner
for hold, except placement, which is timed at the slow corner with ideal clocks.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - ``7_tree``
     - ``flow/cluster/clock_tree.tcl``
     - trunk by hand, register trees, delay lines tuned to the engines' insertion
   * - ``8_repair``
     - ``flow/cluster/tree_repair.tcl``
     - constraints read on the tree, setup and hold repair with ``scan_en`` free
   * - ``9_global_route``
     - ``flow/cluster/global_route.tcl``
     - global route on M2 to M7, repair on the routes; any overflow stops it
   * - ``10_detail_route``
     - ``flow/cluster/detail_route.tcl``
     - detailed route, violations and antennas checked, extracted timing
   * - ``final``
     - ``flow/cluster/fill.tcl``
     - filler in every spine row, database and DEF written before extraction
   * - ``final.gds``
     - ``flow/cluster/gds_merge.py``
     - DEF streamed with the platform's layer map, kit cells and engine GDS merged
   * - reports
     - ``flow/cluster/final_report.tcl``
     - extracted timing of each mode at both corners (``build/cluster/reports/``)
   * - bumps
     - ``flow/cluster/bumps.tcl``
     - ``make cluster-bumps`` prints the [power] feed points

Clock tree
----------

The clock port's buffer drives the root at the spine's centre, which drives one node midway
between columns 0 and 1 and one between columns 2 and 3; these drive the four column nodes. A
column node drives its two engines' clock pins directly and one delay line for each branch: the
column's ungated registers and each clock gate. Each line is lengthened or shortened until its
registers' mean arrival trails the engines' pins by the insertion that the engine's slow view
gives at the pins' slew (284.5 ps in column 0). Trees below the lines are built by the tree
builder. The stage stops if any branch ends more than 25 ps from its target::

   delay line stage 28.8 ps
   column 0: engines 255.8 ps, insertion 284.5 ps
   branches from target: -12.4 to +10.1 ps

The placer leaves the tap clock gates near their enable logic, up to 180 um from the registers
they clock, so the tap branch of column 3 came out 95 ps late with no delay at all. The gates are
now moved to the median of their registers before the tree is built. Their enable paths then
cross the spine and start 190 ps short, which repair mends with buffers.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Notes
   * - Placement
     - +150.5
     - 0
     - +40.3
     - 6,963
     - ideal clocks, slow corner only
   * - Tree
     - -191.9
     - -248.6
     - -33.2
     - 7,183
     - before repair; moved gate enables
   * - Repair
     - +55.3
     - 0
     - +11.0
     - 8,496
     - 1,274 hold buffers
   * - Global route
     - +56.6
     - 0
     - +16.6
     - 9,912
     - no overflow, 156,510 um of wire
   * - Detailed route
     - +66.9
     - 0
     - +13.8
     - 9,912
     - 0 violations, extracted

Cells count taps (831) and exclude filler; the final database holds 203,287 filler cells more.
The top's cell area grew from 1,068 um2 at placement to 1,309 um2 after global routing.
The die is 363.53 x 340.47 um (123,770 um2), and sign-off counts 9,073 placed cells of
1,285 um2. Most hold buffers sit on the west and east inputs, whose minimum delay of 0 counts
from the registers' mean arrival: with about 480 ps of latency, the 5% derates alone leave
such a path 48 ps short at the slow corner. The scan-shift mode reads +5,437 ps of setup and
+13.8 ps of hold.

Sign-off checks, with drc and lvs on the merged GDS::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   figures: period_ns=1.111 setup_slack_ns=0.071744 hold_slack_ns=0.016024
   port_skew/func/SS/clk: 0.012469 ns (at most 0.05555); 0 of 509 port registers over
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 259 of the die's 1295 windows
         note: 129270 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
         note: traced to their pins, and not checked inside: dfa_engine

The worst setup path runs from ``match_ready`` to the enable of column 3's head clock gate. The
worst hold path at sign-off runs along a scan chain in column 3's tap, and in the flow's own
report from ``east_credit`` into the east credit forwarder.

Supply bumps
------------

The drop analysis is fed at bumps on M9 (``make cluster-bumps``, written to
``build/cluster/power_sources.toml``). Each net gets a bump on every one of its M9 straps, which
stand 21.6 um apart, in rows 40 um apart, with the VSS rows 20 um above the VDD rows: 136 bumps
a net.

The router's own drop analysis, fed at these points with each engine taken as 35 mW (a guess
above its three SRAMs' 10.5 mW and its logic), read 1.71% on VDD and 1.73% on VSS, against the
top's 2.0%. The engines' real power is not known yet, so this is an estimate.

Failures on the way
-------------------

- The first detailed route stopped on engine 5's match and credit pins, which the router could
  not reach. The engine's width (85.32 um) is no multiple of the 0.432 um grid, so columns 1 and
  3 stood half an M5 pitch off the tracks. The floorplan now snaps the column pitch to the grid,
  which widens the channels from 4.32 to 4.54 um.
- The tap gates' branches, as above.
- Reading the scan-shift constraints in the repair session redefined the clock, which the flow
  treats as an error. Each mode is now reported in a session of its own.
- The GDS merge printed its error for a missing engine layout but exited with 0, because
  KLayout ignores a message given to ``sys.exit``. It now exits with 1. The engine's
  ``flow/common/gds.py`` does the same and needs the same change.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Branch window set to 5 ps
     - stopped, a branch is more than 5 ps from its target
   * - GDS merge without the engine's GDS
     - stopped, dfa_engine has no layout

Not checked: power and ir, flat timing across both levels, and
the levels check, which needs the engine's own passing run. The bump array has been through the
router's drop analysis only, not through sign-off's.
