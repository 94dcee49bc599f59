Release 2.5
===========

Release 2.5 brings the clock skew across both levels back under its limit (issue 30: release 2.4 read 0.844 ns against 0.8 ns) and changes two sentences of the plan and the interface (issue 31). The RTL is that of 0d9fc92, unchanged. The partition's layout is unchanged: rebuilt by ``make phase`` at a88bd34, its DEF, timing views and abstract are byte for byte those of release 2.4, and ``strmcmp`` finds its GDS equal. The top is laid out anew at f17fbac; later commits change only comments in its flow (flow/frome_tic/eco_last.tcl) and records.

Cause of the release 2.4 miss
-----------------------------

Three stages of the top clocked registers later with no bound that the flat clock-tree report would accept:

- The global route stage gave a register still short after repair one more buffer in front of its clock pin in each of four passes, with no cap.
- The first ECO round did the same once more, also with no cap.
- The last ECO stage (flow/frome_tic/eco_last.tcl) had a cap, but kept every skew buffer whose register's setup needed it, and counted the cap from the partitions' ``min_clock_tree_path``, an early arrival, where the flat report counts late arrivals.

The latest sink was ``u_lms.cube_high[16]`` at 3.569 ns, against 2.725 ns at a partition 0 history macro.

What changed
------------

Flow, commit by commit:

- 4be563e. ``delay_capture_clocks`` (flow/common.tcl) takes a cap and takes out again any buffer that puts its register past it. Each level's settings give the cap as ``useful_skew_cap``:
  - the partition's is the latest register that its own tree clocks;
  - the top's is the earliest sink of either level plus the 0.8 ns limit, less a margin.
- 175c022. The top's first ECO round balances the partitions' clock pins on extracted parasitics: 1.331, 1.337, 1.429 and 1.455 ns before, with one buffer in front of partitions 0 and 1. The clock tree stage balances them on a global route, where they read alike. The last ECO stage takes out every skew buffer past the cap, whatever the register's setup.
- b69de4f. The last ECO stage routes again every net of an instance whose pins it swapped or reconnected.
- a1f769a, 2d29841. ``advance_launch_clocks`` (flow/frome_tic/settings.tcl) moves a register that starts a short path to the net of a nearby ungated clock buffer that is clocked earlier. The move needs a free fanout place on that net and room on the register's own input paths, and it never takes the register below the earliest sink. The last ECO stage's sizing leaves pin swaps out, since a swapped pin has no place in its net's extracted parasitics.
- a88bd34. ``delay_capture_clocks`` judges a register's own paths over every path group, since a register with paths in two groups stopped it with STA-2201. The last ECO stage moves a load on a short path off hold repair's delay cell, where hold allows: ``u_lms.job[36]`` drove the cube multiplier through the 0.8 ns delay cell of a scan hop. It no longer sizes cells, since its estimate on the rerouted nets read +0.07 ns where the next extraction read -0.33 ns.
- 06e4d1d. The partition's abstract stage writes the late arrival at its earliest and latest clock sink (build/ftic_phase/ftic_phase_CORNER.sinks). The top counts the cap from the earliest. The view's ``min_clock_tree_path`` read 0.08 ns lower.
- 7889d25. Launch clocks move earlier only in the last ECO stage, and the cap keeps 0.15 ns for what a stage cannot see until the next extraction (details under Runs).
- 25abb0b. The last ECO stage acts on paths short of the 0.05 ns setup margin rather than of zero.
- f17fbac. The last ECO stage upsizes the two smallest repair buffers on paths short of the margin to ``sg13g2_buf_4``. At 25abb0b, four of them in a row took 1.2 ns of the path from ``u_lms.phi[13]`` to ``u_lms.cube_high[16]``, which missed by 0.005 ns.

Documents: issue 31's two sentences (510c8d2), the plan's "Clocking" now states the cap (7889d25), and the integration notes' "Clock" table gives the arrivals of the release 2.5 layout.

Runs
----

Every run used /work/main, with build/ linked to a cache folder that was empty when the session began, on 8 threads unless said otherwise. The scratch runs ran the top's stages from the clock tree on (or its last ECO stage alone), on 4 or 6 threads, in folders of their own, with scripts in /tmp that were not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make phase``
     - 4be563e
     - The partition's global route read -0.011 ns against -0.003 ns at release 2.4, and its layout differed from release 2.4's. We did not find why. ``signoff run --record`` passed it (SIGNOFF PASS, 29 passed, +0.316 ns and +0.053 ns); the run at a88bd34 superseded it, and its record was not kept
   * - Scratch top on the release 2.4 partition and placement, cap of 4be563e and 175c022
     - 4be563e, 175c022
     - Flat clock-tree report PASS, skew 0.685 ns slow and 0.369 ns fast. Flat setup -0.178 ns at ``u_lms.cube_high[16]``, the only endpoint that failed. The last ECO stage's 17 pin swaps kept their old wires
   * - The same scratch, last ECO stage only, with its changes one at a time
     - b69de4f, a1f769a, a88bd34
     - Flat setup, in turn:
       - -0.168 ns in the top's own view, with the pin-swapped nets routed again;
       - -0.039 ns, with launch moves and pin swaps;
       - -0.329 ns, with sizing but no swaps;
       - -0.049 ns, with no sizing;
       - -0.024 ns, with the delay-cell bypass.

       Skew 0.675 to 0.704 ns throughout
   * - ``make top``
     - 175c022
     - The route stage stopped at -1.375 ns at global route (its floor is -0.7 ns), on the partition of 4be563e
   * - ``make top``
     - a1f769a, 2d29841
     - Global route stage stopped with EST-0104 after launch moves
   * - Scratch top on the partition of 4be563e
     - 06e4d1d and trials
     - Launch moves at global route: -0.788 ns at global route. Launch moves in the clock tree stage, whose placement parasitics read the LMS arrivals up to 1.5 ns late: -1.168 ns. A 0.6 ns slew limit in the top's repairs: -0.969 ns, and -1.989 ns on the release 2.4 partition. None went in
   * - ``make phase``
     - a88bd34
     - Partition identical to release 2.4 (above)
   * - ``signoff run -j 6 --record signoff/ftic_phase.toml``
     - 06e4d1d
     - SIGNOFF PASS, 29 passed, the same figures as release 2.4
   * - ``make top``
     - 06e4d1d
     - Flow's final -0.384 ns. Flat clock-tree report FAIL, 0.873 ns: the last ECO stage's new skew buffer at ``u_lms.cube_high[15]`` read 0.08 ns slow once extracted, and ``bypass[1]``, whose leaf net had lost a far register, came 0.04 ns earlier than any sink before
   * - ``make top``
     - 7889d25
     - Flow's final -0.026 ns, ``u_lms.term[0]`` to ``u_lms.phi[1]``, which the last ECO stage had read at +0.004 ns. Flat clock-tree report PASS, 0.637 ns and 0.350 ns
   * - ``make top``, from the last ECO stage
     - 25abb0b
     - Flow's final and flat setup -0.005 ns, ``u_lms.phi[13]`` to ``u_lms.cube_high[16]``. Flat clock-tree report PASS, 0.649 ns and 0.357 ns
   * - Scratch: the last ECO stage of f17fbac on the database of 25abb0b
     - f17fbac
     - Flat setup +0.052 ns, skew 0.655 ns
   * - ``make top``, from the last ECO stage
     - f17fbac
     - Flow's final +0.052 ns and hold +0.051 ns; the same layout as the scratch run. The released top
   * - ``signoff run -j 8 --record signoff/frome_tic.toml``
     - f17fbac
     - SIGNOFF PASS, 30 passed
   * - Own checks (the commands of ``make signoff`` after the sign-offs)
     - f17fbac
     - all pass but the top's spare check, listed
   * - ``signoff run -j 6 signoff/ftic_phase.toml --release`` and ``signoff run -j 6 signoff/frome_tic.toml --release``, side by side, each with an ``--out`` of its own
     - 34eb19d, same databases
     - SIGNOFF PASS at both (30 and 31 passed)
   * - ``make handoff``, ``make handoff-bad``
     - 34eb19d, same databases
     - every view read back (267 s on 3 threads), every broken view failed; the spare lists are those of doc/spares_ftic_phase.csv and doc/spares_frome_tic.csv, unchanged
   * - ``.ci/run`` on a fresh clone with an empty HOME, then once more in the same clone after pulling
     - 34eb19d, then 71f79f2
     - ran to its end in 11 min 45 s with no failed step (its exit status was not kept), then exit 0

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
     - +0.315 (2.4: +0.315)
     - +0.047 (2.4: +0.047)
     - 39.1
   * - ``frome_tic``
     - SIGNOFF PASS, 30 passed
     - +0.206 (2.4: +0.188)
     - +0.072 (2.4: +0.073)
     - 168.7

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock tree (``clock-tree-report``)
     - PASS. ``clk`` insertion 3.419 ns and skew 0.655 ns at the slow corner (earliest 2.764 ns at the top register ``bypass[1]``, latest 3.419 ns at ``u_lms.cube_high[15]``); 1.557 and 0.363 ns at the fast corner; 9,276 sinks. The partitions' sinks lie from 2.823 to 3.368 ns, the top's from 2.764 to 3.419 ns. On the release 2.4 databases the same report fails with 0.844 ns (runs/release_2.4.rst)
   * - Flat timing (``flat-timing``)
     - PASS, setup +0.052 ns (``u_lms.term[0]`` to ``u_lms.phi[13]``) and hold +0.039 ns over func, scan_shift and mbist at both corners, every driver annotated
   * - Floorplan (``check-floorplan``, ``check-floorplan-top`` and its bad input)
     - PASS; partition utilization 51.5% without the spares; channels 39.84 um; the bad input fails on its last channel alone (40.32 um)
   * - Scan shift (``check-scan-shift``)
     - PASS; partition chains 514, 514, 514 and 513; top chains 2,056, 2,056, 2,056, 2,052, 1,008 and 91
   * - Four-state reset (``check-reset-x``)
     - PASS
   * - Strict antennas (``check-antenna-strict`` and its bad input)
     - PASS, no ratio over 220 in the top's GDS; the bad input fails on its six unprotected inputs
   * - Spare cells (``check-spares`` and its bad input)
     - partition PASS (1.96%, 176.5 um at most); top FAIL on share (3.06%) and reach (770.8 um at ``clock_trunk_1``), as in signoff/pending; the bad input fails on its missing cluster
   * - ``flat-timing-bad``
     - fails on the dropped nets, as it must

Open
----

- The top's spare share and reach, as in signoff/pending.
- The partition's rebuild at 4be563e that differed from release 2.4, cause not found.
- The top's last ECO stage works on estimates that read up to 0.08 ns off the next extraction. Its margins cover what was seen here, and no more.
- The kit's extra DRC decks were not run on these layouts.
- The items that release 2.4 left open and that this release did not touch stand as the README lists them.
