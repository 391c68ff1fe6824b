Integration notes
=================

The accelerator carries eight instances of ``sched``, one per GDDR7 device. Each instance is a hard block with its own clock pin at the northeast corner, and all of its ports are registered on the block side except where the interface says otherwise.

Placement at the top
--------------------

- The request port faces the NoC router on the north edge. Its budget is 560 ps from the router's clock edge, so the router must sit close by.
- The DFI command ports face the PHY on the south edge, channel 0 at the west. The block uses 625 ps of the cycle for them.
- The notice ports face the data path on the east edge, with 500 ps used by the block.
- The power manager's ports, the reset and the scan ports are on the west edge.
- The block's supplies are its M9 straps. The top's grid must connect to them from above, and signals may cross the block only on layers above M7.
- The static drop budget of 3% is the block's own. The top's drop to the block's pins adds to it, so the top must budget its share so that the sum stays within the chip's limit.

Reset
-----

``rst_n`` is asynchronous and is synchronized as data. The clock must run while it is low, for at least 64 edges and at least the longest tRC or WL + BL + tWR of any table in use before the reset. Reset does not reset the device: after release the block precharges each bank before its first ACT, and the reset length keeps those first commands clear of the last ones before it.
The power manager must not reset the block while ``pm_ack`` is 1, since it may be switching the device then.
No notice is sent for reads issued before a reset, so the data path must discard what it was waiting for when it resets the block.

Mode changes
------------

The power manager raises ``pm_req`` with ``pm_mode`` stable and waits for ``pm_ack``. While ``pm_ack`` is 1 the block issues nothing, and the power manager switches the device and the PHY to the new state. It then lowers ``pm_req``, and issue resumes four cycles later against the new table.
Configuration writes to the active table are held by the block until it is idle, so they are best written during initialization or to the inactive tables ahead of a change.

From release 1.6, ``sched_1000``, ``sched_eco2``, ``sched_1000_eco2``, ``sched_compact`` and ``sched_compact_meco`` follow the bursts of each channel across swaps. Each burst stays in flight until its end under the table it was issued with, and the holds after every swap, a drain included, count from the last bursts that each channel issued before it (Interface, Mode changes and refresh hold). A write to the table that a swap left is then held only while bursts from before that swap are in flight. ``sched`` and ``sched_eco`` keep their released behaviour, which the same section describes.

Refresh
-------

The block issues ACT, RD, WR and PRE only. Refresh is scheduled around it by the power manager with a refresh hold:

1. raise ``pm_req`` with ``pm_mode`` equal to the active state;
2. wait for ``pm_ack``. By then no burst is in flight and every bank has been precharged and is recorded as closed;
3. send the refresh command (all-bank or per-bank) to the device through the PHY, and wait for its refresh cycle time;
4. lower ``pm_req``. The block resumes, opening rows as needed.

Requests keep being accepted during the hold and are issued after it. The power manager must schedule the holds often enough for the device's refresh interval, allowing for the time to drain (at most the longest RL or WL plus the burst and tWR) and to precharge.

Write data
----------

Writes issue out of request order. Each WR on the DFI port carries the request's 12-bit ID, and the PHY fetches the write data for that ID from the data path in time for WL. Reads carry the ID too, and each read's notice gives its ID and bank in the cycle its data is due.

Scan
----

The 16 scan chains are stitched by location, 4 per channel slice. Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``, and a chain with an odd number of flip-flops inverts its data. Every register is in a chain except the two of the reset synchronizer. While ``scan_en`` is 1 the DFI, notice, ``req_ready`` and ``pm_ack`` outputs are quiet. The block must be reset after shifting before it takes traffic, and ``rst_n`` must be lowered at least two cycles before ``scan_en`` falls, or the outputs carry the shifted state until the reset acts (Interface, Scan).

The ECO adds 8 registers to chains 0, 1, 8 and 12, so the frozen design and the ECO need their own test patterns.

.. list-table:: Chain lengths in flip-flops
   :header-rows: 1

   * - Chains
     - Frozen design
     - ECO
   * - 0, 1, 8
     - 679
     - 680
   * - 12
     - 678
     - 683
   * - 3, 7, 11
     - 680
     - 680
   * - 2, 4, 5, 6, 9, 10, 13, 14, 15
     - 679
     - 679
   * - All 16
     - 10,866
     - 10,874

Hand-off views
--------------

Every view is written from the final layout of the frozen design, the layout that run 013 built and runs 013 and 014 signed off. ``make views`` collects them in ``build/flow/views``. The views of release 1.1 are those that the release run 022 wrote from a clean checkout of commit 0733ffc, on a layout whose DEF is that of release 1.0 (run 019) and whose sign-off figures equal those of run 015, and their SDCs passed ``make views_sdc_check`` in that run. The release runs 025 and 027 of release 1.2 rebuilt both layouts with the same digests and wrote the views again.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Mode and corner
     - How it is built
   * - Layout
     - ``sched.gds``
     - none
     - The router's final stage, with the standard-cell GDS merged by KLayout. The register file has no GDS of its own, so its macros are empty in the GDS.
   * - Abstract
     - ``sched.lef``
     - none
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, in the TT session.
   * - Timing model
     - ``sched_ss.lib``, ``sched_tt.lib``, ``sched_ff.lib``
     - func, one file per corner
     - ``write_timing_model`` on the final database with that corner's SPEF, in a session of its own for each corner. The session reads the func SDC without ``set_driving_cell``, because the model would otherwise count the driver into every arc.
   * - Netlist
     - ``sched.v``
     - none
     - The router's final netlist, with the filler, tap and clock cells.
   * - Parasitics
     - ``sched_ss.spef``, ``sched_tt.spef``, ``sched_ff.spef``
     - one file per corner
     - Extracted once from the final database. The kit has one set of extraction rules, so the three files hold the same values. Each corner has its own file so that a timing run at a corner always names the file of that corner.
   * - Constraints
     - ``sched_func.sdc``, ``sched_shift.sdc``
     - func and shift, written at SS
     - ``write_sdc`` by OpenROAD from the final DEF and the SS SPEF, after the mode's SDC with its drivers and loads. Every value is resolved, so the files need no script of ours.
   * - Constraints of the model
     - ``sched.sdc``
     - func, written at TT
     - ``write_sdc`` of the timing model's session, without drivers. It documents the models and is not meant for the top.

The ECO's views are built by the same rule from the ECO's final layout into ``build/eco/views`` (``make views`` builds both sets); those of release 1.1 come from run 022 too, and passed ``make eco_views_sdc_check`` there. They differ from release 1.0's, because the ECO's 8 added registers are now scan flip-flops in the chains. The ECO adds these registers to one leaf of the tree and leaves the insertion and skew figures below unchanged (runs 017 and 022), so the top balances either layout against the same figures. Its port budgets are those of the frozen design.

The port budgets of the source SDCs are counted from the mean clock arrival of the block's registers, which a script of the sign-off computes when the SDC is read. The written SDCs replace it with the register whose arrival is nearest that mean at SS (``u_chan[1].u_channel.u_banks.since_act[52]$_SDFFE_PP0P_/CLK``) as ``-reference_pin``. ``make views_sdc_check`` reads each written SDC alone on the final DEF at SS and requires the worst setup and hold slack, and the slack of every port, to match its source SDC within 0.01 ps. ``make views_sdc_check_bad`` shows that it refuses a copy with the budget of one DFI output moved by 25 ps.

Clock insertion
~~~~~~~~~~~~~~~

The top balances the ``clk`` pins of its eight instances against the insertion delay below. It was measured by ``make clock_report`` on the final layout of the frozen design, from the clock pin to every sink, with the SPEF of each corner. The arrivals are nominal, without the derates of the SDC.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, min (ps)
     - Registers, max (ps)
     - All sinks, min (ps)
     - All sinks, max (ps)
     - Skew (ps)
   * - SS
     - 185.7
     - 221.0
     - 159.4
     - 229.6
     - 70.2
   * - TT
     - 145.9
     - 173.1
     - 125.9
     - 180.5
     - 54.6
   * - FF
     - 125.5
     - 148.8
     - 108.9
     - 155.0
     - 46.2

All sinks include the 228 clock gates and the 40 clock pins of the register-file macros besides the 10,868 registers. The latest sink at every corner is the write clock of a queue macro in channel 0, and the earliest is a clock gate copy in the queue of channel 3.

Port budgets
~~~~~~~~~~~~

The block runs at 1250 ps in the func mode and at 10,000 ps in the shift mode. The delays below are the share of the cycle used outside the block, counted from the clock edge at the reference register. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Direction
     - Max delay (ps)
     - Min delay (ps)
   * - func
     - ``req_valid``, ``req_data``
     - input
     - 560
     - 0
   * - func
     - ``req_ready``
     - output
     - 560
     - 0
   * - func
     - ``dfi*``
     - output
     - 625
     - 0
   * - func
     - ``ntc*``
     - output
     - 500
     - 0
   * - func
     - ``pm_req``, ``pm_mode``
     - input
     - 440
     - 0
   * - func
     - ``pm_ack``, ``pm_idle``
     - output
     - 440
     - 0
   * - func
     - ``scan_en``, ``scan_in``
     - input
     - 440
     - 0
   * - func
     - ``scan_out``
     - output
     - 440
     - 0
   * - func
     - ``rst_n``
     - input
     - 0
     - 0
   * - shift
     - every input but ``clk``
     - input
     - 2000
     - 0
   * - shift
     - every output
     - output
     - 2000
     - 0

``rst_n`` is asynchronous. Its wire is bounded by a maximum delay of 1250 ps from the port, without clock latency, and it has no hold check. In the shift mode ``scan_en`` and ``rst_n`` are held at 1.

The minimum delays of 0 ps are hold budgets that the top must meet. The block's input registers hold only if every input changes no earlier than the clock edge at the reference register, so the top's launch delay to the pin, less the lead of its launching clock over that register, must stay at or above 0 ps. In the same way, the top's capturing register must need no hold time beyond that clock edge once its own clock lead and wire are counted.

1,000 MHz speed grade
---------------------

``sched_1000`` drops into the same eight places as ``sched``. Its ports, die, pin shapes, pin order and M9 supply straps are those of the frozen design, and its interface is the same in every cycle. The top needs its own timing views, clock figures and test patterns for it, and runs its clock at 1.0 ns.

- Views: ``make s1000-views`` writes the same set as for ``sched`` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at three corners, stand-alone func and shift SDC) into ``build/s1000/flow/views``, by the same rule. The func SDC has the clock at 1,000 ps and ``rst_n`` bounded by 1,000 ps. The shift SDC is the frozen design's. From release 1.6 the grade is laid out again with the burst fix, so its views change with run 040's layout, and their SDCs passed ``make s1000-views_sdc_check`` on it. The views of release 1.2 are those that the release run 027 wrote from a clean checkout of commit fe97aa5.
- Port budgets: the same figures in ps as for ``sched`` (Port budgets above), counted from the mean clock arrival of the grade's registers. The top must meet them at 1.0 ns, so its own share of each path does not change.
- Power: 167.5 mW on the sustained workload at 1.0 ns, against 133.8 mW for ``sched`` at 1.25 ns (sign-off's estimate, with activity from a run without cell delays; each register file counts its Liberty power of 5.5 mW plus the limits' 1.875 mW). The static drop is 2.08% on VDD and 2.16% on VSS, within the block's 3% and below the 2.29% of ``sched`` (run 040), so the top's share budgeted for ``sched`` covers the grade.
- Grid: the supply pins and the M8 and M9 straps are the frozen design's. Inside, the grade adds M6 straps and M7 straps along the M9 straps (Specification, 1,000 MHz speed grade); they lie below M8 and change nothing that the top connects to.
- Scan: 16 chains of 693 and 694 flip-flops (694 x 12, 693 x 3, 694, chain 0 first), 11,101 in all, with the same ports and the same quiet outputs while ``scan_en`` is 1.

The top balances the grade's ``clk`` pins against the insertion delay below, measured by ``make s1000-clock_report`` on the grade's final layout (run 040), nominal and without the derates of the SDC.

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, min (ps)
     - Registers, max (ps)
     - All sinks, min (ps)
     - All sinks, max (ps)
     - Skew (ps)
   * - SS
     - 196.6
     - 232.6
     - 162.3
     - 238.8
     - 76.5
   * - TT
     - 154.9
     - 181.4
     - 129.7
     - 187.2
     - 57.5
   * - FF
     - 133.3
     - 156.4
     - 112.8
     - 160.4
     - 47.6

All sinks include the 232 clock gates and the 40 clock pins of the register-file macros besides the 10,892 registers. The latest sink at every corner is the write clock of a queue macro in channel 0.

Second ECO (release 1.3)
------------------------

``sched_eco2`` serves the 800 MHz places and ``sched_1000_eco2`` the 1,000 MHz places. From release 1.6 each is laid out again from its sources in the die of its grade (release 1.1's ECO layout, the speed grade's layout), with the same pins, pin order and M8 and M9 straps, so the top's floorplan and grid do not change. Placement, clock tree, timing views and test patterns are new.

The block now meets the interface's rule for held table writes (Interface, Registers). Two behaviours change at the ports:

- A request behind a held table write issues later, once every burst ahead of the write has ended (a read after its notice and data, a write after its data and its tWR). A write to the active table that a re-time swaps away stays held until the queues have drained.
- ``pm_idle`` rises later after a write, by the write's tWR (12 cycles in PAM3 normal), because it now waits for the write's recovery as well as its data. A power manager that waits for ``pm_idle`` before a power-state change therefore waits up to tWR longer.

Traffic without table writes is unchanged, and so are the column fill, the idle latency of 5 cycles and the fence's latency. ``make eco2-views`` and ``make s1000-eco2-views`` write the same set of views as for ``sched`` into ``build/eco2/flow/views`` and ``build/s1000_eco2/flow/views``, by the same rule, one Liberty corner per session. Scan has 16 chains: 692 to 693 flops in ``sched_eco2`` (693 x 12, 692 x 3, 693, chain 0 first) and 693 to 694 in ``sched_1000_eco2`` (694 x 12, 693 x 3, 694).

Compact block (release 1.4)
---------------------------

Release 1.4 adds ``sched_compact``, the 800 MHz block in a smaller outline for the next tape-out's eight instances. Its function, ports, port budgets, modes, clock and reset are those of ``sched_eco2``: the same RTL, so requests behind held table writes and ``pm_idle`` after a write behave as described for the second ECO above, the column fill and the idle latency of 5 cycles stay, and the fence's latency stays. It is a new layout, not a drop-in: the top gives it a smaller slot and places it anew.

Outline and supplies
~~~~~~~~~~~~~~~~~~~~

- Die 186.30 by 93.15 um (17,354 um2, against 208.44 by 104.22 um and 21,724 um2), a 2:1 rectangle; core 1.35 um inside the die on every side.
- Supply pins: the M9 straps, 17 for VDD and 17 for VSS, each 1.6 um wide and 90.5 um long, in VSS and VDD pairs every 10.8 um (VSS at x = 7.9 um and VDD at x = 10.7 um, up to 180.7 and 183.5 um). The top's grid joins them from above, as for the released block; signals cross the block only above M7.
- The 16 queue macros lie along the north edge (y 74.98 to 91.78 um) and the 4 log macros in a column at the east edge (x 178.85 to 184.93 um, y 1.39 to 68.59 um).

Pins
~~~~

Every signal pin is on the edge of the released block's pin, in the same order along that edge, on the same layer (M5 on the north and south edges, M4 on the east and west edges) and with the same shape. Its place along the edge is the released place times 0.893782, on the nearest track, moved on by at most 0.34 um where two neighbours would otherwise come closer than two tracks.

.. list-table:: Pin places along each edge (um from the west or south corner)
   :header-rows: 1

   * - Edge
     - Ports
     - Released block
     - Compact block
   * - north
     - ``req_valid``, ``req_ready``, ``req_data``
     - 79.31 to 129.13
     - 70.91 to 115.55
   * - north
     - ``clk``
     - 204.49
     - 182.75
   * - south
     - ``dfi0_*``, ``dfi1_*``, ``dfi2_*``, ``dfi3_*``
     - 5.68 to 51.76, 74.51 to 103.21, 105.23 to 154.57, 156.68 to 199.88
     - 5.05 to 46.57, 66.59 to 92.41, 94.04 to 138.30, 140.03 to 178.81
   * - east
     - ``ntc0_*``, ``ntc1_*``, ``ntc2_*``, ``ntc3_*``
     - 1.45 to 2.99, 15.56 to 23.92, 31.60 to 38.70, 50.12 to 58.00
     - 1.31 to 2.84, 13.93 to 21.37, 28.24 to 34.62, 44.80 to 51.85
   * - west
     - ``rst_n``, ``pm_*``, ``scan_en``
     - 2.03; 26.99 to 29.96; 52.14
     - 1.84; 24.11 to 26.80; 46.62
   * - west
     - ``scan_in``, ``scan_out``
     - 9.90 to 97.07
     - 8.84 to 86.75

What the top changes
~~~~~~~~~~~~~~~~~~~~

- The slot of each instance shrinks to the outline above, and the top's routes to the block's pins end at the scaled places. The NoC router, the PHY and the data path face the same edges as before.
- The top's grid meets the new M9 strap places.
- The views are new: ``make compact-views`` writes the same set as for ``sched``, by the same rule and one Liberty corner per session, into ``build/compact/flow/views``. The views of release 1.4 are those that its release run 034 wrote, and their SDCs passed ``make compact-views_sdc_check`` there. The port budgets are those of ``sched`` and the SDCs are written the same way.
- The clock tree is new, and the top balances the ``clk`` pins against the insertion below, measured by ``make compact-clock_report`` on the final layout with the SPEF of each corner, nominal arrivals without the derates.
- Scan has 16 chains with the spare flip-flops in them (lengths under Spare cells below), so test patterns are new.

.. list-table:: Clock insertion of the compact block
   :header-rows: 1

   * - Corner
     - Registers, min (ps)
     - Registers, max (ps)
     - All sinks, min (ps)
     - All sinks, max (ps)
     - Skew (ps)
   * - SS
     - 185.1
     - 215.7
     - 145.0
     - 215.7
     - 70.7
   * - TT
     - 144.7
     - 168.0
     - 115.2
     - 168.0
     - 52.8
   * - FF
     - 123.7
     - 143.2
     - 99.8
     - 143.2
     - 43.4

All sinks include the 236 clock gate copies and the 40 clock pins of the register-file macros besides the 11,103 registers. The latest sink at every corner is the write clock of a queue register file in channel 0, and the earliest sinks are clock gate copies.

Spare cells and the metal-only ECO (release 1.5)
------------------------------------------------

Release 1.5 lays the compact block out again with spare cells (``sched_compact``, Specification, Spare cells) before its base layers are released, and makes the next change of function on that database in the metal and via layers up to M5 alone (``sched_compact_meco``, Specification, Metal-only ECO). Release 1.4's compact layout is superseded before its base layers were used; it stays reproducible from commit 5bf7ac7. From release 1.6 both databases are laid out with the burst fix, the spare rule unchanged, and release 1.5's layouts stay reproducible from commit 37019e0.

Which database has the change:

.. list-table::
   :header-rows: 1

   * - Database
     - tRAS after a swap
     - Bursts across swaps
     - Masks against ``sched_compact``
   * - ``sched``, ``sched_eco`` (releases 1.0 and 1.1)
     - the new table's (old rule)
     - released counts
     - another layout
   * - ``sched_1000`` (release 1.6)
     - the new table's (old rule)
     - the burst fix
     - another layout
   * - ``sched_eco2``, ``sched_1000_eco2`` (release 1.6)
     - the new table's (old rule)
     - the burst fix
     - another layout
   * - ``sched_compact`` (release 1.6, with spares)
     - the new table's (old rule)
     - the burst fix
     - the base
   * - ``sched_compact_meco`` (release 1.6)
     - at least the tRAS of the table of each bank's last ACT, and at least the active table's (Interface, tRAS across a swap)
     - the burst fix
     - M1 to M5 and V1 to V4 only

What changes at the pins after a swap, in ``sched_compact_meco`` only:

- A PRE to a row opened before a swap to a shorter tRAS waits that row's own tRAS: in the interface's case 1, T+28 against T+26; with PAM3 low power configured to tRAS 64, T+64 against T+42 after a drain and a re-time.
- For as long as the old tRAS after the swap, a row opened in the hold also waits the held value, up to the hold's end: up to 31 cycles more in the interface's case 4. ACT, RD, WR, notices, ``pm_ack`` and ``pm_idle`` keep their cycles, and traffic without swaps is unchanged, so the column fill (96%) and the idle latency (5 cycles) stay.

The spare cells in the hand-off:

- ``sched_compact`` holds 36 spare modules (1,980 cells: 144 scan flip-flops, 36 tie cells and 1,800 gates) placed fixed on a 17.28 um grid. Their gates are tied to their module's tie cell and their outputs are open; they draw leakage only. They are cells of the netlist and the GDS like every other cell.
- The spare flip-flops are in the 16 scan chains: chains of 701 to 702 flops (702 x 12, 701 x 3, 702, chain 0 first), 11,229 flops in all. A used spare keeps its scan link, so ``sched_compact_meco`` has the same chains and lengths.
- Outline, pins, pin order, supply straps and the clock tree are release 1.4's rules, so the top's slot, routes and grid for the compact block do not change. The clock insertion moves (below), since the tree is new.
- ``make compact-views`` and ``make meco-views`` write the hand-off views of the two databases into ``build/compact/flow/views`` and ``build/meco/views``, by the same rule as for ``sched``, one Liberty corner per session.

.. list-table:: Clock insertion of the spare-cell layout with the burst fix (project's clock report, run 039)
   :header-rows: 1

   * - Corner
     - Registers, min (ps)
     - Registers, max (ps)
     - All sinks, min (ps)
     - All sinks, max (ps)
     - Skew (ps)
   * - SS
     - 186.3
     - 230.7
     - 158.0
     - 230.7
     - 72.6
   * - TT
     - 145.7
     - 180.5
     - 124.4
     - 180.5
     - 56.1
   * - FF
     - 124.9
     - 155.1
     - 107.5
     - 155.1
     - 47.5

The ECO leaves the tree as it is; its clock report reads the same figures within 0.2 ps (run 043). All sinks are 11,231 registers (144 of them spares), 206 clock gate copies and the 40 register-file clock pins.
