001: first synthesis and the window depth
=========================================

The first full-size synthesis at the SS corner, with every register kept and the functional constraints, was run at a window depth of 4 and again at 3. Counts are from the unit report of the synthesis step (cells classed by the instance path).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, depth 4
     - Cells, depth 3
   * - picker, per channel
     - 5,557
     - 4,768
   * - bank state, per channel
     - 2,759
     - 2,815
   * - queues, per channel
     - 2,373
     - 1,834
   * - channel's own logic, per channel
     - 1,980
     - 1,555
   * - read log, per channel
     - 413
     - 409
   * - ``u_decode``
     - 1,605
     - 1,586
   * - ``u_tables``
     - 2,515
     - 2,526
   * - ``u_fence``
     - 318
     - 322
   * - top level
     - 757
     - 762
   * - total
     - 57,523
     - 50,720

Registers went from 12,188 to 10,980 (the window and the age matrix shrink), and the flavour mix after synthesis was 79.7% RVT, 18.8% LVT and 1.4% SLVT at depth 3.

A depth of 2 would take out about another 6,500 cells and land further below the planned 50,000 than 3 lands above it, so we set ``WINDOW_DEPTH`` to 3.
The testbench's workload gave a column fill of 96% at both depths (98% on the sequential reads, 99% on the sequential writes and 93% on the random 4 KB blocks at depth 3), and the idle latency stayed at 5 cycles.

Not checked here: the bench's ``full`` run counted 37 requests accepted while issue was stopped at depth 3, against its fixed expectation of 38, because it did not yet take the depth from the package.
