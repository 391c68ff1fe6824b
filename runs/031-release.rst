031: release 1.3 from a clean checkout
======================================

Run 031 builds release 1.3 from a clean clone of commit bb7beca, with an empty ``build/`` and the lock beside the checkout, as a new user would. The commit that adds this record changes only the README, ``doc/`` and ``runs/``, which no build stage or sign-off check reads.

make signoff
------------

``make signoff SIGNOFF_JOBS=12`` rebuilt the frozen layout, the ECO, the 1,000 MHz grade and both second ECO levels with their views, ran the whole sign-off of each, every own check with its bad cases and the layout digests. It ended after 106 (20:26 to 22:12) minutes with no failure.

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

The record check compared each level with its row of ``runs/signoff.csv``, the two new levels included.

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

The frozen and ECO layouts equal release 1.1's and the grade's equals release 1.2's (``layout_digest: all 6 layouts equal``). The two new layouts equal those of runs 029 and 030, and ``runs/release-1.3.sha256`` now holds them for later releases. ``make signoff`` at this release compares only the three earlier layouts, since the file is added after the run.

Release bars
------------

``signoff run --release`` on all five configurations:

- ``SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_1000_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``

The first two ran beside ``make signoff`` once their layouts were built, the other three after it, each with 4 to 5 jobs.

CI
--

``bash .ci/run`` in another clean clone of bb7beca, with ``env -i``, an empty ``HOME`` and only ``PATH`` kept, beside the release run: ``20 passed, 0 failed`` in 991 s (16.5 minutes). The longest steps are the grade's function (230 s), the frozen function (196 s) and the two early constraint checks (123 s and 114 s). Both new functions took about a minute each, and the strict benches with their bad case about 5 seconds together.

Not covered
-----------

The DRC deck ran on 47 of 231 windows in every sign-off. No test patterns were generated. Power and drop rest on a typical-only macro model.
