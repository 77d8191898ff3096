Release 1.4
===========

Release 1.4 is commit 8b2d55f. It gives bits 61:59 of the match record a
sequence number, made as an ECO in metal on the routed cluster of release
1.3 with its spare cells (plan, Engineering change: match sequence number;
run record Match sequence number ECO). The frozen RTL and scripts are those
of release 1.3, so ``make`` still rebuilds it; the RTL and testbench changes
are patches in ``eco/``. A fresh clone, with ``build/`` linked to an empty
folder, ran::

   make signoff SIGNOFF_ARGS="-j 9 --record"
   signoff run signoff/engine.toml -j 3 --release --out build/signoff_release/engine
   signoff run signoff/cluster.toml -j 3 --release --out build/signoff_release/cluster
   signoff run signoff/cluster_eco.toml -j 4 --release --out build/signoff_release/cluster_eco
   make handoff

The sign-off command was version 1.6d. ``make signoff`` rebuilt release 1.3,
signed it off, ran ``make verify`` and the spare check, then made the ECO,
signed it off and ran ``make verify-eco``. It took 1 hour 45 minutes
54 seconds and exited 0; release 1.3's steps took its first 62 minutes, and
a CI run shared the machine for 18 minutes of its first half hour. The
engine's and the cluster's release runs started once release 1.3's steps had
passed, beside the ECO's steps; the ECO's release run and ``make handoff``
started when ``make signoff`` had ended, beside each other.

The figures of every sign-off run equal those of the working builds from
which the README and the ECO's run record first took them, figure for
figure: ``--record`` wrote the engine's and the release 1.3 cluster's rows of
``runs/signoff.csv`` as the release 1.3 run had, and the ECO's rows as the
ECO's run record gives them. The ECO script printed the same group, chain,
net count and route figures.

Verdicts
--------

``make signoff``::

   SIGNOFF PASS engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat func slow: WNS 81.2 ps, TNS 0.0 ps, worst hold 41.5 ps
   flat func fast: WNS 322.2 ps, TNS 0.0 ps, worst hold 9.7 ps
   PASS  spare_groups  8 groups (plan 8) of 29 cells and 3 ties, 256 spare cells, 0 of 6212 registers beyond 45 um
   PASS  spare_groups  6 groups (plan 6) of 29 cells and 3 ties, 192 spare cells, 0 of 2038 registers beyond 45 um
   ECO spare group 5, 8.9 um from M3's valid register
   ECO 25 nets changed
   ECO route: overflow 0.0 edges 0 violations 0 setup 120.8944091796875 hold 13.094757080078125 tns 0.0
   SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, record
           note: nets_rerouted = 25, with no bound
   SCAN chains 8, flops 6467, 6467, 6467, 6470, 6467, 6467, 6467, 6465, edges 12940, misses 0
   RESET after 4 low and 8 high edges: east_valid 0, match_valid 0, west_credit[7] 0, west_credit[15] 0, west_credit[23] 0, west_credit[31] 0, match_data[59] 0, match_data[60] 0, match_data[61] 0
   flat func slow: WNS 81.7 ps, TNS 0.0 ps, worst hold 41.5 ps
   flat func typical: WNS 233.5 ps, TNS 0.0 ps, worst hold 25.2 ps
   flat func fast: WNS 321.5 ps, TNS 0.0 ps, worst hold 9.5 ps
   CLOCK PASS dfa_cluster slow / fast
   LATENCY PASS

The ECO's sign-off passed its ``frozen`` check (ports, pins, pin order,
outline and base layers unchanged), its goals (0 cells added, removed and
moved), equivalence with the resynthesized patched RTL, the testbench with
``+test=sequence`` on the RTL and on the netlist, and the three faults of the
counter, each caught by the testbench. ``--record`` wrote its rows to
``runs/signoff.csv``; the engine's and the release 1.3 cluster's rows did not
move from release 1.3.

The ``ECO`` lines are from the ECO script's log (``build/eco/logs/``); the
others are as ``make signoff`` printed them, with the two ``CLOCK PASS``
lines of each corner joined in one.

With ``--release``::

   SIGNOFF PASS engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cluster_eco: 32 passed; not applicable: antenna, rebuilt

They took 38 minutes (engine), 95 minutes (cluster) and 74 minutes (the ECO). Their ``record`` checks
compared every figure with the ``runs/signoff.csv`` that ``--record`` had
just written, the ECO's rows included, and passed.

``make handoff`` built every view of both levels and of the changed cluster
in 27 minutes 31 seconds and printed::

   GDS PASS build/cluster/final.gds: 8 x dfa_engine with 368027 cell instances and 180599 shapes of its own, as in build/engine/final.gds
   LIBERTY PASS dfa_engine_slow / typical / fast: clk and 238 ports timed
   VIEW PASS dfa_cluster_slow / typical / fast
   LIBERTY PASS dfa_cluster_slow / typical / fast: clk and 500 ports timed, 4 without arcs as allowed (match_data[59] match_data[60] match_data[61] scan_en)
   GDS PASS build/eco/final.gds: 8 x dfa_engine with 368027 cell instances and 180599 shapes of its own, as in build/engine/final.gds
   VIEW PASS eco/dfa_cluster_slow / typical / fast
   LIBERTY PASS dfa_cluster_slow / typical / fast: clk and 503 ports timed, 1 without arcs as allowed (scan_en)
   HANDOFF SDC PASS: 18 rows within 0.05 ps

The changed cluster's views time bits 61:59 of ``match_data``, which release
1.3's views leave without arcs, since there they are tied. Its views are
0.49 to 7.52 ps pessimistic at every port and corner after the guard of
0.5 ps, as release 1.3's are, and the engine's 0.49 to 2.79 ps; the new bits'
setup arcs are 1.44 to 1.53 ps pessimistic at the fast corner, within the
spread of the rest of ``match_data``. The hand-off SDC table's six rows of the
changed cluster equal its sign-off slack to 0.000 ps, for example +103.602
and +12.868 ps in func at the slow and the fast corner.

The picture of the ECO in its run record (``make
doc/images/eco_sequence.png``) was drawn from this run's routed DEF of the
changed cluster after the run.

Open
----

The README lists the sign-off reports' notes and the open items. One cluster
mutant survives in both cluster configurations (DR11). The reach of the spare
groups other than group 5 still rests on the kit's X1 tables and the flow's
wire estimate. The SRAM figures rest on a typical-only view and are
estimates.
