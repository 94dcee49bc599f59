Release 2.1
===========

Release 2.1 is the layout of release 2.0 with new timing views. No RTL, constraint or flow script changed, and the kit's extra DRC rules found nothing, so the layout stayed. The hand-off scripts of commit e2a0a8f write a late and an early timing view per level and corner that carry the block's 5% OCV, time every port within 2.7 ps of the netlists and give the clock tree paths of both levels (runs/handoff_views.rst).

Runs
----

All runs used the project's checkout in /work/main with build/ linked to a cache folder that was empty at the start of the session, so that ``lock`` was judged against the locked limits.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Result
   * - ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record``, from the empty build folder
     - 3cbc431, with the sign-off configuration split and the clock-arrival procedures that 000e55e then committed unchanged
     - 88 min
     - both levels built, SIGNOFF PASS at both, every own check passed
   * - ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` again, on the built stages
     - e2a0a8f
     - 33 min
     - no layout stage ran again, SIGNOFF PASS at both levels, every own check passed
   * - ``make handoff``, ``make handoff-bad``
     - e2a0a8f
     - 223 s and 27 s on 3 threads
     - all 26 read-backs passed, all 7 broken views failed
   * - ``signoff run signoff/LEVEL.extra_rules.toml --out build/signoff/extra_rules_LEVEL``
     - 000e55e, same databases
     - 14.6 min (-j 4) and 12.9 min (-j 8)
     - SIGNOFF PASS at both levels, DRC clean with the extra rules
   * - ``signoff run signoff/LEVEL.toml --release --out build/signoff/release_LEVEL``
     - e2a0a8f, same databases
     - 7.7 and 8.7 min (-j 4 each, side by side)
     - SIGNOFF PASS at both levels, ``record`` 19 of 19 within bounds
   * - ``signoff run signoff/LEVEL.extra_rules.toml --release --out build/signoff/release_extra_LEVEL``
     - e2a0a8f, same databases
     - 8.1 and 9.2 min (-j 4 each, side by side)
     - SIGNOFF PASS at both levels, but without the extra rules (see below)

Both record runs wrote runs/signoff.csv, and neither changed a figure in it: the layout of release 2.0 came out again exactly. In the first run the working tree held two changes that were not yet committed, the split of signoff/frome_tic.toml into a common part and its patience, and scripts/clock_tree_report.tcl taking its sink and arrival code from scripts/clock_arrivals.tcl. Neither is read by a layout stage. The second run, on the committed head, repeated every sign-off and own check on the same databases.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Record run (e2a0a8f)
     - Release bars
     - Extra rules
   * - ``ftic_phase``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed, DRC 853 s
   * - ``frome_tic``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 31 passed, DRC 769 s

``lock`` passed in every run ("0 of 2 locked files are missing or changed"). ``record`` is not applicable in a run that writes the record, and passed in the release runs.

The kit's extra rules
---------------------

With ``extra_rules = true`` in ``[decks]`` (signoff/ftic_phase.extra_rules.toml and signoff/frome_tic.extra_rules.toml, ``make signoff-extra-rules``), DRC ran the kit's 862 KLayout rules, its main decks and the six extra decks, and found no marker at either level. The top's patience was 12 and DRC took 769 s, well inside it. The plain full sign-off already runs the same six extra decks: the record runs' drc folders hold ``extra0.lyrdb`` to ``extra5.lyrdb``, with no marker in any, and also report 862 rules. Only a ``--release`` run of over 10,000 cells leaves them out ("the kit's extra rules were not run: this is a release of over 10,000 cells"). A ``--release`` run of the extra-rules configurations printed the same note, so ``extra_rules = true`` does not bring the extra decks into the release bars. The extra rules are therefore judged by the full runs above, not by a release run.

Density was not checked in any run ("density was not checked"). It needs the chip's fill (doc/integration.rst, "Fill and spare cells").

Main figures
------------

The record runs repeat those of release 2.0 (runs/release_2.0.rst) to the last digit of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ftic_phase``
     - ``frome_tic``
   * - Setup, slow corner
     - +0.225 ns
     - +0.206 ns
   * - Hold, fast corner
     - +0.071 ns
     - +0.069 ns
   * - Power on the workload
     - 38.7 mW
     - 168.4 mW (four partitions included)
   * - Standard-cell area
     - 356,267 um2
     - 186,901 um2
   * - Mutants caught (e2a0a8f record run)
     - 93.3%, survivors 2, 5, 96 and 103
     - 86.7%, survivors 8, 13, 26 and 28

Own checks of the second record run, on the release databases:

- Floorplan: PASS (52.5%). Scan shift: PASS, every chain shifts its recorded length (514, 514, 514 and 512 in the partition; 2,056, 2,056, 2,056, 2,048, 990 and 94 at the top). Four-state reset: PASS.
- Strict antenna check of the top's GDS: PASS, four inputs at 200.6 and none over 220.
- Flat timing across both levels, 105,143 of 105,143 drivers annotated: PASS in ``func``, ``scan_shift`` and ``mbist`` at the slow and fast corners, setup +0.082 ns and hold +0.047 ns.
- Clock insertion and skew across both levels: PASS, 3.683 ns and 0.710 ns at the slow corner, 1.591 and 0.341 ns at the fast one.
- Each check's bad input failed as it must.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Largest setup gap, views less netlist (ps)
     - Largest hold gap (ps)
     - Clock tree paths against the flat arrivals
   * - ftic_phase, slow / typ / fast
     - +2.7 / +2.5 / +2.7
     - +0.8 / +0.4 / +0.2
     - equal to 1 ps at every corner
   * - frome_tic, slow / typ / fast
     - +2.2 / +1.6 / +1.3
     - +1.2 / +0.6 / +0.3
     - ``clk`` 2.603 to 3.630 ns slow, ``reg_clk`` 0.642 to 0.820 ns slow, equal to 1 ps at every corner

Release 2.0's views read +231 ps and +165 ps at the top's slow corner. Its unexplained 0.10 ns of hold at ``reg_wdata[28]`` came from the model written without driving cells, which let ``reg_clk`` reach its first clock buffer with no slew (runs/handoff_views.rst, "The top's hold gap of release 2.0").

What it contains
----------------

- Both levels' GDS (the top with the four partitions merged), DRC and LVS clean in sign-off, with and without the kit's extra rules.
- The hand-off views of build/handoff, made by ``make handoff`` at e2a0a8f from the release databases.
- The integration notes, including fill and spare cells, the bus plan, the port budgets and the plan, each as of this commit.

Open at this release
--------------------

- The views are held to the netlists under the hand-off SDC's ``sg13g2_buf_2`` driving cell and 20 fF loads, and model func only.
- Density is a chip-level check, after fill, and was not run. No timing figure includes fill.
- No chip-level router has used the top's abstract for pin access.
- Mutants that survive: 2, 5, 96 and 103 in the partition, 8, 13, 26 and 28 at the top (e2a0a8f record run). 13 is set aside by rule in some draws, as in the first record run.
- Nothing of the release was checked on silicon or in a chip-level flow.
