017: ECO layout with escaped names and repaired cones
=====================================================

Run 017 is the second ECO layout on the routed frozen database of run 015, after the two fixes that run 016 called for: the 8 added registers are named with escaped brackets as the database names its own, and setup is repaired on the new cells with every start cell and net held. The netlist patch is that of run 016. The ECO stage took 20 seconds on 8 threads, and its sign-off ran on commit 3d2b093.

Repair
------

The repair saw placement parasitics on the new nets. It resized 76 of the 135 new cells (57 to a faster flavour, 5 up, 14 down) and added none::

    worst slack max -191.50
    [INFO RSZ-0051] Resized 76 instances: 5 up, 0 up match, 14 down, 57 VT
    worst slack max 81.54

Six hold endpoints under the placement estimate were left alone, because they lie on start cells, which the repair may not touch. Sign-off found no hold miss.

Sign-off
--------

Every check passed but ``record``, since ``runs/signoff.csv`` had no row for the ECO yet::

    PASS  frozen       5 of 5 items passed, 311 s
    PASS  parasitics   3 of 3 items passed, 761 s
    PASS  slack        36 of 36 items passed, 765 s
    PASS  mutants      2 of 2 items passed, 1670 s
            note: survivor 8 (all): .../eco/src/rtl/sched_fence.sv:85: bit 0 of a constant inverted in 'if (wait_count != 0) begin'
    PASS  goals        4 of 4 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sched_eco: run once with --record, and commit it
    SIGNOFF FAIL sched_eco (not signed off): 29 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (run 015)
     - ECO run 016
     - ECO run 017
   * - Cells added, removed, resized, moved
     - none
     - 135, 15, 0, 0
     - 135, 15, 0, 0
   * - Nets rerouted
     - none
     - 270
     - 255
   * - Setup at SS, block (ps)
     - +119.1
     - -140.7
     - +119.8
   * - Setup at SS into ``u_fence.holds[39:30]`` (ps)
     - +458.5
     - -140.7
     - +195.6
   * - Hold at FF (ps)
     - +10.5
     - not read
     - +8.2
   * - Registers
     - 10,868
     - 10,876
     - 10,876
   * - Cell area (um2)
     - 8,664.0
     - not read
     - 8,677.0
   * - Power (mW), drop (%)
     - 133.75, 2.29
     - not read
     - 133.76, 2.29

The hold figure moved from +10.5 to +8.2 ps on the same path (``scan_in[1]`` into ``u_chan[0].u_channel.holds[7]/SI``). Its input budget is referred to the register nearest the mean clock arrival, and the 8 new sinks on one leaf move that mean and the register that is picked. The block's own paths did not change.

The own checks on the ECO layout passed: insertion and skew (229.6 ps at SS, skew 70.2, 54.6 and 46.2 ps, the frozen figures), the floorplan and scan targets, the scan shift through all 16 chains, the four-state run on the ECO's final netlist, and the SLVT share (2.5%). The hand-off views of the ECO were built, and their mode SDCs matched the source SDCs (``eco_views_sdc_check``).

After this run the ECO's ``[frozen]`` table also keeps the clock tree, with the 8 new registers as its only new sinks (``--only frozen``: 6 of 6 items passed).

Not checked
-----------

- The 8 added registers (``u_tables.active_param[87:80]``) are plain flip-flops outside the scan chains, so their stuck-at faults and those of their fan-in are not reached by scan.
- DRC ran on 47 of 231 windows, and power and drop rest on a typical-only macro model, as for the frozen design.
