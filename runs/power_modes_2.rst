Power by mode, 1 GHz grade with clock-gated SRAMs and contexts
===============================================================

The 1 GHz grade's power fixes (plan, 1 GHz grade power) gate each SRAM's
clock by its bank's reads and writes and each context's scan state by its
fill and write-back. We powered the working build's routed netlists of both
levels with the project's script (``make GRADE=1g power-modes``), on the
sign-off runs that were recorded in ``runs/signoff.csv`` (run record 1 GHz
engine power 1, run 6, and its cluster), and set them beside release 2.0's
figures of the same script (run record Power modes 1). The method is that
record's: workload over the whole locked testbench run, idle over 2,000
cycles with tables loaded and no chunk, scan shift at 10 ns over 256 cycles,
all at TT. Every part had 97.8% or more of its pins annotated from the
simulation.

.. list-table:: 1 GHz grade at TT, release 2.0 and the fixed build (mW)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Part
     - Workload 2.0
     - Workload
     - Idle 2.0
     - Idle
     - Shift 2.0
     - Shift
   * - Engine, clock
     - 1.010
     - 0.995
     - 0.987
     - 0.898
     - 0.434
     - 0.463
   * - Engine, sequential
     - 1.774
     - 1.389
     - 1.296
     - 0.948
     - 1.245
     - 1.248
   * - Engine, combinational
     - 0.521
     - 0.542
     - 0.002
     - 0.002
     - 0.324
     - 0.359
   * - Engine, macro view
     - 8.490
     - 6.720
     - 8.457
     - 0.387
     - 1.204
     - 1.204
   * - Engine, fixed macro power
     - 10.500
     - 10.500
     - 10.500
     - 10.500
     - 10.500
     - 10.500
   * - Engine, total
     - 22.295
     - 20.147
     - 21.241
     - 12.735
     - 13.708
     - 13.774
   * - Top, total
     - 4.830
     - 4.807
     - 0.950
     - 0.956
     - 0.960
     - 0.958
   * - Cluster, clock
     - 8.863
     - 8.749
     - 8.424
     - 7.718
     - 3.626
     - 3.856
   * - Cluster, sequential
     - 15.834
     - 12.741
     - 10.788
     - 8.006
     - 10.437
     - 10.461
   * - Cluster, combinational
     - 6.569
     - 6.707
     - 0.014
     - 0.015
     - 2.989
     - 3.226
   * - Cluster, macro view
     - 67.913
     - 55.064
     - 67.654
     - 3.094
     - 9.636
     - 9.631
   * - Cluster, leakage (in the groups)
     - 3.123
     - 3.124
     - 3.125
     - 3.126
     - 3.119
     - 3.119
   * - Cluster, fixed macro power
     - 84.000
     - 84.000
     - 84.000
     - 84.000
     - 84.000
     - 84.000
   * - Cluster, total
     - 183.180
     - 167.260
     - 170.880
     - 102.832
     - 110.688
     - 111.174

The cluster's workload figure here gives each engine its own activity, so
it reads 167.26 mW where sign-off, which counts every engine with engine 0's
run, reads 166.00 mW. Engine 0 saves more than the average: its eight
engines range from 19.77 to 20.79 mW.

Saving of each fix
------------------

Both fixes were laid out one after the other (run record 1 GHz engine power
1, runs 3 and 4 against release 2.0), so sign-off's own engine figures give
each fix's workload saving. The idle and shift savings come from this
script's groups, where each fix shows in a group of its own.

.. list-table:: Engine saving of each fix (mW)
   :header-rows: 1

   * - Fix
     - Workload (sign-off)
     - Idle
     - Scan shift
   * - SRAM clock gates (bank reads and writes)
     - 1.776
     - 8.070 (macro view)
     - none, the gates are open in shift
   * - Context scan state gates
     - 0.376
     - 0.348 (sequential)
     - none, the gates are open in shift

In idle, the eight engines' macro views fall from 67.65 to 3.09 mW, the
macros' leakage alone. The engine's idle power beyond the fixed figure falls from
10.74 to 2.24 mW. What remains is the lookup loop's 671 ungated stage
registers (0.95 mW of sequential power with their clock tree) and the free
clock tree (0.90 mW), which the plan leaves as they are.

Scan shift rose by 0.07 mW an engine: every gate is open in shift, so the
fifteen new gates add their own clock pins and the enable logic now toggles
with the shifting registers.

What was not run
----------------

Corners other than TT, glitch power, capture cycles and idle with
``match_ready`` low were not powered. The fixed 3.5 mW of each SRAM is the
specification's figure in every mode, and every SRAM figure rests on the
macro's typical-only view.
