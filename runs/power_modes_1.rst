Power by mode, release 2.0
==========================

Sign-off powers each level only on the testbench's workload. The chip also
needs the cluster's power while it idles with its clock running and while it
shifts scan, so we measured both modes with our own script, and the workload
beside them to see how far the script agrees with sign-off. The netlists and
parasitics are those of the four sign-off runs of the release 2.0 release run,
a clean ``make signoff`` of commit 2491f5e with sign-off command 1.6d (run
record Release 2.0), read in place from its build folder. No RTL, flow script
or constraint was changed, and sign-off was not run again.

Method
------

Three benches run the routed netlists of the top and the engine from X, with
the kit's behavioural cell models and without timing, as the reset check does:

- Workload: the locked testbench with ``+test=workload`` (seed 1) and
  ``verify/power_dump.sv`` as a second top, on ``tb/files.f`` with the RTL
  replaced by the netlists. The 1 GHz grade takes the release's patched
  testbench copy at ``+period_ns=1``. The whole run is measured, 4,622.316 ns
  and 4,160.5 ns, the same spans as sign-off's ``workload_ns``.
- Idle (``verify/power_idle_tb.sv``): reset, a one-state rule group written to
  every engine's three tables, then two chunks for every engine with 48
  accepting bytes in all. Once all 16 credits and 48 records have left, the
  bench waits 32 edges and measures 2,000 cycles at the grade's period. It
  fails if a chunk, credit or record is seen in the window.
- Scan shift (``verify/power_shift_tb.sv``): ``scan_en`` high and a new
  random bit on each of the eight chains at every 10 ns cycle. The window
  opens after the longest chain plus 16 edges (6,483 edges, 6,484 in the
  1 GHz grade), so every scan flop holds the pattern, and lasts 256 cycles.
  It fails if ``scan_out`` is unknown in the window.

The simulator dumps the nets of the top and of each engine, one level each.
With the cell models' own internal wires the idle dump was 343 MB against
28 MB.

``verify/power_modes.tcl`` runs in the router's timing session. It reads the
TT Liberty of the RVT and LVT cells and the SRAM view, the netlists, the TT
parasitics (at the cluster the engine's by instance path) and the level's
constraints of the mode, ``func`` for workload and idle and ``scan_shift``
for shift, which carry the port loads. It then reads the dump with ``-nets``
over the bench's window. The engine level is the engine alone with the
activity of ``u_engine0``. The cluster level is the top and all eight engines
in one session. The script writes a per-instance table for each part in
sign-off's format (``top.tsv``, ``u_engine0.tsv`` to ``u_engine7.tsv``,
``engine.tsv``) and group totals. The groups are the timer's own, and the
parts must add up to the timer's total within 1e-6.

A run fails when a part has less than 95% of its connected pins annotated from
the dump, when a connected cell has no Liberty view, when the bench's clock
differs from the constraints' clock, and on a missing dump, a scope that the
dump does not hold, a crash or a time-out (30 minutes a simulation, 15 a
session). The pins of the ungated clock tree take the constraints' clock,
which is why the two clocks must agree. Every part passed::

   pins engine: 70080, 68594 from the dump (97.88%), 1486 on the clock network, 0 without activity
   pins top: 25524, 24967 from the dump (97.82%), 557 on the clock network, 0 without activity

and in the 1 GHz grade 69,739 pins (97.92%) and 25,643 pins (97.82%). No
pin was left without activity. Sign-off's own count for the top, 27,444,
includes the 240 pins of each engine instance.

The fixed 3.5 mW of each SRAM macro is the specification's analysis figure.
It is listed apart from the view's own SRAM power (macro view) and added only
in the totals. Sign-off's figures are shown with that fixed part taken out of
its macro group. Leakage is part of each group, as the timer reports it, and
is also shown alone.

Results
-------

.. list-table:: 900 MHz grade at TT (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Workload
     - Sign-off workload
     - Idle
     - Scan shift
   * - Engine, clock
     - 0.945
     - 0.946
     - 0.925
     - 0.450
   * - Engine, sequential
     - 1.599
     - 1.602
     - 1.166
     - 1.245
   * - Engine, combinational
     - 0.478
     - 0.477
     - 0.001
     - 0.333
   * - Engine, macro view
     - 7.680
     - 7.680
     - 7.650
     - 1.201
   * - Engine, leakage (in the groups)
     - 0.390
     - 0.390
     - 0.390
     - 0.390
   * - Engine, fixed macro power, 3 x 3.5
     - 10.500
     - 10.500
     - 10.500
     - 10.500
   * - Engine, total
     - 21.202
     - 21.206
     - 20.243
     - 13.729
   * - Top, clock
     - 0.688
     - 0.688
     - 0.468
     - 0.148
   * - Top, sequential
     - 1.450
     - 1.451
     - 0.374
     - 0.410
   * - Top, combinational
     - 2.186
     - 2.186
     - 0.001
     - 0.398
   * - Top, leakage (in the groups)
     - 0.001
     - 0.001
     - 0.002
     - 0.001
   * - Top, total
     - 4.324
     - 4.324
     - 0.843
     - 0.957
   * - Eight engines in the cluster, total
     - 169.579
     - 169.644
     - 161.940
     - 109.938
   * - Cluster, clock
     - 8.251
     - 8.259
     - 7.869
     - 3.750
   * - Cluster, sequential
     - 14.248
     - 14.269
     - 9.700
     - 10.441
   * - Cluster, combinational
     - 5.970
     - 6.000
     - 0.012
     - 3.095
   * - Cluster, macro view
     - 61.433
     - 61.440
     - 61.203
     - 9.610
   * - Cluster, leakage (in the groups)
     - 3.121
     - 3.121
     - 3.123
     - 3.118
   * - Cluster, fixed macro power, 24 x 3.5
     - 84.000
     - 84.000
     - 84.000
     - 84.000
   * - Cluster, total
     - 173.902
     - 173.968
     - 162.784
     - 110.895

.. list-table:: 1 GHz grade at TT (mW)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Workload
     - Sign-off workload
     - Idle
     - Scan shift
   * - Engine, clock
     - 1.010
     - 1.011
     - 0.987
     - 0.434
   * - Engine, sequential
     - 1.774
     - 1.778
     - 1.296
     - 1.245
   * - Engine, combinational
     - 0.521
     - 0.521
     - 0.002
     - 0.324
   * - Engine, macro view
     - 8.490
     - 8.490
     - 8.457
     - 1.204
   * - Engine, leakage (in the groups)
     - 0.390
     - 0.390
     - 0.390
     - 0.390
   * - Engine, fixed macro power, 3 x 3.5
     - 10.500
     - 10.500
     - 10.500
     - 10.500
   * - Engine, total
     - 22.295
     - 22.301
     - 21.241
     - 13.708
   * - Top, clock
     - 0.786
     - 0.786
     - 0.527
     - 0.151
   * - Top, sequential
     - 1.624
     - 1.624
     - 0.422
     - 0.412
   * - Top, combinational
     - 2.420
     - 2.420
     - 0.001
     - 0.397
   * - Top, leakage (in the groups)
     - 0.001
     - 0.001
     - 0.002
     - 0.001
   * - Top, total
     - 4.830
     - 4.830
     - 0.950
     - 0.960
   * - Eight engines in the cluster, total
     - 178.350
     - 178.406
     - 169.930
     - 109.728
   * - Cluster, clock
     - 8.863
     - 8.873
     - 8.424
     - 3.626
   * - Cluster, sequential
     - 15.834
     - 15.851
     - 10.788
     - 10.437
   * - Cluster, combinational
     - 6.569
     - 6.590
     - 0.014
     - 2.989
   * - Cluster, macro view
     - 67.913
     - 67.923
     - 67.654
     - 9.636
   * - Cluster, leakage (in the groups)
     - 3.123
     - 3.123
     - 3.125
     - 3.119
   * - Cluster, fixed macro power, 24 x 3.5
     - 84.000
     - 84.000
     - 84.000
     - 84.000
   * - Cluster, total
     - 183.180
     - 183.237
     - 170.880
     - 110.688

The engine rows are the engine level. ``u_engine0`` inside the cluster
session gives 21.202 and 22.294 mW on the workload, within 0.7 µW of the
engine alone. In idle all eight engines give the same figure. On the workload
they range from 21.190 to 21.202 mW (900 MHz) and 22.286 to 22.302 mW
(1 GHz), and in shift from 13.727 to 13.758 mW and 13.696 to 13.728 mW.

Workload against sign-off
-------------------------

Our workload figure is lower than sign-off's by 0.066 mW (0.038%) at the
900 MHz cluster and 0.057 mW (0.031%) at the 1 GHz cluster. The top agrees
within 0.2 µW in both grades. The rest comes from the engines, in three
parts:

.. list-table:: Our cluster workload figure less sign-off's (µW)
   :header-rows: 1

   * - Part
     - 900 MHz
     - 1 GHz
   * - Top
     - -0.2
     - -0.2
   * - Engines 1 to 7 against engine 0, each with its own activity
     - -34.2
     - -4.2
   * - Engine 0 in the cluster against the engine alone, eight times
     - -5.3
     - -5.7
   * - Engine alone against sign-off's engine run, eight times
     - -26.0
     - -46.5
   * - Cluster
     - -65.7
     - -56.6

- Sign-off counts every engine at the figure of its own engine run, which
  powers ``u_engine0`` of the workload. We power each engine with its own
  activity. Engines 1 to 7 came out between 11.7 µW below and 0.8 µW above
  engine 0 at 900 MHz, and between 8.7 µW below and 7.9 µW above at 1 GHz.
- Engine 0 in the cluster is 0.7 µW below the engine alone, which takes the
  constraints' 5 fF port loads and BUFx4 drivers in place of the top's wires
  and cells.
- The engine alone is 3.2 µW (0.015%) lower than sign-off's at 900 MHz and
  5.8 µW (0.026%) at 1 GHz. Comparing our ``engine.tsv`` of the 900 MHz grade
  with sign-off's ``power/instances.tsv`` instance by instance, the registers
  lose 3.5 µW, most of it in the loop (1.7 µW) and the context store
  (1.4 µW). Our run is four-state. The SRAM model's read word is unknown for
  356 ns of the 4,622 ns (before the first read, between table writes and in
  the final drain), the context store's slots are unknown until their first
  chunk, and the timer counts no transition into or out of an unknown value.
  Sign-off's run is two-state and draws those values, which most likely
  accounts for the registers' share. Our run adds 1.9 µW in the engine's
  ``scan_in`` port buffer and the two hold buffers behind it, because in the
  routed cluster that port is driven by the last register of the top's chain
  segment, which toggles with the function. Sign-off's engine run placed the
  engine netlist in the RTL cluster, whose ``scan_in`` is constant.

Both scripts leave glitch power out, since both dumps come from simulations
without delays.

Idle and scan shift
-------------------

The idle cluster takes 162.8 mW (900 MHz) and 170.9 mW (1 GHz), 94% and 93%
of the workload. The fixed macro figure is 84 mW of it. The SRAM view's clock
pin takes 1.345 pJ at each rising and each falling edge, whatever ``ce_in``
is, so the 24 idle SRAMs still take 58.1 mW at 900 MHz and 64.6 mW at 1 GHz
in the view. The engine's 1,170 registers on the ungated tree keep their
clock and take 1.164 mW, while the 5,042 behind clock gates stop (the other
32 are spare), so the engine's register power only falls from 1.599 to
1.166 mW (900 MHz). The combinational power falls to about 0.01 mW. Without
the SRAMs (view and fixed figure) the idle cluster takes 17.6 and 19.2 mW,
against 28.5 and 31.3 mW on the workload.

Scan shift at 100 MHz takes 110.9 mW (900 MHz) and 110.7 mW (1 GHz). The
registers take 10.4 mW because every scan flop toggles with the random
pattern. The SRAM view takes 9.6 mW, of which the clock pin is 6.5 mW and the
leakage 3.1 mW. The two grades differ only by their netlists, since both
shift at 10 ns.

Run times
---------

Both targets ran with ``make -j 4`` and two threads a job, eight threads in
all:

.. list-table::
   :header-rows: 1

   * - Mode
     - Simulation, 900 MHz / 1 GHz
     - Engine session
     - Cluster session
   * - Workload
     - 65 s / 74 s
     - 18 s / 17 s
     - 57 s / 50 s
   * - Idle
     - 27 s / 32 s
     - 5 s / 5 s
     - 31 s / 35 s
   * - Scan shift
     - 143 s / 153 s
     - 10 s / 9 s
     - 41 s / 35 s

The whole ``power-modes`` target took 3 min 9 s (900 MHz) and 3 min 13 s
(1 GHz) from an empty output folder, and 2 min 49 s and 2 min 50 s in an
earlier run of the same targets. The dumps are 193, 28 and 78 MB.

The figures come from these commands on commit 2491f5e's data, with the
rules of ``verify/power_modes.mk`` (outputs in ``power/modes`` below each
``BUILD``), ``RELEASE`` being the release run's build folder and ``SCRATCH``
a folder of our own::

   make -j 4 BUILD=$SCRATCH \
     POWER_MODES_FROM=$RELEASE power-modes
   make -j 4 GRADE=1g BUILD=$SCRATCH/1g \
     POWER_MODES_FROM=$RELEASE/1g power-modes

Without ``POWER_MODES_FROM`` the rules read the build's own sign-off runs,
cell models and patched testbench, as the other checks of ``make verify`` do.

Bad inputs
----------

``make power-modes-bad`` (900 MHz data, as above, 44 s) reads the idle dump
at the engine level five times and runs both own benches once more, each on
an input it must refuse. Every one failed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - Scope ``power_idle_tb/u_engine0``, which the dump does not hold
     - ``POWER FAIL the dump was not read under power_idle_tb/u_engine0``
   * - Scope ``power_idle_tb/dut``, the cluster's
     - ``POWER FAIL engine: 50.76% of 70080 pins from the dump, below 95%``
   * - A dump that does not exist
     - ``POWER FAIL no dump``
   * - The engine's shift constraints (10 ns) on the idle dump
     - ``POWER FAIL the bench runs clk at 1.1110 ns, the constraints at
       10.0000 ns``
   * - The RVT Liberty and the SRAM view only
     - ``POWER FAIL 302 connected cells have no Liberty view``
   * - Idle bench with 20 cycles for the drain
     - ``POWER IDLE FAIL 0 of 16 credits and 13 of 48 match records after
       20 cycles`` and ``37 edges in the window saw a chunk, credit or
       match``
   * - Shift bench with its window after 100 edges
     - ``POWER SHIFT FAIL scan_out unknown at 256 edges of the window``

Under the cluster's scope half of the engine's pins took the activity of top
nets that happen to share their numbered names::

   pins engine: 70080, 35572 from the dump (50.76%), 1486 on the clock network, 33022 without activity

With ``POWER_MODES_SESSION_SECONDS=3`` the engine session on the idle dump
ended with ``POWER FAIL the engine session on idle ended with status 124,
time-out``.

Not checked
-----------

- The SRAM view is typical only, so every figure that holds it is an
  estimate, and the fixed 3.5 mW a macro is applied unchanged in idle and in
  shift.
- Glitch power, and power at corners other than TT.
- Capture cycles between shifts, and idle with ``match_ready`` low or with
  credits on the east lanes.
- The 900 MHz grade's cluster after the match sequence ECO, and any layout
  of the 1 GHz grade later than release 2.0.
