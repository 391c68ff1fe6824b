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

The power manager raises ``pm_req`` with ``pm_mode`` stable and waits for ``pm_ack``. While ``pm_ack`` is 1 the block issues nothing, and the power manager switches the device and the PHY to the new state. It then lowers ``pm_req``, and issue resumes two cycles later against the new table.
Configuration writes to the active table are held by the block until it is idle, so they are best written during initialization or to the inactive tables ahead of a change.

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

The 16 scan chains are stitched by location, 4 per channel slice, and each inverts. While ``scan_en`` is 1 the DFI, notice, ``req_ready`` and ``pm_ack`` outputs are quiet. The block must be reset after shifting before it takes traffic.
