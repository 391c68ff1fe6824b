027: release 1.2 rebuilt with the grade's grid below M8, from a clean checkout
==============================================================================

Run 027 is the release run of release 1.2 as it stands after run 026. It cloned commit fe97aa5 into an empty folder, with an empty ``build/`` and the lock visible beside the clone, and ran ``make signoff`` once (default settings: ``SIGNOFF_JOBS=8``, ``FLOW_THREADS=8``): the frozen design from the RTL to GDS, the ECO on its routed database, the 1,000 MHz grade from its patched sources to GDS with the grid of run 026, the hand-off views of all three, the whole sign-off of each, the project's own checks on each, and the layout digests against release 1.1. ``make signoff`` ended with exit status 0 after 62 minutes (11:36 to 12:38). ``signoff run --release`` then ran on the three configurations side by side at 5 jobs each (12:38 to 12:58), and all three ended with exit status 0. CI ran on commit fe97aa5 in another clone beside ``make signoff``.

Whole sign-off in ``make signoff``
-----------------------------------

::

    SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       5 of 5 items passed, 146 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  mutants      2 of 2 items passed, 727 s
            note: survivor 8 (all): build/s1000/src/rtl/sched_fence.sv:85: bit 0 of a constant inverted in 'if (wait_count != 0) begin', in the logic of u_fence.issue_en
    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=53000 die_area_um2=21724 core_area_um2=20887 cell_area_um2=8891.8 wire_length_um=3.722
    SIGNOFF PASS sched_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each record check compared its figures with ``runs/signoff.csv``: the grade's with the row that run 026 wrote, and its figures are run 026's (cell area 8,891.8 um2). The grade's frozen check held pins, pin order, outline, M8 and M9 (5 items).

Own checks in ``make signoff``
------------------------------

All 28 passed, read from the log: 13 on the frozen design with their bad cases (the layout digest's among them), 8 on the ECO (clock report, floorplan and its bad case, scan shift and its bad case, four-state reset, SLVT share, stand-alone SDCs) and 7 on the grade (clock report, floorplan, scan shift and its bad case, four-state reset, SLVT share, stand-alone SDCs). The grade's figures in these checks were not read again in this run; the grade's layout is byte-equal to run 026's (below), whose figures are in its record.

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
     - ``c8fc1234b2188585``
     - ``53625d1ec755aa3e``

The grade's two digests equal those of run 026's layout, built in the development tree.

Release bars (``signoff run --release``)
-----------------------------------------

::

    SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sched_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults

Runs ended at 12:56 (``sched``), 12:57 (``sched_eco``) and 12:58 (``sched_1000``).

CI
--

``bash .ci/run`` ran on commit fe97aa5 in a fresh clone with ``env -i`` and an empty ``HOME``, beside ``make signoff``: 15 passed, 0 failed, in 733 s. The longest steps were the grade's function (198 s), the frozen design's function (170 s), and the early constraint checks of the grade (107 s) and of the frozen design (96 s). An earlier CI run on the same commit, on the machine before this one, gave 15 passed in 1,402 s; this machine is faster.

What was not run: the lockstep and directed benches count in the grade's coverage and mutants in ``make signoff``, not at a release, where only the locked bench binds.
