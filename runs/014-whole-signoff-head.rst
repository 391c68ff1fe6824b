014: whole sign-off after the policy checks
===========================================

The whole sign-off run was repeated on commit c32fe7d, which adds the bench's policy checker and run and the specification's clarifications to the design of run 013. The layout, RTL, constraints and flow are those of run 013, read from the same build folder.

Report lines
------------

::

    PASS  bench        14 of 14 items passed, 822 s
    PASS  gatesim      22 of 22 items passed, 1436 s
    PASS  mutants      2 of 2 items passed, 1632 s
            note: survivor 8 (all): rtl/sched_fence.sv:85: bit 0 of a constant inverted in 'if (wait_count != 0) begin', in the logic of u_fence.issue_en
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Run 013
     - Run 014
   * - Verdict
     - PASS (28 checks, record not compared)
     - PASS (29 checks, record compared)
   * - Bench runs
     - 10
     - 11
   * - Mutant survivors
     - 7, 8, 14, 90, 107, 109
     - 8

The figures are unchanged (setup +119.1 ps, hold +10.5 ps, drop 2.29%, fill 96%, latency 5 cycles). The run took 27 minutes at 6 jobs. The own checks of ``make signoff`` were not repeated, since the netlist and layout they read are those of run 013.

Not checked
-----------

As in run 013: DRC on 47 of 231 windows, and power and drop on a typical-only macro model.
