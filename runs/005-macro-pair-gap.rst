005: first detailed route and the gap between macro pairs
=========================================================

The database of run 004 was routed: global route, timing and hold repair on global-route parasitics, detailed route on M2 to M7 and filler cells.

Cause
-----

Global routing ended without overflow (Resource use 21%, tightest spot 83% of what detailed routing can fill). Detailed routing left 12 metal spacing markers on M1, M2 and M3, three at each slice centre, over the full height of the queue macros. In each slice the two facing pairs stood edge to edge, and the obstructions of the two middle macros were 8 nm apart, under the spacing rule. The router can't move either.

Fix
---

``flow/macros.tcl`` now leaves a gap of two halos (2 um) between the pairs of a slice and centres the wider row. The floorplan check still passes, because it holds the pin channel width and the slice of each macro, not the distance between pairs.

Report lines
------------

::

    Violations left: 4 Metal Spacing on M1, 4 Metal Spacing on M2, 4 Metal Spacing on M3.
      3 at ( 27.10 86.06 ) - ( 27.11 102.86 ): pins or wires hemmed in by obstructions or supply wires
    srcs: inst:u_chan\[0\].u_channel.u_queue\[1\].u_queue.u_sram.u_macro inst:u_chan\[0\].u_channel.u_queue\[2\].u_queue.u_sram.u_macro

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (run 006)
   * - Global route overflow (tracks)
     - 0
     - 0
   * - Router markers after detailed route
     - 12
     - 0
   * - Setup WNS at global route (ps)
     - 
     - +74.1

The picture (``route_pair_gap_macros.png``) shows the queue macros of channel 0 on the routed layout of run 006, with the gap between the pairs and the hold buffers in the pin channels.

Not checked
-----------

The layout of run 004 was not kept, so its markers are quoted from the router's log only.
