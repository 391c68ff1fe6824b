025: release 1.2, three designs rebuilt and signed off from a clean checkout
============================================================================

Run 025 is the release run of release 1.2. It cloned commit 4e2c931 into an empty folder, with an empty ``build/``, and ran ``make signoff SIGNOFF_JOBS=10`` once: the frozen design from the RTL to GDS, the ECO on its routed database, the 1,000 MHz grade from its patched sources to GDS, the hand-off views of all three, the whole sign-off of each, the project's own checks on each, and the layout digests against release 1.1. ``make signoff`` ended without an error after 140 minutes (00:46 to 03:07). CI ran on commit 4e2c931 in another clone during its first 26 minutes. ``signoff run --release`` ran on the frozen design beside the last part of ``make signoff`` (02:06 to 02:49), and on the ECO and the grade side by side after it (from 03:07), at 5 jobs each.

The clone first had no copy of the lock beside it, so the frozen design's whole sign-off in ``make signoff`` gave ``lock`` as not applicable and passed with 28 checks. The lock was made visible to the clone before the ECO's sign-off started, and the ECO's and the grade's whole sign-offs and all three release runs compared it. The script that drove the run was stopped while ``make signoff`` ran, so that the frozen design's release run could start early. ``make signoff`` went on to its end, and its status is read from its log, which ends with the digest comparison and no error.

Whole sign-off in ``make signoff``
-----------------------------------

::

    SIGNOFF PASS sched: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 380 s
    PASS  mutants      2 of 2 items passed, 1513 s
            note: survivor 8 (all): ../build/s1000/src/rtl/sched_fence.sv:85: bit 0 of a constant inverted in 'if (wait_count != 0) begin', in the logic of u_fence.issue_en
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sched_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check compared its figures with ``runs/signoff.csv``: the frozen design's with the row of runs 015 and 019, the ECO's with that of run 021, and the grade's with that of run 024. With the lockstep bench among the grade's extra benches, mutants caught 29 of 30, and only mutant 8 survived. The grade's frozen check held pins, pin order, outline and M9 (4 items). Commit b7d53a6, after this run, adds M8 to that check, and the check passed on run 024's layout with 5 items. That layout's DEF is the one this run rebuilt (SHA-256 ``b7edfa178de0d089``).

Own checks in ``make signoff``
------------------------------

All 28 passed: 13 on the frozen design with their bad cases (the layout digest's among them), 8 on the ECO and 7 on the grade.

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen design
     - ECO
     - Speed grade
   * - Clock insertion and skew
     - pass: 229.6 ps, skew 70.2 ps at SS
     - pass: the same
     - pass: 227.5 ps; skew 75.4, 56.5 and 48.1 ps at SS, TT and FF
   * - Floorplan and scan
     - pass: 16 chains of 678 to 680
     - pass: 16 chains of 679 to 683
     - pass: 16 chains of 680 to 681, 10,890 scan flip-flops
   * - Scan shift
     - pass, with two bad cases refused
     - pass, with three bad cases refused
     - pass, with two bad cases refused
   * - Four-state reset
     - pass on RTL and netlist
     - pass
     - pass
   * - SLVT share
     - 2.5%
     - 2.5%
     - 3.7% of 58,664 cells
   * - Stand-alone SDCs
     - pass (114.00 ps setup, 38.95 ps hold)
     - pass
     - pass (22.94 ps setup, 24.56 ps hold, 368 ports), and shift

Layout digests
--------------

``make layout_digest`` compared the frozen and ECO layouts with ``runs/release-1.1.sha256`` and found all four equal. SHA-256 (first 16 hex digits, GDS with its write times zeroed):

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
     - GDS
   * - Frozen design
     - ``1d580a53a6c13b6e``
     - ``4bf6b8a2f276037f``
   * - ECO
     - ``c45ac8b64b611bcf``
     - ``91ef6a8c896e76e2``
   * - Speed grade
     - ``b7edfa178de0d089``
     - ``874511c5806b7ed6``

Release bars (``signoff run --release``)
-----------------------------------------

::

    SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sched_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen design's run took 02:06 to 02:49, and the ECO's and the grade's 03:07 to 03:52. All three reports give ``"release": true`` and an empty list of checks not run. At a release only the locked bench counts in mutants, so the grade's survivors there are mutants 8 and 16 (28 of 30), against 29 of 30 in ``make signoff`` with its extra benches.

CI
--

``bash .ci/run`` ran on commit 4e2c931 in a fresh clone with ``env -i`` and an empty ``HOME``, beside ``make signoff``: 15 passed, 0 failed, in 1,550 s. It ran again on commit b7d53a6 (the grade's frozen check with M8) beside the release run: 15 passed in 1,679 s. The longest steps were the grade's function (345 and 408 s), the frozen design's function (312 and 323 s), and the early constraint checks of the grade (275 and 266 s) and of the frozen design (236 and 260 s). Both ran beside ``make signoff``, so an unloaded machine takes less.

Figures
-------

The frozen design's and the ECO's figures equal those of run 022, and the grade's those of run 024: setup +29.9 ps, hold +8.2 ps, 166.5 mW, drop 2.80% and 2.86%.

What was not run: the lockstep and directed benches count in the grade's coverage and mutants, not at a release, where only the locked bench binds.
