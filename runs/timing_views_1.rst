Timing views without optimism
=============================

Release 1.0 delivered Liberty views of both levels that a chip could not use
without margin. With a chip's 5% cell derate, the cluster's view read input hold
up to 20.1 ps optimistic and its latest outputs up to 15.1 ps early against flat
timing (run record Hand-off views), and the typical views had never been
compared. This run found the two causes, removed the first and measured the
second port by port, and now writes every view so that it is pessimistic at
every port and corner.

Causes
------

We repeated the comparison with a check of its own (``verify/view_ports.tcl``,
``verify/view_compare.py``). One session reads the level as sign-off does, the
other a one-instance wrapper around its view. Both get the functional
constraints' clock, uncertainty, 5% derates, driver (``BUFx4_ASAP7_75t_R``) and
loads, and every data port an external delay of 0 against ``clk``. Each port's
setup and hold slack through the view must then be at most its slack in the
level's own session. On release 1.0's views the check printed, at the slow
corner::

   group            dir    check ports least (ps)  most (ps)  worst port
   east_data        output hold    128       9.66      14.96  east_data[123]
   east_data        output setup   128     -16.10     -10.18  east_data[63]
   rst_n            input  hold      1     -19.89     -19.89  rst_n
   west_tag         input  hold     48     -20.09      -7.61  west_tag[46]
   VIEW FAIL v1.0 cluster slow: 502 faults

A negative figure is optimism. The worst port was 23.3 ps optimistic at the slow
corner, 19.7 ps at the typical and 25.1 ps at the fast one (``west_credit``
setup). The engine's release 1.0 views were up to 5.7 ps optimistic.

- Extraction. The views were written from the router's own extraction, which
  is another engine than sign-off's. It gave the cluster's clock trunk 22.2 fF
  against sign-off's 24.2 fF, and the root and east trunk buffers 76.2 and
  49.1 ps against 82.3 and 54.1 ps, so the view's clock reached the port
  registers early. The engine's view had the same fault on a smaller scale. We
  now extract both routed levels with the open timer and the kit's rules and
  via resistances (``flow/common/extract.tcl``). Its SPEF of the engine and of
  the cluster equalled sign-off's own line for line, apart from the header, so
  the views, the hand-off SPEF and sign-off read the same wires.
- Derates. The timing-model writer derates the setup, hold, pulse-width and
  period arcs by the session's derates, and writes the delay arcs nominal, with
  the early clock-to-output times in a second group. Read with the chip's own
  cell derate on the delays and no check derate, as the cluster reads the
  engines' views, nothing is counted twice or left out. Release 1.0's record
  took the derated check arcs for margin that the writer added.
- The clock pin. The view models ``clk`` as a lumped pin of 7.76 fF at the
  engine, where sign-off's SPEF gives the whole net 5.58 fF. The driver in the
  chip's session charges it more slowly, so the view's clock arrives late by
  about 1.5 to 2 ps at every port, which makes input setup and output hold
  optimistic by that much.

Guard
-----

After the extraction fix the views were within 1.7 ps of the engine's own
timing and within 5.1 ps of flat timing, still optimistic on some ports at
every corner. ``flow/common/view_guard.py`` now reads each port's two slacks and
moves that port's tables by the optimism and a guard of 0.5 ps: the setup or
hold constraint up, or the late or the early clock-to-output group up or down,
divided by the chip's derate of 1.05 or 0.95. The engine's flow and
``make handoff`` then measure the moved view again and stop unless every port is
pessimistic. The engine's views are guarded against the engine's own routed
database and SPEF, the cluster's against flat timing of both levels' hand-off
netlists and SPEF files, at the slow, typical and fast corner.

The figures below come from the engine of release 1.0 with its views written
anew, and the cluster built again on those views, by the flow of commit a340618.
A figure is the smallest and the largest pessimism over all ports and both
checks, in ps.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.0 views
     - From sign-off's parasitics, before the guard
     - Delivered
   * - ``dfa_engine_slow``
     - -5.67 to +7.32
     - -1.54 to +2.43
     - +0.49 to +2.43
   * - ``dfa_engine_typical``
     - -4.05 to +4.73
     - -1.66 to +2.38
     - +0.50 to +2.38
   * - ``dfa_engine_fast``
     - -2.92 to +3.40
     - -1.50 to +2.10
     - +0.49 to +2.10
   * - ``dfa_cluster_slow``
     - -23.31 to +25.11
     - -5.13 to +6.14
     - +0.49 to +6.14
   * - ``dfa_cluster_typical``
     - -19.68 to +21.34
     - -4.85 to +5.67
     - +0.49 to +5.67
   * - ``dfa_cluster_fast``
     - -25.10 to +20.39
     - -3.70 to +4.19
     - +0.49 to +4.19

The check of the delivered cluster view at the slow corner printed, in part::

   east_credit      input  hold     32       0.49       0.64  east_credit[6]
   east_credit      input  setup    32       0.50       6.14  east_credit[15]
   east_data        output hold    128       0.50       0.50  east_data[104]
   east_data        output setup   128       1.86       1.91  east_data[57]
   west_tag         input  hold     48       0.50       1.52  west_tag[46]
   VIEW PASS dfa_cluster_slow

The check failed on each view before the guard (``VIEW FAIL dfa_engine_slow
unguarded: 238 faults``, ``VIEW FAIL dfa_cluster_slow unguarded: 480 faults``,
and likewise at the other corners), and on every release 1.0 view.

Pessimism by port group
-----------------------

The release run of 1.1 (run record Release 1.1) built the views again from a
clean clone and gave the same figures. The tables below are from its view
checks (``build/engine/views/ports/check_CORNER.txt`` and
``build/handoff/scratch/ports/check_CORNER.txt``). Each cell gives the least
and the most pessimism over the group's ports, in ps: how much lower a port's
slack is through the view than in the level's own timing. No figure is below
0.49 ps.

.. list-table:: Pessimism of ``dfa_engine_CORNER.lib`` by port group (ps)
   :header-rows: 1

   * - Port group
     - Check
     - Slow
     - Typical
     - Fast
   * - ``chunk_context``
     - input hold
     - 2.0
     - 2.0
     - 1.8
   * - ``chunk_context``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``chunk_data``
     - input hold
     - 1.7 to 2.0
     - 1.7 to 2.0
     - 1.6 to 1.9
   * - ``chunk_data``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``chunk_first``
     - input hold
     - 2.0
     - 2.0
     - 1.9
   * - ``chunk_first``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``chunk_flow``
     - input hold
     - 2.0
     - 2.0
     - 1.8
   * - ``chunk_flow``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``chunk_last``
     - input hold
     - 2.0
     - 2.0
     - 1.8
   * - ``chunk_last``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``chunk_offset``
     - input hold
     - 2.0
     - 2.0
     - 1.8
   * - ``chunk_offset``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``chunk_valid``
     - input hold
     - 2.0
     - 2.0
     - 1.9
   * - ``chunk_valid``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``chunk_write``
     - input hold
     - 2.0
     - 2.0
     - 1.9
   * - ``chunk_write``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``credit_context``
     - output hold
     - 0.5
     - 0.5
     - 0.5
   * - ``credit_context``
     - output setup
     - 2.2
     - 2.1
     - 2.0
   * - ``credit_ready``
     - input hold
     - 2.0
     - 2.0
     - 1.9
   * - ``credit_ready``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``credit_valid``
     - output hold
     - 0.5
     - 0.5
     - 0.5
   * - ``credit_valid``
     - output setup
     - 2.1
     - 2.1
     - 1.9
   * - ``match_data``
     - output hold
     - 0.5
     - 0.5
     - 0.5
   * - ``match_data``
     - output setup
     - 2.2 to 2.4
     - 2.1 to 2.4
     - 2.0 to 2.1
   * - ``match_ready``
     - input hold
     - 2.0
     - 2.0
     - 1.9
   * - ``match_ready``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``match_valid``
     - output hold
     - 0.5
     - 0.5
     - 0.5
   * - ``match_valid``
     - output setup
     - 2.3
     - 2.1
     - 1.9
   * - ``rst_n``
     - input hold
     - 2.0
     - 2.0
     - 1.9
   * - ``rst_n``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``scan_in``
     - input hold
     - 2.0
     - 2.0
     - 1.8
   * - ``scan_in``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``scan_out``
     - output hold
     - 0.5
     - 0.5
     - 0.5
   * - ``scan_out``
     - output setup
     - 2.0
     - 2.2
     - 1.9

.. list-table:: Pessimism of ``dfa_cluster_CORNER.lib`` by port group (ps)
   :header-rows: 1

   * - Port group
     - Check
     - Slow
     - Typical
     - Fast
   * - ``cluster_id``
     - input hold
     - 1.4
     - 1.4
     - 1.4
   * - ``cluster_id``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``east_credit``
     - input hold
     - 0.5 to 0.6
     - 0.5 to 0.6
     - 0.5 to 0.6
   * - ``east_credit``
     - input setup
     - 0.5 to 6.1
     - 0.5 to 5.7
     - 0.5 to 4.2
   * - ``east_data``
     - output hold
     - 0.5
     - 0.5
     - 0.5
   * - ``east_data``
     - output setup
     - 1.9
     - 1.7 to 1.8
     - 1.4
   * - ``east_tag``
     - output hold
     - 0.5
     - 0.5
     - 0.5
   * - ``east_tag``
     - output setup
     - 1.9 to 1.9
     - 1.7 to 1.8
     - 1.4 to 1.5
   * - ``east_valid``
     - output hold
     - 0.5
     - 0.5
     - 0.5
   * - ``east_valid``
     - output setup
     - 1.9
     - 1.7
     - 1.5
   * - ``match_data``
     - output hold
     - 0.5
     - 0.5
     - 0.5
   * - ``match_data``
     - output setup
     - 1.8 to 1.9
     - 1.6 to 1.7
     - 1.4
   * - ``match_ready``
     - input hold
     - 1.5
     - 1.4
     - 1.2
   * - ``match_ready``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``match_valid``
     - output hold
     - 0.5
     - 0.5
     - 0.5
   * - ``match_valid``
     - output setup
     - 1.9
     - 1.8
     - 1.4
   * - ``rst_n``
     - input hold
     - 1.5
     - 1.5
     - 1.4
   * - ``rst_n``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``scan_in``
     - input hold
     - 0.5 to 1.5
     - 0.5 to 1.5
     - 0.5 to 1.4
   * - ``scan_in``
     - input setup
     - 0.5 to 3.4
     - 0.5 to 3.3
     - 0.5 to 3.0
   * - ``scan_out``
     - output hold
     - 0.5 to 0.8
     - 0.6 to 1.1
     - 0.9 to 1.2
   * - ``scan_out``
     - output setup
     - 2.7 to 3.3
     - 2.1 to 2.8
     - 1.4 to 1.8
   * - ``west_credit``
     - output hold
     - 0.5
     - 0.5
     - 0.5
   * - ``west_credit``
     - output setup
     - 1.7 to 2.1
     - 1.9 to 2.0
     - 1.5 to 1.7
   * - ``west_data``
     - input hold
     - 1.5
     - 1.5
     - 1.4
   * - ``west_data``
     - input setup
     - 0.5
     - 0.5
     - 0.5
   * - ``west_tag``
     - input hold
     - 0.5 to 1.5
     - 0.5 to 1.5
     - 0.5 to 1.4
   * - ``west_tag``
     - input setup
     - 0.5 to 0.6
     - 0.5 to 0.6
     - 0.5
   * - ``west_valid``
     - input hold
     - 1.5
     - 1.5
     - 1.4
   * - ``west_valid``
     - input setup
     - 0.5
     - 0.5
     - 0.5

Effect on the cluster
---------------------

The cluster's flow and sign-off read the engines' views, and the top's tree aims
at the engine's register insertion, which the new parasitics moved from 240.2 to
238.8 ps at the slow corner. We built the cluster again on the new views and ran
sign-off's timing group on it (``--only timing``): setup +87.9 ps (release 1.0
+81.8), hold +15.5 ps at the fast corner (+15.1) and +48.2 ps at the slow one
(+48.6). The full sign-off of both levels is in the release run.

Not checked
-----------

Only the specification's driver and loads were measured. The scan shift mode
has no timing view. All figures rest on the SRAM's typical-only view and are
estimates.
