018: whole sign-off of the ECO with its record
==============================================

Run 018 repeated the ECO's whole sign-off on the layout of run 017, on commit 3e8ac1d, whose ``[frozen]`` table also keeps the clock tree. It ran with ``--record`` to write the ECO's rows of ``runs/signoff.csv``, which run 017 lacked, so the record check was not compared in this run. It took 24 minutes at 8 jobs.

::

    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 15 changes
            note: clock_tree: frozen.except allows 8 changes
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures equal those of run 017 (setup +119.8 ps, hold +8.2 ps, 135 cells added, 15 removed, 255 nets rerouted, power 133.76 mW, drop 2.29%). The own checks were not repeated, since the layout is that of run 017.

Not checked
-----------

The record check, by construction of a ``--record`` run. DRC on 47 of 231 windows, and power and drop on a typical-only macro model, as before.
