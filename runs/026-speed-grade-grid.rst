026: speed grade, grid below M8 and whole sign-off
=================================================

Run 026 strengthens the 1,000 MHz grade's grid below M8 where the drop map of run 024 puts its worst points, rebuilds the grade from its floorplan, and signs it off whole with ``--record``, which renews the grade's row of ``runs/signoff.csv``. The synthesized netlist is that of run 024. The frozen design and the ECO are not touched: their builds read neither ``flow/pdn_1000.tcl`` nor ``flow/config_1000.mk``.

Diagnosis
---------

Run 024's sign-off gave 2.80% of drop on VDD and 2.86% on VSS against 3%. Its ``ir/VDD.voltage.csv`` has all of its worst points at the register files' supply pins (the queue macros of slices 2 and 3 on the north edge, and the log macro of channel 1 on VSS), and its ``ir/VDD.current.csv`` shows why: the M6-to-M9 stacks beside the register files carry 3 to 4.3 mA each, and those over the logic 0.06 to 0.15 mA. The register files draw 147.7 of the 166.5 mW, since sign-off adds the limits' 1.875 mW to each register file's own Liberty power of 5.5 mW (``power/instances.tsv``). Each stack has 8 V6, 8 V7 and 6 V8 cuts, so at 4 mA about 12 mV of the 19.6 mV drop lies in the stack alone.

The frozen check holds M8 and M9 with their V7 and V8 cuts, so no stack can be added. The current can only be spread over more of the existing stacks, from below M8.

Estimates outside sign-off
--------------------------

To choose the change, an OpenROAD session outside the project read run 024's routed database, removed the supply wiring, rebuilt it with ``flow/pdn.tcl`` and a variant, gave each instance the power of run 024's ``ir`` report and the layer resistances that the report states, and ran the static analysis on both nets. With no variant it gave run 024's figures exactly (2.80% and 2.86%). These are estimates on run 024's placement, made to compare grids; only the sign-off below counts.

.. list-table::
   :header-rows: 1

   * - Variant of the grid below M8
     - VDD
     - VSS
   * - none (run 024's grid)
     - 2.80%
     - 2.86%
   * - one layer's resistance at a tenth: M6
     - 1.92%
     - 1.80%
   * - the same for M5; for V6; for V4 and V5
     - 2.69%; 2.74%; 2.64%
     - 2.60%; 2.79%; 2.64%
   * - the same for V7 and V8 together (not allowed: frozen)
     - 1.83%
     - 1.80%
   * - an added M6 pair midway, 0.288 um, V5 only
     - 2.52%
     - 2.53%
   * - the same at 0.576 um
     - 2.51%
     - 2.46%
   * - two added M6 pairs (1.8 um a net), V5 only
     - 2.44%
     - 2.37%
   * - M7 straps along the M9 straps, 0.628 um, joining the stacks
     - 2.69%
     - 2.65%
   * - an added M6 pair and the M7 straps
     - 2.06%
     - 2.16%
   * - two added M6 pairs and the M7 straps
     - 1.93%
     - 1.73%

The M6 straps carry the register files' current sideways, and the M7 straps join the stacks under one M9 strap, so that the north row's current also reaches the stacks over the logic south of it. Each helps little alone and much together. The change takes one added M6 pair and the M7 straps: the second pair would take another eighth of the M6 tracks for 0.13% and 0.43% more. A comparison of the DEFs' M8 and M9 shapes and their V7 and V8 vias found no difference for the chosen variant.

Change
------

``flow/pdn_1000.tcl`` runs after the grid generator (``POST_PDN_TCL`` in ``flow/config_1000.mk``). It finds the grid's M5, M6 and M9 straps, its V5 vias and its stacks by query, and adds for each net:

- 19 M6 straps of 0.288 um midway between the grid's, joined to the M5 straps of the net through V5 (1,082 vias on VSS, 1,201 on VDD);
- 19 M7 straps of 0.628 um, one along each M9 strap of the net over the core's height, joined to each added M6 strap through V6 (361 vias a net).

No cut is added on V7 or V8, and the 361 stacks a net are kept.

Flow
----

The grade's flow ran from the floorplan with the synthesized netlist of run 024, in 2.6 minutes on 8 threads. Global placement reads the new straps as routing resources, so placement, tree and repair changed with it: 484 macro input nets were split from their logic loads (495 in run 024). The flow's final report gave +36.1 ps of setup and no TNS, and detailed routing ended with no violation.

Sign-off
--------

Last lines of ``signoff run signoff/sched_1000.toml --record`` (29 checks in 27 minutes on 8 jobs)::

    PASS  frozen       5 of 5 items passed, 383 s
    PASS  routing      5 of 5 items passed, 1153 s
    PASS  drc          3 of 3 items passed, 1459 s
            note: the deck ran on 47 of the die's 231 windows; --seed draws others
            note: 22373 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  power        3 of 3 items passed, 1499 s
    PASS  mutants      2 of 2 items passed, 1549 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 1606 s
            note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 19 pin shapes on M9
    figures: bench_column_fill_pct=96 bench_idle_latency_cycles=5 synth_cells=53000 die_area_um2=21724 core_area_um2=20887 cell_area_um2=8891.8 wire_length_um=3.7228e+05 power_mw=166.87 period_ns=1 setup_slack_ns=0.044872 hold_slack_ns=0.011131 timed_endpoints=46290 exceptions=5 excepted_endpoints=2 max_delays_ns=1
    SIGNOFF PASS sched_1000: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``ir`` items: ``drop/VDD`` 2.0627% (14.4 mV at the queue macro of channel 2, queue 2), ``drop/VSS`` 2.1587% (15.1 mV at the queue macro of channel 3, queue 2). The ``frozen`` items pins, pin_order, outline, layer/M9 and layer/M8 have 0 changes each. A run of ``frozen``, ``routing`` and ``ir`` alone (``--only``, 4 jobs) gave the same before it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024 (frozen grid)
     - Run 026
   * - Static drop, VDD and VSS
     - 2.80%, 2.86%
     - 2.06%, 2.16%
   * - Setup at SS, 5% OCV
     - +29.9 ps (``u_tables.old_param[80]`` to ``u_fence.holds[38]``)
     - +44.9 ps (``pm_req`` to ``u_decode.req_ready``)
   * - Hold at SS and FF
     - +8.2 ps (``scan_in[6]`` to the first SI of its chain, FF)
     - +11.1 ps (``req_data[7]`` to ``u_decode.skid[7]``, FF)
   * - Standard-cell area, cells in the final netlist
     - 8,868.1 um2, 58,664
     - 8,891.8 um2, 58,775
   * - Power on the sustained workload
     - 166.5 mW
     - 166.9 mW
   * - Wire length
     - 370,906 um
     - 372,284 um (M7 17,898 um)
   * - Sign-off DRC, stock markers not judged
     - 21,636
     - 22,373

The setup and hold figures moved with the placement, not by timing work: the worst internal path of run 024 is no longer the worst, and the worst setup path now starts at the ``pm_req`` port.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make s1000-clock_report``
     - pass: 222.3 ps insertion at SS; skew 59.3, 45.8 and 38.2 ps at SS, TT and FF; 51.5 to 59.3 ps inside a slice at SS
   * - ``make s1000-check_floorplan``
     - pass: the floorplan, 366 ports on their edges, 16 chains of 680 to 681, 10,890 scan flip-flops, only the reset synchronizer unscanned
   * - ``make s1000-scan_shift``, ``make s1000-scan_shift_bad``
     - pass: 16 chains flushed at 10 ns, outputs quiet; the cut chain and the flip-flop without scan enable refused
   * - ``make s1000-xprop``
     - pass on the RTL and the final netlist, 400 cycles from the release
   * - ``make s1000-slvt_share``
     - pass: 3.8% of 58,775 cells
   * - ``make s1000-views_sdc_check``
     - pass for func (42.69 ps setup, 34.53 ps hold, 368 ports) and shift

The clock tree is built as in run 024. Its figures moved with the placement.

Pictures
--------

``runs/sched_1000_final.png`` is the final layout of this run (``make s1000-image``). ``runs/sched_1000_drop.png`` is its drop map on VDD, drawn by ``make s1000-drop-map`` (``scripts/drop_map.py``) from the sign-off's ``ir/VDD.voltage.csv``: 1 um squares coloured from 0 (dark blue) to the 3% limit (red), each register file as a 5 um square at its supply point. The light columns are the pin channels between the north macros.

Layout digests (first 16 hex digits of SHA-256): DEF ``c8fc1234b2188585`` and GDS with its write times zeroed ``53625d1ec755aa3e``.

What was not run: ``--release`` and the rebuild from a clean checkout, which are the release run's; the grid variants other than the chosen one in the flow or in sign-off.
