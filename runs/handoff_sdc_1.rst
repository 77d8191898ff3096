Hand-off constraints
====================

Release 1.0 handed off copies of sdc/. Each of them sourced the sign-off
command's Tcl by an absolute path of this machine, to find the register clock
pin that the port budgets count from (``at_mean_arrival``), so a chip's timer
could not read them.

The sign-off command times one corner a session, and its pick differs by corner
(at the cluster's slow, typical and fast corner ``g_column[2].u_tap`` registers
``chunk_data[33]``, ``[116]`` and ``[50]``). We therefore write one hand-off SDC
for each level, mode and corner (flow/common/handoff_sdc.tcl). A session with
that corner's libraries, the hand-off netlist and SPEF (and at the cluster the
engines' views) reads the sign-off SDC and keeps the pin that it resolved. The
hand-off SDC is the sign-off text with the source line and the call replaced by
that pin, an unconditional ``set_propagated_clock``, and the design rules that
the level was repaired to: 320 ps of transition on the design and each output
port's driver limit (46.08 or 92.16 fF), with no fanout limit, equal at all
three corners.

The router's own mean-arrival procedures picked other registers than sign-off
at every corner, also on sign-off's own SPEF and libraries, so this step runs
in the open timer (tools/README.rst). In scan shift the kit's clock gate passes
no rising edge in OpenSTA while ``scan_en`` is high, because of the condition
on its first falling arc, so these sessions read copies of the kit's SEQ
libraries without that condition, as sign-off's timing does (its run folder holds such copies).

Check
-----

``make handoff-sdc-check`` times every row twice from the hand-off files alone,
once with the hand-off SDC and once with the sign-off SDC, and fails on any
difference over 0.05 ps, on any session that stops, and on an SDC that sources
a file, names an absolute path or calls the SDC procedures. On the engine of release 1.0
and the cluster built again on its new views (commit 4cdf451) it printed::

   level    mode        corner    setup signoff  setup handoff     diff   hold signoff   hold handoff     diff
   engine   func        slow             28.952         28.952    0.000         44.133         44.133    0.000
   engine   func        typical         129.702        129.702    0.000         27.421         27.421    0.000
   engine   func        fast            155.058        155.058    0.000         13.146         13.146    0.000
   engine   scan_shift  slow           1826.019       1826.019    0.000         44.133         44.133    0.000
   engine   scan_shift  typical        1868.702       1868.702    0.000         27.421         27.421    0.000
   engine   scan_shift  fast           1894.059       1894.059    0.000         13.146         13.146    0.000
   cluster  func        slow             87.942         87.942    0.000         48.162         48.162    0.000
   cluster  func        typical         239.927        239.927    0.000         29.317         29.317    0.000
   cluster  func        fast            320.212        320.212    0.000         15.533         15.533    0.000
   cluster  scan_shift  slow           5421.943       5421.943    0.000         48.162         48.162    0.000
   cluster  scan_shift  typical        5573.928       5573.928    0.000         29.317         29.317    0.000
   cluster  scan_shift  fast           5660.708       5660.708    0.000         15.533         15.533    0.000
   HANDOFF SDC PASS: 12 rows within 0.05 ps

Every pick equalled the one in sign-off's effective constraints of the same
layout, and every figure equals sign-off's own for that row. On release 1.0's
hand-off SPEF, written by the router's extraction, the picks differed from
sign-off's at all six level and corner pairs, and sign-off's picks then missed
by 0.11 to 0.69 ps of setup. That SPEF is gone (run record Timing views without
optimism).

``make handoff-sdc-bad`` times the engine's slow functional row from
tests/cases/engine_func_slow_sourced.sdc, which still sources an outside file.
The check refused it::

   MISS engine_func_slow handoff session: ... does not stand alone: line 4 calls source, line 4 names a .sdc file
   HANDOFF SDC FAIL: 1 of 1 rows

Not checked
-----------

The SDCs were read in OpenSTA only. The design rules were not compared with
another timer's reading of the Liberty limits.
