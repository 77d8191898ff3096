1 GHz top hold cells
====================

The cluster top of the 1 GHz grade carries 469 hold cells against 372 in the
900 MHz grade, on the same pins, outline, port delays and flow scripts. The
bus plan counts 429 against 345 on the buses, 330 of them between the west
port and the ingress against 180 (bus plan, 1 GHz grade). We traced every
hold cell of both grades in the release 2.0 run (commit 2491f5e) to the
startpoints and endpoints it serves and read the clocks of those paths at the
stages where the cells went in. No flow, RTL or constraint was changed.

The release builds were read in place with the new report
(``verify/hold_cells.tcl``, make rules in ``verify/hold_cells.mk``), with
``RELEASE`` the release run's build folder::

   make GRADE=900m HOLD_CELLS_BUILD=$RELEASE hold-cells
   make GRADE=1g HOLD_CELLS_BUILD=$RELEASE/1g hold-cells

``HOLD_CELLS_DIR`` pointed the reports at a scratch folder. Each call times
three views in the router's Tcl session, about 3 s each:

- ``repair``: ``8_repair.odb``, both corners, wires estimated from the
  placement, with the constraints read before the estimates as the tree's
  repair stage reads them.
- ``route``: ``9_global_route.odb``, both corners, wires estimated from the
  global routes, as the route stage's repair sees them.
- ``signoff``: the sign-off run's ``final.v`` with ``FF.spef``.

A hold cell is an instance named ``hold<N>``, the name the flow's hold repair
gives. A port buffer (``input<N>``, ``output<N>``) that is a kit delay cell
was resized by the same repair, because the delay cells are barred
elsewhere. "Without" slacks set the hold cells' delay to 0 and put the
resized port buffers back to ``BUFx2_ASAP7_75t_R``, the flow's port buffer,
and keep the wires as they are.

Counts
------

Cells present in ``8_repair.odb`` were put in by the tree stage's repair, the
rest by the route stage's. Counts are from the sign-off netlists.

.. list-table:: Hold cells of the top, release 2.0 (tree stage + route stage)
   :header-rows: 1

   * - Group
     - 900 MHz
     - 1 GHz
   * - west port to ingress
     - 175 + 5 = 180
     - 254 + 76 = 330
   * - ``east_credit`` to forward east
     - 6 + 51 = 57
     - 28 + 8 = 36
   * - ``rst_n`` to R0
     - 1 + 0 = 1
     - 2 + 1 = 3
   * - ``cluster_id`` to its registers
     - 0 + 2 = 2
     - 4 + 4 = 8
   * - ``match_ready`` to M3
     - 2 + 2 = 4
     - 3 + 6 = 9
   * - M3 to the match port
     - 0 + 47 = 47
     - 0
   * - egress to the east port
     - 0 + 6 = 6
     - 0
   * - engines to the stations
     - 0 + 26 = 26
     - 0 + 41 = 41
   * - ``scan_in`` to the first flop of a segment
     - 5 + 0 = 5
     - 5 + 5 = 10
   * - shift connections
     - 9 + 13 = 22
     - 9 + 13 = 22
   * - other register to register
     - 0 + 22 = 22
     - 1 + 9 = 10
   * - all
     - 198 + 174 = 372
     - 306 + 163 = 469
   * - port buffers resized to delay cells
     - 30 (29 on the west port)
     - 168 (166 on the west port)

The repair logs give the same stage counts (2 and 196 cells on the 900 MHz
tree, 306 on the 1 GHz tree). Before its repair the tree stage read::

   900 MHz  0 | ... | -44.555 | -2960.643 | g_column\[0\].u_tap.chunk_flow\[11\]$_DFF_P_/SI
   1 GHz    0 | ... | -57.761 | -5543.457 | cluster_id_q\[0\]$_DFF_P_/D

The ``repair`` view, with the cells taken out, gives -46.9 and -58.8 ps worst
and -2,620 and -5,249 ps summed over the grouped endpoints, so it reproduces
that stage to a few ps. The 1 GHz grade has 150 more cells on the west port,
and its other groups together have 53 fewer. The group counts and the cells a
bit below were summed from the reports' cell and endpoint lists
(``hold_cells.tsv``, ``hold_endpoints.tsv``).

Cause
-----

Every input budget has a 0-ps minimum delay counted from one reference
register, the one nearest the top's mean clock arrival, and the hold check
launches at that register's early arrival and captures at the port
register's late one. The data path of the west port without hold cells is the
same in both grades (16.2 to 16.5 ps at the fast corner and 34.7 to 35.2 ps
at the slow one in the stage views, 15.8 and 15.9 ps at sign-off), and so are
the library hold time, the 8-ps uncertainty, the 5% derates and the repair's
10-ps margin. The minimum input delay is 0 in
both grades, and the shorter period does not enter a hold check. What differs
is the clock: the late capture at the ingress less the early launch at the
reference.

.. list-table:: West port to ingress, 177 endpoints, mean clock arrivals at the fast corner (ps)
   :header-rows: 1

   * - View
     - Grade
     - Reference from the mean
     - Launch
     - Capture
     - Gap
     - Worst without, fast / slow
     - Cells a bit
   * - repair
     - 900 MHz
     - -0.7
     - 240.3
     - 257.5
     - 17.2
     - -15.7 / -19.5
     - 1 on 174, 2 on 3
   * - repair
     - 1 GHz
     - -4.8
     - 232.4
     - 256.4
     - 24.0
     - -25.2 / -34.7
     - 1 on 99, 2 on 75, 3 on 3
   * - route
     - 900 MHz
     - +4.0
     - 256.4
     - 273.9
     - 17.5
     - -17.6 / -19.1
     - 1 on 144, 2 on 34
   * - route
     - 1 GHz
     - -8.9
     - 236.7
     - 268.4
     - 31.7
     - -33.6 / -45.7
     - 2 to 5, 2.8 on average
   * - signoff
     - 900 MHz
     - 0.0
     - 226.0
     - 240.7
     - 14.7
     - -14.3 / not timed
     - as route
   * - signoff
     - 1 GHz
     - -0.1
     - 226.4
     - 244.6
     - 18.2
     - -19.9 / not timed
     - as route

The reference is the midway of its early and late arrival, and cells a bit
counts the hold cells and resized port buffers on each bit's worst path. At
the slow corner the route view's gap is 33.1 ps in the 900 MHz grade and
57.7 ps in the 1 GHz grade, with the reference 1.1 ps after and 20.7 ps ahead
of the mean.

The reference of the flow's stages is chosen when a stage reads its
constraints, which is before the wires are estimated. The constraint helper
takes the register nearest the mean on that unwired timing, at both corners,
and the stage then times and repairs against it with wires. In the 1 GHz
grade the tree's column targets sit about 10 ps earlier, because the grade's
engine has about 10 ps less register insertion::

   900 MHz  engine insertion, mean of the registers, 236.7 ps at 0 ps slew, 250.5 ps at 40 ps
   1 GHz    engine insertion, mean of the registers, 228.2 ps at 0 ps slew, 241.2 ps at 40 ps

The delay lines' stage is about 31 ps, and the lines of the tap gates in
columns 1 and 3 landed on the other side of a half stage. They lost a stage
and ended 9 ps ahead of their target, where the 900 MHz grade's kept four
stages (``7_tree.log``, last round)::

   900 MHz  column 1, _02536_   170 registers, 4 stages, 515.1 ps, +8.8 ps from target
   900 MHz  column 3, _02538_   170 registers, 4 stages, 510.9 ps, +3.6 ps from target
   1 GHz    column 1, _02541_   170 registers, 3 stages, 485.3 ps, -8.9 ps from target
   1 GHz    column 3, _02543_   170 registers, 3 stages, 486.8 ps, -8.8 ps from target

On the unwired timing these two branches are the ones at the mean, so the
helper took ``g_column[3].u_tap.chunk_data[109]`` in both stages (a session
on ``7_tree.odb`` picked the same register as on ``8_repair.odb``). With the
wires the column 3 taps are the earliest branch of the top after the port
lines. The ``route`` reports, fast corner, ps from the top's mean:

.. list-table:: Station clocks before and after the wire estimates, route view, fast corner (ps)
   :header-rows: 1

   * - Station
     - 900 MHz, unwired
     - 900 MHz, wired
     - 1 GHz, unwired
     - 1 GHz, wired
   * - ``g_column[1].u_tap``
     - +7.9
     - +6.9
     - -0.9
     - -4.7
   * - ``g_column[3].u_tap``
     - +7.5
     - -1.5
     - -0.5
     - -9.8
   * - ``g_column[1].u_credit`` (the 900 MHz reference)
     - +1.5
     - +3.8
     - +3.0
     - +4.5
   * - ``u_ingress``
     - -18.4
     - -13.2
     - -16.0
     - -11.6

So every input of the 1 GHz grade launched 4.8 ps (tree stage) and 8.9 ps
(route stage) early of the mean at the fast corner, and 12.5 and 20.7 ps at
the slow one. The 900 MHz grade's reference stood 0.7 ps ahead of the mean
and 4.0 ps after it at the fast corner (6.2 ps ahead and 1.1 ps after at the
slow one). One delay cell (an HB4 gives about 44 ps at the fast corner)
covered 174 of 177 west bits in the 900 MHz grade and 99 in the 1 GHz grade. On the routes the 1 GHz grade's reference moved earlier still,
and that stage's repair added 76 cells on the west port and resized 157 of
its port buffers to delay cells.

Two smaller parts remain. The ingress's own line stands 35.9 ps ahead of the
mean at the slow corner on the tree, against 39.5 ps, because the mean moved
7 ps and the line can move only by whole stages. The 1 GHz reference also has
a wider early and late spread (36.7 against 34.8 ps at sign-off). With the
references at the mean, as at sign-off, these leave the 1 GHz grade 3.5 ps
more gap.

The same reference works the other way on the outputs, whose hold captures
at its late arrival. The 1 GHz grade took no cells on the match and east
outputs, where the 900 MHz grade took 53 on the routes. The
``cluster_id_q`` registers of the 1 GHz RTL capture a port but are not among
the early-clocked port registers, so they stand 6.5 ps after the mean and
took 8 cells.

Sign-off chooses its reference per corner on extracted wires, at the mean,
so the cells that the stages put in against the early reference are surplus
there. The signoff view chooses it the same way (for the 900 MHz grade
``chunk_last[3]`` of the column 0 tap, where sign-off's fast run took
``chunk_offset[13]`` of the same tap). The 1 GHz grade's west port holds +36.8 ps at the fast corner, the
900 MHz grade's +17.0 ps::

   900 MHz  west_tag -> u_ingress/D    48  7  48   18.0  -14.3   -519.8   41.3  226.0  240.8 0/445
   1 GHz    west_tag -> u_ingress/D   108 46  48   36.8  -19.9   -771.0   77.3  226.4  244.7 0/445

What would cut them
-------------------

``HOLD_CELLS_WIRED_REFERENCE=1`` reads the constraints after the estimates,
so that the stage views choose the reference on the wires, as sign-off does.
The repair was not run again, so the cells this would save are not counted.

.. list-table:: West port, worst slack without the cells, fast / slow (ps)
   :header-rows: 1

   * - View
     - 900 MHz, flow's reference
     - 900 MHz, wired reference
     - 1 GHz, flow's reference
     - 1 GHz, wired reference
   * - repair
     - -15.7 / -19.5
     - -15.5 / -14.7
     - -25.2 / -34.7
     - -20.9 / -23.8
   * - route
     - -17.6 / -19.1
     - -19.3 / -19.7
     - -33.6 / -45.7
     - -27.0 / -27.8

- Read the constraints again after ``estimate_parasitics`` in
  ``tree_repair.tcl`` and ``global_route.tcl``. This takes 4 to 7 ps off the
  1 GHz grade's west need at the fast corner and 11 to 18 ps at the slow one,
  and moves the 900 MHz grade's by less than 5 ps. It is a flow change, so the
  grade would need a new layout and sign-off run, and the frozen 900 MHz
  grade could not take it.
- Give the delay lines a finer last step, so that a branch lands within a few
  ps of its target and the unwired mean stays near the wired one. This
  changes ``clock_tree.tcl`` and the trees of both grades.
- Aiming the input port lines further ahead does not work with these stages.
  One more stage takes the ingress to about 67 ps ahead, beyond the clock
  check's 50-ps window at 1 GHz.
- Adding ``cluster_id`` to the early-clocked port registers would save its
  8 cells, again a flow change.

Keeping them costs little. The 1 GHz grade's hold cells take 36.1 um2
against 28.4 um2 (the kit's LEF sizes), the west port keeps 172.6 ps of setup
at 1.000 ns (bus plan) and +36.8 ps of hold at sign-off, and every sign-off
limit passed in release 2.0. We propose no change to the released grade.

Bad inputs
----------

``make GRADE=1g HOLD_CELLS_BUILD=... hold-cells-bad`` ran the sign-off view
once without its parasitics and once with a falling-edge input delay, which
the reader of the timer's constraints does not know. Both sessions failed,
and the target passed::

   Error: hold_cells.tcl, 134 missing input: .../bad/missing.spef
   Error: hold_cells.tcl, 164 effective.sdc: line not understood: set_input_delay 0.0000 -clock [get_clocks {clk}] -clock_fall -add_delay [get_ports {scan_en}]

A ``hold-cells`` call on a folder without the engine's views also failed
(``missing input: .../engine/views/dfa_engine_slow.lib``).

Not checked
-----------

- The route view does not replay the route stage's own repair. That repair
  judges slack on its own view of the wires, after its sizing pass. In the 900 MHz
  grade the sizing pass turned 28 delay-cell port buffers of the east credit
  port back into ``BUFx2`` and the repair then added 51 hold cells there, and
  it added 47 on the match outputs, where the route view shows +30.2 ps
  without them. The route-stage counts above come from the netlists, and only
  the west port's share is explained.
- Only ``func`` mode was timed. The signoff view has the fast corner only.
- The engine's hold cells were not grouped.

Release 2.1
-----------

The engine of release 2.1 has a new clock tree (gated SRAMs and contexts),
which moved the tap lines' targets again. On the same scripts the pick fell
on ``g_column[1].u_credit.lane_credit[0]``, 0.2 ps from the mean at the tree
stage's fast corner, and the top took 195 hold cells at the tree stage and
301 in all, 183 of them between the west port and the ingress
(``make GRADE=1g hold-cells`` on the working build whose layouts the
release run rebuilt unchanged). The cause stands as above: the count
follows where the pick lands.

