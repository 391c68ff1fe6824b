022: release 1.1, both designs rebuilt and signed off from a clean checkout
===========================================================================

Run 022 is the release run of release 1.1. It cloned commit 0733ffc into an empty folder, with an empty ``build/``, and ran ``make signoff`` once: the frozen design from the RTL to GDS, the ECO with its scan stitching on the routed frozen database, the hand-off views of both, the whole sign-off of each, the project's own checks on each and the layout digests. ``make signoff`` ended with status 0 after 95 minutes (18:24 to 19:59); CI ran in another clone during its last 10 minutes. In the same clone, ``signoff run --release`` then ran on both configurations side by side at 6 jobs each, and passed.

Whole sign-off in ``make signoff``
-----------------------------------

Frozen design (``signoff/sched.toml``), last lines::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO (``signoff/sched_eco.toml``), last lines::

    PASS  frozen       6 of 6 items passed, 403 s
            note: placement: frozen.except allows 15 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks compared their figures with ``runs/signoff.csv``: the frozen design's with the row of runs 015 and 019, which is unchanged, and the ECO's with the row that run 021 wrote.

Own checks in ``make signoff``
------------------------------

All 21 passed: 13 on the frozen design with their bad cases, and 8 on the ECO with its scan and floorplan bad cases.

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - ECO
   * - Clock insertion and skew (``clock_report``)
     - pass: 229.6 ps insertion at SS; skew 70.2, 54.6 and 46.2 ps at SS, TT and FF; bad case refused
     - pass: the same figures, with 11,144 sinks against 11,136
   * - Floorplan and scan (``check_floorplan``)
     - pass: 16 chains of 678 to 680, 10,866 scan flip-flops, the database's lengths, only the reset synchronizer unscanned; the rotated-macro bad case refused
     - pass: 16 chains of 679 to 683, 10,874 scan flip-flops, the database's lengths, only the reset synchronizer unscanned; the layout held to the frozen lengths refused
   * - Scan shift on the final netlist (``scan_shift``)
     - pass: 16 chains flushed, 678 to 680 flops; the cut chain and the tied scan enable refused
     - pass: 16 chains flushed, 679 to 683 flops; the open SI, the exchanged SI nets and the register without scan pins refused
   * - Four-state reset (``xprop``)
     - pass on the RTL and the final netlist, 400 cycles; bad case refused
     - pass on both, 400 cycles
   * - SLVT share (``slvt_share``)
     - pass: 2.5% of 56,002 cells; bad case refused
     - pass: 2.5% of 56,125 cells
   * - Stand-alone SDCs (``views_sdc_check``)
     - pass for func (114.00 ps setup, 38.95 ps hold, 368 ports) and shift; bad case refused
     - pass for func (103.20 ps setup, 39.03 ps hold, 368 ports) and shift
   * - Layout digest (``layout_digest_bad``)
     - a copy of the frozen GDS with other write times gave the same digest, and one cut short was refused
     -

The SDC check's slacks come from its own timing session on the DEF and the SS SPEF, without the sign-off's derates and scripts, so they differ from the sign-off's.

Release bars (``signoff run --release``)
-----------------------------------------

Both ran side by side at 6 jobs each (20:00 to 20:31 and 20:34, 1,827 and 2,004 s for their longest checks)::

    SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``"release": true`` and an empty list of checks not run, and their figures are those of the ``make signoff`` runs. Neither run said anything about the two rows of ``signoff/pending`` (the planned cell count and the log macros' power), which stay open in the project's own list. Among the notes that the runs printed: DRC on 47 of the die's 231 windows, the macro's typical-only timing view, one set of RC rules for the slow and the fast corner, no LVS deck for the kit (metal and vias traced to the cells' pins), equivalence compared only with ``scan_en`` at 0 and without the ``scan_out`` ports, power without glitches, the crossing search left out the shift mode ("mode shift only shifts scan chains, and was not searched"), and mutant 8 surviving in both designs.

Figures
-------

The same in the ``make signoff`` runs and the release runs. The frozen design's equal those of runs 015 and 019, and the ECO's those of run 021.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design
     - ECO
   * - Setup at SS (func)
     - +119.1 ps
     - +119.8 ps
   * - Hold, worst corner (FF)
     - +10.5 ps
     - +7.1 ps
   * - Scan chains
     - 16, 678 to 680 flip-flops
     - 16, 679 to 683 flip-flops
   * - Cells after synthesis, placed
     - 50,700, 56,002
     - 50,764, 56,125
   * - Cells added, removed, resized, moved; nets rerouted
     - none
     - 138, 15, 0, 0; 276
   * - Standard-cell area
     - 8,664 um2
     - 8,678 um2
   * - Die area
     - 21,724 um2
     - 21,724 um2
   * - Power on the workload
     - 133.75 mW
     - 133.76 mW

Layouts
-------

``make layout_digest`` at the end of the run printed (SHA-256, first 16 hex digits):

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
     - GDS with its write times zeroed
   * - Frozen design
     - ``1d580a53a6c13b6e``
     - ``4bf6b8a2f276037f``
   * - ECO
     - ``c45ac8b64b611bcf``
     - ``91ef6a8c896e76e2``

The frozen DEF is that of run 019, and the ECO DEF that of run 021. The frozen GDS digest is also the one that an earlier rebuild of the same layout on this machine gave, written at another time. The pictures ``runs/sched_final.png`` and ``runs/sched_eco_scan.png`` were drawn from layouts with these same DEFs.

CI
--

``bash .ci/run`` ran on commit 0733ffc in another fresh clone, with ``env -i`` and an empty ``HOME``, while the ECO's own checks of ``make signoff`` were running: 10 passed, 0 failed, in 15 minutes (19:49 to 20:04)::

    PASS function (345 s)
    PASS place (76 s)
    PASS floorplan (8 s)
    PASS floorplan_bad (0 s)
    PASS early (262 s)
    PASS equivalence (34 s)
    PASS model_test (9 s)
    PASS eco_bench (124 s)
    PASS eco_bench_frozen_rtl (1 s)
    PASS eco_model_test (9 s)
    10 passed, 0 failed

What the release holds
----------------------

Release 1.1 is commit 0733ffc, built by this run. The commit that adds this record, the README's release section and the views' note in the integration notes changes no file that a build stage or a sign-off check reads.

Not checked
-----------

DRC on 184 of the 231 windows, power and drop with a macro model that has no power view, glitch power, LVS against extracted devices, and scan capture and stuck-at coverage, which need test patterns that the project does not generate.
