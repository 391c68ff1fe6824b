021: ECO with the added registers in the scan chains, signed off
================================================================

Run 021 is the ECO layout of run 020 with the two fixes that run 020 called for: the setup repair may not resize a scan flip-flop, so the 8 added registers keep SDFHx1 of their own flavour (R), and filler cells give way around the cells of both repairs. Its whole sign-off ran on commit 3eeaa1c and passed, and ``--record`` renewed the ECO's row of ``runs/signoff.csv``. Commit 10e7845 changed only the stage's hold report and the choice of free nets for the hold repair, and the stage then wrote the same DEF (SHA-256 ``c45ac8b64b611bcf``), so the sign-off stands for it.

ECO stage
---------

The netlist patch is that of runs 016 to 020 (135 cells, 8 of them the registers, and 15 gates removed). The links are those of run 020. Setup repair resized 80 new cells and added two inverters on the QN net of ``active_param[81]`` (``rebuffer5744``, ``rebuffer5745``), which now drive the link to ``u_chan[0].u_channel.u_picker.dfi_cmd[14]``. Hold repair added one HB1xp67 (``hold5746``) on the SI branch of ``active_param[80]``. The router ended with 0 violations after 7 passes (52, 5, 2, 1, 1, 0, 0).

Chains
------

.. list-table::
   :header-rows: 1

   * - Chain
     - Before (frozen)
     - After (ECO)
   * - 0, 1, 8
     - 679
     - 680
   * - 12
     - 678
     - 683
   * - 3, 7, 11
     - 680
     - 680
   * - the other 9
     - 679
     - 679
   * - Scan flip-flops
     - 10,866
     - 10,874

The longest chain is 683 and the shortest 679, within the frozen flow's rule (at most 1.05 times the shortest plus one, 713). Only the reset synchronizer's two registers are outside the chains.

Hold on the changed SI pins
---------------------------

Sign-off's own timing listing at FF gives the same figures in both modes. The ECO stage's estimate at placement is beside it.

.. list-table::
   :header-rows: 1

   * - SI pin
     - Driven from
     - ECO stage (ps)
     - Sign-off, ``func`` and ``shift`` at FF (ps)
   * - ``active_param[87]``
     - ``u_decode.skid[1]``
     - +18.0
     - +12.0
   * - ``active_param[85]``
     - ``active_param[123]``
     - +18.0
     - +18.2
   * - ``g_state[2].values[115]``
     - ``active_param[80]``
     - +21.4
     - +21.4
   * - ``active_param[84]``
     - ``old_param[84]``
     - +25.3
     - +25.8
   * - ``active_param[80]``
     - ``g_state[2].values[116]``, through ``hold5746``
     - +27.0 (+12.6 before repair)
     - +27.5
   * - ``old_param[117]``, ``holds[5]``, ``timing[64]``, ``active_param[83]``, ``timing[42]``, ``active_param[109]``
     - ``active_param[83]``, ``[87]``, ``[84]``, ``[82]``, ``[86]``, ``[85]``
     - +29.3 to +32.5
     - +29.1 to +32.7
   * - ``active_param[82]``, ``active_param[86]``, ``active_param[81]``
     - ``old_param[118]``, ``timing[39]``, ``burst_left[2]``
     - +37.2 to +65.5
     - +39.1 to +61.8
   * - ``dfi_cmd[14]`` of channel 0
     - ``active_param[81]``, through two inverters
     - +65.5
     - above +194.4 (not among the listed endpoints)

Sign-off's listing holds the 23,194 endpoints of least hold slack, up to +194.4 ps, and the last pin is not among them.

Sign-off
--------

``signoff run signoff/sched_eco.toml --record`` (1,556 s at 8 jobs)::

    PASS  frozen       6 of 6 items passed, 333 s
            note: placement: frozen.except allows 15 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO run 018 (release 1.0)
     - ECO run 020
     - ECO run 021
   * - Cells added, removed, resized, moved
     - 135, 15, 0, 0
     - 136, 15, 0, 0
     - 138, 15, 0, 0
   * - Nets rerouted
     - 255
     - 274
     - 276
   * - Setup at SS, block (ps)
     - +119.8
     - +118.7
     - +119.8
   * - Setup at SS into ``u_fence.holds[39:30]`` (ps)
     - +195.6
     - +156.6
     - +125.0
   * - Hold at FF, block (ps)
     - +8.2
     - +8.2
     - +7.1
   * - Timed endpoints
     - 46,202
     - 46,218
     - 46,218
   * - Cell area (um2), power (mW)
     - 8,677.0, 133.76
     - 8,677.7, 133.76
     - 8,677.8, 133.76

The worst setup path is the frozen design's ``pm_mode[0]`` into ``u_decode.next_seq[31]``, and the worst hold path is the frozen design's ``scan_in[1]`` into ``u_chan[0].u_channel.holds[7]/SI`` in both modes. Their port budgets are referred to the register nearest the mean clock arrival, which the 8 new sinks move (``since_wr[43]`` of channel 1 in the frozen design, ``g_slot[2].stored[44]`` of a channel 3 queue in run 018, ``g_state[0].values[122]`` of the tables here), so the hold figure moved from +8.2 to +7.1 ps without a change on the path. Setup into the new cones fell from +156.6 to +125.0 ps once the added registers kept SDFHx1 (in run 020 the repair had made ``active_param[81]`` an SDFHx2 in LVT), and stays above the block's worst. The 16 new timed endpoints are the SI and SE checks of the added registers.

The frozen design's figures were not touched: its row of ``runs/signoff.csv`` is unchanged, and the routed frozen database that the ECO starts from has the DEF of run 019.

Own checks
----------

On the ECO's final layout and netlist: the floorplan and scan check (16 chains of the lengths above, every register but the reset synchronizer's a scan flip-flop), its bad case against the frozen lengths (refused), the scan shift through all 16 chains (``SCAN SHIFT PASS: 16 chains flushed, 679 to 683 flops``), and its three bad cases from the ECO netlist, each refused by the trace:

.. list-table::
   :header-rows: 1

   * - Bad case
     - Refusal
   * - SI of ``active_param[80]`` left open
     - ``the path ends after u_tables.g_state[2].values[116]``, and the rest of chain 8 is on no chain
   * - SI nets of ``active_param[80]`` and ``active_param[87]`` exchanged
     - ``the path from scan_in[1] ends at scan_out[8]``, and the reverse
   * - ``active_param[80]`` without scan pins
     - ``1 registers have no scan input, such as u_tables.active_param[80]``

The bad cases were first run on the layout of run 020, whose links are the same, and again on this one.

.. image:: sched_eco_scan.png
   :alt: ECO layout around the added registers, the timing tables in dark green and the fence in blue

The picture (``make eco_image``) shows the ECO layout from x = 98 to 116 um and y = 11 to 26 um, coloured by unit as in the README. The 8 added registers are the grey cells with a yellow outline among the timing tables (dark green), beside the fence (blue).

Not checked
-----------

- The ECO stage repairs and reports hold in the func mode only. A shift-mode session in the flow's timer would leave the gated registers unclocked, because the kit's clock gates carry a condition on their clock arc that the timer reads as a constant once ``scan_en`` is held at 1 (seen in a trial session on this layout, in which every one of the 228 gates lost its clock arc). The sign-off timed both modes, and gives the shift-mode figures above.

- Capture through the added registers and the stuck-at coverage of their fan-in need test patterns, which the project does not generate. The shift simulation checks shifting only.
- DRC ran on 47 of 231 windows, and power and drop rest on a typical-only macro model, as in the earlier runs.
