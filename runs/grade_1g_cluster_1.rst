1 GHz cluster 1
===============

The first layouts of the 1 GHz cluster, ``make GRADE=1g cluster``, on the
views of engine run 4 (run record 1 GHz engine 1). The top is the grade's
RTL, with the sequence counter and ``cluster_id_q``, synthesized at 1.000 ns:
4,912 cells, 2,043 of them registers (4,903 and 2,038 for the 900 MHz grade's
top on the same flow).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Top setup
     - Top hold
     - Flat setup
     - Footprint (``frozen`` of ``cluster_1g``)
     - Clock check
   * - 1
     - the 900 MHz flow at 1.000 ns
     - +53.4
     - +12.8
     - +40.0
     - 493 pins moved
     - miss, engine 0's boundary
   * - 2
     - pins from the 900 MHz grade's plan, chain ends away from the early
       port registers
     - +34.4
     - +12.3
     - +20.9
     - pass
     - pass

Top slack is the router's final report in func mode, flat slack that of
``verify/path_classes.tcl`` on both levels' extracted parasitics, in ps.

Run 1
-----

Timing closed with room, but two checks failed. The sign-off command's
``frozen`` item, with the 900 MHz grade's routed cluster as its start, found
the pins moved::

   FAIL  frozen       2 of 4 items passed, 76 s
         fail pins: 493 changes: cluster_id[0] (was M6 0.0 169.152 0.069 169.184,
           is M6 0.0 170.304 0.069 170.336), ...
         fail pin_order: 485 changes: ...

The flow's pin placer puts each spine pin near its logic, and the grade's
netlist differs. The chip's floorplan needs the 900 MHz grade's pins, so the
grade now takes them from a pin plan written from that grade's routed
cluster (``flow/cluster/pin_plan.py``, ``make pin-plan``), and fixes every
signal pin at the plan's layer and box.

The project's clock check failed one register of engine 0's boundary::

   u_engine0 boundary   6616   395.1   446.2   461.7   66.6   446.2   51.2  MISS

It was ``u_ingress.spine_tag[6]``, which captures the west port and is
clocked 40 ps ahead of the top's mean, and which the chain order had made the
last flop of chain 0's top segment, ahead of ``u_engine0/scan_in``. The
chain order now never ends a top segment on such a register, as it already
never ended one on a flop that drives an engine.

Run 2
-----

Every pin is where the 900 MHz grade has it (``frozen`` passed 4 of 4 on
ports, pins, pin order and outline), and the clock check passed at both
corners. The fixed pins lengthen the match port's paths a little, so the
worst flat path is now ``match_ready`` into station M3's tail clock gate,
+20.9 ps, and the worst top path the same at +38.4 ps. Placed, the top has no
SLVT cell, 6 spare groups (192 cells) and every floorplan target met.
