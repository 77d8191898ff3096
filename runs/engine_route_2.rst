Engine route 2: re-derived port budgets and buffered SRAM clocks
==============================================================

Flat timing 1 showed that the engine's first port budgets did not add up on
the paths that run from one engine's ``match_valid`` (or ``credit_valid``)
through a station's or collector's arbiter to the other engine's ready. With
555 ps outside the engine on the valid and 667 ps on the ready, the top had
only 111 ps, while it measured up to 426 ps::

   match_ready behind a station ... the ready arrives at up to 946.9 ps against 667 ps
   (u_engine3, from u_engine7)

The valids now leave the top 850 ps and the readies 722 ps, so
(1111 - 850) + 426 + (1111 - 722) stays within the period less the 35-ps
uncertainty, and ``scan_out`` leaves 700 ps for the wire to the cluster's
west edge. The engine was run again from synthesis with these constraints.

The first sign-off of that run (engine sign-off 2) failed the clock slew
limit at the typical corner::

   fail slew/func/TT: 79.08 ps (at most 60), u_loop.l2_pass[3]$_DFF_P_/CLK; 21 of 6212 pins over

Each SRAM clock pin (25 fF, against well under 1 fF for a flop) had been
hung straight on the nearest register leaf after the tree, and in this run
the leaf nearest ``u_range_even`` also drove 21 loop registers. Each SRAM clock
pin now hangs on its leaf through a BUFx4 of its own placed beside the pin, so
the leaf's registers keep their slew. The clocks check then passed (10 of 10
items).

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - WNS (ps)
     - Hold (ps)
     - Clock slew, typical (ps)
   * - engine route 1, first budgets
     - 12,848
     - +73.9
     - +8.4
     - 53.4
   * - engine route 2, new budgets, SRAM clocks on leaves
     - 12,624
     - +31.2
     - +9.3
     - 79.1 (fails)
   * - engine route 2, new budgets, buffered SRAM clocks
     - 12,624
     - +34.5
     - +8.1
     - within 60

The tighter output budgets cost about 40 ps of the setup margin, all on the
paths from the queue and credit registers to their valid pins. Hold repair
still inserts about 3,280 buffers, most of them on shift paths.
