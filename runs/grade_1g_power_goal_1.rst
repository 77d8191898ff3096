1 GHz power goal 1
==================

The chip's supply was planned for four 900 MHz clusters, so the 1 GHz
cluster must take at most the 900 MHz grade's 173.97 mW on the sign-off
workload. Until commit 7def65f the limits of ``cluster_1g`` held no goal on
``power_mw``: the figure was measured and recorded (release 2.1: 166.00 mW;
release 2.0: 183.24 mW), but a run above 173.97 mW would still have signed
off. Commit 7def65f takes the specification's limits of ``cluster_1g``
unchanged, now with the goal ``power_mw`` at most 173.97; nothing else in
them changed. This run signs off the 1 GHz cluster against that goal. No
RTL, constraint, flow or layout changed.

Build and commands
------------------

The 1 GHz grade was built from empty with the scripts of commit 7def65f
(``make GRADE=1g layout-grade``), beside the 900 MHz engine and cluster
(``make engine``, ``make cluster``), whose routed cluster is the frozen
reference of ``cluster_1g``. Then, sign-off command version 1.6d::

   signoff run signoff/engine_1g.toml -j 6 --release --out build/1g/signoff/engine_1g
   signoff run signoff/cluster_1g.toml -j 7 --release --out build/1g/signoff/cluster_1g
   signoff run signoff/cluster_1g.toml -j 6 --record --out build/1g/signoff/cluster_1g_record

The engine's run is the input of the cluster's (its report and views). The
sign-off command refuses ``--release`` and ``--record`` in one run, so the
cluster ran twice side by side on the same build: once with the release
bars, whose ``record`` check compares every figure with
``runs/signoff.csv``, and once with ``--record``, which wrote the cluster's
18 figures into that file. The file came out equal byte for byte to the
committed one, so it has no change in this commit.

Verdicts
--------

::

   SIGNOFF PASS engine_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cluster_1g: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cluster_1g: 30 passed; not applicable: antenna, rebuilt, faults, record   (the --record run)

The release run's ``goals`` and ``power`` items (from its report)::

   goals  bench_throughput_gbps  64 (at least 64)
   goals  power_mw               166 (at most 173.97)
   goals  die_area_um2           1.2338e+05 (at most 1.24e+05)
   power  total                  166 mW on the run test=workload, mode func, corner TT
   power  period/clk             the workload test=workload runs clk at 1 ns, and the mode func signs it off at 1 ns
   record                        20 of 20 items passed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Release 2.1
   * - Cluster power, sign-off workload
     - 165.999 mW (goal at most 173.97, 7.97 mW to spare)
     - 166.00 mW
   * - of it, the SRAMs and engines (macros)
     - 161.19 mW; each engine 20.15 mW from its own run
     - as this run
   * - Cluster setup / hold slack
     - +52.6 / +12.3 ps
     - +52.6 / +12.3 ps
   * - Engine setup / hold slack
     - +9.1 / +14.6 ps
     - +9.1 / +14.6 ps
   * - Throughput, workload
     - 64.000 Gb/s
     - 64.000 Gb/s

Every figure that both ``record`` checks compared equals the release 2.1
record. The 900 MHz grade, BENCH-DFA 2K and the project's own checks
(``make verify``) were not run here, since nothing they read changed.
