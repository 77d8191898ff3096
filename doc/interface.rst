Interface
=========

The cluster has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every port is sampled or driven on the rising edge of ``clk``.
A transfer on a valid/ready pair happens at an edge where both are high.
Bit 0 of every bus is its least significant bit, and byte *i* of a chunk is
``data[8i+7:8i]``.

Sizes come from the package ``dfa_pkg``. ``CONTEXTS``, the number of flow
contexts per engine, is 12 in every product; the text below calls it *C*.

Cluster ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Clock, 900 MHz in functional mode, 100 MHz in scan shift.
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from the chip's reset synchronizer.
   * - ``cluster_id[1:0]``
     - in
     - Position of this cluster on the chain. Static, except from the fourth
       edge at which ``rst_n`` is sampled low until the end of that reset.
   * - ``west_valid``
     - in
     - A chunk is on ``west_data`` and ``west_tag``. No ready: every chunk is
       taken at wire speed.
   * - ``west_data[127:0]``
     - in
     - Chunk payload, or a table word for a table write.
   * - ``west_tag[47:0]``
     - in
     - Chunk tag (format below).
   * - ``west_credit[31:0]``
     - out
     - Credit lanes toward the source, one 8-bit lane per cluster.
   * - ``east_valid``
     - out
     - Pass-through copy of ``west_valid``.
   * - ``east_data[127:0]``
     - out
     - Pass-through copy of ``west_data``.
   * - ``east_tag[47:0]``
     - out
     - Pass-through copy of ``west_tag``.
   * - ``east_credit[31:0]``
     - in
     - Credit lanes from the clusters to the east.
   * - ``match_valid``
     - out
     - A match or error record is on ``match_data``.
   * - ``match_ready``
     - in
     - The aggregator takes the record.
   * - ``match_data[63:0]``
     - out
     - Match or error record (format below).
   * - ``scan_en``
     - in
     - Scan shift enable. Must be 0 in functional mode.
   * - ``scan_in[7:0]``
     - in
     - Scan chain inputs.
   * - ``scan_out[7:0]``
     - out
     - Scan chain outputs. Tied low in the RTL and connected by scan
       insertion.

Engine ports
------------

The top decodes the tag and drives each engine with the fields it uses.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Clock.
   * - ``rst_n``
     - in
     - Synchronous reset, active low, from the top's reset pipeline.
   * - ``chunk_valid``
     - in
     - A chunk or a table write for this engine.
   * - ``chunk_write``
     - in
     - The transfer is a table write (tag bit 47).
   * - ``chunk_first``
     - in
     - First chunk of a flow (tag bit 45).
   * - ``chunk_context[3:0]``
     - in
     - Context number (tag bits 39:36).
   * - ``chunk_flow[15:0]``
     - in
     - Flow number (tag bits 35:20). For a table write, bits 15:14 are the
       table and bits 7:0 the word address.
   * - ``chunk_offset[15:0]``
     - in
     - Offset of the chunk in its flow, in chunks (tag bits 19:4).
   * - ``chunk_last[3:0]``
     - in
     - Index of the last valid byte (tag bits 3:0).
   * - ``chunk_data[127:0]``
     - in
     - Chunk payload or table word.
   * - ``match_valid``
     - out
     - A record is on ``match_data``. Driven by a register.
   * - ``match_ready``
     - in
     - The top takes the record.
   * - ``match_data[55:0]``
     - out
     - Engine record (format below). Driven by registers.
   * - ``credit_valid``
     - out
     - A credit is offered. Driven by a register.
   * - ``credit_ready``
     - in
     - The top takes the credit.
   * - ``credit_context[3:0]``
     - out
     - Context whose chunk slot was freed. Driven by registers.
   * - ``scan_en``
     - in
     - Scan shift enable; also opens every clock gate.
   * - ``scan_in``
     - in
     - Scan chain input.
   * - ``scan_out``
     - out
     - Scan chain output. Tied low in the RTL.

Chunk tag
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47
     - write
     - Table write; the data is one table word.
   * - 46
     - last
     - Last chunk of a flow. Passed through; the engines do not use it.
   * - 45
     - first
     - First chunk of a flow; the context's state is set to 0 before its
       first byte.
   * - 44:43
     - cluster
     - Target cluster, compared with ``cluster_id``.
   * - 42:40
     - engine
     - Target engine in the cluster.
   * - 39:36
     - context
     - Flow context in the engine.
   * - 35:20
     - flow
     - Flow number, copied into match records.
   * - 19:4
     - offset
     - Chunk offset in the flow.
   * - 3:0
     - last byte
     - Index of the last valid byte; bytes 0 to this index are scanned.

A table write uses bits 35:34 for the table (0 pointer table, 1 even range
bank, 2 odd range bank, 3 reserved) and bits 27:20 for the word address. Its
other flow, context, offset and last-byte bits are ignored.

A chunk whose cluster field differs from ``cluster_id`` is passed east and
not delivered to any engine. Every chunk, delivered or not, is passed east.

Table formats
-------------

Each engine holds one compiled DFA of up to 1,024 states in three
256 x 128 tables. The packing and the even/odd interleave follow "An
efficient sparse matrix format for accelerating regular expression matching
on field-programmable gate arrays" (section 3).

Pointer table: state *s* is entry ``s[1:0]`` of word ``s[9:2]``. Entry *k*
occupies bits ``32k+31:32k`` of its word.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
   * - 9:0
     - default state
   * - 10
     - default accept
   * - 18:11
     - row length *L*, 0 to 255 ranges
   * - 21:19
     - offset *o* of the row's first range in its start word, 0 to 5
   * - 30:22
     - start word *w*, 0 to 511; bit 22 (``w[0]``) is the bank flag
   * - 31
     - reserved, written 0

Range words: word *w* is stored in the even bank at address ``w[8:1]`` when
``w[0]`` is 0, otherwise in the odd bank at ``w[8:1]``. A word holds six
21-bit slots; slot *i* occupies bits ``21i+20:21i`` and bits 127:126 are
reserved.

.. list-table::
   :header-rows: 1

   * - Slot bits
     - Field
   * - 7:0
     - upper bound
   * - 17:8
     - target state
   * - 18
     - accept
   * - 20:19
     - reserved

Row semantics
-------------

The ranges of a row are sorted by upper bound. Byte *b* takes the first range
whose upper bound is at least *b*. A byte above the last upper bound takes the
default state and the default accept bit. A transition whose accept bit is
set emits one match record, with the target state.

Range *r* of a row (0 to *L*-1) is slot ``(o+r) mod 6`` of word
``w + (o+r) div 6``, with word numbers taken modulo 512. Pass *p* reads words
``w+2p`` and ``w+2p+1``, which are always one even and one odd word, and
compares the byte with ranges ``12p-o`` to ``12p-o+11`` that lie in 0 to
*L*-1. When the byte lies above all of them and the row has ranges beyond
``12p-o+11``, the context makes pass *p*+1 with the same byte; otherwise the
transition is decided. Pass 0 covers at least seven ranges, so a row of up to
seven ranges always takes one pass.

Each pass costs the context one trip round the eight-stage loop.

Engine record
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Match record
     - Error record
   * - 55:54
     - kind 01
     - kind 10
   * - 53:50
     - context
     - context field of the dropped transfer
   * - 49:34
     - flow
     - flow field of the dropped transfer
   * - 33:14
     - byte offset: chunk offset x 16 + byte index
     - chunk offset x 16 + last-byte index of the dropped transfer
   * - 13:4
     - target state
     - drop count (below)
   * - 3:0
     - 0
     - error code

Error codes: 1 for a data chunk whose context is ``C`` or above, 2 for a data
chunk whose context has no free slot, 3 for a table write to the reserved
table. The transfer is dropped and returns no credit.

Cluster record
--------------

``match_data`` is the engine record widened by the top.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - kind (01 match, 10 error)
   * - 61:59
     - sequence number (from release 1.4; 0 in releases 1.0 to 1.3)
   * - 58:57
     - cluster (``cluster_id``)
   * - 56:54
     - engine
   * - 53:0
     - engine record bits 53:0

Sequence number
~~~~~~~~~~~~~~~

The sequence number lets the aggregator detect a record that was lost or
repeated between the cluster and its input. It counts the transfers on the
match port modulo 8, and error records count like match records.

A reset ends at the first rising edge at which ``rst_n`` is sampled high
after being sampled low. The record transferred at edge *x* carries the
number of transfers at the edges from the end of the last reset at or before
*x* up to edge *x*\-1, modulo 8. The first record after every reset therefore
carries 0, and each later record carries the number of the one before it plus
one, with 0 following 7.

- A record that waits for ``match_ready`` keeps its number. The field holds
  with the rest of ``match_data`` until the transfer.
- The field has a meaning only while ``match_valid`` is high.
- Records can still be transferred at the first three edges at which
  ``rst_n`` is sampled low (Reset). Their numbers continue the count from
  before the reset. For example, such records may carry 7, 0 and 1, and the
  first record after the reset carries 0 again.
- The records that a reset discards leave no gap in the numbers, because the
  count restarts with the first record after the reset.
- The numbers follow the order in which the port delivers the records. The
  order between engines stays free (Order where requests meet), so a checker
  compares each number with its own count of transfers and not with the
  position of the record in a model's output.
- The number comes from a register in the top. It adds no cycle to any
  latency and changes no other bit or port.
- Losses or repeats in runs of a multiple of eight records, and a record
  repeated from eight or more places back, leave the numbers in order and
  are not seen. A lost record shows only when the next record arrives.
- The aggregator keeps one expected number for each cluster (bits 58:57) and
  restarts it at that cluster's reset. The numbers alone do not tell a reset
  from a loss.
- After a scan shift, ``rst_n`` must be low for four edges with ``scan_en``
  low before the first record, since the shift loads the counter like every
  other register.

Credit lanes
------------

Lane *k* of ``west_credit`` and ``east_credit`` is bits ``8k+7:8k`` and
belongs to cluster *k*: bit 7 valid, bits 6:4 engine, bits 3:0 context. One
valid lane value returns one credit for one context of one engine.

After reset the source owns two credits for each context below *C* of each
engine. It sends a data chunk to a context only with a credit, and an engine
returns the credit when the chunk's last valid byte has been scanned and its
slot is free. Table writes need no credit.

The cluster passes every lane of ``east_credit`` except its own to the same
lane of ``west_credit`` through three registers. Its own lane on
``west_credit`` carries its engines' credits; its own lane of
``east_credit`` is ignored.

Normal operation
----------------

Ingress and delivery. The ingress register samples the west port. A
chunk addressed to this cluster is delivered on the ``chunk_*`` port of its
engine; table writes go the same way with ``chunk_write`` set.

Pass-through. The chunk that the ingress register samples goes east
through P1, P2 and the egress register, which load only with a chunk. While
``east_valid`` is low, ``east_data`` and ``east_tag`` therefore keep the
last chunk passed east since the last reset.

Context store. Each context has two chunk slots. A data chunk for context
*x* below *C* fills a free slot of *x*; the context scans its slots in
arrival order, byte 0 first, up to the last-byte index. A chunk with the
first bit set makes the context start from state 0 at its byte 0; other
chunks continue from the state the previous chunk left. After reset every
context's state is 0.

Scheduler. A context is ready when it holds a chunk, has no lookup in the
loop, and the match queue reservation holds. Ready contexts issue in round
robin, one per cycle. Each lookup takes exactly eight cycles from issue to
write-back, so a context issues at most once in eight cycles and an engine
scans min(*C*, 8)/8 bytes per cycle.

Match queue. Each engine has a ten-entry queue, its output register
included, with one write port. A context issues only while the free entries
exceed the lookups in the loop. An error record is queued only while the
free entries exceed the lookups in the loop plus the lookup issued in the
same cycle, and only in a cycle in which write-back writes no record. An
error of a transfer sampled at the west port at edge *t* is queued or
counted at edge *t*\+3, against the lookups in the loop, the issue and the
write-back of that edge. An error that can't be queued then is dropped and
counted. The count saturates at 1,023, rides in the next error record that
is queued, and restarts from 0. A match record is never dropped.

Credits. When write-back finishes the last byte of a chunk, its slot frees
and the engine adds a pending credit for the context. Pending credits are
offered on ``credit_*`` in round robin over contexts. An engine holds at most
two pending credits per context.

Table writes. A table write takes the next issue slot as a bubble, ahead
of any ready context, and writes the pointer table one cycle after issue or a
range bank three cycles after issue, in the loop stage where lookups read the
same table, so writes never collide with reads. A table write sampled at the
west port at edge *t* takes the issue slot of edge *t*\+3. A write to table
3 takes none. The engine accepts one table write per cycle.

Match merger. Column *j* has a station M\ *j* that merges the records of
engines *j* and *j*\+4 with the stream from M\ *j*-1 into a two-entry FIFO.
The ready that a station gives to each source depends only on its own
registers and on the sources' valids. Station *j* serves its two engines and
the west stream in a repeating order of 2\ *j*\+2 turns, in which the west
stream has 2\ *j* turns; a turn whose source has no record passes to the
next source that has one. Under sustained contention every engine gets one
eighth of the match port. While records wait and ``match_ready`` is high, M3
transfers one record every cycle. M3 drives ``match_*`` through a skid
buffer, so ``match_ready`` goes only to registers.

Latencies
---------

Latencies count rising edges from the edge that samples the west port
(edge *t*), that loads an engine's match output register (edge *m*) or that
writes back the last byte of a chunk (edge *b*) to the edge at which the
destination samples.

.. list-table::
   :header-rows: 1

   * - Path
     - Limit
     - Design
   * - West port to east port
     - 4
     - ingress *t*, P1 *t*\+1, P2 *t*\+2, egress *t*\+3, sampled at *t*\+4
   * - West port to context store
     - 4
     - ingress *t*, column tap *t*\+1, engine input register *t*\+2, store
       write *t*\+3
   * - Engine match register to match port
     - 5
     - M\ *j* at *m*\+1, then one edge per station; sampled at
       *m*\+5-*j* for column *j*
   * - Write-back of a chunk's last byte to its credit on the own lane of
       ``west_credit``
     - none
     - sampled at *b*\+4+*j* for an engine in column *j*, with the cluster
       idle

Inside an idle engine the lookup of byte 0 of a chunk stored at edge
*t*\+3 is issued into the loop at *t*\+4 and written back at *t*\+11, and a
record that write-back writes into an empty queue loads the match output
register at that edge, so *m* = *t*\+11. With the whole cluster idle, a
chunk sampled at edge *t* whose byte 0 accepts gives a record that the
aggregator samples at edge *t*\+16-*j* for an engine in column *j*, and
the credit of a one-byte chunk whose byte takes one pass is sampled at
edge *t*\+15+*j*. The testbench checks the count to the aggregator.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Table write and lookup on one SRAM
     - The write takes a bubble, so no read is lost. A lookup issued before
       the bubble reads the old word, one issued after it the new word. Rule
       groups must be loaded while the engine's contexts hold no chunk;
       other engines are unaffected.
   * - Two table writes in successive cycles
     - Both are written, in arrival order.
   * - Records of two engines in one cycle
     - Both are delivered; the order between engines is free. Records of
       one engine leave in write-back order.
   * - Credits offered by the two engines of one column in one cycle
     - Both are returned, one per cycle. The engine other than the one whose
       credit the column returned last goes first, or the south engine
       (engine *j*) if the column has returned none since reset.
   * - Credits of engines in different columns in one cycle
     - Both are returned; the order between them is free.
   * - Data chunk for a context at or above *C*
     - Dropped, error code 1, no credit.
   * - Data chunk for a context with both slots full
     - Dropped, error code 2, no credit. The stored chunks are unaffected.
   * - Table write to table 3
     - Dropped, error code 3.
   * - Byte whose passes straddle a table write
     - Each pass reads the tables as they stand at its own issue, so the
       byte's transition can combine the old and the new table.
   * - Error record and lookup issue in one cycle
     - The lookup issues if the free entries exceed the lookups in the loop.
       The error record is queued only if they also exceed the lookups in
       the loop plus that issue; otherwise it is counted.
   * - Error record and write-back record in one cycle
     - The write-back record is queued; the error record is counted.

Reset
-----

Each level registers ``rst_n`` once at its boundary and pipelines it to its
stations and engines, never deeper than the data path to the same register.
``rst_n`` must stay low for at least four rising edges.

- Everything in flight is lost: chunks in the stations and context stores,
  lookups in the loop, records in queues and FIFOs, pending credits and the
  error count. The table contents are kept, but a table write in flight may
  be lost.
- From the fourth rising edge at which ``rst_n`` is sampled low, and for as
  long as it stays low, ``match_valid``, ``east_valid``, every lane's valid
  of ``west_credit``, ``credit_valid`` and the engines' ``match_valid`` are
  low.
- A cluster reset is chain-wide: the source restarts with two credits for
  each context, and the credits in flight on every lane are lost.
- While ``east_valid`` is low, ``east_data`` and ``east_tag`` have no
  meaning from the first edge at which ``rst_n`` is sampled low until the
  first chunk after the reset is passed east.
- The west port and ``east_credit`` take their first transfer at the second
  rising edge at which ``rst_n`` is sampled high. An engine's ``chunk_*``
  port likewise takes its first transfer at the second rising edge at which
  its ``rst_n`` is sampled high. A chunk sent on the west port at that edge
  reaches its engine's store as in normal operation.
- Every clock gate opens while its local reset is asserted, so registers
  behind gates are reset like the rest.

Scan
----

``scan_en`` high selects shift; every clock gate is then open through its
test enable. The engine has one chain and the cluster eight. Cluster chain
*k* runs through a segment of top registers and then through engine *k*'s
chain. The scan flops have an inverting output, so a chain may invert.
The SRAMs stay clocked in shift and take the enables and data that the
shifting registers give them, so the tables must be loaded again after a
scan test.

BENCH-DFA 2K
------------

BENCH-DFA 2K is a derivative for rule groups of up to 2,048 states. Each
engine runs one compiled DFA of up to 2,048 states. Its pointer table is one
256 x 256 SRAM (``fakeram7_256x256``) and its two range banks stay 256 x 128
SRAMs with the interleaved packing above. Ports, tag, clock, credits, match
merger, reset, scan and latencies are those of the sections above. Only the
table formats, the pointer table's writes and the engine record differ, as
given here. ``STATE_BITS`` is 11 in the derivative's package, and tag bit 28
reaches the engine as ``chunk_flow[8]``.

Pointer table
~~~~~~~~~~~~~

State *s* is entry ``s[2:0]`` of word ``s[10:3]``. Entry *k* occupies bits
``32k+31:32k`` of its 256-bit word, so entries 0 to 3 lie in the low half
(bits 127:0) and entries 4 to 7 in the high half (bits 255:128).

.. list-table:: Pointer entry
   :header-rows: 1

   * - Field
     - 900 MHz and 1 GHz grades
     - BENCH-DFA 2K
   * - default state
     - 9:0
     - 10:0
   * - default accept
     - 10
     - 11
   * - row length *L*, 0 to 255 ranges
     - 18:11
     - 19:12
   * - offset *o* of the row's first range in its start word, 0 to 5
     - 21:19
     - 22:20
   * - start word *w*, 0 to 511; its bit 0 is the bank flag
     - 30:22
     - 31:23
   * - reserved, written 0
     - 31
     - none

Range words
~~~~~~~~~~~

Range words are stored and read as above: six 21-bit slots a word, bits
127:126 reserved, word *w* in the even bank when ``w[0]`` is 0 and in the odd
bank otherwise, at address ``w[8:1]``. An engine holds 3,072 ranges. Row
semantics and passes are unchanged.

.. list-table:: Range slot
   :header-rows: 1

   * - Field
     - 900 MHz and 1 GHz grades
     - BENCH-DFA 2K
   * - upper bound
     - 7:0
     - 7:0
   * - target state
     - 17:8
     - 18:8
   * - accept
     - 18
     - 19
   * - reserved, written 0
     - 20:19
     - 20

Pointer table writes
~~~~~~~~~~~~~~~~~~~~

A pointer word takes two table writes, because a chunk carries 128 bits.
Tag bit 28 selects the half: 0 for the low half, 1 for the high half. The
SRAM has no write mask, so the engine writes the whole word at once. A low
half is held in the engine's staging register and written nowhere. A high
half is written, together with the staged low half, when the staged low half
is for the same word address; the staging register is then empty again.

.. list-table:: Table write tag
   :header-rows: 1

   * - Bits
     - 900 MHz and 1 GHz grades
     - BENCH-DFA 2K
   * - 35:34
     - table
     - table
   * - 28
     - ignored
     - half of a pointer word (0 low, 1 high); ignored for a range bank
   * - 27:20
     - word address
     - word address

- A low half replaces any low half already staged.
- A high half whose word address differs from the staged low half's, or that
  finds the staging register empty, is dropped with error code 4. The staged
  low half, if any, is discarded.
- Every transfer other than a pointer table write (range bank writes, table
  3 writes, data chunks) and all traffic of other engines leave the staging
  register as it is. The pair completes with the next high half.
- A reset empties the staging register. A high half after a reset therefore
  needs its low half again.
- A lookup reads the old word until the bubble of the high half's write and
  the new word after it (Order where requests meet). It never sees a word of
  which only one half is new.

A low half takes an issue bubble like every other table write (Table
writes); a high half dropped with error code 4 takes none. The high half
writes the pointer table one cycle after issue.

Engine record
~~~~~~~~~~~~~

The match record carries the 11-bit target state in bits 13:3. The error
record is unchanged.

.. list-table::
   :header-rows: 1

   * - Bits
     - Match record, 900 MHz and 1 GHz grades
     - Match record, BENCH-DFA 2K
     - Error record, every product
   * - 55:54
     - kind 01
     - kind 01
     - kind 10
   * - 53:50
     - context
     - context
     - context field of the dropped transfer
   * - 49:34
     - flow
     - flow
     - flow field of the dropped transfer
   * - 33:14
     - byte offset
     - byte offset
     - chunk offset x 16 + last-byte index
   * - 13:4
     - target state
     - target state bits 10:1
     - drop count
   * - 3
     - 0
     - target state bit 0
     - error code bit 3
   * - 2:0
     - 0
     - 0
     - error code bits 2:0

Error code 4 is a pointer table high half that has no staged low half for
its word. It is raised at the same place as codes 1 to 3, and an engine takes
one transfer a cycle, so it raises at most one error a cycle. The cluster
record widens the engine record as for the 900 MHz grade (Cluster record),
with the sequence number in bits 61:59.

The target state moves down one bit, so bits 13:4 no longer hold a state's
low ten bits. An aggregator must be set for the derivative's format. A
reader of the 900 MHz format would take half of every state.

Order where requests meet in BENCH-DFA 2K
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Lookup between the two halves of a pointer write
     - Reads the old word, both halves.
   * - Lookup issued after the high half's bubble
     - Reads the new word, both halves.
   * - Range bank write between the two halves
     - Written as usual; the pair completes with the high half.
   * - Another engine's table write between the two halves
     - No effect on this engine's staged half.
   * - Reset between the two halves
     - The staged half is lost. The high half is dropped with error code 4.
   * - Two low halves, then a high half
     - The second low half is written with the high half, if the addresses
       agree.
   * - Table write while the engine's contexts scan
     - Written in its bubble; lookups issued before it read the old word,
       lookups after it the new word. Rule groups must still be loaded while
       the engine's contexts hold no chunk, so that no flow sees two tables.
   * - Table 3 write or data chunk between the two halves
     - No effect on the staged half.

Scan
~~~~

The staging register is a scan register like the others, so a scan test
leaves it, like the tables, with no meaning. The tables, both halves of
every pointer word included, must be loaded again after a reset that follows
a scan test.
