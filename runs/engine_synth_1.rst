Engine synthesis 1
==================

The first synthesis of ``dfa_engine`` at full size (``CONTEXTS`` = 8, as in
``dfa_pkg``) decides ``CONTEXTS``. It used the slow-corner (SS) RVT and LVT
libraries, the SRAM view last, the func constraints, registers kept under their
own names and polarity, and DFFHQx4 barred so that every flop has an SDFH twin.
No SLVT cell was offered.

We also synthesized copies of the same RTL with ``CONTEXTS`` = 10 and 12, made
under ``build/`` from a changed copy of the package. The RTL was still being
written, so the later figures come from a snapshot a few minutes younger than
the first one.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Cells
     - Registers
     - Area (um2, with 4,213.4 of SRAM)
     - Logic area (um2)
   * - 8 (first run)
     - 9,680
     - 4,689
     - 6,001.4
     - 1,788.0
   * - 8 (current RTL)
     - 9,840
     - 4,760
     - 6,034.4
     - 1,821.0
   * - 10
     - 11,074
     - 5,399
     - 6,288.8
     - 2,075.4
   * - 12
     - 12,346
     - 6,109
     - 6,564.7
     - 2,351.3

Synthesis estimated the clock met in every case (20 ps to spare at 8
contexts), before placement and without the scan flops.

Decision
--------

No value in the allowed range comes near the planned 20,000 cells. Each pair of
contexts adds about 700 registers and 630 cells. We set ``CONTEXTS`` to 12, the
nearest value, and corrected the planned engine size in the plan to about
12,300 synthesized cells. Contexts beyond eight keep the loop full while other
contexts make extra passes on long rows or wait for chunks (review finding
DR6), so they serve the function. Nothing was added or cut to move the count.

The first placement (engine place 1) still used 8 contexts; later runs use 12.

Not checked
-----------

The netlist was not yet proved equal to the RTL. The inner stages for that proof
are written beside the netlist.
