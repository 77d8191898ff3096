Cluster stations at their places
================================

The routed cluster of release 1.0 had every station of the top free inside the
spine. The bus plan measured the ingress spread from 27.8 to 150.0 um, R0 at
123.5 um, the match stations about one column east of their engines, the
credit forward registers in column 1, and P1, P2 and the egress within 21 um
of each other at the east end, where their hops took 118 and 175 hold
buffers. The pass-through pins on the east edge stood apart from their west
partners, 78 of the 177 on another layer, and 14 of the 32 credit pins.

We fenced every station at the place that the plan now derives (doc/plan.rst,
Stations), mirrored the east pins onto their west partners, put the clock
gates that copy into each other on shared delay lines, and restitched the
top's chain segments along the clock tree. The RTL, constraints, the 0-ps
minimum port budgets and the engine views are those of release 1.0. Every run
below is the cluster flow in a work tree on the release's synthesized netlist
(``make build/cluster/final.odb THREADS=4``, then ``make floorplan-cluster
cluster-reports bus-plan cluster-congestion``).

Changes
-------

- ``flow/cluster/stations.tcl`` lists the fences: instance patterns, x span
  from the die's west edge, its centre, its east edge or a column's west edge,
  and the spine bands. ``floorplan.tcl`` makes an exclusive region and a group
  for each one and adds the registers and clock gates that the patterns match.
  The scan swap makes every flop anew, so ``scan_swap.tcl`` puts the swapped
  flops back into their groups by name.
- The router puts each buffer it adds into the group of the cell it serves.
  ``release_fences`` (``setup.tcl``) takes every cell that no station pattern
  matches out of the groups before each legalizing step, so the buffers go to
  the free rows. Without it the first run ended with 801 hold buffers inside
  the ingress fence (79% full) and 1,892 added cells in the fences.
- ``place_spine_pins`` mirrors every ``west_*`` port onto its ``east_*``
  partner (``set_io_pin_constraint -mirrored_pins``).
- ``clock_tree.tcl`` gives the gates of P1, P2 and the egress one delay line,
  and the head and tail gates of each match station one line.
- ``tree_repair.tcl`` restitches each top segment along the tree with
  ``flow/common/scan_reorder.tcl``, from the output of the ``scan_in`` port's
  buffer to the engine's ``scan_in``, and never ends a segment on a flop that
  drives an engine pin. The script now takes ``INSTANCE/PIN`` ends and an
  optional command that vets the last flop. The engine sets neither, so its
  chain is ordered as before. In run 5 the connections between clock leaves
  fell from 511 to 98 over the eight segments, and their flop-to-flop length
  grew from 3.3 to 3.9 mm.
- ``flow/check_floorplan.tcl`` gains the items ``stations`` and
  ``pin_pairs``, with the bad cases ``cluster_station_moved`` and
  ``cluster_pin_pair``.

Judged at placement and global route
------------------------------------

The placed design of the last run has 6,401 top cells against the release's
6,152, 209 more of them repair buffers on the longer hops. Its ideal-clock
slack is +119.4 ps setup and +21.3 ps hold (release +232.2 and +41.5 ps). The
wires per cut (``build/cluster/6_cuts.rpt``) are 273 to 335 west of column 3
and 428 at the column 3 centre, 305 of those on M4 and M6 against 656 derated
tracks, where P1, P2 and the egress meet the chunk bus::

   cut x  136.84 um: M2 105, M4 142, M6 88, 335 wires
   cut x  316.55 um: M2 123, M4 193, M6 112, 428 wires

The global route of the placed design (``make cluster-congestion``) ended
without overflow, as the release's did, but its first pass left 40,810 tracks
of overflow against 1,072, and the rip-up rounds cleared them. Its tightest
area is 87% full, at the west edge of the column 3 tap fence (release 86%),
and it is 165.1 mm long against 153.0 mm. After repair on the routes the flow
reported +67.4 ps setup and +12.1 ps hold (release +50.0 and +15.0 ps).
Detailed routing left 0 violations.

Runs
----

Each run kept the previous one's changes. Run 5 moved the east fences to count
from column 3 and narrowed the collectors, because on the 82.08-um stand-in
engine that places the cluster in a clean checkout P2, the east credit
register and the egress overlapped and collector 3 left the die. The stand-in
placement was then run in a scratch build (``make BUILD=/tmp/x12/sb
cluster-place floorplan-cluster``) and met every floorplan target. A second run of run 5 gave the same
``final.def``. Runs 6 to 12 below changed only the clock tree and repair.

.. list-table::
   :header-rows: 1
   :widths: 40 12 10 10 14 14

   * - Run
     - Top cells
     - Hold buffers
     - Repair buffers
     - Cell area (um2)
     - Setup, hold fast (ps)
   * - release 1.0 (cluster sign-off 3 layout)
     - 8,855
     - 1,652
     - 1,665
     - 1,284.6
     - +87.9, +15.1
   * - 1: fences and pin pairs
     - 9,029
     - 1,561
     - 1,922
     - 1,313.7
     - +72.7, +14.2
   * - 2: added buffers out of the fences, west fences in one band
     - 8,945
     - 1,450
     - 1,949
     - 1,298.9
     - +72.9, +7.9
   * - 3: segments restitched along the tree
     - 8,671
     - 1,140
     - 1,984
     - 1,271.9
     - +92.6, +5.9
   * - 4: match gates on one line
     - 8,480
     - 987
     - 1,967
     - 1,265.0
     - +84.2, +4.1
   * - 5: east fences from column 3
     - 8,537
     - 1,100
     - 1,914
     - 1,267.3
     - +67.7, +10.4

Top cells and cell area leave out the engines, taps and fill. Buffers are
counted by the names and source marks that the flow gives them, in
``final.odb``. Slack is the flow's final report (``make cluster-reports``,
extracted parasitics), func mode, setup at the slow corner and hold at the
fast one. Runs 4 and 5 differ by 113 hold buffers although their fences
moved only at the east end. Each delay line lands within a stage (about
25 ps) of its target, and the ports and the match stations pay for that in
hold: in run 5 the pass-through branch and column 0's match branch came out
16.4 ps late, in run 4 the pass-through branch 6.7 ps early.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Run 5
   * - Top placed cells
     - 8,855
     - 8,537
   * - Cell area of the top
     - 1,284.6 um2
     - 1,267.3 um2
   * - Hold buffers, all
     - 1,652
     - 1,100
   * - Hold buffers by bus: chunk, pass, match, credit, reset
     - 926, 293, 82, 1, 6
     - 622, 147, 151, 139, 29
   * - Repair buffers, all
     - 1,665
     - 1,914
   * - Repair buffers by bus: chunk, pass, match, credit, reset
     - 968, 992, 193, 194, 41
     - 1,047, 1,081, 374, 208, 28
   * - Port buffers, clock tree buffers
     - 454, 212
     - 494, 154
   * - func setup slack, slow and fast
     - +87.9, +330.3 ps
     - +67.7, +312.1 ps
   * - func hold slack, slow and fast
     - +49.4, +15.1 ps
     - +44.5, +10.4 ps
   * - scan_shift setup slack, slow and fast
     - +5,421.9, +5,672.2 ps
     - +5,401.7, +5,646.1 ps
   * - scan_shift hold slack, slow and fast
     - +49.4, +15.1 ps
     - +44.5, +10.4 ps
   * - Routed wire of all buses
     - 122.7 mm
     - 132.9 mm

The bus figures are ``make bus-plan``, which counts a buffer once in every bus
whose nets it sits on. The release column is the same target run on the
release's ``final.odb``. The worst setup path is the one the release had, from
the static ``cluster_id`` input to the clock gate of tap 3, and it lost 20 ps.

The top lost 318 cells and 17.3 um2. Traced from each hold buffer to the
register it serves, hold buffers fell by 552: 250 on the pass hops, which now
sit on one branch, 349 on shift connections and 309 at the west port, against
135 new ones at the east credit port, 187 at the egress and match outputs,
and 18 more at the match stations' inputs. Repair buffers rose by 249, on the
longer hops that the stations now span: the ingress drives the chunk bus from
the west edge, the records travel three full column hops from M0 to M3, and
the credit lanes two hops of about 160 um.

Hold paths at the fast corner
-----------------------------

The hold paths were read with the flow's constraints on the tree stage, before
any hold repair, and on the routed database with extracted parasitics. Both
modes give the same hold slack, because they differ only in the period and in
``scan_en``. The worst path of each class on the tree stage of run 5, func
mode::

                                                     fast     slow
   west port to ingress (west_tag)                  -38.4    -58.9
   east port to credit forward east                 -22.7    -30.9
   reset port to R0                                 -37.9    -57.8
   match_ready to M3                                 -8.1    +11.3
   egress to east port                              +22.9    +68.9
   P1 to P2                                         +13.9    +39.9
   P2 to egress                                     +39.7    +97.9
   M0 to M1                                         +54.1   +114.1
   shift connections into the taps                   -4.9     +9.9
   shift connections into the match stations        -4.2    +16.6

We see three classes:

- Port registers against the mean-arrival reference. Every port budget counts
  from the registers' mean clock arrival, and the hold check takes the early
  arrival of the reference register against the late arrival of the port
  register. On ``west_tag[22]`` the reference register
  (``u_credit_forward_west.lane_credit[14]``) is clocked at 247.9 ps and the
  ingress register at 285.4 ps, so with a 0-ps minimum input delay and a
  12.8-ps port buffer the path misses by 38.4 ps before repair. The ingress
  (610 buffers), the east credit register (135), R0 and M3's ready input (8),
  the egress outputs (141) and the match outputs (46) hold 940 of the 1,100
  hold buffers. The outputs meet at the tree stage and take their buffers on
  the routes, where their slack falls under the 10-ps margin, more of them the
  earlier their branch lands. In the release this class held 919 buffers at
  the ingress alone.
- Neighbouring registers on different clock-gate branches. P1 to P2 and P2 to
  the egress took 101 and 155 buffers in the release, and the tail-to-head
  moves of the match FIFOs 159 in run 3. On a shared line pessimism removal
  credits 25.9 to 26.8 ps on these hops, against 18.0 ps where the lines part
  at the column node, and they took 6 buffers in run 5. The hops from one
  column to the next part at the trunk and keep over 50 ps through their
  90 um of wire. The route-stage repair still put 100 buffers on the match
  stations' inputs, on the records from the engines and the ``cluster_id``
  bits that the stations insert, whose tree-stage slack is +16.1 ps and more.
- Shift connections along the chain. The release had 383 buffers on scan
  inputs, and run 2 had 357, 169 of them between the tail and head registers
  of the match stations. After the restitch 34 remain.

Port registers and delay cells
------------------------------

Runs 6 to 12 went on from run 5 at the port class. The reference register's
early arrival and the port register's late one differ by 12 to 13% of the
insertion, about 65 ps at the slow corner and 34 ps at the fast one, and
sign-off's clock check keeps every register on a port path within 5% of the
period (55.5 ps) of the mean. No clock placement inside that window meets
the input holds on its own, so we moved the port registers as far as the
window allows and let repair take the rest with fewer cells.

- ``clock_tree.tcl`` finds the registers that capture the west, east credit
  and reset inputs (``get_fanout -endpoints_only`` from those ports: the 177
  ingress registers, the 32 of the east credit forward register and R0) and
  gives them lines of their own, aimed ``CLUSTER_EARLY_PORT_REGISTERS`` (40 ps)
  ahead of the top registers' mean at the slow corner. The pass-through line,
  whose egress drives the east port, is aimed at the mean
  (``CLUSTER_LATE_PORT_REGISTERS`` = 0). Aiming it 20 ps late (run 8) moved
  the mean with it, since it clocks a quarter of the top's registers, and
  left the east credit input at -7.6 ps after routing.
- Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
  which the flow otherwise bars, after the tree and on the routes. It then
  resized the ingress's port buffers to delay cells and added one cell where
  it had added two or three buffers.

In run 12 the ingress stands 36.6 ps ahead of the mean at the slow corner,
where sign-off allows 55.5 ps. Before repair its worst input hold went from
-38.4 ps (run 5) to -11.1 ps at the fast corner. The flow's counts, in
``final.odb``:

.. list-table::
   :header-rows: 1

   * - Run
     - Top cells
     - Hold cells
     - of them delay cells
     - Setup, hold (flow, ps)
   * - release 1.0
     - 8,855
     - 1,652
     - 0
     - +87.9, +15.1
   * - 5
     - 8,537
     - 1,100
     - 0
     - +67.7, +10.4
   * - 12: 40 ps ahead of the mean, delay cells for hold
     - 7,958
     - 485
     - 472, and 176 port buffers resized
     - +75.5, +13.0

The sign-off command's timing group on run 12 (``--only timing``) passed with
setup +79.4 ps, hold +12.1 ps at the fast corner, and the ingress 36.6 ps from
the mean in the port skew item (0 of 510 port registers over). These runs
still used release 1.0's engine views.

On release 1.1's views
----------------------

The flow of run 12, merged with release 1.1 (commit 31653d0), built the
cluster again on release 1.1's engine views, whose register insertion is
1.4 ps lower. The engine's own flow reran its tree repair and routing stages,
whose scripts changed, and gave the same ``final.def`` byte for byte. On the
cluster:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 views, this flow
   * - Top placed cells
     - 8,855
     - 7,953
   * - Hold cells in the top (delay cells among them)
     - 1,652 (0)
     - 479 (471)
   * - Repair buffers (``rebuffer`` and ``load_slew``)
     - 1,651
     - 1,917
   * - Hold cells on the buses: chunk, pass, match, credit, reset
     - 926, 293, 82, 1, 6
     - 284, 30, 93, 46, 16
   * - Sign-off timing group: setup, hold (fast), port skew (slow)
     - +81.8, +15.1, 14.4 ps
     - +104.4, +9.3, 25.0 ps
   * - Flat timing: setup (slow), hold (fast)
     - +62.5, +13.2 ps
     - +83.8, +9.9 ps

The hold figures fell by 5.8 ps in the cluster's sign-off and by 3.3 ps in
flat timing, and stay positive at every corner. The sign-off timing group ran
with ``--only timing`` on this route (``build/so_c12``), and flat timing with
the engine of release 1.1 and that run's netlist and parasitics. The full
sign-off of both levels is in the release run of 1.2.

Checks
------

``make floorplan-cluster`` on the placed database of run 5 gave 0 missed
targets, among them::

   PASS  pin_pairs  209 east pins, 0 unlike their west partner (y, y, width, layer)
   PASS  stations  2038 station registers, 0 outside their span by over 2 um
   PASS  scan_chains  8 chains (want 8), 2038 of 2038 scan flops on a chain

``make floorplan-bad`` passed all 23 cases. The two new ones failed their own
target alone::

   cluster_pin_pair: FAIL  pin_pairs  209 east pins, 1 unlike their west partner (y, y, width, layer) {east_data[5]:160944/160968/84/M4:160752/160776/84/M4}
   cluster_station_moved: FAIL  stations  2038 station registers, 126 outside their span by over 2 um {g_column\[1\].u_match.head_valid$_DFF_P_:259.12} ...

The stations item reads its spans from the engine columns, so three cases had
to change to stay on their own target. ``cluster_channels`` and
``cluster_column_overlap`` now move the registers of a column's stations with
its engines, and ``cluster_pin_layer`` puts ``match_ready`` on M5 in place of
``west_valid``, whose partner would now differ too.

Sign-off slack and electrical
-----------------------------

The sign-off command's slack and electrical checks ran once, on run 4's
``final.def`` (``signoff run signoff/cluster.toml --only slack,electrical -j 4``
with ``--out`` a scratch folder), and passed::

   PASS  electrical   13 of 13 items passed, 124 s
   PASS  slack        36 of 36 items passed, 125 s
   figures: period_ns=1.111 setup_slack_ns=0.084219 hold_slack_ns=0.003412

Cluster sign-off 3 gave +81.8 ps setup and +15.1 ps hold. The worst hold of
run 4 was ``west_data[108]`` into the ingress at the fast corner, +3.4 ps, where
the flow's report read +4.1 ps. The release's ingress paths ended at +33.4 ps,
because their buffers were sized on the tree stage for registers up to 150 um
from the port and the routes then added delay. At the port the same repair
stops near its 10-ps margin (+9.5 ps on the route estimate in run 4), and
extraction took another 5.4 ps off these short paths. In run 5 the ingress
paths end at +10.9 ps in the flow's report. Run 5 was not given to the
sign-off command, so its slack rests on the flow's reports alone.

Scan shift
----------

The restitched chains of run 5 shift through (``make
build/verify/scan/cluster/scan.log``, 9 min 48 s)::

   SCAN chains 8, flops 6467, 6467, 6467, 6467, 6467, 6467, 6467, 6465, edges 12934, misses 0
   SCAN PASS

What was not run
----------------

The engine flow, the full sign-off, the early constraint check, flat timing,
the reset simulation and the latency count were not run, and the sign-off
checks ran on run 4 only. doc/bus_plan.rst, the README and the table of runs
still give the release's figures.

Before and after, release 1.1 against release 1.2
-------------------------------------------------

Both columns are clean release runs: release 1.1 (commit a7f397d, the stations
free) and release 1.2 (commit 728b0f2, this flow), on the same engine and the
same engine views. Slack is the cluster's sign-off and flat timing of both
levels (``make verify``), in ps, both modes at the slow and the fast corner.
Buffers by bus are ``make bus-plan`` on each run's ``final.odb``, which counts
each buffer on a bus's nets; the totals are counted over the whole top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top placed cells
     - 8,815
     - 7,953
   * - Hold cells in the top (delay cells among them)
     - 1,586 (0)
     - 479 (471)
   * - Hold cells on the buses: chunk, pass, match, credit, reset
     - 973, 177, 18, 2, 13
     - 284, 30, 93, 46, 16
   * - Repair buffers in the top
     - 1,667
     - 1,917
   * - Repair buffers on the buses: chunk, pass, match, credit, reset
     - 989, 1,023, 154, 219, 42
     - 1,055, 1,083, 371, 225, 33
   * - Top cell area
     - 1,260.46 um2
     - 1,185.78 um2
   * - Power on the workload, top and cluster
     - 4.42 and 173.59 mW
     - 4.31 and 173.48 mW
   * - Cluster ``func`` setup, slow and fast
     - +87.9, +320.2
     - +104.4, +334.8
   * - Cluster ``func`` hold, slow and fast
     - +48.2, +15.5
     - +24.4, +9.3
   * - Cluster ``scan_shift`` setup, slow and fast
     - +5,421.9, +5,660.7
     - +5,438.4, +5,675.7
   * - Cluster ``scan_shift`` hold, slow and fast
     - +48.2, +15.5
     - +24.4, +9.3
   * - Flat ``func`` setup and hold, slow
     - +69.1, +42.7
     - +83.8, +41.1
   * - Flat ``func`` setup and hold, fast
     - +299.9, +4.9
     - +312.2, +9.9
   * - Flat ``scan_shift`` setup and hold, slow
     - +5,403.1, +42.7
     - +5,417.8, +41.1
   * - Flat ``scan_shift`` setup and hold, fast
     - +5,640.2, +4.9
     - +5,652.9, +9.9
   * - Static IR drop of the top
     - 1.38%
     - 1.38%
   * - Routed signal wire of the cluster
     - 141,804 um
     - 152,060 um
   * - Latencies: west to east, west to store, engine to match port
     - 4, 3, 5 to 2
     - 4, 3, 5 to 2

The top lost 862 placed cells, 74.7 um2 of cell area and 0.11 mW. Hold cells
fell by 1,107, and repair buffers rose by 250 on the longer hops that the
stations now span, with 10,256 um more wire. The cluster's hold slack fell
from +15.5 to +9.3 ps at the fast corner, since the west port's registers now
take one delay cell a bit and end near the repair's margin, while flat hold
rose from +4.9 to +9.9 ps with the egress aimed at the mean. Setup rose at both
levels of timing. Both levels kept SIGNOFF PASS, and the latencies did not
change.

In release 1.2 the west port's line landed 19.2 ps after its aim, 40 ps
ahead of the top registers' mean: a stage of the line is about 25 ps, and the
tree script's three rounds of stage changes ended there. Its registers stand
about 21 ps ahead of the mean, and the port skew item reads 25.0 ps, on the
east credit register. More rounds or a finer stage would move the ingress
closer to its aim; neither was tried.
