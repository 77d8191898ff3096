Cluster placement on the stand-in and the engine's abstract
===========================================================

The cluster flow (``make cluster``) was run from the first synthesis of the cluster RTL through
floorplan, scan swap, scan stitch, timing-driven global placement and placement with repair and
detailed placement, first on a stand-in engine view made from the planned outline (82.08 x
160.11 um, the port list of the interface specification, an assumed 150 ps setup and 180 ps
clock to output at the pins) and then on the abstract and slow view that the engine flow writes
after its placement stage (85.32 x 139.86 um). Timing is at the slow corner with the functional
constraints: scan flops, clock gates, 5% derates and 35 ps setup uncertainty, ideal clocks. All
figures are estimates, since both engine views come before the engine's routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Engine view
     - Die (um)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
   * - Stand-in
     - 349.92 x 352.35
     - +43.0
     - 0
     - +26.9
     - 0
   * - Engine abstract
     - 362.88 x 313.47
     - +54.3
     - 0
     - +37.5
     - 0

The worst paths on the abstract all run from ``cluster_id`` to ``west_credit`` without a register
(``build/cluster/5_place_setup.rpt``)::

   445.0  445.0 ^ input external delay
    24.0  474.2 ^ input1032/Y (BUFx12f_ASAP7_75t_L)
    37.4  522.3 v _05092_/Y (OR2x6_ASAP7_75t_L)
    24.7  547.0 ^ _05097_/Y (OAI22x1_ASAP7_75t_L)
    29.4  576.5 ^ output1457/Y (BUFx6f_ASAP7_75t_L)
   -445.0  631.0   output external delay
                  54.3   slack (MET)

The lane select of the credit return is combinational between two ports, so it gets 186 ps of the
period after both port budgets. It meets now, but the RTL should register it.

Failures on the way
-------------------

- With every top cell in a group of the spine region, timing-driven placement stopped, because
  its buffers join no group and the die has no rows outside the region. The spine now keeps the
  only rows, and the region stays as a marker without cells.
- A scan input left open after the swap is an unconstrained endpoint, which stopped timing-driven
  placement. The chains are now stitched after a placement by wire length alone and before the
  timing-driven one.
- On the abstract, the router refused chains whose last top flop also fed a data pin of the same
  engine, since the engine's timing model can't tell that its scan input and that pin switch
  together. Each segment now ends on the nearest flop that reaches no engine pin.

Checks seen to fail
-------------------

Each check of the flow was run once on a bad input (``build/cluster/checks/``):

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - A port delay on a port that does not exist
     - stopped, port 'west_nothing' not found
   * - No output delay on ``scan_out``
     - stopped, constraints leave paths untimed
   * - ``u_engine1`` moved onto ``u_engine0``
     - stopped, u_engine1 overlaps u_engine0
   * - One flop's VDD pin disconnected, connection rules cleared
     - stopped, 1 supply pin unconnected

The scan-shift constraints were also read on the placed layout. They match every name, leave no
endpoint untimed, and give +1833 ps of setup.

Not checked: the clock tree, hold with propagated clocks, the fast corner and the sign-off run,
which need the later stages.
