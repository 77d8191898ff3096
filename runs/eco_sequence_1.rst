Match sequence number ECO
=========================

The ECO of release 1.4 gives bits 61:59 of the cluster record a sequence
number (doc/interface.rst, Sequence number). It was made by
``flow/eco/sequence.tcl`` on the routed cluster of release 1.3, with that
release's spares, and judged by ``signoff/cluster_eco.toml``, whose
``[frozen]`` table starts from release 1.3's final DEF. These figures come
from the working build of the release 1.3 commit bb87e19 with the ECO
scripts of this record; the release 1.4 run repeats them from a clean clone.

What the patch changed
----------------------

- ``eco/rtl.patch``: a three-bit register ``match_sequence`` in
  ``dfa_cluster``, cleared by column 3's reset stage and incremented on each
  transfer, drives ``match_data[61:59]``. A comment in
  ``dfa_match_station`` no longer calls the bits reserved.
- ``eco/tb.patch``: the testbench checks bits 61:59 of every record, taken
  or waiting, against its own count, in every test, and adds
  ``+test=sequence`` (wrap from 7 to 0 under backpressure, a reset in
  mid-traffic, a chunk in the first cycle after reset, error records). The
  reference model needed no change, since the testbench masks the field
  before comparing records with it.

Spares used
-----------

Group 5 of the top, whose cells lie 8.9 um on average from station M3's
valid register: ``flop_0`` to ``flop_2``, ``buf_0``, ``nand2_0`` to
``nand2_3``, ``nor2_0``, ``inv_0``, ``inv_1``, ``xor2_0``, ``xnor2_0``,
``xnor2_1`` and ``oai21_0`` (15 of its 29 cells; plan, Engineering change).
The flip-flops joined the clock leaf of M3's valid register
(``clknet_leaf_1_clock_delay3_66_clk``, no gate on its way to the clock
port), M3's scan enable net, and the chain right after M3's valid register::

   ECO spare group 5, 8.9 um from M3's valid register
   ECO chain: g_column[3].u_match.head_valid$_DFF_P_ -> three counter flops -> g_column[3].u_match.pointer[2]$_DFFE_PP_
   ECO 25 nets changed
   ECO route: overflow 0.0 edges 0 violations 0 setup 120.89 hold 13.09 tns 0.0

.. figure:: ../doc/images/eco_sequence.png
   :width: 640
   :alt: The east end of the spine after the ECO, spare group 5 and the new nets highlighted

   The east end of the spine after the ECO, from x = 317 um to the die's east
   edge, as ``make doc/images/eco_sequence.png`` draws it from the release
   1.4 run's routed DEF (``flow/eco/picture.tcl``), with the routing layers
   hidden. The outlined boxes are the stations' fences: pass 2, the east
   credit forward register and the egress above and below the middle row,
   tap 3, station M3 and collector 3 in it. Group 5's 29 cells and its three
   ties (yellow) stand in the middle row beside tap 3, west of M3. The 15
   nets that the ECO script created (green, ``eco_*``) join the counter's
   cells, and run from its flip-flops to the output buffers of
   ``match_data[61:59]`` at the east edge and to the next flip-flop of the
   scan chain in M3.

What failed on the way
----------------------

- The router's edit session took the fill out at its start, to put it back
  once routed. That would have changed the base layers, so the script now
  holds every fill cell (dont_touch, placement firm) before the session.
- The session times the edits and stopped on a design without parasitics;
  the script now extracts first. The timer then noted each pin joined to an
  extracted net, which the ECO's hook lets pass.
- The first routed version read ``match_ready`` straight from its input
  buffer: hold into the counter was 6.7 ps at the fast corner, against 12.9
  ps for the rest of the top. A spare buffer on that branch gave 14.2 ps, at
  the cost of 5 ps of the path's 171 ps of setup slack.

Sign-off
--------

``signoff run signoff/cluster_eco.toml`` passed 30 checks and failed only
``record``, because ``runs/signoff.csv`` had no row for the ECO yet (the
release run writes it with ``--record``)::

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        5 of 5 items passed
           note: nets_rerouted = 25, with no bound

.. list-table:: Frozen check and goals
   :header-rows: 1

   * - Item
     - Result
   * - ports, pins, pin order, outline, base layers (fill included)
     - unchanged
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 25, the nets that the script created or whose pins changed: the
       counter's own nets, the clock leaf, M3's scan enable, the chain link
       after M3's valid register, ``match_ready`` and ``match_valid`` where
       the counter reads them, the reset stage's output, the group's tie nets
       and the port buffers' old tie net

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Release 1.3
     - After the ECO
   * - Setup slack (slow)
     - +103.9 ps
     - +103.6 ps
   * - Hold slack (fast)
     - +12.9 ps
     - +12.9 ps
   * - Power on the workload
     - 173.97 mW
     - 173.98 mW
   * - Signal wire, vias
     - 151,592 um, 82,865
     - 151,788 um, 83,018
   * - Synthesized cells of the top (patched RTL)
     - 4,895
     - 4,909
   * - Placed cells of the top
     - 8,099
     - 8,099
   * - Throughput, west to east latency
     - 57.606 Gb/s, 4
     - 57.606 Gb/s, 4
   * - Mutants caught, coverage
     - 29 of 30, 100%
     - 29 of 30, 100%

The release 1.3 figures are those of its cluster sign-off in the same build,
whose power came from a run of the levels and power checks after the
engine's sign-off had finished (run record Release 1.3).

Project checks
--------------

``make verify-eco`` read the ECO's netlist and parasitics from that sign-off
run and passed::

   SCAN chains 8, flops 6467, 6467, 6467, 6470, 6467, 6467, 6467, 6465, edges 12940, misses 0
   RESET after 4 low and 8 high edges: east_valid 0, match_valid 0, west_credit[7] 0, west_credit[15] 0, west_credit[23] 0, west_credit[31] 0, match_data[59] 0, match_data[60] 0, match_data[61] 0
   flat func slow: WNS 81.7 ps, TNS 0.0 ps, worst hold 41.5 ps
   flat func fast: WNS 321.5 ps, TNS 0.0 ps, worst hold 9.5 ps
   CLOCK PASS dfa_cluster slow / fast
   LATENCY PASS (west to east 4, west to store 3, match register to port 5 to 2)

Chain 3 carries the three new flip-flops. Flat timing of release 1.3 in the
same build gave +81.2 and +9.7 ps.

Not checked
-----------

- The counter's three faults (``tests/faults/eco_*.patch``: counting a
  waiting record, no clear, a clear from ``rst_n`` two edges early) were not
  in this sign-off run. A run of the ``faults`` check alone in the same build
  caught all three (``PASS faults 3 of 3 items passed``).
- The ECO's views in the hand-off are built by ``make handoff`` of the
  release run.
