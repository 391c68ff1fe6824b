029: second ECO on the 800 MHz ECO layout
=========================================

Run 029 applies the second ECO (``eco2/rtl.patch``, Specification, Second ECO) to release 1.1's routed ECO layout and signs the result off as ``sched_eco2`` with ``--record``, which writes its row of ``runs/signoff.csv``. The work was done on commits 3e3a314 to 8b06723; the layout that was signed off is the one that ``make eco2`` builds from them.

First attempts
--------------

- The first patch changed only ``bursts_done`` and ``idle``. Its RTL passed the held-write bench with ``+strict`` but failed the table-write bench with ``+lead=1 +strict`` in its "active table, re-time" case: the write lost its protection when ``old_live`` fell, and left while the reads ahead were still queued (``the write left the decoder before the notices of the reads ahead were sent (1458)``). The trace of run 028 shows the same on the released RTL. The patch now also keeps ``old_live`` while a write to the old table is held (Design review, E5).
- The first layout of the full patch failed sign-off's ``electrical`` check: ``port_buffers: 3 ports meet logic with no buffer or pad between: pm_mode[0], pm_mode[1], pm_req``. The netlist patch had connected the copied hold logic to the port nets. It now reads an input port behind the buffer that the start layout has on it (Design review, E6). The first ECO's edits are unchanged by this, and its layout rebuilt byte-equal.

The netlist patch
-----------------

``make eco2-patch`` compares next states over random values and takes ``u_fence.bursts_done`` and ``u_fence.idle`` by name::

    changed registers 3, 2 of them by a differing random response
      changed u_fence.bursts_done$_SDFF_PP0_ (random response differs)
      changed u_fence.idle$_SDFF_PP0_ (named)
      changed u_fence.old_live$_SDFFE_PP0P_ (random response differs)
    added registers 0
    added cells 105
    removed cells 4

Without the name, the same run finds only ``bursts_done`` and ``old_live``, as review row E4 expects: ``idle`` also needs an empty decoder, which random values never give. ``make eco2-patch-bad`` gives the patch the ECO's own netlists and sees it refused (``eco_patch: FAIL no register changed or added``).

Of the 105 cells, most copy the decoder's table-write hold into ``old_live``'s next state and lie beside the decoder's credit registers. The status terms of the four channels lie between the channels and the fence. Placement moved no start cell, setup repair added nothing, and hold repair on the new nets found nothing to repair. The router rerouted the touched nets with no violation left (``Number of violations = 0``). ``runs/sched_eco2.png`` shows the middle of the die, from the fence (bottom) up to the decoder, with the new cells in the selection colour.

Sign-off
--------

``signoff run signoff/sched_eco2.toml --record``: ``SIGNOFF PASS sched_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. The own checks of the ECO database all passed on the new layout: ``make eco2-check-NAME`` for the clock report, floorplan and scan check, scan shift, four-state reset, SLVT share and views SDC check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 ECO (run 022)
     - ``sched_eco2``
   * - Setup at SS
     - +119.8 ps
     - +111.7 ps
   * - Hold (FF)
     - +7.1 ps
     - +7.1 ps
   * - Cells added, removed, resized, moved (sign-off's count)
     - 138, 15, 0, 0 against the frozen layout
     - 105, 4, 0, 0 against the ECO layout
   * - Nets rerouted
     - not compared
     - 257
   * - Placed cells
     - 56,125
     - 56,226
   * - Insertion at SS, skew SS/TT/FF
     - 229.6 ps, 70.2/54.6/46.2 ps
     - the same
   * - SLVT share
     - 2.5%
     - 2.5%
   * - Scan chains
     - 679 to 683, 10,874 flip-flops
     - the same
   * - Static drop, power
     - 2.29%, 133.8 mW
     - 2.29%, 133.8 mW
   * - Column fill, idle latency
     - 96%, 5 cycles
     - 96%, 5 cycles
   * - Mutants (all, control)
     - not compared
     - 29 of 30, 20 of 20
   * - Coverage (lines, branches)
     - not compared
     - 100%, 99.1%

Layout digests (first 16 hex digits of SHA-256): DEF ``622bafcee368abce``, GDS with its write times zeroed ``9c1226341de53551``.

The survivor is mutant 9: ``wait_count != 1`` in the fence's settling state, in the logic of ``issue_en`` only, which that state never assigns. Case 8 of the held-write bench fails on a copy with the settling condition changed in the state logic (``pm_ack of the re-time on a quiet block, pm_req from 3281, in cycle 3296, expected 3297``), but not on this mutant. It stays a listed survivor.

Not covered
-----------

The DRC deck ran on 47 of the die's 231 windows, as for the earlier releases. Power and drop rest on the typical-only macro model. No test patterns were generated, so scan is checked by shifting only.
