032: routability trials of the compact outline
==============================================

Run 032 is the first layout of ``sched_compact``: the flow from the floorplan through placement, the clock tree and global routing with its timing repair (``make compact-grt``), on the 335-row outline of the specification's floorplan estimate (186.30 x 93.15 um). Nothing after global routing is built until a trial passes.

Pass figures, set before the first trial
----------------------------------------

- Global routing ends with no overflow.
- The tightest spot is at most 90% of what detailed routing can fill, as the global router reports it.
- Setup at SS after global routing, with scan flops, clock gates, 5% OCV and the 38 ps uncertainty (the functional SDC), is within 5% of the period: worst slack at least -62.5 ps.

Trial 1
-------

The settings of commit 245388c: placement density 0.70, the frozen flow's halos, pin channels and pair gap, pins at the frozen layout's places scaled by 0.893782.

Place, clock tree and global route (``make compact-grt``, 8 threads) took 69 seconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass figure
     - Trial 1
   * - Global route overflow after its rounds (tracks)
     - 0
     - 0 (2,018 tracks on 1,431 gcell edges after the first routes, 49 and 2 after the next rounds)
   * - Tightest spot, as the global router reports it
     - at most 90%
     - 88%, at (66.1, 80.9) to (68.4, 83.2) um, over the queue macro ``u_chan[1]...u_queue[1]``, where the request nets cross the macro row on M5 to M7
   * - Resource use of M2 to M7
     - none set
     - 26.4% (released block: 21%)
   * - Setup at SS after global route, functional SDC with derates and uncertainty
     - at least -62.5 ps
     - +98.3 ps
   * - Setup at SS after placement, before the clock tree
     - none set
     - +146.2 ps
   * - Hold buffers inserted at the clock tree and at global route
     - none set
     - 1,011 and 480

Trial 1 passes all three figures, so the outline of the specification's estimate stands and the rest of the flow was built on it (run 033). The design review's estimate of about 96% for the tightest spot was pessimistic; the spot that it named, the window bands under the macro row, is not the fullest: the fullest windows lie over the queue macros, where only M5 to M7 are free and the request nets and the register files' own pin escapes cross.

Pictures
--------

- ``runs/sched_compact_place.png`` (``make compact-place-image``): the placed layout of trial 1. The cells fill the free area evenly, the pin channels hold only pin escapes, and the 7.5 um between the slices' macro rows take some logic.
- ``runs/sched_compact_congestion.png`` (``make compact-congestion-map``), first drawn from trial 1 and since drawn again from the final layout's global route (run 033), whose figures are nearly the same: usage over capacity of M2 to M7 in windows of 4 by 4 gcells (about 2.3 um), as the global router left them in the database, from dark blue at 0 through green and yellow to red at 100%. This measure counts the raw capacity, not the share that detailed routing can fill which the router's own figure above uses, so its numbers differ. On trial 1 its fullest window was 94%, over the channel 2 macro row at (109.4, 75.2) um, 8.2% of the windows are above 80% and 1.0% above 90%, all of these over the macros and the log column. Every window of the rest of the die, the window bands under the macro row and the picker cones included, stays at or below 77%.

Report lines
------------

::

    [INFO GRT-9038] Overflow of the first routes: 2018 tracks on 1431 gcell edges, 674 edges short of tracks.
    [INFO GRT-9038] Overflow: 49 tracks on 48 gcell edges, 0 edges short of tracks.
    [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    Total          2222790        587370           26.42%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (66.1, 80.9) (68.4, 83.2) um: 88% of what detailed routing can fill; 0.0% of the die is above 100%.
    worst slack max 98.30
