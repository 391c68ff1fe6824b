037: the metal-only ECO and its whole sign-off
==============================================

Run 037 makes the tRAS change (``meco/rtl.patch``, ``meco/model.patch``, ``meco/bench.patch``) on the routed spare-cell database of run 036 and signs off ``sched_compact_meco``. ``make meco`` ran the three syntheses, the mapping, the edits, the routing of the touched nets and the finishing steps (about 2.5 minutes at 8 threads); ``make meco-views`` the hand-off views; then the whole sign-off at 8 jobs with ``--record`` (24 minutes), which wrote the level's rows of ``runs/signoff.csv``, so its record check was not compared in this run. The build and the sign-off ran on the sources of commit cd0e1d7; later commits change documents and the ``signoff`` target only.

Function
--------

- ``make meco-strict``: the tRAS hold bench with ``+strict`` on the new RTL, ``90 PREs checked against the tRAS of their ACT's table, 7 of them after a swap to a shorter tRAS, 0 early``, ``BENCH PASS``. Its case lines give the interface's worked cases (Interface, tRAS across a swap).
- ``make meco-strict-bad``: on release 1.4's RTL the bench passes without ``+strict`` and fails with it, ``refused, as it must be: +strict fails release 1.4's RTL on 7 early PREs``. Case 1's PRE comes at T+26 there (T+28 on the new RTL), case 5's at T+42 (T+64).
- ``make meco-form``: 198,110 cycles checked, 3,292 swaps (798 back to back), 377 resets, 14,913 tRAS writes, 89,420 cycles in a hold, 63,650 of them with the threshold above the active tRAS: ``FORM PASS``. ``make meco-form-bad``: release 1.4's unit differs in 64,091 cycles. Before the registered form was committed, the same bench passed on the direct form (the count loaded at the swap) and failed, in 128 cycles, on a copy of an earlier registered form whose count counted down in the cycle after a swap even when a second swap came in it.
- ``make meco-model-test``: 44 passed, 0 failed, among them the checker's four cases and the model's four cases of the rule.
- The level's sign-off ``bench`` group passed 15 of 15 items: the locked bench with ``meco/bench.patch``, the second ECO's two strict benches and the tRAS hold bench with ``+strict``, column fill 96% and idle latency 5 cycles.
- Mutants: 29 of 30 caught over all modules and 20 of 20 in control logic (93.3% and 100% by the design's own bench alone). The survivor is mutant 9, a constant in the fence's settling condition in the logic of ``issue_en``, the survivor of ``sched_eco2`` and ``sched_compact`` (design review E9); no mutant of this draw fell in the hold's logic. Coverage 99.6% of lines and 97.9% of branches.

Mapping and edits
-----------------

From ``build/meco/map/spares.log``::

    changed registers 8: u_tables.timing[140]$_DFF_P_ ... u_tables.timing[147]$_DFF_P_
    added registers 25: u_tables.active_param[16..23], u_tables.held_tras[0..7], u_tables.hold_count[0..7], u_tables.swapped
    cone gates 201 (19 buffers for fan-out over 4) in 14 levels, spares used 226 of 1940 free, reach 50 um
      AO22x1 38, AOI22x1 15, BUFx2 19, INVx1 52, NAND2x1 19, NOR2x1 24, OAI21x1 28, SDFHx1 25, XNOR2x1 6
    wire estimate 5230 um after the greedy pass, 3519 um after refinement
    farthest spare 34.3 um

The 226 spares lie in 11 of the 36 modules, 9.2 um from their cells on the mean. The edits touched 249 nets: 48 of the start layout (their wires taken off, none above M5, ``net_layers: 48 nets of the start, none above M5, and 201 new nets``) and 201 new ones. The scratch routing routed all 249 with 0 violations, and the splice gave each its wiring.

Masks
-----

Pass figure, written in ``meco/meco.mk`` before the first compare: only metal and via layers up to M5 (M1 to M5 and V1 to V4) differ. ``make meco-masks``::

    gds_layers: 9 of 43 layers differ: 19/0 M1, 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5
    gds_layers: PASS, only allowed layers differ

So the masks that change are M1, V1, M2, V2, M3, V3, M4, V4 and M5; every base layer, M1's pin shapes, V0 and M6 to M9 with V5 to V8 are the spare-cell layout's. ``make meco-masks-bad`` moved ``AND2x2_ASAP7_75t_L`` at (8.964, 45.630) by one site and the compare refused 16 layers, the cell's base layers among them: ``refused, as it must be``.

Sign-off
--------

::

    SIGNOFF PASS sched_compact_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_column_fill_pct=96 bench_idle_latency_cycles=5 synth_cells=50746 die_area_um2=17354 core_area_um2=16607
      cell_area_um2=8864 wire_length_um=3.4516e+05 power_mw=133.88 period_ns=1.25 setup_slack_ns=0.17011 hold_slack_ns=0.010125 ...

- ``frozen`` against the spare-cell layout (``build/compact/flow/final/sched.def``): base_layers, pins, pin_order, outline and clock_tree 0 changes, M6 to M9 and V5 to V9 0 changes; cells added 0, removed 0, resized 0, moved 0; nets rerouted 249.
- ``equiv``: the final netlist against the patched RTL's synthesis passed.
- ``slack``: setup +170.1 ps at SS, hold +10.1 ps at FF and +36.9 ps at SS; ``electrical`` passed with no slew or capacitance violation.
- ``ir``: 2.23%, the spare-cell layout's.

Own checks on the ECO layout (``make meco-check-NAME``): clock report (75.7 ps of skew at SS, 56.1 ps at TT, 45.4 ps at FF, insertion 237.6 ps at SS: the start's within 0.3 ps), floorplan and scan check (chain lengths 688 to 689, 11,018 scan flops), scan shift through the 16 chains, four-state reset, SLVT share 2.5% and the stand-alone SDC check: all passed. Layout digests: DEF ``7cc4a737270502cd``, GDS ``24d114f8579cecaf``.
