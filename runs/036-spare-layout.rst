036: the compact block laid out again with spare cells
=======================================================

Run 036 builds ``sched_compact`` from its synthesis to GDS with the revised spare rule (``flow/spares.tcl``, commit 0ce60ce) and signs it off. ``make compact-final`` (8 threads, 1.5 minutes) and ``make compact-views`` ran from an empty ``build/compact``; the layout's DEF is byte for byte that of run 035's trial of the rule. The whole sign-off ran at 8 jobs with ``--record`` (21 minutes), which wrote the level's rows of ``runs/signoff.csv``, so its record check was not compared in this run. A first whole sign-off of the same layout stopped at ``frozen`` because the frozen layout (``build/flow/final``), its start, had not been built on this machine; ``make final`` built it (its DEF equals release 1.1's, ``1d580a53a6c13b6e``) and the sign-off ran again.

From the flow's logs::

    Spare cells: 36 modules of 55 cells, 1980 cells, 144 flip-flops, 14 grid points without room
    Scan stitch: 16 chains of 688 689 689 689 688 689 689 689 688 689 689 689 688 688 688 689 flops
    Clock trunk: 144 spare flip-flops taken off until the tree is built
    Clock repair: 144 spare flip-flops hung on the nearest leaf net

The global router's report puts the tightest area at (110.6, 78.7) to (112.9, 80.9) um, 89% of what detailed routing can fill, with none of the die above 100%.

Sign-off::

    SIGNOFF PASS sched_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_column_fill_pct=96 bench_idle_latency_cycles=5 synth_cells=50664 die_area_um2=17354 core_area_um2=16607
      cell_area_um2=8864 wire_length_um=3.4135e+05 power_mw=133.88 period_ns=1.25 setup_slack_ns=0.16964 hold_slack_ns=0.010125 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 033, layout 2)
     - Spare-cell layout
   * - Cells placed (sign-off's count)
     - not read
     - 57,663
   * - Standard-cell area (um2), utilization
     - 8,631, 65%
     - 8,864, 66% (the flow's design area 11,001 um2 with the macros)
   * - Wire length (um)
     - 333,319
     - 341,345
   * - Tightest spot at global route
     - 85%
     - 89%, no overflow
   * - Setup at SS (ps)
     - +157.3
     - +169.6
   * - Hold, worst corner (ps)
     - +10.9 (FF)
     - +10.1 (FF), +36.8 at SS
   * - Hold buffers at the clock tree and at global route
     - 1,148
     - 1,167 (872 and 295)
   * - Clock insertion at SS, skew at SS (project's clock report)
     - 215.7 ps, 70.7 ps
     - 237.6 ps, 75.8 ps
   * - Static drop, VDD
     - 2.23%
     - 2.23%
   * - Scan chains
     - 679 to 680, 10,874 flops
     - 688 to 689, 11,018 flops
   * - Power on the workload
     - 134.0 mW
     - 133.9 mW

The frozen check compares the edge and order of all 366 signal pins with the frozen layout: ``pin_order: 0 changes``. Mutants: 29 of 30 and 20 of 20 caught (survivor 9, design review E9); coverage 100% of lines and 99.1% of branches. The skew at SS grew from 70.7 to 75.8 ps, 4.2 ps inside the limit; the latest sink is a register of a queue in channel 3 at 237.6 ps and the earliest a clock gate copy at 161.8 ps. Its cause in the new tree was not traced.

Own checks (``make compact-own-checks``), all passed: the clock report (insertion 237.6 ps at SS, skew 75.8 ps at SS, 56.1 ps at TT, 45.4 ps at FF), the floorplan check on the floorplan and on the placed layout (utilization 68.1% of the floorplan's estimate, chain lengths 688 to 689, 11,018 scan flops, every register but the reset synchronizer's scanned), scan shift through the 16 chains, the four-state reset run, the SLVT share (2.5% of 57,663 cells), the stand-alone SDC check of the views, and the floorplan check's 2:1 bad case. Layout digests: DEF ``485c0481a4329bff``, GDS ``65babd4ed186f3d7``.

The picture ``runs/sched_compact.png`` (``make compact-image``) marks the 36 modules; 14 of the 50 grid points fall on the queue macros, the log column and their halos.
