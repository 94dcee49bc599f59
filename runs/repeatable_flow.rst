Repeatable flow
===============

``make signoff`` from a clean checkout of bbe751c stopped on two machines in the top's route stage, at -1.301 ns of setup slack on the global route against the stage's floor of -0.7 ns (issue 34). On this machine the same commit passed that floor at -0.515 ns. No sign-off ran at all, because the target built both levels before it signed off either. Both levels are now built and signed off at ac7be75, from a flow that repeats its layouts.

Cause
-----

``optimize_mirroring`` does not give the same result twice. We ran the top's clock tree stage twice from the same placed database and wrote the DEF just before and just after the command. The DEFs before it were equal and the DEFs after it were not. The same held on one thread and with address randomisation off (``setarch -R``), and at the partition. The command flipped some clock cells one way in one run and the other way in the next:

- at the top, ``clock_trim`` buffers, such as ``clock_trim6370`` (``FN`` in one run, ``N`` in the other);
- at the partition, the clock gate clone ``u_kernel_bank.u_steps_gate.u_cell_clone_16``.

Every later stage starts from a different database, so a rebuild need not repeat a layout. This is also why the partition rebuilt at 4be563e differed from release 2.4. The top's global route slack follows the partition's layout and its own placement closely:

.. list-table::
   :header-rows: 1

   * - Top built on
     - Global route setup (ns)
   * - the partition of 4be563e (release 2.5 record)
     - -1.375
   * - the partition of bbe751c, two other machines (issue 34)
     - -1.301
   * - the partition of bbe751c, this machine, first build of this session
     - -0.515
   * - the partition without mirroring (e443f09)
     - -1.518

What changed
------------

- 059154b. ``make signoff`` signs off each level as soon as it is built. A level that does not build is named, the target goes on with what it can sign off, and it fails. The own checks need both final databases, so they fail unrun when either level is missing.
- e443f09. The placement and clock tree stages of both levels no longer run ``optimize_mirroring``. On the partition that this makes, the top's drop counter path read -1.518 ns at global route (see the trials below).
- ac7be75. The top's placement stage holds the LMS drop and accept counters and their fan-in cone (313 cells) in a guide during global placement, and takes the guide away before detailed placement. The guide lies in the south band, 250 um wide, west of the partitions' east edge, next to the east end where the placer puts the rest of the LMS engine. Without it, the counters sat about 400 um west of the drop logic, toward the register file that reads them, and the path came back west over a 442 um wire.

Runs
----

Every run used /work/main with build/ linked to an empty cache folder, on 8 threads unless said otherwise. The top's trials ran single stages in scratch folders, with copies of flow/ that were not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make route-top``
     - bbe751c
     - Partition: global route -0.003 ns, flow's final +0.284 ns and +0.018 ns, as at a88bd34. Top: global route -0.515 ns, route stage passed
   * - Top clock tree stage three times from one placed database (8 threads, 4 of 15 cores, 8 threads again)
     - bbe751c
     - Equal logs, three different databases. The DEFs differ only in the orientation of ``clock_trim`` buffers
   * - The same stage twice, with a DEF before and after ``optimize_mirroring``: on 4 threads, on 3 threads with ``setarch -R``, on 4 threads with the command on one thread, and the partition's stage on 3 threads
     - bbe751c
     - Before: equal in every pair. After: different in every pair
   * - Top global route stage twice from one clock tree database, 4 threads
     - bbe751c
     - Equal databases, -0.515 ns both times
   * - ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record``
     - e443f09
     - Partition built and signed off (below). Top: placement -0.583 ns, clock tree -1.513 ns, global route -1.518 ns; the route stage stopped at its floor. The own checks did not run
   * - ``make top NUM_CORES=8`` in a second clone with its own empty build folder, on cores 7 to 14 only
     - e443f09
     - Byte for byte the databases of the run above for every partition stage (synthesis to final, the three timing views, the abstract) and every top stage up to global route. The SPEF files differ only in their ``*DATE`` line. The route stage stopped at -1.518 ns
   * - ``signoff run -j 4 signoff/ftic_phase.toml --release``, own ``--out``
     - e443f09, same database
     - SIGNOFF PASS, 30 passed (``record`` within bounds)
   * - ``signoff run -j 4 signoff/frome_tic.toml --only lock,design,bench,coverage,mutants``, own ``--out``
     - e443f09
     - SIGNOFF PARTIAL, 5 passed: coverage 97.7% of lines and 96.3% of branches, mutants 27 of 30 and 20 of 20, latency 12 cycles, 4.00 samples per cycle, as at release 2.5
   * - ``make check-floorplan-top check-floorplan-top-bad`` on the top's floorplan of the ``make signoff`` run
     - e443f09
     - PASS, channels 39.84 um; the bad input fails on its last channel alone (40.32 um)
   * - ``make top NUM_CORES=8`` in the folder of the ``make signoff`` run (stages from placement on)
     - ac7be75
     - Placement -0.489 ns, clock tree -0.646 ns, global route -0.399 ns (the trial on 5 threads read the same), flow's final +0.095 ns and +0.050 ns hold
   * - ``signoff run -j 8 --record signoff/frome_tic.toml``
     - ac7be75
     - SIGNOFF PASS, 30 passed (below)
   * - ``signoff run -j 6 signoff/frome_tic.toml --release``, own ``--out``
     - ac7be75, same database
     - SIGNOFF PASS, 31 passed
   * - ``make handoff``, ``make handoff-bad``
     - ac7be75, same databases
     - every view read back (209 s on 3 threads), every broken view failed; the spare lists equal doc/spares_ftic_phase.csv and doc/spares_frome_tic.csv, which were written from the same databases
   * - Own checks, the commands of ``make signoff`` after the sign-offs
     - ac7be75, same databases
     - all pass but the top's spare check (below)
   * - ``make signoff NUM_CORES=8`` in the second clone, on cores 7 to 14, after pulling ac7be75 (its partition was the one built there at e443f09)
     - ac7be75
     - Top: every database of the run above, byte for byte, and GDS files of both levels that ``strmcmp`` finds equal. Partition SIGNOFF PASS, 29 passed. Top SIGNOFF FAIL on ``record`` alone, because that checkout's runs/signoff.csv held the figures of release 2.5: its figures equal those of the record run above (+0.222 ns, +0.069 ns, 169.1 mW, 191,319 um2)
   * - ``.ci/run`` on a fresh clone with an empty HOME
     - e443f09, then 33f5dae
     - exit 0 in 8 min 42 s, then exit 0 in 13 min 39 s (beside other runs)

The partition's sign-off, from the run of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Figure
     - e443f09
     - Release 2.5 (layout of release 2.4)
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed
   * - Setup, slow corner (ns)
     - +0.315
     - +0.315
   * - Hold, fast corner (ns)
     - +0.061
     - +0.047
   * - Power (mW)
     - 39.2
     - 39.1
   * - Clock-pin slew, typical (ps)
     - 126.6
     - 128.1
   * - IR drop
     - 0.06%
     - 0.06%
   * - Cells placed
     - 23,148
     - 23,132
   * - Cell area (um2)
     - 361,423
     - 361,303

The top's sign-off at ac7be75: SIGNOFF PASS, 30 passed; setup +0.222 ns, hold +0.069 ns, 169.1 mW, clock-pin slew 110.4 ps, IR drop 1.28%, 12,977 cells placed, 191,319 um2 of cells (release 2.5: +0.206 ns, +0.072 ns, 168.7 mW, 108.0 ps, 0.68%, 13,359 and 198,441 um2).

Own checks at ac7be75:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree (``clock-tree-report``)
     - PASS. ``clk`` insertion 3.443 ns and skew 0.631 ns at the slow corner (earliest 2.812 ns at ``u_mbist.port_b``, latest 3.443 ns at ``u_lms.low_part[24]``); 1.607 and 0.368 ns at the fast corner; 9,276 sinks
   * - Flat timing (``flat-timing``)
     - PASS, setup +0.095 ns (``u_lms.gap[3]`` to ``u_arbiter.upd_addr[0]``) and hold +0.050 ns over func, scan_shift and mbist at both corners
   * - Floorplan (``check-floorplan``, ``check-floorplan-top`` and its bad input)
     - PASS; partition utilization 51.5% without the spares; channels 39.84 um; the bad input fails on its last channel alone
   * - Scan shift (``check-scan-shift``)
     - PASS; partition chains 514, 514, 514 and 513; top chains 2,056, 2,056, 2,056, 2,052, 1,008 and 91
   * - Four-state reset (``check-reset-x``)
     - PASS
   * - Strict antennas (``check-antenna-strict`` and its bad input)
     - PASS, no ratio over 220 in the top's GDS (9.4 minutes on 2 threads); the bad input fails on its six unprotected inputs
   * - Spare cells (``check-spares`` and its bad input)
     - partition PASS (1.96%, 176.5 um at most); top FAIL on share (3.18%) and reach (811.1 um at ``clock_trunk_1``), as in signoff/pending; the bad input fails on its missing cluster
   * - ``flat-timing-bad``
     - fails on the dropped nets, as it must

Own checks on the partition's new database at e443f09, run one by one since that target skipped them: ``make check-floorplan`` PASS (utilization 51.5% without the spares, 52.7% with them); scan shift of the partition alone PASS (chains 514, 514, 514 and 513); spare check of the partition alone PASS (1.96%, 176.5 um at most). The top's own checks did not run at e443f09, since the top had no layout.

The top's trials
----------------

The worst path on the top's global route is the LMS drop counter path, ``u_lms.gap[1]`` to ``lms_dropped[0]``. It has about 7 ns of cells, and the placement spreads it over about 500 um of the south band, with one 442 um hop. Its capture clock comes 0.38 ns before its launch clock, and the useful-skew passes delay the counters only up to the skew cap. We tried the changes below, each on both partition layouts: the one of bbe751c (with mirroring) and the one of e443f09. Each started from the same synthesis and floorplan. Figures are the setup slack at the slow corner at the end of each stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Clock tree
     - Global route
   * - Flow of e443f09
     - -0.151 / -0.583
     - -0.561 / -1.513
     - not run / -1.518
   * - ``-timing_driven_net_weight_max 5``, and with ``-timing_driven_nets_percentage 20``
     - the same placements as above
     - not run
     - not run
   * - Net weight 4 on the nets of the counters' fan-in cone
     - the same placements as above
     - not run
     - not run
   * - No routability-driven placement
     - -0.176 / -0.127
     - -1.306 / -1.538
     - stopped; -3.788 ns before repair on the second
   * - Global route layer adjustments set after global placement (the placer reads them and inflated cells by 25%, 12 to 14% without them)
     - -0.287 / -0.434
     - -0.309 / -1.632
     - -0.971 / -1.098
   * - Launch clocks moved earlier at global route (the stage of 06e4d1d)
     - as the flow
     - as the flow
     - -0.501 / -1.502
   * - A region for the LMS registers and their fan-in cone (5,509 cells) in the east end, inclusive or exclusive, with no group
     - the same placements as above
     - not run
     - not run
   * - The same region with a group, taken away after global placement
     - -2.133 / detailed placement failed on 471 cells
     - not run
     - not run
   * - Eight useful-skew passes in place of four
     - as the flow
     - as the flow
     - -1.093 / -1.518
   * - Eight passes and launch clocks moved earlier at global route
     - as the flow
     - as the flow
     - -0.501 / -1.502
   * - A guide for the counters and their fan-in cone (313 cells), 250 um wide in the south band west of the partitions' east edge, taken away after global placement (ac7be75)
     - -0.143 / -0.489
     - -0.253 / -0.646
     - -0.517 / -0.399

Global placement ignored the net weights, and the region unless it had a group. With the group, it packed the LMS into the east end, away from the logic that it serves. With more useful-skew passes the other bits of the drop counter came to about 3.66 ns at the slow corner, and bit 0 stayed at 3.19 ns. We take it that the paths from bit 0 into the higher bits leave it less than the 1.0 ns of room that a later clock needs, and did not check this. Only the counter guide passed the floor of -0.7 ns on both layouts, and it is the only one that went in.

Integration figures
-------------------

The clock and spare figures of the integration notes ("Clock" and "Spare cells") were taken on the databases of ac7be75, whose partition is the one built at e443f09, with no layout run.

- **Flat arrival session.** Two scratch ``sta`` sessions, one a corner, ran scripts/flat_timing.tcl in func mode on the netlists that the clock-tree report had written and on the flow's final SPEF of both levels. They then grouped the sinks that scripts/clock_arrivals.tcl lists and took the late arrival of ``clk`` at each. The port rows take the clock pin of each register at the end of a path from ``adc0_data`` to ``adc3_data`` or from ``ref_data`` and ``ref_valid``, or at the start of a path to ``out_data`` and ``out_valid`` (``find_timing_paths``). The sessions' annotation and slack lines equal those of the clock-tree report (102,416 of 102,416 drivers annotated, +0.095 ns setup at the slow corner, +0.050 ns hold at the fast corner), and so do their earliest and latest sinks. The session scripts were not committed.
- **Spare reach without the clock tree.** A scratch OpenROAD Python script read the top's final database and took, for each kind of spare, the largest distance from a cell with a signal output to its nearest spare of that kind, centre to centre, as the spare check does. It split the 11,014 cells that the check judges into the 884 that drive a clock net or are dummy loads of the tree (``clkload*``) and the 10,130 others. Over all cells it gave the check's figures.
- **References** of the port budgets: ``make handoff`` (``resolve frome_tic.func.slow`` and ``.fast``). **Port skew**: the ``port_skew`` items of each level's sign-off record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (ns)
     - Fast (ns)
   * - SRAM clock pins (48)
     - 2.875 to 2.974, mean 2.930
     - 1.275 to 1.305, mean 1.290
   * - Registers of the partitions (8,220 of 8,460 clock pins; the others are spare registers with their clock tied low)
     - 3.068 to 3.337, mean 3.184
     - 1.341 to 1.455, mean 1.398
   * - Registers of the top on ``clk`` (1,008)
     - 2.812 to 3.443, mean 3.032
     - 1.239 to 1.607, mean 1.364
   * - Registers after ``adc0_data`` to ``adc3_data`` (56)
     - 3.197 to 3.234
     - 1.409 to 1.438
   * - Registers before ``out_data`` and ``out_valid`` (65)
     - 2.946 to 3.089
     - 1.330 to 1.410
   * - Registers after ``ref_data`` and ``ref_valid`` (35)
     - 2.889 to 3.277
     - 1.298 to 1.531
   * - Reference of ``clk``, late arrival (``make handoff``)
     - 3.032 at ``u_lms.half_high[18]``
     - 1.363 at ``read_data[29]``
   * - Reference of ``reg_clk``, late arrival (``make handoff``)
     - 1.307 at ``u_reg_reset_sync.first``
     - 0.511 at ``reg_rdata[7]``
   * - Port skew of ``clk`` (sign-off)
     - partition 0.141, top 0.234
     - partition 0.049, top 0.159

.. list-table::
   :header-rows: 1

   * - Spare kind
     - Clock tree, largest distance (um)
     - Other cells, largest distance (um)
     - Other cells over 200 um
   * - registers
     - 811.1
     - 210.2
     - 4
   * - ``sg13g2_a21oi_1``
     - 826.5
     - 218.7
     - 9
   * - ``sg13g2_buf_4``
     - 823.4
     - 208.1
     - 2
   * - ``sg13g2_inv_1``
     - 832.3
     - 203.6
     - 1
   * - ``sg13g2_mux2_1``
     - 823.8
     - 215.1
     - 6
   * - ``sg13g2_nand2_1``
     - 830.6
     - 218.9
     - 10
   * - ``sg13g2_nor2_1``
     - 822.5
     - 217.6
     - 8
   * - ``sg13g2_xnor2_1``
     - 819.5
     - 204.2
     - 1

The farthest clock cell is ``clock_trunk_1`` (2116.6, 739.0 um) for every kind. The other cells over 200 um are 10 hold delay cells (``sg13g2_dlygate4sd3_1``) between x = 4198 and 4342 um in the north-east corner, next to the wrap register. Nine of them delay phase 3's ``smp_e_out`` and the tenth follows the port buffer ``input5021``. The farthest is ``hold7318`` (4198.8, 1075.4 um). The spare check's pending reason had named the clock-tree buffers alone. It now names these cells too.

Open
----

- The top's global route has 0.18 to 0.30 ns above the route stage's floor on the two partition layouts tried. A change to the partition's layout or the top's placement can take the drop counter path under it again.
- The top's spare share and reach, as in signoff/pending.
- The kit's extra DRC decks were not run on these layouts.
