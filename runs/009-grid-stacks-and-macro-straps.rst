009: power grid stacks and macro straps
=======================================

Sign-off of run 006 read a static drop of 8.2% on both supplies (57.3 mV on VDD at 0.7 V, limit 3%). The worst point was the supply pin of ``u_chan[0].u_channel.u_queue[1].u_queue.u_sram.u_macro``, and the flow's own analysis of run 008 agreed (60.4 mV of 0.63 V at SS). We read the voltage and current files of the run 007 sign-off and the grid of its database before changing anything.

Cause
-----

The drop is not spread over the core. Below y = 78 um and west of x = 160 um the cells see at most 8 mV, while the north band with the queue macros (above y = 84 um) sees 12 to 57 mV and the log column at the east edge up to 40 mV. Three things add up there.

- Only 90 of the 190 crossings of M6 and M9 on each net had a via stack. pdngen left out the stack of every M6 strap that ran 0.15 to 0.74 um from an M8 strap, and kept those 2.8 um or more away. With the M8 offset of 2.0 the M8 straps sat next to two of every four M6 pairs. Its log has ten warnings of a remaining M6 channel (PDN-0178). Over the macro row, the M6 straps at y = 88.65 and 94.05 had no stack at all.
- The current of a macro therefore ran along M6 to the next stack, up to 10.8 um away at an M9 pitch of 21.6 um. An M6 strap of 0.288 um is 1.32 ohm per um. In the VDD current file the M6 segment next to the stack at (30.55, 99.45) carried 8.0 mA, and the largest single path through that stack to M9 4.2 mA.
- One M5 strap of 0.12 um (3.86 ohm per um) crossed each queue macro at the core pitch of 5.4 um, with a V5 of two cuts (5.9 ohm at 11.8 ohm a cut) at each M6 crossing. The V5 above ``u_queue[1]`` at (23.44, 99.45) carried 3.5 mA. One M5 strap over ``u_chan[1]`` ``u_queue[1]`` ran along the macro's edge and reached no pin at all (PDN-0110).

Trials
------

Each trial rebuilt the grid alone in the tree database of run 008 (``4_cts.odb``, cells and buffers in place) and ran the flow's analysis at SS (0.63 V, default activity, the flow's layer resistances). The database as built gave 60.2 mV, as the final report of run 008 did.

.. list-table::
   :header-rows: 1

   * - Grid
     - M6 to M9 stacks a net
     - VDD (mV)
     - VSS (mV)
   * - As built (run 008)
     - 90
     - 60.2
     - 60.2
   * - M8 straps centred between M6 pairs
     - 190
     - 44.6
     - 40.5
   * - and M9 at a pitch of 10.8 um
     - 361
     - 31.7
     - 31.8
   * - and macro M5 straps at 1.08 um a net
     - 361
     - 18.2
     - 35.2
   * - and M9 in close VSS and VDD pairs, one pair over the log column
     - 361
     - 17.5
     - 16.8
   * - and macro M5 straps at 0.54 um a net
     - 361
     - 13.2
     - 13.8
   * - and two columns of cuts in each stack (run 011)
     - 361
     - 17.4
     - 18.6

The third row left the log column with one VSS strap 3 to 9 um to its west, which the paired M9 straps of the fourth row mend. The last row halves the cuts of each stack to keep its M7 pad within the width rule (run 011).

Fix
---

- M8 straps are centred in the 4.7 um gap between two M6 pairs (offset 3.405, spacing 3.8), so every M6 strap keeps its stack and no M6 channel is left.
- M9 straps come in VSS and VDD pairs 1.2 um apart every 10.8 um, with one pair over the log macros. The block has 19 supply pins on each net where it had 10, and M9 is 30% covered.
- Each M6 to M9 stack has two columns of cuts, so that its M7 pad is 0.628 um wide (run 011).
- The macro grid has its own M5 straps over each register file, 0.12 um wide at 0.54 um a net, with cuts to the M4 pins and to the M6 straps above. The core M5 straps give way to them over the macro and its 1 um halo. The pin channels keep their core straps.

M7 still carries only the stacks, and M1 to M6 outside the macros are unchanged. The M5 straps over a macro take 44% of its M5 tracks, which the router needs only in the pin channels.

Report lines
------------

The first layout with this grid had full stacks. Its final report and sign-off's drop check (``--only ir,electrical``)::

    Net              : VDD
    Worstcase IR drop: 1.33e-02 V
    Percentage drop  : 2.10 %
    PASS  ir           2 of 2 items passed, 1091 s
            drop/VDD: 1.6071 % (at most 3), 11.2 mV at u_chan[3].u_channel.u_queue[1].u_queue.u_sram.u_macro (177.376, 94.608)
            drop/VSS: 1.5803 % (at most 3), 11.1 mV at u_chan[3].u_channel.u_queue[2].u_queue.u_sram.u_macro (185.48, 93.84)

The final layout, with two columns of cuts a stack, in the flow's final report::

    Net              : VDD
    Worstcase IR drop: 1.74e-02 V
    Percentage drop  : 2.77 %
    Net              : VSS
    Worstcase IR drop: 1.86e-02 V
    Percentage drop  : 2.95 %

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007 (sign-off of run 006)
     - First layout of this grid
     - Final layout (run 012)
   * - M6 to M9 stacks a net
     - 90
     - 361
     - 361
   * - Supply pins a net
     - 10
     - 19
     - 19
   * - Flow's drop, VDD at SS (mV)
     - 60.4 (run 008)
     - 13.3
     - 17.4
   * - Sign-off drop, VDD (mV)
     - 57.3
     - 11.2
     - 15.8
   * - Sign-off drop, VSS (mV)
     - 57.4
     - 11.1
     - 16.1
   * - Sign-off drop, worse net
     - 8.20%
     - 1.61%
     - 2.29%

Not checked
-----------

Current density is not judged, since ASAP7 has no limits for it. The ten PDN-0110 warnings that remain are for a 16 nm sliver of the M6 strap at y = 50.70 um on the boundary of two log macros. The top grid's share of the drop is outside this block.
