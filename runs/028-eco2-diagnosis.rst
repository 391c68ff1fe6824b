028: diagnosis of the held table write
======================================

Run 028 reads which term of the decoder's hold lets a held table write go too early, on the released ECO RTL (release 1.1, ``build/eco/src/rtl``), before the second ECO's patch. ``make eco2-diagnosis`` runs both directed benches with ``+strict`` and ``tests/bench/hold_trace.sv`` bound into the decoder and the fence. The trace prints, for each protected table write at the head of the decoder, the cycle in which it leaves and the cycle from which each term of the hold (``queues_empty``, ``bursts_done``, ``!fence_busy``) has allowed it, or the cycle in which its table stops being protected. Cycles are those of the benches (a value in cycle T is the one sampled at edge T).

The hold
--------

The decoder holds a protected table write while ``!(queues_empty && bursts_done && !fence_busy)``. ``bursts_done`` is a register of ``!(|chan_busy)``, so it is 1 in the second cycle after the picker selects a command that is alone in flight, before that command reaches ``busy``, and it never counts a write's recovery. The queue credit of the last command reaches zero in that same cycle, so the write leaves then.

Cases on the released ECO RTL
-----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Write held from
     - Leaves
     - ``queues_empty`` from
     - ``bursts_done`` from
     - ``!fence_busy`` from
     - Earliest correct release
     - Early term
   * - refresh hold, write to the active table (table-write bench)
     - 298
     - 382
     - 382
     - 323
     - 366
     - 398 (last notice ahead sent in 397)
     - ``bursts_done``
   * - re-time, write to the requested table (table-write bench)
     - 669
     - 721
     - 721
     - 694
     - 707
     - 733
     - ``bursts_done``
   * - re-time, write to the active table (table-write bench)
     - 1334
     - not protected from 1373
     - 0 in 1373
     - 1 in 1373
     - 1 in 1373
     - 1420
     - protection: ``old_live`` falls while the queues still hold the reads ahead
   * - lone read, held write behind it (held-write bench, case 1)
     - 269
     - 273
     - 273
     - 269
     - 269
     - 292 (RD 272, notice 288, data end 291)
     - ``bursts_done``
   * - lone write, held write setting tWR to 2 (case 2)
     - 546
     - 550
     - 550
     - 546
     - 546
     - 576 (WR 549, data end 562, recovery to 575)
     - ``bursts_done``
   * - lone write, held write setting WL (case 3)
     - 945
     - 949
     - 949
     - 945
     - 945
     - 975 (WR 948, recovery to 974)
     - ``bursts_done``
   * - write to the table left by a re-time, lone write in flight (case 6)
     - 1807
     - 1807
     - 1807
     - 1807
     - 1807
     - 1827 (WR 1786, recovery to 1826)
     - ``bursts_done`` (no tWR term)

In the two table-write cases that fail on ``bursts_done`` the reads ahead are selected after the mode change, and the last of them leaves its queue in the cycle in which the write goes: ``bursts_done`` had been 1 since cycle 323 (694) and had not yet seen that read. In case 2 the PRE behind the write comes in cycle 565, 10 cycles inside the device's recovery of the old tWR (575).

The third table-write case has another cause. The write reaches the decoder while its table is active, the re-time swaps the tables, and ``old_live`` falls in cycle 1373 once the bursts issued before the swap are done. The write's table is then no longer protected, and it leaves while the reads ahead are still queued. The interface holds a write to the active table until every queue is empty (Interface, Registers), so the fix also keeps the old table in use while a write to it waits.

``pm_idle`` rises in cycle 1235 in case 4 (lone write, data end 1232, recovery to 1245) and in cycle 1429 in case 5, while the write still recovers. The drain of case 5 is correct: ``pm_ack`` rises in cycle 1448, after the recovery, because the drain waits on ``quiet``, which counts recovery.

What the second ECO changes
---------------------------

- ``bursts_done`` becomes the fence's "no burst in flight" status: no channel busy, none recovering and no RD or WR on any DFI command. With the credit, which covers the cycle of the selection and the next, a command now counts from its selection.
- ``idle``, which drives ``pm_idle``, uses the same status.
- ``old_live`` stays 1 while a write to the old table is held.

Results after the patch are in run 029. The logs of this run are ``build/eco2/diagnosis/released_*.log``; the same benches on the patched RTL are ``build/eco2/diagnosis/changed_*.log``.

Not covered
-----------

The trace reads internal signals and runs in the simulator only, outside sign-off. Only channel 0 and PAM3 normal are used by the held-write cases 1 to 4.
