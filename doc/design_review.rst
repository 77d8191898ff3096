Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a concrete failing case and has been fixed
in the plan and in doc/interface.rst, except DR6, where the plan now states
the reason for keeping its rule. The last column names the test or run that
must cover it. The plan of the release 1.4 change (plan, Engineering change:
match sequence number) was reviewed the same way, against the requirements,
the interface and that plan alone, working a reset in mid-traffic, a record
held across the wrap from 7 to 0, the first record after reset and error
records through it (DR17 to DR24). The plan of BENCH-DFA 2K (plan,
BENCH-DFA 2K) was reviewed against the requirements, the interface and that
plan alone, working states 1,024 and 2,047 through every format, the last
entry of a pointer word, a pointer write's halves with a lookup, another
engine's write and a reset between them, a range write while the engine
scans, scan shift through the staging register, hold at the 256 x 256's
inputs, congestion at its pin edge and IR drop with 7.0 mW (DR38 to DR52).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR1
     - With ``match_ready`` low, six records queued and two lookups in
       flight, issue stops correctly. A chunk for context 13 with
       ``CONTEXTS`` = 8 still queued an error record, so the second
       accepting lookup found no entry and its match was lost. An error
       record and an L7 record could also need the one write port in the
       same cycle.
     - high
     - Error records obey the queue reservation and are written only in a
       cycle in which L7 writes nothing. An error that can't be queued is
       counted, and the saturating count rides in the next error record.
     - ``+test=errors`` with bad chunks while back-pressure keeps the queue
       near full and accepting lookups are in flight, checking every match
       and the drop count, and ``+test=backpressure``
   * - DR2
     - Context 3 held a full slot when ``rst_n`` fell. Its clock gate,
       enabled only by fill or free, stayed closed through reset, so the
       slot kept its data and full flag, was scanned again after reset and
       returned a credit the source never lent. Station FIFOs replayed old
       records the same way, and an unknown enable at power-up left flops
       unknown.
     - high
     - Every ``clock_gate`` opens while its local reset is asserted.
     - ``+test=reset`` in mid-traffic with full context stores and full
       station FIFOs, and the four-state reset simulation of the netlist
   * - DR3
     - With eight match-queue entries, a record written at L7 left one
       cycle too late for the waiting context, which lost its issue slot.
       One accept per 16-byte chunk gave 54.2 Gb/s per cluster, an accept on
       every byte 50.4 Gb/s.
     - high
     - The queue has ten entries, its output register included.
     - ``+test=workload`` with at least one match per chunk must report
       57.6 Gb/s, and ``+test=accept_all`` reports its figure
   * - DR4
     - Taps loaded from the ingress beside a separate P1-P2 chain put two
       177-bit buses side by side, and the match buses of four engines ran
       to one shared station. A cut in column 1 crossed 430 to 610 wires
       against about 656 derated tracks in a 24-um spine.
     - medium
     - One 177-bit chunk bus loads the four taps and P1, and the match and
       credit paths are chains of column stations, so a cut crosses about
       300 long wires.
     - the wire count per cut in doc/bus_plan.rst against the cluster's
       first global route and its congestion map
   * - DR5
     - At 54% and 1:2 the engine needed 13,030 um2 and came out 80.7 um
       wide, while the macro row needs about 81.2 um, so a channel beside a
       macro fell below the 14 um that rows need for taps.
     - medium
     - The width is set by the macro row and the height by utilization
       (now 83.37 x 160.11 um, 1:1.92).
     - flow/check_floorplan (channel widths, aspect, starting utilization)
       and the sign-off placement check of taps
   * - DR6
     - If the first synthesis gives 16,500 cells at eight contexts, twelve
       contexts add about 1,400 flops per engine with no single-pass
       throughput gain, which looks like logic added to reach a size.
     - medium
     - No change to the rule. The requirements let the architects choose 6
       to 12 contexts after trial synthesis, and contexts beyond eight keep
       the loop full while others make extra passes on long rows or wait for
       chunks, so they serve the function.
     - ``+test=long_rows``, reporting throughput with long rows on some
       contexts
   * - DR7
     - With ``match_ready`` low and 6 of 10 entries holding records, 4 are
       free and three lookups are in flight (at L2, L4 and L6, L7 empty). A
       ready context issues because 4 > 3, and in the same cycle an error
       record passes the same test and is queued. Then 3 entries are free for
       4 lookups, and if all four match while the stream is stalled the last
       record is lost.
     - high
     - An error record is queued only while the free entries exceed the
       lookups in flight plus any lookup issued in the same cycle.
     - ``+test=errors`` with a directed case of this collision

The review also worked through the following and found them sound:

- the table format and the even/odd interleave (pass 0 covers at least seven
  ranges, addresses are right for odd and even start words, and wrap at word
  511),
- the eight-stage loop and its stage timing with the SRAM's 218-ps read plus
  the 10% derate,
- bubbles for table writes,
- the three fixed latencies as counted,
- the credit lanes in steady traffic,
- pin counts and layer directions on every edge,
- port budgets with a register at each port,
- hold buffering at the SRAM inputs,
- the SLVT limit.

Findings after the RTL freeze
-----------------------------

Work on the frozen design found the following. None changes the architecture
or the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR8
     - The engine carried 3,397 hold buffers, 19% of its placed cells. A
       shift connection from ``g_context[7].g_slot[1].data[64]`` to
       ``g_context[2].g_slot[1].data[110]`` crossed two clock-gate branches
       and read -6.0 ps before repair, because the derates below the branch
       point are not credited. The SRAMs were clocked about 40 ps after the
       registers that write them, against their 50 ps input hold.
     - medium
     - The chain is restitched along the clock tree after it is built, and
       the SRAM clock buffer is fed three levels above its leaf. 590 hold
       buffers remain, mostly on the engine's input registers.
     - runs record Engine hold buffers at their cause, engine sign-off 4,
       ``make verify-scan``
   * - DR9
     - The floorplan check stopped with an error on any routed signal wire,
       so its routing-layer target had never read a signal shape, and two
       SRAMs overlapping by 1 um passed as a channel of -1 um.
     - medium
     - Wires are read with the wire decoder, and a negative gap fails.
     - ``make floorplan-bad``, runs record Floorplan target check on bad
       inputs
   * - DR10
     - The cluster's timing views leave out the 5% derates, so their hold
       checks at the west port, ``match_ready`` and ``east_credit`` read up
       to 20.1 ps better than flat timing (``west_tag[46]``).
     - medium
     - Release 1.1: the views are written from sign-off's own extraction,
       since the router's read the clock trunk 6 ps fast, and each port's
       tables are moved by any optimism against the level's own timing and a
       0.5 ps guard. Every port of every view is now 0.5 to 6.1 ps
       pessimistic at all three corners, and the margin request is gone.
     - runs records Hand-off views and Timing views without optimism; the
       view check in the engine's flow and in ``make handoff``
   * - DR11
     - Three mutants of the cluster survived because the specification left
       their behaviour free: the turn bit of column 3's credit collector,
       the reset term of P1's load, and the reset of a table-write stage
       register in one engine.
     - low
     - The order of two credits from one column in one cycle and what
       ``east_data`` and ``east_tag`` carry while ``east_valid`` is low,
       also during reset, are now specified and checked. The third differs
       only under a reset of one edge, shorter than the four edges the
       specification requires, and stays listed.
     - ``+test=credit_order``, the pass-through check in every run, the
       mutant check of cluster sign-off
   * - DR12
     - Every hand-off SDC sourced the sign-off command's Tcl by an absolute
       path of this machine to find the budgets' reference register, so a
       chip's timer could not read it, and the register differs by corner.
     - medium
     - Release 1.1 writes one SDC for each mode and corner with the register
       that sign-off picks written out, the clock propagated and the design
       rules that the level was repaired to.
     - ``make handoff-sdc-check`` (12 rows equal to sign-off),
       ``make handoff-sdc-bad``, runs record Hand-off constraints
   * - DR13
     - The routed top of release 1.0 left its stations where the placer put
       them: the ingress spread from 27.8 to 150.0 um, the match stations a
       column east of their engines, P1, P2 and the egress within 21 um at
       the east end, whose short hops took 118 and 175 hold buffers. The top
       carried 1,652 hold buffers, 921 of them at the west port under the
       0-ps minimum input budget, and 78 of the 177 pass-through pins and 14
       of the 32 credit pins on another layer than their west partner.
     - medium
     - Release 1.2 fences every station where the plan puts it, mirrors the
       east pins onto their west partners, puts gates that copy into each
       other on one clock line, clocks the input port registers 40 ps ahead
       of the mean inside sign-off's 5% window, restitches the top's chains
       along its tree and lets hold repair use the kit's delay cells. The
       input holds that the window leaves are repaired with one delay cell a
       bit.
     - floorplan check items ``stations`` and ``pin_pairs`` with their bad
       cases in ``make floorplan-bad``, runs record Cluster stations at their
       places, the release 1.2 run

   * - DR14
     - Neither level carried a spare cell. A functional change found after
       the base layers go to mask, such as a field added to the match record
       at the egress, needed new cells placed and the base layers cut again.
     - medium
     - Release 1.3 places groups of spare cells in both levels by a written
       rule (plan, Spare cells): eight groups in the engine, so 64 in the
       eight engines, and six along the top's spine, each within 45 um of
       every register it serves, with inputs tied through its own tie cells.
     - floorplan check item ``spare_groups`` on the placed and routed
       layouts of both levels, its bad cases in ``make floorplan-bad``, the
       release 1.3 run
   * - DR15
     - The README and the run records named releases by tags (``v1.0`` to
       ``v1.2``), but a clone of the repository as delivered holds only its
       main branch and no tag, so the names led nowhere.
     - low
     - Releases are named by their commits in the README and the run
       records; the README gives the one command that creates the tags from
       its Releases table.
     - README, Releases
   * - DR16
     - The README's RTL freeze section still gave the top's placed cells as
       8,855, the release 1.0 figure, while its targets table gave 7,953.
     - low
     - The section now gives the figures of the latest release run and says
       which run they come from.
     - README, RTL freeze
   * - DR17
     - The plan of the sequence number ECO joined the counter to "the nearest
       leaf" of the tree. At the east end that leaf is the egress register's
       or a match FIFO's gated one: with ``match_ready`` raised after the
       west traffic stopped, four records drained without a clock edge at the
       counter and all carried the same number.
     - high
     - The counter takes the leaf of station M3's valid register, and the ECO
       script stops if a clock gate stands between that leaf and the clock
       port.
     - the ECO script's leaf check; sign-off's equivalence of the ECO's
       netlist with the patched RTL (clock gates are proved as enables)
   * - DR18
     - The change's plan relied on spare cells beside M3, but the plan
       listed none, so a metal-only change could not be built.
     - high
     - Release 1.3 places the spare groups (DR14); the change uses group 5 of
       the top, 8.9 um from M3's valid register.
     - floorplan check item ``spare_groups``; the ECO's ``[frozen]`` table
       and goals (no cell added, removed or moved)
   * - DR19
     - The spare flip-flops have an inverting output only. With the plan's
       reset gates forcing D to 0, the first record after every reset
       carried 7.
     - medium
     - The flip-flops hold the complement of the count, reset loads ones,
       and each D is a NAND of the next count bit with the running reset.
     - ``+test=sequence`` and every test on the netlist (sign-off's
       gate-level runs), equivalence with the patched RTL
   * - DR20
     - The new path from ``match_ready`` into the counter has a 0-ps minimum
       input budget and ends on a late leaf; the plan checked only setup.
     - medium
     - ``match_ready`` is taken behind its input buffer and passes a spare
       buffer; hold on the path is 14.2 ps in the ECO's own timing.
     - the ECO's sign-off (hold at the fast corner in both modes), flat
       timing of the ECO (``make verify-eco``)
   * - DR21
     - The plan named no testbench or model change, so every record after
       the first would mismatch, or the field would go unchecked if masked.
     - medium
     - The patched testbench checks bits 61:59 of every record against its
       own count in every test, and ``+test=sequence`` covers the wrap under
       backpressure, a reset in mid-traffic and a record from the first
       chunk after reset. The model needed no change.
     - ``eco/tb.patch``, ``make eco-function``
   * - DR22
     - The plan joined only the scan inputs of the new flip-flops: with their
       scan enable left tied, shift would load D, and three more inverting
       stages flip the chain's parity.
     - low
     - The scan enable joins M3's valid register's net, and the scan check
       traces the chain and its inversions from the ECO's netlist.
     - ``make verify-eco`` (scan shift)
   * - DR23
     - The interface text did not say which records cross a reset: records
       transferred at the first three low edges of ``rst_n`` keep the old
       numbering, and a checker written from the text would have flagged
       them, or let a counter cleared one stage early pass.
     - medium
     - doc/interface.rst, Sequence number, says so with an example.
     - ``+test=reset`` and ``+test=sequence`` check those records
   * - DR24
     - The interface did not state what the aggregator can and cannot see:
       a reset looks like a loss, and losses or repeats in runs of eight are
       missed. A shift followed by a reset with ``scan_en`` high also leaves
       chain data in the counter.
     - medium
     - doc/interface.rst states the limits, the aggregator's per-cluster
       restart and the reset rule after a shift.
     - the interface text; the four-state reset check holds bits 61:59
       known after reset (``make verify-eco``)

1 GHz speed grade
-----------------

The grade's plan (plan, 1 GHz speed grade) was reviewed against the
requirements, the interface and the plan alone. The reviewer worked a ready
dropped in the cycle a record leaves, backpressure at every station, a reset
in mid-traffic, scan shift through the new registers, hold at the fast
corner, every port budget against 1000 - 35 ps, throughput, the clock window,
power and IR drop, and starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR25
     - ``scan_out``: the plan cut the engine's budget from 780 to 720 ps
       while saying that the top's part, a wire to the west edge and the
       cluster's 445-ps output delay, keeps its length. With the top's part
       at 684 ps measured, 720 ps left it little, and a longer route of the
       top would have missed while the engine kept 21 ps.
     - medium
     - The budget is 730 ps, about 11 ps to spare on each side. The
       reviewer's reading that each level subtracts its own 35 ps is not the
       plan's: a used figure counts the uncertainty once for the whole path,
       and the plan now says so.
     - engine sign-off (``scan_out`` output budget), flat timing of the
       grade (engine budget table, ``scan_out`` top after output)
   * - DR26
     - Throughput: 64.0 Gb/s is exactly one byte a cycle for eight engines
       at 1.000 ns, so a single stalled issue slot in the workload fails the
       goal, where the 900 MHz goal left about ten in 100,000. The reused
       testbench checks only its own 57.6 Gb/s.
     - medium
     - No change. The locked limit's goal on ``bench_throughput_gbps``
       (at least 64.0) is checked by sign-off on the RTL and on the
       netlists. The grade's workload measured 64.000 Gb/s, that is
       8.000 bytes a cycle, on the RTL of both levels' function checks, so
       the queue's issue rule stalls no slot in that run.
     - sign-off goal ``bench_throughput_gbps`` of ``cluster_1g`` (RTL and
       gate-level runs)
   * - DR27
     - ``cluster_id_q``: the plan did not state that the copy has no reset
       and loads at every edge, or that the record's cluster field is written
       at station entry. A copy on a column's reset stage would drop the
       first chunk after reset for any cluster but 0, and no run changes
       ``cluster_id`` inside a reset.
     - low
     - The plan states both points. The testbench draws ``cluster_id``
       from 0 to 3 for each seed, so non-zero values are run. A directed run
       of the grade's RTL changes ``cluster_id`` from 1 to 2 inside a reset
       and sends, at the first accepting edge, a chunk for cluster 2 and a
       credit on every east lane; it fails on a copy whose
       ``cluster_id_q`` is cleared by column 0's reset stage.
     - function checks of ``cluster_1g`` (random seeds with cluster 1 to 3,
       mutants), equivalence, ``make GRADE=1g verify-cluster-id`` (in
       ``make verify`` of the grade) and ``verify-cluster-id-bad``
   * - DR28
     - Starting utilization: on the fixed outline the grade cannot start at
       exactly 54%, and the plan did not say what the floorplan check holds
       it to.
     - low
     - The outline is fixed by the chip's floorplan, the engine's floorplan
       script takes the grade's die height, and the start is measured:
       54.4% against the check's 54% +/- 1.
     - floorplan check ``start_utilization`` on the grade's engine

1 GHz grade power
-----------------

The grade's power plan (plan, 1 GHz grade power) was reviewed against the
requirements, the interface and the plan alone. The reviewer worked a bank
gate's enable when contexts of different rows, passes and start-word
parities follow each other, the first chunk after reset, a table write while
the engine scans, backpressure at the engine and the top's stations, scan
shift through the new gates, hold at the fast corner with the changed tree,
and the power estimate. Backpressure, the context switch, the unread bank's
masking, the setup paths and the arithmetic were found sound. The gate of
each context's scan state was added to the plan afterwards and reviewed the
same way on its own (DR36 and DR37): a fill and a write-back of one context
or of two in one cycle, a last write-back with a fill, a grant in the cycle
of a write-back, reset at start and in mid-traffic, scan and hold, all found
sound in function.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR29
     - Idle: the plan did not say that a range bank's need is read only with
       a valid lookup. The entry of the last lookup stays on the pointer
       bank's output, so a need taken from it alone would keep both range
       banks clocked through every idle cycle (2.69 of the 8.07 mW saved),
       and the need registers hold X after power-up.
     - medium
     - The plan states each enable. A range bank's is the L2 lookup valid,
       which is reset, with its need, or the bank's write. The need
       registers have no reset and are read only with that valid.
     - engine four-state reset run of the grade (the three gates' enables
       known from the fourth reset edge; bad input: the L2 valid without its
       reset), idle power of the gated netlist
   * - DR30
     - Hold: the gate adds its delay to the macro's clock, which the macros'
       50-ps input hold must absorb, and the plan counted no hold cells.
     - medium
     - The gate is fed one buffer higher than the macro's buffer was, four
       above the register leaf. The hold cells of each layout are counted
       against release 2.0's 528.
     - engine sign-off hold at the fast corner, hold cells in the grade's
       power run record
   * - DR31
     - The grade's RTL table listed two files and said that the engine's RTL
       is unchanged, and the clock tree paragraph said the trees keep their
       structure.
     - low
     - The table lists the three engine files of ``rtl_1g/``, and the clock
       tree paragraph names the new gates.
     - ``designs/engine_1g.json``, equivalence of the grade's engine
   * - DR32
     - The even and odd banks hold the first or second word by the start
       word's parity, which the plan did not state, and no test aims at the
       need's bounds. A missed swap reads a stale word for a pass whose
       window reaches only one bank.
     - medium
     - The plan states the swap. A run counts the lookups of all eight
       engines at each bound (length plus offset at 12p, 12p+1, 12p+6 and
       12p+7, and length 0 with an offset) with both parities. Assertions
       check that the needs equal the window's bounds and that every word
       with a slot in the window is read.
     - ``make GRADE=1g verify-gate-cases`` (tables, random and reset runs)
       and ``verify-gate-cases-bad`` (long rows reach no bound), the loop's
       assertions in every testbench run
   * - DR33
     - The plan did not say in which cycle a table write opens a bank's
       gate; opened a stage early, a range write would be lost.
     - low
     - Each gate takes its macro's own write enable of the same cycle, so a
       write keeps its edge.
     - testbench runs ``tables`` and ``random`` (writes while the engines
       scan), the engine's closed-clock assertions
   * - DR34
     - The estimate took engine 0's duty for all eight engines and counted
       macro cycles as edges.
     - medium
     - All eight engines' duty was counted (2,492 macro cycles saved on
       average, 2,747 in engine 0). Sign-off powers every engine with engine
       0's activity, and its figure on the gated build replaces the
       estimate.
     - sign-off ``power_mw`` of ``engine_1g`` and ``cluster_1g``
   * - DR35
     - Idle and scan shift were not measured after the change, and in shift
       every bank gate is open while the macros see shifting enables.
     - low
     - Both modes were measured before and after with the project's power
       script. The gates open in shift as every gate does, so sign-off's
       shift mode clocks the macros as before, and the interface now says
       that the tables must be loaded again after a scan test.
     - ``make power-modes`` of both grades (run record Power modes 2)
   * - DR36
     - No check covered the context gates. A gate stuck open passes every
       run and the equivalence proof, and a missing enable term is caught
       only if random traffic reaches it.
     - medium
     - An assertion in each context checks that its gate is closed without
       its fill, write-back or reset. A run counts the contexts' fill with
       their own write-back, a last write-back with a fill, a first chunk
       filled behind a chunk and reset with both slots full, each into both
       slots. The reset run holds the twelve enables known.
     - the store's assertion in every testbench run, ``make GRADE=1g
       verify-gate-cases``, the engine four-state reset run of the grade
   * - DR37
     - The plan counted the context's ``busy`` among registers that change
       only at fill and write-back, and among those that change in under 5%
       of the cycles, while the fix keeps ``busy`` free and a context's
       index changes at about 7% of the cycles.
     - low
     - The plan names the 30 gated registers apart from ``busy`` and no
       longer counts them among the registers that change in under 5% of
       the cycles.
     - plan (1 GHz grade power)
   * - DR38
     - The macros fill 45% of the fixed engine core, so the derivative's
       starting utilization is 65.8% and the first grades' 54% can't be met
       on this outline; the floorplan check would fail on 54%.
     - high
     - The plan gives 65.8% beside the 900 MHz engine's 54.0% and its basis.
       The chip keeps the 900 MHz outline for the derivative, so the
       floorplan check holds the derivative to the plan's figure.
     - floorplan check of the placed 2K engine (utilization item)
   * - DR39
     - Floorplan 1's channel rows are 6.2 um wide, under the 14 um that the
       first plan required beside a macro for taps.
     - high
     - The tap command uses the tap cell as its end cap, so each row piece
       gets a tap at both ends. The 14 um was a margin of the first plan. The
       taps stage fails on any row without a tap.
     - taps stage row check and the tap count per channel row of the first
       placed 2K engine
   * - DR40
     - The trial synthesis's 2,574 um2 of cells leaves 0.036 um2 for each
       cell that is not a register if the registers are counted as scan
       flops.
     - medium
     - The area is the synthesized netlist's before the scan swap, as the
       floorplan stage counts it for every grade. The plan says so and gives
       69.6% with scan flops.
     - floorplan stage log of the 2K engine
   * - DR41
     - The interface said every table write takes a bubble, and the plan that
       a high half dropped with code 4 takes none. A model from the interface
       would skip an issue slot that the RTL uses.
     - medium
     - The interface says that writes dropped with code 3 or 4 take no
       bubble.
     - ``+test=pointer_halves`` and ``+test=errors`` of the 2K testbench,
       cycle-exact against the model
   * - DR42
     - A full-slot chunk and an unpaired high half could raise two errors in
       one cycle if code 4 were raised at another stage than code 2.
     - medium
     - Code 4 is raised with codes 1 to 3 at the engine's input register, one
       transfer a cycle. The interface says an engine raises at most one
       error a cycle.
     - ``+test=pointer_halves`` of the 2K testbench, the queue's one-write
       assertion
   * - DR43
     - A byte of two passes can read the old entry in pass 0 and the new one
       in pass 1 when a pointer write falls between them. The order table
       allowed two readings.
     - medium
     - The interface says that each pass reads the tables as they stand at
       its own issue. Rule groups are still loaded while the engine's
       contexts hold no chunk.
     - ``+test=write_while_scan`` of the 2K testbench against the model
   * - DR44
     - The derivative's test list left out two low halves before a high half,
       a high half for another word, a table 3 write between halves, the
       code-4 record's fields, a high half right after reset and a reload
       over older contents. A pointer gate opened by low halves would also
       have fired the closed-clock assertion.
     - medium
     - The cases are in the plan's check list and the 2K testbench. The
       pointer gate opens for lookups and accepted high halves only, so a low
       half writes nothing.
     - ``+test=pointer_halves`` and ``+test=tables`` of the 2K testbench, the
       pointer gate's assertion
   * - DR45
     - The interface named only range writes and other engines as leaving the
       staging register alone. Table 3 writes and data chunks were unstated.
     - low
     - The interface says every transfer other than a pointer table write
       leaves it as it is.
     - ``+test=pointer_halves`` of the 2K testbench
   * - DR46
     - The engine port table does not say where the half bit arrives.
     - low
     - The derivative's section says tag bit 28 reaches the engine as
       ``chunk_flow[8]``.
     - doc/interface.rst (BENCH-DFA 2K)
   * - DR47
     - The power table scaled the SRAM view's leakage with the clock and left
       out the wider state's free-running registers, about 0.7 mW in all. The
       900 MHz column's sum and release were misnamed.
     - low
     - The table is corrected to 189.3 mW, 0.7 mW under the goal, and the
       first routed cluster's sign-off figure decides.
     - sign-off ``power_mw`` of ``cluster_2k``
   * - DR48
     - The IR estimate started from 0.43% while the 1 GHz engine measured
       0.59%, and the top's share did not scale with the engines' load.
     - low
     - The plan gives 0.72% for the engine and 1.71% for the top, 2.4% in
       all.
     - sign-off IR drop of ``engine_2k`` and ``cluster_2k``
   * - DR49
     - The plan said the macro clock arrives no earlier than before, while
       hold at the macro's inputs needs it no later.
     - low
     - Corrected to no later.
     - fast-corner hold on every ``u_ptr`` pin in the ``engine_2k`` sign-off
       run
   * - DR50
     - Channel widths of 8.21 and 8.26 um are not whole sites, and floorplan
       3 gave one bank no channel.
     - low
     - The widths are 152 sites (8.208 um) and 8.262 um. Floorplan 3 mirrors
       the odd bank to a routing gap at the east edge.
     - macros stage log of the 2K engine
   * - DR51
     - A reader of the 900 MHz record takes bits 13:4 and gets half of every
       2K state.
     - low
     - The field stays 13:3, whole. The interface says that the aggregator
       must be set for the derivative's format.
     - doc/interface.rst (BENCH-DFA 2K, Engine record)
   * - DR52
     - The kit's model of the 256 x 256 ORs a write into the old word, so a
       reloaded entry would read back the OR of both.
     - low
     - The testbench's model writes the word, and netlist runs and sign-off's
       runs use it. The plan names it, and the testbench reloads a word over
       older contents.
     - ``+test=tables`` of the 2K testbench on the RTL and the netlists
