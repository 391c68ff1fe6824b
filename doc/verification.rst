Verification plan
=================

The block is tested at its pins by one self-checking testbench, ``sched_tb``, written from the interface document alone. It runs in Verilator, as the sign-off command runs it, and in the simulator's four-state mode for the reset check.

Checkers
--------

Every run carries the same checkers, so every rule is checked under every stimulus:

- a DFI protocol checker per channel, with a device model that is not reset with the block. It checks every timing rule of the table in force, the rules across a table swap, the data-bus occupancy of every burst, ACT only to closed banks, RD and WR only to the open row, and PRE only to an open bank or one whose row is unknown after reset;
- a notice checker: one notice per RD in cycle T + RL, with its ID and bank, in order, and ``ntc_data`` at 0 when its valid bit is 0;
- a scoreboard: every accepted read and write is issued exactly once with its ID, bank, row and column, commands to one address issue in port order, and nothing is issued that was not requested;
- port rules: outputs quiet during reset and while ``scan_en`` is 1, no command while issue is stopped by a mode change or while ``pm_ack`` is 1, the sequence-span bound and the ``pm_idle`` rule.
- a picker policy checker, which models each queue's window from the pins as its WINDOW_DEPTH oldest unissued requests and flags a PRE while a non-blocked hit waits on the bank, a command chosen over a certainly ready entry of a higher class or an older one of the same class, an idle cycle with such an entry ready, and a column command for an entry outside the window. It allows the slack stated in the bench (8 cycles for an entry to reach the picker), and is off during mode changes, after configuration packets until ``pm_idle`` rises, and near full queues.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``workload``
     - The sustained workload below. Prints ``FIGURE column_fill_pct``.
   * - ``idle_latency``
     - Single requests to idle channels. Prints ``FIGURE idle_latency_cycles`` (the worst case).
   * - ``hits``
     - Row hits and conflicts with urgent QoS, with the directed cases of findings R1 and S1.
   * - ``same_address``
     - Read and write order to one address, including finding R3.
   * - ``full``
     - Every queue full, the read log full and the sequence-span stop.
   * - ``config``
     - Configuration writes, below the clamps, to active and inactive tables, and during a re-time.
   * - ``fence``
     - PAM3 to NRZ and back with RL shortening and lengthening, normal to low power, and a refresh hold, all under load.
   * - ``reset``
     - Reset in mid-traffic and mid-fence, an access in the first cycle after release, and a scan enable pulse.
   * - ``random``
     - Random mixes with two seeds.
   * - ``policy``
     - Directed picker cases on every channel: a miss behind row hits that must turn urgent at its QoS bound, a plain miss held back by a waiting hit while an urgent miss takes another bank of the group, a RD at exactly tRCD among ACTs to other banks, and two entries that enter the windows of two queues in one cycle.

ECO bench
---------

The ECO's bench is the bench above with the revised re-time rule in the DFI checker and one more run. It is a patch in ``eco/``, applied with the RTL patch to copies of the sources, and the ECO's sign-off runs it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
   * - ``erratum``
     - On every channel, four writes to bank group 0 and reads behind them, mostly to the other bank groups, with a re-time raised as soon as the writes have issued, and a write and two reads accepted during it. Three cases: PAM3 to NRZ with tWTR_L 8 to 40, PAM3 to NRZ with 40 to 6, and NRZ to PAM3 with 6 to 40. Each case must give a RD on every channel that is checked against a hold still running at the swap, within 2 cycles of its bound.

The DFI checker holds every RD after a re-time to the larger tWTR_L of the two tables, counted from the end of the last write burst issued before the swap. ``make eco-bench-frozen-rtl`` runs the erratum run on the frozen RTL and passes only if it fails there, which it does in its first case. The fence run fails on the frozen RTL under the revised checker too, because the reset tables have the shorter tWTR_L in NRZ.

Weaknesses of the ECO bench:

- The erratum run allows a RD up to 2 cycles after the hold's bound, where the interface gives one cycle (Interface, Mode changes and refresh hold). Both RTLs issue it one cycle after the bound (12 of 12 in the erratum run).
- The reference model also applies the new table's WL + BL + tWTR rule to writes issued before the swap, where the checker uses the hold alone. The specification's "all other timers compare against the new table" allows either reading, and the two differ only when NRZ to PAM3 lengthens WL.
- The counts are one RD per channel and re-time, so they are small.

Scan of the ECO's registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench runs on the RTL, which has no scan, so the ECO's scan stitching is covered by the project's own checks on the ECO's final netlist and layout, and by the ECO's sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
   * - ``make scan_shift`` on the ECO netlist
     - Traces every chain from ``scan_in[c]`` to ``scan_out[c]`` through buffers and inverters, holds the chains to the ECO's lengths and lets only the reset synchronizer's two registers stay outside them. A random stream is then shifted through all 16 chains at the shift clock, and each ``scan_out`` must repeat it after its chain's length with the chain's inversion, while the DFI, notice, ``req_ready`` and ``pm_ack`` outputs stay quiet.
   * - ``make eco_scan_shift_bad``
     - Three netlists made from the ECO's: one added register's SI left open, the SI nets of the first and last added registers exchanged, and one added register without scan pins. The trace must refuse each.
   * - ``make eco_check_floorplan``, ``make eco_check_floorplan_bad``
     - The ECO layout's 16 chains, their lengths and the rule that every register but the reset synchronizer's is a scan flip-flop. The ECO layout held to the frozen lengths must be refused.
   * - ECO sign-off
     - Setup and hold on the changed SI nets in both modes at the slow and fast corners, the ``[frozen]`` table, and equivalence with ``scan_en`` held at 0.

The shift simulation checks shifting only. Capture through the new compare into the fence's ``rd_after_wr`` hold, and the stuck-at coverage of the added registers and their fan-in, need test patterns, which this project does not generate.

Speed grade
-----------

The 1,000 MHz grade has the ECO's function with the burst fix, cycle for cycle, so the locked bench with the ECO's patch runs on the grade's RTL unchanged, with its exact probes (the first command 5 cycles after the accept on an idle channel, the PRE, ACT and RD cycles of ``config``). Two benches of their own and the swap bench (see Bursts across swaps) run beside it as extra benches of ``signoff/sched_1000.toml``, in coverage and mutants. All three were written from the interface specification, not from the RTL. The sign-off counts extra benches only outside a release, so at a release the grade's mutant score is the locked bench's alone.

.. list-table::
   :header-rows: 1

   * - Bench
     - What it covers
   * - ``tests/bench/sched_mode_write_tb.sv``
     - A table write at the head of the decoder in the first cycle in which ``pm_req`` is sampled 1 (``+lead=1``), or in the second (``+lead=0``): to the requested table during a re-time, to the active table during a refresh hold and a re-time, to an unused table during a drain, and to the requested table alone, with reads ahead of and behind the write and one in the same cycle. It checks the stop, ``pm_ack``, the resume, the notices, the same-bank rules, ``pm_idle`` and that the new value shows only in commands after the write has left the decoder. It was written from the interface specification, and fails on a decoder copy whose hold sees the fence one cycle late.
   * - ``tests/bench/sched_lockstep_tb.sv``
     - The grade's RTL and the ECO's with the burst fix (``bursts/grade.patch``) side by side, the ECO's changed modules renamed (``tests/bench/rename_reference.py``), driven by the same random traffic and compared at every port in every cycle from reset. Per channel and bank it draws four rows, two of them differing from the others in row bit 12 alone, and it loads single bank groups deep so that entries refill from the SRAMs. It also writes legal timing tables, changes modes and resets once in the middle of the run. About 20,000 cycles and 2,700 to 3,000 packets per seed, seeds 1 and 2. It kills mutant 16 of the grade's draw, and fails on a decoder copy with one more bubble cycle after a table write.

The directed bench finds that a held write leaves the decoder before the notices of the reads ahead of it are sent, in each of its three held cases and on the frozen, ECO and grade RTL alike. The interface asks it to wait until no burst is in flight (Interface, Registers). The bench prints a note in the released levels' sign-off runs. The second ECO closes this (below).

Second ECO
----------

The two new RTLs (``build/eco2/src``, ``build/s1000_eco2/src``) run the locked bench unchanged, and beside it, as extra benches of ``signoff/sched_eco2.toml`` and ``signoff/sched_1000_eco2.toml``, the table-write bench and the held-write bench, both with ``+strict``. The grade's configuration also runs the lockstep bench, with the 800 MHz second ECO's changed modules as its reference, so the two new RTLs are compared at every port in every cycle.

``tests/bench/sched_held_write_tb.sv`` was written from the interface specification. Each case starts on a quiet block, and every check but the early release fails in both modes.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - 1
     - A lone read on channel 0, then a write to the active table and a request behind it. The write may not leave before the read's notice has been sent and its data has ended.
   * - 2
     - A lone write in PAM3 normal (WL 10, tWR 12), a held write that sets tWR to 2, and a read to another row of the same bank, whose PRE must meet the old recovery.
   * - 3
     - The same with a held write that changes WL, and a write and a read behind it to the same bank.
   * - 4
     - ``pm_idle`` after a lone write: 0 until the write's data has ended plus tWR, and 1 within 4 cycles after.
   * - 5
     - A drain right after a lone write: ``pm_ack`` may not rise before the write's recovery has ended.
   * - 6
     - A write to the table that a re-time has just left, while a write from before the swap is still in flight, held until that write's recovery has ended.
   * - 7
     - Case 2 on channels 1, 2 and 3.
   * - 8
     - The fence's latency on a quiet block: ``pm_ack`` 16 cycles after ``pm_req`` is first sampled for a re-time, and 17 for a drain (Specification, Second ECO).

``make eco2-strict`` runs both directed benches with ``+strict`` on both new RTLs, and they pass. ``make eco2-strict-bad`` runs them on the frozen, ECO and grade RTL, with and without ``+strict``: every run must pass without it, and on each RTL some run must fail with it, so that only an early release can fail them. The held-write bench counts 14 early releases on each released RTL, and the table-write bench 3 (``+lead=1``) and 2 (``+lead=0``). ``make eco2-diagnosis`` repeats them with ``tests/bench/hold_trace.sv`` bound into the decoder and the fence, which prints the terms of the hold when a held write leaves (run 028). The trace reads internal signals and is not part of sign-off.

Bursts across swaps
-------------------

``tests/bench/sched_swap_bursts_tb.sv`` was written from the interface specification. It drives the block at its pins and checks every DFI command, notice and ``pm_idle`` cycle against the timing rules and the holds of each swap, and each case against its bound:

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - 1
     - PAM3 normal with WL 24 and tWR 30 (and again with WL 60 and tWR 100), a WR in T, a re-time to NRZ normal with a WR to another bank group accepted during it, then a drain: ``pm_ack`` no earlier than 9 cycles after the first write's recovery has ended, and ``pm_idle`` 0 until then and 1 within 4 cycles after, in a run without the drain.
   * - 2
     - A WR under PAM3 normal with WL 30, then two re-times (and again with WL 120 and 60, tWTR_L 40), or a re-time and a drain, with a hit and a miss accepted during the second change: the hit's RD no earlier than one cycle after the write's data end plus the larger tWTR_L, the miss's PRE no earlier than one cycle after it plus the larger tWR.
   * - 3
     - A read every 5 cycles to open rows of one channel across a re-time, then, 30 cycles after every burst from before the swap has ended, a write to the left table and a read to another channel: the write leaves in its 3 decoder cycles and the read's first command comes in W+8.
   * - 4
     - On each channel in turn, PAM3 normal with WL 30 and NRZ normal with tWTR_L 240, a WR and a re-time, then a reset of 64 cycles while the RD hold still runs (to R+189 after the release R), with a RD offered during the reset: the RD is accepted in R, its PRE comes tRAS after the release (R+24), and the ACT and RD at the reset table's tRP and tRCD after it (R+44). During the reset the bench holds every output quiet.

The extra benches of ``sched_1000``, ``sched_eco2``, ``sched_1000_eco2``, ``sched_compact`` and ``sched_compact_meco`` run it. ``sched_1000`` has no second ECO, so its run takes ``+idle_rule=data``, with which case 1 holds ``pm_idle`` to the end of both writes' data instead of the first write's recovery; every other check stays. ``make swap-bench`` runs it on the four RTLs of those levels, where it must pass, and ``make swap-bench-bad`` on the frozen and ECO RTLs and on the grade's sources without the fix (``build/s1000/base``, with ``+idle_rule=data``), which keep the faults, where each run must fail cases 1, 2 and 3.

Weaknesses of the bench:

- Each bound is checked as the earliest cycle allowed. The cycles seen on the fixed RTL equal the bounds, one cycle after each hold's bound as the interface gives it, but a later release would pass.
- Case 3's stream is light (a read every 5 cycles), so it shows the left table held 29 cycles, not the 170 of a heavier stream.
- Under ``+idle_rule=data`` the ``pm_idle`` check of case 1 passes on the grade's sources without the fix too, whose ``pm_idle`` rises in the same cycles, so there only the drain's ``pm_ack`` shows fault B1. The check was seen to fail on a copy of the fixed grade with ``pm_idle`` taken from the decoder alone, outside the build.
- tRAS is checked against the active table's only.
- Mutants 15 and 16 of the draws of the levels with the fix survive case 4, as no bench can kill them (Proof of the hold_start mutants, below). Case 4 fails on a copy whose whole reset branch of the hold registers is removed.
- The held-write bench accepts the request behind a held write from the seventh cycle after no burst is in flight, where the interface gives the ninth, so it would miss a regression of one or two cycles.

Proof of the hold_start mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 15 and 16 remove only the reset of a picker's ``hold_start``, which then takes ``hold_load`` in reset too. ``make hold-start-proof`` proves with SymbiYosys, by k-induction on a miter of the picker and its mutant, that no output of the picker shows the change when every reset lasts at least two cycles, as the interface's 64 do. It runs on the 800 MHz sources and on the grade's, and the pickers, channels and fences of all five levels with the fix are among those two sets. The miter assumes that ``hold_load`` is 0 in a cycle after a reset cycle, which is proved on the fence and on the channel register that drives the picker. Induction closes only with the two copies' registers asserted equal as well.

``make hold-start-proof-bad`` must end in a counterexample at the pins in two cases: the mutant also loses the reset of ``rd_hold`` (a RD in cycle 3 that the mutant holds back), and a reset may last one cycle (the mutant's ``old_busy`` rises two cycles later). CI runs both, in 24 s and 44 s here. An error, a time-out or an undecided proof fails either target. The proof covers the RTL, not the netlists, and does not compare the outputs of the first two cycles after power-up.

Compact block
-------------

``sched_compact`` is built from the second ECO's 800 MHz sources (``build/eco2/src``), so ``signoff/sched_compact.toml`` runs the same locked bench and the same two strict directed benches as ``signoff/sched_eco2.toml``, with coverage and mutants, on its own whole sign-off. The gate-level simulation, equivalence and RTL checks of that sign-off run on the compact block's own netlist. The project's own checks of ``sched`` run on its final layout with its chain lengths (``make compact-own-checks``): clock report, floorplan and scan check, scan shift through all 16 chains, the four-state reset run, the SLVT share and the stand-alone SDC check. The floorplan check's bad case for this block is a copy of its floorplan with the die 2.7 um taller, which the check must refuse for its ratio (``make compact-check-floorplan-bad``). CI places the block and runs its floorplan check and that bad case.

Metal-only ECO
--------------

``sched_compact_meco`` runs on the metal-only ECO's sources (``build/meco/src``: the second ECO's 800 MHz sources with ``meco/rtl.patch``, ``meco/model.patch`` and ``meco/bench.patch``). Its whole sign-off (``signoff/sched_compact_meco.toml``) runs the locked bench with the patched policy checker, the second ECO's two strict directed benches and the tRAS hold bench with ``+strict``, with coverage and mutants on the new RTL; its gate-level simulation and equivalence run on the ECO's own netlist against the patched RTL's synthesis.

- The patched policy checker holds every PRE to a floor per bank, the tRAS of the table in force at that bank's ACT and the active table's tRAS, and takes a PRE as ready only once the RTL's single held value allows it, as the ECO's patch did for tWTR_L.
- The tRAS hold bench (``tests/bench/sched_tras_hold_tb.sv``) drives the block at its pins and checks at the DFI ports every PRE against the tRAS of its ACT's table; with ``+strict`` an early PRE fails it. Its six cases are those of the interface's worked cases (Interface, tRAS across a swap) on channels 0 to 3, and with ``+strict`` it checks the exact cycle of each PRE to a row opened before the swap, and that each PRE to a row opened during the hold comes no later than the hold's end. ``make meco-strict`` passes on the new RTL; ``make meco-strict-bad`` runs it on release 1.4's RTL, where it must fail with ``+strict`` on early PREs and pass without it, so that only the rule can fail it there.
- The form bench (``tests/bench/sched_tras_form_tb.sv``, ``make meco-form``) drives the timing tables unit alone at random for 200,000 cycles and compares the threshold with the rule's direct form in every cycle. It drives ``swap`` directly, so it reaches back-to-back swaps, which the fence never makes (its swaps are at least 16 cycles apart), and configuration writes to the active table during a hold, which no pin-level bench makes. ``make meco-form-bad`` runs it on release 1.4's unit, which must differ.
- The reference model's tests (``make meco-model-test``) include the checker's and the model's cases of the rule: a re-time, two swaps, an ACT between swaps, NRZ to PAM3, a bank opened in the hold and a second swap in the hold.
- The cone that is built again for delay is mapped only when it computes every changed register's next state as the patched synthesis does, on 16,384 random input values; ``make meco-map-bad`` turns one NAND2 of that build into a NOR2, and the mapping must refuse it. This is a screen before the edits, not a proof: sign-off's equivalence of the final netlist is the proof.
- The project's own checks run on the ECO's final layout (``make meco-check-NAME``), with the mask compare and its bad case (``make meco-masks``, ``make meco-masks-bad``).
- CI runs the level's function (``make meco-function``: the locked bench with the patch and the three strict benches), the tRAS hold bench and its bad case, the form bench and its bad case, and the model's tests.

Not checked: the directed bench opens rows during a hold on at most two channels at once and under the reset and the two configured tables only; a PRE to a row opened in the hold is bounded from above by the hold's end, not checked for its exact cycle; and the form bench's reference reads the unit's own table select (``active_next``), so a fault in that select is left to the pin-level benches.

Sustained workload
------------------

The workload defines the throughput figure. The NoC offers a request in every cycle:

1. a sequential read stream of 2,048 requests from address 0 upward in 32-byte steps;
2. a sequential write stream of 1,024 requests from 0x0100_0000 upward;
3. 16 blocks of 128 sequential requests (4 KB) at random 4 KB-aligned addresses, each block all reads with probability 3/4 and all writes otherwise, with QoS 0 or 1.

The column fill is the number of RD and WR commands on the four channels from the cycle the first workload request is accepted to the cycle the last is accepted, divided by the slots that the active table allows in that window (4 x cycles / tCCD_S).
The specification's limit is 85%.

Mutation and coverage
---------------------

The whole sign-off run 013 drew 30 mutants over all modules and 20 in control logic, and the bench then caught 26 and 17 of them (bars 26 and 14), with coverage above 90% of lines and branches. Its survivors were answered with the policy checker and the ``policy`` run, and a run of the function checks afterwards caught 29 of 30 and 20 of 20, with 100% of lines and 99.1% of branches covered.

The one survivor left shortens the fence's settling wait after ``pm_req`` by one cycle. Its only effect at the pins is that ``pm_ack`` rises one cycle earlier, which the interface leaves free, and commands stop more than 10 cycles before either acknowledge. For the second ECO the specification gives the fence's latency on a quiet block, and case 8 of the held-write bench checks it. It fails on a copy whose settling wait is one cycle shorter. Sign-off's draw for ``sched_eco2`` changes the same condition only in the logic of ``issue_en``, which the settling state never assigns, and that mutant survives every bench (Design review, E9).

Readings the bench makes
------------------------

- The policy checker waits 8 cycles for an entry to reach the picker after it enters its window, and takes urgency as possible or certain within the QoS bound's range, so a picker that ignored a new entry for up to 3 cycles would pass.
- Mutants 7 (age of two same-cycle window entries) and 14 (an urgent miss freeing another bank's PRE) are caught only in rounds of the directed cases whose timing lines the fault up.
- The bench has no model of the picker's exact choices beyond these rules, and liveness is checked by time-outs of 20,000 cycles.
