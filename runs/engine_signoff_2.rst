Engine sign-off 2 and 3
=======================

The whole sign-off command ran on engine route 2, the engine rebuilt from
synthesis with the re-derived port budgets, from the bench that holds the
design's assertions until the first reset and checks equal context shares.

The first run failed the clock slew limit (engine route 2 has the cause and
fix)::

   FAIL  clocks       8 of 10 items passed, 302 s
           fail slew/func/TT: 79.08 ps (at most 60), u_loop.l2_pass[3]$_DFF_P_/CLK; 21 of 6212 pins over
   SIGNOFF FAIL engine (not signed off): 26 passed; failed: clocks

With each SRAM clock pin on a buffer of its own, the run passed and wrote its
figures to ``runs/signoff.csv``::

   PASS  clocks       10 of 10 items passed, 422 s
   PASS  gatesim      20 of 20 items passed, 667 s
   PASS  drc          3 of 3 items passed, 693 s
   PASS  mutants      2 of 2 items passed, 698 s
   PASS  ir           2 of 2 items passed, 820 s
   SIGNOFF PASS engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 1
     - Sign-off 2
     - Limit
   * - Setup slack
     - +78.3 ps
     - +37.6 ps
     - 0
   * - Hold slack
     - +7.8 ps
     - +7.6 ps
     - 0
   * - Clock latency and skew (slow)
     - 255 ps, 30.7 ps
     - 287 ps, 12.7 ps
     -
   * - Port skew
     - 5.7 ps
     - 6.3 ps
     - 55.5 ps
   * - Clock slew at the typical corner
     - 53.4 ps
     - 24.1 ps
     - 60 ps
   * - Synthesized and placed cells
     - 12,848 and 17,710
     - 12,624 and 18,928
     - 60,000 synthesized
   * - Die, utilization
     - 85.32 x 154.17 um, 61.8%
     - 85.32 x 153.63 um, 62.7%
     -
   * - Power, of it in the SRAMs
     - 21.1 mW, 18.2 mW
     - 21.3 mW, 18.2 mW
     -
   * - Static IR drop
     - 0.49%
     - 0.42%
     - 1.0%
   * - Coverage (lines, branches) and mutants (all, control)
     - 100%, 100%; 100%, 100%
     - 100%, 100%; 100%, 100%
     - 90%, 90%; 85%, 70%

Figures that involve the SRAMs rest on their typical-only view and are
estimates. ASAP7 has no antenna rules, so ``antenna`` is not applicable.

Sign-off 3
----------

After engine route 3 (SRAM clocks from above their leaf, ``scan_out`` at
780 ps, port buffers kept through repair) a first run failed
``port_buffers`` on ``match_ready`` and the rebuilt engine then passed::

   SIGNOFF PASS engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 3
   * - Setup and hold slack
     - +32.0 ps, +6.8 ps
   * - Clock latency, skew, port skew, slew at the typical corner
     - 261 ps, 24.5 ps, 5.4 ps, 23.3 ps
   * - Synthesized and placed cells, cell area
     - 12,624, 17,666, 3,405 um2
   * - Die, utilization
     - 85.32 x 153.63 um, 61.9%
   * - Power, of it in the SRAMs
     - 21.1 mW, 18.2 mW
   * - Static IR drop
     - 0.38%
   * - Coverage, mutants
     - 100% lines and branches; 100% of all and control mutants
