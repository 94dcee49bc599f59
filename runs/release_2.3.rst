Release 2.3
===========

Release 2.3 adds a bypass for each phase, as a metal-only ECO of the release 2.2 top (runs/eco_phase_bypass.rst). The partition, its database and its views are those of release 2.2, and the top's base layers are equal to release 2.2. The frozen RTL, model and bench stay as they are, and eco/phase_bypass.patch changes copies of them in the build folder.

Runs
----

The release was built in a git worktree of the project (/work/release23), with build/ linked to a cache folder that was empty at the start, so that ``lock`` was judged against the locked limits.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Result
   * - ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record``, from the empty build folder, started early in the session
     - 9908516 (the flow of release 2.2)
     - 92 min
     - both levels rebuilt with final DEF and netlists equal to release 2.2 byte for byte, SIGNOFF PASS at both (29 and 30 passed), own checks as at release 2.2 (the top's spare check fails, as listed)
   * - ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record``, on the same build folder
     - 10e338c at the start; the worktree moved to 8f109a9 at 08:29 and to 9ce1b1b at 09:01, each time before the steps that the newer commit changes
     - 70 min
     - SIGNOFF PASS for ``ftic_phase`` (29 passed), ``frome_tic`` (30 passed) and ``frome_tic_phase_bypass`` (31 passed), the own checks as below; make exits 2 on the top's spare check, which stands in signoff/pending
   * - ``make handoff``, ``make handoff-bad``
     - 9ce1b1b, same databases, the top's views from the ECO'd database
     - 173 s on 3 threads and 21 s
     - all 26 read-backs passed (largest optimism of a view +2.8 ps), every broken view failed
   * - ``signoff run signoff/ftic_phase.toml --release`` and ``signoff run signoff/frome_tic.phase_bypass.toml --release``
     - 9ce1b1b, same databases
     - 6.8 and 7.1 min (-j 4 each)
     - SIGNOFF PASS at both (30 and 32 passed), ``record`` within bounds

The second ``make signoff`` found every stage of both levels up to date, signed both off again, ran the own checks, then applied the patch, synthesised the copies, compared the netlists, ran the ECO on the top and signed off the ECO'd top and ran its own checks. The worktree moved twice while it ran, and this record says so because the run mixes three commits. 8f109a9 changed the change file (the decode state's register had reached its fanout limit, 9 of 8 in a trial sign-off) and the ECO's frozen list. It reached the worktree before the ECO stage started. 9ce1b1b changed the flat timing script, which counted three tie cells with no load left as drivers without parasitics. It reached the worktree before the ECO'd top's own checks started. Neither touched a stage of the two levels or the sign-off configurations of the partition and the base top.

Verdicts and slack
------------------

Slack is sign-off's, worst over the three modes, setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - ``ftic_phase``
     - SIGNOFF PASS, 29 passed
     - +0.185
     - +0.046
     - 39.0
   * - ``frome_tic`` (release 2.2 base)
     - SIGNOFF PASS, 30 passed
     - +0.366
     - +0.075
     - 167.6
   * - ``frome_tic_phase_bypass`` (the ECO'd top)
     - SIGNOFF PASS, 31 passed
     - +0.364
     - +0.076
     - 167.7

In the ECO'd top's sign-off, ``equiv`` proves the netlist equal to the synthesis of the patched RTL (6 of 6 items, compared with ``scan_en`` and ``test_mode`` at 0), and ``frozen`` against the release 2.2 database finds 0 cells added, removed, resized or moved and 94 nets rerouted, with base layers, ports, pins and outline kept and 43 cells with new inputs, each named in its ``except`` list. ``crossings`` passes with the new registers in the ``clk`` domain. DRC and LVS are clean. The static IR drop is 1.342% (release 2.2: 1.34%). The bench, coverage and mutants run on the patched RTL with the case ``phase_bypass``: coverage 97.16% of lines and 95.32% of branches, and 26 of 30 mutants caught, with the four survivors of release 2.2.

Own checks on the ECO'd top
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``check-scan-shift``)
     - PASS, every chain shifts its recorded length; chain 4 keeps 990 registers, since the seven new registers are outside the chains (listed in signoff/pending)
   * - Four-state reset (``check-reset-x`` on the patched RTL)
     - PASS, no control signal unknown after reset, the four partition ``bypass`` pins included
   * - Strict antennas (``check-antenna-strict``)
     - PASS, no ratio over 220; the eight inputs between 200 and 220 are those of release 2.2, inside the partitions
   * - Flat timing (``flat-timing``)
     - PASS, setup +0.169 ns and hold +0.050 ns over func, scan_shift and mbist at both corners (release 2.2: +0.179 and +0.050 ns), 107,069 of 107,072 drivers annotated; the other three are the tie cells of clusters 02, 10 and 28, whose nets lost every load to the ECO
   * - Clock tree (``clock-tree-report``)
     - PASS, ``clk`` insertion 3.354 ns and skew 0.569 ns at the slow corner, 1.490 and 0.274 ns at the fast corner, over 9,261 sinks with the seven new registers (release 2.2: 3.329 and 0.544 ns, 1.480 and 0.264 ns)
   * - Spare cells (``check-spares`` with ``--used``)
     - 34 spares in use (7 registers, 4 MUX2, 5 NOR2, 1 NAND2, 4 AOI21, 5 inverters, 3 XNOR2, 5 buffers); share 3.28% and reach over the free spares 804.5 to 932.5 um (release 2.2: 201 to 804 um), both failing as listed in signoff/pending; the partition's check passes as at release 2.2

The new registers' clock arrivals after the ``clk`` port are 2.51 to 2.69 ns at the slow corner and 1.08 to 1.16 ns at the fast corner, within the range of the top's registers.

Open
----

- The seven new registers are outside the scan chains, so the top is not fully scanned.
- The top's spare share and reach miss their bars, as at release 2.2. After the ECO the free spares lie further from the clock-tree buffers up the channel between partitions 2 and 3 (804.5 to 932.5 um by kind).
- The partition's extra bench does not count at a release, so the release bars read 28 of 30 mutants in the partition.
- Density, fill's timing effect and pin access on the abstract were not checked.
