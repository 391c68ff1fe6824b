038: release 1.5 from a clean checkout
======================================

Run 038 builds release 1.5 from a clean clone of commit 081bae3, with an empty ``build/`` and the lock beside the checkout, as a new user would. The commit that adds this record changes only the README, ``doc/`` and ``runs/``, which no build stage or sign-off check reads.

make signoff
------------

``make signoff SIGNOFF_JOBS=12`` rebuilt the frozen layout, the ECO, the 1,000 MHz grade, both second ECO levels, the compact block with its spare cells and the metal-only ECO with their views, ran the whole sign-off of each, every own check with its bad cases and the layout digests. It ended after 144 minutes (07:51 to 10:15) with exit 0; all layouts and views were built in the first 20 minutes.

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
   * - ``sched_compact_meco``
     - ``SIGNOFF PASS sched_compact_meco: 30 passed``
     - 14 of 14: the six own checks on the ECO layout, the tRAS hold bench and its bad case, the form bench and its bad case, the patched model's tests, the mask compare and its bad case, and the 2:1 bad case

The record check compared each level with its row of ``runs/signoff.csv``, those of runs 036 and 037 included. ``sched_compact_meco``'s ``[frozen]`` check against the spare-cell layout found 0 changes in base layers, pins, pin order, outline, clock tree and M6 to M9 with V5 to V9, no cell added, removed, resized or moved, and 249 nets rerouted; its figures (setup +170.1 ps, hold +10.1 ps) are run 037's. In this run the mapping again took 226 of 1,940 free spares, the farthest 34.3 um, and the mask compare found M1 to M5 and V1 to V4 changed, within its pass figure.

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
    485c0481a4329bff  build/compact/flow/final/sched.def
    65babd4ed186f3d7  build/compact/flow/final/sched.gds
    7cc4a737270502cd  build/meco/final/sched.def
    24d114f8579cecaf  build/meco/final/sched.gds
    layout_digest: all 10 layouts equal build/signoff/released.sha256

The five released layouts equal releases 1.1, 1.2 and 1.3. The compact block's and the ECO's equal the layouts of runs 036 and 037, and ``runs/release-1.5.sha256`` now holds them. Release 1.4's compact layout (DEF ``f9255c0c3af8c614``) is superseded and is not compared; it stays reproducible from commit 5bf7ac7.

Release bars
------------

``signoff run --release`` on all seven configurations, beside ``make signoff`` once its layouts were built, at 4 jobs: first ``sched_compact_meco`` and ``sched_compact`` one after the other, then the other five in two lanes side by side (20 to 28 minutes each):

- ``SIGNOFF PASS sched_compact_meco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_1000_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched_1000: 30 passed; not applicable: antenna, rebuilt, levels, faults``
- ``SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``

CI
--

``bash .ci/run`` in another clean clone of commit 081bae3, with ``env -i``, an empty ``HOME`` and only ``PATH`` kept, beside the release run: ``29 passed, 0 failed`` in 960 s (16.0 minutes), within the 25 minutes allowed. The longest steps are the grade's function (190 s), the frozen function (174 s) and the two early constraint checks (108 s and 105 s). The metal-only ECO's six steps took 52 s (its function: the locked bench and the three strict benches), 0 to 1 s (the tRAS hold bench and its bad case, the form bench and its bad case) and 3 s (the patched model).

Not covered
-----------

The DRC deck ran on about a fifth of each die's windows in every sign-off (38 of 190 for both compact levels). No test patterns were generated. Power and drop rest on a typical-only macro model. The ``duplicates`` tool lists pairs added since release 1.4: the tRAS hold bench repeats the port and table scaffolding of the other directed benches, ``scripts/spare_map.py`` the netlist reading of ``scripts/eco_patch.py`` and the DEF wiring reading of ``scripts/net_layers.py``, ``tools/synth_spares.tcl`` the library set-up of ``tools/synth.tcl``, and ``flow/meco.tcl`` the edit procedures of ``flow/eco.tcl``. Sharing that code is left open.
