Flat timing across both levels
==============================

The flat timing check (``make verify-flat``) reads the cluster's netlist and the engine's netlist,
links ``dfa_cluster`` with the engine as its eight hierarchical instances, and reads the
cluster's parasitics and the engine's once for each instance by path (``u_engine0`` to
``u_engine7``). Each mode's cluster constraints are applied with propagated clocks, one corner a
session, and the SRAMs get the engine's 10% derate. Both levels' netlists and parasitics are
those that their sign-off runs wrote (``build/signoff/engine`` and ``build/signoff/cluster``,
``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef``, which hold the same values
because the kit has one set of rules). The figures are estimates because the SRAM has only a
typical view.

Timing closes at both corners in both modes. The check fails on the engine's port budgets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Worst boundary setup (ps)
     - Worst boundary hold (ps)
     - Budget misses
   * - func, slow
     - +84.7
     - 0
     - +25.5
     - +147.7
     - +80.7
     - 18
   * - func, fast
     - +289.2
     - 0
     - +7.7
     - +380.1
     - +44.9
     - 9
   * - scan_shift, slow
     - +5448.7
     - 0
     - +25.5
     - +5504.8
     - +80.7
     - 15
   * - scan_shift, fast
     - +5669.7
     - 0
     - +7.7
     - +5714.1
     - +44.9
     - 16

The per-engine setup and hold on paths into and out of each engine, the per-pin budget figures
and the worst paths are in ``build/verify/flat/MODE_CORNER/``. An engine pin's times count from
the mean clock arrival at that engine's registers, 461.6 to 466.2 ps at the slow corner.

Budget misses
-------------

- ``match_ready`` behind a station. The match station of column *j* gives engine *j* its ready
  from the valid of engine *j*\+4 and the other way round, through 315 to 426 ps of top logic at
  the slow corner. With the engine's budgets (``match_valid`` out at 555 ps, ``match_ready`` in at
  667 ps) such a path has 111 ps in the top. Taken with the launching engine at its budget, the
  ready arrives at up to 946.9 ps against 667 ps (``u_engine3``, from ``u_engine7``). In the
  flat design these paths keep at least +147.7 ps of slack, because the engine drives
  ``match_valid`` about 245 ps after its clock, far inside its budget. Engine 7 shows no such
  path as its worst one, so the check saw seven of the eight.
- The top after ``match_valid``. The station needs up to 644.3 ps after the engine pin before its
  own registers, against 555 ps, in five of the eight placements (``u_engine3`` needs 536.6 ps).
- ``scan_out``. The top's wire from each engine's ``scan_out`` to the cluster's ``scan_out`` port
  comes on top of the cluster's own output delay (445 ps in func, 4,000 ps in shift), and so
  needs up to 635.9 ps in func and 4,190.9 ps in shift, against the engine's 555 and 4,000 ps.
  The two engines of column 0 meet it (514.6 ps).
- In scan shift the ``match_ready`` path above meets 4,000 ps out and 4,000 ps in, which leave
  the top no time at all.

Every input budget other than ``match_ready`` holds in all eight placements, with the worst
direct arrival 637.8 ps for ``match_ready`` and 461.4 ps for ``rst_n`` at the slow corner. No
engine output arrives later than 271.7 ps after its clock against the 521 ps its budget allows.

The fix lies with the station's ready or with the split of the budgets, and with the scan-out
budget of the engine or of the cluster. The check is left failing until one of them changes.

Bad input
---------

``make verify-bad`` times the functional mode at the slow corner with
``tests/cases/cluster_func_uncertainty.sdc``, the cluster's constraints with 300 ps of setup
uncertainty. The check failed with 53 misses, among them::

   flat func slow: WNS -180.3 ps, TNS -80260.7 ps, worst hold 25.5 ps
   MISS setup slack -180.3 ps
   FLAT FAIL func slow: 53 misses

The real design fails on its budgets alone, as listed above.

Not checked
-----------

Only the worst path through each engine input is examined for a start in another engine. The
typical corner was not timed.
