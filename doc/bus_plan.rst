Bus plan
========

Every bus of the top runs west to east in the spine, the 24.03-um strip
between the two rows of engines. We have five:

- the chunk bus, from the west port through the ingress register to the
  column taps and on to the engines,
- the pass-through, from the ingress through P1, P2 and the egress register
  to the east port,
- the match chain, from the engines through stations M0 to M3 to the match
  port,
- the credit lanes, from the engines through the column collectors, and from
  the east port through three forward registers, to the west port,
- the reset pipeline, which follows the data.

No top signal crosses an engine, and there are no feedthroughs.

The figures below are measured with ``make bus-plan`` on the cluster route of
release 1.3, unless the text, a column or a row says they are the plan's or
an earlier release's. The target reads ``build/cluster/final.odb``,
extracts parasitics and writes ``build/cluster/reports/bus_plan.txt``. Timing
is for ``func`` at the slow corner. A bus is the set of nets on paths from its
source stations to its sink stations, and its repeaters are the buffers and
inverters that the flow put on those nets. x is measured from the die's west
edge.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Measured
   * - engine outline
     - 83.37 x 160.11 um
     - 85.32 x 153.63 um
   * - die
     - 353.48 x 352.25 um
     - 363.53 x 339.39 um
   * - column centres
     - 45.7, 133.1, 220.4, 307.8 um
     - 46.98, 136.84, 226.69, 316.55 um
   * - column pitch
     - 87.37 um
     - 89.86 um

The die is 10.05 um wider than planned because the routed engine is 1.95 um
wider, and the channels and edge margins came out at 4.54 and 4.32 um after
snapping to the grid. It is 12.86 um lower, mostly because each engine is
6.48 um shorter.

Stations
--------

Each station is fenced in the spine (plan, Stations). The fence column gives
the plan's x span with the measured column edges, which lie 42.66 um west of
the column centres. The measured columns give the mean, least and greatest x
of the registers' centres.

.. list-table::
   :header-rows: 1
   :widths: 28 12 18 14 14 14

   * - Station
     - Registers
     - Fence (um)
     - Mean x (um)
     - Least x (um)
     - Greatest x (um)
   * - ingress
     - 177
     - 2.7 to 18.7
     - 11.8
     - 3.4
     - 18.0
   * - tap 0
     - 172
     - 26.8 to 67.8
     - 47.0
     - 27.5
     - 67.0
   * - tap 1
     - 172
     - 116.7 to 157.7
     - 136.6
     - 117.4
     - 157.0
   * - tap 2
     - 172
     - 206.5 to 247.5
     - 226.4
     - 207.2
     - 246.9
   * - tap 3
     - 172
     - 296.4 to 337.4
     - 310.8
     - 297.1
     - 328.4
   * - P1
     - 177
     - 274.9 to 294.4
     - 290.9
     - 285.9
     - 293.7
   * - P2
     - 177
     - 296.4 to 326.4
     - 317.1
     - 297.1
     - 325.7
   * - egress
     - 177
     - 343.5 to 361.5
     - 353.3
     - 344.2
     - 360.9
   * - M0
     - 125
     - 69.3 to 84.8
     - 78.7
     - 72.0
     - 84.2
   * - M1
     - 126
     - 159.2 to 174.7
     - 168.4
     - 161.2
     - 174.0
   * - M2
     - 127
     - 249.0 to 264.5
     - 258.2
     - 250.5
     - 263.9
   * - M3
     - 127
     - 338.9 to 354.4
     - 348.5
     - 339.6
     - 353.7
   * - collector 0
     - 9
     - 85.8 to 89.8
     - 87.7
     - 86.5
     - 89.1
   * - collector 1
     - 9
     - 175.7 to 179.7
     - 177.2
     - 176.3
     - 178.9
   * - collector 2
     - 9
     - 265.5 to 269.5
     - 267.2
     - 266.2
     - 268.8
   * - collector 3
     - 9
     - 355.4 to 359.4
     - 356.2
     - 356.0
     - 357.0
   * - credit forward east
     - 32
     - 327.9 to 334.9
     - 331.1
     - 328.6
     - 334.2
   * - credit forward middle
     - 32
     - 177.3 to 186.3
     - 180.8
     - 178.0
     - 185.6
   * - credit forward west
     - 32
     - 8.0 to 20.0
     - 16.3
     - 8.7
     - 19.3
   * - reset R0
     - 1
     - 2.7 to 18.7, with the ingress
     - 9.3
     -
     -
   * - reset R1 of column 0
     - 1
     - with tap 0
     - 67.1
     -
     -
   * - reset R1 of column 1
     - 1
     - with tap 1
     - 157.0
     -
     -
   * - reset R1 of column 2
     - 1
     - with tap 2
     - 246.9
     -
     -
   * - reset R1 of column 3
     - 1
     - with tap 3
     - 326.0
     -
     -

Every register stands inside its station's fence, so the stations stand where
the plan puts them:

- The ingress (11.8 um), R0 (9.3 um) and the west credit register (16.3 um)
  stand at the west port, and the egress (353.3 um) at the east port.
- Taps 0 to 2 stand within 0.3 um of their column centres and tap 3 5.7 um
  west of its centre. Each tap spreads over 31 to 40 um of its 41-um fence
  over the engines' ``chunk_*`` pins.
- The match stations stand 74.2 to 74.6 um from their column's west edge, over
  the engines' ``match_*`` pins (68.7 to 82.4 um), and 89.7 to 90.3 um apart.
- The collectors stand 82.3 to 83.4 um from their column's west edge, at the
  engines' ``credit_*`` pins (82.6 to 83.8 um).
- P1 stands 279.1 um east of the ingress, beside tap 3, and P2 and the egress
  follow 26.2 and 36.2 um apart.
- The credit forward registers stand at 331.1, 180.8 and 16.3 um, so the lane
  from the east port crosses the cluster in hops of 150.3 and 164.6 um. The
  middle one stands 0.9 um west of the die's centre.

In release 1.0, which had no fences, the ingress spread from 27.8 to 150.0 um
and M0 stood at 161.0 um, in column 1. Every station keeps its registers, so
the cycle counts below do not change.

Buses
-----

Chunk bus
~~~~~~~~~

The ingress register drives one spine bus of 177 bits (128 data, 48 tag and the
valid) and eight delivery bits decoded from the cluster and engine fields. The
bus loads the four taps and P1. Each tap drives ``chunk_*`` to both engines of
its column, with a separate ``chunk_valid`` for each, on vertical wires
straight onto the engines' north-edge pins. These drops are on M3 and M5
(9,384 and 7,670 um) as planned.

Pass-through
~~~~~~~~~~~~

P1, P2 and the egress carry the 177 bits from the spine to ``east_*``. The
first hop, ingress to P1, is the spine itself and shares its nets and
repeaters with the chunk bus.

Match chain
~~~~~~~~~~~

Each engine drives ``match_*`` from its output registers. Station M\ *j*
merges engines *j* and *j*\+4 with the stream from M\ *j*-1 into its two-entry
FIFO. Its ready toward each source is decoded from the FIFO's fill, its
pointer register and the other sources' valids. The stream between stations is
61 record bits, a valid and a ready. M3 is the egress of the chain and drives
``match_valid`` and ``match_data`` to the east edge, and its FIFO takes
``match_ready`` into registers only.

Credit lanes
~~~~~~~~~~~~

Collector *j* merges the credits of engines *j* and *j*\+4 with the lane from
collector *j*\+1 and registers the result. The lane from the east has no
ready, so it always goes first. Collector 0 drives the own lane of
``west_credit`` through a mux on ``cluster_id``. The other three lanes enter on
``east_credit`` and pass to ``west_credit`` through the east, middle and west
forward registers.

Reset and scan_en
~~~~~~~~~~~~~~~~~

``rst_n`` is registered by R0, which resets the ingress and the east credit
forward register and drives the four column registers R1. R1 of column *j*
resets the column's tap, station and collector and drives ``rst_n`` of both its
engines. Column 3's R1 also resets P1, P2 and the egress, and those of columns
0 and 1 reset the west and middle credit forward registers. Beyond the
boundary register, every register sees at most as many reset stages as data
stages, so a chunk sent at the first accepting edge reaches its engine's store
as in normal operation.

``scan_en`` is not registered. It is held at 0 in ``func`` and timed only in
``scan_shift``, so it is not counted among the buses here. It reaches the
stations and both engines of each column through a buffer tree, and each
engine buffers it again inside.

Repeaters
---------

.. list-table::
   :header-rows: 1

   * - Bus
     - Port buffers
     - Repair buffers
     - Hold buffers
     - Total
     - Shared with another bus
   * - chunk
     - 177
     - 1,050
     - 198
     - 1,425
     - 1,037
   * - pass-through
     - 177
     - 1,079
     - 10
     - 1,266
     - 1,036
   * - match
     - 63
     - 380
     - 79
     - 522
     - 12
   * - credit
     - 64
     - 262
     - 57
     - 383
     - 11
   * - reset
     - 1
     - 34
     - 13
     - 48
     - 24
   * - all buses, each counted once
     - 482
     - 1,757
     - 345
     - 2,584
     -

The plan estimated 708 repeaters for the chunk bus, four for each of its 177
bits, placed for slew on the 300-um run from the ingress to the column 3 tap
and P1. The spine segment from the ingress to the taps took 1,048 repair
buffers, 5.9 a bit. The first hop of the pass-through, from the ingress to P1,
runs on the same nets and took 1,057, so nearly all of these serve both buses.
The taps' drops to the engines took two.

The match records now travel three column hops from M0 to M3, which took 129,
122 and 117 repair buffers, and the credit lanes from the east port two hops
of 150 and 165 um, which took 103 and 112. The match and credit buses took
380 and 262 repair buffers in all (release 1.0: 193 and 194).

The buses have 482 port buffers: 177 on the west chunk inputs, 177 on the
east pass-through outputs, 62 on the match outputs and one on
``match_ready``, 32 on each credit port and one on ``rst_n``. The report sorts
buffers by the names that the flow gives them, so a port buffer that hold
repair resized to a delay cell still counts as a port buffer.

The buses hold 345 hold buffers, each counted once (release 1.0: 1,303). Most
of them sit at three ports:

- 180 between the west port and the ingress, about one a bit (release 1.0:
  921),
- 47 on the match outputs from M3, and 4 more on ``match_ready`` into M3,
- 57 between ``east_credit`` and the east credit forward register.

Every port budget has a 0-ps minimum delay and counts from the register
nearest the top's mean clock arrival, and the hold check takes that register
early against the port register late. The registers behind the west, east credit and reset
inputs are therefore clocked 40 ps ahead of the mean at the slow corner,
inside the clock check's window of 5% of the period (55.5 ps), and hold repair
covers the rest with the kit's delay cells (plan, Clocks and modes). The reset
input took one hold buffer.

Elsewhere hold buffers are few. The egress outputs took 6, the records from
the engines into the match stations 32, the hops M0 to M1 and M2 to M3 took 26
and 4, and the spine into the taps 18. P1 to P2 took four and P2 to the egress
none, because the three clock gates share one delay line (release 1.0: 118 and
175).

Wire by layer
-------------

.. list-table:: Routed wire of each bus's nets (um)
   :header-rows: 1

   * - Bus
     - Nets
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - Total
   * - chunk
     - 3,350
     - 16,406
     - 12,645
     - 25,991
     - 8,692
     - 14,559
     - 495
     - 78,787
   * - pass-through
     - 2,685
     - 19,022
     - 3,911
     - 30,091
     - 1,167
     - 16,441
     - 124
     - 70,757
   * - match
     - 1,719
     - 6,804
     - 1,902
     - 8,420
     - 294
     - 4,071
     - 12
     - 21,503
   * - credit
     - 762
     - 5,023
     - 759
     - 5,336
     - 363
     - 3,823
     - 17
     - 15,321
   * - reset
     - 184
     - 683
     - 339
     - 944
     - 166
     - 421
     - 21
     - 2,575
   * - all buses, each net once
     - 7,165
     - 33,457
     - 16,817
     - 46,858
     - 9,660
     - 25,286
     - 556
     - 132,634

No bus net uses M1. The plan runs the long wires on M4 and M6 (plan, Cluster
outline). The spine segment of the chunk bus, from the ingress to the taps,
has 23,882 um on M4 and 14,080 um on M6, with 14,281 um on M2 between the
rails, and the pass-through's first hop runs on the same nets. The taps' drops
run on M3 and M5. The other buses also use M2, M4 and M6. M7 carries 556 um of
bus wire, none of it over an engine.

The buses' wire comes to 132,634 um (release 1.0: 122,713 um). The
pass-through grew most (release 1.0: 59,296 um), and its hops from P1 to P2
and from P2 to the egress now carry 5,279 and 6,954 um.

Wires per cut
~~~~~~~~~~~~~

The plan counted 298 long wires at the worst cut, between columns 0 and 1,
and sized the spine at 24.03 um for 70% use of the derated M4 and M6 tracks.
The congestion report of the release 1.2 placement
(``build/cluster/6_cuts.rpt``) counts the nets whose routing guides cross
each column centre and each channel:

.. list-table::
   :header-rows: 1

   * - Cut x (um)
     - M2
     - M4
     - M6
     - Wires
   * - 46.98, column 0
     - 74
     - 122
     - 71
     - 267
   * - 91.64, channel 0/1
     - 101
     - 126
     - 82
     - 309
   * - 136.84, column 1
     - 113
     - 140
     - 83
     - 336
   * - 181.50, channel 1/2
     - 102
     - 143
     - 82
     - 327
   * - 226.69, column 2
     - 104
     - 140
     - 88
     - 332
   * - 271.35, channel 2/3
     - 96
     - 127
     - 81
     - 304
   * - 316.55, column 3
     - 115
     - 201
     - 107
     - 423
   * - usable tracks at 25% derating
     - 500
     - 375
     - 281
     -

The cuts west of column 3 carry 267 to 336 wires. The column 3 centre carries
423, where P1, P2 and the egress meet the chunk bus, and 308 of them run on
M4 and M6 against 656 derated tracks (47%). The spine height stands.

Feedthroughs
------------

The engines own M1 to M6, and over them the top has only M7, which carries
the top's power straps down to the engines' M6 supply pins. Every connection
between the spine and an engine lands on the engine's north edge, so no top
signal needs to cross an engine. The routed cluster confirms this:

.. list-table::
   :header-rows: 1

   * - Check
     - Measured
   * - top nets with wire below M7 inside an engine, more than 0.26 um from
       its edge (the pins reach 0.24 um in)
     - 0
   * - top nets that land on engine pins
     - 1,229
   * - top M7 signal wire over an engine
     - 0 um
   * - engine timing arcs from a pin other than ``clk``
     - 0 of 480

With no arc from an input to an output, no engine pin passes a signal through,
and all eight instances stay alike.

The report was seen to fail on bad inputs. A copy of the routed database with
one M4 wire drawn across ``u_engine0`` gave one net inside an engine. A
database without routes stopped at extraction, and one in which the P2
registers were renamed stopped because no register matched the station, both
with a non-zero exit.

Worst setup paths
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - Bus
     - Slack (ps)
     - Segment
     - Path
   * - chunk
     - 280.8
     - ingress to taps
     - ``u_ingress.spine_data[68]`` to ``g_column[3].u_tap.chunk_data[68]``
   * - pass-through
     - 273.8
     - ingress to P1
     - ``u_ingress.spine_valid`` to the clock gate enable of P1
   * - match
     - 162.4
     - match port ready to M3
     - ``match_ready`` to ``g_column[3].u_match.tail_valid``
   * - credit
     - 340.8
     - east port to forward east
     - ``east_credit[0]`` to ``u_credit_forward_east.lane_credit[0]``
   * - reset
     - 309.9
     - column registers to stations and engines
     - R1 of column 3 to the head clock gate enable of M2

The match bus holds the worst bus path, from the ``match_ready`` port into
M3. The cluster's worst setup path in the flow's final report of the
release 1.2 route (``build/cluster/reports/final_func.log``, 120.5 ps) is not
on a bus. It runs from the static ``cluster_id`` input to the clock gate of
tap 3.

Latencies
---------

Edge *t* samples the west port and edge *m* loads an engine's match output
register. The limits are those of the interface specification (Latencies),
and the counts are those of the testbench run ``+test=latency`` (run record
*Latencies from the testbench*), which was not repeated for this route. Every
station keeps its registers, so the counts stand.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Path
     - Limit
     - Count
     - Edges
   * - West port to east port
     - 4
     - 4
     - ingress *t*, P1 *t*\+1, P2 *t*\+2, egress *t*\+3, sampled by the next
       cluster at *t*\+4
   * - West port to context store
     - 4
     - 3
     - ingress *t*, tap *t*\+1, engine input register *t*\+2, store write
       *t*\+3
   * - Engine match register to match port
     - 5
     - 5 - *j*
     - M\ *j* at *m*\+1, one edge per station, M3 at *m*\+4-*j*, sampled by
       the aggregator at *m*\+5-*j*
   * - Engine credit register to ``west_credit``
     -
     -
     - collector *j* at *c*\+1, collector 0 at *c*\+1+*j*, sampled at
       *c*\+2+*j*
   * - ``east_credit`` to ``west_credit``
     -
     -
     - east *e*, middle *e*\+1, west *e*\+2, sampled at *e*\+3

Column 0 is the worst match path at 5 cycles, which is the limit.

1 GHz grade
-----------

The 1 GHz grade keeps every station, its register count and its place, the
layers and the pins of the 900 MHz grade, since its RTL adds only the
sequence counter beside M3 and ``cluster_id_q`` at the ingress, and its pins
come from the 900 MHz grade's plan. ``make GRADE=1g bus-plan`` measured its
routed cluster (run record 1 GHz cluster 1, run 2): the stations stand at the
same x to 0.01 um, and again no top net has wire below M7 inside an engine,
no top M7 signal wire crosses an engine, and no engine arc runs from a pin
other than ``clk`` (1,231 top nets land on engine pins). Timing is at the
grade's 1.000 ns, slow corner.

.. list-table:: Repeaters of the 1 GHz grade
   :header-rows: 1

   * - Bus
     - Port buffers
     - Repair buffers
     - Hold buffers
     - Total
   * - chunk
     - 177
     - 1,069
     - 338
     - 1,584
   * - pass-through
     - 177
     - 1,093
     - 2
     - 1,272
   * - match
     - 63
     - 361
     - 37
     - 461
   * - credit
     - 64
     - 212
     - 46
     - 322
   * - reset
     - 1
     - 22
     - 20
     - 43
   * - all buses, each counted once
     - 482
     - 1,701
     - 429
     - 2,612

.. list-table:: Worst setup path of each bus, 1 GHz grade
   :header-rows: 1
   :widths: 14 10 30 46

   * - Bus
     - Slack (ps)
     - Segment
     - Path
   * - chunk
     - 124.9
     - ingress to taps
     - ``u_ingress.spine_tag[43]`` to the clock gate enable of tap 3
   * - pass-through
     - 221.9
     - ingress to P1
     - ``u_ingress.spine_valid`` to the clock gate enable of P1
   * - match
     - 34.4
     - match port ready to M3
     - ``match_ready`` to the tail clock gate enable of M3
   * - credit
     - 234.5
     - east port to forward east
     - ``east_credit[3]`` to ``u_credit_forward_east.lane_credit[3]``
   * - reset
     - 182.8
     - reset port to R0
     - ``rst_n`` to ``u_reset_ingress``

Against the 900 MHz grade the spine's repair buffers stay about the same and
the hold buffers grow from 345 to 429, 330 of them between the west port and
the ingress (180 in the 900 MHz grade). The input budgets' reference
register is chosen before the wires are estimated, and in the 1 GHz grade it
lands ahead of the wired mean, so the west port's hold checks start from an
earlier clock (run record 1 GHz top hold 1). Hold passes at the fast corner
in both grades. The match port's
``match_ready`` into M3 is the worst bus path of both grades, since its
555-ps input delay leaves 410 ps at 1.000 ns.

BENCH-DFA 2K
------------

BENCH-DFA 2K keeps the 900 MHz cluster's outline, pins, stations and spine,
and only its engines differ, so its buses are those above.
``make GRADE=2k bus-plan`` measured its routed cluster in the working build
of the derivative's first sign-off (run record BENCH-DFA 2K 1). Every station
stands in its column as in the 900 MHz grade, no top signal runs below M7
inside an engine, and no top wire runs on M7 over the engines.

.. list-table:: Repeaters of BENCH-DFA 2K
   :header-rows: 1

   * - Bus
     - Port buffers
     - Repair buffers
     - Hold buffers
     - Total
   * - chunk
     - 177
     - 1,061
     - 399
     - 1,637
   * - pass-through
     - 177
     - 1,085
     - 1
     - 1,263
   * - match
     - 63
     - 370
     - 10
     - 443
   * - credit
     - 64
     - 247
     - 35
     - 346
   * - reset
     - 1
     - 31
     - 14
     - 46
   * - all buses, each counted once
     - 482
     - 1,737
     - 450
     - 2,669

.. list-table:: Worst setup path of each bus, BENCH-DFA 2K
   :header-rows: 1
   :widths: 14 10 30 46

   * - Bus
     - Slack (ps)
     - Segment
     - Path
   * - chunk
     - 257.1
     - ingress to taps
     - ``u_ingress.spine_data[19]`` to tap 3's ``chunk_data[19]``
   * - pass-through
     - 250.4
     - ingress to P1
     - ``u_ingress.spine_data[19]`` to ``u_pass1.out_bus[19]``
   * - match
     - 102.0
     - match port ready to M3
     - ``match_ready`` to the tail clock gate enable of M3
   * - credit
     - 342.5
     - east port to forward east
     - ``east_credit[20]`` to ``u_credit_forward_east.lane_credit[18]``
   * - reset
     - 270.1
     - column registers to stations and engines
     - column 3's reset register to the head clock gate enable of M2

The spine's repair buffers stay within 2% of the other grades'. The west
port's inputs take 388 of the 450 hold buffers (the 1 GHz grade's 330, the
900 MHz grade's 180), for the reason given for the 1 GHz grade: the input
budgets' reference register is chosen before the wires are estimated. Hold
passes at the fast corner.
