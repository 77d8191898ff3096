1 GHz gap
=========

Before planning the 1 GHz grade we timed release 1.4's routed levels at
1.000 ns. The netlists and parasitics are those of the release 1.4 sign-off
runs of the engine and of the cluster after the match sequence ECO (working
build of commit 98e6871, equal to the release run). The constraints are the
grade's first ones: ``sdc/engine_1g_func.sdc`` with the engine budgets scaled
by the period (``scan_out`` at 702 ps), and ``sdc/cluster_1g_func.sdc``, the
cluster's own with the period alone changed. The classes come from
``verify/path_classes.tcl`` and ``verify/path_classes.py``::

   make path-classes PATHS_LEVEL=eco PATHS_SDC_engine=sdc/engine_1g_func.sdc \
     PATHS_SDC_cluster=sdc/cluster_1g_func.sdc PATHS_DIR=build/verify/gap_1g_60 PATHS_SLACK_PS=60

Every endpoint with less than 60 ps of setup slack at the slow corner in func
mode is listed, sorted by class. The engine is timed alone, the top alone on
the engine's slow view, and both levels flat.

Results
-------

.. list-table:: Engine alone, 114 endpoints under 60 ps
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Worst path
   * - ``credit_ready`` into the credit port
     - 33
     - -3.0
     - ``credit_ready`` to ``u_credit.pending[11][0]``
   * - ``match_ready`` into the match queue
     - 77
     - -0.9
     - ``match_ready`` to ``u_queue.count[3]``
   * - table write to ``scan_out``
     - 1
     - +34.6
     - ``u_table_write.l2_data[124]`` to ``scan_out``
   * - match queue to ``match_valid``
     - 1
     - +56.8
     - ``u_queue.match_valid`` to ``match_valid``
   * - credit port to ``credit_valid``
     - 1
     - +58.5
     - ``u_credit.credit_valid`` to ``credit_valid``
   * - context store to the loop
     - 1
     - +58.5
     - ``u_store.g_context[1].full[1]`` to ``u_loop.l0_last``

.. list-table:: Top alone, 9 endpoints under 60 ps
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Worst path
   * - ``cluster_id`` to the taps' clock gates
     - 4
     - -7.8
     - ``cluster_id[0]`` to ``g_column[3].u_tap.u_clock_gate.u_icg/ENA``
   * - ``match_ready`` to station M3 and spare group 5
     - 4
     - +52.3
     - ``match_ready`` to ``spare_g5_flop_2/D``
   * - engine view ``scan_out`` to the cluster's ``scan_out``
     - 1
     - +57.9
     - ``u_engine7/scan_out`` to ``scan_out[7]``

.. list-table:: Flat, 37 endpoints under 60 ps
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst
     - Worst path
   * - ``cluster_id`` to the taps' clock gates
     - 4
     - -29.3
     - ``cluster_id[0]`` to ``g_column[3].u_tap.u_clock_gate.u_icg/ENA``
   * - ``match_ready`` to station M3 and spare group 5
     - 5
     - +30.8
     - ``match_ready`` to ``spare_g5_flop_2/D``
   * - ``cluster_id`` to station M3's records
     - 2
     - +43.3
     - ``cluster_id[0]`` to ``g_column[3].u_match.out_data[57]``
   * - inside one engine, context store to the queue's clock gates
     - 18
     - +56.0
     - ``u_engine1/u_store.g_context[0].full[1]`` to ``u_engine1/u_queue.g_entry[0].u_gate.u_icg/ENA``
   * - inside one engine, context store to the loop
     - 8
     - +58.5
     - ``u_engine3/u_store.g_context[1].full[1]`` to ``u_engine3/u_loop.l0_last``

No path between two engines through the stations, and no path of the loop's
SRAM reads, compare or priority select, comes within 60 ps.

Scan shift was not timed again. Its constraints, at 100 MHz, are the same in
both grades, and release 1.4's sign-off runs gave it 1.85 ns of setup slack
at the engine and hold equal to func mode's at both levels, so the shorter
functional period does not reach it.

Diagnosis
---------

- The 900 MHz engine left its loop and store paths with more than 56 ps at
  1.000 ns. Only the ready inputs miss, by 3 ps, because their budget shrinks
  with the period while the logic behind the pin does not.
- ``cluster_id`` reaches the taps' clock gates across the spine through the
  ingress's cluster compare. A clock gate is clocked ahead of its registers,
  and in flat timing the input counts from the mean arrival of all registers,
  the engines' included, so flat timing reads it 21 ps worse than the top
  alone.
- ``scan_out`` needs 224 ps in the engine and 684 ps in the top (flat timing
  of release 1.4, 780-ps budget), so a budget scaled to 702 ps would leave
  the top 18 ps. The grade's constraints give it 720 ps instead.

What followed
-------------

The plan (1 GHz speed grade) registers ``cluster_id`` at the ingress, leaves
the engine's RTL unchanged, and lets the flow repair the ready paths at the
new period. The check of the report's own inputs was seen to fail on a path
list with a malformed line and on one shorter than the session's count.
