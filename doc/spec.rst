Specification
=============

The block is the command scheduler for one GDDR7 device. It takes read and write requests from the NoC, sorts them into one queue per bank group, and issues ACT, RD, WR and PRE on four channel command ports so that the device's timing rules hold and open rows are reused.
It is one flat level, the module ``sched``, in ASAP7 at 800 MHz, with all 20 SRAM macros placed in it. The accelerator carries eight instances, one per device.

What is seen at the pins is specified in the interface document (Interface). This document gives the structure, the floorplan, the clocking and the budgets that the implementation follows.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Count
     - Holds
   * - Request decoder
     - ``u_decode``
     - 1
     - Skid buffer of 2 entries, op decode, address map, sequence counters, queue credits, configuration writes
   * - Command queue
     - ``u_chan[c].u_queue[g]``
     - 16
     - One 32x46 SRAM as a FIFO, and a window of ``WINDOW_DEPTH`` entries in flip-flops
   * - Bank state
     - ``u_chan[c].u_banks``
     - 4
     - Open flag, open row and elapsed-cycle timers of 16 banks
   * - Picker
     - ``u_chan[c].u_picker``
     - 4
     - Readiness flags, age matrix, command select, channel timers, DFI output register
   * - Timing tables
     - ``u_tables``
     - 1
     - Four states (PAM3 and NRZ, normal and low power) of 16 parameters, and the mode registers
   * - Mode fence
     - ``u_fence``
     - 1
     - Power manager handshake, stop, drain or re-time, refresh hold, table swap, and the end of the last burst before a swap
   * - Read log
     - ``u_chan[c].u_log``
     - 4
     - One 32x46 SRAM of issued reads (ID, bank, due cycle), head prefetch, notice registers

``u_chan[c]`` is the per-channel module ``sched_channel``. The SRAMs sit behind the wrapper ``sram_1r1w_32x46``, the clock gates behind ``clock_gate`` and the reset synchronizer is ``reset_sync``.

A queue entry is 46 bits: bank 2, row 15, column 6, ID 12, write 1, QoS 2 and an 8-bit sequence number.
``WINDOW_DEPTH`` is 3. Values from 2 to 6 are accepted, and the window depth moves the size most. The first synthesis gave 57,523 cells at a depth of 4 and 50,720 at 3, so we set 3, the depth nearest the planned 50,000 cells (run record 001). The workload's column fill was 96% at both depths.

Request path
------------

A request reaches its first command on an idle channel through five register stages:

1. the skid buffer captures the port;
2. decode, sequence number and the broadcast register at the channel slice;
3. window insert (the SRAM is bypassed only while its part of the queue is empty and no refill read is outstanding, so FIFO order holds);
4. the registered readiness flags of the new entry;
5. the picker's select into the DFI output register.

That is 5 cycles against the limit of 6. We keep the spare cycle for the wire from the north pins to the far slices.

Picker loop
-----------

Each channel issues at most one command per cycle. In one cycle the picker reads the registered readiness of its 4 x ``WINDOW_DEPTH`` entries, takes the oldest ready entry of the highest class, and updates the bank state, the channel timers and the windows.
The loop can't be pipelined, because the latency limit leaves no room and each pick must see the effect of the one before it.

Readiness is computed a cycle ahead from elapsed-cycle counters and registered. The flags for cycle t+1 are built in cycle t from counters that do not yet include the pick of cycle t, so the pick clears in their next state every flag that it invalidates:

- every flag of the entries in the bank it commanded;
- every CAS flag of a bank that it precharged;
- every CAS flag of the channel after a RD or WR;
- every ACT flag of the channel after an ACT.

From cycle t+2 the counters include the pick. Every table value is at least 2 (tCCD at least 4), so the clears make the one-cycle lag exact.
An entry inserted on the edge of a pick takes its row-hit and same-address bits from the bank state after that pick.

Age is kept in an age matrix per channel. Within a queue the window is in FIFO order. Across queues the matrix row of a new entry is set at insert by comparing 8-bit sequence numbers modulo 256. That is exact only while the channel's entries span fewer than 128 numbers, so the decoder stops enqueueing into a channel whose next number is 127 or more ahead of its oldest entry.

Timing tables and fence
-----------------------

The four tables hold 16 parameters of 8 bits in cycles of ``clk``. Each channel keeps registered copies of the active table and of the table that the last swap left, so that no table value crosses the die inside a cycle.
The write-to-read readiness compares the cycles since the last write with a threshold that the fence selects. A change in how that threshold is chosen across a swap stays local to the fence and the picker readiness, and the picker area keeps room for about 1,500 added cells.

The fence acts on the level of ``pm_req``. It stops issue, then drains (power state change), re-times (signaling change) or closes every bank (request for the active state, the refresh hold). It then swaps the active table, raises ``pm_ack``, and keeps issue stopped until ``pm_req`` falls, so that the power manager can switch the device and the PHY while nothing is issued.

The read log of a channel is written up to 2 cycles after the read issues (the write crosses the die in two register stages). RL is at least 8 cycles, so the head is read and the notice register loaded in time. A notice is due when its due cycle is at or before the current cycle, so a late head can never stall the log.

Refresh is not a unit of this block. The block issues ACT, RD, WR and PRE only, and refresh is scheduled around it through the refresh hold (Integration).

Memories
--------

All 20 macros are the kit's ``fakeregfile_32x46``: 6.08 by 16.8 um in its LEF (102.1 um2), every signal pin on the west edge on M4 when unrotated, supply pins on M4, typical Liberty only (218 ps clock to output, 50 ps setup and hold), and no GDS.
The wrapper ties the write mask to all ones and both clocks to the queue's clock, and asserts that one address is never read and written in one cycle. The kit's simulation model ORs writes into the word, so the project has its own.

Sign-off derates the macro by 10% as a typical-only view, and every figure that depends on it is an estimate.
Hold at the macro inputs (50 ps) needs delay cells. Each macro has 58 timed inputs (the write mask is tied), and at 3 to 5 buffers an input that is 3,500 to 5,800 cells in the pin channels.

Clocks, reset and test
----------------------

There is one clock domain. ``rst_n`` is synchronized as data by ``reset_sync`` (two flip-flops without asynchronous clear, left out of the scan chains), so both its assertion and its release are synchronous to ``clk``. Every other register has a synchronous reset from that output, because the kit's scan flip-flops have no asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Held
   * - ``func``
     - ``clk`` at 1.25 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk`` at 10 ns
     - ``scan_en`` = 1, ``rst_n`` = 1

Flip-flops are swapped to SDFHx1 after the floorplan and stitched by location after the first global placement, into 16 chains of about equal length, 4 for each channel slice. No chain may be longer than 1.05 times the shortest plus one. SDFHx1 has only an inverted output, so a chain with an odd number of flip-flops inverts its data. ``scan_en`` drives the scan flip-flops and the test enable of every clock gate through a buffer tree. Every register is in a chain except the two of ``reset_sync``.

The ECO links its 8 added registers into chains 0, 1, 8 and 12 (see ECO for the write-to-read erratum below), so the two databases have different chains and need their own test patterns. Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Frozen design
     - ECO
   * - 0, 1
     - 679, inverting
     - 680, not inverting
   * - 2, 4, 5, 6, 9, 10, 13, 14, 15
     - 679, inverting
     - 679, inverting
   * - 3, 7, 11
     - 680, not inverting
     - 680, not inverting
   * - 8
     - 679, inverting
     - 680, not inverting
   * - 12
     - 678, not inverting
     - 683, inverting
   * - All
     - 10,866 flip-flops
     - 10,874 flip-flops

The clock gates are ICGx4 in SLVT (about 50 ps at SS) on the window entries, the tables and the log heads. An ICGx1 would take 116 to 177 ps into 46 flip-flops and break the insertion and skew limits.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Input delay (ps)
     - Output delay (ps)
     - Source
   * - ``req_valid``, ``req_data``
     - func
     - 560
     -
     - requirement (NoC router nearby)
   * - ``req_ready``
     - func
     -
     - 560
     - ours, same router as the request
   * - ``dfi*``
     - func
     -
     - 625
     - requirement (PHY at the die edge)
   * - ``ntc*``
     - func
     -
     - 500
     - requirement
   * - ``pm_req``, ``pm_mode``
     - func
     - 440
     -
     - requirement
   * - ``pm_ack``, ``pm_idle``
     - func
     -
     - 440
     - ours, same power manager
   * - ``scan_in``, ``scan_out``
     - func
     - 440
     - 440
     - ours
   * - every port
     - shift
     - 2000
     - 2000
     - ours

Budgets count from the mean clock arrival at the registers. Hold (minimum) delays are 0. ``rst_n`` is asynchronous and bounded by a maximum delay of one period into its synchronizer. Every port is driven by a BUFx4 and loaded with 5 fF.

Floorplan
---------

The outline is a 2:1 rectangle fixed at RTL freeze from the measured standard-cell area and the LEF macro area at 54% utilization.
The plan's estimate was about 6,000 um2 of standard cells at 50,000 cells and a die of about 173 by 86 um. The measured figures at RTL freeze are larger:

.. list-table:: Outline at RTL freeze (synthesis of the frozen RTL, window depth 3)
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 50,700 standard cells, before scan
     - 7,387.8
   * - 20 macros by their LEF (6.08 x 16.8 um)
     - 2,042.9
   * - the same with halos of 1.0 by 1.08 um
     - 3,063.9
   * - 8 pin channels of 6.024 by 16.8 um, kept free of logic
     - 809.6
   * - core needed at 54% (cells, macros with halos and channels)
     - 20,854.3
   * - core, 376 rows of 0.27 um
     - 205.74 x 101.52 = 20,886.7
   * - die, with a 1.35 um margin
     - 208.44 x 104.22

We count the halos and the pin channels as blocked area, since no standard cell may be placed there. By cells and LEF macro area alone the starting utilization is 45%, and sign-off measures 51.7% on the final layout, after scan, the clock tree and repair (run record 012).

- Four channel slices lie side by side, channel 0 at the west and channel 3 at the east, each with its DFI pins on the south edge below it.
- The 16 queue macros line the north edge, four above each slice, flush with the core edge. They stand in facing pairs (one mirrored about the Y axis, with a 6 um pin channel), so 8 pairs take 8 x (2 x 6.08 + 6) = 145 um of the width. The pin channel holds only the pin escapes and the hold buffers. Each slice's windows sit in a band about 12 um tall under its macro row.
- The 4 log macros are stacked on the east edge, unrotated so that their pins face west, with the notice pins beside them. The stack takes 67 um of the height.
- The request pins sit at the centre of the north edge. The decoder is under the macro row there and broadcasts to the slices through one register stage.
- In each slice, from north to south: window band, picker with its DFI output registers, bank state. The DFI registers stay with the picker, so the select never crosses the slice. The output budget (1,250 less 625 less 38 less 162 ps clock to output, about 425 ps) carries the 40 to 60 um to the south pins.
- The tables are in the die centre and the fence by the power manager pins on the west edge.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 the kit's straps, and M8 and M9 wide straps. M7 is left to signals apart from the via stacks. The block's supply pins are its M9 straps, and M5 straps cross every macro to reach its M4 supply pins.
The static drop must stay within 3% on each rail with 1.5 mW per queue macro and 1.2 mW per log macro. Sign-off takes one figure per macro master and adds it to each instance's own Liberty power on the workload. The locked limits give 1.5 mW to all 20 register files, and the kit's register file model draws 4.4 mW of its own at 1.25 ns, so each register file counts 5.9 mW in the drop (118.7 of the 133.8 mW, run 022). That is about four times the requirements' figures, so the drop errs on the safe side. Signals use M1 to M7.

Clock tree
----------

The clock enters at the northeast corner, far from the southern pickers and the PHY ports. The root buffer stands at the pin, and a trunk on M6 and M7 at double width and spacing runs to the die centre. An H-tree goes from there to one tap per slice, and the local trees are built from those taps.
The limits are 350 ps of insertion delay at the slow corner and 80 ps of skew at every corner, counting flip-flops, clock gates and macro clock pins. Clock buffers are SLVT.

.. list-table:: Insertion estimate at SS
   :header-rows: 1

   * - Segment
     - ps
   * - Trunk
     - 75
   * - H-tree
     - 50
   * - Local tree
     - 100
   * - Clock gate
     - 50
   * - Total
     - 275

Budgets
-------

At SS the SLVT scan flip-flop's clock to output is 56 to 102 ps and its setup 20 ps (RVT: 92 to 162 and 36). 1,250 ps less 38 ps of uncertainty, 102 ps clock to output, 20 ps setup and the 5% derate leaves about 1,030 ps of logic and wire in SLVT.
Placed timing with scan flip-flops, clock gates, derate and uncertainty must come within 5% of the period (62 ps) before routing work starts.

The picker loop is about 30 gates: readiness flags, three class masks, a 12-way oldest-first select (16-way at a depth of 4), a one-hot mux of row and bank, and the next-state logic. At SS that is about 1,570 ps in RVT, 1,165 ps in LVT and 930 ps in SLVT, so the loop cone is SLVT, with under 40 um of wire inside one slice.
SLVT is capped at 25% of the cells by the package's thermal budget, and is counted on the final netlist. The four loop cones are about 16% of the cells, and the clock tree and gates a few hundred more.

RTL freeze
----------

The RTL is frozen at commit 40ba5c2 (window depth 3), and the outline above is fixed in the flow's settings. A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

ECO for the write-to-read erratum
---------------------------------

The erratum's rule (Interface, Write-to-read turnaround across a re-time) is applied as an ECO on the routed frozen database, which is not rebuilt. The frozen RTL, bench, model and scripts stay as they are. The RTL, bench and model changes are patches in ``eco/``, which ``make`` applies to copies under ``build/eco/src``.

- RTL: ``sched_fence`` latches the re-time hold for a RD after the last old write as the old WL + BL plus the larger tWTR_L of the two tables, in place of the old tWTR_L alone. The picker's readiness already compares the cycles since that write with this threshold, so the picker itself is unchanged. The new table's tWTR_L is read from ``active_param``, so its 8 register bits, which the frozen netlist left out as unread, come back.
- Netlist patch: the patched RTL is synthesized with the frozen settings. Each register's next state is compared with the routed netlist's over random values of every register, port and macro output, and the registers that the RTL change assigns (``u_fence.holds[39:30]``) are taken by name as well, since a carry out of a wide sum is rarely reached at random. The fan-in cones of the changed and added registers are copied into the database up to registers and ports, and the gates left without loads are removed.
- Scan: the 8 added registers are created as plain flip-flops by the patch and become SDFHx1 of their own flavour before they are placed, as in the frozen flow's scan swap. Once placed, each is linked into the chain link (from one scan flip-flop to the next) that it lengthens least, by Manhattan distance between cell centres, one register after the other. The register's SI takes the net of the next flip-flop's SI, so that the link's hold buffers stay in front of it, and the next flip-flop's SI moves to the register's QN. Its SE joins the next flip-flop's branch of the ``scan_en`` tree. Only SI pins change: no scan port is added or moved and no existing cell moves. Two registers share one link, so 7 links in 4 chains are split (see Scan chains above).
- Layout: each new cell starts at the centre of the cells it connects to, filler cells give way in a small window around it, and it is legalized with every other cell locked. Setup is repaired on the new cells with every start cell and net held. Hold is then repaired on the changed scan nets alone, with the frozen flow's delay cells and margin of 15 ps, and every other cell and net held. The touched nets lose their wires and are routed again incrementally, and filler cells fill the gaps.

The ECO has its own sign-off configuration, ``signoff/sched_eco.toml``, with the same locked limits, a ``[frozen]`` table that keeps pins, pin order, outline, placement and clock tree from the frozen routed DEF, and a budget of at most 1,500 added cells.

1,000 MHz speed grade
---------------------

``sched_1000`` is a faster grade of the block for the faster device bin, at a 1.0 ns clock. It has the ECO database's function, the write-to-read fix included, with the burst fix (see Bursts across swaps), and the frozen design's ports, die, pins, pin order and M8 and M9 supply straps with their cuts, so it takes the places of the 800 MHz block at the top. Macros, placement, the grid below M8 and the clock tree are its own. It is signed off by ``signoff/sched_1000.toml`` with its locked limits, and built by ``make s1000-final`` into ``build/s1000``.

The frozen design and the ECO still rebuild unchanged. The grade's RTL is ``speed/rtl.patch``, applied to a copy of the ECO's patched sources under ``build/s1000/base``, with ``bursts/grade.patch`` and ``bursts/model.patch`` on a copy of that under ``build/s1000/src``. Its func constraints are ``constraints/sched_1000_func.sdc``, and its flow settings ``flow/config_1000.mk`` add to the frozen ones. ``make signoff`` compares the frozen and ECO layouts with release 1.1's digests and fails on a difference.

Cycle-exact function
~~~~~~~~~~~~~~~~~~~~

The grade issues the same commands, notices and handshakes as the ECO database with the burst fix in every cycle, from any reset. That RTL, the ECO's patched sources with ``bursts/grade.patch``, is the lockstep bench's reference. The request path stays exactly 5 register stages (accept in cycle A, first command in A + 5 on an idle channel), readiness keeps its one-cycle lag, the picker loop stays one cycle and the window depth stays 3. A register on ``pm_mode`` is not allowed, since the tables load the active mode from the pin in the first cycle after reset and the configuration hold compares it in the first cycle of ``pm_req``. The RTL changes below only restructure logic, and the one added register per queue holds a value that the ECO computes from its FIFO count in the same cycle.

What changes from the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change is called for by a path of the trial layouts (run 023).

- Decoder: requests and other packets are taken separately. The configuration hold compares ``pm_mode`` and no longer gates the sequence numbers, the credits and the broadcast of requests, which depend on the request take alone. The hold still gates the skid buffer's pop, which the port's 440 ps budget then reaches.
- Queue: the FIFO's empty flag is a register, updated from the next count, in place of a compare of the count.
- Picker: an entry inserted at an edge is compared with the open rows from each source on its own, the request port and the SRAM's read data, and the bypass choice comes after the compare. This keeps the SRAM's 218 ps clock to output and the bypass decision off one path into readiness.
- Flow: register file inputs whose nets also feed logic get a buffer of their own before hold repair, so that the delay cells for the macros' 50 ps of hold sit on that branch only. The broadcast entry had driven them in front of the readiness logic.
- Flow: the port buffers of synthesis are kept, and every signal pin is fixed at the frozen layout's shape before the pin placer runs.

Budgets at 1.0 ns
~~~~~~~~~~~~~~~~~

The requirements' port budgets are the neighbours' clock to output and wire times, which do not shrink with this block's clock, so they stay in ps. The budgets that we set follow the same reasoning, each for the neighbour named.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside (ps)
     - Left inside, less 38 ps uncertainty (ps)
     - Reason
   * - ``req_valid``, ``req_data``
     - 560
     - 402
     - requirement
   * - ``req_ready``
     - 560
     - 402
     - the same router as the request
   * - ``dfi*``
     - 625
     - 337
     - requirement
   * - ``ntc*``
     - 500
     - 462
     - requirement
   * - ``pm_req``, ``pm_mode``
     - 440
     - 522
     - requirement
   * - ``pm_ack``, ``pm_idle``
     - 440
     - 522
     - the same power manager
   * - ``scan_en``, ``scan_in``, ``scan_out`` (func)
     - 440
     - 522
     - the test controller at the west edge, as for ``sched``
   * - every port (shift, 10 ns)
     - 2000
     - 7962
     - shift stays at 10 ns, since the tester's rate does not follow the device bin

``rst_n`` is bounded by one period, 1,000 ps, into its synchronizer. Uncertainty stays 38 ps for setup and 8 ps for hold, because jitter and margin are times, not shares of the period. Setup is judged at SS with 5% OCV, and hold at SS and FF.

At SS the SLVT scan flip-flop's clock to output is 56 to 102 ps and its setup 20 ps, so 1,000 ps less 38 ps of uncertainty, 102 ps and 20 ps leaves about 800 ps of logic and wire after the 5% derate. Placed timing must come within 5% of the period (50 ps) before routing work starts.

SLVT
~~~~

SLVT is capped at 25% of the cells. The clock buffers and the ICGx4 clock gates are SLVT, as in the frozen design. Synthesis and repair choose SLVT elsewhere by slack. They put 5.2% of the 61,029 cells of the final netlist in SLVT (run 040, ``make s1000-slvt_share``). No path has less than 46.7 ps at SS (run 040), so no cone is forced to SLVT.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The drop is judged with 1.875 mW per macro, the requirements' 1.5 mW scaled by the clock rate. Sign-off adds it to each register file's own Liberty power on the workload, 5.5 mW at 1.0 ns, so each register file counts 7.4 mW, and the 20 together 147.7 of the 167.5 mW (run 040).

On the frozen grid the drop was 2.80% on VDD and 2.86% on VSS (run 024), and every worst point of its drop map lay at a queue or log macro's supply pins. The stacks from M6 up to M9 next to the register files carried about 4 mA each, and those over the logic about 0.1 mA. A register file's current reaches M9 only through the stacks of the one or two M9 straps beside it, along the M6 straps that cross it (one a net every 5.4 um) and the weak vertical M5 straps. The grade keeps M8 and M9 with their V7 and V8 cuts, since the frozen check holds both, so it cannot add stacks. It spreads the current over more of them from below:

- A second M6 strap pair midway between the grid's pairs, so that each net has an M6 strap every 2.7 um. The added straps are joined to the M5 straps of their net, the core's and the macro grids', through V5 only, and have no stack of their own.
- An M7 strap along each of the 38 M9 straps, as wide as the stacks' M7 pads (0.628 um), which joins every stack under that M9 strap at M7 and each added M6 strap through V6. A register file's current then also reaches the stacks south of the north macro row, over the logic.

``flow/pdn_1000.tcl`` adds both after the grid generator has built the frozen grid, and finds the straps, stacks and vias by query. The drop is 2.08% on VDD and 2.16% on VSS, at a macro clock buffer of slice 1 and at a queue macro of slice 3 (run 040, picture ``runs/sched_1000_drop.png``). The frozen check still finds no change on M8 and M9, and the layout routes clean. On run 024's placement, the added M6 straps alone gave 2.52% and 2.53%, and the M7 straps alone 2.69% and 2.65% (estimates outside sign-off, recorded in run 026).

Clock tree
~~~~~~~~~~

The tree is the frozen design's construction: trunk, H-tree to one tap per slice, local trees from the taps, register files hung on the register tree. Its insertion at SS is 238.8 ps against 350 ps, and its skew 76.5, 57.5 and 47.6 ps at SS, TT and FF against 80 ps (run 040, ``make s1000-clock_report``).

At 1.0 ns skew between a launching and a capturing register costs setup directly, so the clock report also gives each slice's own spread. At SS it is 68.1, 66.2, 59.4 and 55.0 ps in slices 0 to 3, while the registers alone span 36.0 ps over the whole block. The clock gates' pins come first (from 162.3 ps), since each gate stands ahead of its registers, and the register files' write clocks last (up to 238.8 ps). The worst setup path, from a picker's ``wr_end`` to its ``rd_start`` (the burst fix's write-to-read hold), has 46.7 ps of slack (run 040). With the tap trees' skew bound at 25 ps in place of 40 ps the arrivals were the same (run 023), so the local trees are left as built. The skew at SS is 3.5 ps inside its limit.

Scan chains
~~~~~~~~~~~

The grade's flow stitches its own 16 chains by location, 4 per slice, with the 16 added empty flags among the registers. Its chains need their own test patterns.

.. list-table:: Chains of the speed grade
   :header-rows: 1

   * - Chains
     - Flip-flops
   * - 0 to 11, 15
     - 694
   * - 12, 13, 14
     - 693
   * - All 16
     - 11,101

Second ECO: held table writes
-----------------------------

A write to a protected table waits in the decoder until every queue is empty, no burst is in flight and no mode change is in progress (Interface, Registers). Before the second ECO it left as soon as the last command ahead of it left its queue, because the fence's ``bursts_done`` lagged the picker by one cycle and had no tWR term, and a write whose table stopped being protected during the wait (the active table swapped away by a re-time) also left before the queues had drained (run 028). The second ECO (``eco2``) brings both grades to the interface.

.. list-table:: Fence status after the second ECO
   :header-rows: 1

   * - Register
     - Next state
     - Read by
   * - ``bursts_done``
     - no burst in flight: no channel ``busy``, none in ``recovery`` and no RD or WR on any channel's DFI command
     - the decoder's table-write hold
   * - ``idle``
     - decoder empty and no burst in flight
     - ``pm_idle``
   * - ``old_live``
     - set by a swap, cleared in idle once no burst issued before the swap is in flight and no write to the old table is held
     - the decoder's table protection
   * - ``quiet``
     - unchanged (no channel busy or recovering)
     - the drain and the refresh hold

A RD or WR counts from the cycle in which the picker selects it. Its queue credit keeps ``queues_empty`` at 0 in that cycle and the next, its command is on the DFI in the next, and from then on the picker's ``busy`` and ``recovery`` hold it: a read until its notice has been sent and its data has ended, a write until its data has ended plus the tWR under which it was issued (see Bursts across swaps). The drain and the refresh hold wait on ``quiet`` after their settling cycles. The fence's latency: on a block with no burst in flight, ``pm_ack`` rises 16 cycles after the cycle in which ``pm_req`` is first sampled 1 for a re-time, and 17 cycles after it for a drain (8 settling cycles, the swap and 4 update cycles).

At the ports:

- A request behind a held write issues later, by as much as the bursts ahead still need. Its first command is ready from the ninth cycle after the first cycle in which no burst is in flight (Interface, Registers).
- ``pm_idle`` rises later after a write, by the write's tWR (12 cycles in PAM3 normal), since it now waits for the recovery as well.
- Nothing changes for traffic without table writes, so the column fill and the idle latency of 5 cycles stay.

The RTL change is ``eco2/rtl.patch``. ``make`` applies it to copies of the ECO's sources and of the grade's (``build/eco2/src``, ``build/s1000_eco2/src``), after their own patches. The reference model gets the same rule through ``eco2/model.patch``, where each write also keeps its own tWR and a read counts until its data ends.

From release 1.6 both levels are laid out again from their sources (``eco2/layout.mk``), each with the flow, settings and hooks of the layout whose place it takes: the frozen block's for ``sched_eco2`` and the grade's for ``sched_1000_eco2``. Each is signed off by its own configuration (``signoff/sched_eco2.toml``, ``signoff/sched_1000_eco2.toml``), which includes its grade's locked limits and holds die, pins, pin order and the M8 and M9 layers against that layout. Up to release 1.5 both were netlist patches on the routed databases of ``sched_eco`` and ``sched_1000``, whose rules stay in ``tools/eco2_route.mk`` outside the build.

Bursts across swaps
-------------------

From release 1.6 ``sched_1000``, ``sched_eco2``, ``sched_1000_eco2``, ``sched_compact`` and ``sched_compact_meco`` follow the bursts of each channel across swaps by the tables they were issued under (Interface, Mode changes and refresh hold). The RTL change is ``bursts/rtl.patch``, which ``make`` applies after the second ECO's patches on both grades, and ``bursts/grade.patch`` for the grade's sources without the second ECO. The two differ only in the fence's rule for the left table, which keeps the second ECO's held-write term where that ECO is in. ``bursts/model.patch`` applies the swap holds after drains too in the reference model, which already kept each burst's own end.

``sched`` and ``sched_eco`` keep the earlier counts (design review B1 to B3). The requirements keep the frozen design's RTL and scripts as they are, so that ``make`` rebuilds its database, and make the ECO a script on that database (Verification and sign-off). The fix alone (about 1,690 cells and 211 registers) exceeds the ECO's budget of 1,500 added cells, and its [frozen] table keeps the frozen placement and clock tree, so it cannot carry the fix either. ``sched_eco2`` is the 800 MHz block with the fix.

Each picker keeps these counts:

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded with
     - Read by
   * - ``rd_end``, ``wr_end``
     - at a RD or WR on the DFI, RL + BL - 1 or WL + BL - 1 of the table in force, when that is later than what is left; they count down on below zero, to -512, so that a hold can start from an end that has passed
     - ``busy``, the holds
   * - ``recovery_left``
     - at a WR, WL + BL - 1 + tWR of the table in force, when that is later than what is left
     - ``recovery``, ``old_left``
   * - ``rd_hold``, ``wr_hold``, ``pre_hold``
     - at a swap, the later of what is left and the hold that the swap's terms give from the burst ends
     - ``rd_ok_channel``, ``wr_ok_channel``, ``pre_ok_channel`` (ready at 0)
   * - ``old_left``
     - at a swap, the later of the read data and the write recovery left
     - ``old_busy`` to the fence's ``old_live``

The fence latches four terms one cycle before the update of a swap ends, -RL - 3 and -WL - 3 of the new table and the larger tWTR_L - 3 and tWR - 3 of the two tables, and pulses ``hold_load`` after it. Each channel copies both in the next cycle, registers the sums of its burst ends and the terms in the cycle of its copy, and starts each hold in the cycle after from the later of the sums (a RD takes the later of its data-start and write-to-read sums, a WR of its two data-start sums) and what the hold still counts. The sums are registered because the sum, the compare with a running hold and the choice missed the clock in one cycle by synthesis's estimate (design review B4). With the terms one lower than the bounds, each hold reaches 0 in the cycle in which the readiness register may take the command, so it issues one cycle after its bound, as before. ``old_busy`` is also 1 from the load until ``old_left`` is loaded, since the fence may be back in idle by then (B5). Both are in place before the first command after the swap can be readied.

The fix costs 1,686 cells and 211 registers in synthesis (52,370 cells and 11,087 registers at 800 MHz against 50,684 and 10,876), about 425 cells in each picker. Traffic without swaps sees no change, and the directed mode-write and held-write benches give the same cycles as before it.

Compact 800 MHz block
---------------------

``sched_compact`` is the 800 MHz function of ``sched_eco2`` (its sources: the frozen RTL with the ECO's, the second ECO's and the burst fix's patches) taken from synthesis to GDS again in a 2:1 outline at most 17,379 um2, 0.8 of the released 21,724 um2. It is a new layout, not an ECO: the top places it anew, so every pin keeps the edge and the order along that edge of the frozen layout, and only the places scale. The function, the ports, the clock, the modes, the scan chains and every target of the specification are those of ``sched``; only the die area goal is smaller.

Floorplan estimate
~~~~~~~~~~~~~~~~~~

Written from the synthesis of the compact block's RTL (``make compact-floorplan``: the netlist equals that of ``sched_eco2``) and its floorplan, before the first placement.

.. list-table:: Area of the compact block
   :header-rows: 1

   * - Item
     - Released block (um2)
     - Compact block (um2)
   * - standard cells before scan (50,664 cells)
     - 7,387.8 (frozen RTL)
     - 7,389.3
   * - 20 macros by their LEF (6.08 x 16.8 um)
     - 2,042.9
     - 2,042.9
   * - the same with halos of 1.0 by 1.08 um
     - 3,063.9
     - 3,063.9
   * - 8 pin channels of 6.024 by 16.8 um
     - 809.6
     - 809.6
   * - gap of 2 um between the two pairs of a slice (run 005), 4 gaps of 2 x 16.8 um, inside the halos' sum
     - 134.4
     - 134.4
   * - core
     - 205.74 x 101.52 = 20,886.7 (376 rows)
     - 183.60 x 90.45 = 16,606.6 (335 rows)
   * - die, with a 1.35 um margin
     - 208.44 x 104.22 = 21,723.6
     - 186.30 x 93.15 = 17,353.8
   * - placeable: core less macros with halos and channels
     - 17,013.2
     - 12,733.1
   * - starting utilization: cells before scan, macros with halos, channels, over the core
     - 53.9%
     - 67.8%
   * - standard cells after the scan swap, with taps, at the floorplan (the flow's design area less the macros)
     - 8,324 (frozen RTL)
     - 8,319
   * - uniform density that placement sees: those cells over the placeable area
     - 48.9%
     - 65.3%

335 rows give an exact 2:1 die, 186.30 by 93.15 um, within the goal; 336 rows give 17,458 um2 and miss it. The core is 3,400 sites of 0.054 um wide. The two middle halos of each slice's row touch across the 2 um pair gap, so the gap adds no area to the halos' sum. The saving of 4,370 um2 comes from the placeable area alone, which shrinks by 25%; the macros, their halos and the pin channels stay.

Placement is set to a target density of 0.70, above the uniform 65.3%, so that the placer can spread the densest regions (the window bands under the macro row, the pin channels and the picker cones) without running out of room, and the flow's settings name 68% as the starting utilization that the floorplan check holds. The released block placed at 0.62 over 48.9%.

Macros:

- The 16 queue macros stand in facing pairs on the north edge, tops on the core edge (y 74.98 to 91.78 um), with the 6.024 um pin channel in each pair and the 2 um gap between the pairs of a slice. Each slice is 45.90 um wide and its row 38.37 um, centred in it: 153.5 of the 183.6 um core width. Between the rows of neighbouring slices 7.5 um stay free.
- The 4 log macros are stacked on the east edge from the core's south edge (y 1.39 to 68.59 um, x 178.85 to 184.93 um), unrotated with their pins facing west. The stack ends 6.4 um below the macro row, more than the two halos, so the easternmost queue pair keeps its place in slice 3 and stands over the top of the log column; the row does not move west.

Pins (design review C1): every signal pin keeps the layer, shape and edge of the frozen layout's pin, and its place along the edge times 0.893782 (186.30 / 208.44; the heights give the same ratio), put on the nearest track of its layer. Where two neighbours would come closer than two tracks (0.096 um, the released spacing), the later one moves on, so the order along each edge stays. ``flow/pins_compact.tcl`` fixes all 366 signal pins before the pin placer runs. The 98 request pins and ``req_ready`` then span about 70.9 to 115.4 um of the north edge, over the rows of slices 1 and 2, and reach the decoder over the macros on M5 to M7 as released; the 7.5 um between those rows would not hold them. ``clk`` stands at about 182.8 um on the north edge, the DFI pins under their slices, the notices beside the log stack (1.3 to 51.8 um) and ``pm_``, ``scan_`` and ``rst_n`` on the west edge.

Routability (design review C3) is the first risk: the same cells go into 25% less free area. The first layout is a trial up to global routing, judged before anything else is built by the figures in its run record.

Results
~~~~~~~

The layout with spares and the burst fix (run 039) is signed off under ``signoff/sched_compact.toml`` (SIGNOFF PASS, 29 checks).

.. list-table:: Compact block against the 800 MHz block (run 039)
   :header-rows: 1

   * - Figure
     - ``sched_eco2``
     - ``sched_compact``
   * - die
     - 208.44 x 104.22 um, 21,724 um2
     - 186.30 x 93.15 um, 17,354 um2 (0.799 of it, goal at most 17,379)
   * - cells placed, sign-off
     - 58,110
     - 60,033 (1,980 of them spares)
   * - setup at SS, hold at the worst corner
     - +135.2 ps, +11.6 ps
     - +146.6 ps, +10.1 ps
   * - tightest spot at global route
     - 92%
     - 94%, no overflow
   * - clock insertion at SS, skew at SS
     - 232.5 ps, 66.9 ps
     - 230.7 ps, 72.6 ps
   * - static drop, VDD
     - 2.30%
     - 2.23%
   * - SLVT share
     - 2.2%
     - 2.8%

- Routability: run 032's trial of this outline passed its figures set before the run (no overflow, tightest spot 88%, setup +98.3 ps at global route), so the outline above was kept. The fullest windows lie over the queue macros, where the request nets and the register files' pin escapes share M5 to M7.
- Pins: the frozen check of the sign-off finds the edge and order of all 366 signal pins unchanged against the frozen layout; 198 pins moved on from their scaled places by at most 0.34 um to keep two tracks from their neighbours.
- Clock: in the shorter tree the register files' buffers, hung above the nearest leaf as released, clocked the register files 14 ps after the last register and left 0.7 ps of the skew limit. In this block they hang one level higher (design review C5).
- Grid: the released grid is kept. The drop map's worst points are the register files' supply pins, 0.77 points under the limit, so no cut or strap was added (design review C4).
- Hold: repaired at the clock tree and at global route with the released margin of 15 ps.

Spare cells
~~~~~~~~~~~

From release 1.5 the compact block carries spare cells, so that a later change of function can be made in the metal and via layers alone while the base layers stay as released. The spares are a rule of the block, set before any change is known, and not sized for one. The rule below is the second: the first (modules of 13 cells, below) was set first, and revised when the first change's cone, mapped onto it, missed setup (run 035).

- Count: one module on each point of a grid of 17.28 by 17.28 um (320 sites by 64 rows) over the core, where the module fits in the rows without touching a macro, its halo, a pin channel or a tap. Of the 50 points, 14 fall on the macros, so 36 modules with 1,980 cells are placed, 3.8% of the 52,350 cells of the synthesis.
- Mix: the cell types of the block's control logic, all RVT as most of that logic is, in about the shares in which the block's own synthesis with these types uses them. Each module holds four scan flip-flops (SDFHx1) and a tie cell (TIELOx1) in one row, and fifty gates in the three rows above: 13 INVx1, 9 AO22x1 (a 2:1 mux with an inverter, since the library has no mux cell), 9 NOR2x1, 6 NAND2x1, 5 OAI21x1, 3 AOI22x1, 2 XNOR2x1, 2 BUFx2 and an HB1xp67 delay cell for hold repair. The 36 modules give 144 flip-flops and 1,800 gates.
- Area: 6.138 um2 a module (four rows of 6.05 um at most), 221.0 um2 in all, or 1.7% of the 12,733 um2 placeable area. The uniform density that placement sees rises by the same 1.7 points.
- Connection: every gate input and every flip-flop's D are tied to the module's tie cell, and gate outputs stay open. The flip-flops are clocked by the register tree from the first build, their SE is on ``scan_en`` and they are stitched into the 16 chains like every other register, so chain lengths do not change when a spare is used and a used spare keeps its scan link. The gates and the tie cells are dont_touch through every repair; the flip-flops are not, because a dont_touch sink stops the tree builder.
- Placement: the modules are placed fixed at the first global placement, before the scan stitch, and never move. A change is mapped onto the free spares nearest to the cells it joins, and a spare more than 50 um (Manhattan) from that point is not taken. 16 modules (800 gates, 64 flip-flops) lie within 50 um of the middle of the core, and 4 at the fewest, at the south-west corner of the standard-cell area.

The spare-cell layout with the burst fix (run 039) passes the compact block's whole sign-off: setup +146.6 ps at SS, hold +10.1 ps at FF, clock skew 72.6 ps at SS, drop 2.23%, 16 chains of 701 to 702 flops with the 144 spare flip-flops in them, and the frozen layout's pin order unchanged. The tightest spot at global route is 94%, over the 90% that run 032 set for its trials of the outline, and detailed routing ends with no violation. Release 1.4's compact layout (run 033) is superseded before its base layers were used.

First rule and its revision. The first rule placed 82 modules of 13 cells on a 17.28 by 8.64 um grid (two flip-flops, a tie cell and ten gates: two INVx1 and one each of BUFx2, NAND2x1, NOR2x1, AOI22x1, OAI21x1, XNOR2x1, AO22x1 and HB1xp67; 1,066 cells, 2.1%). The first change needs 25 flip-flops and about 180 gates, of them 35 AO22x1 and 51 INVx1 (run 035). With one AO22x1 in each module, an 8-bit select alone spans eight modules, so the cone spread over some 60 modules, a spare more than 50 um from its cells was needed, and each gate of a chain of 14 to 20 drove a wire across a module pitch: setup missed by 1,068 ps at SS. A grid twice as dense of the same modules (2,210 cells) still missed by 380 to 442 ps. The path reports show the time lost in wires between modules, not in gate drive: stronger cells of the same count gained little. So the revised rule keeps the cell types and the tie-off, and makes the modules large and their mix that of the block's logic, so that a chain of gates stays inside one module and the nearest spare of every type is within a few microns. Under it the same cone closes with setup +150 ps (run 035). The area doubles (1.1% to 1.7% of the placeable area) and the layout of the compact block was laid out again with it before its base layers were released (run 036).

Metal-only ECO: tRAS held across a swap
---------------------------------------

The interface keeps the longer of the old and the new value across a swap for tWR and tWTR_L, but up to release 1.4 tRAS after a swap is the new table's. From release 1.5 a PRE to a bank is at least the tRAS of the table in force when that bank's last ACT issued, and at least the active table's tRAS (Interface, tRAS across a swap). The change is made on the routed spare-cell database of the compact block in the metal and via layers up to M5 alone, as the level ``sched_compact_meco`` (``signoff/sched_compact_meco.toml``, which includes the compact block's locked limits unchanged). ``sched_compact``, ``sched_eco2`` and ``sched_1000_eco2`` keep the old rule.

The change
~~~~~~~~~~

It enters through the next state of the registered tRAS threshold ``timing.tras`` in ``u_tables``, which every bank compares with the cycles since its ACT. The picker and the banks are unchanged, so the cone is small (design review M2).

.. list-table:: Registers of the hold (``meco/rtl.patch``)
   :header-rows: 1

   * - Register
     - Next state
   * - ``timing.tras`` (8 bits)
     - the larger of the active table's tRAS and the held value while the hold runs, else the active tRAS
   * - ``held_tras`` (8 bits, new)
     - at a swap, the threshold's next state, that is the larger of the old table's tRAS and what an earlier hold still holds
   * - ``hold_count`` (8 bits, new)
     - in the cycle after a swap, the larger of what it holds and the old table's tRAS, then one less each cycle down to 0; it stands still in the swap's cycle
   * - ``swapped`` (new)
     - the swap, one cycle late
   * - ``active_param[P_TRAS]`` (8 bits)
     - the active table's tRAS, one cycle late: the register was in the RTL before the change but its tRAS byte was unread, so synthesis had removed it; the hold reads it as the old table's tRAS in the cycle after a swap

The hold runs while ``hold_count`` is not 0 or in the cycle after a swap. The count takes over the swap's value one cycle late, from registers alone, so that its compare and decrements start at a register and not behind the active table's select; it stands still in the swap's cycle, so it ends in the cycle in which a count loaded at the swap would end. The form bench (``make meco-form``) drives the timing tables unit at random for 200,000 cycles, with swaps back to back and up to 300 cycles apart, resets and configuration writes to every table's tRAS, and compares the threshold with a reference of the rule's direct form (the count loaded at the swap) in every cycle: equal on the new RTL, different on release 1.4's (run 037). A second swap in a hold takes the larger value and the longer count (design review M5).

The reference model gets the same rule through ``meco/model.patch`` (a PRE floor per bank from the table of its ACT, and the block's single held value for PRE readiness), and the locked bench's policy checker through ``meco/bench.patch``, as the ECO's patch did for tWTR_L (design review M1). ``make`` applies the three patches to a copy of the second ECO's 800 MHz sources (``build/meco/src``), after the ECO's and the second ECO's patches.

The directed tRAS hold bench (``tests/bench/sched_tras_hold_tb.sv``, ``make meco-strict``) checks the rule at the DFI pins on every PRE with ``+strict``: the two worked cases of the interface (reset tables with ``pm_req`` just after the ACT; PAM3 low power configured with tRAS 64, a drain, then a re-time), both re-time directions, a drain, a refresh hold, rows opened before and during the hold, on channels 0 to 3. It passes on the new RTL (90 PREs, 7 of them after a swap to a shorter tRAS, none early) and fails on release 1.4's RTL with 7 early PREs, while it passes there without ``+strict`` (``make meco-strict-bad``, run 037).

Mapping onto spares
~~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized twice: once as every level is, for sign-off's equivalence, and once with the spare modules' cell types alone, beside the unpatched RTL synthesized the same way, so that registers whose next state the change leaves alone are told apart from those it reaches. ``scripts/spare_map.py`` then takes the cone of the changed registers' next states from the spare-type netlist and writes it out as a module of its own, whose inputs are pins of the routed database. The whole-block synthesis builds the cone at the block's clock, since it cannot be run at a tighter one, and without the arrival times of the layout, so it puts 15 gates behind the active table's select, which arrives at 760 to 770 ps on the start layout. So the cone is built again on its own for delay, with the spare types alone:

- ``flow/meco_arrivals.tcl`` times the cone's inputs on the start layout at SS and writes them as input delays of the cone, with a margin of 150 ps for the wires between spare modules; synthesis then builds the cone against those arrivals. The late select now passes about 6 gates.
- The rebuilt cone is taken only when it computes every changed register's next state as the patched synthesis does, on 16,384 random input values (``make meco-map-bad``: a copy with one NAND2 turned into a NOR2 is refused). Sign-off's equivalence of the final netlist with the patched RTL stands beside it.
- Nets of the routed database that compute the same function as a net of the cone are found by simulation signatures and reused; a net wired above M5 is not tapped, a copy below it or its complement serves.
- 8 registers change (``timing.tras``) and 25 are added. Flip-flops go nearest to the changed registers and gates in the order of the cone, each onto the nearest free spare of its type, and no spare is taken more than 50 um from the middle of the cells that it connects to.
- Fan-out is decided after that first placement. The readers of a net that drives more than four pins of the cone are grouped by place: the group of the most critical reader stays on the net, and each other group gets a copy of the driving gate, or a spare buffer next to it. A routed net whose readers in the cone spread over more than 24 um, off the critical chains, feeds them through one buffer beside its driver, so that a spare x1 gate never drives a long wire.
- Swaps between spares of one type then shorten the wire, each net weighted by an estimate of its slack. The costs are summed with exact rounding, since the interpreters' own float sums differ and had led the refinement to different maps (design review B7).
- Result (run 043): 273 of the 1,940 free spares (25 flip-flops, 219 gates, 9 copies of gates and 20 buffers) in 10 modules, the farthest 33.4 um from its cells, 4,151 um of estimated wire. ``build/meco/map/spares.log`` lists every spare used with its distance.

The edits (``flow/meco.tcl``) connect the spares, move each changed register's D to the cone and leave the old cone's gates placed; no cell is added, removed or moved, and fillers stay.

Routing in metal only
~~~~~~~~~~~~~~~~~~~~~

By the method of the sign-off command's notes (design review M4): a scratch layout is read from the patched DEF, every net not touched by the edits is made special with its shapes, and only the touched nets are routed, on M2 to M5 (``flow/meco_route.tcl``); their wiring is then spliced into the patched DEF (``scripts/meco_splice.py``) and the flow's finishing steps write the GDS and the SPEF. The clock tree, the pins and every net above M5 stay as they are.

Results
~~~~~~~

``sched_compact_meco`` passes its whole sign-off on the spare-cell layout with the burst fix (run 043). Its ``frozen`` check against that layout finds 0 changes in the base layers, pins, pin order, outline and clock tree and in M6 to M9 with V5 to V9; no cell is added, removed, resized or moved, 295 nets are rerouted, and equivalence of the final netlist with the patched RTL's synthesis passes. The worst setup path at SS lies outside the cone, from ``pm_req`` to the decoder's skid register, and the worst slew of the layout is 251.1 ps at a queue clock gate's SE pin, against 320 ps. Design review B6 gives the fault that the rebuilt cone and the placed fan-out mend.

.. list-table:: Metal-only ECO (run 043)
   :header-rows: 1

   * - Figure
     - Value
   * - spares used
     - 273 of 1,940 free (25 flip-flops, 219 gates, 9 copies of gates and 20 buffers), in 10 of the 36 modules
   * - farthest spare
     - 33.4 um from the middle of the cells it connects to
   * - nets rerouted
     - 295, 0 routing violations
   * - masks that change
     - M1, V1, M2, V2, M3, V3, M4, V4, M5 (per-layer GDS compare, pass figure "metal and via layers up to M5")
   * - setup at SS, hold at FF
     - +139.3 ps, +10.3 ps (the spare-cell layout: +146.6 ps, +10.1 ps)
   * - clock insertion and skew at SS
     - 230.8 ps, 72.7 ps
   * - drop, column fill, idle latency
     - 2.23%, 96%, 5 cycles

Sign-off
--------

``sched`` is signed off by ``signoff run signoff/sched.toml`` in modes ``func`` and ``shift`` at the SS, TT and FF corners, with the locked limits of the specification. The block has no hierarchy, so that run's timing is the flat timing.
The project's own scripts cover the scan shift simulation through every chain, a four-state run in which no control output is unknown after reset, the SLVT share, clock insertion and skew, utilization and the idle latency.
