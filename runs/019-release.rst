019: release 1.0, both designs rebuilt and signed off from a clean checkout
===========================================================================

Run 019 is the release run. It cloned commit bdfb8d8 into an empty folder on a new machine, with an empty ``build/``, and ran ``make signoff`` once: the frozen design from the RTL to GDS, the ECO on its routed database, the hand-off views of both, the whole sign-off of each and the project's own checks on each. ``make signoff`` ended with status 0 after 66 minutes (13:38 to 14:44). In the same clone, ``signoff run --release`` then ran on both configurations side by side at 7 jobs each (28 and 30 minutes).

Whole sign-off in ``make signoff``
-----------------------------------

Frozen design (``signoff/sched.toml``), last lines::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

ECO (``signoff/sched_eco.toml``), last lines::

    PASS  frozen       6 of 6 items passed, 192 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs compared their figures with ``runs/signoff.csv`` (the record check, 17 figures each) and found them equal to those of runs 015 and 018. This is the first run in which the ECO's record check was compared rather than written, so the ECO counts 30 checks here against 29 in run 018.

Own checks in ``make signoff``
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - ECO
   * - Clock insertion and skew (``clock_report``)
     - pass: 229.6 ps insertion at SS; skew 70.2, 54.6 and 46.2 ps at SS, TT and FF; bad case refused
     - pass: the same figures, with 11,144 sinks against 11,136
   * - Floorplan and placement (``check_floorplan``)
     - pass, and the rotated-macro bad case refused
     - pass on the ECO's placed layout: 16 chains of 678 to 680 flops
   * - Scan shift on the final netlist (``scan_shift``)
     - pass on 16 chains, bad case refused
     - pass on 16 chains
   * - Four-state reset (``xprop``)
     - pass on the RTL and the final netlist, 400 cycles; bad case refused
     - pass on both, 400 cycles
   * - SLVT share (``slvt_share``)
     - pass: 2.5% of 56,002 cells; bad case refused
     - pass: 2.5% of 56,122 cells
   * - Stand-alone SDCs (``views_sdc_check``)
     - pass for func (114.00 ps setup, 38.95 ps hold, 368 ports) and shift; bad case refused
     - pass for func (113.89 ps setup, 38.96 ps hold, 368 ports) and shift

The SDC check's slacks come from its own timing session on the DEF and the SS SPEF, without the sign-off's derates and scripts, so they differ from the sign-off's +119.1 and +119.8 ps. The check compares each written SDC with its source SDC in that same session.

Release bars (``signoff run --release``)
-----------------------------------------

::

    SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``"release": true`` and an empty list of checks not run. Neither run said anything about the two rows of ``signoff/pending`` (the planned cell count and the log macros' power), which stay open in the project's own list. The notes that the runs printed are those of the earlier runs: DRC on 47 of the die's 231 windows, the macro's typical-only timing view, one set of RC rules for both corners, no LVS deck for the kit (metal and vias traced to the cells' pins), equivalence with ``scan_en`` at 0, power without glitches, mutant 8 surviving in both designs.

Figures
-------

The same in the ``make signoff`` runs and the release runs:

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
     - +8.2 ps
   * - Shift-mode setup at SS
     - +7,309 ps
     - +7,310 ps
   * - Cells after synthesis, placed
     - 50,700, 56,002
     - 50,764, 56,122
   * - Cells added, removed, resized, moved; nets rerouted
     - none
     - 135, 15, 0, 0; 255
   * - Standard-cell area
     - 8,664 um2
     - 8,677 um2
   * - Die area
     - 21,724 um2
     - 21,724 um2
   * - Power on the workload; static drop
     - 133.75 mW; 2.29%
     - 133.76 mW; 2.29%
   * - Router violations; DRC violations
     - 0; 0
     - 0; 0

The layout picture of the README (``runs/sched_final.png``) was drawn again from this run's frozen layout by ``make final_image`` after the run: ImageMagick's ``compare -metric AE`` counts 0 differing pixels against the committed picture of run 013's layout (the files differ only in their PNG metadata), so the committed picture stands for this run too.

.. image:: sched_final.png
   :alt: final frozen layout of release 1.0, cells coloured by unit

SHA-256 of the DEFs that the run built, for comparison with later rebuilds: frozen ``1d580a53a6c13b6e``, ECO ``62fd09fa2a3388ce`` (first 16 hex digits). A rebuild writes the same DEF. This record first gave the SHA-256 of the two GDS files as well (frozen ``980ab37dcdd705e4``, ECO ``330bec69bdb74178``), but a rebuild can't repeat those, because each GDS header holds the time it was written. Later releases compare the DEF and the GDS with its write times zeroed (``make layout_digest``).

CI
--

``bash .ci/run`` ran on commit bdfb8d8 in another fresh clone, with ``env -i`` and an empty ``HOME``: 10 passed, 0 failed, in 11 minutes.

What the release commit holds
-----------------------------

Release 1.0 is commit 8a1f8c5, which adds this record and the README's release section, and the release is named by that commit and this run, since the repository is handed over with its main branch only. The commit differs from bdfb8d8 only in the README, the documents in ``doc/`` and the records in ``runs/`` other than ``runs/signoff.csv``. The sign-off reports list their inputs (the RTL, the bench, the constraints, the design files, the configurations and the build's layouts), and none of the changed files is among them or is read by a make stage.

Not checked
-----------

DRC on 184 of the 231 windows, power and drop with a macro model that has no power view, glitch power, and LVS against extracted devices, as in the earlier runs. ``make signoff`` was run once, on bdfb8d8, and not again on commit 8a1f8c5.
