BENCH-DFA 2K 1
==============

The first layouts and sign-off runs of the 2,048-state derivative, built with
``make GRADE=2k`` in the working build from the plan's floorplan 1 (plan,
BENCH-DFA 2K). Slack is in ps, setup at the slow corner and hold at the fast
corner in func mode. SRAM figures rest on the kit's typical-only views and
are estimates.

Trial netlist and placement
---------------------------

The first synthesis of the engine gave 13,165 cells, 6,399 of them
registers, and 2,574 um2 of cells (the 900 MHz engine: 12,627 cells,
2,488 um2). Its estimate missed the clock by 43 ps on the ``match_valid``
output budget, a path that the 900 MHz engine also misses at synthesis and
meets in layout. Placed on the 900 MHz outline with the macro row of
floorplan 1, the engine starts at 65.9% (floorplan check 65.86% against the
plan's 65.8 +/- 1) and places at 70.7%.

.. list-table::
   :header-rows: 1

   * - Figure
     - BENCH-DFA 2K
     - 900 MHz engine
   * - Setup at placement, ideal clock
     - +72.0
     - +71.2
   * - Overflow of the first global routes
     - 805 tracks on 487 edges
     - 336 on 335
   * - Overflow after global routing
     - 0
     - 0
   * - Global route usage
     - 13.5%
     - 11.3%

The tightest spot of the global route's demand, at (47.9, 22.8) to
(50.2, 25.1) um, fills 93% of what detailed routing can take. It lies in the
decode channel at the pointer's pin edge, as the plan expected, and no part
of the die is over 100%. The pointer read through the eight-entry select and
the need adders into ``u_loop.l2_second_needed`` had +150.7 ps and arrives at
893 ps, not at the plan's 500 ps, because the L2 registers stand above the
macros, about 85 um from the pin edge. Every channel row kept its taps
(2,096 taps in 868 rows, no site beyond 24.89 um from a tap).

Engine layout and first sign-off
--------------------------------

The routed engine met timing at +26.1 / +14.0 with no detailed routing
violation. Its sign-off run failed only the function checks::

   FAIL  bench        14 of 18 items passed
         fail run/test=pointer_halves: BENCH FAIL, after: ERROR edge 5616:
         error record b264e78807860004 from engine 1 matches no dropped transfer

Four runs (random seeds 1 and 2, ``pointer_halves``, ``write_while_scan``)
saw an error code 4 where the interface asks for a written word. The pair's
low half was followed by a transfer for another engine. The engine took the
low half's word address on the input register's gated clock, which the next
transfer opens only when it is for the same engine, so the address was never
taken and the high half found no match. The address register now runs on
the free clock (8 registers). Every physical item passed on that run:
setup +30.3, hold +13.4, DRC 0, IR 0.75%, 23.126 mW.

Sign-off after the fix
----------------------

The engine was laid out again from the fixed RTL and signed off with
``--record``, which wrote its row of ``runs/signoff.csv``::

   SIGNOFF PASS engine_2k: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - BENCH-DFA 2K engine
     - 900 MHz engine (release 2.1)
   * - Setup / hold
     - +32.8 / +12.9
     - +37.7 / +12.6
   * - Cells synthesized / placed (spare)
     - 13,174 / 15,725 (256)
     - 12,624 / 15,358 (256)
   * - LVT / SLVT cells
     - 673 / 0
     - 0 SLVT
   * - Hold cells
     - 525
     - 528
   * - Starting / routed utilization
     - 65.9% / 72.5%
     - 54.0% / 60.5%
   * - Power on the workload
     - 23.155 mW (14.0 mW fixed SRAM figure)
     - 21.206 mW (10.5 mW)
   * - IR drop
     - 0.75%
     - 0.56%
   * - Coverage, mutants
     - 100%, 100%
     - 100%, 100%

The worst setup paths start at ``match_ready`` and end in the match queue
(``u_queue.count[3]`` +32.8, the entry clock gates +32.9), as in the
900 MHz engine. The worst hold path at the fast corner is
``u_store.g_context[11].g_slot[0].flow[15]`` to
``u_queue.g_entry[0].record[17]`` (+12.9).

Cluster sign-off
----------------

The cluster was laid out on that engine's views and signed off with
``--record``, which wrote its row::

   SIGNOFF PASS cluster_2k: 30 passed; not applicable: antenna, rebuilt, faults, record

Its ``frozen`` items (ports, pins, pin order and outline of the 900 MHz
cluster) passed, and the power goal held at 189.59 mW: 4.35 mW of top cells
and eight times 23.155 mW. Then ``make GRADE=2k verify spares-routed
power-modes`` on those runs' netlists and parasitics::

   SCAN chains 1, flops 6399, edges 12798, misses 0
   SCAN chains 8, flops 6655, 6655, 6655, 6655, 6655, 6655, 6655, 6648, edges 13310, misses 0
   RESET after 4 low and 8 high edges: ... dut.u_table_write.u_gate_staged.u_icg .ENA 0
   flat func slow: WNS 86.4 ps, TNS 0.0 ps, worst hold 40.6 ps
   flat func fast: WNS 292.6 ps, TNS 0.0 ps, worst hold 10.0 ps
   CLOCK PASS dfa_engine slow / fast, CLOCK PASS dfa_cluster slow / fast
   LATENCY PASS (4, 3, 5 to 2 by column)
   GATE CASES PASS
   PASS  spare_groups  8 groups (plan 8) ..., 0 of 6399 registers beyond 45 um
   PASS  spare_groups  6 groups (plan 6) ..., 0 of 2041 registers beyond 45 um
   POWER MODES PASS (cluster: workload 188.08, idle 129.46, shift 139.64 mW)

.. list-table::
   :header-rows: 1

   * - Figure
     - BENCH-DFA 2K cluster
     - 900 MHz cluster (release 2.1)
   * - Setup / hold
     - +102.4 / +11.8
     - +103.9 / +12.9
   * - Flat setup / hold
     - +86.4 / +10.0
     - +81.2 / +9.7
   * - Top cells synthesized / placed (spare)
     - 4,898 / 8,207 (192)
     - 4,895 / 8,099 (192)
   * - Power on the workload
     - 189.59 mW (112 mW fixed SRAM figure)
     - 173.97 mW (84 mW)
   * - IR drop, top / both levels
     - 1.51% / 2.26%
     - 1.38% / 1.94%
   * - Mutants, all / control
     - 96.7% / 100%
     - 96.7% / 100%

The power goal holds by 0.41 mW, which the plan's estimate (189.3 mW)
foresaw. The workload keeps every loop stage full, so the loop's ungated
registers cannot be gated without loss there, and no further lever was
tried. Not run on this build: the hand-off views and the release bars
(run record Release 3.0).
