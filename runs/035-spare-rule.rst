035: the first change mapped onto spares, and the spare rule revised
===================================================================

Run 035 maps the metal-only ECO's cone (``meco/rtl.patch``, the registered form of the hold) onto the spares of three layouts of the compact block and reads the flow's finishing report at the slow corner for each. Each layout ran the whole compact flow (``make compact-final``, 8 threads, about 2 minutes from the synthesis) and each ECO ran ``make meco`` (the spare-type syntheses, the mapping, the edits, the routing of the touched nets on M2 to M5 and the finishing steps, about 2.5 minutes). The trial layouts of the first rule at twice its density and of the revised rule were built in scratch folders with the module grid and rows given to ``flow/spares.tcl`` from the environment; the revised rule then went into ``flow/spares.tcl`` as its only rule, and ``build/compact`` was built from it again: its DEF is byte for byte the trial's.

Timing below is the flow's finishing report (``6_finish.rpt``, slow corner, with 38 ps of uncertainty), not sign-off's; sign-off of the final layouts is in runs 036 and 037.

.. list-table::
   :header-rows: 1

   * - Layout
     - Spares
     - Mapping
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Slew violations
   * - first rule: 82 modules of 13 cells, 17.28 x 8.64 um
     - 1,066 cells, 975 free
     - fails at 50 um (a mux spare 50.2 um from its cells); at 80 um 164 gates on 189 spares, farthest 57.6 um
     - -1,068.4
     - -14,360
     - 77
   * - the same modules on a 17.28 x 4.32 um grid
     - 2,210 cells, 2,032 free
     - 182 gates on 207 spares, farthest 36.4 um (reach 40 um)
     - -441.6
     - -5,808
     - not read
   * - the same, synthesis with a fan-out limit of 4
     - as above
     - 202 gates on 227 spares, farthest 39.7 um
     - -380.1
     - -6,233
     - not read
   * - revised rule: 36 modules of 55 cells, 17.28 x 17.28 um
     - 1,980 cells, 1,940 free
     - 182 gates on 207 spares, farthest 33.4 um
     - -94.8
     - -217
     - not read
   * - revised rule, refinement weighted to the longest chains
     - as above
     - 182 gates on 207 spares, farthest 35.0 um
     - +53.7
     - 0
     - 44
   * - revised rule, weighted, buffers on nets of more than 4 pins
     - as above
     - 201 gates (19 buffers) on 226 spares, farthest 34.3 um
     - +150.2 (the base layout's worst path; the cone's paths are not the worst)
     - 0
     - 0

Reading the paths
-----------------

On the first rule the worst path runs from a spare flip-flop of ``hold_count`` through the count's compare, a select on an AO22x1 that drives 8 pins (565 ps of slew), an INVx1 that drives 7, the decrement's borrow chain and two selects to the count's next state: 17 gates, most of them 75 to 390 ps each. Each module holds one AO22x1, so the byte-wide selects alone span eight modules; the cone's 35 AO22x1 and 51 INVx1 took some 60 modules, and most stages cross a module pitch. The denser grid halved the distances and the delays per stage fell to 80 to 170 ps, still 14 stages too many. On the revised rule the chain of the decrement stays inside two or three modules; the remaining loss was in nets that synthesis, which sees no wires, gave 7 to 11 pins (an x1 inverter with 11 pins, and a tapped net of the base layout given 11 more), which the weighted refinement could not shorten and which broke the library's 320 ps slew limit. Buffers on those nets removed the violations and left the cone's paths with slack.

An earlier form of the change, with the count loaded at the swap from the active table's select, was mapped on the first rule before this record with stronger cells of the same count (INVx2, BUFx4, NAND2x1p5, NOR2x1p5, XNOR2x2, AO22x2): setup moved from -629 ps to -605 ps. That build is not kept; it is why the revision changes the modules' size and mix, not the cells' drive.

The synthesis of the spare types stopped with an internal error (an index out of bounds; ``tools/README.rst`` gives its message) whenever its clock was tightened by a period, a tighter SDC or a trade-off, so the cone could not be built for a shorter clock; this is listed as a weakness of the method.

Decision
--------

The first rule can't carry the first change at 800 MHz, which is a finding of the rule. The rule is revised in general terms (Specification, Spare cells; design review M6 and M7): larger modules whose mix follows the block's own logic, at 1.7% of the placeable area against 1.1%, and the compact block is laid out again with it before its base layers are released (run 036). The change stays a metal-only ECO on that layout (run 037).
