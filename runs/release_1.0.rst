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
     - SIGNOFF OPEN: 26 passed, mutants, gatesim and levels open
     - gatesim (first valid vector wrong in the final netlist's simulation), mutants (tool item: 25 of 30, bar 26), levels (follows the partition)

What it contains
----------------

- Both levels' GDS (the top with the four partitions merged), DRC and LVS clean in sign-off.
- The hand-off views, made by ``make handoff`` from the release databases and read back once (runs/handoff_views.rst).
- The integration notes (doc/integration.rst), the bus plan as routed (doc/bus_plan.rst) and the port budgets (doc/budgets.rst).

Own checks on the release databases
-----------------------------------

- Floorplan: PASS (52.5%). Scan shift: PASS, partition chains of 514, 514, 514 and 512 flops and top chains of 2,056, 2,056, 2,056, 2,048, 990 and 94. Four-state reset: PASS.
- Strict antenna check of the top's GDS: PASS, one input at a ratio of 214.2 (a hold cell at the top's east end, on ``out_e_out[7]``), which may stand; 9.7 minutes. The drawn bad input failed as it must.
- Flat timing, every driver annotated: FAIL. Setup -0.348 ns on 59 endpoints at the slow corner in ``func`` and ``mbist`` (12 in each partition, mostly the kernel MAC's ``high_partial`` registers, and 11 at the top); hold -0.024 ns on 4 top output registers (``out_data``) at the fast corner and -0.014 ns on one at the slow corner, in every mode. The partitions' timing views carry no OCV derate, so the top's own sign-off saw neither.
- Clock-tree report: FAIL. Skew across both levels 1.018 ns at the slow corner (limit 0.8), from the top's ``out_data`` registers at 2.571 ns to partition 3's kernel MAC at 3.589 ns; the partitions' registers span 2.98 to 3.59 ns, the top's 2.57 to 3.31 ns. 0.399 ns at the fast corner. Insertion 3.589 and 1.579 ns, within 5.1 ns.
- The flat timing's bad input failed on the dropped nets as it must. The clone's Makefile stopped after the flat timing failed, so the clock-tree report and that bad input were run by hand on the same databases.

Nothing of the release was checked on silicon or by a chip-level flow. The timing views of the partition carry no OCV derate (runs/handoff_views.rst), so the chip must time the block from the netlists and SPEF, which are handed off too.
