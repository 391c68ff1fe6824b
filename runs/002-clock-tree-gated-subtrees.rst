002: clock tree with buffered gated branches
============================================

The first tree was built on the placed database at a window depth of 4 (72 clock gates, 12,188 registers), with the slow and fast corners loaded from placement on. A root buffer stands at the clk pin, the trunk runs to the die centre and an H-tree feeds one tap in the middle of each slice. The gated nets got their own trees first (``clock_tree_synthesis -clk_nets`` on the gate outputs), then the tap trees were built against them. The register files' clock pins were taken off before the tree and joined the leaf net of the nearest register after it.

Cause
-----

Two things kept the skew far over 80 ps. The registers behind one gate spread over 30 to 50 um, so each gated net got two levels of buffers (about 52 ps behind a gate of about 35 ps). The tree builder balanced the gated registers, but the gate clock pins then led the last registers by 75 to 84 ps, and they count as sinks. The register files were worse: the leaf net of the nearest register had a long branch to the macro pin, which loads 25 fF, and it arrived 145 ps after the registers.

Fix
---

We split every clock gate into copies, each driving a cluster of registers directly, and gave each register file a buffer of its own beside its clock pins (run 003).

Report lines
------------

From the tree step (SS, placement parasitics)::

    [WARNING CTS-0927] clk_tap_0 reaches a clock gate or divider 84.3 ps before its last register.
    [INFO CTS-0901]  Latency 52.0 - 52.8 ps, skew 0.8 ps, largest slew at a register 15.8 ps, wire 178 um
      343.8 source latency u_chan[0].u_channel.u_queue[3].u_queue.u_sram.u_macro/rclk ^
     -198.7 target latency u_chan[0].u_channel.u_picker.age[80]$_SDFFE_PP0P_/CLK ^

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Placed
     - After the tree and repair
   * - Setup WNS (ps)
     - +88.9
     - +18.0
   * - Hold WNS (ps)
     - -5.1 (ideal clock)
     - +15.0 (margin)
   * - Setup skew, flow report (ps)
     - 
     - 167.2
   * - Hold buffers
     - 
     - 1,862

Not checked
-----------

No picture was kept, because the next run rebuilt the database in the same folder. Routing was not started.
