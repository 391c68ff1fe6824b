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
