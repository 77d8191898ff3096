Four-state reset simulation of both netlists
============================================

Each level's netlist was simulated in four states from an unknown start, without the cells'
timing (``make verify-reset``), on the netlists that the two levels' sign-off runs wrote
(``build/signoff/NAME/layout/final.v``). The cluster runs with the engine's netlist in all
eight instances. The
cells take the kit's behavioural models, whose RVT modules are copied under the LVT and SLVT
names at run time, and the clock gate and SRAM take the testbench's models, whose SRAM gives
an unknown word on every cycle without a read. The testbench holds ``rst_n`` low for the four
rising edges that the interface specification asks, then high for eight, with ``scan_en``
low, the ready inputs high and every other input low. From the fourth low edge on, every valid
output and the valid bit of each ``west_credit`` lane must be 0 or 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs held known
     - Unknown at any edge from the fourth low one
     - Value after the last edge
   * - Engine
     - ``match_valid``, ``credit_valid``
     - none
     - all 0
   * - Cluster
     - ``east_valid``, ``match_valid``, ``west_credit[7]``, ``[15]``, ``[23]``, ``[31]``
     - none
     - all 0

Both gave ``RESET PASS``. The cluster's engines get their reset through the top's reset
pipeline, and their outputs were known within the same four edges.

Bad inputs
----------

``make verify-bad`` makes two copies in which one valid register is never reset: its ``D``
takes its own ``QN`` in place of the reset logic (``verify/break_netlist.py --no-reset``).
Both were refused, each output unknown from the fourth low edge to the end:

.. list-table::
   :header-rows: 1

   * - Copy
     - Register
     - Seen
   * - Engine
     - ``u_queue.match_valid$_DFFE_PP_``
     - ``RESET UNKNOWN edge 4: match_valid = x``, then ``RESET FAIL``
   * - Cluster
     - ``u_egress.out_valid$_SDFF_PP0_``
     - ``RESET UNKNOWN edge 4: east_valid = x``, then ``RESET FAIL``

Not checked
-----------

Data outputs (``match_data``, ``east_data``, ``credit_context``) may stay unknown after reset
and were not held known. The run covers one reset from power-up, not a reset in mid-traffic,
which the testbench covers on the RTL.
