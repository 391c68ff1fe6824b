Verification plan
=================

The block is verified at its pins by one self-checking testbench, ``sched_tb``, written from the interface document alone. It runs in Verilator, as the sign-off command runs it, and in the simulator's four-state mode for the reset check.

Checkers
--------

Every run carries the same checkers, so every rule is checked under every stimulus:

- a DFI protocol checker per channel, with a device model that is not reset with the block. It checks every timing rule of the table in force, the rules across a table swap, the data-bus occupancy of every burst, ACT only to closed banks, RD and WR only to the open row, and PRE only to an open bank or one whose row is unknown after reset;
- a notice checker: one notice per RD in cycle T + RL, with its ID and bank, in order, and ``ntc_data`` at 0 when its valid bit is 0;
- a scoreboard: every accepted read and write is issued exactly once with its ID, bank, row and column, commands to one address issue in port order, and nothing is issued that was not requested;
- port rules: outputs quiet during reset and while ``scan_en`` is 1, no command while issue is stopped by a mode change or while ``pm_ack`` is 1, the sequence-span bound and the ``pm_idle`` rule.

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

Sustained workload
------------------

The workload defines the throughput figure. The NoC offers a request in every cycle:

1. a sequential read stream of 2,048 requests from address 0 upward in 32-byte steps;
2. a sequential write stream of 1,024 requests from 0x0100_0000 upward;
3. 16 blocks of 128 sequential requests (4 KB) at random 4 KB-aligned addresses, each block all reads with probability 3/4 and all writes otherwise, with QoS 0 or 1.

The column fill is the number of RD and WR commands on the four channels from the cycle the first workload request is accepted to the cycle the last is accepted, divided by the slots that the active table allows in that window (4 x cycles / tCCD_S).
The specification's limit is 85%.
