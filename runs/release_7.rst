Release 2.1
===========

Release 2.1 is commit 6817b08. It brings the 1 GHz grade within the 900 MHz
grade's power on the sign-off workload: each SRAM is clocked through its
own gate in the cycles that read or write it, and each context's scan state
through a gate of the context (plan, 1 GHz grade power). The 900 MHz grade
and release 1.4's ECO stay as released. A fresh clone, with ``build/``
linked to an empty folder, ran::

   make signoff SIGNOFF_ARGS="-j 7 --release"
   make handoff
   make -j 2 power-modes
   make -j 2 GRADE=1g power-modes
   make power-breakdown
   make GRADE=1g power-breakdown

The sign-off command was version 1.6d. ``make signoff`` took 98 minutes and
exited 0, ``make handoff`` 23 minutes and exited 0, and the four power
targets 6 minutes, all passing. Every sign-off run carried the release bars,
so each ``record`` check compared its figures with ``runs/signoff.csv``,
whose 1 GHz rows were written with ``--record`` on the working build (run
record 1 GHz engine power 1). All five routed DEFs equal the working
build's line for line, and those of the 900 MHz grade (engine, cluster, ECO)
equal release 2.0's.

Verdicts
--------

``make signoff``, 1 GHz grade::

   SIGNOFF PASS engine_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN chains 1, flops 6214, edges 12428, misses 0
   SCAN chains 8, flops 6470, 6470, 6470, 6470, 6470, 6470, 6470, 6465, edges 12940, misses 0
   RESET after 4 low and 8 high edges: credit_valid 0, match_valid 0, dut.u_gate_pointer.u_icg .ENA 0, ... (15 gate enables, all 0)
   flat func slow: WNS 31.6 ps, TNS 0.0 ps, worst hold 40.2 ps
   flat func typical: WNS 147.5 ps, TNS 0.0 ps, worst hold 24.1 ps
   flat func fast: WNS 210.8 ps, TNS 0.0 ps, worst hold 12.3 ps
   CLOCK PASS dfa_engine slow / fast, CLOCK PASS dfa_cluster slow / fast
   LATENCY PASS
   CLUSTER_ID PASS chunk for cluster 2 delivered at the first accepting edge, lanes routed by it
   GATE CASES PASS
   PASS  spare_groups  8 groups (plan 8) ..., 0 of 6214 registers beyond 45 um

900 MHz grade::

   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_eco: 32 passed; not applicable: antenna, rebuilt
   flat func slow: WNS 81.2 ps (81.7 ps after the ECO), worst hold at fast 9.7 ps (9.5 ps)
   SCAN, RESET, CLOCK, LATENCY and the spare check passed on both clusters

The scan shift modes of flat timing passed at every corner in both grades.
``make handoff`` printed GDS, VIEW and LIBERTY PASS for every level, and
``HANDOFF SDC PASS: 12 rows within 0.05 ps`` (1 GHz) and ``18 rows`` (900
MHz). The 1 GHz grade's views are 0.49 to 2.12 ps pessimistic at every port
and corner at the engine and 0.49 to 2.63 ps at the cluster; the 900 MHz
grade's are those of release 2.0.

Releases 2.0 and 2.1 of the 1 GHz grade
---------------------------------------

Figures of sign-off, ``make verify`` and the power targets of each release
run. Power is at TT on the sign-off workload unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Cluster power, sign-off (target at most 173.97 mW)
     - 183.24 mW
     - 166.00 mW
   * - Engine power, sign-off
     - 22.30 mW
     - 20.15 mW
   * - Engine: registers, clock, logic, SRAM view, SRAM fixed
     - 1.778, 1.011, 0.521, 8.490, 10.500 mW
     - 1.395, 0.997, 0.541, 6.716, 10.500 mW
   * - Top: registers, clock, logic
     - 1.624, 0.786, 2.420 mW
     - 1.620, 0.777, 2.410 mW
   * - Cluster, project's script: workload, idle, scan shift
     - 183.18, 170.88, 110.69 mW
     - 167.26, 102.83, 111.17 mW
   * - Engine, project's script: workload, idle, scan shift
     - 22.30, 21.24, 13.71 mW
     - 20.15, 12.74, 13.77 mW
   * - Top, project's script: workload, idle, scan shift
     - 4.83, 0.95, 0.96 mW
     - 4.81, 0.96, 0.96 mW
   * - Engine setup, hold (sign-off)
     - +12.3, +13.9 ps
     - +9.1, +14.6 ps
   * - Cluster setup, hold (sign-off)
     - +40.5, +11.7 ps
     - +52.6, +12.3 ps
   * - Flat setup, hold
     - +19.4, +11.7 ps
     - +31.6, +12.3 ps
   * - Engine cells synthesized, placed, spare, SLVT, LVT
     - 13,079, 15,476, 256, 0, 554
     - 12,670, 15,516, 256, 0, 608
   * - Top cells synthesized, placed, spare, SLVT, LVT
     - 4,904, 8,135, 192, 0, 455
     - 4,909, 7,996, 192, 0, 468
   * - Engine hold cells, top hold cells
     - 528, 469
     - 795, 301
   * - Engine starting and routed utilization (sign-off's figure)
     - 54.4%, 60.7%
     - 54.0%, 60.7%
   * - Static IR drop, engine and top (sum)
     - 0.59%, 1.45% (2.04%)
     - 0.41%, 1.31% (1.72%)
   * - Throughput, workload
     - 64.000 Gb/s
     - 64.000 Gb/s
   * - Latencies, west to east, west to store, engine to match port
     - 4, 3, 5 to 2
     - 4, 3, 5 to 2
   * - Mutants caught, engine and cluster (all)
     - 100%, 96.7%
     - 96.7%, 96.7%

Sign-off counts every engine with engine 0's activity; the project's script
gives each its own, which is why the two cluster figures differ. The engine
saves 1.78 mW from the SRAM gates and 0.38 mW from the context gates on the
workload (run record Power modes 2). The top took fewer hold cells because
its input budgets' reference register now lands at the wired mean
(``g_column[1].u_credit.lane_credit[0]``, 0.2 ps from it at the tree stage,
``make GRADE=1g hold-cells``), where release 2.0's stood 4.8 ps ahead (run
record 1 GHz top hold 1). The starting utilization is the floorplan check's
(``make GRADE=1g floorplan-engine``, on the working build of the same
scripts). The engine's surviving mutant is the pointer bank's enable stuck
at 1, which changes no port (run record 1 GHz engine power 1).

Worst paths
-----------

The 1 GHz grade's worst paths in sign-off's own reports (func mode, setup at
SS, hold at FF)::

   engine_1g setup  match_ready -> u_queue.g_entry[4].u_gate.u_icg          +0.0091 ns
   engine_1g hold   u_queue.g_entry[4].record[24] -> u_queue.g_entry[6].record[55]   +0.0146 ns
   cluster_1g setup match_ready -> g_column[3].u_match.u_tail_gate.u_icg    +0.0526 ns
   cluster_1g hold  g_column[0].u_match.out_data[19] -> g_column[0].u_match.tail_data[21]   +0.0123 ns
   flat setup       match_ready -> g_column[3].u_match.u_tail_gate.u_icg    +31.6 ps

Neither the bank gates nor the context gates are on a worst path; the
engine's is the ready input into the queue's entry gates, as in release 2.0.

CI
--

``.ci/run`` passed on a clean clone of the release commit 6817b08 in 96
minutes 46 seconds, at the lowest priority beside this release run, and on
commit e04d13f, which records this run, in 24 minutes 6 seconds with the
machine to itself (19 minutes 56 seconds for release 2.0's recording
commit). The new gate-case runs add about half a minute; the rest of the
rise was not looked into, and CI is now over its 20-minute aim.

Open
----

The README lists the open items. The 1 GHz workload meets its throughput
goal with no headroom (DR26), one cluster mutant survives in every cluster
configuration (DR11), and the SRAM figures rest on a typical-only view and
are estimates.
