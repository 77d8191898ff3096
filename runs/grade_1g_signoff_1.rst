1 GHz sign-off 1
================

The sign-off command and the project's checks on the 1 GHz grade's working
build: engine run 4 (run record 1 GHz engine 1) and cluster run 2 (run
record 1 GHz cluster 1), built from the scripts of this commit. Each level
ran twice. The first runs found only that ``runs/signoff.csv`` had no row
for the new levels, and the cluster's ``levels`` item failed on the engine's
run for that reason::

   SIGNOFF FAIL engine_1g (not signed off): 28 passed; failed: record
   SIGNOFF FAIL cluster_1g (not signed off): 29 passed; failed: levels, record

The second runs, with ``--record``, wrote the rows and passed::

   SIGNOFF PASS engine_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_1g: 30 passed; not applicable: antenna, rebuilt, faults, record

Then ``make GRADE=1g verify spares-routed`` on those runs' netlists and
parasitics::

   SCAN chains 1, flops 6212, edges 12424, misses 0
   SCAN chains 8, flops 6468, 6468, 6468, 6468, 6468, 6468, 6468, 6463, edges 12936, misses 0
   RESET after 4 low and 8 high edges: ... match_data[59] 0, match_data[60] 0, match_data[61] 0
   flat func slow: WNS 19.4 ps, TNS 0.0 ps, worst hold 38.0 ps
   flat func fast: WNS 204.4 ps, TNS 0.0 ps, worst hold 11.7 ps
   CLOCK PASS dfa_engine slow / fast, CLOCK PASS dfa_cluster slow / fast
   LATENCY PASS (4, 3, 5 to 2 by column, at 1.000 ns)
   PASS  spare_groups  8 groups (plan 8) ..., 0 of 6212 registers beyond 45 um
   PASS  spare_groups  6 groups (plan 6) ..., 0 of 2043 registers beyond 45 um

Worst paths
-----------

The sign-off runs' own reports, in func mode, setup at the slow corner and
hold at the fast one (ns)::

   engine_1g setup  0.0123 match_ready -> u_queue.g_entry[5].u_gate.u_icg
                    0.0166 match_ready -> u_queue.g_entry[2].u_gate.u_icg
                    0.0181 match_ready -> u_queue.count[3]
   engine_1g hold   0.0139 u_loop.l1_state[0] -> u_loop.l2_valid
   cluster_1g setup 0.0405 match_ready -> g_column[3].u_match.u_head_gate.u_icg
                    0.0408 match_ready -> g_column[3].u_match.u_tail_gate.u_icg
   cluster_1g hold  0.0117 g_column[2].u_match.out_data[53] -> g_column[2].u_match.tail_data[53]

Both levels' worst setup paths start at a ``match_ready`` port and end at
clock gate enables, the engine's in its match queue and the top's in
station M3. Flat timing finds the same top path worst (+19.4 ps), 21 ps
below the top alone, since it counts the port's delay from the mean of all
registers, the engines' included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 900 MHz grade (release 1.3)
     - 1 GHz grade
   * - Engine setup, hold (ps)
     - +37.7, +12.6
     - +12.3, +13.9
   * - Cluster setup, hold (ps)
     - +103.9, +12.9
     - +40.5, +11.7
   * - Flat setup, hold (ps)
     - +81.2, +9.7
     - +19.4, +11.7
   * - Engine cells synthesized, placed (spare)
     - 12,624, 15,358 (256)
     - 13,079, 15,476 (256)
   * - Top cells synthesized, placed (spare)
     - 4,895, 8,099 (192)
     - 4,904, 8,135 (192)
   * - SLVT cells
     - 0
     - 0
   * - Engine starting and routed utilization
     - 54.0%, 60.5%
     - 54.4%, 60.7%
   * - Power, engine and cluster (workload)
     - 21.21, 173.97 mW
     - 22.30, 183.24 mW
   * - Static IR drop, engine and top
     - 0.56%, 1.38%
     - 0.59%, 1.45%
   * - Throughput, workload
     - 57.606 Gb/s
     - 64.000 Gb/s
   * - Latencies
     - 4, 3, 5 to 2
     - 4, 3, 5 to 2
   * - Mutants caught, cluster
     - 96.7%
     - 96.7%

Every ``note:`` line of both runs was read. They are the 900 MHz grade's
(README, What the sign-off reports leave out), and the cluster's survivor is
the same DR11 mutant. The cluster's ``[frozen]`` figures (cells added,
removed, resized and moved against the 900 MHz grade's routed cluster) are
recorded but mean nothing for a new base-layer revision; only its ports,
pins, pin order and outline are held.
