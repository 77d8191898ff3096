BENCH-DFA plan
==============

BENCH-DFA is the regular-expression cluster of the payload spine. It holds
eight identical DFA engines (``dfa_engine``, instances ``u_engine0`` to
``u_engine7``) and a shared top (``dfa_cluster``) in ASAP7 at 900 MHz
(1111 ps). The chip chains four clusters. Each engine runs one compiled rule
group of up to 1,024 states over twelve interleaved flow contexts and scans one
byte per cycle, so a cluster scans 8 bytes x 900 MHz = 57.6 Gb/s.

Ports, formats, ordering, latencies and reset behaviour are specified in
doc/interface.rst. This plan adds the implementation: pipeline timing,
clocking, floorplan, power, budgets and verification. The buses of the top
are planned in doc/bus_plan.rst.

Engine
------

An engine holds three 256 x 128 single-port SRAMs (``fakeram_256x128``
behind the wrapper ``sram_256x128``). ``u_ptr`` holds the pointer table,
``u_range_even`` and ``u_range_odd`` hold the range words. The packing and the
even/odd interleave are taken from "An efficient sparse matrix format for
accelerating regular expression matching on field-programmable gate arrays"
(section 3, memory packing, index table and interleaved memories). One read of
both banks covers any row of up to seven ranges. Longer rows take further
passes through the loop with the same byte.

The state loop has eight stages, and every stage ends in a register. No SRAM
output reaches another SRAM's address without a register between them.

.. list-table:: State loop
   :header-rows: 1
   :widths: 12 38 50

   * - Stage
     - Work
     - Slow-corner path into the stage's register (estimate)
   * - L0 issue
     - round robin picks a ready context, its state, byte and pass are
       registered
     - scheduler flop, context mux, about 400 ps
   * - L1 pointer read
     - ``u_ptr`` samples ``s[9:2]``
     - flop 95 ps, wire to the macro row 70 ps, address setup 55 ps
   * - L2 entry
     - entry ``s[1:0]`` is selected and registered
     - SRAM read 240 ps, 4:1 select 50 ps, setup 30 ps
   * - L3 range read
     - both banks sample words ``w+2p`` and ``w+2p+1``
     - flop 95 ps, 9-bit add and bank pick 150 ps, wire 50 ps, setup 55 ps
   * - L4 order
     - the two words are registered in row order
     - SRAM read 240 ps, 2:1 swap on the bank flag 40 ps, setup 30 ps
   * - L5 compare
     - twelve comparators ``b <= upper``, masked to the row's window
     - flop 95 ps, compare and mask 180 ps, setup 30 ps
   * - L6 select
     - first hit, default or another pass
     - flop 95 ps, 12-way priority and target mux 250 ps, setup 30 ps
   * - L7 write back
     - next state, byte or pass, and a match record into the match queue
     - flop 95 ps, store and queue write enables 200 ps, wire 60 ps

Every path must close at the slow corner with 5% OCV, 35 ps uncertainty and
at least 5% of the period to spare at placement, so the target is 1020 ps.
The SRAM read is 218 ps in the macro's view. That view is typical only, so
the constraints derate the macro by 10% (240 ps), and every figure that rests
on it is an estimate. The figures above are our estimates before synthesis,
and the timing records in runs/ hold the measured paths.

The macro's address, enable and write-data pins need 50 ps of hold, which a
flop next to the macro can't give at the fast corner. We expect delay cells
on those pins (400 to 800 per engine, estimate), inside the engine's cell
budget.

The context store, scheduler, match queue and credit port are specified in
doc/interface.rst. The match queue has ten entries, so a record written at L7
never costs an issue slot while ``match_ready`` is high. A context issues only
while the free entries exceed the lookups in the loop, and an error record
follows the stricter rule given there, so no record is ever lost.

Cluster top
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Work
   * - Ingress
     - registers ``west_*``, compares the tag's cluster field with
       ``cluster_id`` and decodes the target engine
   * - Column taps
     - one per column, loaded from the spine bus, each driving ``chunk_*``
       to engines *j* and *j*\+4 with a valid for each
   * - Pass-through
     - ingress, P1, P2 and the egress register carry all 177 bits to
       ``east_*``
   * - Match merger
     - stations M0 to M3 with two-entry FIFOs and registered ready, M3 with a
       skid buffer on ``match_ready``, the top inserts cluster and engine
       numbers
   * - Credit return
     - column collectors fill the own lane, three registers forward the
       other lanes
   * - Reset pipeline
     - ``rst_n`` registered at the west end and once more at each column

The three fixed latencies (4, 4 and at most 5 cycles) and the stations that
set them are counted in doc/bus_plan.rst.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - Corners
   * - ``func``
     - 1111 ps
     - 0
     - setup at SS 0.63 V 100 C, hold at SS and FF, 5% OCV
   * - ``scan_shift``
     - 10 ns
     - 1
     - as ``func``

Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. ``clk``
enters on the west edge inside the spine. The top's tree has its root at the
spine's centre and a balanced trunk west and east to the four column centres.
Each column branch feeds the column's tap, station and collector registers and
the clock pins of its two engines. The clock gates of P1, P2 and the egress
share one delay line from the column 3 node, and the head and tail gates of
each match station share one line from their column's node, because their
registers copy into each other over short wires. The engine pins are driven
early by the engine's own insertion delay, the mean insertion of its
registers that the engine's flow writes beside its timing views. The registers on the west and
east ports must lie within the clock check's window of the mean arrival,
5% of the period (55.5 ps).

The port budgets count from the register nearest the top's mean arrival,
with a 0-ps minimum at the inputs. Their hold check takes the early arrival
of that register against the late arrival of the register behind the port,
with no credit for the trunk that the two clock paths share, so the 5%
derates open about 65 ps between them at the slow corner and 34 ps at the
fast one. The registers that capture the west, east credit and reset inputs
therefore have delay lines of their own, aimed 40 ps ahead of the mean at the
slow corner, inside the window. The pass-through line, whose egress drives the
east port, is aimed at the mean. What the window leaves of the input holds is
repaired with the kit's delay cells, one cell a bit.

Inside the engine the SRAMs' clock pins are fed three buffers above their
register leaf, ahead of the registers, because each SRAM input needs 50 ps of
hold and the SRAM paths have over 200 ps of setup to spare.

Clock gates are ICG cells behind the wrapper ``clock_gate``. They gate the
context-store slots, the tap and station registers, the match FIFOs and the
SRAM write data. In ``scan_shift`` every gate is open through its test enable.

Reset
-----

``rst_n`` is synchronous and active low, so every register resets
synchronously and scan needs no asynchronous flop (the ASAP7 scan flops have
none). A register behind a closed clock gate would miss a synchronous reset,
so every ``clock_gate`` opens while its local reset is asserted. This also
clears an unknown enable at power-up. The reset pipeline is planned in
doc/bus_plan.rst, and the required low time, the outputs during reset and the
first accepting edge are specified in doc/interface.rst.

Scan
----

Full scan uses SDFH flops, which have only an inverting output, so a chain
may invert. The engine has one chain. The cluster has eight, and chain *k*
runs from ``scan_in[k]`` through a segment of top registers and then through
``u_engine``\ *k*. The top holds about 2,200 flops (estimate), so each top
segment is about 280 flops long and the chains stay balanced. Chains are
stitched by location after the first global placement. Once the clock tree is
built, the engine's chain and the top's segments are stitched again along the
tree, so that flops on one leaf follow each other and hold buffers on shift
connections are few (run records Engine hold buffers at their cause and
Cluster stations at their places). A top segment still ends on a flop that
drives no engine pin.

Floorplan
---------

Engine outline
~~~~~~~~~~~~~~

The engine is drawn in the south-row orientation with the spine to its north.
The width is set by the macro row.

.. list-table:: Engine width
   :header-rows: 1

   * - Item
     - um
   * - ``u_range_even`` (mirrored, pins east), at the core's west edge
     - 16.72
   * - compare channel, rows 15.93 um between 0.54-um halos
     - 17.01
   * - ``u_range_odd`` (pins west)
     - 16.72
   * - decode channel, rows 14.04 um between 0.54-um halos
     - 15.12
   * - ``u_ptr`` (pins west, facing the decode channel), at the core's east
       edge
     - 16.72
   * - core width
     - 82.29
   * - core margin, 0.54 um each side
     - 1.08
   * - engine width
     - 83.37

The router leaves rows under 14 um beside a macro without well taps, so every
channel beside a macro is either 0 or at least 14 um of rows. The outer edges
of ``u_range_even`` and ``u_ptr`` sit on the core edge (a channel of 0).
Widths are multiples of the 0.054-um site.

The height comes from 54% starting utilization of cells and macros over the
core. The cell area is estimated from the requirements' 20,000 cells.

.. list-table:: Engine cell area (estimate)
   :header-rows: 1

   * - Group
     - Cells
     - Area each (um2)
     - Area (um2)
   * - scan flops (SDFHx1, 1.35 x 0.27 um)
     - 4,416
     - 0.3645
     - 1,610
   * - clock gates (ICGx1)
     - 120
     - 0.2624
     - 31
   * - other logic, average 5.35 sites
     - 15,464
     - 0.078
     - 1,206
   * - total
     - 20,000
     - 0.142 average
     - 2,847

The flop count is built up from the ports' input register (171), eight
contexts of two 166-bit chunk slots plus state, byte and pass (2,840), the
loop registers (620), the match queue (560), the table write path (140) and
the credit port and counters (85).

The three macros take 3 x 16.72 x 84 = 4,213 um2. At 54% the core needs
(4,213 + 2,847) / 0.54 = 13,076 um2, so the core is 159.03 um tall (589 rows
of 0.27 um) and the engine is 83.37 x 160.11 um, an aspect of 1:1.92. The
macros stand flush with the core's south edge, and M5 and M6 run over them
(they block M1 to M4). The context store, scheduler, port registers and match
queue fill the north half.

All functional pins lie on the north edge on M5 (M3 beside it if needed), in
one order for all eight instances: ``chunk_*`` in the middle with ``clk`` at
the centre, ``match_*`` and ``credit_*`` to the east, ``rst_n`` and ``scan_*``
to the west. The 240 pins at a 0.192-um pitch (every fourth M5 track) take
about 46 um of the 83.37-um edge. The first synthesis gives the measured cell
area, the outline is derived again from it, and runs/ records both.

.. figure:: images/engine.png
   :width: 240
   :alt: Routed engine, three SRAMs along the south edge below the cell rows

   The routed engine as ``make doc/images/engine.png`` draws it, with the
   three SRAMs along the south edge, the cell rows above them and in the two
   channels between them, and the pin markers on the north edge.

Cluster outline
~~~~~~~~~~~~~~~

The engines stand in two rows of four, with the north row mirrored about x
(MX) so both rows face the west-east spine. MX keeps the x order of the pins,
so the north and south engines of a column meet the same tap wires.

.. list-table:: Cluster outline
   :header-rows: 1

   * - Item
     - um
   * - 4 engine widths
     - 333.48
   * - 3 column channels of 4 um
     - 12.00
   * - 2 edge margins of 4 um
     - 8.00
   * - die width
     - 353.48
   * - 2 engine heights
     - 320.22
   * - spine (89 rows)
     - 24.03
   * - 2 edge margins of 4 um
     - 8.00
   * - die height
     - 352.25

Plain channels, between columns and at the die edge, must be at most 12 um
wide, and we plan 4 um. They carry no rows, because every top cell stands in
the spine, so no channel needs taps. The column centres lie at x = 45.7,
133.1, 220.4 and 307.8 um.

The spine height comes from its horizontal routing. M2 is taken by rails and
pin access and M7 is vertical, so the long wires run on M4 (0.048-um pitch)
and M6 (0.064-um pitch), 36.46 tracks per um. With the router's 25% derating
that is 27.34 tracks per um. A cut crosses about 300 long wires
(doc/bus_plan.rst), which at 70% use needs 15.7 um. The spine's own cells
keep about half of M4 for their local nets, which raises it to 21.9 um, so
we plan 24.03 um (89 rows, 657 derated tracks). This is an estimate, and the
first global route of the cluster and its congestion map in runs/ fix it.

The west and east ports sit at the spine's ends on M4 and M6. Every
``east_*`` pin, ``east_credit`` included, stands at exactly the height, on the
layer and in the size of its ``west_*`` partner, so that the chip joins
neighbouring clusters with straight wires. The match ports take the other
places on the east edge, and the clock, reset, ``cluster_id`` and scan ports
stay on the west edge.

Stations
~~~~~~~~

Each station's registers and clock gates are fenced in the spine where their
loads and the data flow put them. The fences are listed in
``flow/cluster/stations.tcl``, and the floorplan script finds the registers by
their names in the netlist. Buffers that later steps add (port, repair, hold
and clock tree buffers) join no fence, so every fence leaves free rows beside
it, and no fence is more than half full, to keep legalizing from moving cells
far.

The spine has 89 rows. Its middle 9 rows stay free for the clock trunk, the
column nodes and their delay lines. An inner band of 13 rows on each side of
them holds the stations that serve both engines of a column, and an outer band
of 21 rows on each side holds the stations that serve only the buses. The 4
rows between the bands and the 2 rows at each edge stay free for buffers.

The x spans follow from the engine's pins, which every column repeats at the
same offsets from its west edge: ``chunk_*`` from 22.2 to 63.3 um,
``match_*`` from 68.7 to 82.4 um and ``credit_*`` from 82.6 to 83.8 um.

.. list-table:: Station fences
   :header-rows: 1
   :widths: 26 36 10 12 16

   * - Station
     - x span (um)
     - Band
     - Registers
     - Fence use
   * - ingress and R0
     - 2.7 to 18.7 from the west edge
     - outer
     - 178
     - 36%
   * - credit forward west
     - 8.0 to 20.0 from the west edge
     - inner
     - 32
     - 14%
   * - tap *j* and R1 of column *j*
     - 22.5 to 63.5 from the column's west edge
     - inner
     - 173
     - 22%
   * - match station M\ *j*
     - 65.0 to 80.5 from the column's west edge
     - inner
     - 125 to 127
     - 43%
   * - credit collector *j*
     - 81.5 to 85.5 from the column's west edge
     - inner
     - 9
     - 12%
   * - credit forward middle
     - 4.5 either side of the die's centre
     - outer
     - 32
     - 11%
   * - P1
     - 1.0 to 20.5 from column 3's west edge
     - both
     - 177
     - 18%
   * - P2
     - 22.5 to 52.5 from column 3's west edge
     - outer
     - 177
     - 19%
   * - credit forward east
     - 54.0 to 61.0 from column 3's west edge
     - outer
     - 32
     - 15%
   * - egress
     - 20 to 2 from the east edge
     - outer
     - 177
     - 32%

The ingress, R0 and the east credit register stand at the ports whose inputs
they sample, and the west credit register and the egress at the ports they
drive. The east fences count from column 3 where they can, so that they stay
apart on the narrower stand-in engine that places the cluster in a clean
checkout. The taps, match stations and collectors stand over their engines' pins,
so the drops to the engines and the records' wires from them are short and
alike in every column. The credit forward registers split the way between the
two ports into two hops of about 160 um, one a cycle.

P1, P2 and the egress could stand a third of the spine apart, so that each hop
had wire of its own. Every cut west of column 3 would then carry 177 more long
wires, about 500 instead of 280 to 330, and the pass-through would need
repeaters of its own along the whole spine, about six a bit or 1,000 in all,
as the chunk bus has. Instead P1 stands beside the column 3 tap, where the
chunk bus already arrives, so the first hop shares the chunk bus's wires and
repeaters, and P2 and the egress follow 26 and 36 um apart. Such short hops
lose hold to the derates below the point where the launch and capture clocks
part, so the three clock gates share one delay line, and only the gates and
their own trees lie below the branch point.

The hops below were measured with ``make bus-plan`` on the cluster route of
release 1.3. A length is the distance between the stations' mean x, and the
slack is that of the hop's worst setup path at the slow corner.

.. list-table:: Hops
   :header-rows: 1
   :widths: 34 12 16 12 14

   * - Hop
     - Length (um)
     - Repair buffers
     - Hold buffers
     - Slack (ps)
   * - west port to ingress
     - 12
     - 0
     - 180
     - 337.3
   * - ingress to taps (column 3)
     - 299
     - 1,048
     - 18
     - 280.8
   * - ingress to P1
     - 279
     - 1,057, nearly all shared with the taps
     - 0
     - 273.8
   * - P1 to P2
     - 26
     - 4
     - 4
     - 618.1
   * - P2 to egress
     - 36
     - 18
     - 0
     - 634.6
   * - egress to east port
     - 10
     - 0
     - 6
     - 366.8
   * - engines to match stations
     - about 10
     - 37
     - 32
     - 256.4
   * - M\ *j* to M\ *j*\+1
     - 90
     - 117 to 129
     - 0 to 26
     - 261.8
   * - M3 to match port
     - 15
     - 0
     - 47
     - 233.6
   * - collector *j* to collector *j*-1
     - 89 to 90
     - 15 to 16
     - 0
     - 548.5
   * - east port to credit forward east
     - 32
     - 0
     - 57
     - 340.8
   * - credit forward east to middle
     - 150
     - 103
     - 0
     - 623.7
   * - credit forward middle to west
     - 165
     - 112
     - 0
     - 550.9

The repair puts a repeater about every 45 um on the spine, so a 90-um column
hop takes two a bit, one of which parts the scan load from the long wire.
Every hop meets setup with at least 230 ps to spare. Most hold buffers sit at
the ports, where the 0-ps minimum budgets count from the mean clock arrival.

Layers
------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Engine
     - Top
   * - M1, M2
     - V, H
     - rails and cell access
     - rails and cell access in the spine
   * - M3 to M6
     - V, H, V, H
     - signals, M5 and M6 straps, supply pins on M6
     - signals in the spine only
   * - M7
     - V
     - not used
     - straps to the engines' M6 pins, vertical signals in the spine
   * - M8, M9
     - H, V
     - not used
     - power only, bumps on M9

No top signal crosses an engine. Any feedthrough would have to be identical in
all eight instances, and the bus plan needs none.

Power grid and IR drop
----------------------

The engine grid has M1 and M2 rails, M5 and M6 straps, and M5 straps over
each SRAM's M4 supply stripes. Its supply pins are the M6 straps. The top
puts M7 straps over the engines onto those pins and carries them up through
M8 and M9. The IR analysis feeds the grid at bumps on M9 at a pitch of 40 um
or less, never at every strap.

Static IR drop may be 3% per rail, and the two levels' drops add, so it is
split as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Budget
     - Measured from
     - Load
   * - engine
     - 1.0%
     - its M6 supply pins
     - cells from the workload activity, 3.5 mW for each SRAM
   * - top
     - 2.0%
     - the M9 bumps
     - the engines' pins and the spine's cells

Spare cells
-----------

Both levels carry groups of spare cells, so that a functional change found
after the base layers go to mask can be made in metal. A group holds what a
small change beside one station or unit needs: a register of four bits with
its next-state logic, an enable and a compare, and a clock gate where the
change must gate a register.

.. list-table:: One group
   :header-rows: 1
   :widths: 30 40 12

   * - Kind
     - Cell
     - Count
   * - flip-flop, as the design's registers
     - ``SDFHx1_ASAP7_75t_R``
     - 4
   * - clock gate
     - ``ICGx1_ASAP7_75t_R``
     - 1
   * - NAND2, NOR2
     - ``NAND2x1``, ``NOR2x1``
     - 4 each
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 2 each
   * - multiplexer (AND-OR with an inverted select)
     - ``AO22x1``
     - 2
   * - XOR2, XNOR2
     - ``XOR2x1``, ``XNOR2x1``
     - 2 each
   * - inverter, buffer
     - ``INVx1``, ``BUFx2``
     - 4 and 2
   * - tie low
     - ``TIELOx1``
     - 3

A four-bit register with an enable takes four flip-flops, four XOR-type gates
and three NAND2 or NOR2 carries; a compare against a constant or a second
register takes the other XOR-type gates, NAND2 and NOR2, and an AOI21 or OAI21
to combine. The kit has no two-input multiplexer, so an AO22 with an inverter
on the select stands in. Every cell is RVT and of the smallest drive the flow
allows, because a spare joins short local nets.

Reach
~~~~~

A new connection must not need a repeater. At the slow corner the kit's X1
gates (NAND2x1, NOR2x1, XOR2x1) add 6.4 ps per fF of load and 14.2 ps of
output transition per fF, and the flow's signal wire has 32.3 ohm and
0.173 fF per um. A 45-um wire adds 7.8 fF, about 50 ps of delay and a
transition of about 115 ps, well inside the 320-ps transition limit, and
45 um is also the distance at which the repair puts repeaters on the spine
(Stations). We therefore take 45 um of Manhattan wire as the reach of a group.

Placement rule
~~~~~~~~~~~~~~

Each level's standard-cell area is cut into a grid of equal tiles whose width
plus height is at most twice the reach, so that every point of a tile lies
within reach of its centre. One group stands at each tile's centre, or, where
the centre falls on a macro, at the nearest free point of its tile. The
groups are inserted after global placement, legalized with the rest and then
locked (``flow/common/spares.tcl``).

.. list-table:: Groups
   :header-rows: 1
   :widths: 16 36 12 18 18

   * - Level
     - Area and tiles
     - Groups
     - Spare cells
     - Share of placed cells
   * - engine
     - core, 2 x 4 tiles of 41.6 x 37.3 um; the lower four centres fall in the
       channels between the SRAMs
     - 8
     - 256 (with 24 ties)
     - 1.7% of 15,358
   * - top
     - spine, 6 x 1 tiles of 60.6 x 24.0 um, centred on the spine's free
       middle rows
     - 6
     - 192 (with 18 ties)
     - 2.4% of 8,099

The top needs a larger share than the usual 1 to 2% because its cells are
spread thinly along the whole spine, and the reach, not the cell count,
sets the number of groups. Every input of a spare is tied low through a tie
cell of its own group, never to a rail, and every output is left open. The
combinational spares and the ties are dont_touch. The flip-flops are not,
because the tree builder stops on a dont_touch flip-flop; their clock pins are
tied, so they join no clock tree, and they join no scan chain, since the
chains are stitched before they are placed. The engine's spares are part of
the one engine design, so each of the eight engines carries them.

The floorplan check counts every group's cells by kind against this table on
the placed and routed layouts of both levels, checks that every input is on a
tie of its own group and every output open, and that every register of the
level lies within reach of a group (item spare_groups).

Engineering change: match sequence number
------------------------------------------

Release 1.4 gives bits 61:59 of the cluster record a sequence number
(doc/interface.rst, Sequence number). The change is made as an engineering
change order on the routed and signed-off cluster of release 1.3, in metal,
with that release's spare cells, so the frozen design's RTL and scripts stay
as they are and ``make`` still rebuilds release 1.3. The RTL, testbench and
reference model changes exist only as patches in ``eco/``, which ``make``
applies to copies in ``build/eco/src``.

Logic
~~~~~

A three-bit counter in the top counts the transfers on the match port. It
shares station M3's reset stage (``column_rst_n[3]``), so it is cleared at
the same edge at which M3 clears ``match_valid``, and it increments when
``match_valid`` and ``match_ready`` are both high. The port bits come from
the counter's registers through the existing port buffers of bits 61:59,
which were tied low.

The spare flip-flops have an inverting output only, so they hold the
complement of the count, and reset loads ones. With *e* the transfer:

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Spare
   * - ready
     - ``match_ready`` through a buffer, for hold at the fast corner
     - ``buf_0``
   * - not_accept
     - NAND(``match_valid``, ready)
     - ``nand2_0``
   * - not_count_0
     - NOT count0
     - ``inv_0``
   * - carry_1
     - NOR(not_accept, not_count_0), that is *e* and count0
     - ``nor2_0``
   * - not_carry_2
     - NAND(carry_1, count1)
     - ``nand2_1``
   * - next_0, next_1, next_2
     - count0 XNOR not_accept, count1 XOR carry_1, count2 XNOR not_carry_2
     - ``xnor2_0``, ``xor2_0``, ``xnor2_1``
   * - running
     - NOT of the reset stage's inverted output
     - ``inv_1``
   * - D of each flip-flop
     - NAND(next, running); the third is an OAI21 whose A2 stays tied low
     - ``nand2_2``, ``nand2_3``, ``oai21_0``
   * - count0 to count2
     - QN of the three flip-flops, to the port buffers
     - ``flop_0`` to ``flop_2``

Layout
~~~~~~

- The cells come from the spare group nearest station M3's valid register,
  group 5 of the top, 8.9 um away, well inside the 45-um reach.
- ``match_ready`` is read behind its input buffer, where M3's skid logic
  reads it, and ``match_valid`` at the inverter on M3's valid register, so
  both paths start where the station's own do. The input's minimum budget is
  0 ps and the counter's leaf is late against the reference register, so
  ``match_ready`` passes a spare buffer first: without it the ECO's own
  timing gave 6.7 ps of hold at the fast corner, with it 14.2 ps.
- The flip-flops' clock pins join the leaf of M3's valid register. That leaf
  has no clock gate on its way to the clock port, which the ECO script checks:
  a gated leaf would miss transfers while M3's sources are idle.
- The scan enable joins the net of M3's valid register, and the three
  flip-flops go into the top's chain right after that register, so the chain
  segment grows by three flops and its inversion count changes; the scan
  check traces the chain from the netlist.
- Only the changed nets are routed again: the new nets, the nets that gained
  or lost pins (clock leaf, scan enable, the chain link, the ties of the
  group and the port buffers' old tie net). Fill is held as it is, so the
  base layers do not change. No cell is added, removed or moved.

1 GHz speed grade
-----------------

The 1 GHz grade is a second base-layer revision of the cluster for a payload
spine clocked at 1.000 ns. It drops into the chip's floorplan in place of the
900 MHz grade: the same outlines (85.32 x 153.63 um engine, 363.53 x 339.39
um cluster), the cluster's pins by name, layer and place, the same layers and
the same latencies in cycles. It carries release 1.4's sequence number in its
RTL from synthesis on. Everything else that the specification asks holds for
it as for the 900 MHz grade. It is built by the same flow with ``GRADE=1g``
in ``build/1g``, and signed off as the levels ``engine_1g`` and
``cluster_1g``. The 900 MHz grade, its RTL in ``rtl/`` and its ECO stay as
they are.

Gap
~~~

We timed release 1.4's routed engine, its routed cluster and both flat at
1.000 ns with the grade's constraints, and sorted every endpoint under 60 ps
of slack by class (run record 1 GHz gap). The engine's loop, which the
900 MHz grade left with over a tenth of the period to spare, is not short.

.. list-table:: Release 1.4 at 1.000 ns, slow corner, func
   :header-rows: 1

   * - Class
     - Worst slack
     - Endpoints under 0 / 60 ps
   * - engine: ``credit_ready`` into the credit port
     - -3.0 ps
     - 3 / 33
   * - engine: ``match_ready`` into the queue and its clock gates
     - -0.9 ps
     - 1 / 77
   * - engine: loop, SRAM reads, compare, select, default mux
     - +58.5 ps and more
     - 0 / 1
   * - engine: valids and ``scan_out`` out
     - +34.6 ps
     - 0 / 3
   * - top: ``cluster_id`` to the taps' clock gates
     - -7.8 ps (flat -29.3 ps)
     - 1 / 4 (flat 2 / 4)
   * - top: ``match_ready`` to station M3
     - +32.2 ps (flat)
     - 0 / 5
   * - engine to engine through the stations
     - over +60 ps (flat)
     - 0 / 0

Scan shift runs at 100 MHz in both grades and is not affected. Hold checks do
not depend on the period, so hold changes only where the flow sizes cells
for the shorter period.

Fixes by class
~~~~~~~~~~~~~~

- The ready inputs of the engine miss by a few ps against a budget that
  scales with the period. The flow repairs these paths at 1.000 ns from
  synthesis on, and the split of the valid-to-ready path moves 20 ps from
  the valids to the readies (Port budgets below), so no RTL change is
  planned. If the routed engine still misses, the next step is SLVT on
  these cones alone (Threshold voltage), before any change that would
  register the ready.
- ``cluster_id`` runs from its west pin through the ingress's cluster compare
  to the deliver enables of the taps' clock gates, up to 300 um east. A
  clock gate is clocked ahead of its registers, and flat timing counts the
  input from the mean arrival of all registers, the engines' included, which
  costs another 21 ps. The RTL registers ``cluster_id`` once at the ingress
  (``cluster_id_q``), so the port's paths end at two registers by the west
  edge. The port is static while out of reset and every register that reads
  it leaves reset at least one edge after ``rst_n`` rises, so the copy holds
  the port's value from the first edge that any of them takes, and no cycle
  count changes. The copy has no reset and loads at every edge, and the
  cluster field of a record (bits 58:57) is written when the record enters
  its station, so a record that leaves during the first edges of a reset
  keeps the number it entered with.
- The loop keeps its eight cycles and its stages. No retiming is needed.
- The valids and ``scan_out`` keep their registered outputs.

RTL of the grade
~~~~~~~~~~~~~~~~

The grade's RTL is the frozen RTL with five files replaced from ``rtl_1g/``.

.. list-table::
   :header-rows: 1

   * - File
     - Difference from the frozen RTL
     - Reason
   * - ``dfa_cluster.sv``
     - the sequence counter on ``match_data[61:59]``, as in release 1.4
     - release 1.4's function
   * - ``dfa_cluster.sv``
     - ``cluster_id_q``, read by the ingress, the match stations and the
       west credit lanes in place of the port
     - ``cluster_id`` to the taps' clock gates, -29.3 ps flat at 1.000 ns
   * - ``dfa_match_station.sv``
     - a comment on bits 61:59
     - release 1.4's text
   * - ``dfa_engine.sv``
     - a clock gate ahead of each SRAM, enabled by the bank's read or write
     - power (1 GHz grade power)
   * - ``dfa_lookup_loop.sv``
     - the range banks' needs taken in L1, a read enable for each bank
     - power (1 GHz grade power)
   * - ``dfa_context_store.sv``
     - a clock gate for each context's scan state and current byte
     - power (1 GHz grade power)

The testbench is the frozen one with
``eco/tb.patch`` applied, run at 1.000 ns, with the frozen reference model.

Port budgets
~~~~~~~~~~~~

The cluster's port delays stay in ps (445 and 555 ps), since the wires to the
next cluster, the packet buffer and the aggregator keep their length. Its
ports therefore lose the whole 111 ps of the shorter period. The engine's
budgets are scaled with the period, but for ``scan_out``, whose wire to the
west edge keeps its length, and the path from one engine's valid to the next
engine's ready, whose split moves 20 ps from the valids to the readies.

.. list-table:: Engine budgets of the 1 GHz grade
   :header-rows: 1

   * - Ports
     - Dir
     - 900 MHz
     - 1 GHz
     - Measured at 1.000 ns (release 1.4, flat)
   * - ``chunk_*``, ``rst_n``, ``scan_in``
     - in
     - 555 ps
     - 500 ps
     - 390.1 ps used (``rst_n``)
   * - ``match_ready``, ``credit_ready``
     - in
     - 722 ps
     - 630 ps
     - 572.8 ps used
   * - ``match_data``, ``credit_context``
     - out
     - 555 ps
     - 500 ps
     - 221.5 ps inside the engine, 200.1 ps in the top
   * - ``match_valid``, ``credit_valid``
     - out
     - 850 ps
     - 785 ps
     - 146.6 ps inside the engine, 565.6 ps in the top
   * - ``scan_out``
     - out
     - 780 ps
     - 730 ps
     - 223.8 ps inside the engine, 683.6 ps in the top

On the path from one engine's valid through a station to the other engine's
ready, (1000 - 785) + top + (1000 - 630) must stay within 1000 - 35 ps, which
leaves the top 380 ps, against 347 ps measured on release 1.4. The engine
keeps 180 ps from its valid register to the pin (147 ps measured) and 335 ps
from its ready pin to the queue and credit registers. The first split, 765
and 650 ps as the period scales them, left the engine 315 ps there, and the
first engine layout at 1.000 ns missed it by 12 ps on ``match_ready`` into
the queue's count and entry clock gates, whose clock arrives 47 ps ahead of
the engine's mean, while its valids kept 39 to 51 ps (run record 1 GHz
engine 1). ``scan_out`` needs 224 + 684 ps of 965, and the split leaves
the engine 235 ps and the top 730 ps, about 11 ps to spare on each side. The
top's part holds the cluster's 445-ps output delay and some 240 ps of wire
and buffers to the west edge, which keep their length. A used figure in the
table is the time that level needs of the path, the uncertainty counted once
for the whole path, so a pair passes flat timing when its sum stays within
965 ps. Flat timing checks every budget in all eight placements, as in the
900 MHz grade.

Threshold voltage
~~~~~~~~~~~~~~~~~

The flow maps and repairs with RVT and LVT cells, as in the 900 MHz grade,
and no class above needs SLVT. The SLVT budget of each level is therefore 0%,
against the specification's 28%. The floorplan check's ``slvt_share`` item
counts SLVT cells by level on every placed and routed DEF and fails above
28% (bad case ``engine_slvt_share``). If a class does need SLVT after the
layout, it is given to that class's cones alone by a swap in the repair
stage, and the share is counted again.

Clock tree
~~~~~~~~~~

The trees keep their structure and targets. Sign-off's window for
registers on port paths is 5% of the period, 50 ps at 1 GHz against
55.5 ps. The top aims the registers behind the west, east-credit and reset
inputs 40 ps ahead of its mean, which stays inside the smaller window with
10 ps to spare; in the working build they stand 35.7 ps ahead at the slow
corner. A top chain segment must not end on one of these registers, since
its last flop feeds an engine's scan input and the project's clock check
holds each engine's boundary to the same window. Hold repair at the fast
corner keeps its margins, since the tree's insertion does not change with
the period. The engine's tree gains the gates of the SRAMs and of the
contexts' scan state (1 GHz grade power).

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock, by 1.111, and leakage stays, since no
SLVT is planned. We expected about 190 mW for the cluster against 174 mW, and
static IR drop to grow in the same ratio, to about 0.62% in the engine and
1.5% at the top, inside their 1% and 2% shares of the 3% limit. The grade's
sign-off runs of its working build measured 183.24 mW for the cluster
(22.30 mW an engine) and 0.59% and 1.45% of drop, 2.04% added. The SRAMs'
power is the specification's figure, so these remain estimates.

Utilization
~~~~~~~~~~~

The engine synthesized at 1.000 ns has 13,457 cells and 6,683 um2 of cells
against 12,627 cells and 6,616 um2 at 1.111 ns. The outline is the 900 MHz
grade's, fixed by the chip's floorplan, so the starting utilization follows
from the cells: 54.4% against 54.0%, inside the floorplan check's target of
54% +/- 1 (first engine layout on the fixed outline). The floorplan script
takes the grade's die height instead of sizing the core from its cells.

1 GHz grade power
-----------------

The chip's supply and grid were planned for four 900 MHz clusters, so the
1 GHz grade must stay within the 900 MHz grade's 173.97 mW on the sign-off
workload: sign-off's ``power_mw`` at the typical corner, with 3.5 mW for each
SRAM. Release 2.0 took 183.24 mW. The 9.27 mW more all come from power that
scales with the clock.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off powers the top's own cells and adds each engine's power from the
engine's own run. We split the release 2.0 runs of both grades by component
and unit (run record Power breakdown 1), and measured the modes that
sign-off does not power with our own script on the same netlists and
parasitics (run record Power modes 1).

.. list-table:: Release 2.0 on the sign-off workload, mW
   :header-rows: 1

   * - Component
     - 900 MHz
     - 1 GHz
   * - SRAMs, the specification's 3.5 mW each (24)
     - 84.00
     - 84.00
   * - SRAMs, the macro view's clock and data pins (24)
     - 61.44
     - 67.92
   * - engine cells (8)
     - 24.20
     - 26.48
   * - top cells
     - 4.32
     - 4.83
   * - cluster
     - 173.97
     - 183.24

The macro view charges 1.345 pJ on each edge of ``clk``, 2.69 pJ a cycle,
whatever ``ce_in`` is. That is 8.07 mW of an engine's 11.80 mW beyond the
fixed figure at 1 GHz, and 64.6 mW of the cluster's. On the workload the
loop reads the pointer bank in 92.3% of the cycles, and a range bank only in
the cycles of a lookup whose window reaches its word. Yet the macros are
clocked in every cycle, and all the time while the cluster is idle.

Of the engine's 6,212 registers, 1,170 have no clock gate and take 93% of
its register power. 748 of them are clocked at every edge but change in
under 5% of the cycles. The largest group that is clocked at every edge but
changes only at its context's fill, write-back and reset is the context
store's scan state and current byte (30 registers a context, 360 an engine).
The context's ``busy``, which a grant sets, changes twice a lookup. The lookup
loop's stage registers load in every cycle, but their stage is valid in
92.4% of the cycles, so they hold only while the engine is idle.

Fixes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 16 24

   * - Component
     - Fix
     - Saving, estimated
     - Cost
   * - SRAM clocks
     - Each macro is clocked through a ``clock_gate`` of its own, open in the
       cycles that read or write it (below).
     - 2,747 of 12,480 macro cycles, 1.78 mW an engine on the workload;
       8.07 mW an engine in idle
     - three gates, two registers, an adder and two compares an engine
   * - context scan state
     - The 30 registers of each context that change only at its fill or
       write-back (``full``, ``head``, ``index``, ``pass``, ``state`` and
       the current byte) are clocked through a gate of the context, open
       for the context's fill, its write-back and reset. ``busy``, which a
       grant sets, stays on the free clock.
     - 360 registers clocked about one cycle in twelve: 0.3 to 0.4 mW an
       engine
     - twelve gates an engine; hold between the free and the gated
       registers
   * - match queue output register
     - none. Its load follows ``match_ready``, the engine's tightest input
       (630 ps budget), which a gate's early clock and setup would shorten
       further.
     - about 0.1 mW an engine
     - a gate on the ready's path
   * - loop stage registers
     - none. They hold only in the 7.6% of workload cycles with no lookup.
       The targets of L4 and L5 often keep their value on the workload
       because its rule group uses 16 states, not for lack of work.
     - about 0.1 mW an engine
     - seven gates on the loop's clock, skew on the loop's paths
   * - clock trees
     - none. Their buffers carry 1.0 mW an engine and 0.8 mW at the top.
     - not estimated
     - the trees' skew and the hold cells that follow it
   * - threshold voltage
     - none. Cell leakage is under 0.01 mW at the typical corner. The
       macros' 0.39 mW an engine is their view's.
     - none
     - none
   * - hold cells
     - none. The top's bus hold cells have a known cause (run record 1 GHz
       top hold 1) and take well under 0.1 mW.
     - under 0.1 mW
     - a flow change shared by both grades

Sign-off powers every engine with engine 0's activity. Over all eight
engines of the workload run the gates would save 2,492 macro cycles on
average (1.61 mW), so the two fixes are expected to bring the cluster to
about 166 mW by sign-off's count and about 167 mW with each engine's own
activity. These stay estimates until sign-off's figure on the gated build.

Bank gates
~~~~~~~~~~

The gates' enables are those of the macros in the same cycle, so a macro's
reads and writes keep their cycles:

- pointer bank: the lookup valid of L0, whose pointer read is taken at this
  edge, or the table write of the pointer table in this cycle;
- range bank: the lookup valid of L2 and the need of the word that the bank
  holds for this pass, or the table write of that bank in this cycle. The
  first word comes from the odd bank when the start word is odd, so the two
  needs swap between the banks with the start word's bit 0.

A bank's need must be settled at the gate's enable before the macro's clock
edge, and the gate is clocked with the macro, well ahead of the register
leaves. The window of the pass, computed in L2 from the entry's length and
offset and the pass, settles too late: the first layout with a window-based
enable missed the gate's setup check by 95.4 ps at the tree stage. The needs
are therefore taken in L1 from the entry just read, into two registers of
L2: a pass reaches its first word when the row's length plus its offset
exceeds 12 times the pass, and its second word when it exceeds that by 6.
These are the window's own bounds (``L+o-12p > 0`` and ``> 6``), so every
word with a slot in the window is read, and a bank is read for nothing only
in a row of length 0 with an offset. The need registers have no reset and
are read only with the L2 valid, which is reset. Stale data of a bank that
was not read is masked by the window in L5, as the unread slots of a word
are today.

The gates open through their test enable in scan shift, as every gate in
the design does. The macros then see shifting values on their enables, as
in release 2.0, so the tables must be loaded again after a scan test.

Checks
~~~~~~

- Assertions in the loop check at every lookup that the need registers equal
  the window's bounds and that every word with a slot in the window is read.
  Assertions in the engine check that each bank's gate is closed in every
  cycle that neither reads nor writes it.
- An assertion in each context checks that its gate is closed in every
  cycle without its fill, write-back or reset.
- ``make GRADE=1g verify-gate-cases`` counts, over the testbench's tables,
  random and reset runs, the lookups of all eight engines at each bound
  (length plus offset at 12p, 12p+1, 12p+6 and 12p+7, and length 0 with an
  offset) with both start-word parities, and the contexts' fill with their
  own write-back, a last write-back with a fill, a first chunk filled behind
  a chunk, and reset with both slots full, each into both slots. It fails
  where a case is not reached.
- The four-state reset run of the engine holds the enables of the three bank
  gates and the twelve context gates known from the fourth reset edge on.
- The locked testbench, coverage, mutants and equivalence of both levels,
  as for every change of the grade's RTL.

Cost in timing, area and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The macro reads kept over 570 ps of setup in release 2.0 and the macro
  inputs over 230 ps, so the gate's delay costs nothing that binds. The
  extent adder and two compares sit on the path from the pointer read to
  L2, which kept 575 ps.
- Hold into the macros was the reason for clocking them three buffers above
  their leaf. The gate adds its delay ahead of the macro's buffer, so the
  gate is fed one buffer higher, four above the leaf, which leaves the
  macro's clock about where it was.
- The gated context registers are clocked through their gate, and hold
  repair pads the paths into them from free registers.
- Area: about 40 cells an engine before hold repair. We count the hold
  cells of each layout against release 2.0's 528.

The top's cells are unchanged.

Budgets
-------

Cells
~~~~~

The requirements estimate 20,000 cells for an engine and 14,000 for the top,
about 174,000 placed cells and 24 macros in all. The locked ceilings are
twice the estimates (40,000 and 28,000). SLVT cells may be at most 28% of the
cells of each level. The loop leaves over half the period spare, so we expect
few SLVT cells outside the SRAM read paths. The share is counted from the
placed netlist.

``CONTEXTS`` is a constant of ``dfa_pkg`` (the hardened engine takes no
parameter override) and may be 8 to 12. Below 8 the engine misses one byte
per cycle. The rule is to take the value from 8 to 12 whose synthesized
engine comes nearest 20,000 cells, and to correct the planned size if no
value comes near. Contexts beyond eight serve the function. While some
contexts make extra passes on long rows or wait for their next chunk, the
others keep all eight loop slots busy.

The first synthesis gave 9,840 engine cells at 8 contexts and 12,346 at 12
(run record engine synthesis 1), so no value comes near 20,000. We set
``CONTEXTS`` to 12 and correct the plan:

.. list-table:: Planned and measured size
   :header-rows: 1

   * - Level
     - Requirements' estimate
     - Synthesized
     - Placed and routed
   * - engine
     - 20,000 cells
     - 12,624 cells
     - 15,358 cells (port and hold buffers, tree, taps, 256 spares)
   * - top
     - 14,000 cells
     - 4,895 cells
     - 8,099 cells (hold buffers, repeaters, tree, taps, 192 spares)
   * - cluster
     - about 174,000 cells
     - 105,887 cells
     - 130,963 cells

The measured columns come from the release 1.3 run. The routed engine is
85.32 x 153.63 um (aspect 1:1.80) at 54% starting utilization, and the
cluster die 363.53 x 339.39 um. The top is smaller than estimated because
every station is a plain register stage. Its cells serve the function, apart
from the spare groups (Spare cells).

Port budgets
~~~~~~~~~~~~

Budgets are given as the external delay at the port in ``func``. In
``scan_shift`` every port of both levels has 40% of the 10-ns period, except
the engine's ``match_valid`` and ``credit_valid`` (80%) and ``scan_out``
(45%), for the reasons below.

.. list-table:: Engine
   :header-rows: 1

   * - Ports
     - Dir
     - Budget
   * - ``chunk_*``, ``rst_n``, ``scan_in``
     - in
     - 555 ps
   * - ``match_ready``, ``credit_ready``
     - in
     - 722 ps
   * - ``match_data``, ``credit_context``
     - out
     - 555 ps
   * - ``match_valid``, ``credit_valid``
     - out
     - 850 ps
   * - ``scan_out``
     - out
     - 780 ps

A station's ready to one engine is decoded from the valids of both engines of
its column, and a credit collector's likewise, so the top holds a
combinational path from one engine's valid register to the other engine's
ready logic. The two budgets on that path must leave the top its share:
(1111 - 850) + top + (1111 - 722) must stay within 1111 - 35 ps, which leaves
the top 426 ps. The engine keeps 226 ps from its valid register to the pin
and 389 ps from its ready pin to the queue and credit registers. With the
first budgets (555 ps on every output and 667 ps on the readies) the top had
only 111 ps. The station decodes each ready from the order of its three
sources, which follows from its pointer register, so the top's part of the
path is a few gates and the wires to the column's two engines (at most about
390 ps in flat timing 2, wire and repair buffers included).

``scan_out`` runs from each engine's pin to the cluster's west edge, up to
300 um, ahead of the cluster's own 445-ps output budget. Flat timing measured
up to 290 ps of wire and buffers on it, so the engine leaves 780 ps outside.

.. list-table:: Cluster
   :header-rows: 1

   * - Ports
     - Dir
     - Budget
   * - ``west_*``, ``east_credit``, ``rst_n``, ``cluster_id``,
       ``scan_en``, ``scan_in``
     - in
     - 445 ps
   * - ``east_*``, ``west_credit``, ``scan_out``
     - out
     - 445 ps
   * - ``match_ready``
     - in
     - 555 ps
   * - ``match_valid``, ``match_data``
     - out
     - 555 ps

The engine's budgets hold in all eight placements because every engine's
ports face the spine at the same x offset in its column (the north engines are
mirrored about x), and the taps and stations stand over the engines' pins. The
wires between a station and its two engines are therefore short and alike,
under 30 um, and take about 180 ps of a 555-ps budget at the slow corner
(estimate). Flat timing across both levels confirms the top's side.

BENCH-DFA 2K
------------

BENCH-DFA 2K holds rule groups of up to 2,048 states and must drop into the
900 MHz cluster's place on the chip: the same cluster outline, pins by
name, layer and place, layers, clock, port delays and latencies in cycles,
and every limit of the 900 MHz grade. Its engine keeps the 900 MHz engine's
85.32 x 153.63 um outline. Formats and the write scheme are given in
doc/interface.rst (BENCH-DFA 2K). Power may reach 190 mW a cluster on the
sign-off workload.

Memory map
~~~~~~~~~~

.. list-table:: SRAMs of one engine
   :header-rows: 1

   * - Instance
     - Macro
     - Holds
     - Size (um)
   * - ``u_ptr``
     - ``fakeram7_256x256``
     - 2,048 pointer entries, eight 32-bit entries a word, state *s* in entry
       ``s[2:0]`` of word ``s[10:3]``
     - 33.25 x 84.0
   * - ``u_range_even``
     - ``fakeram_256x128``
     - 1,536 ranges, even words
     - 16.72 x 84.0
   * - ``u_range_odd``
     - ``fakeram_256x128``
     - 1,536 ranges, odd words
     - 16.72 x 84.0

An entry has exactly 32 bits of fields (11 default state, 1 accept, 8 length,
3 offset, 9 start word), so the reserved bit of the 900 MHz entry goes. A
range slot keeps 21 bits and six slots a word, since the 11-bit target takes
one of the two reserved bits. The 512 range words still hold 3,072 ranges,
1.5 a state on average, and a row's ranges may sit anywhere in them.

Both the kit's 256 x 256 and 256 x 128 views have a 218 ps read, 50 ps setup
and hold on every input and 1.345 pJ on every clock edge. The views are
typical only, so every figure that rests on them is an estimate. The kit's
behavioural model ORs a written word into the old one. Our testbench model of
the 256 x 256 writes the word, as the locked model of the 256 x 128 does.

Pointer writes
~~~~~~~~~~~~~~

A 256-bit pointer word comes as two chunks, the low half first. The engine
pairs them at its input register, where ``low_staged`` and ``low_word`` record
the last low half of a pointer write. A high half is accepted when
``low_staged`` is set and ``low_word`` equals its address; otherwise it is
dropped with error code 4 and takes no bubble. Every pointer write clears
``low_staged`` but a low half, which sets it. Reset clears it.

Every accepted table write takes an issue bubble, as in the 900 MHz grade.
The write stage (``dfa_table_write``) loads its L0 registers at the bubble. A
low half then loads the 128-bit staging register ``staged_low`` behind its
own clock gate, and writes no SRAM. A high half writes ``{l0_data,
staged_low}`` to ``u_ptr`` at L1, in the slot whose read the bubble left
empty. The input register and the write stage see the same sequence of
writes, one stage apart, and the stage between them drops none, so the
staged half always belongs to the accepted high half. A lookup therefore sees
either the old word or the new one, never half of each.

``staged_low`` and the pairing registers are scan registers. A scan test
leaves them with no meaning, and the reset that must follow it clears
``low_staged``, so a stale half is never written.

State loop
~~~~~~~~~~

The loop keeps the eight stages of the 900 MHz grade and the 1 GHz grade's
bank enables. Only L1 and L2 change.

.. list-table:: Changed stages (slow corner, estimate)
   :header-rows: 1
   :widths: 12 40 48

   * - Stage
     - Work
     - Path into the stage's register
   * - L1 pointer read
     - ``u_ptr`` samples ``s[10:3]``
     - flop 95 ps, address mux and wire to the pin edge 90 ps, setup 55 ps
   * - L2 entry
     - entry ``s[2:0]`` of eight is selected and registered, with the two
       bank needs of the pass
     - SRAM read 240 ps, 8:1 select 80 ps, 9-bit add and two compares for
       the needs 150 ps, setup 30 ps: about 500 ps of 1020 ps

The eight-entry select is a 32-bit 8:1 multiplexer on ``l1_state[2:0]``, a
flop that is known a full cycle before the SRAM data. It sits in the decode
channel in front of the pointer's pin edge, so only the 32-bit entry and the
two needs leave the channel. The state, the targets and the default are one
bit wider at L0 to L7 and in each context (about 40 registers an engine).

Cells
~~~~~

The trial synthesis of the engine (``make GRADE=2k engine-synth``, this
plan's first netlist) gave 13,165 cells, 6,399 of them registers, and
2,574 um2 of cells against 12,627 cells and 2,488 um2 for the 900 MHz
engine. The new registers are the staging register (128), the pairing
registers (9) and the wider state (about 40). We expect about 16,200 placed
cells an engine with the 256 spares and hold cells, well under the locked
40,000. The top is the 900 MHz grade's with release 1.4's sequence number,
about 4,900 cells synthesized and 8,100 placed.

Engine floorplan
~~~~~~~~~~~~~~~~

The three macros take 2 x 16.72 + 33.25 = 66.69 um of the core's 83.16 um
width and 5,602 um2 of its 12,417 um2. With 2,574 um2 of cells, the starting
utilization is 65.8% against the 900 MHz engine's 54.0%, both counted as the
floorplan stage counts them, on the synthesized netlist before the scan
flops are swapped in (about 470 um2 more, which would give 69.6%). The
macros alone fill 45% of the core, so the 54% of the first grades can't be
had on this outline. The chip keeps the 900 MHz engine's outline for the
derivative, so we give its starting utilization beside the 900 MHz figure,
and the floorplan check holds it to this plan's figure instead of 54%. The macros are 84 um
tall in a 149.31 um core, so they must stand side by side, and only
16.47 um are left for channels. Rotating a macro would put its M4 pins on a
horizontal edge, off the M4 tracks, so every macro keeps R0 or MY.

Each macro has its pins on one edge, and each pin edge must face a channel.
Two channels are the least for three pin edges, and one channel can serve
two facing pin edges. We keep the 900 MHz engine's order, which puts each
SRAM's reads next to the logic that takes them:

.. list-table:: Macro row, west to east (floorplan 1)
   :header-rows: 1

   * - Item
     - um
   * - ``u_range_even`` (MY, pins east) at the core's west edge
     - 16.72
   * - compare channel, rows between 1-um halos
     - 8.208
   * - ``u_range_odd`` (R0, pins west)
     - 16.72
   * - decode channel, rows between 1-um halos
     - 8.262
   * - ``u_ptr`` (R0, pins west) at the core's east edge
     - 33.25
   * - core width
     - 83.16

- The compare channel takes the 2 x 267 range-bank pins, the L4 word
  registers, the twelve comparators and the range write data. The decode
  channel takes the pointer's 523 pins, the 8:1 select, the staging register
  and the L0 write data.
- The pointer's pins lie at a 0.144-um pitch, every third M4 track. Each pin
  leaves on M4 into the channel and rises to M5, which has 171 tracks at
  0.048 um across the decode channel. Two thirds of the channel's M4 tracks
  stay free for its cells.
- The channels' rows are 6.2 um wide. The tap command uses the tap cell as
  its end cap, so each row piece beside a macro gets a tap at both ends,
  and a 6.2-um piece lies well inside the kit's tap distance. The 900 MHz
  plan's 14 um of rows was a margin of that plan, not a limit of the
  command. The taps stage's row check (every row holds a tap) and the count
  of taps in each channel row on the first placed engine confirm it.
- Channel widths are whole sites (0.054 um): 152 sites (8.208 um) for the
  compare channel and the remaining 8.262 um for the decode channel. The core
  margins (20 sites each side, 8 rows at the south and north) are the 900 MHz
  engine's.
- The macros block M1 to M4 only. M5 and M6 run over them, both for signals
  and for the engine's straps, and M5 straps also run over each macro's M4
  supply stripes as in the 900 MHz engine.
- About 64 um of rows lie above the macros across the full width. The
  context store, scheduler, port registers, match queue and the loop's L5 to
  L7 fill them. The functional pins keep the 900 MHz engine's north-edge
  scheme, so the port budgets hold in all eight places.

We judge each floorplan at placement and global route, by the congestion map
around the two pin edges and by the worst paths. If floorplan 1 misses, the
next two to try are:

- Floorplan 2: one compare channel of 15.12 um between the range banks
  (13.12 um of rows between 1-um halos), and the pointer mirrored to face a
  1.35-um routing gap at the core's east edge.
  Its 523 nets then rise to M5 and M6 over the macro, and the 8:1 select
  moves above the macros.
- Floorplan 3: ``u_ptr`` at the core's west edge, mirrored to face a decode
  channel of cells, then the even bank facing the same channel, and the odd
  bank mirrored to face a 1.35-um routing gap at the core's east edge.

Floorplan 1 routed without overflow or violation and met timing at both
levels (run record BENCH-DFA 2K 1), so floorplans 2 and 3 were not tried. If
three different floorplans of this outline had missed routing or timing, we
would have recorded the best and planned a taller engine at 54% starting utilization: the
width of floorplan 1 with two 14-um channels, and a height from the measured
cells, with the cluster's outline and pins following from it.

Power
~~~~~

Sign-off counts 7.0 mW for each 256 x 256 and 3.5 mW for each 256 x 128,
112 mW a cluster against 84 mW. The rest scales from the split of release
2.0's 900 MHz grade at 173.97 mW (run record Power breakdown 1) and of the
1 GHz grade's gated engine (run record Power modes 2), brought to 900 MHz.
The 900 MHz column is the project's script and does not add up to
sign-off's figure exactly.

.. list-table:: Cluster power on the sign-off workload, mW at TT (estimate)
   :header-rows: 1

   * - Part
     - 900 MHz grade
     - BENCH-DFA 2K
   * - SRAMs, analysis figure
     - 84.00
     - 112.00
   * - SRAMs, macro view (2K gated as in the 1 GHz grade)
     - 61.43
     - 49.7
   * - engine registers (8), with the context gates
     - 12.80
     - 11.0
   * - engine clock trees and gates (8)
     - 7.56
     - 7.9
   * - engine logic (8), the wider select and wires
     - 3.78
     - 4.4
   * - top
     - 4.32
     - 4.3
   * - cluster
     - 173.90
     - 189.3

The macro view row is the 1 GHz grade's gated 6.716 mW an engine, of which
0.387 mW is leakage and the rest scales to 0.9 of its clock, plus about
0.13 mW an engine for the 256 pointer outputs' wider swing. The register row
adds about 0.4 mW for the wider state and the pairing registers, which run
on the free clock. That leaves about 0.7 mW, under 0.5%, so the figure of the
first routed cluster decides. The workload keeps every loop stage full, so
gating the loop's stages would save nothing there. If the layout misses, the
levers left are the repair's cell choice (LVT cells and hold cells) and the
pointer read of passes after the first; neither is planned.

IR drop
~~~~~~~

The engine's share stays 1.0% and the top's 2.0%. The 1 GHz engine dropped
0.59% with 10.5 mW of SRAMs and its cells. With 14.0 mW of SRAMs, 7.0 mW of
it in ``u_ptr`` at the east end, we expect about 0.72%. The top's drop scales
with the engines' load, from 1.38% to about 1.71%. The sum, about 2.4%,
stays under 3%.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM input needs 50 ps of hold plus 8 ps of uncertainty at the fast
corner, and a flop next to the macro gives about 25 ps. The pointer adds 128
write-data pins, driven by ``staged_low`` and ``l0_data`` from two gated
clocks, so the hold repair adds about 150 cells to the 900 MHz engine's 528,
inside the cell budget. The pointer's clock gate is fed one buffer above the
macro's clock buffer as in the 1 GHz grade, so the macro's clock arrives no
later than the 900 MHz engine's. We check hold at the fast corner on
every macro pin in the engine's sign-off run.

Checks
~~~~~~

The derivative has its own model and testbench, written from the interface.
Beyond the locked bench's tests they cover states above 1,023 as defaults,
targets and in records (1,024 and 2,047 among them), each of the eight
entries of a pointer word, rows of more than seven ranges, a pointer write's
halves with a lookup, another engine's write, a range write, a table 3
write and a reset between them, two low halves before a high half, a high
half for another word, a high half in the first cycle after reset, the
code-4 record's fields, a word reloaded over older contents, and table
writes while other engines scan. Netlist runs take the testbench's model of
the 256 x 256, which writes the word instead of ORing it in as the kit's
model does. The project's
checks (scan shift through every chain, four-state reset, flat timing at
three corners, clock, latencies, spares) run on the derivative as on the
other products.

Verification
------------

The specification (doc/interface.rst) and a reference model come before the
RTL. The model predicts every record, credit and pass-through transfer, and
the self-checking cluster testbench compares against it. The testbench is
written from the specification, not from the RTL.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 25 75

   * - Run
     - Checks
   * - ``+test=workload``
     - sustained traffic to all engines with at least one match per chunk and
       ``match_ready`` high, must report 57.6 Gb/s, gives the activity for
       power
   * - ``+test=random``
     - random chunks, tables, errors and back-pressure against the model
   * - ``+test=tables``
     - table writes with bubbles, back-to-back writes, traffic to other
       engines unaffected
   * - ``+test=backpressure``
     - ``match_ready`` low for long stretches, no record lost, fair shares
   * - ``+test=errors``
     - every error code with the queue near full and lookups in flight,
       drop count, directed case of the error-and-issue collision
   * - ``+test=reset``
     - reset in mid-traffic with full stores and FIFOs, nothing stale after
       it, transfers in the first accepting cycle
   * - ``+test=latency``
     - the three latencies in cycles, for every engine
   * - ``+test=accept_all``
     - an accept on every byte, reports its throughput
   * - ``+test=long_rows``
     - rows of many passes on some contexts, reports throughput
   * - ``+test=credit_order``
     - both engines of each column return a credit in the same cycle, before
       and after a reset, and the column alternates between them

The sign-off command runs the testbench on the RTL and on the netlists,
measures coverage and runs mutants. It also checks equivalence, timing in
both modes at both corners, electrical rules, placement, routing, the power
grid, IR drop, DRC and LVS. Our own scripts cover the rest:

- a scan shift simulation through every chain of both levels,
- a four-state reset simulation of the netlist, in which no control output is
  unknown after reset,
- flat timing of the cluster with the engines' extracted parasitics, which
  confirms the engine port budgets,
- the floorplan target script (flow/check_floorplan), which checks aspect,
  starting utilization, channel widths, pin sides and the east pins' match
  with their west partners, the stations' places (every register within 2 um
  of its fence's x span), macro orientation and routing layers, and the SLVT
  share.

Figures in this plan are estimates until the first synthesis and placement.
The measured values are recorded in runs/.
