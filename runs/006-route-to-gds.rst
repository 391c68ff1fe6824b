006: routed layout and GDS
==========================

This is the flow of the current scripts from synthesis to GDS at a window depth of 3. Placement, tree, repairs and routing each saw both corners (SS with the slow libraries, FF with the fast ones; the register file has one typical view for both). Hold was repaired with a margin of 15 ps, with the HB delay cells allowed for it.

Cause
-----

The first sign-off attempt on this layout stopped in its power and drop checks, because the netlist gave an instance and a net the same name (``clk_branch_east``, and the taps and register file buffers alike). Yosys refuses such a netlist.

Fix
---

The hand-placed clock buffers now end in ``_buffer``. The layout is otherwise the same.

Report lines
------------

From the flow's final report (SS and FF, extracted parasitics)::

    finish__timing__setup__ws 86.7225
    finish__timing__hold__ws 13.1524
    finish__timing__setup__tns 0
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers added
   * - Placement (ideal clock)
     - +143.8
     - -4.3
     - 
   * - Clock tree and repair
     - +80.9
     - +15.0
     - 1,092
   * - Global route and repair
     - +74.1
     - +15.0
     - 435
   * - Final (extracted)
     - +86.7
     - +13.2
     - 

Standard-cell area is 8,773 um2 at the end (51.8% utilization of the core with the macros). The picture ``route_pair_gap.png`` shows the whole layout with cells, macros and the clock wires on M6 and M7.

Not checked
-----------

The flow's own drop analysis read 60.4 mV worst on VDD (9.6% of 0.63 V at SS) with its default activity and supply points, so its figure is no sign-off figure. Metal fill was not run, because the platform has no fill rules. DRC and LVS decks were not run.
