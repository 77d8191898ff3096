Release 1.0
===========

Release 1.0 is commit 84036c0. A fresh clone of it, with
``build/`` linked to an empty folder, ran these commands in turn::

   make signoff SIGNOFF_ARGS="-j 11 --record"
   signoff run signoff/engine.toml -j 11 --release
   signoff run signoff/cluster.toml -j 11 --release
   make handoff

``make signoff`` took 45 minutes 5 seconds of wall time and exited 0. It
rebuilt both levels from their sources, ran the sign-off command on the engine
and then on the cluster, and ran ``make verify``. The lock check compared the
limits with the locked copy and passed at both levels, outline goals
included.

Verdicts
--------

``make signoff``::

   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN chains 1, flops 6212, edges 12424, misses 0
   SCAN chains 8, flops 6467, 6467, 6467, 6467, 6467, 6467, 6467, 6465, edges 12934, misses 0
   RESET after 4 low and 8 high edges: credit_valid 0, match_valid 0
   RESET after 4 low and 8 high edges: east_valid 0, match_valid 0, west_credit[7] 0, west_credit[15] 0, west_credit[23] 0, west_credit[31] 0
   flat func slow: WNS 62.5 ps, TNS 0.0 ps, worst hold 44.2 ps
   flat func fast: WNS 311.3 ps, TNS 0.0 ps, worst hold 13.2 ps
   flat scan_shift slow: WNS 5396.5 ps, TNS 0.0 ps, worst hold 44.2 ps
   flat scan_shift fast: WNS 5645.8 ps, TNS 0.0 ps, worst hold 13.2 ps
   CLOCK PASS dfa_engine slow / fast, dfa_cluster slow / fast
   LATENCY PASS

With ``--release``::

   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs took 15 and 26 minutes. Their ``record`` check compared
every figure with ``runs/signoff.csv`` and passed. Their DRC ran on the same
sample of windows as the others (36 of 144 for the engine, 252 of 1,258 for the
cluster).

``make handoff`` built all 18 views in 23 seconds, and its checks passed::

   GDS PASS build/cluster/final.gds: 8 x dfa_engine with 367145 cell instances and 178705 shapes of its own, as in build/engine/final.gds
   LIBERTY PASS dfa_engine_slow / typical / fast: clk and 238 ports timed
   LIBERTY PASS dfa_cluster_slow / typical / fast: clk and 500 ports timed, 4 without arcs as allowed (match_data[59] match_data[60] match_data[61] scan_en)

Figures against the runs they replace
-------------------------------------

``--record`` wrote the same figures that ``runs/signoff.csv`` held from
engine sign-off 4 and cluster sign-off 3, so the file did not change. Every
figure of the README equals the one from those runs and flat timing 5, except
the cluster's mutant figure: sign-off 3 ran the testbench before the
credit-order run and the pass-through check were added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine sign-off 4, cluster sign-off 3, flat timing 5
     - Release run
   * - Engine setup and hold slack
     - +29.0, +13.1 ps
     - +29.0, +13.1 ps
   * - Cluster setup and hold slack
     - +81.8, +15.1 ps
     - +81.8, +15.1 ps
   * - Flat setup and hold slack
     - +62.5, +13.2 ps
     - +62.5, +13.2 ps
   * - Static IR drop, engine and top
     - 0.43%, 1.38%
     - 0.43%, 1.38%
   * - Engine cells, synthesized and placed
     - 12,624, 14,858
     - 12,624, 14,858
   * - Top cells, synthesized and placed
     - 4,888, 8,855
     - 4,888, 8,855
   * - Die area, engine and cluster
     - 13,108 and 123,378 um2
     - 13,108 and 123,378 um2
   * - Power on the workload, engine and cluster
     - 21.15, 173.55 mW
     - 21.15, 173.55 mW
   * - Throughput
     - 57.606 Gb/s
     - 57.606 Gb/s
   * - Mutants caught, engine and cluster (all)
     - 100%, 90%
     - 100%, 96.7%
   * - Scan shift, reset, clock, latencies
     - pass
     - pass

Against the design before the hold work (clean rebuild 1, commit e885c8b),
the engine lost 2,808 placed cells and 217 um2 of cell area, and its hold
slack rose from +6.8 to +13.1 ps; its setup slack fell from +32.0 to +29.0 ps
with the tree. The top gained 427 placed cells of hold buffers, its setup
slack fell from +87.1 to +81.8 ps, and flat setup from +88.4 to +62.5 ps. The
run record Engine hold buffers at their cause gives the reasons.

Open
----

The sign-off reports' notes are listed in the README. One cluster mutant
survives (DR11). The SRAM figures rest on a typical-only view and are
estimates.
