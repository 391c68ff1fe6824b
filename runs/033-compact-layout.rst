033: the compact block's layout and whole sign-off
=================================================

Run 033 builds ``sched_compact`` from the floorplan to GDS on the outline that passed run 032 and signs it off. Both layouts below ran the whole flow (``make compact-final``, 8 threads, under 2 minutes from the floorplan) and the hand-off views (``make compact-views``), then the whole sign-off at 12 jobs (11 minutes each) and the project's own checks.

Layout 1
--------

The routed layout of the settings of commit ac45e04, on the placement of run 032. Detailed routing left no violation. Its whole sign-off passed every check but ``record`` (no row yet for the level): setup +132.6 ps at SS, hold +13.4 ps at FF, drop 2.23% on VDD and 2.20% on VSS, die 17,354 um2, pin order unchanged against the frozen layout.

The project's clock report read 79.3 ps of skew at SS against the 80 ps limit: the registers' clock pins ended at 208.2 ps, the register files' at up to 221.8 ps and the earliest clock gate copy started at 142.5 ps. A register file's buffer hangs on the net above the nearest leaf buffer, arrived 167 to 181 ps, and took about 40 ps to its two clock pins. One level higher, those nets arrive at 137 to 152 ps (design review C5).

Layout 2
--------

Commit a4306b8: each register file's clock buffer hangs one level above the leaves (``flow/clock_repair_compact.tcl``), in the compact block only. Placement is that of layout 1. The whole sign-off ran on commit 60c3d91 with ``--record``, which wrote the level's rows of ``runs/signoff.csv``, so the record check was not compared in this run.

::

    SIGNOFF PASS sched_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_column_fill_pct=96 bench_idle_latency_cycles=5 synth_cells=50664 die_area_um2=17354 core_area_um2=16607
      cell_area_um2=8631.3 wire_length_um=3.3332e+05 power_mw=134.04 period_ns=1.25 setup_slack_ns=0.15731 hold_slack_ns=0.010854 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Released ``sched_eco2`` (run 029)
     - Layout 1
     - Layout 2
   * - Die (um2)
     - 21,724
     - 17,354
     - 17,354
   * - Standard-cell area (um2)
     - 8,686
     - 8,655
     - 8,631
   * - Wire length (um)
     - 359,905
     - 334,427
     - 333,319
   * - Setup at SS (ps)
     - +111.7
     - +132.6
     - +157.3
   * - Hold, worst corner (ps)
     - +7.1
     - +13.4
     - +10.9 (FF, ``u_decode.bcast_entry[98]`` to a queue register file's write data)
   * - Tightest spot at global route
     - 83% (frozen layout)
     - 88%
     - 85%
   * - Hold buffers at the clock tree and at global route
     - 1,427 (frozen layout)
     - 1,491
     - 1,148
   * - Clock skew at SS, project's clock report (ps)
     - 70.2 (frozen layout)
     - 79.3
     - 70.7
   * - Static drop, VDD and VSS
     - 2.29% (frozen layout)
     - 2.23%, 2.20%
     - 2.23%, 2.20%

The frozen check compares the edge and order of all 366 signal pins with the frozen layout: ``pin_order: 0 changes``. Its other figures (1,317 cells added, 1,791 removed against the frozen netlist) only say that this is a new layout.

Hold repair
-----------

The plan expected the denser placement to shorten the short paths. Hold is repaired at the clock tree and again at global route with the released flow's margin of 15 ps (``HOLD_SLACK_MARGIN``) and delay cells freed for the repair, on both corners. In layout 2 that took 1,148 buffers, fewer than the frozen layout's 1,427, because the register files' inputs, which want about 50 ps each, are now captured earlier. Sign-off's worst hold is +10.9 ps at FF and +39.1 ps at SS, above the released databases' 7.1 ps.

Power grid
----------

The first drop map (``runs/sched_compact_drop.png``, ``make compact-drop-map``) has every worst point at a register file's supply pins, as the design review's C4 expected. Cells in the macro row's pin channels and gaps and beside the log column reach 1.93%; every other cell stays at or below 0.72%. The worst is 2.23% at ``u_chan[3]...u_queue[2]``, 0.77 points under the 3% limit and below the released 2.29%, with the grid of ``flow/pdn.tcl`` unchanged: 17 VSS and VDD pairs of M9 straps every 10.8 um, the last over the log column. No cut or strap was added.

Own checks
----------

On layout 2, every own check of ``sched`` passed with the compact block's chain lengths: ``compact-clock_report`` (insertion at most 215.7 ps, skew 70.7, 52.8 and 43.4 ps at SS, TT and FF), ``compact-check_floorplan`` (utilization 68.1% against 68%, die 186.300 x 93.15 um, 366 ports on their edges, 16 chains of 679 to 680 flops), ``compact-scan_shift``, ``compact-xprop``, ``compact-slvt_share`` (3.0% of 55,885 cells) and ``compact-views_sdc_check``; ``compact-check-floorplan-bad`` refused the die 2.7 um taller (``FAIL: die aspect 1.944, not 2:1``).

Pictures
--------

``runs/sched_compact.png`` (``make compact-image``) shows layout 2 with the cells coloured by unit. ``runs/sched_compact_congestion.png`` was drawn again from layout 2's global route: fullest window 94%, 8.2% of windows above 80% and 1.1% above 90%, all over the macros.

Not covered
-----------

The DRC deck ran on 38 of the die's 190 windows. Mutant 9 survives, as on ``sched_eco2`` (same RTL). Power and drop rest on a typical-only macro model. No test patterns were generated.
