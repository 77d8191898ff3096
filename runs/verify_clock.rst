Clock insertion delay and skew across both levels
=================================================

Sign-off's clock figures count one level's own registers, so the engines' registers are not
among the cluster's. We measured the clock arrival at every edge-triggered register of each
level (``make verify-clock``): the engine alone from its own clock port, and the cluster flat,
with the engine's netlist and parasitics read into all eight instances. Both levels' netlists
and parasitics are those that their sign-off runs wrote (``build/signoff/engine`` and
``build/signoff/cluster``). A register's latency is taken midway between its early and late
arrival, as the port budgets count it. The window is that of sign-off's clocks check on ASAP7,
5% of the period or 30 ps, the larger of the two, so 55.6 ps.

Each group is held to a reference mean:

- the west and east port registers (fed by ``west_*``, ``east_credit`` and ``match_ready``, or
  driving ``west_credit``, ``east_*`` and ``match_*``) to the mean of the cluster's own
  registers, from which the cluster's port budgets count,
- the engine's port registers to the mean of the engine's registers,
- the registers on both sides of each engine's ports, the top's and the engine's together, to
  the mean of that group.

Results at the slow corner
--------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
     - Furthest from reference (ps)
   * - Engine alone, all
     - 6,212
     - 246.6
     - 254.9
     - 277.4
     - 30.8
     -
   * - Engine input ports
     - 274
     - 250.7
     - 255.5
     - 257.8
     - 7.1
     - 4.2
   * - Engine output ports
     - 62
     - 254.1
     - 256.9
     - 257.8
     - 3.7
     - 2.9
   * - Cluster flat, all
     - 51,734
     - 453.3
     - 463.7
     - 489.6
     - 36.2
     -
   * - Cluster's own registers
     - 2,038
     - 462.4
     - 477.2
     - 489.6
     - 27.2
     -
   * - West ports
     - 209
     - 475.0
     - 478.5
     - 488.8
     - 13.8
     - 11.5
   * - East ports
     - 272
     - 473.1
     - 485.9
     - 489.5
     - 16.4
     - 12.2
   * - Engine boundaries, worst of eight (``u_engine4``)
     - 6,612
     - 453.3
     - 462.0
     - 488.4
     - 35.1
     - 26.4

The eight engines' registers in the cluster have a mean of 461.6 to 466.2 ps, so the top's
tree gives every engine nearly the same insertion delay. At the fast corner the engine alone
has 136.9 ps mean and 16.2 ps skew, the cluster 265.3 ps mean and 25.4 ps skew, and no group
lies more than 11.8 ps from its reference. All four sessions gave ``CLOCK PASS``.

Bad input
---------

The engine was timed with ``tests/cases/engine_func_late_leaf.sdc``, the functional
constraints with the leaf clock buffer of the ``match_valid`` register given a delay of 150 ps.
The registers on that buffer arrived about 110 ps late, and the check failed::

   input ports      274   250.7   262.0   365.8   115.1   255.4   110.4  MISS
   output ports      62   254.1   264.0   365.8   111.7   255.4   110.4  MISS
   CLOCK FAIL dfa_engine slow: 2 misses

Not checked
-----------

The figures rest on the SRAM's typical view, so they are estimates. The boundary groups
contain most of each engine's registers, because the chunk inputs reach every context store
flop.
