Release 1.2
===========

Release 1.2 is commit 728b0f2. It changes the top's layout:
its stations are fenced where the plan puts them, every east pin mirrors its
west partner, and its hold cells were cut at their causes (run record Cluster
stations at their places). The RTL stays at commit 2995723, and the testbench
and reference model are the locked ones. The engine's flow reran its tree
repair and routing stages, whose shared scripts changed, and gave the same
``final.def`` byte for byte. A fresh clone, with ``build/`` linked to an empty
folder, ran::

   make signoff SIGNOFF_ARGS="-j 9 --record"
   signoff run signoff/engine.toml -j 6 --release --out build/signoff_release/engine
   signoff run signoff/cluster.toml -j 8 --release --out build/signoff_release/cluster
   make handoff

The three commands after ``make signoff`` ran side by side. The release runs
wrote to folders of their own, so that the cluster's ``levels`` check kept
reading the engine's run of ``make signoff``. ``make signoff`` took 63 minutes
26 seconds and exited 0.

Verdicts
--------

``make signoff``::

   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN chains 1, flops 6212, edges 12424, misses 0
   SCAN chains 8, flops 6467, 6467, 6467, 6467, 6467, 6467, 6467, 6465, edges 12934, misses 0
   RESET after 4 low and 8 high edges: credit_valid 0, match_valid 0
   RESET after 4 low and 8 high edges: east_valid 0, match_valid 0, west_credit[7] 0, west_credit[15] 0, west_credit[23] 0, west_credit[31] 0
   flat func slow: WNS 83.8 ps, TNS 0.0 ps, worst hold 41.1 ps
   flat func typical: WNS 235.0 ps, TNS 0.0 ps, worst hold 23.3 ps
   flat func fast: WNS 312.2 ps, TNS 0.0 ps, worst hold 9.9 ps
   flat scan_shift slow: WNS 5417.8 ps, TNS 0.0 ps, worst hold 41.1 ps
   flat scan_shift typical: WNS 5569.0 ps, TNS 0.0 ps, worst hold 23.3 ps
   flat scan_shift fast: WNS 5652.9 ps, TNS 0.0 ps, worst hold 9.9 ps
   CLOCK PASS dfa_engine slow / fast, dfa_cluster slow / fast
   LATENCY PASS

With ``--release``, which took 24 and 44 minutes beside each other and the
hand-off::

   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their ``record`` checks compared every figure with the ``runs/signoff.csv``
that ``--record`` had just written, and passed.

``make handoff`` built all 26 views in 23 minutes. The engine's views had been
checked in its flow (0.49 to 2.43 ps pessimistic, as in release 1.1), and the
hand-off printed::

   GDS PASS build/cluster/final.gds: 8 x dfa_engine with 367145 cell instances and 178705 shapes of its own, as in build/engine/final.gds
   LIBERTY PASS dfa_engine_slow / typical / fast: clk and 238 ports timed
   VIEW PASS dfa_cluster_slow / typical / fast
   LIBERTY PASS dfa_cluster_slow / typical / fast: clk and 500 ports timed, 4 without arcs as allowed (match_data[59] match_data[60] match_data[61] scan_en)
   HANDOFF SDC PASS: 12 rows within 0.05 ps

The cluster's views are now 0.49 to 3.68 ps pessimistic at every port and
corner (release 1.1: 0.49 to 6.14 ps). Every row of the SDC table equals the
cluster's sign-off figures above (setup +104.430 ps and hold +9.312 ps at
their corners), and the chain timing of the integration notes comes from the
view check's flat sessions of this run.

Figures against release 1.1
---------------------------

Every engine figure is that of release 1.1. ``--record`` changed these rows
of ``runs/signoff.csv``, all of the cluster:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Cluster setup slack
     - +87.9 ps
     - +104.4 ps
   * - Cluster hold slack
     - +15.5 ps
     - +9.3 ps
   * - Cluster power on the workload
     - 173.59 mW
     - 173.48 mW
   * - Top cell area
     - 1,260.46 um2
     - 1,185.78 um2
   * - Cluster signal wire
     - 141,804 um
     - 152,060 um

Other figures that moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top cells placed (synthesized 4,890 in both)
     - 8,815
     - 7,953
   * - Hold cells in the top
     - 1,586
     - 479
   * - Flat timing, setup (slow) and hold (fast)
     - +69.1, +4.9 ps
     - +83.8, +9.9 ps
   * - Flat timing at the typical corner
     - +219.6, +15.7 ps
     - +235.0, +23.3 ps
   * - Port skew of the cluster at the slow corner (at most 55.5 ps)
     - 14.8 ps
     - 25.0 ps

Static IR drop (0.43% and 1.38%), the die areas, throughput (57.606 Gb/s),
the mutant figures (engine 100%, cluster 96.7% with one survivor, DR11) and
the latencies (4, 3 and 5 to 2 cycles) did not change. The run record Cluster
stations at their places gives the full before-and-after table.

Open
----

The sign-off reports' notes are listed in the README. One cluster mutant
survives (DR11). The SRAM figures rest on a typical-only view and are
estimates.
