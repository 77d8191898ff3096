Scan shift simulation through every chain
=========================================

The scan check (``make verify-scan``) traces every chain in a level's netlist from its
``scan_in`` to its ``scan_out``, through the flops' ``SI`` and ``QN`` pins and any buffers and
inverters between them, and counts the inversions up to each flop. The SDFH flops have only an
inverting output, and the engine's chain also passes ten inverters, so a flop's
expected value depends on its position. Every scan flop of the netlist must lie on exactly one
chain. The generated testbench then shifts a random stream into each chain with ``scan_en``
high, compares every flop's ``QN`` with its expected value once the longest chain is loaded, and
compares ``scan_out`` with the stream, through the chain's inversions, while the next stream
shifts in. The simulation is four-state and without timing.

The netlists are those that the two levels' sign-off runs wrote
(``build/signoff/engine/layout/final.v`` and ``build/signoff/cluster/layout/final.v``). The
cluster's chains run through the engine's netlist in each of the eight instances. The kit's
cells take functional models built from their slow Liberty files, and the clock gate and SRAM
take the testbench's models.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain
     - Inversions, ``scan_in`` to ``scan_out``
     - Shift edges
     - Mismatches
     - Run time
   * - Engine
     - 1
     - 6,212
     - 6,222
     - 12,424
     - 0
     - 3 s
   * - Cluster
     - 8
     - 6,467 (chain 7: 6,465)
     - 6,477 (chain 7: 6,475)
     - 12,934
     - 0
     - 29 s

Each cluster chain holds 255 top flops (chain 7: 253) and then the 6,212 of its engine. All
51,734 scan flops of the cluster lie on a chain. The same check gave the same result on the
netlists that the router writes from ``build/engine/final.odb`` and ``build/cluster/final.odb``,
which carry the fill cells, in 8 min 29 s.

Bad input
---------

``make verify-bad`` makes a copy of the engine's netlist in which the flop at position 100,
``u_queue.g_entry[2].record[44]$_DFF_P_``, takes its ``SI`` from the ``QN`` of the flop at
position 98 (``verify/break_netlist.py --scan-skip 100``). The trace refuses the copy, because
one net now feeds two scan inputs::

   SCAN FAIL trace: dfa_engine: _00059_ after 99 flops reaches
   u_queue.g_entry[2].record[44]$_DFF_P_, u_queue.match_data[28]$_DFFE_PP_

Simulated with the chain order of the good netlist, the copy gave 6,132 mismatches, the first
of them at the flops from position 100 on and at the first unload edge::

   SCAN MISS chain 0 unload edge 6211: scan_out 1, expected 0
   SCAN MISS chain 0 position 100: QN 1, expected 0
   SCAN chains 1, flops 6212, edges 12424, misses 6132

and the simulator exited 1 on ``SCAN FAIL``.

Not checked
-----------

Capture with ``scan_en`` low between shifts and the shift's timing were not simulated. Shift
timing is covered by the flat timing check in the ``scan_shift`` mode.
