043: the metal-only ECO's mapping made repeatable
=================================================

Run 042 rebuilt ``sched_compact_meco`` in a clean clone and got another spare map than run 041 from the same cone, arrival times and layout (10 modules against 12). Run 043 finds the cause, mends it and signs the level off again. The sources are those of commit ce643e3.

Cause
-----

The mapping's last step was run again, outside the build, on the cone, arrival times and layout of the clean clone, which are byte-equal to the project checkout's. Eight runs under the checkout's Python 3.11.7, with PYTHONHASHSEED 1, 2 and random, all wrote the same edits (MD5 ``a4cb3f8c``, run 041's 12 modules). Two runs under ``/usr/bin/python3`` (3.13.5), which a clean environment's PATH finds first, wrote run 042's edits (``e99f05c4``, 10 modules). From 3.12 on, ``sum()`` adds floats with compensation, so the refinement's wire costs differ in the last bits, and its swaps, which keep a move only for a gain above 1e-6 um, end on another map. The other levels' scripts gave byte-equal layouts under both interpreters in run 042.

Fix
---

The refinement's costs, its start and end lengths and the centroids are summed with ``math.fsum``, which rounds exactly on every version (design review B7). Both interpreters now write the same edits, those of run 042 (``e99f05c4``). The level was mapped, edited, routed and finished again from run 039's spare-cell layout, and its DEF equals run 042's clean-clone build::

    8af5942583ab014e1860d63547cef10899ef43f7fdda2ccf56dbdc01b1fb4de6  build/meco/final/sched.def

The views of the level were stale after the new layout, because the check's make takes the layout as built (``-o``), which also hides a changed DEF from it. The views now carry the digest of the DEF they came from and are written again when it differs.

Sign-off
--------

``signoff run signoff/sched_compact_meco.toml --record`` at 12 jobs::

    SIGNOFF PASS sched_compact_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup/func/SS 0.13928 ns (at least 0), pm_req to u_decode.skid[72]$_DFFE_PP_/D
    slew/func/SS  0 pins over; worst u_chan[0].u_channel.u_queue[2].u_queue.g_slot[2].u_gate.u_icg/SE 0.2511 ns (at most 0.32)
    frozen: base_layers, pins, pin_order, outline, clock_tree, M6 to M9, V5 to V9: 0 changes; nets_rerouted 295

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 041
     - Run 043
   * - spares used, modules
     - 273, 12
     - 273, 10
   * - farthest spare, estimated wire
     - 41.3 um, 4,301 um
     - 33.4 um, 4,151 um
   * - nets rerouted
     - 297
     - 295
   * - setup at SS, hold at FF
     - +117.2 ps, +10.5 ps
     - +139.3 ps, +10.3 ps
   * - worst slew
     - 299.6 ps, a spare's input
     - 251.1 ps, a clock gate's SE outside the cone
   * - clock insertion, skew at SS
     - 230.8 ps, 72.7 ps
     - 230.8 ps, 72.7 ps

The mix of spares is unchanged (25 flip-flops, 219 gates, 9 copies of gates, 20 buffers). The level's own checks passed on the new layout: clock report, floorplan and scan check, scan shift, four-state reset, SLVT share, stand-alone SDC check, the mask compare (M1 to M5 and V1 to V4 only) and its bad case, and ``meco-map-bad``. The picture ``runs/sched_compact_meco.png`` (``make meco-image``) marks the 273 spares in use in yellow, in ten modules around the timing tables, and the free modules in grey.

Also in this run
----------------

- Mutants 15 and 16: ``make hold-start-proof`` proves by k-induction that the mutants, which drop only the reset of a picker's ``hold_start``, cannot be told from the design at the picker's outputs once every reset lasts two cycles or more (Verification plan, Proof of the hold_start mutants). The proof passed on the 800 MHz and the grade's sources in 24 s, and its two bad cases ended in counterexamples at the pins in 44 s.
- CI: the grade's floorplan step now counts as a listed miss when its log shows exactly the listed lines. In a clean clone of commit ce643e3 with an empty HOME, CI gave ``42 passed, 1 listed misses, 0 failed`` in 13 minutes, with exit 0; the longest steps were the grade's function (315 s), the frozen function (222 s) and the grade's early check (195 s). With the proof's two steps added, a clean clone of commit 164c042 gave ``44 passed, 1 listed misses, 0 failed`` in 15 minutes, with exit 0 (``MISS s1000_floorplan (8 s, listed in signoff/pending)``, ``PASS hold_start_proof (24 s)``, ``PASS hold_start_proof_bad (45 s)``).

Not run: no whole sign-off of the other six levels and no ``make signoff`` in a clean clone after the fix; the other six layouts are those of runs 039, 040 and 042.
