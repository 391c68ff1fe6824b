007: sign-off of timing and layout on run 006
=============================================

Sign-off's timing and layout groups were run on the layout of run 006 (``signoff run signoff/sched.toml --only timing,layout -j 8``). Setup, hold, corners, clocks, constraints, exceptions, routing, placement, grid, macros and power passed. Two checks failed.

Cause
-----

The static drop reached 8.2% on both supplies, at the queue macros of channel 0 on the north edge, against a limit of 3%. Each register file takes 1.5 mW through its M4 supply pins, which only the M5 straps that cross the macro reach. We have not yet found which part of that path (M5 straps, their cuts to M4, or the M6 to M9 stacks above the macro row) carries the drop.

The slew at the scan enable pins of 43 clock gate copies read 325 ps at SS against the limit of 320 ps. The copies added loads to the scan enable tree after placement, and the flow's repair after global routing met the limit on its own estimate with no margin.

Fix
---

We set a slew margin of 20% for the flow's repair (run 008), which did not mend it. Both failures are open.

Report lines
------------

::

    FAIL  ir           0 of 2 items passed, 715 s
            fail drop/VDD: 8.1926 % (at most 3), 57.3 mV at u_chan[0].u_channel.u_queue[1].u_queue.u_sram.u_macro (23.056, 94.608)
    FAIL  electrical   11 of 13 items passed, 312 s
            fail slew/func/SS: 43 pins over; worst u_chan[1].u_channel.u_queue[3].u_queue.g_slot[0].u_gate.u_icg_copy3/SE 0.3252 ns (at most 0.32)
    figures: ... setup_slack_ns=0.10129 hold_slack_ns=0.012304 ... power_mw=134.16
    SIGNOFF FAIL sched (not signed off): 12 passed; failed: ir, electrical; not applicable: antenna

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (run 006)
     - Sign-off
   * - Setup WNS (ps)
     - +86.7
     - +101.3
   * - Hold WNS (ps)
     - +13.2
     - +12.3
   * - Worst drop, VDD
     - 9.6% (flow's own analysis)
     - 8.2%
   * - Power (mW)
     - 145.9 (flow, SS)
     - 134.2

Own clock check on the same layout with the extracted parasitics: insertion 226.5 ps at SS, skew 61.6 ps at SS, 46.9 ps at TT and 39.3 ps at FF, counting 10,868 registers, 227 clock gate pins and 40 macro clock pins.

Not checked
-----------

DRC and LVS were not run. The rest of sign-off (function, logic, decks, goals) was not part of this run.

Correction (run 026): sign-off adds the limits' macro power to each register file's own Liberty power on the workload, so each register file counted its Liberty power plus 1.5 mW in this run's drop, not 1.5 mW alone (5.9 mW at release 1.1; Design review, G5).
