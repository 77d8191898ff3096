Integration notes
=================

A chip instantiates four ``dfa_cluster`` blocks in a row along its payload
spine. Chunks enter cluster 0 from the packet buffer on the west and pass east
through every cluster, each adding exactly four cycles. Each cluster sends its
match stream to the aggregator and returns credits west along the chain. Ports,
record formats, ordering and reset behaviour are specified in the interface
specification (Interface).

Unless a figure names another run, timing figures come from flat timing of
both levels' sign-off netlists and parasitics (flat timing 5, on engine
sign-off 4 and cluster sign-off 3 of the flow at commit 8a85b3b), in the run
record Hand-off views. All of them rest on the SRAM's typical-only view and
are estimates.

Outline and pins
----------------

The cluster is 363.528 x 339.39 um. Its signals route on M2 to M7 and its
supply on M8 and M9. The abstract blocks every layer from M1 to M9 over the
whole die, so no chip wire crosses the cluster and the chip joins the supply
on the M9 straps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - y (um)
   * - ``clk``
     - west
     - M4
     - 169.69
   * - ``rst_n``, ``cluster_id``, ``west_*``, ``scan_*``
     - west
     - M4, M6
     - 157.7 to 181.7
   * - ``east_*``, ``match_*``
     - east
     - M4, M6
     - 159.3 to 179.7

Every ``east_*`` pin, ``east_credit`` included, stands at exactly the y, on
the layer and in the width of the ``west_*`` pin with the same name and bit,
so neighbouring clusters join with straight wires on one layer. The floorplan
check holds all 209 pairs to this (item ``pin_pairs``).

Clock
-----

``clk`` enters on the west edge inside the spine. The top's tree has its root
at the spine's centre, a balanced trunk west and east to the four column
centres, and delay lines that aim the top's registers at the engines' mean
register insertion. In flat timing the top's registers arrive about 19 ps
ahead of the engines' registers at both corners.

.. list-table:: Insertion delay from the ``clk`` pin (ps)
   :header-rows: 1

   * - Corner
     - All 51,734 registers, mean (range)
     - Top's 2,038 registers, mean
     - View's clock tree paths at 0 ps slew
   * - slow
     - 460.7 (433.8 to 477.3)
     - 442.7
     - 341.6 to 467.8
   * - typical
     - not measured
     - not measured
     - 248.7 to 333.5
   * - fast
     - 259.9 (235.6 to 268.0)
     - 241.3
     - 195.0 to 257.1

The register figures come from the clock check (``make verify-clock``) and the
clock tree paths from the three timing views, all in the run record Hand-off
views. The views' earliest clock tree path ends at an engine's SRAM, which is
clocked ahead of the engine's registers. The cluster's port budgets count from
the mean arrival of its own registers, as the sign-off constraints do. The
chip's registers on the other side of every port must therefore be clocked
about one insertion delay after the edge at ``clk``, which the chip's tree does
when it balances ``clk`` as a sink with the views' clock tree paths. The four clusters have the same
insertion, and their ``clk`` pins must be balanced with each other (see Chain
timing).

Chain connections
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Connection for cluster *k* (0 at the west end)
   * - ``cluster_id[1:0]``
     - tied to *k*, which must match the cluster field that the source puts
       in the tag
   * - ``west_valid``, ``west_data``, ``west_tag``
     - the packet buffer for cluster 0, otherwise ``east_*`` of cluster
       *k*-1
   * - ``west_credit``
     - the packet buffer for cluster 0, otherwise ``east_credit`` of
       cluster *k*-1
   * - ``east_valid``, ``east_data``, ``east_tag``
     - ``west_*`` of cluster *k*\+1, left open on cluster 3
   * - ``east_credit``
     - ``west_credit`` of cluster *k*\+1, tied to 0 on cluster 3
   * - ``match_*``
     - one input of the aggregator
   * - ``clk``, ``rst_n``
     - the chip clock and the output of the chip's reset synchronizer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the chip's scan controller, eight chains

Lane *k* of the 32-bit credit bus belongs to cluster *k*. A cluster fills its
own lane on ``west_credit`` and forwards the other three lanes from
``east_credit`` through three registers, so the packet buffer sees all four
clusters' credits on the ``west_credit`` of cluster 0. A credit of cluster
*k* therefore passes 3 x *k* forwarding registers on its way west.
``cluster_id`` is static while the cluster is out of reset.

Chain timing
------------

The table gives each port's times in ps after the rising edge at ``clk``,
without the 35 ps of setup and 8 ps of hold uncertainty. An input must be
stable from its setup time to its hold time after the edge that captures it.
An output changes between its earliest and latest time after the edge that
launches it. Each figure is the worst port of its row.

.. list-table:: Port timing at ``clk`` (ps)
   :header-rows: 1

   * - Ports
     - Dir
     - Slow, setup or latest
     - Slow, hold or earliest
     - Fast, setup or latest
     - Fast, hold or earliest
   * - ``west_valid``, ``west_data``, ``west_tag``
     - in
     - 179.2
     - 341.3
     - 120.3
     - 198.5
   * - ``east_credit``
     - in
     - 203.1
     - 351.8
     - 127.8
     - 204.2
   * - ``match_ready``
     - in
     - 93.5
     - 300.9
     - 77.7
     - 182.6
   * - ``rst_n``
     - in
     - 202.1
     - 320.1
     - 131.9
     - 189.4
   * - ``east_valid``, ``east_data``, ``east_tag``
     - out
     - 714.1
     - 551.5
     - 366.4
     - 292.7
   * - ``west_credit``
     - out
     - 685.0
     - 564.7
     - 351.1
     - 295.0
   * - ``match_valid``, ``match_data``
     - out
     - 730.1
     - 584.1
     - 375.2
     - 307.6

The figures come from the flat sessions of the view check in ``make handoff``
(both levels' hand-off netlists and SPEF files, the functional constraints'
derates, driver and loads, every port at 0 ps from ``clk``), on the cluster
route of the flow of release 1.2. An input's setup figure is the time after
the edge by which its data must arrive, so a positive figure lets data arrive
after the edge that captures it.

Between two neighbours with the same clock arrival at ``clk``, the pass-through
leaves 1111 - 35 - 714.1 + 179.2 = 541.1 ps at the slow corner for the wire and
for clock skew, and 292.7 - 198.5 - 8 = 86.2 ps of hold margin at the fast
corner. The credits leave 594.1 ps and 82.8 ps. The ``clk`` pins of adjacent
clusters must therefore arrive within 82 ps of each other, plus the wire delay
between their ports. The packet buffer and the aggregator see the same times at
cluster 0's west ports and at every cluster's match port.

Reset
-----

``rst_n`` is synchronous and active low. It must come from the chip's reset
synchronizer, clocked by the chip clock, and meet the port timing above. A
reset is chain-wide. All four clusters and the packet buffer's credit counters
must take the same ``rst_n``, low for at least four rising edges. Everything in
flight is lost, credits on the lanes included, and the rule tables are kept.
After reset the source owns two credits for each context below ``CONTEXTS``
(12) of each of the 32 engines. It sends a data chunk only with a credit,
while table writes need none.

The west port and ``east_credit`` take their first transfer at the second
rising edge at which the cluster samples ``rst_n`` high (Interface, Reset). If
the synchronizer's register raises ``rst_n`` at edge *e*, the cluster samples
it high at *e*\+1 and the packet buffer's first chunk may be sampled at
*e*\+2. The testbench's reset run sends at that edge, and the four-state reset
simulation of the netlists holds every valid output known from the fourth low
edge (run record Four-state reset simulation of both netlists).

Rule groups must be loaded while the target engine's contexts hold no chunk.
Traffic to other engines may continue meanwhile.

Power
-----

``VDD`` and ``VSS`` are pins on 17 M9 straps each, 1.6 um wide, at a pitch of
21.6 um over the full height of the die, ``VDD`` centred at x = 7.2 + 21.6 *n*
um and ``VSS`` at x = 4.0 + 21.6 *n* um. The cluster's drop analysis feeds each
net from bumps on every one of its straps, in rows 40 um apart, the ``VDD`` rows
at y = 20 + 40 *n* um and the ``VSS`` rows at y = 40 + 40 *n* um (*n* = 0 to 7).
That makes 136 bumps a net, each with a 16-um pad. The sign-off configuration lists them as
three feed points a bump in ``signoff/cluster_bumps.toml``, which ``make
cluster-bumps`` writes from the routed cluster. The chip must place its bumps
on these sites.

The specification allows 3% of static IR drop per rail, and the two levels'
drops add, so the limit is divided between them. Both grades are measured at
their own workload power:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured from
     - 900 MHz grade
     - 1 GHz grade
   * - engine
     - 1.0%
     - its M6 supply pins
     - 0.56%
     - 0.41%
   * - top
     - 2.0%
     - the M9 bumps
     - 1.38%
     - 1.31%

The shares use the whole 3%, and the analysis takes the bumps as ideal
sources, so any drop ahead of the bumps, in the package or in a grid of the
chip's own, has no share left.

The cluster's power at the typical corner, by mode, is below. The workload
is the testbench's, which sign-off powers; idle (clock running, tables
loaded, no chunk) and scan shift at 100 MHz are measured by the project's
own script on the same netlists and parasitics (run records Power modes 1
and Power modes 2). Each SRAM counts the specification's 3.5 mW in every
mode, beside its view's own power. Every SRAM figure is an estimate, since
the SRAMs have a typical-only view.

.. list-table:: Cluster power, mW at TT
   :header-rows: 1

   * - Mode
     - 900 MHz grade
     - 1 GHz grade
   * - workload, sign-off
     - 173.97
     - 166.00
   * - workload, the project's script
     - 173.90
     - 167.26
   * - idle
     - 162.78
     - 102.83
   * - scan shift at 100 MHz
     - 110.90
     - 111.17
   * - of each mode, the SRAMs' fixed figure
     - 84.00
     - 84.00

The 1 GHz grade gates each SRAM's clock by its reads and writes, so its idle
power is mostly the fixed SRAM figure. In the 900 MHz grade the SRAMs' clock
pins take 61 mW in idle as under load.

Scan
----

The cluster has eight chains, all ports on the west edge. Chain *k* runs from
``scan_in[k]`` through a segment of top registers and then through the chain
of ``u_engine``\ *k* to ``scan_out[k]``. The flops are SDFH cells with only an
inverting output, and every cluster chain passes an odd number of inverting
stages, so ``scan_out`` gives the complement of the stream shifted in.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Engine flops
     - Total
   * - 0 to 6
     - 255
     - 6,212
     - 6,467
   * - 7
     - 253
     - 6,212
     - 6,465

The top's segments are stitched by location after the first global placement.
Each engine's chain is stitched the same way and then, once the clock tree is
built, restitched along the tree, leaf by leaf. The scan check (run record
Scan shift simulation through every chain) traces their order
from the netlist, flop by flop, counts the inversions and shifts a pattern
through every chain. ``scan_en`` high selects shift
and opens every clock gate. It must be 0 in functional mode, where it has no
arcs in the timing views. Shift runs at up to 100 MHz, with 40% of the 10-ns
period for every port outside the cluster (``scan_shift`` constraints).

Spare cells
-----------

Both levels carry groups of spare cells for a change made in metal alone
(plan, Spare cells). Every group holds four ``SDFHx1`` flip-flops, one
``ICGx1`` clock gate, four each of ``NAND2x1``, ``NOR2x1`` and ``INVx1``,
two each of ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x1``, ``XNOR2x1`` and
``BUFx2``, all RVT, and three ``TIELOx1`` cells. Every input is tied low
through a tie cell of its own group and every output is open. The cells are
locked in place, and the combinational cells and the ties are dont_touch.

Names follow one pattern, so that an ECO script finds them by query:
``spare_g``\ *N*\ ``_``\ *kind*\ ``_``\ *k* for a cell (kinds ``flop``,
``clock_gate``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``ao22``,
``xor2``, ``xnor2``, ``inv``, ``buf``), ``spare_g``\ *N*\ ``_tie_``\ *k*
for a tie cell and ``spare_g``\ *N*\ ``_tie_``\ *k*\ ``_net`` for its net.
A spare flip-flop's clock pin is tied, so it joins no clock tree and no scan
chain until an ECO connects it; it should then join an ungated leaf near it
and the chain segment that passes nearest.

.. list-table:: Group centres, um, in each level's own coordinates
   :header-rows: 1

   * - Level
     - Groups
     - Centres
   * - engine (each of the eight instances)
     - 0 to 7
     - (22.7, 20.9), (63.8, 20.8), (22.7, 58.2), (63.9, 58.1),
       (22.6, 95.7), (64.2, 95.7), (22.6, 132.9), (64.3, 132.9)
   * - top
     - 0 to 5
     - (31.0, 169.9), (91.6, 169.9), (152.2, 169.9), (212.8, 169.9),
       (273.4, 169.9), (334.0, 169.9)

The engine's lower four groups stand in the channels between its SRAMs. In
the cluster the north engines are mirrored about x (orientation MX), so their
groups' y coordinates mirror too. Every register of either level lies within
45 um of wire of a group, the distance that a spare of X1 drive covers at the
slow corner without a repeater.

Release 1.4 uses 15 cells of the top's group 5 for the match sequence number:
``flop_0`` to ``flop_2``, ``buf_0``, ``nand2_0`` to ``nand2_3``, ``nor2_0``,
``inv_0``, ``inv_1``, ``xor2_0``, ``xnor2_0``, ``xnor2_1`` and ``oai21_0``.
Group 5 keeps one flip-flop, the clock gate and 12 gates; every other group
is whole.

Hand-off views
--------------

``make handoff`` builds the views below from the routed databases into
build/handoff/, one folder for each level, with a SHA1SUMS file over them.
It checks that the cluster's GDS holds the engine's own layout eight times and
that every timing view times its ports, and stops if an input is missing.
The cluster of release 1.4, after the match sequence ECO, gets the same
cluster views from its own routed database in build/handoff/eco/, under the
same file names and with the same checks.

.. list-table::
   :header-rows: 1
   :widths: 20 26 38 16

   * - View
     - Files
     - Generator
     - Corner
   * - GDS
     - ``dfa_engine.gds``, ``dfa_cluster.gds``
     - the routed DEF streamed with the kit's cell layouts
       (flow/common/gds.py), the cluster merged with the engine's GDS
       (flow/cluster/gds_merge.py) and checked (flow/cluster/check_gds.py)
     -
   * - LEF abstract
     - ``dfa_engine.lef``, ``dfa_cluster.lef``
     - flow/engine/views.tcl, flow/common/handoff.tcl
     -
   * - Verilog netlist, scan stitched, without fill and tap cells
     - ``dfa_engine.v``, ``dfa_cluster.v``
     - flow/common/handoff.tcl
     -
   * - SPEF
     - ``dfa_engine.spef``, ``dfa_cluster.spef``
     - flow/common/extract.tcl, the open timer's extraction of the routed
       DEF with the kit's rules and via resistances, equal to sign-off's
     - every corner (the kit has one set of rules)
   * - SDC
     - ``dfa_LEVEL_MODE_CORNER.sdc``
     - flow/common/handoff_sdc.tcl, from sdc/ and the routed level, checked
       by ``make handoff-sdc-check``
     - one file for each mode and corner
   * - Liberty
     - ``dfa_LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - flow/engine/views.tcl, flow/cluster/views.tcl, each moved by
       flow/common/view_guard.py and checked by verify/view_compare.py and
       flow/common/check_liberty.py
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C

The SRAMs have no layout and stay black boxes in every GDS file.

The ECO keeps the ports, pins and outline of release 1.3 and does not change
the engine, so the engine's views in build/handoff/engine/ serve both
clusters. In release 1.3 ``match_data[61:59]`` are tied to 0 and have no arcs
in the cluster's timing views. After the ECO they carry the sequence number,
and the Liberty check requires arcs on them in every corner.

Using the views
~~~~~~~~~~~~~~~

- Place the cluster from ``dfa_cluster.lef``. The engine's abstract
  (``dfa_engine.lef``, M1 to M6 blocked, signal pins on M5 on the spine edge,
  supply pins on M6) is what the cluster was built on, and the chip needs it
  only where it reads the cluster's layout with the engines as blocks.
- Time the chip with ``dfa_cluster_CORNER.lib``, one corner a session. Each
  view is written from the routed cluster with the engines' views of the same
  corner, the hand-off parasitics and the ``func`` constraints without
  driving cells, so it models the functional mode only. Its clock tree paths
  give the insertion.
- The views carry the levels' own 5% derates in their setup and hold arcs,
  and nominal delays in their clock-to-output and clock tree arcs. The chip
  derates the views' delay arcs again with its own cell derate (early 0.95,
  late 1.05, ``set_timing_derate -cell_delay``) as it derates any cell, and
  applies no check derate (``-cell_check``) to them. The cluster's own timing
  reads the engines' views in exactly this way, so no derate is counted twice
  or left out.
- Read so, no arc of any view is optimistic against the level's own timing
  at any corner: the engine's views against the engine's sign-off timing and
  the cluster's against flat timing of both levels. Each port was measured at
  the specification's driver (``BUFx4_ASAP7_75t_R``) and loads (5 fF, 10 fF
  on the match port), and its tables were moved by any optimism found and a
  0.5 ps guard. The pessimism that remains is 0.5 to 2.4 ps at the engine and
  0.5 to 6.1 ps at the cluster (run record Timing views without optimism). No
  further margin is needed. Other drivers and loads were not measured.
- Time each level, mode and corner with its own SDC,
  ``dfa_LEVEL_MODE_CORNER.sdc``. Each is the sign-off SDC with the port
  budgets' reference register written out: the register whose clock arrival
  lies nearest the mean of the level's registers at that corner, which is why
  the file differs by corner. It propagates the clock, names no file outside
  the hand-off, and ends with the Liberty limits that the level was repaired
  to (320 ps transition on every net, each output port's driver capacitance,
  no fanout limit). Read with the hand-off netlist and SPEF, the kit's
  libraries and, at the cluster, the engines' views, every file gives the
  same worst setup and hold slack as the sign-off SDC to 0.001 ps (run record
  Hand-off constraints).
- In scan shift the kit's clock gate, whose first falling arc from ``CLK``
  carries the condition ``(ENA) + (!ENA * SE)``, passes no rising edge in
  OpenSTA with ``scan_en`` high, so the gated registers lose their clock.
  Time ``scan_shift`` with a copy of the kit's SEQ libraries without that one
  condition, as ``make handoff-sdc-check`` does.
- Flat timing reads ``dfa_cluster.v`` with ``dfa_engine.v``, then
  ``dfa_cluster.spef`` and ``dfa_engine.spef`` once for each ``u_engine``
  instance by its path, as the project's flat timing check does.
- Time scan shift against the ``scan_shift`` constraints or flat. It has no
  timing view.

Engine port budgets
-------------------

The engine is one hardened partition placed eight times. Its budgets are the
external delays of its constraints, counted from the mean clock arrival at its
own registers. Flat timing confirms each group in all eight placements. An
input's figure is the time after the engine's mean clock at which its data
reaches the pin. An output has two, the time from the mean clock to the pin
against the period less the uncertainty and the budget, and the time that the
top needs after the pin against the budget. Figures are the worst pin over the
eight engines at the slow corner, which binds.

.. list-table:: Engine port budgets and flat timing, worst of eight (ps)
   :header-rows: 1
   :widths: 17 10 9 15 19 30

   * - Ports
     - Mode
     - Delay
     - Driver or load
     - Used (limit)
     - Reason
   * - ``chunk_*``
     - ``func``
     - in 555
     - ``BUFx4_ASAP7_75t_R``
     - 305.7 (555)
     - half the period, from the column tap's register over the short spine
       wires to both engines of the column
   * - ``rst_n``
     - ``func``
     - in 555
     - ``BUFx4_ASAP7_75t_R``
     - 501.1 (555)
     - as the chunk inputs, from the column's reset register
   * - ``scan_in``
     - ``func``
     - in 555
     - ``BUFx4_ASAP7_75t_R``
     - 281.4 (555)
     - as the chunk inputs, from the last flop of the chain's top segment
   * - ``match_ready``, ``credit_ready``
     - ``func``
     - in 722
     - ``BUFx4_ASAP7_75t_R``
     - 555.5 (722), 446.0 (722)
     - a station's or collector's ready is decoded from the valids of both
       engines of its column, so it leaves the other engine's valid late
   * - ``match_valid``, ``credit_valid``
     - ``func``
     - out 850
     - 5 fF
     - 174.4 (226) and 684.2 (850), 158.5 (226) and 428.1 (850)
     - the top's valid-to-ready path needs the larger share, since
       (1111 - 850) + top + (1111 - 722) within 1111 - 35 ps leaves the top
       426 ps
   * - ``match_data``, ``credit_context``
     - ``func``
     - out 555
     - 5 fF
     - 208.0 (521) and 350.0 (555), 182.0 (521) and 285.3 (555)
     - half the period, into the station's or collector's registers
   * - ``scan_out``
     - ``func``
     - out 780
     - 5 fF
     - 185.9 (296) and 711.8 (780)
     - the wire to the cluster's west edge, up to 300 um, comes ahead of the
       cluster's own budget
   * - every input
     - ``scan_shift``
     - in 4000
     - ``BUFx4_ASAP7_75t_R``
     - 555.5 (4000)
     - 40% of the 10-ns shift period
   * - ``match_valid``, ``credit_valid``
     - ``scan_shift``
     - out 8000
     - 5 fF
     - 174.4 (1965) and 684.2 (8000)
     - 80%, since the valid-to-ready path crosses the top
   * - ``match_data``, ``credit_context``
     - ``scan_shift``
     - out 4000
     - 5 fF
     - 208.0 (5965) and 350.0 (4000)
     - 40% of the shift period
   * - ``scan_out``
     - ``scan_shift``
     - out 4500
     - 5 fF
     - 185.9 (5465) and 4266.8 (4500)
     - 45%, for the wire to the west edge ahead of the cluster's 40%

The top's part of the valid-to-ready path is a few gates and the wires to the
column's two engines, because each station decodes its readies from the order
of its three sources. At the fast corner every group uses less than at the slow
one. The flat timing check prints these lines for each mode and corner and
fails on any pin over its budget or without a timed path.

1 GHz grade
-----------

The 1 GHz grade of the cluster takes the 900 MHz grade's place in the chip's
floorplan unchanged. Its outline (363.528 x 339.39 um), every pin by name,
layer and box, the pin order on each edge and the ports are those of the
900 MHz grade. The sign-off command checks this against the 900 MHz grade's
routed cluster (``[frozen]`` of ``cluster_1g``, ports, pins, pin order and
outline), so the tables above hold for both grades. The engine keeps its
outline and ports too; its pins are its own and are seen only inside the
cluster.

The grade's function is release 1.4's. Bits 61:59 of ``match_data`` carry the
sequence number, built from RTL, and have arcs in the grade's timing views.
``cluster_id`` must stay static while the cluster is out of reset, as the
interface specifies. The grade registers it once inside the cluster, which
changes no latency.

``make handoff`` writes the grade's views into build/1g/handoff/, one folder
for each level, with the same file names, generators and checks as the
900 MHz grade's in build/handoff/. Every view of build/1g/handoff/ is the
1 GHz grade's, timed at a 1.000 ns period. The cluster's GDS holds the
1 GHz engine's layout eight times, and its Liberty views read the 1 GHz
engine's views. There is no ECO folder in the 1 GHz grade. In
the release 2.1 run its views were 0.49 to 2.12 ps pessimistic at every port
and corner at the engine and 0.49 to 2.63 ps at the cluster, and its hand-off
SDCs equal sign-off's slack within 0.05 ps (run record Release 2.1).

.. list-table:: Engine port budgets of the 1 GHz grade, flat timing, worst of eight (ps)
   :header-rows: 1
   :widths: 30 12 28 30

   * - Ports
     - Delay
     - Used (limit)
     - Reason
   * - ``chunk_*``
     - in 500
     - 207.2 (500)
     - half the period, as in the 900 MHz grade
   * - ``rst_n``
     - in 500
     - 393.4 (500)
     - as the chunk inputs
   * - ``scan_in``
     - in 500
     - 256.7 (500)
     - as the chunk inputs
   * - ``match_ready``, ``credit_ready``
     - in 630
     - 564.2 (630), 393.2 (630)
     - the valid-to-ready path leaves the top 380 ps, 20 ps more of it to the readies than the period's scale gives
   * - ``match_valid``, ``credit_valid``
     - out 785
     - 140.3 (180) and 543.4 (785), 148.8 (180) and 259.6 (785)
     - (1000 - 785) + top + (1000 - 630) within 1000 - 35 ps
   * - ``match_data``, ``credit_context``
     - out 500
     - 207.3 (465) and 198.6 (500), 210.2 (465) and 141.1 (500)
     - half the period
   * - ``scan_out``
     - out 730
     - 182.3 (235) and 664.6 (730)
     - the wire to the west edge and the cluster's 445-ps budget keep their length

Scan shift keeps the 900 MHz grade's budgets. Figures are from flat timing of
both sign-off runs' netlists and parasitics at the slow corner (release 2.1
run), where the worst setup slack is +31.6 ps and the worst hold slack
+12.3 ps at the fast corner, both on the top.

BENCH-DFA 2K
------------

BENCH-DFA 2K takes the 900 MHz cluster's place with the same outline, pins,
layers, clock entry, chain connections, reset, scan and port timing as
described above for the 900 MHz grade, so the chip's floorplan and supply
grid take it unchanged. Its engine keeps the 900 MHz engine's outline and
budgets. The differences the chip sees are the formats and the power.

- Formats: the pointer table has 256-bit words of eight entries, states are
  11 bits, a pointer word is written as two table writes (tag bit 28 selects
  the half, low half first), and a high half without its low half is dropped
  with error code 4 (doc/interface.rst, BENCH-DFA 2K). The table compiler
  must emit both halves of every pointer word, and the aggregator must read
  the match record's target state from bits 13:3.
- Views: ``make handoff`` also writes the same set of views as the table
  above into build/2k/handoff/, with the same checks. The engine's abstract
  and its Liberty views at three corners are the derivative's own. Its GDS
  leaves both SRAM macros as black boxes.
- After a scan test the tables, both halves of every pointer word included,
  must be loaded again after the reset.

The derivative's IR drop, measured as above at its own workload power with
7.0 mW for each 256x256 and 3.5 mW for each 256x128 (run record BENCH-DFA 2K
1, working build):

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - BENCH-DFA 2K
   * - engine
     - 1.0%
     - 0.75%
   * - top
     - 2.0%
     - 1.51%

.. list-table:: BENCH-DFA 2K cluster power, mW at TT
   :header-rows: 1

   * - Mode
     - BENCH-DFA 2K
   * - workload, sign-off
     - 189.59
   * - workload, the project's script
     - 188.08
   * - idle
     - 129.46
   * - scan shift at 100 MHz
     - 139.64
   * - of each mode, the SRAMs' fixed figure
     - 112.00

The chip's supply plan for the derivative allows 190 mW a cluster on the
sign-off workload. Idle power is mostly the SRAMs' fixed figure, since every
SRAM clock is gated by its reads and writes. Sign-off powers all eight
engines with engine 0's activity; the project's script gives each engine its
own.
