041: the metal-only ECO's cone built again for delay
====================================================

Run 039 left ``sched_compact_meco`` failing slack (-56.1 ps at SS on 4 endpoints) and electrical (8 spare-buffer inputs over 320 ps) on the spare-cell layout with the burst fix. Run 041 finds two causes and mends both in the mapping; the level's RTL, the spare-cell layout and every check stay as they were. The sources are those of commit 9d5afec. The trials ran ``slack`` and ``electrical`` alone; the kept mapping then ran the whole sign-off without and with ``--record``, at 6 and 8 jobs.

Causes
------

- The cone came from the whole-block synthesis with the spare types, which runs at the block's clock, since it cannot be run at a tighter one (run 035), and knows nothing of the layout's arrival times. On the start layout the active table's tRAS arrives at 760 to 770 ps, and 15 spare gates followed it: a ripple compare, a buffer on its result, the max select, and four gates of enable and reset in front of ``held_tras``.
- Each spare module has two BUFx2, and the cone needed 29 buffers, for the 19-reader swap net, a 15-reader reset copy and others. The mapping handed out the readers to the buffers by chain depth, not by place, so buffers came from up to 39 um away, seven modules held nothing but buffers, and x1 gates drove long wires into them, which gave the 8 slew pins.

Fix
---

- ``scripts/spare_map.py --write-cone`` writes the cone as a module whose inputs are pins of the routed layout, ``flow/meco_arrivals.tcl`` times those pins on the start layout at SS and writes them as the cone's input delays, with 150 ps for the wires between modules, and synthesis builds the cone again with the spare types for delay. The late select now passes about 6 gates.
- The rebuilt cone is mapped only when it computes every changed register's next state as the patched synthesis does on 16,384 random input values. ``make meco-map-bad`` (one NAND2x1 of the build turned into a NOR2x1) is refused::

    spare_map: FAIL cone: the next state of u_tables.timing[140]$_DFF_P_ differs from the synthesis of the patched RTL
    refused, as it must be: the changed cone computes another next state

- Fan-out is decided after a first placement: the readers of a crowded net are grouped by place, the most critical group stays on the net, and each other group gets a copy of the driving gate or a buffer next to it. A routed net whose readers spread over more than 24 um, off the critical chains, feeds them through one buffer beside its driver.
- The refinement weighs each net by an estimate of its slack instead of the chain length, and its orders no longer come from Python's hashing; two builds on this machine then gave the same map. The clean checkout of run 042 still mapped the cone differently, so some order is left.

Trials
------

.. list-table::
   :header-rows: 1

   * - Mapping
     - Setup at SS
     - Slew over 320 ps
     - Spares, modules, farthest
   * - run 039, second level of buffers
     - -56.1 ps, 4 endpoints
     - 8, worst 346 ps
     - 241 (29 buffers), 15, 39.4 um
   * - run 039, one level of fan-out 5
     - -101.8 ps, 7 endpoints
     - 9, worst 377 ps
     - 239, 15, 38.7 um
   * - cone for delay, fan-out by place (map still in hash order)
     - +116.1 ps
     - none, worst 279 ps
     - 268 (15 buffers, 9 copies), 10, 28.3 um
   * - the same, orders no longer from hashing
     - +106.7 ps
     - 8, worst 332 ps, all on the net of ``_2126_``
     - 268, 11, 38.3 um
   * - and one buffer beside a far-reaching routed driver (kept)
     - +117.2 ps
     - none, worst 299.6 ps
     - 273 (20 buffers, 9 copies), 12, 41.3 um

The first trial passed, but its map came from hash order and could not be made again, so it was not kept.

Sign-off
--------

::

    SIGNOFF PASS sched_compact_meco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup/func/SS: 0.11722 ns, spare_4_0_ff3/QN to spare_5_1_ff3/D
    slew/func/SS: worst spare_3_2_oai2/A2 0.2996 ns (at most 0.32)
    gds_layers: 9 of 43 layers differ: M1, M2, V1, V2, M3, V3, M4, V4, M5

The worst path runs between two added registers on spares, ``u_tables.active_param[17]`` (the active tRAS, one cycle late) to ``u_tables.hold_count[3]``. The frozen check finds 0 changes in the base layers, pins, pin order, outline, clock tree and M6 to M9 with V5 to V9; 297 nets are rerouted. Hold is +10.5 ps at FF. The run without ``--record`` failed only ``record``, on the setup slack recorded by run 039.

Own checks on the final layout passed: clock report (230.8 ps, 72.7 ps of skew at SS), floorplan and scan check, scan shift, four-state reset run, SLVT share (2.8%), the stand-alone SDC check, the tRAS hold bench and its bad case, the form bench and its bad case, the patched model's tests, the mask compare and its bad case, and ``meco-map-bad``. The stand-alone SDC check first failed on views left in ``build/meco/views`` from an earlier build; with the views written again it passed. The compact floorplan's 2:1 bad case (``make compact-check-floorplan-bad``) refuses the tall die. After the sign-off the level was built again from the committed sources, and its DEF and edits came out byte for byte the same; the GDS was not compared.

Not run: CI and a release run from a clean checkout.
