Integration notes
=================

A chip instantiates four ``dfa_cluster`` blocks in a row along its payload
spine. Chunks enter cluster 0 from the packet buffer on the west and pass east
through every cluster, each adding exactly four cycles. Each cluster sends its
match stream to the aggregator and returns credits west along the chain. The
ports, record formats and reset behaviour are specified in doc/interface.rst.

Chain connections
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Connection for cluster *k* (0 at the west end)
   * - ``cluster_id[1:0]``
     - tied to *k*, which must match the cluster field that the source puts
       in the tag
   * - ``west_valid``, ``west_data``, ``west_tag``
     - the packet buffer for cluster 0, otherwise ``east_*`` of cluster
       *k*-1
   * - ``west_credit``
     - the packet buffer for cluster 0, otherwise ``east_credit`` of
       cluster *k*-1
   * - ``east_valid``, ``east_data``, ``east_tag``
     - ``west_*`` of cluster *k*\+1, left open on cluster 3
   * - ``east_credit``
     - ``west_credit`` of cluster *k*\+1, tied to 0 on cluster 3
   * - ``match_*``
     - one input of the aggregator
   * - ``clk``, ``rst_n``
     - the chip clock and the output of the chip's reset synchronizer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - the chip's scan controller, eight chains

Lane *k* of the 32-bit credit bus belongs to cluster *k*. A cluster fills its
own lane on ``west_credit`` and forwards the other three lanes from
``east_credit`` through three registers, so the packet buffer sees all four
clusters' credits on the ``west_credit`` of cluster 0. A credit of cluster
*k* therefore passes 3 x *k* forwarding registers on its way west.

Reset and initial credits
-------------------------

A cluster reset is chain-wide. All four clusters and the packet buffer's
credit counters must be reset together, and ``rst_n`` must stay low for the
time given in doc/interface.rst. Everything in flight is lost, including credits on
the lanes, but the rule tables are kept. After reset the source owns two
credits for each context below ``CONTEXTS`` of each of the 32 engines. It
sends a data chunk only with a credit, while table writes need none. The
first accepting edge after reset is given in doc/interface.rst.

Rule groups must be loaded while the target engine's contexts hold no chunk.
Traffic to other engines may continue meanwhile.

Hand-off views
--------------

``make handoff`` builds the views below from the routed databases into
build/handoff/, one folder for each level.

.. list-table::
   :header-rows: 1

   * - View
     - ``dfa_cluster``
     - ``dfa_engine``
   * - GDS
     - merged with the engines' GDS
     - yes; the SRAMs stay black boxes
   * - LEF abstract
     - yes
     - yes
   * - Liberty, slow, typical and fast corners
     - not built yet
     - yes
   * - Verilog netlist, scan stitched
     - yes
     - yes
   * - SPEF
     - yes
     - yes
   * - SDC, ``func`` and ``scan_shift``
     - yes
     - yes

Port budgets
------------

The cluster's boundary was budgeted for the chip as follows, as external
delays in ``func``. In ``scan_shift`` every port has 40% of the 10-ns period.
Every functional port of the cluster is sampled or driven by a register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``west_*`` and ``east_credit`` inputs, ``east_*`` and
       ``west_credit`` outputs
     - 445 ps
   * - ``match_ready`` input, ``match_valid`` and ``match_data`` outputs
     - 555 ps
   * - ``rst_n``, ``cluster_id``, ``scan_en``, ``scan_in`` inputs,
       ``scan_out`` outputs
     - 445 ps

Physical view
-------------

The cluster is 363.53 x 339.39 um. The west and east ports stand at the
two ends of the central spine on M4 and M6, so a neighbour's ports face them
directly. ``match_*`` leaves on the east edge. ``clk``, ``rst_n``,
``cluster_id`` and the scan ports enter on the west edge within the spine.
The clock tree's root is at the spine's centre, so the chip must deliver
``clk`` to the west pin with the insertion delay given in the Liberty view.

The cluster routes signals up to M7, and M8 and M9 carry power only. The
supply is fed from bumps on M9 at a pitch of 40 um or less. The IR-drop limit
of 3% per rail is split between 2.0% in the top, from the bumps to the
engines' supply pins, and 1.0% inside each engine.

Scan
----

The cluster has eight scan chains. Chain *k* runs from ``scan_in[k]``
through a segment of top registers and then through the chain of
``u_engine``\ *k* to ``scan_out[k]``. The flops have an inverting output, so
a chain may invert. ``scan_en`` high opens every clock gate, and it must be 0
in functional mode.
