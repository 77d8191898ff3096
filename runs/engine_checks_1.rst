Engine flow checks 1
====================

Each stage of the engine flow must stop with a non-zero exit on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply. We gave each check one deliberately bad input, in scratch folders under
``build/``, and every one of them stopped its stage.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Stage
     - Seen
   * - Func constraints without the output delays of ``credit_valid`` and
       ``credit_context``
     - floorplan
     - ``check_setup: 5 output port(s) missing set_output_delay``, then
       ``5 unconstrained endpoint(s)``; exit 2
   * - Func constraints naming ``match_redy`` in place of ``match_ready``
     - floorplan
     - ``port 'match_redy' not found``; the constraint read stops, exit 2
   * - Placed database with ``u_ptr`` moved 4 um west into the decode
       channel's rows
     - placement
     - ``detailed placement checks failed during check placement``, with the
       tap cells that overlap ``u_ptr.u_ram``; exit 1
   * - Floorplan 12 um narrower than the SRAM row
     - macros
     - ``a 3.958 um channel between x = 51.520 and 55.478 um``; exit 2.
       This check was added after the narrow floorplan first passed the
       macro stage with a decode channel too narrow for taps
   * - Power grid script without the SRAM grid
     - power grid
     - the three SRAMs' M4 supply bars cut off from VDD and VSS, then
       ``Check connectivity failed on VDD``; exit 1

The real inputs pass the same checks: the floorplan and placement stages find
no unconstrained endpoint, both supply nets are connected, the channels are 0,
17.0, 16.0 and 0 um, and placement is legal. The macro stage's refusal of an
SRAM outside the core, off the manufacturing grid or lifted off the south edge
was not given a bad input of its own.
