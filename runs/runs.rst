Runs
====

One row per layout run. Timing is at SS for setup and at the worse of SS and FF for hold, from the flow's own reports (placement estimates up to the tree, global-route estimates at global route, extraction at the end). Where the stage names a sign-off run, the timing is sign-off's. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router markers
     - Area (um2)
   * - 002 gated branches, depth 4
     - clock tree
     - +18.0
     - 0
     - +15.0
     - not routed
     - not routed
     - not read
   * - 003 gate copies, depth 4
     - clock tree
     - +27.1
     - 0
     - +15.0
     - not routed
     - not routed
     - not read
   * - 004 copy size, depth 3
     - detailed route
     - +63.5 (tree)
     - 0
     - +14.9 (tree)
     - 0
     - 12
     - not read
   * - 005/006 pair gap, depth 3
     - GDS
     - +86.7
     - 0
     - +13.2
     - 0
     - 0
     - 8,773
   * - 007 sign-off of run 006
     - timing and layout groups
     - +101.3
     - 0
     - +12.3
     - 0
     - 0 (routing passed)
     - 8,672 (sign-off's count)
   * - 008 slew margin, depth 3
     - GDS
     - +86.9
     - 0
     - +13.1
     - 0
     - 0
     - 8,774
   * - 009/010 grid and scan enable, first layout
     - GDS
     - +83.7
     - 0
     - +5.5
     - 1
     - 0
     - not read
   * - 011 stack cuts and scan enable repair after setup
     - GDS
     - +108.8
     - 0
     - +10.4
     - 0
     - 0
     - 8,766
   * - 012 sign-off of run 011
     - timing, layout and deck groups
     - +119.1
     - 0
     - +10.5
     - 0
     - 0 (routing passed)
     - 8,664 (sign-off's count)
   * - 013 whole sign-off, clean checkout
     - GDS and whole sign-off (PASS on the second run)
     - +119.1
     - 0
     - +10.5
     - 0
     - 0 (routing passed)
     - 8,664 (sign-off's count)
   * - 014 whole sign-off of commit c32fe7d
     - whole sign-off on the layout of 013 (PASS)
     - +119.1
     - 0
     - +10.5
     - 0
     - 0 (routing passed)
     - 8,664 (sign-off's count)
   * - 015 whole sign-off of commit 3d2d116, die-area goal
     - whole sign-off on the layout of 013 (PASS)
     - +119.1
     - 0
     - +10.5
     - 0
     - 0 (routing passed)
     - 8,664 (sign-off's count)
   * - 016 first ECO layout on the routed database of 015
     - ECO route, sign-off stopped after timing (FAIL)
     - -140.7
     - -381.8
     - not read
     - 0
     - 0
     - not read
   * - 017 ECO with escaped names and repaired cones
     - ECO route, whole sign-off (FAIL on the missing record row only)
     - +119.8
     - 0
     - +8.2
     - 0
     - 0
     - 8,677 (sign-off's count)
   * - 018 whole sign-off of the ECO with its record, commit 3e8ac1d
     - whole sign-off on the layout of 017 (PASS)
     - +119.8
     - 0
     - +8.2
     - 0
     - 0 (routing passed)
     - 8,677 (sign-off's count)
   * - 019 release 1.0 from a clean checkout of commit bdfb8d8
     - both layouts rebuilt, both whole sign-offs and release runs (PASS, PASS)
     - +119.1 frozen, +119.8 ECO
     - 0
     - +10.5 frozen, +8.2 ECO
     - 0
     - 0 (routing passed)
     - 8,664 frozen, 8,677 ECO (sign-off's count)
   * - 020 ECO with the added registers in the scan chains, on the rebuilt frozen database
     - ECO route, whole sign-off with ``--record`` (PASS)
     - +118.7
     - 0
     - +8.2
     - 0
     - 0 (routing passed)
     - 8,678 (sign-off's count)
   * - 021 ECO with the added registers kept SDFHx1, commit 3eeaa1c
     - ECO route, whole sign-off with ``--record`` (PASS)
     - +119.8
     - 0
     - +7.1
     - 0
     - 0 (routing passed)
     - 8,678 (sign-off's count)
   * - 022 release 1.1 from a clean checkout of commit 0733ffc
     - both layouts rebuilt, both whole sign-offs and release runs (PASS, PASS)
     - +119.1 frozen, +119.8 ECO
     - 0
     - +10.5 frozen, +7.1 ECO
     - 0
     - 0 (routing passed)
     - 8,664 frozen, 8,678 ECO (sign-off's count)
   * - 023 speed grade trial 0, the ECO's RTL at 1.0 ns
     - final, sign-off slack and electrical (pass)
     - +32.0
     - 0
     - +12.6
     - 0
     - 0 (routing passed)
     - not read
   * - 023 speed grade trial 1, decoder split
     - final, sign-off slack and electrical (electrical failed)
     - +35.0
     - 0
     - +11.6
     - 0
     - 0 (routing passed)
     - not read
   * - 023 speed grade trial 2a, the grade's RTL
     - final, sign-off slack and electrical (pass)
     - +38.4
     - 0
     - +13.1
     - 0
     - 0 (routing passed)
     - not read
   * - 023 speed grade trial 2, macro input branches
     - final, sign-off slack, electrical, power, drop, clocks (pass); frozen failed (pins)
     - +42.9
     - 0
     - +11.8
     - 0
     - 0 (routing passed)
     - not read
   * - 023 speed grade trial 3, frozen pins
     - final, sign-off slack, electrical and frozen (pass)
     - +29.9
     - 0
     - +8.2
     - 0
     - 0 (routing passed)
     - not read
   * - 024 speed grade, whole sign-off with ``--record``, commit df4a324
     - whole sign-off (PASS, 29 checks) and own checks (pass)
     - +29.9
     - 0
     - +8.2
     - 0
     - 0 (routing passed)
     - 8,868 (sign-off's count)
   * - 025 release 1.2 from a clean checkout of commit 4e2c931
     - three layouts rebuilt, three whole sign-offs and release runs
     - +119.1 frozen, +119.8 ECO, +29.9 grade
     - 0
     - +10.5 frozen, +7.1 ECO, +8.2 grade
     - 0
     - 0 (routing passed)
     - 8,664 frozen, 8,678 ECO, 8,868 grade (sign-off's count)
   * - 026 speed grade, M6 and M7 straps added below M8, whole sign-off with ``--record``
     - sign-off PASS, 29 checks
     - +44.9
     - 0
     - +11.1
     - 0
     - 0 (routing passed)
     - 8,892 (sign-off's count)
   * - 027 release 1.2 from a clean checkout of commit fe97aa5
     - three layouts rebuilt, three whole sign-offs and release runs (PASS)
     - +119.1 frozen, +119.8 ECO, +44.9 grade
     - 0
     - +10.5 frozen, +7.1 ECO, +11.1 grade
     - 0
     - 0 (routing passed)
     - 8,664 frozen, 8,678 ECO, 8,892 grade (sign-off's count)
   * - 028 diagnosis of the held table write on the released ECO RTL (directed benches with a trace of the hold)
     - simulation only
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
     - not applicable
   * - 029 second ECO on release 1.1's ECO layout, whole sign-off of ``sched_eco2`` with ``--record``
     - sign-off PASS, 29 checks
     - +111.7
     - 0
     - +7.1
     - 0
     - 0 (routing passed)
     - 8,686 (sign-off's count)
   * - 030 second ECO on release 1.2's grade layout, whole sign-off of ``sched_1000_eco2`` with ``--record``
     - sign-off PASS, 29 checks
     - +42.6
     - 0
     - +11.0
     - 0
     - 0 (routing passed)
     - 8,902 (sign-off's count)
   * - 031 release 1.3 from a clean checkout of commit bb7beca
     - five layouts rebuilt, five whole sign-offs and release runs (PASS)
     - +119.1 frozen, +119.8 ECO, +44.9 grade, +111.7 and +42.6 second ECOs
     - 0
     - +10.5 frozen, +7.1 ECO, +11.1 grade, +7.1 and +11.0 second ECOs
     - 0
     - 0 (routing passed)
     - sign-off's counts as in runs 027, 029 and 030
   * - 032 compact outline, routability trial 1 (186.30 x 93.15 um, density 0.70)
     - global route (pass: tightest spot 88%)
     - +98.3
     - 0
     - not read
     - 0
     - not routed
     - 10,792 with macros (flow's design area)
   * - 033 compact block, layout 1 (settings of commit ac45e04), whole sign-off
     - sign-off, all but ``record`` passed; clock skew 79.3 of 80 ps
     - +132.6
     - 0
     - +13.4
     - 0
     - 0 (routing passed)
     - 8,655 (sign-off's count)
   * - 033 compact block, layout 2 (commit a4306b8), whole sign-off of ``sched_compact`` with ``--record``
     - sign-off PASS, 29 checks
     - +157.3
     - 0
     - +10.9
     - 0
     - 0 (routing passed)
     - 8,631 (sign-off's count)
   * - 034 release 1.4 from a clean checkout of commit 5bf7ac7
     - six layouts rebuilt, six whole sign-offs and release runs (PASS)
     - +119.1 frozen, +119.8 ECO, +44.9 grade, +111.7 and +42.6 second ECOs, +157.3 compact
     - 0
     - +10.5 frozen, +7.1 ECO, +11.1 grade, +7.1 and +11.0 second ECOs, +10.9 compact
     - 0
     - 0 (routing passed)
     - sign-off's counts as in runs 027, 029, 030 and 033
   * - 035 first ECO cone on the first spare rule (82 modules of 13 cells), reach 80 um
     - GDS of the ECO (flow's finishing report)
     - -1,068.4
     - -14,360
     - not read
     - 0
     - 0
     - not read
   * - 035 the same modules on a grid twice as dense (2,210 cells)
     - GDS of the ECO (flow's finishing report)
     - -441.6 (-380.1 with a fan-out limit in synthesis)
     - -5,808
     - not read
     - 0
     - 0
     - not read
   * - 035 revised rule (36 modules of 55 cells), weighted refinement and fan-out buffers
     - GDS of the ECO (flow's finishing report), no slew violation
     - +150.2 (the base layout's worst path)
     - 0
     - 0 violations
     - 0
     - 0
     - not read
   * - 036 spare-cell layout of ``sched_compact`` (revised rule), whole sign-off with ``--record``
     - sign-off (see the run's record)
     - +169.6
     - 0
     - +10.1
     - 0
     - 0 (routing passed)
     - 8,864 (sign-off's count)
   * - 037 ``sched_compact_meco``, metal-only ECO on run 036's layout, whole sign-off with ``--record``
     - sign-off PASS, 29 checks; 249 nets rerouted, 0 cells added or moved
     - +170.1
     - 0
     - +10.1
     - 0
     - 0 (routing passed)
     - 8,864 (sign-off's count)
   * - 038 release 1.5 from a clean checkout of commit 081bae3
     - seven layouts rebuilt, seven whole sign-offs and release runs (PASS)
     - +119.1 frozen, +119.8 ECO, +44.9 grade, +111.7 and +42.6 second ECOs, +169.6 compact, +170.1 metal-only ECO
     - 0
     - +10.5 frozen, +7.1 ECO, +11.1 grade, +7.1 and +11.0 second ECOs, +10.1 compact, +10.1 metal-only ECO
     - 0
     - 0 (routing passed)
     - sign-off's counts as in runs 027, 029, 030, 036 and 037
   * - 039 ``sched_eco2`` laid out again with the burst fix, whole sign-off with ``--record``
     - sign-off PASS, 29 checks
     - +135.2
     - 0
     - +11.6
     - 0
     - 0 (routing passed)
     - 58,110 cells placed (sign-off's count)
   * - 039 ``sched_1000_eco2`` laid out again with the burst fix, whole sign-off with ``--record``
     - sign-off PASS, 29 checks
     - +44.1
     - 0
     - +10.3
     - 0
     - 0 (routing passed)
     - 61,069 cells placed
   * - 039 ``sched_compact`` laid out again with the burst fix, whole sign-off with ``--record``
     - sign-off PASS, 29 checks
     - +146.6
     - 0
     - +10.1
     - 0
     - 0 (routing passed)
     - 9,090 (sign-off's count)
   * - 039 ``sched_compact_meco`` on that layout, whole sign-off with ``--record``
     - sign-off FAIL (slack, electrical), 27 checks passed; 269 nets rerouted, 0 cells added or moved
     - -56.1
     - -100.4
     - +10.3
     - 0
     - 0 (routing passed)
     - 9,090 (sign-off's count)
   * - 040 ``sched_1000`` laid out again with the burst fix, whole sign-off with ``--record``
     - sign-off PASS, 29 checks
     - +46.7
     - 0
     - +13.0
     - 0
     - 0 (routing passed)
     - 9,119.6 (sign-off's count)
   * - 041 ``sched_compact_meco`` with its cone built again for delay, whole sign-off with ``--record``
     - sign-off PASS, 29 checks; 297 nets rerouted, 0 cells added or moved
     - +117.2
     - 0
     - +10.5
     - 0
     - 0 (routing passed)
     - 9,090 (sign-off's count)
   * - 042 ``make signoff`` from a clean clone of commit fae2a16
     - seven layouts rebuilt, seven whole sign-offs (PASS); own checks 64 passed, 2 failed (the listed floorplan misses)
     - +119.1 frozen, +119.8 ECO, +46.7 grade, +135.2 and +44.1 second ECOs, +146.6 compact, +139.3 metal-only ECO
     - 0
     - +10.5 frozen, +7.1 ECO, +13.0 grade, +11.6 and +10.3 second ECOs, +10.1 compact, +10.3 metal-only ECO
     - 0
     - 0 (routing passed)
     - sign-off's counts as in runs 039 to 041, the metal-only ECO's mapping aside
   * - 043 ``sched_compact_meco`` mapped with exactly rounded sums, whole sign-off with ``--record``
     - sign-off PASS, 29 checks; 295 nets rerouted, 0 cells added or moved
     - +139.3
     - 0
     - +10.3
     - 0
     - 0 (routing passed)
     - 9,090 (sign-off's count)
