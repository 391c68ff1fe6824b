011: DRC and LVS
================

Sign-off's decks (``--only drc,lvs``) ran for the first time, on the first layout of the grid of run 009. The kit has no sign-off deck, so drc runs the flow's KLayout deck on 47 of the die's 231 windows, and lvs traces the GDS's metal and vias to every pin. The register files have no GDS and are black boxes, taken as their LEF pins.

Cause
-----

LVS passed. DRC found 170 markers of rule M7.W.2 (the widest horizontal M7 shape is 640 nm), which stock blocks do not break. They lay on the M6 rows of the supply nets, for example at (159.10, 61.26) and (18.70, 61.26). Each M6 to M9 stack had an M7 pad as wide as the M9 strap (1.6 um), with four columns of V6 cuts and five of V7. The grid of run 006 had the same pads at its 90 stacks, and its decks were never run.

Fix
---

The stacks keep two columns of cuts (``-max_columns 2``), which gives an M7 pad of 0.628 um. V6 and V7 have 8 cuts a stack instead of 16 and 20, and V8 6 instead of 15. The flow's drop at SS rose from 13.3 to 17.4 mV on VDD and from 13.8 to 18.6 mV on VSS (run 009). M7 straps would carry the current better, but M7 is kept for signals. The layout was rebuilt from the floorplan with this grid and with the scan enable repair of run 010 in its final place, and the decks ran again on its GDS.

Report lines
------------

First layout::

    PASS  lvs          7 of 7 items passed, 172 s
    FAIL  drc          3 of 4 items passed, 1062 s
            fail rule/M7.W.2: 170 of 'Max. horizontal width of M7 : 640nm' at (159.10, 61.26) in sched, (161.90, 61.65) in sched, (18.70, 61.26) in sched and 167 more; stock blocks have none
            note: 26036 markers lie in 14 rules that stock blocks break too, and are not judged

Final layout::

    PASS  lvs          7 of 7 items passed, 166 s
    PASS  drc          3 of 3 items passed, 522 s
            note: the deck ran on 47 of the die's 231 windows; --seed draws others
            note: 21586 markers lie in 13 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Item
     - First layout
     - Final layout
   * - rule/M7.W.2 markers
     - 170
     - 0
   * - Markers in rules that stock blocks break too
     - 26,036 in 14 rules
     - 21,586 in 13 rules
   * - LVS items
     - 7 of 7
     - 7 of 7

Not checked
-----------

DRC ran on 47 windows of 231, drawn by sign-off's default seed. The register files' insides are not checked. The markers of the 13 rules that stock blocks break too (GATE.S.1 and LIG.LISD.S.7 among them) are not judged by sign-off, and we did not look into them.
