Release 1.3
===========

Release 1.3 is commit bb87e19. It places groups of spare cells in both
levels, so that a change found late can be made in metal (plan, Spare cells):
eight groups in the engine and six along the top's spine, each of four
flip-flops, a clock gate and 24 gates, tied through three tie cells of its
own. The RTL stays at commit 2995723, and the testbench and reference model
are the locked ones. A fresh clone, with ``build/`` linked to an empty
folder, ran::

   make signoff SIGNOFF_ARGS="-j 9 --record"
   signoff run signoff/engine.toml -j 6 --release --out build/signoff_release/engine
   signoff run signoff/cluster.toml -j 8 --release --out build/signoff_release/cluster
   make handoff

The three commands after ``make signoff`` ran side by side. ``make signoff``
took 64 minutes 36 seconds and exited 0. Its engine and cluster layouts equal
those of the working build from which the README's figures were first taken,
DEF for DEF.

Verdicts
--------

``make signoff``::

   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN chains 1, flops 6212, edges 12424, misses 0
   SCAN chains 8, flops 6467, 6467, 6467, 6467, 6467, 6467, 6467, 6465, edges 12934, misses 0
   RESET after 4 low and 8 high edges: credit_valid 0, match_valid 0
   RESET after 4 low and 8 high edges: east_valid 0, match_valid 0, west_credit[7] 0, west_credit[15] 0, west_credit[23] 0, west_credit[31] 0
   flat func slow: WNS 81.2 ps, TNS 0.0 ps, worst hold 41.5 ps
   flat func typical: WNS 232.5 ps, TNS 0.0 ps, worst hold 25.2 ps
   flat func fast: WNS 322.2 ps, TNS 0.0 ps, worst hold 9.7 ps
   CLOCK PASS dfa_engine slow / fast, dfa_cluster slow / fast
   LATENCY PASS
   PASS  spare_groups  8 groups (plan 8) of 29 cells and 3 ties, 256 spare cells, 0 of 6212 registers beyond 45 um
   UTILIZATION placed 60.03%, 59.75% without the 34.4 um2 of spares (core, 12417 um2)
   PASS  spare_groups  6 groups (plan 6) of 29 cells and 3 ties, 192 spare cells, 0 of 2038 registers beyond 45 um

With ``--release``, which took 31 and 53 minutes beside each other, the
hand-off and another release's run::

   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their ``record`` checks compared every figure with the ``runs/signoff.csv``
that ``--record`` had just written, and passed. ``make handoff`` built every
view in 31 minutes and printed::

   GDS PASS build/cluster/final.gds: 8 x dfa_engine with 368027 cell instances and 180599 shapes of its own, as in build/engine/final.gds
   LIBERTY PASS dfa_engine_slow / typical / fast: clk and 238 ports timed
   VIEW PASS dfa_cluster_slow / typical / fast
   LIBERTY PASS dfa_cluster_slow / typical / fast: clk and 500 ports timed, 4 without arcs as allowed (match_data[59] match_data[60] match_data[61] scan_en)
   HANDOFF SDC PASS: 12 rows within 0.05 ps

The engine's views are 0.49 to 2.79 ps pessimistic at every port and corner
(release 1.2: 0.49 to 2.43 ps) and the cluster's 0.49 to 7.52 ps (release
1.2: 0.49 to 3.68 ps), after the guard of 0.5 ps.

Sign-off reads the spares as its help says: the structure check (7 items at
the cluster, 6 at the engine), equivalence, the RTL comparison and crossings
passed with no entry for them. Two things in the project's own flow did not
read them: the router's clock and endpoint checks at each stage's end, which
cannot decide with tied clock pins and are replaced by the flow's own checks
of every other register's clock and every endpoint, and the project's scan
trace and flat timing, which now leave out flip-flops whose clock is on a tie
cell. A first sign-off run found the tie nets unannotated, because each tie
net had its tie cell's name and SPEF's name map joined the two; the nets are
now named apart.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Engine setup and hold slack
     - +29.0, +13.1 ps
     - +37.7, +12.6 ps
   * - Cluster setup and hold slack
     - +104.4, +9.3 ps
     - +103.9, +12.9 ps
   * - Flat timing, setup (slow) and hold (fast)
     - +83.8, +9.9 ps
     - +81.2, +9.7 ps
   * - Flat timing at the typical corner
     - +235.0, +23.3 ps
     - +232.5, +25.2 ps
   * - Engine cells placed, of which spare
     - 14,858
     - 15,358, 256
   * - Engine cell area
     - 3,188.11 um2
     - 3,242.02 um2
   * - Engine utilization, sign-off's figure
     - 60.1%
     - 60.5%
   * - Top cells synthesized, placed, of which spare
     - 4,890, 7,953
     - 4,895, 8,099, 192
   * - Top hold cells
     - 479
     - 372
   * - Top cell area
     - 1,185.78 um2
     - 1,209.09 um2
   * - Engine power, cluster power on the workload
     - 21.15, 173.48 mW
     - 21.21, 173.97 mW
   * - Static IR drop, engine and top
     - 0.43%, 1.38%
     - 0.56%, 1.38%

The floorplan check counts the engine's routed utilization as 60.0% of the
core, macros included, and 59.8% without the spares, against a starting 54.0%.
The engine's setup slack moved most (+8.7 ps): the spares were placed after
global placement and took sites in the channels between the SRAMs and in the
logic area, and the engine was placed and routed again from that point, so
its paths came out differently; hold moved 0.5 ps. Its IR drop rose from
0.43% to 0.56% (of a 1.0% share) with the new placement. The top's synthesis
reads the engine's new timing view and gave five cells more. Throughput
(57.606 Gb/s), the latencies (4, 3 and 5 to 2 cycles), the die areas, the
mutant figures (engine 100%, cluster 96.7% with one survivor, DR11) and the
outline goals did not change.

Open
----

The sign-off reports' notes are listed in the README. One cluster mutant
survives (DR11). The spares' reach rests on the kit's X1 delay tables and the
flow's wire estimate. The SRAM figures rest on a typical-only view and are
estimates.
