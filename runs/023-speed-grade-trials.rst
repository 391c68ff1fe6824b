023: speed grade at 1.0 ns, trials 0 to 3
=========================================

Run 023 is the first layout work on the 1,000 MHz grade ``sched_1000``. Every trial ran the frozen design's flow from synthesis to the final DEF in a build folder of its own, with the grade's settings (``flow/config_1000.mk``) and the func constraints at 1.0 ns from the first run, and was judged by ``signoff run signoff/sched_1000.toml --only slack,electrical``. Each full flow took 2 to 5 minutes. The trials differ in one change each:

- Trial 0: the ECO's RTL unchanged, synthesized at 1.0 ns (commit 2ba6e47).
- Trial 1: the decoder takes requests and other packets apart, so that the configuration hold no longer gates the sequence numbers and credits. This is the decoder part of the patch of commit bb6c867, run from the working tree before that commit.
- Trial 2a: all of commit bb6c867. The queue also keeps its empty flag as a register, and the pickers compare an inserted entry from the request port and from the SRAM each on its own before the choice.
- Trial 2: trial 2a with the flow change of commit ab2c867. Register file inputs whose nets also feed logic get a buffer of their own before hold repair, and the port buffers are kept.
- Trial 3: trial 2 with every signal pin fixed at the frozen placed layout's shape (commit df4a324), after the frozen check of trial 2 found 249 pins moved and 198 out of order.

Sign-off timing
---------------

Trial 3 adds the frozen check to the other two.

Setup at SS and hold at the worse of SS and FF, func mode, from the runs' per-endpoint listings. Every endpoint that the plan's table names is listed by its worst start.

.. list-table::
   :header-rows: 1

   * - Path class (worst start to end)
     - Trial 0 (ps)
     - Trial 1 (ps)
     - Trial 2a (ps)
     - Trial 2 (ps)
     - Trial 3 (ps)
   * - ``pm_req`` or ``pm_mode`` port into ``u_decode``
     - +142.3 (to ``bubble``)
     - +35.0 (to ``skid``)
     - +44.7 (to ``skid``)
     - +47.9 (to ``skid``)
     - +68.3 (to ``skid``)
   * - ``u_decode.next_seq``, worst start
     - +189.0 (from ``skid``)
     - +201.9
     - +141.6
     - +337.2
     - +61.6
   * - ``u_decode.bcast_entry`` to the pickers' readiness
     - +92.0
     - +39.2
     - +59.7
     - +76.1
     - over +200 (not the worst start of any readiness flag)
   * - queue SRAM read data to readiness
     - +37.2
     - +58.1
     - +56.9
     - +75.4
     - +78.7
   * - queue FIFO state to readiness
     - +32.0
     - +53.0
     - none
     - none
     - none
   * - window slots to readiness
     - +69.3
     - +54.3
     - +38.4
     - +72.1
     - +67.9
   * - picker loop (readiness flags to picker state)
     - +75.2
     - +64.8
     - +61.9
     - +81.4
     - +87.0
   * - worst setup
     - +32.0
     - +35.0
     - +38.4
     - +42.9
     - +29.9 (``u_tables.old_param[80]`` to ``u_fence.holds[38]``)
   * - worst hold
     - +12.6
     - +11.6
     - +13.1
     - +11.8
     - +8.2 (``scan_in[6]`` to the first SI of its chain, FF)
   * - electrical
     - pass
     - fail (``pm_mode[0]`` without a port buffer)
     - pass
     - pass
     - pass

The plan's table came from the 800 MHz layout less 250 ps. Synthesized at 1.0 ns, the ECO's RTL already met the period, with +32.0 ps, and the path from ``pm_mode`` to ``next_seq`` was no longer the worst into ``next_seq``. The decoder split was kept because it takes the configuration hold off the request take by construction, and no ``pm_mode`` path reaches ``next_seq`` or the credits in trials 1 and 2. What remains on the power manager ports is their 440 ps budget into the skid buffer's pop, which the hold of configuration writes needs.

The FIFO state and the SRAM read data reached readiness through the bypass choice and the row compare. With the empty flag registered and each source compared on its own, these paths gained 38 to 43 ps, and the worst path moved to the window slots. In trials 0 and 1, 55 of the 184 broadcast registers drove a hold delay cell directly, in front of the inverter that fed both a queue SRAM's write data and the readiness logic. Trial 2 splits 495 register file input nets this way, and the broadcast path gains 16 ps over trial 2a.

Trial 3 moved the pins back to the frozen layout's places. The path from the skid buffer into ``next_seq`` fell from +337.2 to +61.6 ps, which we did not trace further, and the worst path became the ECO's compare of the two tables' tWTR_L into the fence (+29.9 ps). Its frozen check passed (pins, pin order, outline and M9), and it is the layout that run 024 signs off.

Trial 1 lost the input buffer of ``pm_mode[0]`` in setup repair, which the electrical check refused (``port_buffers``), so trial 2 keeps every port buffer. Its placed worst slack was -53.1 ps (``pm_req`` to ``skid``), just outside the 50 ps that routing work waits for. It was routed only to compare its sign-off timing with the other trials. The placed worst slack was +67.8 ps in trial 0 and +52.2 ps in trial 2.

Not needed at this stage: SLVT is 2.2% of the cells in trial 2 against 25% allowed, and no path class calls for more. The broadcast registers stay where the placer puts them, between the decoder and their slice, since their paths are not among the worst.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells (sign-off's count)
     - Change
   * - ECO, 1.25 ns
     - 50,764
     -
   * - Trial 0, ECO RTL at 1.0 ns
     - 51,269
     - +505 from the tighter clock
   * - Trial 2, the grade's RTL at 1.0 ns
     - 53,000
     - +1,731 from the RTL change
   * - of which the pickers
     -
     - +1,964 (two row compares per bank, one for each source)
   * - of which the queues
     -
     - +488 (the empty flag, its next count, the outputs of each source)
   * - of which the rest of the slices, decoder and top level
     -
     - -721 (synthesis of the changed logic around them)

Nothing was added to reach a size. SLVT is 2.5%, 2.4%, 2.2% and 2.2% of the synthesized cells in the four trials.

Function
--------

The grade's RTL (commit bb6c867) passes the locked bench (15 items, column fill 96%, idle latency 5 cycles), coverage (lines 100%, branches 99.1%) and mutants (28 of 30, 93.3%). Mutant 8 survives as in the released designs. Mutant 16 is new: bit 12 of the SRAM's row stuck at 0 in the compare of a refilled entry (``sched_picker.sv``, ``read_hit`` of channel 1, group 0, bank 1). It needs a better test.

Power, drop and the clock report ran on trial 2: 2.80% (VDD) and 2.86% (VSS) of static drop with the macros at 1.875 mW, and 71.5 ps of skew at SS over the block (54.2 to 65.4 ps inside a slice). A trial 2 variant with the tap trees' skew bound at 25 ps in place of 40 ps gave the same arrivals. A trial with a macro grid of M6 straps of its own at 2.7 um over each register file stopped in the grid generator, since three queue macros' VSS was cut off where no M9 strap crosses them. What was not run: the other sign-off checks on trials 0 to 2a, and power and drop on trials 0, 1, 2a and 3.

Correction (run 026): sign-off adds the limits' macro power to each register file's own Liberty power on the workload, so each register file counted its Liberty power plus 1.875 mW in these trials' drop, not 1.875 mW alone (7.4 mW in run 024; Design review, G5).
