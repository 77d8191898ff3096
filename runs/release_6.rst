Release 2.0
===========

Release 2.0 is commit 2491f5e. It adds the 1 GHz grade of the cluster, a new
base-layer revision at a 1.000 ns period on the 900 MHz grade's outlines and
pins, with release 1.4's sequence number in its RTL (plan, 1 GHz speed
grade). The 900 MHz grade stays as released: ``make signoff`` rebuilds
release 1.3 and its ECO. A fresh clone, with ``build/`` linked to an empty
folder, ran::

   make signoff SIGNOFF_ARGS="-j 7 --release"
   make handoff

The sign-off command was version 1.6d. ``make signoff`` laid out both grades
side by side (engine, cluster, and in the 900 MHz grade the ECO), then signed
off each grade's engine, then its clusters, and ran the project's checks. It
took 97 minutes and exited 0; ``make handoff`` took 20 minutes and exited 0.
Every sign-off run carried the release bars, so each ``record`` check
compared its figures with ``runs/signoff.csv``. The 1 GHz rows there were
written with ``--record`` on the working build of the same scripts (run
record 1 GHz sign-off 1), because ``--record`` runs take turns on a lock and
would have run the five sign-off runs one after the other. All five routed
DEFs of the release equal the working builds' line for line, and every
recorded figure of the five runs equals its row.

Verdicts
--------

``make signoff``, 1 GHz grade::

   SIGNOFF PASS engine_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN chains 1, flops 6212, edges 12424, misses 0
   SCAN chains 8, flops 6468, 6468, 6468, 6468, 6468, 6468, 6468, 6463, edges 12936, misses 0
   RESET after 4 low and 8 high edges: east_valid 0, match_valid 0, west_credit[7] 0, ..., match_data[59] 0, match_data[60] 0, match_data[61] 0
   flat func slow: WNS 19.4 ps, TNS 0.0 ps, worst hold 38.0 ps
   flat func typical: WNS 139.1 ps, TNS 0.0 ps, worst hold 23.0 ps
   flat func fast: WNS 204.4 ps, TNS 0.0 ps, worst hold 11.7 ps
   CLOCK PASS dfa_engine slow / fast, CLOCK PASS dfa_cluster slow / fast
   LATENCY PASS
   CLUSTER_ID PASS chunk for cluster 2 delivered at the first accepting edge, lanes routed by it
   PASS  spare_groups  8 groups (plan 8) ..., 0 of 6212 registers beyond 45 um
   PASS  spare_groups  6 groups (plan 6) ..., 0 of 2043 registers beyond 45 um

900 MHz grade::

   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_eco: 32 passed; not applicable: antenna, rebuilt
           note: nets_rerouted = 25, with no bound
   flat func slow: WNS 81.2 ps (81.7 ps after the ECO), worst hold at fast 9.7 ps (9.5 ps)
   SCAN, RESET, CLOCK, LATENCY and the spare check passed on both clusters

The scan shift modes of flat timing passed at every corner in both grades.
``make handoff`` printed, for the 1 GHz grade::

   GDS PASS build/1g/cluster/final.gds: 8 x dfa_engine with 366400 cell instances and 178387 shapes of its own, as in build/1g/engine/final.gds
   LIBERTY PASS dfa_engine_slow / typical / fast: clk and 238 ports timed
   VIEW PASS dfa_cluster_slow / typical / fast
   LIBERTY PASS dfa_cluster_slow / typical / fast: clk and 503 ports timed, 1 without arcs as allowed (scan_en)
   HANDOFF SDC PASS: 12 rows within 0.05 ps

and for the 900 MHz grade the same lines as release 1.4, with ``HANDOFF SDC
PASS: 18 rows within 0.05 ps``. The 1 GHz grade's views are 0.49 to 1.88 ps
pessimistic at every port and corner at the engine and 0.49 to 5.07 ps at
the cluster, after the guard of 0.5 ps; the 900 MHz grade's 0.49 to 2.79 and
0.49 to 7.52 ps as before. The 1 GHz hand-off SDCs equal sign-off's slack to
0.000 ps, for example +40.537 and +11.672 ps at the cluster in func at the
slow and the fast corner. ``make GRADE=1g bus-plan`` on this build gave the
report of the working build line for line (doc/bus_plan.rst, 1 GHz grade).

Grades side by side
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz grade
     - 1 GHz grade
   * - Period
     - 1.111 ns
     - 1.000 ns
   * - Engine setup, hold
     - +37.7, +12.6 ps
     - +12.3, +13.9 ps
   * - Cluster setup, hold (release 1.3 / after the ECO)
     - +103.9 / +103.6, +12.9 / +12.9 ps
     - +40.5, +11.7 ps
   * - Flat setup, hold
     - +81.2 / +81.7, +9.7 / +9.5 ps
     - +19.4, +11.7 ps
   * - Engine cells synthesized, placed, of them spare, SLVT
     - 12,624, 15,358, 256, 0
     - 13,079, 15,476, 256, 0
   * - Top cells synthesized, placed, of them spare, SLVT
     - 4,895, 8,099, 192, 0
     - 4,904, 8,135, 192, 0
   * - Engine starting and routed utilization
     - 54.0%, 60.5%
     - 54.4%, 60.7%
   * - Power, engine and cluster
     - 21.21, 173.97 mW
     - 22.30, 183.24 mW
   * - Static IR drop, engine and top (sum)
     - 0.56%, 1.38% (1.94%)
     - 0.59%, 1.45% (2.04%)
   * - Throughput, workload
     - 57.606 Gb/s
     - 64.000 Gb/s
   * - Latencies, west to east, west to store, engine to match port
     - 4, 3, 5 to 2
     - 4, 3, 5 to 2
   * - Cluster outline, pins
     - 363.53 x 339.39 um
     - the 900 MHz grade's (``frozen``: ports, pins, pin order, outline)

Engine cell counts are those the sign-off runs give (``synth_cells`` and
``placed_cells``); the floorplan check counts the placed engine before its
tree and repair buffers.

CI
--

``.ci/run`` passed on a clean clone of commit c8dc6ce in 28 minutes 50
seconds and on the release commit 2491f5e in 83 minutes 37 seconds, both
while release runs shared the machine (the second at the lowest priority).
With the machine to itself it passed on commit 009e1b6, which records this
run, in 19 minutes 56 seconds, the 1 GHz grade's two function checks
included.

Open
----

The README lists the open items and the sign-off reports' notes, which are
the same for both grades. One cluster mutant survives in every cluster
configuration (DR11). The 1 GHz workload meets its goal with no headroom
(DR26). The SRAM figures rest on a typical-only view and are estimates.
