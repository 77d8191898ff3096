Engine sign-off 1
=================

The whole sign-off command ran on the routed engine (``CONTEXTS`` = 12) of
engine route 1, from the committed RTL, bench and constraints. The first run
failed only ``record``, because ``runs/signoff.csv`` had no row for the engine
yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for engine: run once with --record, and commit it
   SIGNOFF FAIL engine (not signed off): 27 passed; failed: record

A second run with ``--record`` wrote the figures and passed every check::

   PASS  slack        36 of 36 items passed, 112 s
   PASS  clocks       10 of 10 items passed, 611 s
   PASS  gatesim      20 of 20 items passed, 717 s
   PASS  ir           2 of 2 items passed, 727 s
   PASS  mutants      2 of 2 items passed, 749 s
   PASS  drc          3 of 3 items passed, 768 s
   SIGNOFF PASS engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Setup slack (worst mode and corner)
     - +78.3 ps
     - 0
   * - Hold slack
     - +7.8 ps
     - 0
   * - Clock latency and skew (slow)
     - 255 ps, 30.7 ps
     -
   * - Port skew
     - 5.7 ps
     - 55.5 ps
   * - Clock slew at the typical corner
     - 53.4 ps
     - 60 ps
   * - Synthesized cells
     - 12,848
     - 60,000 (1.5 x 40,000)
   * - Placed cells, cell area, utilization
     - 17,710, 3,425.5 um2, 61.8%
     -
   * - Die
     - 85.32 x 154.17 um (13,154 um2)
     -
   * - Power on the workload
     - 21.1 mW (18.2 mW in the SRAMs)
     -
   * - Static IR drop
     - 0.49% (3.4 mV)
     - 1.0%
   * - Lines and branches covered
     - 100%, 100%
     - 90%
   * - Mutants caught
     - 100% of 30, 100% of 20 in control logic
     - 85%, 70%
   * - Bench throughput
     - 57.606 Gb/s
     - 57.6

Notes
-----

- The SRAM has only a typical timing view, so its paths carry a 10% derate
  and the slack, power and IR figures that involve it are estimates.
- The IR analysis feeds the grid at the engine's 28 M6 supply pin shapes per
  net, with 3.5 mW for each SRAM.
- ASAP7 has no antenna rules, so ``antenna`` is not applicable. The DRC deck
  ran on 36 of the engine's 144 windows.
- The mutants check set eight drawn mutants aside by rule and drew others:
  they changed only the SRAMs' idle pins, unused reads or scan mode.
