Interface
=========

The scheduler ``sched`` sits between the NoC and the four channel command ports of one GDDR7 device.
Everything here is seen at the block's pins, on rising edges of ``clk``.
A cycle is numbered by the rising edge that ends it, so a value "in cycle T" is the value sampled at edge T.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Clock, 1.25 ns in functional mode and 10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous to ``clk``. It is synchronized as data, so ``clk`` must run while it is low.
   * - ``req_valid``
     - in
     - 1
     - A request or configuration packet is offered.
   * - ``req_ready``
     - out
     - 1
     - The block takes the packet offered in this cycle. Driven by a register.
   * - ``req_data``
     - in
     - 96
     - The packet (see below).
   * - ``dfi0_cmd`` .. ``dfi3_cmd``
     - out
     - 40 each
     - One command or NOP per cycle for channel 0 to 3. Driven by registers.
   * - ``ntc0_valid`` .. ``ntc3_valid``
     - out
     - 1 each
     - The data of a read on this channel is due in this cycle.
   * - ``ntc0_data`` .. ``ntc3_data``
     - out
     - 16 each
     - ID and bank of that read, 0 when the valid bit is 0.
   * - ``pm_req``
     - in
     - 1
     - Power manager's mode change or refresh hold request (four-phase with ``pm_ack``).
   * - ``pm_mode``
     - in
     - 2
     - Requested state, ``{NRZ, low power}``. Held stable while ``pm_req`` is 1. It has no effect while ``pm_req`` is 0, except in cycle E+2 of a release and in the cycle in which ``pm_req`` is first sampled 0 after a mode change or refresh hold.
   * - ``pm_ack``
     - out
     - 1
     - The change is done and issue is stopped until ``pm_req`` falls.
   * - ``pm_idle``
     - out
     - 1
     - Nothing is queued and no burst is in flight.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chain ends. The chains are stitched after synthesis, so ``scan_out`` is 0 in the RTL.

A transfer on the request port takes place in every cycle in which ``req_valid`` and ``req_ready`` are both 1.
The NoC must hold ``req_data`` stable while ``req_valid`` is 1 and ``req_ready`` is 0. ``req_valid`` may fall before a transfer.

Reset
-----

``rst_n`` passes through two flip-flops without asynchronous clear, and every other register of the block is reset synchronously from their output.
If ``rst_n`` is first sampled low at edge E, the synchronizer output falls at edge E+1 and the registers are reset from edge E+2.
If ``rst_n`` is first sampled high at edge E, the synchronizer output rises at edge E+1 and the registers run from edge E+2 (the release).
``rst_n`` must stay low for at least 64 edges with ``clk`` running, and at least as long as the longest rule (tRC, or WL + BL + tWR) of any table used before the reset. The block forgets the commands it issued before the reset and times its first commands after it against the table that ``pm_mode`` selects, so the reset length is what keeps those first commands legal against the last ones before it, whatever table the device was in. 64 cycles cover every reset table.
``rst_n`` must not be asserted while ``pm_ack`` is 1, because the power manager may then be switching the device, and a refresh hold after the release would send commands during the switch.

While the synchronizer output is 0:

- ``req_ready``, ``pm_ack``, ``pm_idle`` and every ``ntcC_valid`` are 0, and every ``dfiC_cmd`` is NOP. These outputs are gated by the synchronizer output, so they are quiet from cycle E+2 on, and no transfer is accepted while the logic behind the port is in reset.
- Every queue, window, log, the skid buffer and the decoder pipeline are emptied. Requests accepted before the reset are lost, and no notice is sent for a read issued before it.
- The timing tables and mode registers return to their reset values.

At the release:

- The active table is the one that ``pm_mode`` selects in cycle E+2.
- The DRAM is not reset with the block, so every bank is taken as open with an unknown row, and every timer starts as if every command had been issued to every bank in cycle E+2. The first command to each bank is therefore a PRE, issued no earlier than tRAS later.
- No burst is in flight at the release.
- ``req_ready`` is 1 in cycle E+2, and a request offered in that cycle is accepted.
- If ``pm_req`` is 1 at release, the request is served (see Mode changes), because the fence acts on the level of ``pm_req``.

Request packets
---------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [95:94]
     - op
     - 0 read, 1 write, 2 configuration write, 3 reserved (accepted and dropped)
   * - [93:82]
     - id
     - Request ID, returned on the notice port for reads and on the DFI port for reads and writes
   * - [81:80]
     - qos
     - Selects the urgency bound (mode registers 0x40 to 0x43)
   * - [79:40]
     - none
     - Ignored
   * - [39:0]
     - address
     - Byte address of a 32-byte burst

The address is mapped as follows. Bits [4:0] and [39:32] are ignored (bits above 31 select the device).

.. list-table::
   :header-rows: 1

   * - Address bits
     - Field
   * - [6:5]
     - channel
   * - [8:7]
     - bank group
   * - [14:9]
     - column
   * - [16:15]
     - bank within the bank group
   * - [31:17]
     - row (15 bits)

A sequential stream therefore gives each channel every fourth request and each bank group of a channel every fourth request of that channel, and a page takes 64 column accesses.

A configuration packet (op 2) carries a register address in ``req_data[14:8]`` and a value in ``req_data[7:0]``. Its other bits are ignored.

Registers
---------

All registers are 8 bits wide and write-only. A write to an address that is not listed is accepted and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
   * - 0x00 to 0x3F
     - Timing table entry. Address bits [5:4] select the table state in ``pm_mode`` encoding (0 PAM3 normal, 1 PAM3 low power, 2 NRZ normal, 3 NRZ low power), bits [3:0] the parameter below.
   * - 0x40 to 0x43
     - Urgency bound for QoS 0 to 3, in cycles that an entry has waited in its window. 0 means never urgent.

.. list-table:: Timing parameters, in cycles of ``clk``, with reset values per state
   :header-rows: 1

   * - Index
     - Parameter
     - Least value
     - PAM3 normal
     - PAM3 low power
     - NRZ normal
     - NRZ low power
   * - 0
     - tRCD
     - 2
     - 12
     - 14
     - 10
     - 12
   * - 1
     - tRP
     - 2
     - 12
     - 14
     - 10
     - 12
   * - 2
     - tRAS
     - 2
     - 28
     - 32
     - 24
     - 28
   * - 3
     - tRC
     - 2
     - 40
     - 46
     - 34
     - 40
   * - 4
     - tRRD_S
     - 2
     - 4
     - 4
     - 4
     - 4
   * - 5
     - tRRD_L
     - 2
     - 6
     - 6
     - 5
     - 6
   * - 6
     - tFAW
     - 2
     - 16
     - 20
     - 16
     - 20
   * - 7
     - tCCD_S
     - 4
     - 4
     - 4
     - 4
     - 4
   * - 8
     - tCCD_L
     - 4
     - 6
     - 6
     - 5
     - 6
   * - 9
     - tWTR_S
     - 2
     - 4
     - 5
     - 3
     - 4
   * - 10
     - tWTR_L
     - 2
     - 8
     - 9
     - 6
     - 8
   * - 11
     - tRTW
     - 2
     - 12
     - 14
     - 10
     - 12
   * - 12
     - tRTP
     - 2
     - 4
     - 5
     - 4
     - 5
   * - 13
     - tWR
     - 2
     - 12
     - 14
     - 10
     - 12
   * - 14
     - RL
     - 8
     - 16
     - 20
     - 12
     - 16
   * - 15
     - WL
     - 8
     - 10
     - 12
     - 8
     - 10

A written value below the parameter's least value is stored as the least value.
The least value of 4 for tCCD_S and tCCD_L is the burst length, and the least value of 8 for RL and WL covers the depth of the notice path.
Mode register reset values: urgency bound 255 for QoS 0, 128 for QoS 1, 64 for QoS 2 and 16 for QoS 3.

Every burst occupies the channel's data bus for BL = 4 cycles.
The reset tables keep every burst apart on the data bus. A configured table must satisfy tRTW > RL + BL - WL for the same, and tRAS at least tRCD, or two urgent misses on one bank can take it from each other for ever. Each L value (tRRD_L, tCCD_L, tWTR_L) must be at least its S value, as in every device: within a bank group the block waits for the larger of the two. The block checks none of these.

A configuration write takes effect when it leaves the decoder, in port order with the requests around it.
A write to the active table, or to the table that a mode change in progress will make active, is held in the decoder until every queue is empty, no burst is in flight (see Mode changes and refresh hold) and no mode change is in progress.
A write to the table that the last swap left is held in the same way if it reaches the head of the decoder while bursts issued before that swap are still in flight on some channel, and it stays held until the same conditions are met. Once those bursts have ended, a write to that table takes effect when it leaves the decoder like any other configuration write.
Requests behind a held write wait, and the port stalls once the skid buffer is full. The first command of a request right behind a held write is ready from the ninth cycle after the first cycle in which no burst is in flight.
Seen at the pins, a write to the active table binds every command of every request accepted after the configuration packet, and no command of a request accepted before it.

DFI command
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - NOP
     - ACT
     - RD, WR
     - PRE
   * - [2:0]
     - 0
     - 1
     - 2 (RD), 3 (WR)
     - 4
   * - [6:3]
     - 0
     - bank
     - bank
     - bank
   * - [21:7]
     - 0
     - row
     - [12:7] column, [21:13] ID[8:0]
     - 0
   * - [24:22]
     - 0
     - 0
     - ID[11:9]
     - 0
   * - [39:25]
     - 0
     - 0
     - 0
     - 0

The 4-bit bank is ``{bank group, bank}``. Op codes 5 to 7 are never driven.
RD and WR carry the request's ID, so that the PHY and data path fetch write data by ID. Writes issue out of port order, and ID is the only link between a WR and its data.

Notices
-------

For every RD that appears on ``dfiC_cmd`` in cycle T, ``ntcC_valid`` is 1 in cycle T + RL, where RL is the value of the table in force in cycle T, and ``ntcC_data`` is ``{ID[11:0], bank[3:0]}`` of that read.
Notices of one channel come in the order of their reads, at most one per cycle. ``ntcC_valid`` is 1 in no other cycle.

A channel holds at most 32 reads whose notice is not yet sent. A read is not issued while that many are outstanding, and a RD held by this limit is ready from the fifth cycle after the notice that frees its slot.

Scheduling
----------

Each request becomes one column command (RD or WR), preceded by a PRE and an ACT when its bank has another row open (or an unknown row), and by an ACT when the bank is closed.
Every request is issued exactly once. Each channel issues at most one command per cycle.

Requests are accepted in port order.
Each bank group of each channel has one queue of 32 + WINDOW_DEPTH entries (WINDOW_DEPTH is 3). A request whose queue is full holds the port, so one full queue stalls all traffic behind it.
The skid buffer behind the port holds 2 more packets. While issue is stopped, exactly 34 + WINDOW_DEPTH requests to one bank group are accepted before ``req_ready`` stays 0.

The picker of each channel chooses among the oldest WINDOW_DEPTH entries of each of the channel's four queues.
An entry is ready when its next command meets every timing rule below. Among ready entries the picker takes, in this order: an urgent entry (one that has waited in its window for at least its QoS bound, counted from its first cycle there, which is A + 3 when its queue is empty), a column command to an open row, then an ACT or PRE. Within a class the oldest entry wins. An entry is ready from the first cycle that its rules allow, so on a channel with nothing else to do a command issues at exactly the least distance of its rules.
An entry is blocked while an older entry of its window has the same bank, row and column, and none of its commands (ACT, PRE or column command) is ready until that entry has issued.
A PRE is not ready while any window entry that is not itself blocked hits the open row of that bank, unless an urgent miss on that bank, blocked or not, waits in the window.
An entry takes its QoS bound from the mode registers when it enters its window.

The decoder gives each request an 8-bit sequence number per channel for the age compare. It holds the port while the request at its head targets a channel whose next sequence number is 127 or more ahead of that channel's oldest queued entry.
Seen at the pins: among the requests of one channel that are accepted and whose column command has not yet appeared, the first and the last accepted are at most 128 requests of that channel apart (127 in the queues and two more in the skid buffer).

Latency
-------

A request accepted in cycle A to an idle channel, whose first command meets its timing rules at once, has that command on its DFI port in cycle A + 5.
The specification's limit is 6 cycles. The path is: skid buffer, decode and broadcast to the channel, window insert, registered readiness, and the picker into the DFI output register.
The figure holds when no table write is ahead of the request. A write to a timing table (0x00 to 0x3F) occupies the decoder for 3 cycles, so that the channels' copies of the table are updated before the next request is decoded. Other configuration and reserved packets add no cycle.

The port's restart after a stall and the movement of entries through a queue take these cycles, counted from an event in cycle T.

.. list-table::
   :header-rows: 1

   * - Event in cycle T
     - What follows
   * - A column command frees an entry of its queue
     - The decoder can send a request into the entry from T + 1. If that queue was full and held the port, ``req_ready`` is 1 again in T + 2.
   * - The column command of a channel's oldest entry, while the sequence span limit holds the port
     - ``req_ready`` is 1 again in T + 3 if the span is then below the limit.
   * - The first cycle in which no burst is in flight, with a held table write at the head of the decoder
     - ``req_ready`` is 1 again in T + 3 (see Registers for the request behind the write).
   * - A column command frees a window slot while its queue has entries in the SRAM
     - The next entry enters the slot, and its first command is ready from T + 4.

Timing rules
------------

Cycle numbers are those in which the commands appear on the DFI port of one channel. Values are those of the table in force when the later command issues, except where a table swap says otherwise (see Mode changes). BL is 4.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scope
     - Least distance
   * - ACT
     - ACT
     - same bank
     - tRC
   * - ACT
     - PRE
     - same bank
     - tRAS
   * - PRE
     - ACT
     - same bank
     - tRP
   * - ACT
     - RD or WR
     - same bank
     - tRCD
   * - RD
     - PRE
     - same bank
     - tRTP
   * - WR
     - PRE
     - same bank
     - WL + BL + tWR
   * - ACT
     - ACT
     - same bank group
     - tRRD_L
   * - ACT
     - ACT
     - other bank group
     - tRRD_S
   * - ACT
     - fifth ACT
     - channel
     - tFAW after the first of the four before it
   * - RD
     - RD
     - same or other bank group
     - tCCD_L or tCCD_S
   * - WR
     - WR
     - same or other bank group
     - tCCD_L or tCCD_S
   * - RD
     - WR
     - same or other bank group
     - the larger of tRTW and tCCD_L or tCCD_S
   * - WR
     - RD
     - same or other bank group
     - WL + BL + tWTR_L or WL + BL + tWTR_S, and at least tCCD_L or tCCD_S

A RD or WR goes only to an open bank with the request's row. An ACT goes only to a closed bank. A PRE goes to a bank that is open or whose row is unknown after reset.
Read data occupies cycles T + RL to T + RL + 3 and write data T + WL to T + WL + 3, and no two bursts of one channel overlap.

Mode changes and refresh hold
-----------------------------

The power manager raises ``pm_req`` with ``pm_mode`` stable and holds both until ``pm_ack`` rises. The fence acts on the level of ``pm_req`` while ``pm_ack`` is 0.

1. Issue stops on every channel. No command other than a refresh hold's PREs appears on any DFI port from the fourth cycle after the one in which ``pm_req`` is first sampled 1, until ``pm_ack`` has fallen.
2. What follows depends on ``pm_mode`` against the active state:

   - Same state: a refresh hold. The fence waits until no burst is in flight, then precharges every bank that is open or unknown (each PRE meets its timing rules) and marks every bank closed.
   - Power state differs: a drain. The fence waits until no burst is in flight.
   - Only the signaling differs: a re-time, with no drain. Bursts in flight go on.

3. For a drain or re-time, the active table is swapped to the one that ``pm_mode`` selects.
4. ``pm_ack`` rises: 16 cycles after ``pm_req`` is first sampled 1 for a re-time, 17 for a drain on a quiet block and otherwise 9 cycles after the first cycle in which no burst is in flight, and 2 to 6 cycles after a refresh hold's last PRE. While it is 1 no command is issued, and the power manager switches the device and the PHY (or sends refresh, after a refresh hold).
5. The power manager lowers ``pm_req``. ``pm_ack`` falls in the next cycle, and issue resumes from the fourth cycle after the one in which ``pm_req`` is first sampled 0, against the new table.

A burst is in flight on its channel from its RD or WR until its end, which is counted with the RL, WL and tWR under which it was issued. A RD in cycle T ends in cycle T + RL + BL, once its notice has been sent and its data has ended. A WR ends in cycle T + WL + BL + tWR, the end of its data plus its own tWR. A later command under another table never shortens what an earlier one left. The drain, the refresh hold, ``pm_idle`` and the hold of a table write (see Registers) all wait on this.

Reads issued before a swap keep the due cycle that they were issued with, so their notices are unchanged.
After a swap, each channel holds its commands against the last read burst and the last write burst that it issued before the swap. Here a burst's end is the end of its data, counted with the RL or WL under which it was issued (T + RL + BL or T + WL + BL for a command in cycle T):

- A RD or WR is held until its data starts after both bursts have ended.
- A RD is also held until the larger tWTR_L of the swap's two tables has passed after the end of that write burst (see Write-to-read turnaround across a re-time).
- A PRE is held until the end of that write burst plus the larger tWR of the two tables.

Each of these holds releases one cycle after its bound. At a later swap, a hold that still runs stays in force when it ends later than the new one.
Every rule of Timing rules also applies across a swap with the new table's values, so a RD after a swap also keeps the new table's WR-to-RD distance from a write issued before it.
In ``sched_compact_meco`` (release 1.5) a PRE to a bank is also at least the tRAS of the table in force when that bank's last ACT issued, and at least the active table's tRAS (see tRAS across a swap).

From release 1.6, ``sched_1000``, ``sched_eco2``, ``sched_1000_eco2``, ``sched_compact`` and ``sched_compact_meco`` follow the bursts of each channel across swaps as above. ``sched_1000`` has no second ECO, so its ``pm_idle`` waits only for the end of each burst's data, without a write's tWR, and its table writes are held by the rule from before that ECO (Specification, Second ECO: held table writes). ``sched`` and ``sched_eco`` stay as released and differ in three points. Each new RD or WR restarts its channel's count of the burst in flight with the table in force. Each swap counts the end of the last write burst with the WL of the table that the swap leaves, and replaces the holds of an earlier swap. The table that the last swap left stays protected (see Registers) until no channel is busy or recovering.

After a refresh hold every bank is closed, so each bank's next command is an ACT, no earlier than tRP after its PRE.

``pm_idle`` is 1 only while no packet is in the skid buffer, decoder or queues and no burst is in flight. It is 0 from the second cycle after a request is accepted until that request's burst has ended, and it rises within 4 cycles once these conditions hold (within 10 cycles when a held configuration write has just left the decoder). A packet accepted in cycle A that makes no request holds ``pm_idle`` at 0 in cycle A + 2 only, unless it is a table write that the decoder holds.

Write-to-read turnaround across a re-time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory vendor's erratum for the PAM3-to-NRZ switch says that a write burst in flight at the switch needs the longer of the old and the new table's write-to-read turnaround.
The ECO revision of this block applies that rule, and the frozen design does not.

.. list-table::
   :header-rows: 1

   * - Design
     - A RD after a swap is held until, after the end of the last write burst issued on its channel before the swap, this many cycles have passed
   * - Frozen design
     - tWTR_L of the old table
   * - ECO revision
     - the larger of tWTR_L of the old table and tWTR_L of the new table

The end of that write burst is counted with the WL that it was issued with (T + WL + BL for a WR in cycle T).
The hold applies to a RD to any bank group, so it compares the L values only. Every table has each L value at least its S value, so the larger tWTR_L also covers both S values.

The revision applies to every swap, and to a re-time in both directions.
The erratum names only PAM3 to NRZ, but the NRZ-to-PAM3 switch is handled the same way, because it costs a few cycles at a rare event and the fence then needs no test of the direction.

Once a write issues after the swap, a RD must meet both rules, and the later one binds:
the hold above for the last write issued before the swap, and WL + BL + tWTR_L (same bank group) or WL + BL + tWTR_S (other bank group) of the new table after the new write.

Only RDs are held by the revision. WR, ACT and PRE keep the rules above, and notices keep their due cycles.

tRAS across a swap
~~~~~~~~~~~~~~~~~~

Up to release 1.4 and in ``sched_compact``, ``sched_eco2`` and ``sched_1000_eco2``, tRAS after a swap is the new table's, so a row opened under PAM3 (tRAS 28, or 32 in low power) can be closed after a re-time to NRZ at NRZ's 24. From release 1.5, ``sched_compact_meco`` keeps the rule:

- A PRE to a bank is at least the tRAS of the table in force when that bank's last ACT issued, and at least the active table's tRAS.

The rule spans swaps only. A write to the active table binds the PREs of later requests with its new tRAS.
The block keeps it with one held value for all banks. At each swap it holds the larger of the old table's tRAS and what an earlier hold still holds, for the old tRAS after the swap. A swap in a running hold ends it one cycle after the earlier hold would have ended, or the old tRAS after the swap if that is later. While the hold runs, every bank's PRE waits the larger of the held value and the active table's tRAS after its ACT. So a bank opened during the hold also waits the longer value, until the hold ends: its PRE comes no earlier than the later of ACT + the active tRAS and the earlier of ACT + the held value and the end of the hold. A swap to a longer tRAS (NRZ to PAM3) costs nothing, since the new table's tRAS is then the larger.

Worked cases, from the directed tRAS hold bench (run 037). T is the cycle of the ACT on the DFI port; each RD follows it as soon as the fence lets issue resume.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - PRE, release 1.4
     - PRE, release 1.5
   * - 1
     - reset tables (PAM3 normal, tRAS 28), ACT at T, ``pm_req`` for a re-time to NRZ normal (tRAS 24) at T+1, ``pm_ack`` T+17, issue from T+22
     - T+26
     - T+28
   * - 2
     - the same from NRZ normal to PAM3 normal
     - T+28
     - T+28
   * - 3
     - PAM3 low power (tRAS 32), ACTs in cycles T on four channels, a drain to PAM3 normal (tRAS 28) from T+1 to T+4
     - T+28 to T+30
     - T+32
   * - 4
     - PAM3 low power configured with tRAS 64, ACT at T, a drain to PAM3 normal at T+1, ``pm_ack`` T+18
     - T+28
     - T+64
   * - 4, opened in the hold
     - the same, another bank opened at T+23 (hold to T+82)
     - ACT+28
     - ACT+59
   * - 5
     - PAM3 low power with tRAS 64, ACT at T, a drain to PAM3 normal (``pm_ack`` T+18), then a re-time to NRZ normal (``pm_req`` T+21, ``pm_ack`` T+37), issue from T+42
     - T+42
     - T+64
   * - 5, opened in the hold
     - the same, banks on two channels opened at T+42 (hold to T+83)
     - ACT+24
     - ACT+41
   * - 6
     - a refresh hold (no swap) in NRZ normal
     - ACT+24
     - ACT+24

Case 3's bank opened in the hold (ACT+28 against a hold to ACT+28) waits nothing more. The cost is at PREs only: ACT, RD, WR and notices keep their cycles, and a bank's next ACT after a later PRE follows by tRP and tRC as before.

Ordering
--------

Where requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to the same channel, bank group, bank, row and column
     - Their column commands issue in port order, so a read after a write sees the written data and the last write wins.
   * - Two requests to the same bank with different rows
     - Order is free. Row hits may pass a miss until the miss is urgent.
   * - Requests to different banks or bank groups
     - Order is free, by the picker's classes and age.
   * - Two requests with the same ID
     - Order is free. The data path reorders by the ID carried on the DFI and notice ports.
   * - A request and a configuration write to the active table
     - As described under Registers: the write binds exactly the requests accepted after it.
   * - A request accepted while a mode change or refresh hold is in progress
     - Queued, and issued after ``pm_ack`` falls, against the new table.
   * - A full queue or the sequence span limit
     - The port stalls, and every later request waits, whatever its target.
   * - Two reads due on one channel in one cycle
     - Can't happen: bursts never overlap, so due cycles are at least BL apart.

Scan
----

While ``scan_en`` is 1, every ``dfiC_cmd`` is NOP and ``ntcC_valid``, ``req_ready``, ``pm_ack`` and ``pm_idle`` are 0, so shifting reaches neither the PHY nor the data path.
After shifting, the block must be reset before functional traffic.
The outputs are gated by ``scan_en`` and by the reset synchronizer's output, and the synchronizer is outside the chains, so ``rst_n`` can be lowered while shifting. Lower ``rst_n`` at least two cycles before ``scan_en`` falls. Otherwise the outputs carry the shifted state until the reset acts.
