034: release 1.4 from a clean checkout
======================================

Run 034 builds release 1.4 from a clean clone of commit 5bf7ac7, with an empty ``build/`` and the lock beside the checkout, as a new user would. The commit that adds this record changes only the README, ``doc/`` and ``runs/``, which no build stage or sign-off check reads.

make signoff
------------

``make signoff SIGNOFF_JOBS=12`` rebuilt the frozen layout, the ECO, the 1,000 MHz grade, both second ECO levels and the compact block with their views, ran the whole sign-off of each, every own check with its bad cases and the layout digests. It ended after 122 minutes (00:04 to 02:07) with exit 0.

.. list-table::
   :header-rows: 1

   * - Level
     - Whole sign-off
     - Own checks
   * - ``sched``
     - ``SIGNOFF PASS sched: 29 passed`` (frozen not applicable)
     - 13 of 13 with bad cases
   * - ``sched_eco``
     - ``SIGNOFF PASS sched_eco: 30 passed``
     - 8 of 8
   * - ``sched_1000``
     - ``SIGNOFF PASS sched_1000: 30 passed``
     - 7 of 7
   * - ``sched_eco2``
     - ``SIGNOFF PASS sched_eco2: 30 passed``
     - 6 of 6
   * - ``sched_1000_eco2``
     - ``SIGNOFF PASS sched_1000_eco2: 30 passed``
     - 6 of 6
   * - second ECO patch and strict benches
     - not applicable
     - ``eco2-patch-bad``, ``eco2-strict`` and ``eco2-strict-bad``: 3 of 3
   * - ``sched_compact``
     - ``SIGNOFF PASS sched_compact: 30 passed``
     - 7 of 7: clock report, floorplan and scan check, scan shift, four-state reset, SLVT share, stand-alone SDC check and the 2:1 bad case

The record check compared each level with its row of ``runs/signoff.csv``, the compact block's from run 033 included. The compact block's ``[frozen]`` check found the edge and order of all 366 signal pins those of the frozen layout, and its die-area goal 17,354 um2 against at most 17,379.

Layout digests
--------------

First 16 hex digits of SHA-256 (GDS with its write times zeroed), from ``build/signoff/layout_digest.txt``::

    1d580a53a6c13b6e  build/flow/final/sched.def
    4bf6b8a2f276037f  build/flow/final/sched.gds
    c45ac8b64b611bcf  build/eco/final/sched.def
    91ef6a8c896e76e2  build/eco/final/sched.gds
    c8fc1234b2188585  build/s1000/flow/final/sched.def
    53625d1ec755aa3e  build/s1000/flow/final/sched.gds
    622bafcee368abce  build/eco2/final/sched.def
    9c1226341de53551  build/eco2/final/sched.gds
    ae5e6250a3ef8b3d  build/s1000_eco2/final/sched.def
    05aef3f5ffdbbec1  build/s1000_eco2/final/sched.gds
    f9255c0c3af8c614  build/compact/flow/final/sched.def
    9a43c2d23a7b4b76  build/compact/flow/final/sched.gds

The five released layouts equal releases 1.1, 1.2 and 1.3 (``layout_digest: all 10 layouts equal``). The compact block's equals the layout of run 033, and ``runs/release-1.4.sha256`` now holds it for later releases; ``make signoff`` at this release compares only the five earlier layouts, since the file is added after the run. Before the run, a build of all six layouts in another clean clone of commit 62e4865 (10 minutes at 4 threads) gave the same twelve digests.

Release bars
------------

``signoff run --release`` on all six configurations, one after another at 4 jobs beside ``make signoff`` once its layouts were built (19 to 24 minutes each):

- ``SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_1000_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults``

CI
--

``bash .ci/run`` in another clean clone of commit 62e4865 (which differs from 5bf7ac7 only in the README, ``signoff/pending`` and ``tools/README.rst``, none of which a CI step reads), with ``env -i``, an empty ``HOME`` and only ``PATH`` kept: ``23 passed, 0 failed`` in 1,001 s (16.7 minutes), within the 25 minutes allowed. The longest steps are the grade's function (228 s), the frozen function (180 s) and the two early constraint checks (119 s and 107 s). The compact block's three steps took 42, 4 and 1 s.

Not covered
-----------

The DRC deck ran on about a fifth of each die's windows in every sign-off (38 of 190 for the compact block). No test patterns were generated. Power and drop rest on a typical-only macro model. The ``duplicates`` tool lists two pairs added by this release: ``flow/clock_repair_compact.tcl`` repeats the leaf search of ``flow/clock_repair.tcl``, and ``flow/pins_compact.tcl`` the DEF pin reading of ``flow/pins_1000.tcl``. They were written apart so that the released levels' hook files, which their stamps read, stay as they were; sharing the code is left open.
