Cluster spine height from the first global route
================================================

The cluster floorplan was built with a 24 um spine (89 rows) between the two engine rows, 4 um
plain channels between columns and at the die edges, and the top's netlist from the first
synthesis of the cluster RTL. The spine was then checked against the bus plan's wire count per
cut with the first global route of the placed cluster (``make cluster-congestion``), on M2 to
M7 with the router's 25% derating on every layer.

Figures rest on the engine's abstract and slow view from the engine flow's placement stage, so
they are estimates until the engine is routed.

Setup
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Engine outline (abstract)
     - 85.32 x 139.86 um
   * - Die
     - 362.88 x 313.47 um (113,752 um2)
   * - Spine
     - 24.03 um, y 144.72 to 168.75 um
   * - Top cells after placement
     - 6,976 with taps and port buffers, 2,038 scan flops, 12.4% of the spine's rows

Wires per cut
-------------

Nets whose guides cross each column centre and each channel inside the spine
(``build/cluster/6_cuts.rpt``)::

   spine 24.03 um; usable tracks at 25% derating: M2 500 M4 375 M6 281
   cut x   46.98 um: M2 66, M4 123, M6 70, 259 wires
   cut x   91.64 um: M2 94, M4 140, M6 88, 322 wires
   cut x  136.62 um: M2 109, M4 158, M6 89, 356 wires
   cut x  181.28 um: M2 99, M4 136, M6 84, 319 wires
   cut x  226.26 um: M2 91, M4 140, M6 85, 316 wires
   cut x  270.92 um: M2 98, M4 155, M6 90, 343 wires
   cut x  315.90 um: M2 89, M4 137, M6 80, 306 wires

The busiest cut (column 1 centre) carries 356 wires, close to the bus plan's estimate of about
300 long wires plus local nets. On M4 and M6 it uses 247 of 656 derated tracks (38%), against the
plan's 70%. The router also puts about 100 wires a cut on M2 between the rails.

Congestion
----------

The first routes overflowed 2,102 tracks on 1,274 gcell edges, and the router's repair rounds
left no overflow. Use of the derated resources over the whole die
(``build/cluster/6_global_route.rpt``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Use
   * - M2
     - 518,909
     - 52,487
     - 10.1%
   * - M3
     - 600,059
     - 27,246
     - 4.5%
   * - M4
     - 462,956
     - 87,372
     - 18.9%
   * - M5
     - 421,684
     - 17,677
     - 4.2%
   * - M6
     - 274,044
     - 52,178
     - 19.0%
   * - M7
     - 1,810,026
     - 7,591
     - 0.4%

The fullest gcells lie at (152.8, 151.6) to (155.0, 153.9) um, in the spine at column 1, at 82%
of the capacity left for detailed routing.

The map of horizontal demand on M2, M4 and M6 in 1 um bins over the spine is
``build/cluster/6_congestion.png``; its peak bin is at 36% of the derated tracks. The placed
layout is in ``build/cluster/5_place.png`` and ``build/cluster/5_place_spine_west.png``.

Decision
--------

We keep the spine at 24 um. The cut count confirms the bus plan, and the spine has room for the
tree and hold buffers still to come. A narrower spine was not tried, because the spine's height
sets under 8% of the die's height and the tightest gcell is at 82% already.

Not checked: detailed routing, the clock tree's wires and the hold buffers, which will add to the
spine's demand.
