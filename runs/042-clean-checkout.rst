042: release 1.6 from a clean checkout
======================================

Run 042 ran ``make signoff SIGNOFF_JOBS=14`` in a clean clone of commit fae2a16 with an empty ``build/`` and an empty HOME. The clone was not placed beside the locked limits, so each whole sign-off marks ``lock`` not applicable; ``signoff run --only lock`` on the seven configurations of the same commit in the project's own checkout passed on all seven. No ``--release`` run was made. The run took 150 minutes (00:42 to 03:13) and ended with exit 2, on the two floorplan misses below.

.. list-table::
   :header-rows: 1

   * - Level
     - Whole sign-off
     - Setup at SS, hold (ps)
   * - ``sched``
     - ``SIGNOFF PASS sched: 28 passed`` (lock and frozen not applicable)
     - +119.1, +10.5
   * - ``sched_eco``
     - ``SIGNOFF PASS sched_eco: 29 passed``
     - +119.8, +7.1
   * - ``sched_1000``
     - ``SIGNOFF PASS sched_1000: 29 passed``
     - +46.7, +13.0
   * - ``sched_eco2``
     - ``SIGNOFF PASS sched_eco2: 29 passed``
     - +135.2, +11.6
   * - ``sched_1000_eco2``
     - ``SIGNOFF PASS sched_1000_eco2: 29 passed``
     - +44.1, +10.3
   * - ``sched_compact``
     - ``SIGNOFF PASS sched_compact: 29 passed``
     - +146.6, +10.1
   * - ``sched_compact_meco``
     - ``SIGNOFF PASS sched_compact_meco: 29 passed``
     - +139.3, +10.3

Own checks: 64 passed, with every bad case, the strict, swap, tRAS hold and form benches, the mask compare and ``meco-map-bad``. Two failed, both listed in ``signoff/pending``::

    FAIL  s1000 check_floorplan
    FAIL  s1000-eco2 check_floorplan

The frozen and ECO layouts equal release 1.1 (``layout_digest: all 4 layouts equal``). The layouts of ``sched_1000``, ``sched_eco2``, ``sched_1000_eco2`` and ``sched_compact`` have the same DEF digests as the builds of runs 039 and 040::

    c5af41df87d4098602aef206f78a718e077a2d7b2880ff06a294fff05a8bff0d  build/s1000/flow/final/sched.def
    fb69dd89b3416f0a69297784687c7881da5edaf59b39f2cb79620ab9b7937a43  build/eco2/flow/final/sched.def
    10a63d54c130bfa2e3791799207be970759a99957620a333c0378c77d2a34ee3  build/s1000_eco2/flow/final/sched.def
    8b41925d17b29950b0887878200a815d0221586f014a9bae0bd53f68cd6b620a  build/compact/flow/final/sched.def
    8af5942583ab014e1860d63547cef10899ef43f7fdda2ccf56dbdc01b1fb4de6  build/meco/final/sched.def

The metal-only ECO did not repeat run 041. The rebuilt cone, its arrival times and the cone's netlist were the same, but the mapping's refinement ended elsewhere: 4,151 um of estimated wire against 4,301, 10 modules against 12, the farthest spare 33.4 um against 41.3, and 295 nets rerouted against 297. That mapping also passes, with setup +139.3 ps against +117.2. So the mapping still depends on something that changes from process to process, which was not found in this run. The level's database therefore does not rebuild byte for byte, and this is open.

Two mutants survive on every level with the burst fix (numbers 15 and 16 of the draws). The draws of ``sched_eco2``, ``sched_compact`` and ``sched_compact_meco`` give 15, and those of the grades give 16. Each holds ``rst_n`` at 1 at the reset of one picker's ``hold_start`` alone, which then follows the fence's ``hold_load`` through a reset. The fence clears ``hold_load`` in reset and the holds keep their own reset, so after a reset of the 64 cycles that the interface asks the mutant equals the design. Run 039's record does not list it. After this run, case 4 of the swap bench (a reset of 64 cycles while a RD hold of a re-time still runs, on each channel) was added; it passes on the fixed RTL of all four levels and fails on a copy whose whole reset branch of the hold registers is removed, when its registers start at 0. ``signoff run --only mutants`` on ``sched_eco2`` and ``sched_1000`` with it still finds 15 and 16 surviving, with the run of case 4 passing (RD in R+44). The mutants check passes on each level (90.0% by the design's own bench).
