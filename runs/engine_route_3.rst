Engine route 3: SRAM clocks from above the leaf, kept port buffers
=================================================================

Three changes followed flat timing 2 and a failed engine sign-off:

- The SRAM clock buffers now take their clock from the net that feeds their
  leaf's driver, so the SRAMs are clocked with the registers and no longer set
  the engine view's late clock tree path (351 ps before, 329 ps after).
- ``scan_out`` leaves 780 ps outside the engine (flat timing 2).
- The sign-off of the first rebuild failed one electrical item::

     FAIL  electrical   12 of 13 items passed, 122 s
             fail port_buffers: 1 ports meet logic with no buffer or pad between: match_ready

  Timing repair after the tree had folded the buffer on ``match_ready`` into
  the queue's logic. Every input's lone buffer is now marked don't-touch once
  it is wired, so repairs can no longer remove it.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - Hold (ps)
     - Note
   * - route 2, buffered SRAM clocks on the leaf
     - +34.5
     - +8.1
     - engine sign-off 2 passed
   * - route 3, SRAM clocks from above the leaf, scan_out 780 ps
     - +42.1
     - +8.1
     - sign-off failed port_buffers on match_ready
   * - route 3, port buffers kept
     - +29.3
     - +6.8
     - engine sign-off 3
