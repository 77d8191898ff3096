Engine route 1
==============

The engine at ``CONTEXTS`` = 12 was taken from placement to a routed, filled
database, its GDS and its views for the top. The new stages are the clock tree,
its repair, global route, detailed route, fill, the final reports, the GDS and the
abstract and timing views. From the clock tree on, every stage loads the slow and
the fast corner together. All stages ran at six threads, and a second run from
the clock tree gave the same DEF after the tree repair, detailed routing and fill.

Clock tree
----------

The tree is built from ``clk`` with clock wires estimated on M5, a skew limit of
25 ps and a slew aim of 35 ps at the slow corner. The three SRAM clock pins are
taken off ``clk`` before the tree and joined afterwards to the register leaf whose
buffer lies nearest each pin (7 to 17 um away), so the SRAMs are clocked with the
flops.

The first tree aimed at 45 ps. Sign-off then found 23 register clock pins over the
60 ps limit at the typical corner (63.3 ps at ``u_loop.l4_byte[0]``). At 35 ps the
tree has 419 buffers and, by the tree builder's estimate, 280 to 290 ps of latency
and 9.7 ps of skew. Sign-off reads 255 ps of mean latency at the slow corner and a
worst typical slew of 53.4 ps.

After the tree the constraints are read again with ``clock_tree_built`` set, so
the port budgets count from the mean register arrival. Setup is repaired at the
slow corner with 15 ps in hand and hold at the fast one with 10 ps. ``scan_en`` is
left free during repair, so the chain's shift paths get hold buffers too, and
held at 0 again for the checks.

Port buffers
------------

The first sign-off failed ``port_buffers`` on ``chunk_valid`` and ``match_ready``,
which drove logic directly. Hold repair had put a buffer on most other inputs by
chance. The repair stage now gives every switching input without a lone buffer a
BUFx2 of its own (174 ports).

Results
-------

Flow figures are from the stage logs: placement and the tree on placement
estimates, global route on its routes, the rest on extracted wires. WNS is the
worst setup slack at the slow corner, hold the worst at either corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
     - Utilization
   * - Placement
     - +105.0
     - 0
     - -6.4
     - 13,764
     - 7,334
     - 59%
   * - Clock tree
     - +45.8
     - 0
     - -59.8
     - 14,183
     - 7,420
     - 60%
   * - Tree repair
     - +62.0
     - 0
     - +8.0
     - 17,172
     - 7,647
     - 61%
   * - Global route
     - +66.4
     - 0
     - +11.4
     - 17,710
     - 7,700
     - 62%
   * - Detailed route
     - +73.9
     - 0
     - +8.4
     - 17,710
     - 7,700
     - 62%

Cells exclude taps (2,103), fillers (151,855) and the SRAMs. Of the 3,946 cells
added after placement, 3,281 are hold buffers, most of them on shift paths.
Global route started 246 tracks short and ended with no overflow, the tightest
area at 80%. Detailed route left no violation, with 116,848 um of wire and
173,743 vias on M2 to M6.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Now
   * - slack
     - pass
     - pass, setup +78.3 ps, hold +7.8 ps
   * - clocks
     - fail, slew 63.3 ps at TT
     - pass, slew 53.4 ps, port skew 5.7 ps
   * - electrical
     - fail, ``port_buffers`` on 2 ports
     - pass
   * - sdc, constrained
     - pass
     - pass
   * - placement, macros, grid, routing, lvs, drc
     - not run
     - pass (0 router and 0 deck violations)
   * - antenna
     - not run
     - N/A, the kit has no antenna rules

The worst routed setup paths start at ``match_ready`` (667 ps input budget) and
end at the match queue's data and clock gates, +73.9 ps in the flow. The worst
hold ends are shift paths into ``u_store`` at the fast corner, +8.4 ps, and scan
shift mode reads the same.

Sign-off's drc ran on 36 of 144 windows and counted 15,517 markers of rules that
stock blocks also break. The abstract has its VDD and VSS pins on M6. Pictures
are ``build/engine/engine_tree.png`` and ``build/engine/engine_routed.png``.

Checks
------

Each check that the new stages make was given one bad input in scratch folders
under ``build/engine``, and each stopped its stage.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seen
   * - A buffer pattern that matches no tree cell
     - ``no register leaf under clk for u_ptr.u_ram``
   * - Routing setup at a 900 ps clock
     - ``not ready for detailed routing: setup -107.8, hold 11.8``
   * - Detailed routing cut off after its first pass
     - ``18094 routing violations``
   * - One filler removed after fill
     - ``1 rows are not filled from end to end``
   * - The LVT cell layouts left out of the GDS merge
     - ``38 cells without a layout or a parent``, exit 1

The antenna checks were not given a bad input, because the kit has no antenna
rules to break. The stages log that instead.

Supply drop
-----------

``signoff --only power,ir`` did not run. Verilator stops on the testbench
(``BADVLTPRAGMA`` at ``tb/dfa_cluster_tb.sv`` line 678, a comment that begins
with the word Verilator), so there is no workload. As an estimate we fed both
nets at their M6 pins with 20% activity on every net and 3.5 mW in each SRAM
(25.7 mW in all, typical corner). The worst static drop was 0.66% on VDD and
0.61% on VSS, against the 1.0% limit.

Not checked
-----------

The timing views were written, but no top has been timed with them. The SRAM
timing rests on its typical view. Fill is by filler cells alone, with no metal
fill, and the metal density rules of the technology LEF were not checked.
