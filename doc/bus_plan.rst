Bus plan
========

Every bus of the top runs west to east in the spine, the 24.03-um strip
between the two rows of engines. The stations of each bus stand at the column
centres, so the two engines of a column see the same short wires. No top
signal crosses an engine, and there are no feedthroughs. Positions below are
x coordinates from the die's west edge (die width 353.48 um, see the
floorplan in doc/plan.rst).

Stations
--------

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Station
     - x (um)
     - Registers
   * - reset register R0, ingress
     - 8
     - ``rst_n``, and ``west_valid``, ``west_data``, ``west_tag`` (177 bits)
   * - credit forward, west
     - 8
     - 32 lane bits
   * - column *j*: tap, M\ *j*, collector *j*, reset register R1\ *j*
     - 45.7, 133.1, 220.4, 307.8
     - tap 171 bits and two valids, M\ *j* two-entry FIFO of 61-bit records,
       collector 8 bits
   * - credit forward, middle
     - 177
     - 32 lane bits
   * - P1
     - 290
     - 177 bits, west of the column 3 tap
   * - P2, egress, credit forward east
     - 345
     - 177, 177 and 32 bits

Chunk bus
---------

The ingress register drives one spine bus of 177 bits (128 data, 48 tag and
the valid that P1 takes). The ingress also decodes the cluster and engine
fields into eight delivery bits, which run beside the bus to the taps (two per
column). The bus loads the four taps and P1. Each tap drives ``chunk_*`` to
both engines of its column, with a separate ``chunk_valid`` for each, over
vertical wires on M5 (M3 beside it) straight onto the engines' north-edge
pins. P1, P2 and the egress carry the 177 bits on to ``east_*``.

Match chain
-----------

Each engine drives ``match_*`` from its output registers. Station M\ *j*
stands at the centre of column *j* and merges engines *j* and *j*\+4 with the
stream from M\ *j*-1 into its two-entry FIFO. Its ready toward every source is
registered. The stream between stations is 61 record bits (the three reserved
bits are added as zeros at the port), a valid and a ready. M3 is the egress of
the chain. It drives ``match_valid`` and ``match_data`` over 46 um to the east
edge, and its skid buffer takes ``match_ready`` into registers only.

Credit lanes
------------

Collector *j* at the centre of column *j* merges the credits of engines *j*
and *j*\+4 with the own lane from collector *j*\+1 (east) and registers the
result. The lane from the east has no ready, so it always goes first.
Collector 0 drives the own lane of ``west_credit`` through a mux on
``cluster_id``. The other three lanes enter on ``east_credit`` and pass to
``west_credit`` through three registers, at the east end, the die centre and
the west end, about 169 um apart.

Reset and scan_en
-----------------

``rst_n`` is registered by R0 at the west end, which resets the ingress and
the east credit register. R0 drives the four column registers R1\ *j*, and
R1\ *j* resets the column's tap, station and collector and drives ``rst_n`` of
both its engines. Column 3's R1 also resets P1, P2 and the egress, and
column 0's and column 1's reset the west and middle credit registers. Beyond
the boundary register, every register sees at most as many reset stages as
data stages, so a chunk sent at the first accepting edge reaches its engine's
store as in normal operation.

``scan_en`` is not registered. It is held at 0 in ``func`` and timed only in
``scan_shift``. It runs along the spine as a buffer tree with a buffer at each
column centre, which drives the column's stations and both engines'
``scan_en`` pins. Each engine buffers it again inside.

Latencies
---------

Edge *t* samples the west port and edge *m* loads an engine's match output
register. The testbench run ``+test=latency`` counts every row below.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Path
     - Cycles
     - Edges
   * - West port to east port
     - 4
     - ingress *t*, P1 *t*\+1, P2 *t*\+2, egress *t*\+3, sampled by the next
       cluster at *t*\+4
   * - West port to context store
     - 4
     - ingress *t*, tap *t*\+1, engine input register *t*\+2, store write
       *t*\+3
   * - Engine match register to match port
     - 5 - *j*
     - M\ *j* at *m*\+1, one edge per station, M3 at *m*\+4-*j*, sampled by
       the aggregator at *m*\+5-*j*
   * - Engine credit register to ``west_credit``
     - 2 + *j*
     - collector *j* at *c*\+1, collector 0 at *c*\+1+*j*, sampled at
       *c*\+2+*j* (no limit)
   * - ``east_credit`` to ``west_credit``
     - 3
     - east *e*, middle *e*\+1, west *e*\+2, sampled at *e*\+3

Column 0 is the worst match path at 5 cycles, which is the limit. The spare
cycle on the store path is floorplan margin and carries no logic.

Wires per cut
-------------

The worst cut lies between columns 0 and 1, where every bus is present.

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - Layer
   * - chunk bus
     - 177
     - M6
   * - delivery bits for columns 1 to 3
     - 6
     - M6
   * - match stream (record, valid, ready)
     - 63
     - M4
   * - forwarded credit lanes
     - 32
     - M4
   * - own credit lane
     - 8
     - M4
   * - reset, ``scan_en``, ``cluster_id``, scan chain segments
     - 12
     - M4
   * - total
     - 298
     -

The spine carries M4 at a 0.048-um pitch and M6 at a 0.064-um pitch, both
horizontal (the ASAP7 technology LEF). Over 24.03 um that is 500 M4 tracks
and 375 M6 tracks. With the router's 25% derating M6 offers 281 tracks, and
the chunk bus with its delivery bits uses 65% of them. Half of M4 is left to
the spine cells' local nets, so M4 offers 187 derated tracks to long wires,
and the other 121 use 65%. The match stream counts 66 wires if the reserved
record bits are ever carried, which still fits. The count is checked against
the cluster's first global route, and its congestion map goes into runs/.

Layers over the engines
-----------------------

The engines own M1 to M6. Over them the top has only M7, and M7 carries only
the top's power straps down to the engines' M6 supply pins. No vertical
signal crosses an engine, because every connection between the spine and an
engine lands on the engine's north edge, which borders the spine. Inside the
spine M7 may take vertical hops of the clock tree. M8 and M9 carry power only.

Repeaters
---------

The longest signal net of the chunk bus runs from the ingress (x = 8 um) to
P1 (282 um) and the column 3 tap (300 um), about 0.85 of the die width. Each
bit gets a BUFx4 at its ingress output and one at each of the column 0, 1 and
2 centres, beside the taps, so the segments are 38, 87, 87 and 87 um long.
At the slow corner (0.63 V, 100 C) a segment of 87 um on M4 costs about
79 ps, buffer included (M6 about 71 ps). The path is then about 95 ps of
flop, 53 ps of first stage and 3 x 79 ps, 385 ps in all, or about 440 ps
with setup and 5% OCV, against 1020 ps available. Without repeaters the
300-um wire would reach its far end in about 280 ps, but its transition of
about 590 ps exceeds the library's 320-ps limit. The repeaters are needed for
slew, not for delay. The bus takes 708 repeaters (72 um2), and the delivery
bits and the reset net take the same treatment. These figures are estimates
from the kit's wire resistance and capacitance and the cell library's tables,
and the placement runs in runs/ hold the measured paths.

The reset net from R0 to the east credit register spans 337 um, the longest
single net, and is repeated in the same way. The credit forward segments of
169 um take one repeater each. The match stream and the own credit lane span
one column pitch (87 um) between registers and need only their drivers.
