039: bursts followed across swaps, four levels laid out again
============================================================

Run 039 brings the burst fix (``bursts/rtl.patch``, ``bursts/model.patch``) into the four levels built on the second ECO's sources and signs them off. ``sched_eco2`` and ``sched_1000_eco2`` were netlist patches on release 1.1's and release 1.2's routed databases; the fix adds 211 registers and about 1,690 cells, more than the 1,500-cell budget of those ECOs, so both are laid out again from their sources (``eco2/layout.mk``) in the die, pins and M8 and M9 of the layouts they replace. ``sched_compact`` is laid out again with its spare rule, and ``sched_compact_meco`` is the metal-only ECO on that layout. Every build ran on this machine from an empty ``build/`` at 4 to 8 threads; the whole sign-offs ran two at a time at 6 to 8 jobs with ``--record``, so their record checks were not compared. The sources are those of commit 4630dbe.

Faults on the released RTL
--------------------------

The swap bench (``tests/bench/sched_swap_bursts_tb.sv``) on the frozen RTL (``make swap-bench-bad``; the ECO's and the grade's RTL give the same cases)::

    case 1: WL 24 tWR 30 drain pm_ack T+53 (from T+67); WL 24 tWR 30 pm_idle from T+36 (from T+58 to T+62); WL 60 tWR 100 drain pm_ack T+88 (from T+173); ... FAIL
    case 2: 2a RD T+42 (from T+55) PRE T+41 (from T+47); 2a' RD T+132 (from T+165) PRE T+77 (from T+137); 2b RD T+73 (from T+95) FAIL
    case 3: table write W=5709 (30 after the last burst before the swap), read behind accepted W+1, first command W+29 (expected W+1 and W+8) FAIL
    BENCH FAIL: 28 failures

On the fixed RTL of ``sched_eco2`` (``make swap-bench``; the grade's and the metal-only ECO's RTL give the same)::

    case 1: WL 24 tWR 30 drain pm_ack T+67 (from T+67); WL 24 tWR 30 pm_idle from T+60 (from T+58 to T+62); WL 60 tWR 100 drain pm_ack T+173 (from T+173); ... PASS
    case 2: 2a RD T+55 (from T+55) PRE T+47 (from T+47); 2a' RD T+165 (from T+165) PRE T+137 (from T+137); 2b RD T+95 (from T+95) PASS
    case 3: table write W=5782 (30 after the last burst before the swap), read behind accepted W+1, first command W+8 (expected W+1 and W+8) PASS
    BENCH PASS

RTL trials
----------

- The first form of the fix started each hold from a sum, a compare and a choice in the cycle after the fence's load. Synthesis at 800 MHz put its longest path from ``wr_end`` to ``wr_hold``, 6 ps short by its estimate. The sums are now registered in the load's cycle and the holds start in the next, with terms one lower (design review B4).
- With that change, case 6 of ``sched_held_write_tb`` failed with ``+strict``: a request behind a held write issued in cycle 1881 against 1900, since the fence was back in idle before the channels had loaded their count of bursts from before the swap. ``old_busy`` now covers those two cycles (B5). The mode-write bench (both leads) and the held-write bench then give the same log lines on the RTL with and without the fix.
- The locked bench with the directed benches (``make eco2-function``) passed on both forms: 15 of 15 bench items, column fill 96%, idle latency 5 cycles.

Synthesis: 52,370 cells and 11,087 registers at 800 MHz against 50,684 and 10,876 without the fix; 55,485 and 11,103 for the grade.

Layout trials of ``sched_eco2``
-------------------------------

- The frozen block's flow unchanged placed the pins by the pin placer, which moved 270 of them; the level's ``frozen`` check failed on pins and pin order. The layout now reads its pins from the frozen placed layout (``flow/config_eco2.mk``), as the grade does.
- With its pins fixed the project's clock report gave 95.7 ps of skew at SS (limit 80): three clock gates at 146 to 156 ps against a median gate at 181 ps, and channel 1's register files at 241 ps. The sign-off's own ``clocks`` item passed on the first layout, where the project's report gave 88.1 ps. The level's clock hook (``flow/clock_gates_early.tcl``) buffers the gates that lead the median gate by more than 15 ps and feeds the register files one level above the leaves, as the compact block does::

    Clock gate u_chan\[3\].u_channel.u_queue\[1\].u_queue.g_slot\[2\].u_gate.u_icg_copy1: 147.9 ps against the median 181.0 ps, buffered
    Clock repair: 3 early clock gates buffered
    Clock repair: 20 register files clocked one level above the register tree's leaves

  Skew at SS went to 66.9 ps.

Metal-only ECO trials
---------------------

On the new spare-cell layout the mapping refused the cone: ``spare_map: FAIL ('pin', '_2126_', 'Y') drives 19 pins, more than one level of buffers carries``. Two answers were tried, each through the whole mapping, routing and ``slack`` and ``electrical``:

.. list-table::
   :header-rows: 1

   * - Mapping
     - Spares, modules, farthest
     - Setup at SS
     - Slew over 320 ps
   * - second level of buffers for the net (kept)
     - 241 (29 buffers), 15 modules, 39.4 um
     - -56.1 ps, 4 endpoints
     - 8 pins, worst 346 ps
   * - one level of buffers of fan-out 5 for the net
     - 239 (27 buffers), 15 modules, 38.7 um
     - -101.8 ps, 7 endpoints
     - 9 pins, worst 377 ps

The worst path of the kept mapping runs from ``u_tables.active_mode[1]`` through the table select, which arrives at 0.78 ns, and then 16 spare gates in modules 17 um apart, each x1 gate driving 6 to 10 fF. On release 1.5's layout the same change used 226 spares in 11 modules, the farthest 34.3 um, and closed at +170.1 ps (run 037). The level is not signed off (``signoff/pending``, design review B6).

Sign-off
--------

::

    SIGNOFF PASS sched_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sched_1000_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sched_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL sched_compact_meco (not signed off): 27 passed; failed: slack, electrical; ...
            fail setup/func/SS: -0.056096 ns (at least 0), u_tables.active_mode[1]$_SDFFE_PP0P_/QN to spare_5_0_ff0/D; 4 of 23577 endpoints miss, by 0.1004 ns in all
            fail slew/func/SS: 8 pins over; worst spare_2_2_buf1/A 0.346 ns (at most 0.32), spare_2_1_buf1/A 0.3458 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sched_eco2`` (release 1.3, run 029)
     - ``sched_eco2``
     - ``sched_1000_eco2`` (run 030)
     - ``sched_1000_eco2``
     - ``sched_compact`` (run 036)
     - ``sched_compact``
   * - Setup at SS, hold (ps)
     - +111.7, +7.1
     - +135.2, +11.6
     - +42.6, +11.0
     - +44.1, +10.3
     - +169.6, +10.1
     - +146.6, +10.1
   * - Cells placed (sign-off's count)
     - not read
     - 58,110
     - not read
     - 61,069
     - 57,663
     - 60,033
   * - Clock insertion and skew at SS (project's clock report)
     - 229.6 ps, 70.2 ps
     - 232.5 ps, 66.9 ps
     - not read
     - 223.2 ps, 55.1 ps
     - 237.6 ps, 75.8 ps
     - 230.7 ps, 72.6 ps
   * - Static drop, VDD
     - 2.29%
     - 2.30%
     - 2.16%
     - 2.16%
     - 2.23%
     - 2.23%
   * - Tightest spot at global route
     - the start's
     - 92%
     - the start's
     - 101%
     - 89%
     - 94%
   * - Scan chains
     - 679 to 683
     - 692 to 693
     - 680 to 681
     - 693 to 694
     - 688 to 689
     - 701 to 702
   * - Power on the workload
     - 133.8 mW
     - 134.3 mW
     - 166.9 mW
     - 167.6 mW
     - 133.9 mW
     - 134.0 mW

Detailed routing ended with no violation on every layout. The global router's tightest spots (101% on the grade, 94% on the compact block) are over the 90% that run 032 set for its trials of the compact outline; no check of the sign-off fails on them.

Own checks: clock report, floorplan and scan check, scan shift, four-state reset, SLVT share and the stand-alone SDC check passed on ``sched_eco2``, ``sched_compact`` and ``sched_compact_meco`` (whose clock report reads the compact block's figures within 0.2 ps), with the mask compare and its bad case on the metal-only ECO (9 layers differ, M1 to M5 and V1 to V4) and the compact floorplan's 2:1 bad case. On ``sched_1000_eco2`` all passed but the floorplan check of its floorplan: utilization 56.3% against the frozen outline's 54% within 2 points; its placed layout meets every target of the check (``signoff/pending``). The strict benches and their bad case, the swap bench and its bad case, the tRAS hold and form benches and their bad cases and the patched model's tests passed.

CI (``bash .ci/run``) in a clean clone of commit 4630dbe, with ``env -i``, an empty ``HOME`` and only ``PATH`` kept, beside nothing else: ``42 passed, 0 failed`` in about 13 minutes, the longest steps the grade's function (300 s), the frozen function (240 s) and the early checks of the frozen block and the grade (179 s each).

Not run: ``make signoff`` from a clean checkout, so the released layouts of ``sched``, ``sched_eco`` and ``sched_1000`` were rebuilt (their DEFs equal releases 1.1 and 1.2) but not signed off again, and no ``--release`` run was made on the four changed levels.
