004: size of a gate copy
========================

The RTL changed to a window depth of 3 before this run (56 clock gates, 10,868 registers, 54,130 placed cells). The register file buffers now sit at the clock pins.

Cause
-----

The skew at SS was still 101.7 ps. The earliest sinks were the copies of the four table gates, each behind 128 registers. The copy count followed the spread alone, so a table gate got two copies of 64 registers, and each of these got a buffered tree behind it again.

Fix
---

A copy now drives at most 24 registers, and at least 8 (``count = max(n / 24, spread / 250 um2)``, at most ``n / 8``). The gated nets then need no buffers, except for a few clusters.

Report lines
------------

From ``scripts/clock_report.tcl`` on the tree's DEF with placement estimates, after the fix::

    SS     register   10888    225.4    267.0
    SS     gate         229    197.8    245.9
    SS     all        11117    197.8    267.0     69.2  u_chan[3].u_channel.u_queue[0].u_queue.u_sram.u_macro/rclk
    TT     all        11117    160.5    214.6     54.1
    FF     all        11117    141.6    188.2     46.6

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Gate copies
     - 155
     - 173
   * - Skew at SS, own check (ps)
     - 101.7
     - 69.2
   * - Insertion at SS, own check (ps)
     - 269.6
     - 267.0
   * - Setup WNS after the tree (ps)
     - +37.8
     - +63.5
   * - Hold WNS after the tree (ps)
     - +15.0
     - +14.9

Not checked
-----------

The figures are from placement estimates. The register group still held the 20 read clock pins of the register files, and the write clock pins were missing. No picture was kept.
