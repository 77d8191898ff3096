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
commit 31653d0 (the flow of release 1.2), unless a column or row says it is
the plan's or release 1.0's. The target reads ``build/cluster/final.odb``,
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
     - 11.6
     - 3.4
     - 18.0
   * - tap 0
     - 172
     - 26.8 to 67.8
     - 47.0
     - 27.5
     - 67.2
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
     - 311.6
     - 297.1
     - 330.7
   * - P1
     - 177
     - 274.9 to 294.4
     - 290.9
     - 286.5
     - 293.7
   * - P2
     - 177
     - 296.4 to 326.4
     - 317.3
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
     - 78.8
     - 70.7
     - 84.2
   * - M1
     - 126
     - 159.2 to 174.7
     - 168.5
     - 160.8
     - 174.0
   * - M2
     - 127
     - 249.0 to 264.5
     - 258.1
     - 250.3
     - 263.9
   * - M3
     - 127
     - 338.9 to 354.4
     - 348.7
     - 340.9
     - 353.7
   * - collector 0
     - 9
     - 85.8 to 89.8
     - 87.4
     - 86.5
     - 89.1
   * - collector 1
     - 9
     - 175.7 to 179.7
     - 177.4
     - 176.3
     - 179.0
   * - collector 2
     - 9
     - 265.5 to 269.5
     - 267.0
     - 266.2
     - 268.8
   * - collector 3
     - 9
     - 355.4 to 359.4
     - 356.2
     - 356.1
     - 357.4
   * - credit forward east
     - 32
     - 327.9 to 334.9
     - 331.1
     - 328.6
     - 334.2
   * - credit forward middle
     - 32
     - 177.3 to 186.3
     - 181.1
     - 178.0
     - 185.6
   * - credit forward west
     - 32
     - 8.0 to 20.0
     - 17.4
     - 14.6
     - 19.3
   * - reset R0
     - 1
     - 2.7 to 18.7, with the ingress
     - 6.1
     -
     -
   * - reset R1 of column 0
     - 1
     - with tap 0
     - 67.2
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

- The ingress (11.6 um), R0 (6.1 um) and the west credit register (17.4 um)
  stand at the west port, and the egress (353.3 um) at the east port.
- Taps 0 to 2 stand within 0.4 um of their column centres and tap 3 5.0 um
  west of its centre. Each tap spreads over 34 to 40 um of its 41-um fence
  over the engines' ``chunk_*`` pins.
- The match stations stand 74.1 to 74.8 um from their column's west edge, over
  the engines' ``match_*`` pins (68.7 to 82.4 um), and 89.6 to 90.7 um apart.
- The collectors stand 82.3 to 83.2 um from their column's west edge, at the
  engines' ``credit_*`` pins (82.6 to 83.8 um).
- P1 stands 279.2 um east of the ingress, beside tap 3, and P2 and the egress
  follow 26.4 and 36.0 um apart.
- The credit forward registers stand at 331.1, 181.1 and 17.4 um, so the lane
  from the east port crosses the cluster in hops of 150.1 and 163.7 um. The
  middle one stands 0.7 um west of the die's centre.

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
(10,132 and 6,987 um) as planned.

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
     - 1,055
     - 284
     - 1,516
     - 1,045
   * - pass-through
     - 177
     - 1,083
     - 30
     - 1,290
     - 1,038
   * - match
     - 63
     - 371
     - 93
     - 527
     - 10
   * - credit
     - 64
     - 225
     - 46
     - 335
     - 7
   * - reset
     - 1
     - 33
     - 16
     - 50
     - 24
   * - all buses, each counted once
     - 482
     - 1,719
     - 455
     - 2,656
     -

The plan estimated 708 repeaters for the chunk bus, four for each of its 177
bits, placed for slew on the 300-um run from the ingress to the column 3 tap
and P1. The spine segment from the ingress to the taps took 1,054 repair
buffers, 6.0 a bit. The first hop of the pass-through, from the ingress to P1,
runs on the same nets and took 1,061, so nearly all of these serve both buses.
The taps' drops to the engines took one.

The match records now travel three column hops from M0 to M3, which took 134,
111 and 116 repair buffers, and the credit lanes from the east port two hops
of 150 and 164 um, which took 101 and 84. The match and credit buses took
371 and 225 repair buffers in all (release 1.0: 193 and 194).

The buses have 482 port buffers: 177 on the west chunk inputs, 177 on the
east pass-through outputs, 62 on the match outputs and one on
``match_ready``, 32 on each credit port and one on ``rst_n``. The report sorts
buffers by the names that the flow gives them, so a port buffer that hold
repair resized to a delay cell still counts as a port buffer.

The buses hold 455 hold buffers, each counted once (release 1.0: 1,303). Most
of them sit at three ports:

- 272 between the west port and the ingress, about 1.5 a bit (release 1.0:
  921),
- 55 on the match outputs from M3, and 5 more on ``match_ready`` into M3,
- 43 between ``east_credit`` and the east credit forward register.

Every port budget has a 0-ps minimum delay and counts from the register
nearest the top's mean clock arrival, and the hold check takes that register
early against the port register late. The registers behind the west, east credit and reset
inputs are therefore clocked 40 ps ahead of the mean at the slow corner,
inside the clock check's window of 5% of the period (55.5 ps), and hold repair
covers the rest with the kit's delay cells (plan, Clocks and modes). The reset
input took 2 hold buffers.

Elsewhere hold buffers are few. The egress outputs took 29, the records from
the engines into the match stations 38, the hops M1 to M2 and M2 to M3 took 25
and 9, and the spine into the taps 12. P1 to P2 took one and P2 to the egress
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
     - 3,442
     - 15,610
     - 13,410
     - 25,239
     - 8,171
     - 16,153
     - 450
     - 79,032
   * - pass-through
     - 2,709
     - 18,271
     - 3,836
     - 29,341
     - 1,313
     - 18,015
     - 120
     - 70,895
   * - match
     - 1,719
     - 6,901
     - 1,924
     - 8,965
     - 313
     - 3,310
     - 26
     - 21,440
   * - credit
     - 719
     - 4,701
     - 754
     - 5,741
     - 331
     - 3,798
     - 18
     - 15,344
   * - reset
     - 189
     - 622
     - 317
     - 1,100
     - 168
     - 579
     - 10
     - 2,796
   * - all buses, each net once
     - 7,237
     - 32,554
     - 17,540
     - 46,941
     - 9,133
     - 26,236
     - 509
     - 132,913

No bus net uses M1. The plan runs the long wires on M4 and M6 (plan, Cluster
outline). The spine segment of the chunk bus, from the ingress to the taps,
has 23,233 um on M4 and 15,784 um on M6, with 13,413 um on M2 between the
rails, and the pass-through's first hop runs on the same nets. The taps' drops
run on M3 and M5. The other buses also use M2, M4 and M6. M7 carries 509 um of
bus wire, none of it over an engine.

The buses' wire comes to 132,913 um (release 1.0: 122,713 um). The
pass-through grew most (release 1.0: 59,296 um), and its hops from P1 to P2
and from P2 to the egress now carry 5,311 and 6,821 um.

Wires per cut
~~~~~~~~~~~~~

The plan counted 298 long wires at the worst cut, between columns 0 and 1,
and sized the spine at 24.03 um for 70% use of the derated M4 and M6 tracks.
The congestion report of this route's placement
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
     - 1,230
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
     - 275.5
     - ingress to taps
     - ``u_ingress.spine_tag[41]`` to the clock gate enable of tap 3
   * - pass-through
     - 284.8
     - ingress to P1
     - ``u_ingress.spine_data[39]`` to ``u_pass1.out_bus[39]``
   * - match
     - 131.6
     - match port ready to M3
     - ``match_ready`` to ``g_column[3].u_match.tail_valid``
   * - credit
     - 343.4
     - collectors to engine readies
     - ``g_column[2].u_credit.lane_valid`` to ``credit_ready`` of
       ``u_engine1``
   * - reset
     - 305.2
     - column registers to stations and engines
     - R1 of column 1 to the head clock gate enable of M1

The match bus holds the worst bus path, from the ``match_ready`` port into
M3. The cluster's worst setup path in the flow's final report of this
route (``build/cluster/reports/final_func.log``, 120.5 ps) is not on a bus. It
runs from the static ``cluster_id`` input to the clock gate of tap 3.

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
