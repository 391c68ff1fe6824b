016: first ECO layout for the write-to-read erratum
===================================================

The ECO applies the revised re-time rule (Interface, Write-to-read turnaround across a re-time) to the routed frozen database of run 015, without rebuilding it. The RTL patch changes one assignment in ``sched_fence``: the re-time hold of a RD after the last old write takes the larger tWTR_L of the old and the new table.

Bench before the patch
----------------------

The patched bench was run on the frozen RTL first (``make eco-bench-frozen-rtl``, the simulator, and Verilator for the other runs). The erratum run fails on the frozen RTL in its first case, on every channel, and the fence run fails too, because the reset tables already have the shorter tWTR_L in NRZ (6) than in PAM3 (8)::

    ERROR cycle 199 dfi0: RD bank 4 in cycle 199 before the re-time hold ended in cycle 228: the last write burst before
    the swap ended in cycle 188, and the larger tWTR_L of the old (8) and the new table (40) must pass after it
    ERROR cycle 3482 dfi0: RD bank 0 in cycle 3482 before the re-time hold ended in cycle 3483: ... old (6) and the new table (8)

With the RTL patch all 12 runs pass, and the erratum run prints for each of its three cases that every channel had a RD checked against the running hold, one cycle after its bound.

Netlist patch
-------------

Synthesis of the patched RTL took 17 seconds. Its netlist differs from the frozen one far beyond the change (flavours and mapping move everywhere), so the patch is found by function, not by structure. ``scripts/eco_patch.py`` gives every register output, port and macro output of both netlists the same 16,384 random values and compares each register's next state.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Registers whose next state differs over the random values
     - 9 (``u_fence.holds[38:30]``)
   * - Registers taken by name (``u_fence.holds[39]``, the carry bit, which random values never reach)
     - 1
   * - Registers added (``u_tables.active_param[87:80]``, the new table's tWTR_L, unread in the frozen design)
     - 8
   * - Cells added (fan-in cones copied up to registers and ports, and the 8 registers)
     - 135
   * - Cells removed (gates left without loads)
     - 15

Layout
------

``flow/eco.tcl`` placed each new cell at the centre of the cells it connects to, freed 587 filler cells in a 1 um window around them, legalized the new cells with every other cell locked, took the wires off the 91 touched nets and routed them incrementally. The router needed 4 passes (49, 4, 1, 0 markers), and 601 filler cells were placed again. The stage took 10 seconds.

Sign-off
--------

The whole run, on commit 2fa0d41, was stopped after its timing checks, because two of them failed::

    PASS  frozen       5 of 5 items passed, 259 s
    FAIL  parasitics   0 of 3 items passed, 446 s
            fail SS: 17 of 57264 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_19_clk_tap_2, eco_net_0, ...
    FAIL  slack        35 of 36 items passed, 450 s
            fail setup/func/SS: -0.14071 ns (at least 0), u_tables.old_param[81]$_DFF_P_/QN to u_fence.holds[38]$_SDFFE_PP0P_/D; 4 of 23000 endpoints miss
    PASS  equiv        6 of 6 items passed, 466 s

Figures of the frozen check: 135 cells added, 15 removed, 0 resized, 0 moved, 270 nets rerouted.

- Parasitics: every net of the 8 added registers was open. The database holds instance names with escaped brackets (``u_tables.active_param\[105\]...``), and the new registers were created with plain ones, so the extracted netlist did not join their pins. The ECO script now escapes them.
- Setup: the copied cone is 20 cells deep in RVT (an 8-bit compare, the mux and a ripple adder), 1.19 ns from the clock-to-output to the D pin. The frozen cone of those bits had +458.5 ps (run 015). The ECO script now repairs setup on the new cells with every start cell and net held, at a margin of 60 ps over placement estimates.

Not checked
-----------

The run was stopped before DRC, gate simulation, mutants, coverage, power and drop, so none of them was judged on this layout.
