010: scan enable slew
=====================

Sign-off's electrical group on run 008 found 34 scan enable pins over the slew limit of 320 ps at SS, the worst at 330 ps on ``u_chan[1].u_channel.u_queue[3].u_queue.g_slot[0].u_gate.u_icg_copy3/SE``. A slew margin of 20% had not mended it.

Cause
-----

The functional SDC holds ``scan_en`` at 0 by case analysis. The flow's estimator then gives every net behind it no wire at all, and the timer gives a held net no slew, so no repair in the flow ever sees these nets. In run 008 the net of that pin (``net1670``, an INVx2) drove 12 flip-flops, 5 clock gates and the 16 copies of those gates, spread over 35 by 30 um. With the case taken off, the placement estimate of the tree database gave it 22.6 fF of wire and 308 to 341 ps at the copy's pin, close to sign-off's 21.0 fF and 330 ps. With the case on, it read 0 fF.

A first fix ran one repair with the case taken off right after the gate copies, ahead of the setup repair in the tree hook. It mended the copies' nets, and sign-off of that layout still found 12 pins over (worst 327 ps at ``rebuffer1896/A``). The setup repair that follows had resized ``rebuffer1870`` from INVx4 to INVx1, with 11 inverters behind it, since it also sees no load on a held net.

Fix
---

The tree hook takes the case off after the setup repair, estimates the parasitics again, runs ``repair_design`` with the flow's slew margin and sets the case again. Hold repair comes after it and leaves these nets alone, since they carry no timed path.

Report lines
------------

The repair in the tree hook of the first fix::

    [INFO RSZ-0034] Found 28 slew violations.
    [INFO RSZ-0039] Resized 27 instances.
    [INFO RSZ-0038] Inserted 24 buffers in 23 nets.

Sign-off, electrical group, on the layout of the first fix::

    fail slew/func/SS: 12 pins over; worst rebuffer1896/A 0.3268 ns (at most 0.32), rebuffer1895/A 0.3268 ns (at most 0.32)

The repair after the setup repair, in the final layout (run 011)::

    [INFO RSZ-0034] Found 11 slew violations.
    [INFO RSZ-0039] Resized 11 instances.
    [INFO RSZ-0038] Inserted 8 buffers in 7 nets.

On the final layout with the flow's SS extraction and the case taken off, no pin is over its slew or load limit, and the worst scan enable pin reads 253 ps (``u_chan[2].u_channel.u_banks.since_rd[55]$_SDFFE_PP0P_/SE``). Sign-off's electrical group passed on it (run 012)::

    PASS  electrical   13 of 13 items passed, 355 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 008
     - First fix
     - Final layout
   * - Pins of the scan enable tree over 320 ps at SS (sign-off)
     - 34
     - 12
     - 0
   * - Worst slew on the scan enable tree at SS (sign-off, ps)
     - 330
     - 327
     - at most 249.5, the worst pin of any kind (``hold4589/Y``)

Not checked
-----------

The post-route repairs of the flow still run with the case on, so a net that changes after the tree is not checked by the flow. Sign-off's electrical group is the check for it.
