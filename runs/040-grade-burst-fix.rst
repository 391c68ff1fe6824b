040: the 1,000 MHz grade laid out again with the burst fix
==========================================================

The three faults of design review B1 to B3 are in the units that every level shares, and run 039 mended them only in the levels built on the second ECO. Run 040 brings the fix into ``sched_1000``, whose sources have the ECO's and the speed grade's patches but not the second ECO's. ``bursts/grade.patch`` is ``bursts/rtl.patch`` for those sources: the pickers' counts and holds are the same, and the fence clears the left table's protection once no burst from before the swap is in flight, without the second ECO's held-write term. ``sched`` and ``sched_eco`` are not changed: the frozen design's RTL and scripts stay as they are so that ``make`` rebuilds its database, and the ECO is a script on that database, whose 1,500-cell budget the fix alone exceeds.

The grade's sources are built in two steps now. ``build/s1000/base`` is the ECO's copy with the speed patch, the start of ``sched_1000_eco2``, whose sources came out byte for byte as before (its synthesis stamp did not change). ``build/s1000/src`` adds the burst fix. The lockstep bench's reference is the ECO's copy with the same fix. The layout is the grade's flow unchanged, in the frozen die, pins, pin order and M8 and M9, at 8 threads, on the sources of commit 425d231. The whole sign-off ran at 8 jobs with ``--record``, so its record check was not compared; an earlier run on the same layout without ``--record`` failed only that check, on the figures that the fix changes (synthesized cells, cell area, wire length).

Function
--------

On the grade's sources without the fix (``make swap-bench-bad``)::

    case 1: WL 24 tWR 30 drain pm_ack T+53 (from T+67); WL 24 tWR 30 pm_idle from T+36 (from T+34 to T+38, data end); ... FAIL
    case 2: 2a RD T+42 (from T+55) PRE T+41 (from T+47); 2a' RD T+132 (from T+165) PRE T+77 (from T+137); 2b RD T+73 (from T+95) FAIL
    case 3: table write W=5709 (30 after the last burst before the swap), read behind accepted W+1, first command W+29 (expected W+1 and W+8) FAIL
    BENCH FAIL: 16 failures

On the fixed grade (``make swap-bench``)::

    case 1: WL 24 tWR 30 drain pm_ack T+67 (from T+67); WL 24 tWR 30 pm_idle from T+36 (from T+34 to T+38, data end); ... PASS
    case 2: 2a RD T+55 (from T+55) PRE T+47 (from T+47); 2a' RD T+165 (from T+165) PRE T+137 (from T+137); 2b RD T+95 (from T+95) PASS
    case 3: table write W=5782 (30 after the last burst before the swap), read behind accepted W+1, first command W+8 (expected W+1 and W+8) PASS
    BENCH PASS

The swap bench runs in the grade's coverage and mutants as an extra bench (``idle_rule=data``, BENCH PASS). The grade has no second ECO, so its ``pm_idle`` rises after the end of the data, not after the write's recovery. Without ``+idle_rule=data`` the bench fails case 1 on the fixed grade for that alone (``pm_idle from T+36 (from T+58 to T+62)``, 12 failures), so the grade's sign-off runs the bench with it. The held-write strict benches still refuse the fixed grade, 3, 2 and 14 early releases, as they refuse the released one (``eco2-strict-bad``).

Layout and sign-off
-------------------

Synthesis gives 55,269 cells and 11,103 registers against 53,000 cells in release 1.2. The flow's placement estimate was +13.4 ps, and the global router's tightest spot 108% at (182.4, 92.3) um, next to the log macros; detailed routing ended with no violation.

::

    SIGNOFF PASS sched_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            setup/func/SS: 0.046706 ns, u_chan[1].u_channel.u_picker.wr_end[0]$_SDFFE_PP0P_/QN to u_chan[1].u_channel.u_picker.rd_start[3]$_DFFE_PP_/D
            drop/VDD: 2.0809 %, 14.6 mV at clk_macro_7_buffer (69.822, 101.52)
            drop/VSS: 2.1586 %, 15.1 mV at u_chan[3].u_channel.u_queue[2].u_queue.u_sram.u_macro (185.48, 93.84)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sched_1000`` (release 1.2, run 027)
     - ``sched_1000`` with the burst fix
   * - Setup at SS, hold (ps)
     - +44.9, +11.1
     - +46.7, +13.0
   * - Synthesized cells, standard-cell area (um2)
     - 53,000, 8,891.8
     - 55,269, 9,119.6
   * - Clock insertion and skew at SS (project's clock report)
     - 222.3 ps, 59.3 ps (run 026)
     - 238.8 ps, 76.5 ps
   * - Static drop, VDD and VSS
     - 2.06%, 2.16% (run 026)
     - 2.08%, 2.16%
   * - SLVT share of the final netlist
     - 3.8% (run 026)
     - 5.2%
   * - Scan chains
     - 680 to 681, 10,890 flip-flops
     - 693 to 694, 11,101 flip-flops
   * - Power on the workload
     - 166.9 mW
     - 167.5 mW

The worst setup path is now the fix's own write-to-read hold in a picker. The skew at SS rose by 17.2 ps and has 3.5 ps left to its limit: the latest sinks are the queue register files' write clocks (up to 238.8 ps), while the registers span 196.6 to 232.6 ps. The registers' spread was not reworked, since the level's ``clocks`` item and the project's report both pass.

Own checks
----------

Passed on the new layout: clock report, scan shift through the 16 chains and its bad case, four-state reset run, SLVT share, the stand-alone SDC check of the views, the supply check, the equivalence of the placed netlist, the swap bench and its bad case. The frozen check of ``sched_1000_eco2``, whose start is this layout, passed again (5 of 5 items).

The floorplan check fails on the floorplan: utilization 56.3% (cells 7,884 um2, macros with halos 3,064, channels 810, core 20,887) against the frozen outline's 54% within 2 points, as on ``sched_1000_eco2`` in run 039. Its placed stage meets every target (pins on their edges, chains of the database's lengths, every register but the reset synchronizer's a scan flip-flop). The check now runs the placed stage after a miss at the floorplan stage, so that both are shown. The miss stands in ``signoff/pending``.

Not run: the whole sign-offs of the other levels, which this run does not change (``sched_1000_eco2`` had its frozen check only), and a release run from a clean checkout.
