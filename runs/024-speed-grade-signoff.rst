024: speed grade, whole sign-off
================================

Run 024 is the whole sign-off of the 1,000 MHz grade's layout of trial 3 (run 023), commit df4a324, with ``--record``, which wrote the grade's row of ``runs/signoff.csv``. It passed with 29 checks in 29 minutes on 8 jobs. The project's own checks then ran on the same layout, netlist and RTL, and passed. The layout picture is ``runs/sched_1000_final.png``, drawn by ``make s1000-image``.

Last lines of the sign-off::

    PASS  frozen       4 of 4 items passed, 352 s
    PASS  ir           2 of 2 items passed, 1618 s
            note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9
    PASS  drc          3 of 3 items passed, 1623 s
            note: the deck ran on 47 of the die's 231 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1707 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_column_fill_pct=96 bench_idle_latency_cycles=5 synth_cells=53000 die_area_um2=21724 core_area_um2=20887 cell_area_um2=8868.1 wire_length_um=3.7091e+05 power_mw=166.52 period_ns=1 setup_slack_ns=0.029905 hold_slack_ns=0.00824 timed_endpoints=46290 exceptions=5 excepted_endpoints=2 max_delays_ns=1
    SIGNOFF PASS sched_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO (run 022)
     - Speed grade (run 024)
   * - Clock period
     - 1.25 ns
     - 1.0 ns
   * - Setup at SS, 5% OCV
     - +119.8 ps
     - +29.9 ps (``u_tables.old_param[80]`` to ``u_fence.holds[38]``)
   * - Hold at SS and FF
     - +7.1 ps
     - +8.2 ps (``scan_in[6]`` to the first SI of its chain, FF)
   * - Cells after synthesis (sign-off's count)
     - 50,764
     - 53,000
   * - Standard-cell area
     - 8,677.8 um2
     - 8,868.1 um2
   * - Power on the sustained workload
     - 133.8 mW
     - 166.5 mW
   * - Static drop, VDD and VSS
     - 2.29% (1.5 mW per macro)
     - 2.80% and 2.86% (1.875 mW per macro)
   * - Column fill, idle latency
     - 96%, 5 cycles
     - 96%, 5 cycles
   * - Mutants caught
     - 29 of 30
     - 28 of 30 (survivors 8 and 16)
   * - Coverage, lines and branches
     - 100%, 99.1%
     - 100%, 99.1%

The sign-off's bench ran the locked bench and, in coverage and mutants, the directed bench ``sched_mode_write_tb``. The lockstep bench was added after this run (commit b160dab) and kills mutant 16. Its scratch mutant run caught 29 of 30 with the lockstep bench among the extra benches.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make s1000-clock_report``
     - pass: 227.5 ps insertion at SS; skew 75.4, 56.5 and 48.1 ps at SS, TT and FF; 60.7 to 73.1 ps inside a slice at SS
   * - ``make s1000-check_floorplan``
     - pass: the floorplan, 366 ports on their edges, 16 chains of 680 to 681, 10,890 scan flip-flops, only the reset synchronizer unscanned
   * - ``make s1000-scan_shift``, ``make s1000-scan_shift_bad``
     - pass: 16 chains flushed at 10 ns, outputs quiet; the cut chain and the tied scan enable refused
   * - ``make s1000-xprop``
     - pass on the RTL and the final netlist, 400 cycles from the release
   * - ``make s1000-slvt_share``
     - pass: 3.7% of 58,664 cells
   * - ``make s1000-views_sdc_check``
     - pass for func (22.94 ps setup, 24.56 ps hold, 368 ports) and shift

The first run of ``s1000-views_sdc_check`` failed, because the rule that records the source SDC's figures read the LEF in its place since the flow rules were made settings (commit 7a37e23). Commit 834528a fixed it, and the check passed. The same fix applies to the frozen design's and the ECO's checks, which had not run since.

Grid variant
------------

After the run, the same flow ran once more with the core's M6 straps at 2.7 um in place of 5.4 um (a copy of ``flow/pdn.tcl`` outside the project, in a build folder of its own), to see whether the grid below M9 could be strengthened at the register files. It routed with no violation, and the flow's own setup figure was +25.1 ps. Its frozen check failed on M9::

    FAIL  frozen       3 of 4 items passed, 173 s
            fail layer/M9: 2 changes: VDD (via8_9_1600_288_3_2_340_98 new at 10.7 15.747), VSS (via8_9_1600_288_3_2_340_98 new at 7.9 15.363)

So the M9 check holds the V8 cuts too, and a denser M6 that reaches M9 is not allowed. Its drop was not run.

What was not run: ``--release``, the lockstep bench inside a whole sign-off, and the rebuild from a clean checkout, which is the release run's.

Correction (run 026): sign-off adds the limits' macro power to each register file's own Liberty power on the workload, 5.5 mW in this run, so each register file counted 7.4 mW in its drop, not 1.875 mW alone (Design review, G5).
