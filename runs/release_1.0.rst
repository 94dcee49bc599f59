Release 1.0
===========

Release 1.0 is the second closing run, ``make signoff`` on 8 threads in a fresh clone of commit 25857b7 (runs/closing_runs.rst), with its figures recorded in runs/signoff.csv by ``signoff run --record`` on the same databases. The design is not signed off, so the release goes out from these databases with every miss in signoff/pending. ``signoff run --release`` was not run, since it requires that nothing is open and both levels have open items.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict of the record run
     - Open or failed
   * - ``ftic_phase``
     - SIGNOFF OPEN, 25 passed
     - slack (-0.168 ns on 4 endpoints), clocks (159.7 ps on 12 clock pins), electrical (4 slew overs on ``A_BIST_WEN``)
   * - ``frome_tic``
     - TOP_RECORD_VERDICT
     - TOP_RECORD_ITEMS

What it contains
----------------

- Both levels' GDS (the top with the four partitions merged), DRC and LVS clean in sign-off.
- The hand-off views, made by ``make handoff`` from the release databases and read back once (runs/handoff_views.rst).
- The integration notes (doc/integration.rst), the bus plan as routed (doc/bus_plan.rst) and the port budgets (doc/budgets.rst).

Own checks on the release databases
-----------------------------------

OWN_CHECKS

Nothing of the release was checked on silicon or by a chip-level flow. The timing views of the partition carry no OCV derate (runs/handoff_views.rst), so the chip must time the block from the netlists and SPEF, which are handed off too.
