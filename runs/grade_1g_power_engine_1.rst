1 GHz engine power 1
====================

The engine layouts of the 1 GHz grade's power work (plan, 1 GHz grade
power), ``make GRADE=1g engine`` on the working build, one after another.
Slack is the router's final report with extracted parasitics in func mode,
setup at the slow corner and hold at the fast one, in ps. Power is
sign-off's ``power_mw`` of the engine on the workload, where a run was
powered. Hold cells are the cells named ``hold<N>`` in the routed DEF;
release 2.0 had 528.

.. list-table::
   :header-rows: 1
   :widths: 6 44 10 10 10 10

   * - Run
     - Change
     - Setup
     - Hold
     - Hold cells
     - Power
   * - 1
     - bank gates enabled from the pass's window in L2, the gate in place
       of the macro's buffer, three buffers above the leaf
     - -95.4 at the tree
     - stopped
     -
     -
   * - 2
     - the banks' needs taken from the entry in L1
     - +13.8 at the tree
     - repair failed
     -
     -
   * - 3
     - the gate ahead of the macro's buffer
     - +10.2
     - +14.3
     - 791
     - 20.525
   * - 4
     - and each context's scan state behind a gate of its own
     - +19.3
     - +14.8
     - 1,236
     - 20.154
   * - 5
     - run 3 with the bank gates fed four buffers above the leaf
     - +2.3
     - +11.5
     - 625
     -
   * - 6
     - run 4 with the bank gates fed four buffers above the leaf
     - +6.5
     - +14.7
     - 795
     - 20.149

Runs 1 and 2
------------

The first enable of a range bank's gate was the window of the pass, which
L2 computes from the entry's length and offset and the pass, through an
adder and twelve compares. The gate is clocked with the macro, three
buffers above the register leaves, and an integrated clock gate takes
96 ps of setup at the slow corner, so the tree stage missed by 95.4 ps::

   Startpoint: u_loop.l2_pass[1]$_DFF_P_
   Endpoint: u_gate_even.u_icg (rising clock gating-check end-point clocked by clk)
    1157.7   data arrival time
    1062.4   data required time
     -95.4   slack (VIOLATED)

Run 2 takes the needs in L1 from the entry just read, into two registers of
L2, so the gates' enables leave registers through a 2:1 select. The tree
stage then closed at +13.8 ps, but repair stopped on the gates' outputs: a
gate in place of the macro's buffer drives the macro's clock pin with
393 to 420 ps of slew at the slow corner, against 320 ps, because the
kit's gates have a weak output stage.

Runs 3 to 6
-----------

Run 3 keeps the macro's ``BUFx12f`` beside its pin and puts the gate ahead
of it. Sign-off of run 3 passed every check but the record, with
20.525 mW against 22.301 mW in release 2.0 (1.776 mW saved, as estimated
from the bank gates' duty in engine 0). One mutant of the 30 survived: the
pointer write stuck at 1 in the pointer bank's enable, which clocks the bank
in every cycle and changes no function. Assertions that each bank's gate
is closed in every cycle that neither reads nor writes it now catch it.

The gate adds its delay to the macro's clock, so the macros' 50-ps input
hold took 263 more hold cells in run 3 (791 against 528), most of them on
the table write's data into the range banks. Feeding the gates one buffer
higher (run 5) brought them back to 625.

Run 4, in a copy of the working tree, added the gates of the contexts'
scan state to run 3 and was powered alone (``signoff run --only power``):
20.154 mW, 0.371 mW less, from the registers' clock pins (1.773 to
1.394 mW). Its hold repair added 445 cells on paths from free registers
into the gated ones. Run 6 has both changes with the bank gates four
buffers above the leaf: 795 hold cells, and setup +6.5 ps, whose worst
paths are ``match_ready`` into the queue's entry gates, as in release 2.0.
Run 6 is the layout that is signed off.

Sign-off of run 6
-----------------

``signoff run signoff/engine_1g.toml --record`` on run 6 gave SIGNOFF PASS
(29 checks) and renewed the grade's engine rows of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Run 6
   * - Setup and hold slack, both modes
     - +12.3, +13.9 ps
     - +9.1, +14.6 ps
   * - Power on the workload
     - 22.301 mW
     - 20.149 mW
   * - of it registers, clock, logic, macro view
     - 1.778, 1.011, 0.521, 8.490 mW
     - 1.395, 0.997, 0.541, 6.716 mW
   * - Cells synthesized, placed (spare)
     - 13,079, 15,476 (256)
     - 12,670, 15,516 (256)
   * - Utilization, sign-off's figure
     - 60.7%
     - 60.7%
   * - Static IR drop
     - 0.59%
     - 0.41%
   * - Mutants caught, all and control
     - 100%, 100%
     - 96.7%, 100%

The engine's worst setup path stays ``match_ready`` into the match queue::

   Startpoint: match_ready (input port clocked by clk)
   Endpoint: u_queue.g_entry[4].u_gate.u_icg

Synthesis gave 409 cells fewer than in release 2.0 with the same
constraints, although the RTL adds about 40. The enable logic of the context
gates replaces the hold multiplexers of the 360 gated registers.

The one mutant that survived is the pointer bank's enable stuck at 1: the
bank is then clocked in every cycle, which changes power and no port.
Sign-off reads the RTL for its mutants without assertions, so the
closed-clock assertions, which catch it in the project's own simulations
(the simulator, ``+test=workload``, the assertion fails in the first idle
cycle), do not count there. It stays a listed survivor.

Cluster on run 6
----------------

The grade's cluster was laid out again on run 6's views with no change of
its own (router's final report +52.8 and +13.0 ps), and ``signoff run
signoff/cluster_1g.toml --record`` renewed its rows of ``runs/signoff.csv``:
166.00 mW on the workload against 183.24 mW, setup +52.6 ps, hold +12.3 ps,
top drop 1.31%, 7,996 placed cells against 8,135. Every check passed but
``levels``, which refused the engine's run because the loop's bound
assertions had been edited after it (the edit changes no netlist; see the
commit that makes them skip an unknown entry). The release run signs both
levels off again on the final RTL. ``make GRADE=1g verify`` passed on these
two runs: flat timing +31.6 ps setup (``match_ready`` into station M3's
clock gate) and +12.3 ps hold at the fast corner, every engine budget met in
all eight placements, scan shift through all chains with no miss, the
four-state reset with the fifteen new gate enables known, clock windows,
latencies 4, 3 and 5 to 2, the ``cluster_id`` run and the gate cases.
