003: clock gate copies and register file buffers
================================================

Each clock gate was split by location into copies (k-means on the register positions, one copy for about 250 um2 of spread), each copy driving its cluster without buffers. Each register file got a BUFx4f buffer fed from the net above the nearest leaf buffer of the free register tree. The window depth was still 4.

Cause
-----

The gate copies worked: the gate pins now led their registers by about 40 ps. The register files were still the latest sinks, 40 ps after the registers. Two faults in the hook caused this. The buffer was placed at the centre of the macro rather than at its clock pins, because the bounding box of an instance terminal is that of the instance, so its output wire crossed half the macro. A BUFx4f also drives two clock pins of 25 fF each with a slew of 137 ps.

Fix
---

The pin position is now taken from the terminal's own shapes, and the buffer is a BUFx12f.

Report lines
------------

From ``scripts/clock_report.tcl`` on the tree's DEF with placement estimates::

    SS      12517    195.2    305.9    110.6  u_chan[0].u_channel.u_queue[1].u_queue.u_sram.u_macro/rclk
    FAIL: skew at SS is 110.6 ps, over 80.0
    TT      12517    159.5    240.8     81.3
    FF      12517    141.6    206.6     65.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 002
     - Run 003
   * - Gate copies
     - 0
     - 237
   * - Skew at SS, own check (ps)
     - 
     - 110.6
   * - Skew at TT, own check (ps)
     - 
     - 81.3
   * - Latest sink at SS (ps)
     - 343.8 (flow report)
     - 305.9

Not checked
-----------

No picture was kept. The sink count of this run missed the write clock pins of the register files, which the check has counted since run 004.
