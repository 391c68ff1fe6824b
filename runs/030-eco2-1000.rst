030: second ECO on the 1,000 MHz grade layout
=============================================

Run 030 applies the same patch (``eco2/rtl.patch``, after the grade's ``speed/rtl.patch``) to release 1.2's routed speed grade layout and signs the result off as ``sched_1000_eco2`` with ``--record``. The RTL, scripts and layout are those of run 029's commits.

The netlist patch
-----------------

The patch of the grade's netlist finds the same three registers (``bursts_done`` and ``old_live`` by random values, ``idle`` by name) and copies 145 cells, with 4 gates of the old next states removed. The copy of the table-write hold is larger than at 800 MHz because the grade's synthesis built it from smaller gates. With placement parasitics the new cones first missed setup by 41.9 ps (``worst slack max -41.93``), and setup repair on the new cells alone brought them to +7.2 ps with 3 cells; every start cell and net was held. Hold repair on the new nets found nothing to repair, and the router left no violation.

The lockstep bench runs the grade's new RTL against the 800 MHz new RTL, with the latter's changed modules renamed, so both new RTLs are compared at every port in every cycle (seeds 1 and 2).

Sign-off
--------

``signoff run signoff/sched_1000_eco2.toml --record``: ``SIGNOFF PASS sched_1000_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. The grade's own checks passed on the new layout (``make s1000-eco2-check-NAME``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 grade (run 026)
     - ``sched_1000_eco2``
   * - Setup at SS
     - +44.9 ps
     - +42.6 ps
   * - Hold (FF)
     - +11.1 ps
     - +11.0 ps
   * - Cells added, removed, resized, moved (sign-off's count against the start)
     - not applicable
     - 144, 4, 0, 0
   * - Nets rerouted
     - not applicable
     - 296
   * - Cells in the final netlist
     - 58,775
     - 58,915
   * - Insertion at SS, skew SS/TT/FF
     - 222.3 ps, 59.3/45.8/38.2 ps
     - 222.4 ps, 59.3/45.8/38.2 ps
   * - SLVT share
     - 3.8%
     - 3.8%
   * - Scan chains
     - 680 to 681, 10,890 flip-flops
     - the same
   * - Static drop, power
     - 2.16%, 166.9 mW
     - 2.16%, 166.9 mW
   * - Column fill, idle latency
     - 96%, 5 cycles
     - 96%, 5 cycles
   * - Mutants (all, control), coverage (lines, branches)
     - not applicable
     - 29 of 30, 20 of 20; 100%, 99.1%

Layout digests (first 16 hex digits of SHA-256): DEF ``ae5e6250a3ef8b3d``, GDS with its write times zeroed ``05aef3f5ffdbbec1``. The level was built twice from the same commit (once after its start had been rebuilt), with the same DEF digest. ``runs/sched_1000_eco2.png`` shows the middle of the die with the new cells in the selection colour.

The survivor is mutant 9, the same change as in ``sched_eco2`` (run 029): the fence's settling condition in the logic of ``issue_en`` alone.

Not covered
-----------

As for run 029: DRC on 47 of 231 windows, power and drop on the typical-only macro model, scan by shifting only.
