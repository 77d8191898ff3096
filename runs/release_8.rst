Release 3.0
===========

Release 3.0 is commit 5cb11c7. It adds BENCH-DFA 2K, the derivative for rule
groups of up to 2,048 states with each pointer table in one 256x256 SRAM, on
the 900 MHz cluster's outline and pins (plan, BENCH-DFA 2K). The 900 MHz
grade, release 1.4's ECO and the 1 GHz grade stay as released. A fresh
clone, with ``build/`` linked to an empty folder, ran::

   make signoff SIGNOFF_ARGS="-j 5 --release"
   make handoff
   make GRADE=2k power-modes
   make GRADE=2k build/2k/power/breakdown/engine.txt build/2k/power/breakdown/cluster.txt

The sign-off command was version 1.6d. ``make signoff`` built and signed off
all three products side by side in 108 minutes and exited 0, ``make
handoff`` took 24 minutes and exited 0, and the power targets 8 minutes.
Every sign-off run carried the release bars, so each ``record`` check
compared its figures with ``runs/signoff.csv``, whose derivative rows were
written with ``--record`` on the working build (run record BENCH-DFA 2K 1).
The routed DEFs of the 900 MHz engine, cluster and ECO and of the 1 GHz
engine and cluster equal release 2.1's line for line, and the derivative's
two DEFs equal the working build's.

Verdicts
--------

``make signoff``::

   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_eco: 32 passed; not applicable: antenna, rebuilt
   SIGNOFF PASS engine_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS engine_2k: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_2k: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks of BENCH-DFA 2K::

   SCAN chains 1, flops 6399, edges 12798, misses 0
   SCAN chains 8, flops 6655, 6655, 6655, 6655, 6655, 6655, 6655, 6648, edges 13310, misses 0
   RESET after 4 low and 8 high edges: ... (16 gate enables and match_data[61:59], all 0)
   flat func slow: WNS 86.4 ps, TNS 0.0 ps, worst hold 40.6 ps
   flat func typical: WNS 218.9 ps, TNS 0.0 ps, worst hold 24.0 ps
   flat func fast: WNS 292.6 ps, TNS 0.0 ps, worst hold 10.0 ps
   CLOCK PASS dfa_engine slow / fast, CLOCK PASS dfa_cluster slow / fast
   LATENCY PASS (4, 3, 5 to 2 by column)
   GATE CASES PASS
   PASS  spare_groups  8 groups (plan 8) ..., 0 of 6399 registers beyond 45 um
   PASS  spare_groups  6 groups (plan 6) ..., 0 of 2041 registers beyond 45 um

The other products' checks passed with the figures of release 2.1 (flat
+81.2 / +9.7 ps and +81.7 / +9.5 ps after the ECO at 900 MHz, +31.6 /
+12.3 ps at 1 GHz), the scan shift modes of flat timing at every corner
included. ``make handoff`` printed GDS, VIEW and LIBERTY PASS for every
level of every product and ``HANDOFF SDC PASS: 12 rows within 0.05 ps`` for
the 1 GHz grade and the derivative, and ``18 rows`` for the 900 MHz grade.
The derivative's views are 0.50 to 2.57 ps pessimistic at every port and
corner at the engine and 0.49 to 8.24 ps at the cluster.

Side by side
------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - 900 MHz grade
     - BENCH-DFA 2K
   * - Macros of an engine, area
     - three 256x128, 4,213 um2
     - one 256x256 and two 256x128, 5,602 um2
   * - Engine cells synthesized / placed (spare, SLVT, LVT)
     - 12,624 / 15,358 (256, 0, 0)
     - 13,174 / 15,725 (256, 0, 673)
   * - Top cells synthesized / placed (spare, SLVT)
     - 4,895 / 8,099 (192, 0)
     - 4,898 / 8,207 (192, 0)
   * - Engine starting / routed utilization (sign-off's figure)
     - 54.0% / 60.5%
     - 65.9% / 72.5%
   * - Engine setup / hold
     - +37.7 / +12.6 ps
     - +32.8 / +12.9 ps
   * - Cluster setup / hold
     - +103.9 / +12.9 ps
     - +102.4 / +11.8 ps
   * - Flat setup / hold
     - +81.2 / +9.7 ps
     - +86.4 / +10.0 ps
   * - Power on the workload, sign-off
     - 173.97 mW
     - 189.59 mW (goal at most 190)
   * - SRAMs' fixed figure in it
     - 84.0 mW
     - 112.0 mW
   * - SRAM views / registers / clock / logic, eight engines
     - 61.4 / 12.8 / 7.6 / 3.8 mW (project's script)
     - 50.4 / 11.4 / 7.0 / 4.5 mW (sign-off)
   * - Top
     - 4.32 mW
     - 4.35 mW
   * - Idle / scan shift, project's script
     - 162.78 / 110.90 mW
     - 129.46 / 139.64 mW
   * - IR drop, engine / top / added
     - 0.56% / 1.38% / 1.94%
     - 0.75% / 1.51% / 2.26%
   * - Throughput, latencies
     - 57.606 Gb/s, 4 / 3 / 5 to 2
     - 57.606 Gb/s, 4 / 3 / 5 to 2
   * - Coverage; mutants engine / cluster
     - 100%; 100% / 96.7%
     - 100%; 100% / 96.7%

The derivative's figures equal those of the working build. Its SRAM figures
rest on typical-only views and are estimates. The bus toggles of the power
breakdown were not counted for the derivative (the probe has the 1,024-state
engine's widths).

Continuous integration
----------------------

``.ci/run`` on a clean clone of 5cb11c7 passed in 32 min 25 s, under the
40-minute aim for three products, with ``make handoff`` and the power
targets of the release run beside it for its first 25 minutes, so the times
are upper bounds. ``make check`` wrote the time of each part::

   397 s  make check-function
   270 s  make eco-function
   514 s  make GRADE=1g check-function
     8 s  make GRADE=1g verify-gate-cases
   550 s  make GRADE=2k check-function
   126 s  make check-engine
    75 s  make check-cluster

The function checks (testbench, coverage and mutants of both levels) take
29 of the 32 minutes, a little over 9 minutes for each product. The flow
through placement, the equivalence proof and the early checks take 3.
Release 2.1's rise over 20 minutes was not looked into further; these parts
were not timed on a machine to itself.

Worst paths of BENCH-DFA 2K
---------------------------

From the release run's sign-off reports, func mode, setup at the slow corner
and hold at the fast one (ns)::

   engine_2k  setup 0.0328 match_ready -> u_queue.count[3]
                    0.0329 match_ready -> u_queue.g_entry[1].u_gate.u_icg
   engine_2k  hold  0.0129 u_store.g_context[11].g_slot[0].flow[15] -> u_queue.g_entry[0].record[17]
   cluster_2k setup 0.1024 match_ready -> g_column[3].u_match.u_tail_gate.u_icg
                    0.1058 match_ready -> match_sequence[1]
                    0.1106 cluster_id[0] -> g_column[3].u_tap.u_clock_gate.u_icg
   cluster_2k hold  0.0118 g_column[0].u_match.tail_data[59] -> g_column[0].u_match.out_data[59]

Both levels' worst setup paths start at ``match_ready``, as in the 900 MHz
grade. Of the derivative's new paths, the eight-entry select into
``u_loop.l2_second_needed`` keeps +92.9 ps and ``l2_first_needed`` +193.3 ps
at the slow corner, and the write path into the 256x256's address pins over
500 ps.
