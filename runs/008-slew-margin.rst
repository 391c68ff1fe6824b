008: slew margin
================

The flow of run 006 was rebuilt with ``SLEW_MARGIN = 20``, so that slew repair at placement and after global routing keeps 20% in hand, and with the tree builder's limits moved into the tool layer (the same values). Everything from the floorplan on was redone.

Cause
-----

Sign-off read the scan enable at 43 clock gate copies 2% over the limit of 320 ps (run 007).

Fix
---

The slew margin did not mend it. Sign-off's electrical group on the new layout still found 34 scan enable pins of clock gate copies over the limit, the worst at 330 ps. The flow's own final report finds no slew miss, so its repair never sees these nets. The copies share the scan enable net of the gate they were made from, which now reaches three to five places. The next step is a buffer on that net for each group of copies, made in the tree hook where the copies are made.

Report lines
------------

From the flow's final report (extracted)::

    finish__timing__setup__ws 86.8647
    finish__timing__hold__ws 13.0825
    finish__timing__drv__max_slew 0
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 008
   * - Setup WNS (ps)
     - +86.7
     - +86.9
   * - Hold WNS (ps)
     - +13.2
     - +13.1
   * - Standard cells
     - 59,611
     - 59,625
   * - Standard-cell area (um2)
     - 8,773
     - 8,774
   * - Router markers
     - 0
     - 0

Sign-off, electrical group only, on this layout::

    fail slew/func/SS: 34 pins over; worst u_chan[1].u_channel.u_queue[3].u_queue.g_slot[0].u_gate.u_icg_copy3/SE 0.3302 ns (at most 0.32)

Own clock check on this layout (extracted): insertion 226.6 ps at SS, skew 61.9 ps at SS, 47.1 ps at TT and 39.5 ps at FF.

Not checked
-----------

The timing and layout groups were not run again on this layout, so the drop of run 007 (8.2%) is taken as unchanged. DRC and LVS were not run.
