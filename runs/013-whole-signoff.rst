013: whole sign-off from a clean checkout
=========================================

``make signoff`` was run in a fresh clone of commit 854fcdf with an empty build folder: synthesis, layout to GDS, the hand-off views, the whole sign-off run and the project's own checks. The layout is the one of run 011, rebuilt with the outline frozen at RTL freeze (the same figures). The final picture ``sched_final.png`` was drawn from this run's final DEF by ``flow/image.tcl`` at 0.4 um a pixel.

Cause and fix
-------------

The first whole run failed two checks that no partial run had reached:

- ``structure`` found 60 constant outputs and 48 unread inputs. They are DFI command bits 39 to 25, which the encoding keeps at zero, and request bits 79 to 32, which the packet format ignores. Both follow the interface specification, so commit fa051a0 lists them under ``[[allow]]`` with that reason.
- ``record`` had no figures to compare against.

The sign-off was then run again on the same layout with the configuration of commit fa051a0 and ``--record``, which wrote ``runs/signoff.csv``.

Report lines
------------

Second run::

    PASS  structure    7 of 7 items passed, 93 s
    PASS  equiv        6 of 6 items passed, 379 s
    PASS  slack        36 of 36 items passed, 476 s
    PASS  coverage     3 of 3 items passed, 516 s
    PASS  gatesim      20 of 20 items passed, 1132 s
    PASS  ir           2 of 2 items passed, 1168 s
    PASS  drc          3 of 3 items passed, 1234 s
    PASS  mutants      2 of 2 items passed, 1356 s
    figures: bench_column_fill_pct=96 bench_idle_latency_cycles=5 synth_cells=50700 ... power_mw=133.75 period_ns=1.25 setup_slack_ns=0.1191 hold_slack_ns=0.010458
    SIGNOFF PASS sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks of the first run, on the final netlist and DEF::

    clock_report: build/flow/final/sched.def meets 350 ps of insertion at SS and 80 ps of skew at every corner
    SS     all        11136    159.4    229.6     70.2
    slvt_share: pass SLVT is 2.5% of 56002 cells, limit 25%
    SCAN SHIFT PASS: 16 chains flushed, 678 to 680 flops

Each own check also refused its bad case (``clock_report_bad``, ``check_floorplan_bad``, ``scan_shift_bad``, ``xprop_bad``, ``slvt_share_bad``).

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - Second run
   * - Verdict
     - FAIL (structure, record)
     - PASS
   * - Checks passed
     - 26
     - 28
   * - Mutants caught, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20

Not checked
-----------

DRC ran on 47 of 231 windows (sign-off's default draw). The drop and power rest on a typical-only macro model and are estimates. The mutant survivors of this run (7, 8, 14, 90, 107 and 109) were answered afterwards by the bench's policy checker and run, which catch all but 8. That bench change, and the specification's later clarifications, came after this run, so the PASS belongs to commit fa051a0 and not to later commits until the next whole run.
