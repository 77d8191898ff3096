Engine placement 1
==================

The first full-size engine (``CONTEXTS`` = 8) was taken through the flow to
placement: floorplan, SRAMs, pins, taps, power grid, scan swap, a first global
placement, scan stitching, and placement with electrical and timing repair. It
fixes the outline and shows that the RTL meets the placement target.

Outline
-------

The width comes from the SRAM row: three 16.72 um macros, a 17.0 um compare
channel between the two range banks and a 16.0 um decode channel west of the
pointer table, which leaves 15 and 14 um of rows after the 1 um halos. The
height comes from 54% of cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells and SRAMs from synthesis
     - 1,906.6 um2 and 4,213.4 um2
   * - Core
     - 83.160 x 136.350 um (aspect 1:1.64)
   * - Die
     - 85.320 x 140.670 um
   * - Starting utilization
     - 54.0%
   * - SRAMs (south edge, y = 2.160)
     - ``u_range_even`` MY at x = 1.080, ``u_range_odd`` R0 at 34.800,
       ``u_ptr`` R0 at 67.520
   * - North pins (M5)
     - reset and scan to 2.2 um, chunk 22.2 to 63.3 um with ``clk`` at 42.6 um,
       match and credit from 68.7 um
   * - Taps
     - 1,928 in 820 rows, none bare

The aspect is 1:1.64 rather than the planned 1:2, because the logic is about
two thirds of the planned 2,820 um2. A larger ``CONTEXTS`` would bring it nearer.

Results
-------

Timing is at the slow corner with scan flops, clock gates, 5% derates (10% on
the SRAM) and 35 ps setup uncertainty, with ideal clocks and placement
parasitics. Two runs at six threads gave the same DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Area (um2)
     - Utilization
   * - First RTL snapshot
     - +57.1
     - 0
     - -6.5
     - 0
     - 6,555
     - 58%
   * - Current RTL
     - +87.5
     - 0
     - -6.5
     - 0
     - 6,594
     - 58%

The worst paths of the current run:

- ``match_ready`` to ``u_queue.count[3]`` and ``u_queue.match_data[*]``,
  +87.5 to +96 ps. The input budget of 667 ps leaves 444 ps for the queue's
  pop logic.
- ``u_loop.l2_pass[1]`` to ``u_loop.l3_window[9]``, +124.6 ps, the pass
  window sum of L3 through a row of full adders.
- ``drop_count[*]``, +138 ps.

Hold is read with ideal clocks; the worst ends are the chunk input registers
(``chunk_*`` to ``in_*``, min delay 0) and are repaired after the clock tree.
A global route of the placed design had 239 tracks short on its first pass and
none at the end, with 10% of the routing resources used and the tightest area
at 97%. The scan chain holds 4,753 flops from ``scan_in`` to ``scan_out``, and
``scan_en`` reaches them through a buffer tree (two pins on the port's net).
No SLVT cell is used.

The placed picture is ``build/engine/engine_placed.png``. The logic fills the
north half and the south part of the compare channel, beside the range banks'
pins. The decode channel holds few cells.

Early sign-off on ``build/engine/9_place.def`` passed lock, taps, sdc,
constrained and exceptions (SIGNOFF PARTIAL).

Not checked
-----------

No clock tree, hold repair or routing yet, and the SRAM timing rests on its
typical view, so every figure here is an estimate.
