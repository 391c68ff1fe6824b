020: first ECO layout with the added registers in the scan chains
=================================================================

Run 020 puts the 8 registers that the ECO adds (``u_tables.active_param[87:80]``) into the scan chains, on the routed frozen database that this machine rebuilt from commit 8a1f8c5. The rebuilt frozen DEF has the SHA-256 that run 019 recorded (``1d580a53a6c13b6e``). The ECO stage swaps the registers to SDFHx1 before they are placed, links each into the chain link that it lengthens least once placed, repairs setup on the new cells and then hold on the changed scan nets alone (Specification, ECO for the write-to-read erratum). The code is that of commit 23d62d9.

First attempt
-------------

The stage stopped before any change to the database::

    eco: 10670 chain links found for 10866 scan flip-flops in 16 chains

The link tracer walked back from each SI through buffers only, and 180 links of the frozen chains pass an inverter (INVx1 to INVx3). The frozen chains were stitched QN to SI, and the flow's repair later split some QN nets with inverter pairs. With inverters followed as well, 10,850 links were found (16 chains of 10,866 flip-flops), as the check demands.

Links
-----

.. list-table::
   :header-rows: 1

   * - Register
     - Link (from, to)
     - Chain
   * - ``active_param[80]``
     - ``g_state[2].values[116]``, ``g_state[2].values[115]``
     - 8
   * - ``active_param[81]``
     - ``u_chan[0]...burst_left[2]``, ``u_chan[0]...dfi_cmd[14]``
     - 0
   * - ``active_param[82]``, ``active_param[83]``
     - ``old_param[118]``, ``old_param[117]``, both in this one link
     - 12
   * - ``active_param[84]``
     - ``old_param[84]``, ``timing[64]``
     - 12
   * - ``active_param[85]``
     - ``active_param[123]``, ``active_param[109]``
     - 12
   * - ``active_param[86]``
     - ``timing[39]``, ``timing[42]``
     - 12
   * - ``active_param[87]``
     - ``u_decode.skid[1]``, ``u_chan[0].holds[5]``
     - 1

Every link but the first is made no longer by Manhattan distance between centres, and the first by 0.54 um. The chains went from 678 to 680 flip-flops (frozen) to 679 to 683, within the frozen flow's rule of 1.05 times the shortest plus one.

Hold repair at the placement estimate raised ``active_param[80]/SI`` from +12.6 to +27.0 ps with one HB1xp67 on its SI branch. The other 14 changed SI pins read +18.0 ps or more and were left alone.

Sign-off
--------

``signoff run signoff/sched_eco.toml --record`` passed every check (1,703 s at 8 jobs) and wrote the ECO's row of ``runs/signoff.csv``::

    PASS  frozen       6 of 6 items passed, 320 s
    PASS  slack        36 of 36 items passed, 509 s
    PASS  mutants      2 of 2 items passed, 1615 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are in the table of run 021. The netlist then showed that the setup repair had resized one added register to SDFHx2 in LVT (``active_param[81]``), so it no longer had the flip-flop of the frozen scan swap. The repair was barred from SDF* cells in run 021, and filler cells give way around the repair cells too.
