Latencies from the testbench
============================

We ran the cluster testbench's latency test on the RTL (``make verify-latency``, seed 1). The
test loads a one-range row into every engine and then, with the cluster idle, sends one data
chunk whose byte 0 accepts to each engine in turn. The testbench prints the west to east count
and the edge at which the aggregator samples the record. A probe bound into the testbench
(``verify/latency_probe.sv``) adds the two counts that the testbench cannot see from the ports:
the edge at which each engine's context store takes the chunk and the edge at which its match
output register loads. The match register to port count is the record's edge less the latter,
so it is measured and not taken from the design's plan.

Results
-------

.. list-table::
   :header-rows: 1

   * - Engine
     - Column
     - West to east
     - West to context store
     - Match register to port
   * - 0, 4
     - 0
     - 4
     - 3
     - 5
   * - 1, 5
     - 1
     - 4
     - 3
     - 4
   * - 2, 6
     - 2
     - 4
     - 3
     - 3
   * - 3, 7
     - 3
     - 4
     - 3
     - 2
   * - Limit
     -
     - 4
     - 4
     - 5

Every engine's match output register loaded 11 edges after the west port sampled its chunk,
as the interface specification states for an idle engine. ``verify/latency_check.py`` gave
``LATENCY PASS``.

Bad input
---------

The checker was given ``tests/cases/latency_late_store.log``, the run's count lines with
engine 5 writing its store at the fifth edge. It printed
``MISS engine 5: west to context store 5, limit 4`` and ``LATENCY FAIL`` and exited 1.

Not checked
-----------

The counts come from the RTL. The netlists' latencies follow from equivalence with the RTL and
were not simulated here. Only the idle case is counted, as the specification defines it.
