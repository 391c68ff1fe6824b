015: worst paths of the frozen layout
=====================================

Run 015 is the whole sign-off of the frozen layout on commit 3d2d116, which adds the die-area goal fixed at RTL freeze to the locked limits and the ECO's revision to the interface specification. The layout, RTL, constraints and flow are those of runs 013 and 014. It gave SIGNOFF PASS with 28 checks, the three goals (column fill 96%, idle latency 5 cycles, die area 21,724 um2 against at most 21,724) among them. It ran with ``--record``, which wrote the same figures to the record file, so the record check was not compared in this run. We read the worst paths from its timing reports ahead of the ECO for the write-to-read erratum.

::

    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=21724 core_area_um2=20887 cell_area_um2=8664 ... setup_slack_ns=0.1191 hold_slack_ns=0.010458
    SIGNOFF PASS sched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

 The slacks are taken from the run's per-endpoint dump (``sta.tsv``) and path reports in ``build/signoff/frozen/timing/<mode>/<corner>/``, and the insertion and skew from the project's clock report on the same final DEF. The five paths a report holds were not enough for the tables below, so a read-only OpenROAD session outside the project loaded the run's libraries, ``final.odb``, SPEF and ``effective.sdc`` (in ns) and listed the paths again. It gave the run's worst setup and hold slack exactly (func SS +119.1 and +39.4 ps, func FF +397.9 and +10.5 ps). The clock branches were traced in the run's netlist (``frozen/layout/final.v``). Register names below leave out the cell suffix (``$_DFF_P_`` and the like).

Setup at SS in func
-------------------

Logic levels count every cell on the data path after the launch flop or macro, up to the endpoint's D pin. The input buffer of a port, hold cells, repair buffers and inverters are included, and the figure in parentheses gives how many of them are buffers, hold cells or inverters.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Unit
     - Levels
     - Slack (ps)
   * - ``pm_mode[0]`` (port)
     - ``u_decode.next_seq[31]``
     - u_decode
     - 19 (6)
     - +119.1
   * - ``pm_mode[0]`` (port)
     - ``u_decode.next_seq[30]``
     - u_decode
     - 19 (6)
     - +129.5
   * - ``u_decode.bcast_entry[46]``
     - ``u_chan[1].u_channel.u_picker.ready_cas[7]``
     - u_decode to u_chan[1] picker
     - 21 (5)
     - +132.6
   * - ``u_decode.bcast_entry[46]``
     - ``u_chan[1].u_channel.u_picker.ready_urgent[8]``
     - u_decode to u_chan[1] picker
     - 21 (6)
     - +132.8
   * - ``u_decode.bcast_entry[46]``
     - ``u_chan[1].u_channel.u_picker.ready_other[7]``
     - u_decode to u_chan[1] picker
     - 21 (5)
     - +133.0
   * - ``u_decode.bcast_entry[46]``
     - ``u_chan[1].u_channel.u_picker.ready_urgent[7]``
     - u_decode to u_chan[1] picker
     - 21 (5)
     - +134.7
   * - ``u_decode.bcast_entry[46]``
     - ``u_chan[1].u_channel.u_picker.ready_cas[8]``
     - u_decode to u_chan[1] picker
     - 21 (6)
     - +137.0
   * - ``u_chan[0].u_channel.u_queue[2].u_queue.u_sram.u_macro`` (``rdata_out[1]``)
     - ``u_chan[0].u_channel.u_picker.ready_other[8]``
     - u_chan[0] u_queue[2] macro to picker
     - 17 (1)
     - +145.0
   * - ``u_decode.bcast_entry[46]``
     - ``u_chan[1].u_channel.u_picker.ready_other[6]``
     - u_decode to u_chan[1] picker
     - 21 (5)
     - +146.1
   * - ``u_decode.bcast_entry[46]``
     - ``u_chan[1].u_channel.u_picker.ready_other[8]``
     - u_decode to u_chan[1] picker
     - 21 (6)
     - +146.7

None of the ten lies in the picker loop (Specification, Picker loop). The two worst start at ``pm_mode[0]``, whose input delay of 440 ps is referenced to a queue register's clock pin (215.6 ps), and end in the decoder. The other eight end on the registered readiness flags of a picker, which are built a cycle ahead from the decoder's broadcast entry or from a queue macro's read data, so they are the stage before the loop and not the loop itself. The eight paths from ``bcast_entry[46]`` begin with three hold cells (``hold4539``, ``hold5378``, ``hold5610``, 138 ps together). The path from the macro is an estimate, because the macro has a typical view only. The worst path that starts on a readiness flag runs from ``u_chan[0].u_channel.u_picker.ready_other[7]`` to ``u_chan[0].u_channel.u_picker.since_act[2]`` at +201.7 ps, and is endpoint 161 in slack order. The picker loop (Design review, item R9) therefore has 82.6 ps more slack than the block's worst path.

Hold at FF
----------

Both modes have the same worst hold endpoints at FF with the same slacks, and each ends on a scan input (SI). The SI hold check stays in func mode, where case analysis sets only ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Func (ps)
     - Shift (ps)
   * - ``scan_in[1]`` (port)
     - ``u_chan[0].u_channel.holds[7]/SI``
     - +10.5
     - +10.5
   * - ``scan_in[7]`` (port)
     - ``u_chan[1].u_channel.u_queue[3].u_queue.rptr[4]/SI``
     - +12.3
     - +12.3
   * - ``u_chan[3].u_channel.timing[30]``
     - ``u_chan[3].u_channel.log_rl_1[7]/SI``
     - +12.9
     - +12.9
   * - ``u_chan[2].u_channel.u_banks.bank_row[205]``
     - ``u_chan[2].u_channel.u_banks.bank_row[216]/SI``
     - +13.4
     - +13.4
   * - ``u_decode.bcast_entry[127]``
     - ``u_decode.bcast_entry[134]/SI``
     - +13.6
     - +13.6
   * - ``u_chan[2].u_channel.u_queue[0].u_queue.wait_left[19]``
     - ``u_chan[2].u_channel.u_queue[0].u_queue.wait_left[10]/SI``
     - +13.6
     - +13.6

The worst hold on a D pin is ``req_data[2]`` into ``u_decode.skid[50]`` at +14.1 ps in both modes. At SS the worst hold is +39.4 ps in both modes.

Shift mode
----------

The worst setup path in shift at SS is the decoder path of func, ``pm_mode[0]`` into ``u_decode.next_seq[31]/D``, at +7,309.1 ps against the 10 ns shift clock and a 2 ns input delay. The worst scan-chain endpoint is ``u_chan[1].u_channel.u_log.wptr[0]/SI`` from ``scan_in[5]`` at +7,668.0 ps, and the worst scan output is ``scan_out[12]`` from ``u_chan[3].u_channel.u_banks.since_wr[133]`` at +7,572.2 ps.

Clock skew at SS
----------------

The clock report counts registers, clock gates and macros as sinks, and the 70.2 ps is set by a clock gate and a macro, not by two registers.

.. list-table::
   :header-rows: 1

   * - Sink
     - Arrival (ps)
     - Branch, from the root
   * - ``u_chan[3].u_channel.u_queue[3].u_queue.g_slot[0].u_gate.u_icg_copy1/CLK`` (earliest, ICGx4)
     - 159.4
     - ``clk_root_buffer``, ``clk_centre_buffer``, ``clk_branch_east_buffer``, ``clk_tap_3_buffer``, ``clkbuf_leaf_5_clk_tap_3``
   * - ``u_chan[0].u_channel.u_queue[2].u_queue.u_sram.u_macro/wclk`` (latest, macro)
     - 229.6
     - ``clk_root_buffer``, ``clk_centre_buffer``, ``clk_branch_west_buffer``, ``clk_tap_0_buffer``, ``clkbuf_1_1__f_clk_tap_0``, ``clkbuf_leaf_10_clk_tap_0``, ``clk_macro_3_buffer``

The latest sink sits two buffer stages deeper than the earliest, on the west branch and behind its own macro buffer. The registers alone span 185.7 to 221.0 ps in the clock report (35.3 ps), which does not name them. The sign-off's own sink rows, whose extremes lie 4.7 and 6.6 ps below the clock report's, name ``u_chan[3].u_channel.u_queue[0].u_queue.g_slot[1].stored[12]`` as the earliest register (181.0 ps, east branch, tap 3, leaf 1, ``u_icg_copy2``) and ``u_chan[2].u_channel.u_queue[3].u_queue.g_slot[1].stored[33]`` as the latest (214.4 ps, east branch, tap 2, ``clkbuf_1_1__f_clk_tap_2``, leaf 5, ``u_icg_copy2``).

Margin for the ECO
------------------

The block's worst figures are +119.1 ps of setup (func SS), +10.5 ps of hold (FF, both modes), 70.2 ps of skew against the 80 ps limit and 229.6 ps of insertion against 350 ps. In ``u_fence.holds`` the fields lie in the order of the hold type, so ``rd_after_wr`` is ``holds[39:30]`` and ``pre_after_wr`` is ``holds[9:0]``. The slacks below are for func, and shift has more setup slack and the same hold slack.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup SS (ps)
     - Setup FF (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - Into ``u_fence.holds`` D, every field
     - +178.7 (``holds[8]`` from ``old_param[107]``)
     - +710.5
     - +102.5 (``holds[32]`` from ``old_param[82]``)
     - +37.8 (same path)
   * - Into ``u_fence.holds[39:30]`` D (``rd_after_wr``)
     - +458.5 (``holds[38]`` from ``old_param[120]``)
     - +848.1
     - +102.5
     - +37.8
   * - Into ``u_fence.holds`` SI
     - +1,015.4
     - +1,119.8
     - +48.3 (``holds[0]`` from ``holds[2]``)
     - +14.7 (``holds[14]`` from ``holds[18]``)
   * - Out of ``u_tables.old_param``
     - +178.7 (to ``u_fence.holds[8]``)
     - +710.5
     - +54.0 (to ``u_tables.g_state[0].values[119]/SI``)
     - +19.5 (same path)
   * - Out of ``u_tables.active_param``
     - +190.4 (to ``u_fence.holds[8]``)
     - +716.5
     - +51.9 (to ``u_tables.timing[0]/SI``)
     - +15.2 (same path)

For setup, the ``rd_after_wr`` paths can take 339.4 ps more at SS before they reach +119.1 ps, and any path into ``holds`` can take 59.6 ps more. The ``pre_after_wr`` field already adds ``old_wl_end`` to the larger of two table values, which is the form the ECO gives ``rd_after_wr``. Its bit 8 has +178.7 ps against +458.5 ps for bit 8 of ``rd_after_wr`` today. If the patched field times like ``pre_after_wr``, it keeps about 60 ps above the block's worst path. FF setup is not a concern.

Added logic lengthens the existing hold paths into ``holds``, so it cannot lower their +37.8 ps at FF. The tight hold figures are the scan hops, at +14.7 ps into ``holds`` and +15.2 ps out of the tables at FF. They leave 4 to 5 ps above the block's +10.5 ps, and the scan hops and new D paths of the eight new ``active_param[87:80]`` flops must stay above that. The new flops' clock pins must arrive between 159.4 and 229.6 ps at SS to leave the skew unchanged, and the skew limit leaves 9.8 ps beyond that.

Report lines
------------

::

    func/SS/setup.rpt
    Startpoint: pm_mode[0] (input port clocked by clk)
    Endpoint: u_decode.next_seq[31]$_SDFFE_PP0P_
                              0.4400    0.6556 ^ input external delay
                                        0.1191   slack (MET)
    func/FF/hold.rpt
    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: u_chan[0].u_channel.holds[7]$_DFF_P_
                                        0.0105   slack (MET)
    shift/SS/setup.rpt
                                        7.3091   slack (MET)
    clock_report.log
    SS     all        11136    159.4    229.6     70.2  u_chan[0].u_channel.u_queue[2].u_queue.u_sram.u_macro/wclk
           earliest sink u_chan[3].u_channel.u_queue[3].u_queue.g_slot[0].u_gate.u_icg_copy1/CLK

Not checked
-----------

TT was not read. The run was started on commit 3d2d116, and the commits after it up to a78ec4e add the ECO's own files and rename the equivalence target, so they change none of the run's inputs. The clock report was made from ``build/flow/final/sched.def``, which apart from its first comment line is identical to the run's exported DEF. The per-endpoint dump keeps only the worst path into each endpoint, so the picker-loop check and the ranks hold for the worst path of each endpoint. The field boundaries in ``holds`` come from the hold type's declaration and were not traced through the netlist. The ECO's own paths were not timed, and the ECO margins above are estimates. Every path through a macro rests on its typical-only view.
