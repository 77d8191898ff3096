Release 1.1
===========

Release 1.1 is commit a7f397d. It changes the hand-off, not
the design: the engine and the cluster are built by the flow of release 1.0,
except that the engine's timing views now come from sign-off's parasitics and
are guarded port by port (run record Timing views without optimism), and every
hand-off SDC stands alone (run record Hand-off constraints). The RTL stays at
commit 2995723. A fresh clone, with ``build/`` linked to an empty folder, ran
these commands in turn::

   make signoff SIGNOFF_ARGS="-j 9 --record"
   signoff run signoff/engine.toml -j 9 --release
   signoff run signoff/cluster.toml -j 9 --release
   make handoff

``make signoff`` took 63 minutes 32 seconds of wall time, shared with other
runs on the machine, and exited 0.

Verdicts
--------

``make signoff``::

   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN chains 1, flops 6212, edges 12424, misses 0
   SCAN chains 8, flops 6467, 6467, 6467, 6467, 6467, 6467, 6467, 6465, edges 12934, misses 0
   RESET after 4 low and 8 high edges: credit_valid 0, match_valid 0
   RESET after 4 low and 8 high edges: east_valid 0, match_valid 0, west_credit[7] 0, west_credit[15] 0, west_credit[23] 0, west_credit[31] 0
   flat func slow: WNS 69.1 ps, TNS 0.0 ps, worst hold 42.7 ps
   flat func typical: WNS 219.6 ps, TNS 0.0 ps, worst hold 15.7 ps
   flat func fast: WNS 299.9 ps, TNS 0.0 ps, worst hold 4.9 ps
   flat scan_shift slow: WNS 5403.1 ps, TNS 0.0 ps, worst hold 42.7 ps
   flat scan_shift typical: WNS 5553.6 ps, TNS 0.0 ps, worst hold 15.7 ps
   flat scan_shift fast: WNS 5640.2 ps, TNS 0.0 ps, worst hold 4.9 ps
   CLOCK PASS dfa_engine slow / fast, dfa_cluster slow / fast
   LATENCY PASS

With ``--release``, which took 17 and 37 minutes::

   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their ``record`` checks compared every figure with the ``runs/signoff.csv``
that ``--record`` had just written, and passed.

``make handoff`` built all 26 views (13 for each level: GDS, LEF, netlist,
SPEF, an SDC for each mode and corner, and Liberty at three corners) in 23
minutes, most of it in the 24 timing sessions of the SDC check, one at a time.
The engine's views had been checked in its flow (``VIEW PASS dfa_engine_slow``,
``_typical`` and ``_fast``, each 0.49 to 2.43 ps pessimistic), and the hand-off
printed::

   GDS PASS build/cluster/final.gds: 8 x dfa_engine with 367145 cell instances and 178705 shapes of its own, as in build/engine/final.gds
   LIBERTY PASS dfa_engine_slow / typical / fast: clk and 238 ports timed
   VIEW PASS dfa_cluster_slow / typical / fast
   LIBERTY PASS dfa_cluster_slow / typical / fast: clk and 500 ports timed, 4 without arcs as allowed (match_data[59] match_data[60] match_data[61] scan_en)
   HANDOFF SDC PASS: 12 rows within 0.05 ps

The SDC table equals the one in the run record Hand-off constraints, and the
views' pessimism equals that of the run record Timing views without optimism,
0.49 to 6.14 ps at the cluster.

Figures against release 1.0
---------------------------

The engine's layout is that of release 1.0, and every engine figure is
unchanged. The cluster's flow reads the engine's slow view and its register
insertion, which the new parasitics moved from 240.2 to 238.8 ps, so the
cluster was built again. ``--record`` changed these rows of
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cluster setup slack
     - +81.8 ps
     - +87.9 ps
   * - Cluster hold slack
     - +15.1 ps
     - +15.5 ps
   * - Cluster power on the workload
     - 173.55 mW
     - 173.59 mW
   * - Top cells, synthesized and placed
     - 4,888, 8,855
     - 4,890, 8,815
   * - Top cell area
     - 1,260.38 um2
     - 1,260.46 um2
   * - Cluster signal wire
     - 141,890 um
     - 141,804 um
   * - Flat timing, setup (slow) and hold (fast)
     - +62.5, +13.2 ps
     - +69.1, +4.9 ps
   * - Flat timing at the typical corner
     - not run
     - +219.6, +15.7 ps

Static IR drop (0.43% and 1.38%), the die areas, throughput (57.606 Gb/s),
the mutant figures (engine 100%, cluster 96.7% with one survivor, DR11) and
the latencies did not change.

Flat hold at the fast corner fell from +13.2 to +4.9 ps. Its worst path runs
from the egress register to ``east_data[61]``, whose 0-ps minimum output delay
counts from the register nearest the mean of both levels' registers, an
engine register in flat timing. The cluster's own sign-off, which counts from
a top register, reads +15.5 ps. Release 1.2 aims the egress's clock line at
the mean (run record Cluster stations at their places).

Open
----

The sign-off reports' notes are listed in the README. One cluster mutant
survives (DR11). The SRAM figures rest on a typical-only view and are
estimates.
