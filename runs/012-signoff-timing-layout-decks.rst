012: sign-off of timing, layout and decks on run 011
====================================================

Sign-off's timing, layout and deck groups were run on the final layout of run 011 (``signoff run signoff/sched.toml --only timing,layout,decks --out build/signoff/layout -j 8``). Every check that ran passed, so the verdict is partial only because the other groups were left out. The antenna check has nothing to judge on ASAP7.

Cause
-----

Run 007 failed the static drop (8.2% against 3%) and the scan enable slew at SS (34 to 43 pins over 320 ps). The causes and fixes are in runs 009 to 011: the grid's missing M6 to M9 stacks, the sparse M9 straps and the single M5 strap over each macro, and the scan enable nets that the flow's estimator leaves without wire under case analysis.

Report lines
------------

::

    PASS  electrical   13 of 13 items passed, 355 s
    PASS  slack        36 of 36 items passed, 360 s
    PASS  ir           2 of 2 items passed, 1085 s
            drop/VDD: 2.2514 % (at most 3), 15.8 mV at u_chan[2].u_channel.u_queue[2].u_queue.u_sram.u_macro (134.024, 94.608)
            drop/VSS: 2.2944 % (at most 3), 16.1 mV at u_chan[1].u_channel.u_log.u_sram.u_macro (204.016, 25.968)
    PASS  drc          3 of 3 items passed, 1166 s
            note: the deck ran on 47 of the die's 231 windows; --seed draws others
    figures: die_area_um2=21724 core_area_um2=20887 cell_area_um2=8664 wire_length_um=3.5772e+05 power_mw=133.75 period_ns=1.25 setup_slack_ns=0.1191 hold_slack_ns=0.010458 ...
    SIGNOFF PARTIAL sched (not signed off): 16 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 007 (layout of run 006)
     - Run 012 (layout of run 011)
   * - Static drop, worse net
     - 8.20% (57.4 mV, VSS)
     - 2.29% (16.1 mV, VSS)
   * - Slew pins over the limit at SS
     - 43
     - 0
   * - Setup WNS at SS (ps)
     - +101.3
     - +119.1
   * - Hold WNS, worst corner (ps)
     - +12.3
     - +10.5 (FF, ``scan_in[1]`` to ``u_chan[0].u_channel.holds[7]$_DFF_P_/SI``)
   * - Clock skew, sign-off (ps)
     - not read
     - 33.3
   * - Port skew at SS (ps)
     - not read
     - 15.1
   * - Power (mW)
     - 134.2
     - 133.8
   * - Standard-cell area, sign-off (um2)
     - 8,672
     - 8,664
   * - Router markers
     - 0
     - 0
   * - DRC markers judged
     - not run
     - 0
   * - LVS items
     - not run
     - 7 of 7

Own clock check on the same layout with the extracted parasitics (``make clock_report``): insertion 229.6 ps at SS, skew 70.2 ps at SS, 54.6 ps at TT and 46.2 ps at FF, counting 10,868 registers, 228 clock gate pins and 40 macro clock pins. The skew at SS rose from 61.9 ps (run 008) and is 10 ps inside its limit of 80 ps. The latest sink is a register file clock pin (``u_chan[0].u_channel.u_queue[2].u_queue.u_sram.u_macro/wclk``).

The picture ``final_grid.png`` shows the M8 and M9 straps of the final layout over the macros (0.3 um a pixel).

Not checked
-----------

The function, logic, levels and goals groups were not part of this run, and equivalence was not run on the new netlist. DRC ran on 47 of 231 windows. The drop is static, with the register files at the 1.5 mW of the specification. Hold at FF is 10.5 ps on a scan input path, 2 ps less than in run 007.

Correction (run 026): sign-off adds the limits' macro power to each register file's own Liberty power on the workload, so each register file counted its Liberty power plus 1.5 mW in this run's drop, not 1.5 mW alone (5.9 mW at release 1.1; Design review, G5).
