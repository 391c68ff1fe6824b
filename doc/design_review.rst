Design review
=============

Two reviews of the plan worked concrete cases through it against the requirements before the RTL was written. Each finding below held for the plan, and the specification carries its fix. The last column names the testbench run (``+test=NAME``), model or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank 5 has row 100 open, and its window holds U (row 200, urgent) and H (row 100). The PRE for U issues in cycle t, but H's flags were built before it, so a RD reaches the precharged bank in t+1. The same happens to a hit inserted on the edge of the PRE, and to a read held only by a full log.
     - serious
     - The pick clears in the next state every flag it invalidates. An entry inserted on that edge takes its bits from the bank state after the pick.
     - DFI checker in every run; ``hits`` (urgent miss with a waiting hit, hit in the PRE's cycle, read held by a full log); picker Murphi model
   * - R2
     - With column at [10:5] and channel at [12:11], a sequential read stream puts 64 requests into one queue, the port stalls after about 40 and the column fill is at most 65%.
     - serious
     - Channel [6:5], bank group [8:7], column [14:9], bank [16:15], row [31:17].
     - ``workload`` (sequential phase, ``column_fill_pct``)
   * - R3
     - The window is full and the SRAM holds one entry. That entry's refill read starts, the SRAM count reads 0, and a new request takes the bypass, so two entries land in one slot or a read passes a write to its address.
     - serious
     - Bypass only while the SRAM part is empty and no refill read is outstanding, and at most one insert per queue per cycle.
     - ``same_address``; scoreboard (exactly once, same-address order)
   * - R4
     - With RL 3 the log is written at issue + 2 and the notice needs issue + 5, so it is late. With an equality compare the head never retires and the log fills.
     - minor
     - RL and WL are clamped to at least 8, and a notice is due at or after its due cycle.
     - ``config`` (writes below the clamps, notice cycle)
   * - R5
     - PAM3 RL 24 to NRZ RL 20 with tCCD 4: the last PAM3 read at 100 has data 124 to 127, and the first NRZ read at 105 has data 125 to 128. Longer old tCCD and tRTW collide the same way.
     - serious
     - After a re-time each CAS waits until its data starts after the last old burst ends, and a RD also the old tWTR after the last old write.
     - ``fence`` (RL shortening and lengthening under load); data-bus and notice-order checks
   * - R6
     - ``req_ready`` stays high into the edge at which reset acts and the request is lost. After reset the bank state says closed while the device has rows open. A mode change pending across reset is never acknowledged.
     - serious
     - Ports gated by the synchronizer output, banks taken as open with unknown rows, timers restarted, mode loaded from ``pm_mode`` at release, fence on the level of ``pm_req``.
     - ``reset`` (mid-traffic, mid-fence, access in the first cycle after release)
   * - R7
     - During scan shift the DFI registers shift chain data to the PHY, and tables may hold values below the clamps afterwards.
     - minor
     - Outputs forced quiet while ``scan_en`` is 1, and a reset required after shifting.
     - ``reset`` (scan_en pulse); scan shift simulation
   * - R8
     - Sixteen macros each with its own 6 um channel need 193 um of a 175 um die, and a channel can't hold a window and its hold buffers. Mirrored log macros would face the die edge.
     - serious
     - Facing pairs with one 6 um channel, windows in a band under the row, log macros unrotated.
     - floorplan check in CI; placement density at the first placed run
   * - R9
     - A 30-gate loop at SS takes 1,570 ps in RVT and 1,165 ps in LVT against about 1,030 ps, and DFI registers at the south edge add 65 to 85 um of wire into the select.
     - serious
     - Loop cone in SLVT within the 25% share, DFI registers next to the picker.
     - placed timing record; SLVT share script
   * - R10
     - ICGx1 into 46 flip-flops costs 116 to 177 ps at SS: insertion 341 to 402 ps against 350, gated against free skew 85 to 145 ps against 80.
     - serious
     - ICGx4 or stronger in SLVT, gated branches balanced, budget 275 ps.
     - insertion and skew script on the first clock tree run
   * - R11
     - An outline from the Liberty macro area (82.4 um2) gives 56.8% utilization instead of 54%.
     - minor
     - Area sums use the LEF macro area.
     - utilization in the floorplan check
   * - R12
     - The table left by a swap can be rewritten while bursts from before the swap are in flight, so a rule that reads the old tWTR sees a changed value.
     - minor
     - Configuration writes to that table wait until those bursts are done.
     - ``config`` (write during a re-time)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With tCCD_S 4, row-hit reads in banks 0 and 4 both have their CAS flags set. RD to bank 0 issues in t, bank 4's flag was built without it, and its RD follows in t+1. Two ACTs break tRRD the same way.
     - serious
     - After a RD or WR the pick clears every CAS flag of the channel, and after an ACT every ACT flag, inside the loop.
     - ``hits`` (two hits ready in one cycle, two ACTs ready in one cycle); DFI checker; picker Murphi model without the clear
   * - S2
     - Write-to-precharge is 40 cycles in the old table and 28 in the new. A WR issues at 0 and the tables swap at 4, so a PRE at 28 cuts the write recovery that the device needs until 40. A drain that ends with the write data has the same fault.
     - serious
     - After any swap each PRE waits until the last old write's data has ended plus the larger of the old and new tWR, and a drain waits for tWR too.
     - ``fence``; protocol Murphi model; DFI checker's cross-swap rule
   * - S3
     - Refresh can't be scheduled around the block. An outside agent that precharges and refreshes leaves the scheduler with rows it still thinks open, and the next hit goes to a closed bank.
     - serious
     - A ``pm_req`` for the active state is a refresh hold: drain, precharge every bank, mark all closed, acknowledge, and issue nothing until ``pm_req`` falls.
     - ``fence`` and ``full`` (refresh hold); ``idle_latency`` (closed bank after a hold)
   * - S4
     - Issue resumed one cycle after the swap, before the power manager could switch the device. A RD at the new RL of 12 while the device is still at 20 gets its notice 8 cycles early.
     - serious
     - Issue stays stopped from the swap until ``pm_req`` falls. The power manager switches the device and PHY while ``pm_ack`` is 1.
     - ``fence`` (no command while ``pm_ack`` is 1)
   * - S5
     - The reset synchronizer cleared asynchronously, so a reset arriving just before an edge could leave some bits of a DFI register loaded with a WR and others reset, sending a corrupt command.
     - serious
     - ``rst_n`` is synchronized as data, with no asynchronous clear, and only the synchronizer output resets the block and gates the ports. The clock must run during reset.
     - ``reset``; crossings check at sign-off
   * - S6
     - Writes are reordered, but nothing told the data path which write was issued, so write data sent in request order lands at the wrong address.
     - serious
     - RD and WR carry the 12-bit ID on the DFI port, and the PHY fetches write data by ID.
     - scoreboard (ID checked on every RD and WR)

Found during design
-------------------

These cases were found by the protocol model and by writing the RTL, after both reviews. The specification carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A reset while a change out of PAM3 low power is pending: at release ``pm_mode`` selects NRZ normal, and the refresh hold's PRE comes 29 cycles after the last WR issued before the reset, against the 30 that the device still needs in its old state.
     - serious
     - ``rst_n`` is held low for at least 64 cycles and at least the longest tRC or WL + BL + tWR of any table in use, so every command before the reset has aged out at release.
     - protocol model variant ``protocol_with_reset_before_ack``; ``reset``
   * - D2
     - A reset while the power manager switches the device (``pm_ack`` at 1): ``pm_req`` is still 1 at release, so the block runs a refresh hold and sends PREs during the switch.
     - serious
     - The power manager must not reset the block while ``pm_ack`` is 1 (Integration).
     - protocol model variant ``protocol_with_reset_in_switch``
   * - D3
     - A configuration write to the active table waited for ``pm_idle``, which can't rise while the write itself sits in the decoder, so the port locked up.
     - serious
     - The write waits for empty queues, no burst in flight and no mode change.
     - ``config`` (write to the active table under traffic)

Review of the speed grade plan
------------------------------

One review of the 1,000 MHz grade's plan checked it against the requirements, its locked limits and the released design's specification, interface, bench and worst paths. Its rows are numbered S1 to S5 within this section. The specification's section on the speed grade carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One more register stage on the request path, or readiness built two cycles ahead. With the reset table (tRP 12, tRCD 12), a row-miss read expects PRE, ACT and RD at +5, +17 and +29 after the accept, and six stages give +6, +18 and +30. With tRP = tRCD = 2, two-cycle readiness can't place the ACT before +8 against +7.
     - serious
     - The request path stays 5 stages and readiness keeps its one-cycle lag. The grade is cycle-exact to the ECO database at every port.
     - The locked bench's exact probes (``config``, ``idle_latency``) on the grade's RTL in its sign-off; the lockstep bench against the ECO's RTL; equivalence of the grade's netlist with its RTL
   * - S2
     - A register on ``pm_mode``. The tables load the active mode from the pin in the first cycle after reset, and the decoder's hold of configuration writes compares ``pm_mode`` in the first cycle of ``pm_req``, so a table write could slip past a change that is starting.
     - serious
     - No register on ``pm_mode``. The decoder takes requests and configuration writes apart, which takes the configuration hold off the request take.
     - ``reset`` and ``fence`` of the locked bench on the grade; the directed bench ``sched_mode_write_tb`` (a table write at the head of the decoder in the first and in the second cycle of ``pm_req``)
   * - S3
     - The cell limit of 100,000 lets synthesis reach 150,000 cells by the size ratio, three times the ECO's 50,764.
     - minor
     - Not taken. The synthesis record gives the grade's count against the ECO's, with the added cells by cause.
     - Run 023 (50,764 to 53,000 cells)
   * - S4
     - The die-area goal is a maximum only, so a smaller die, moved pins, another pin order or moved M9 straps pass every locked check, and none fits the 800 MHz block's places.
     - serious
     - ``signoff/sched_1000.toml`` holds pins, pin order, outline and M9 against release 1.1's frozen layout. The grade's flow fixes every signal pin at the frozen layout's shape.
     - The grade's whole sign-off (``frozen``), runs 023 and 024
   * - S5
     - Changes made in place to RTL, SDC, grid or clock scripts change the frozen DEF and with it the ECO's start, so release 1.1 no longer rebuilds.
     - serious
     - The grade's RTL is a patch on a copy after the ECO's, and its constraints and flow settings are files of its own or settings whose defaults leave the frozen build unchanged. ``make signoff`` compares both layouts with release 1.1's digests.
     - ``make layout_digest`` in ``make signoff``, with its bad case (a frozen DEF with one cell moved)

Found during the speed grade work
---------------------------------

These cases were found by the grade's trial layouts, its sign-off, its benches and the reading of its reports.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Setup repair removed the input buffer of ``pm_mode[0]``, which left the port on the logic's pins (trial 1).
     - minor
     - The grade's flow keeps every port buffer of synthesis.
     - ``electrical`` (``port_buffers``) in the grade's sign-off
   * - G2
     - The pin placer places pins by connectivity, and the grade's netlist moved 249 of the 366 signal pins and changed the order of 198 (trial 2).
     - serious
     - Every signal pin is fixed at the layer and shape of the frozen placed layout before the pin placer runs.
     - ``frozen`` (pins, pin order) in the grade's sign-off
   * - G3
     - Mutant 16 of the grade's RTL survived the locked and directed benches: a stuck bit of the SRAM's row in the compare of a refilled entry only matters when a refilled row differs from the open row in that bit alone.
     - minor
     - A lockstep bench drives the grade's and the ECO's RTL with the same traffic, rows that differ in one bit among it, and compares every port in every cycle.
     - ``sched_lockstep_tb`` as an extra bench of the grade
   * - G4
     - A table write held in the decoder leaves it before the notices of the reads ahead of it are sent, against the interface's rule that it waits until no burst is in flight (Interface, Registers). The directed bench sees it in each of its three held cases. The frozen design, the ECO and the grade behave alike.
     - serious
     - Closed by the second ECO, which brings both grades to the interface (Specification, Second ECO). Run 028 finds two causes: ``bursts_done`` lagged the picker and had no tWR term (rows E1 and E2 below), and a write to the active table lost its protection when a re-time swapped that table away (row E5).
     - The directed benches with ``+strict`` in the whole sign-off of ``sched_eco2`` and ``sched_1000_eco2``; ``make eco2-strict-bad`` (they fail on the three released RTLs)
   * - G5
     - The specification, the integration notes and the README said that the drop was judged with each register file at 1.5 mW (1.875 mW for the grade). Sign-off adds that figure to the register file's own Liberty power on the workload (4.4 mW at 1.25 ns, 5.5 mW at 1.0 ns), as its power and IR reports show, so each register file counts 5.9 mW (7.4 mW).
     - minor
     - The documents and the pending row on the macro power give the figures that sign-off uses. The drop is judged at about four times the requirements' macro power, on the safe side.
     - the power reports of runs 022 and 026 (``power/instances.tsv``)
   * - G6
     - On the frozen grid the grade's drop was 2.86% against 3%, with every worst point at a register file: the stacks next to the register files carried about 4 mA each, those over the logic about 0.1 mA (run 024).
     - minor
     - M6 straps added midway, joined through V5 only, and M7 straps along the M9 straps that join their stacks, with no new cut on V7 or V8 (``flow/pdn_1000.tcl``).
     - ``ir`` and ``frozen`` (M8, M9) in the grade's sign-off, run 026

Review of the second ECO plan
-----------------------------

A review of the second ECO's plan, by reading, checked it against the requirements, the interface and the released design's RTL, ECO scripts and directed bench. Its rows are numbered E1 to E4 within this section. The specification's section on the second ECO carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The hold's ``bursts_done`` has no tWR term. In PAM3 normal (WL 10, tWR 12) a WR, then a held write that sets tWR to 2, then a read to another row of the same bank: the PRE behind comes inside the old recovery. A read-only directed bench would pass a read-only fix.
     - serious
     - The status counts a write until its data has ended plus the tWR under which it was issued.
     - Cases 2 and 3 of ``sched_held_write_tb`` with ``+strict`` (the PRE of case 2 came 10 cycles inside the recovery on the released RTL, run 028)
   * - E2
     - The hole is a lone last command. ``busy`` in the cycle after the selection was computed before the command was in it, and the credits reach zero in the second cycle, so the write leaves then.
     - serious
     - The status counts a command from its selection: the credit covers the selection and the next cycle, the command on the DFI the one after.
     - Cases 1, 2 and 3 of ``sched_held_write_tb`` (lone read and lone write), failing on the released RTLs
   * - E3
     - ``pm_idle`` must stay 0 until a read's data has ended and, with a tWR term, rises later after every write, a port change on both grades.
     - serious
     - ``idle`` uses the same status. The integration notes state the later rise after a write.
     - Case 4 of ``sched_held_write_tb``; the locked bench's ``pm_idle`` checks on both new RTLs
   * - E4
     - The netlist patch compares next states over random values. A term added inside the decoder's hold never shows there, since the queues are empty only when sixteen credits are zero.
     - serious
     - The change lives in the fence's status registers. ``u_fence.idle`` is named for the patch, and a patch that finds no changed register fails.
     - The patch reports of runs 029 and 030 (three registers changed, two by random values); ``make eco2-patch-bad``; equivalence in both whole sign-offs

Found during the second ECO
---------------------------

These cases were found by the diagnosis run, the benches, the sign-off of the first layouts and the reading of the patch.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E5
     - A write to the active table is held, a re-time swaps that table away, and ``old_live`` falls once the bursts from before the swap are done. The write is then no longer protected and leaves while the reads ahead are still queued, against the interface's rule that it waits until every queue is empty. The patch with the status alone failed ``sched_mode_write_tb +lead=1 +strict`` in this case.
     - serious
     - ``old_live`` stays 1 while a write to the old table is held.
     - ``sched_mode_write_tb +lead=1 +strict`` (active table, re-time) on both new RTLs
   * - E6
     - The new cones of the first patch read ``pm_req`` and ``pm_mode`` straight from the port nets, beside the port buffers, which sign-off's ``electrical`` check refused.
     - minor
     - The netlist patch connects an input port's logic behind its buffer, as the start layout does.
     - ``electrical`` (``port_buffers``) in both whole sign-offs
   * - E7
     - The reference model counted a read until its notice only, 3 cycles before its data ends, and took every write's tWR from the table in force when it was asked.
     - minor
     - ``eco2/model.patch``: a read counts until its data ends and a write keeps the tWR under which it was issued.
     - The model's unit tests, of which six fail on the unpatched model
   * - E8
     - Mutant 8 of ``sched_eco2`` (the WR term of one channel's DFI status stuck at 0) survived: the held-write bench used channel 0 only.
     - minor
     - Case 7 of ``sched_held_write_tb`` repeats the lone write on channels 1 to 3.
     - The mutants of the final whole sign-offs
   * - E9
     - Mutant 9 of ``sched_eco2`` (``wait_count != 1`` in place of ``!= 0`` in the fence's settling state, in the logic of ``issue_en``) survived. No bench checked the fence's latency.
     - minor
     - Case 8 of ``sched_held_write_tb`` checks the latency that the specification gives (16 cycles for a re-time and 17 for a drain on a quiet block), and fails on a copy with the settling condition changed in the fence's state logic. The mutant itself still survives: it changes the condition only in the logic of ``issue_en``, which every branch of the settling state leaves as it is, so we found no input that it changes. Sign-off's proof did not decide it.
     - Case 8 on a mutated copy (run 029); a listed survivor


Review of the compact derivative plan
-------------------------------------

A review of the compact block's plan, by reading, checked it against the requirements, its locked limits and the released design's floorplan, grid, clock and pin scripts, run records and sign-off configurations. Its rows are numbered C1 to C4 within this section. The specification's section on the compact block carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan put the request pins in the gap between the two middle slices' macro rows. In the compact die that gap is about 7.5 um, under two M5 tracks for 98 pins, and a pin placer left to pack them picks its own order.
     - serious
     - Every signal pin keeps its frozen place scaled by 0.893782, on the nearest track and at least two tracks from its neighbour, fixed before the pin placer runs (``flow/pins_compact.tcl``). The request pins span 70.9 to 115.6 um, over the rows of slices 1 and 2; 198 pins moved on by at most 0.34 um to keep the two tracks.
     - ``frozen`` (``pin_order``) of the compact whole sign-off and the floorplan check's pin edges (run 033); the placement picture of run 032
   * - C2
     - The plan made the pin-order comparison a project check against release 1.3's layout, which duplicates sign-off's own comparison and reads a layout that CI does not build.
     - serious
     - ``signoff/sched_compact.toml`` has a ``[frozen]`` table against the frozen layout with keep ``pin_order`` only. The project's floorplan check holds the 2:1 ratio and the pin edges on the placed database that CI builds.
     - ``frozen`` of the compact whole sign-off: pin order unchanged across the two outlines (run 033); ``make compact-check-floorplan-bad`` refuses a die 2.7 um taller for its ratio
   * - C3
     - The plan called the wiring roomy. The same cells go into 25% less free area, at a uniform density of about 65% against the released 49%, and the tightest spot was estimated to rise from 83% to about 96%.
     - serious
     - A placed and globally routed trial came first, with a placement density of 0.70 above the uniform 65.3% and its pass figures written before the run (no overflow, tightest spot at most 90%, setup within 5% of the period).
     - Run 032, trial 1: no overflow, tightest spot 88%, setup +98.3 ps at global route. The estimate of 96% was pessimistic; the fullest windows lie over the queue macros, not in the window bands.
   * - C4
     - The plan expected the drop to grow with the smaller die and proposed the grade's M6 and M7 straps, which would take tracks from the congested window bands.
     - serious
     - The first drop map decides; strengthen first by V7 and V8 cuts beside the register files, and only then by M6 or M7 straps.
     - The compact whole sign-off's ``ir`` (run 033): 2.23% on VDD and 2.20% on VSS with the released grid, the worst points at register files' supply pins; no strengthening was needed (``runs/sched_compact_drop.png``)

Found during the compact block's layout
---------------------------------------

This case was found by the project's clock report on the first routed layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C5
     - In the compact block's shorter tree the registers' clock pins ended at 208.2 ps at SS, but the register files, whose buffers hang on the net above the nearest leaf buffer, at up to 221.8 ps, and the earliest clock gate copy at 142.5 ps: a skew of 79.3 ps against the 80 ps limit, where the released block kept 9.8 ps.
     - minor
     - In the compact block only, each register file's clock buffer hangs one level higher in the register tree (``flow/clock_repair_compact.tcl``), which puts the register files at 176.5 to 203.3 ps, inside the registers' spread. The other levels keep their hook, so their layouts are unchanged.
     - ``make compact-clock_report``: 70.7 ps of skew at SS (run 033)

Spare cells and the metal-only ECO
----------------------------------

A review of the spare-cell and metal-only ECO plan, by reading, checked it against the requirements, the released design's interface, RTL, bench and flow hooks and the sign-off command's notes, for faults in operation, at limits and mode changes, and against the budgets. Its rows are numbered M1 to M5 within this section. The specification's sections on spare cells and on the metal-only ECO carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The locked bench's policy checker judges a PRE ready from the active table's tRAS and the tWR hold only, and is muted for 3 cycles after ``pm_ack`` falls. After a re-time from PAM3 low power (tRAS 32) with misses queued, issue resumes about 17 cycles after the swap, so for about 12 cycles the checker would take a held PRE as ready and fail with "no command while ... was ready". The plan's worked case was also loose: the fence resumes 19 cycles after it samples ``pm_req``, so release 1.4 breaks the rule only when ``pm_req`` comes within a few cycles of the ACT.
     - serious
     - ``meco/bench.patch`` teaches the checker the rule (a PRE floor per bank from the table of its ACT, readiness as the RTL's hold gives it), as the ECO's patch did for tWTR_L. The worked cases give exact cycles, with ``pm_req`` one cycle after the ACT, and a configured tRAS of 64 widens the window.
     - The level's ``bench`` group: the locked bench with the patch on the new RTL (run 037); ``make meco-strict`` passes on the new RTL and ``make meco-strict-bad`` fails release 1.4's RTL on 7 early PREs (run 037); the interface's worked cases
   * - M2
     - A hold placed in the picker's ``pre_ok_channel`` changes the next state of ``ready_urgent``, ``ready_other`` and ``ready_hold``, 160 registers in all, whose fan-in cones are about 8,000 cells of types outside any spare mix: no spare set can carry that patch.
     - serious
     - The change enters through the next state of the registered tRAS threshold in ``u_tables`` (``timing.tras``). The cone is synthesized with the spare types only and its need stated.
     - The mapping log of run 037: 8 registers changed, 25 added, 182 gates and 19 buffers on 226 spares, the farthest 34.3 um; ``equivalence`` of the level's sign-off against the patched RTL's synthesis (run 037)
   * - M3
     - The plan set dont_touch on whole spare modules and placed them after global placement. A dont_touch spare flip-flop stops the clock tree builder, and the scan stitch runs in the global placement hook, so the spare flip-flops would fall outside the chains and the floorplan check would fail.
     - serious
     - Spare flip-flops carry no dont_touch and are inserted in the placement hook before the stitch (``flow/spares.tcl``); they leave the clock net until the tree is built and are hung on the nearest leaf after it. Only the gates and tie cells are dont_touch. The chain lengths of the checks follow (688 to 689).
     - The floorplan and scan check and scan shift on the spare-cell layout and on the ECO layout (runs 036 and 037)
   * - M4
     - M6 to M9 can't be kept by rerouting only the touched nets in the routed database: the router moves neighbours and the clock trunk whatever their wire type, and lowering the top layer on a routed database stops at old guides.
     - serious
     - Route by the method of the sign-off command's notes from the start: untouched nets special in a scratch session from the DEF, only the changed nets routed up to M5, their wiring spliced in. The per-layer GDS compare has a pass figure, and fillers are never removed or refilled.
     - ``frozen`` (base_layers, layers) of the level's sign-off; ``make meco-masks``: 9 layers differ, M1 to M5 and V1 to V4, within the pass figure; ``make meco-masks-bad`` refuses a copy with one cell moved (run 037)
   * - M5
     - A second swap overwrote the first swap's hold: PAM3 low power with tRAS configured to 64, an ACT in T, a drain to PAM3 normal and an immediate re-time to NRZ normal reload the latch with 28, so the PRE would be allowed about T+55 against T+64.
     - serious
     - The rule follows the table of the ACT; at each swap the hold loads the larger of what it holds and the old table's tRAS, for the held value and for the count.
     - Case 5 of ``make meco-strict``: PRE at T+64 on the new RTL, T+42 on release 1.4's (run 037); the form bench's 798 back-to-back swaps (run 037)

Found during the spare-cell layout and the ECO
----------------------------------------------

These cases were found by the ECO's mapping and the flow's timing reports.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M6
     - Under the first spare rule (82 modules of 13 cells on a 17.28 by 8.64 um grid) the cone could not be mapped within 50 um, and mapped within 80 um it missed setup by 1,068 ps at SS: with one AO22x1 per module a byte-wide select spans eight modules, so each gate of a 14 to 20 deep chain drives a wire across a module pitch. A grid twice as dense still missed by 380 to 442 ps.
     - serious
     - The rule is revised in general terms (Specification, Spare cells): 36 modules of 55 cells on a 17.28 by 17.28 um grid, four flip-flops and fifty gates each in the shares of the block's own logic, so that a chain stays inside a module. The compact block was laid out again with it before its base layers were released.
     - Run 035 (the trials); the spare-cell layout's sign-off (run 036); the ECO closes with setup +150 ps at the finish corner and the level's ``slack`` (run 037)
   * - M7
     - Synthesis sees no wires, so its cone let x1 gates drive up to 11 pins spread over several modules, and the first layout on the revised rule had 44 slew violations against the library's 320 ps.
     - serious
     - The mapping puts spare buffers on every net that drives more than four pins of the cone, the pins on the longest chains kept on the net, and weights the refinement towards those chains.
     - Run 035: 19 buffers, no slew, capacitance or fan-out violation; the level's ``electrical`` items (run 037)
   * - M8
     - The threshold register's outputs are wired on M6 and above, so a cone that reads them would need M6 and its vias, and the direct form of the hold reads the active table's select, which arrives late, in its compare for the count.
     - minor
     - The hold takes its held value from the threshold's next state at the swap and its count from registers in the cycle after (Specification, The change); the timing tables unit is shown equal to the direct form by the form bench.
     - ``make meco-form`` and ``make meco-form-bad`` (run 037)

Found in the fence and the pickers after release 1.5
----------------------------------------------------

These cases were found in the RTL of ``sched_compact_meco`` and ``sched_1000_eco2`` and are the same in every level, since the causes are in the units that all levels share. The fix is in ``sched_1000`` and in the levels built on the second ECO (Specification, Bursts across swaps). ``sched`` and ``sched_eco`` keep the three faults, since the frozen design's RTL stays as it is and the ECO's budget cannot carry the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - PAM3 normal with WL 24 and tWR 30, a WR in T, a re-time to NRZ normal from T+1 with a WR to another bank group of the channel accepted in it and issued in T+22 under NRZ's WL 8 and tWR 10, then a drain: each new RD or WR reloaded the channel's burst and recovery counts from the table in force, so the drain acknowledged in T+53, inside the first write's recovery to T+58, and ``pm_idle`` rose in T+46.
     - serious
     - Each channel keeps the later of what is left and the new command's end, for its read data, its write data and its write recovery.
     - Case 1 of ``sched_swap_bursts_tb`` (``pm_ack`` in T+67, ``pm_idle`` from T+58 on the fixed RTL, from the data's end in T+34 on ``sched_1000`` with ``+idle_rule=data``, since that level has no second ECO; also with WL 60 and tWR 100)
   * - B2
     - A WR under PAM3 normal with WL 30, then two re-times: the second swap counted the write's end with NRZ's WL and replaced the first swap's holds, so a RD came 8 cycles after the write's data end against the larger tWTR_L of 20, and a miss's PRE 9 cycles after it against the tWR hold of 12. With a drain after the re-time the RD came 21 cycles inside the hold.
     - serious
     - The holds are per channel and start from the channel's burst ends, each counted with the RL or WL it was issued under, and a running hold that ends later is kept at a later swap.
     - Case 2 of ``sched_swap_bursts_tb`` (two re-times, the variant with WL 120 and 60, and a re-time then a drain)
   * - B3
     - The table that the last swap left stayed protected until no channel was busy or recovering, so under steady traffic a write to it, 30 cycles after every burst from before the swap had ended, waited until every queue drained, and the read behind it had its first command 29 to 170 cycles late.
     - minor
     - The left table stays protected while a burst issued before the swap is in flight on some channel, and, in the levels with the second ECO, while a write to it is held (E5).
     - Case 3 of ``sched_swap_bursts_tb`` (the write passes in its 3 decoder cycles, the read behind it issues in W+8)
   * - B4
     - The holds started in the cycle after the fence's load, from a sum, a compare and a choice in one cycle: synthesis put the longest path of the 800 MHz block from a burst end to a hold, 6 ps short of the clock by its estimate, and the 1,000 MHz grade further.
     - serious
     - The sums are registered in the cycle of the load and the holds start in the next, with terms one lower, so every hold keeps its cycle.
     - The directed benches give the same cycles as before the fix; ``slack`` of the four levels' sign-offs (run 039)
   * - B5
     - With the two-cycle start, the channels' status of bursts from before the swap was loaded one cycle after the fence can be back in its idle state: a write to the left table left the decoder 19 cycles before the burst ahead had ended (case 6 of ``sched_held_write_tb``).
     - serious
     - Each channel reports bursts from before the swap from the fence's load until its own count is loaded.
     - Case 6 of ``sched_held_write_tb`` with ``+strict``
   * - B6
     - On the spare-cell layout with the fix, the metal-only ECO's cone reads one net 19 times, more than one level of spare buffers at a fan-out of 4 carries, and the mapping refused it. With a second level of buffers the level missed setup at SS by 56 ps, with 8 spare-buffer inputs over the slew limit: the whole-block synthesis had built the cone at the block's clock without the layout's arrival times, with 15 gates behind the late table select, and the buffers, two in each module, came from up to 39 um away.
     - serious
     - The cone is built again on its own for delay from its inputs' arrival times on the start layout, and checked against the patched synthesis by simulation before it is mapped. Fan-out is split by the readers' places, with copies of the driving gate or buffers next to each group, and a routed net whose readers spread far gets one buffer beside its driver (Specification, Mapping onto spares).
     - ``make meco-map-bad``; the level's ``slack`` and ``electrical`` items (run 043: +139.3 ps, no slew over)
   * - B7
     - The spare mapping gave another map from the same cone, arrival times and layout under another Python version (12 modules under 3.11, 10 under 3.13), since the two interpreters sum floats differently and the refinement's swaps compare those sums. So ``sched_compact_meco`` did not rebuild byte for byte.
     - minor
     - The refinement and the centroids sum with exact rounding (``math.fsum``).
     - Run 043: both interpreters write the same edits, and the level's DEF equals that of a clean clone
