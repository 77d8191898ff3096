Design review
=============

The plan was reviewed against the requirements before design work started.
Each finding below was shown with a concrete failing case and has been fixed
in the plan and in doc/interface.rst, except DR6, where the plan now states
the reason for keeping its rule. The last column names the test or run that
must cover it.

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
