1 GHz engine 1
==============

The first layouts of the engine at 1.000 ns, ``make GRADE=1g engine`` from
the grade's constraints, four runs in a row on the same RTL. Each changed one
thing that the previous run's paths pointed at. Slack is the router's own
final report with extracted parasitics at the slow (setup) and fast (hold)
corner in func mode, in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Synthesized cells
     - Die
     - Setup
     - Hold
   * - 1
     - budgets scaled with the period (readies 650, valids 765,
       ``scan_out`` 720 ps)
     - 13,457
     - 85.32 x 154.71 um
     - -11.2
     - +14.6
   * - 2
     - readies 630, valids 785 ps
     - 13,082
     - 85.32 x 154.71 um
     - +7.2
     - +14.4
   * - 3
     - die height fixed at 153.63 um
     - 13,082
     - 85.32 x 153.63 um
     - +11.3
     - +13.9
   * - 4
     - ``scan_out`` 730 ps
     - 13,082
     - 85.32 x 153.63 um
     - +11.5
     - +14.0

Run 1
-----

Only ``match_ready`` into the match queue missed, on nine endpoints, from
the count register and the entry clock gates::

   -11.2 match_ready u_queue.count[3]$_DFF_P_
    -9.7 match_ready u_queue.g_entry[3].u_gate.u_icg
    -9.0 match_ready u_queue.g_entry[8].u_gate.u_icg

The port's data arrives at 934.8 ps, 650 ps after the reference register's
clock at 283.3 ps, and passes a port buffer and six gates (256 ps) to the
count register, whose clock arrives at 236.2 ps, 47 ps ahead of the
reference. Repair at the tree stage ended at -18.2 ps (RSZ-0062). The path
report of the engine alone listed the valids with 39 to 51 ps to spare, so
run 2 moved 20 ps of the valid-to-ready path from the valids to the readies,
with the top's share unchanged at 380 ps (plan, 1 GHz speed grade, Port
budgets).

Run 2
-----

Setup closed at +7.2 ps, but the floorplan check read a die of 85.32 x
154.71 um: the floorplan script sizes the core from the cells at 54%
utilization, and the grade's cells take 1% more area than the 900 MHz
grade's. The outline is fixed by the chip's floorplan, so run 3 gave the
floorplan the 900 MHz grade's die height.

Runs 3 and 4
------------

On the fixed outline the start is 54.38% (floorplan check, 54% +/- 1), and
timing is as good as on the taller die. The design review then found the
``scan_out`` split of 720 ps too tight on the top's side (DR25), so run 4
gave it 730 ps. The engine's path classes of run 4, on its netlist and
extracted parasitics (``make GRADE=1g build/1g/verify/paths/engine.txt
PATHS_SLACK_PS=80``)::

   worst setup 9.4 ps, 110 endpoints listed
   engine port: match_ready in -> match queue            77    9.4
   engine port: credit_ready in -> credit port           30   17.7
   match queue -> engine port: match_valid out            1   38.8
   credit port -> engine port: credit_valid out           1   46.7
   match queue -> engine port: scan_out out               1   48.5

Run 4 ends with 14,220 placed cells (256 spare), 59.0% placed utilization,
no SLVT cell, all floorplan targets met. Its repair stage ended at -2.2 ps
and global routing at -2.5 ps; detailed routing and the extracted timing
closed them. Its views feed the grade's cluster.
