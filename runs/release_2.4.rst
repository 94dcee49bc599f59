Release 2.4
===========

Release 2.4 mends the faults that release 2.3 showed on legal input (design review rows 21 to 27) and is one new layout of both levels. The per-phase bypass, which release 2.3 added as a metal-only ECO, is now part of the RTL. The RTL is that of 0d9fc92, the bench that of ed0fc9c, and the flow that of 4fb6478.

What changed
------------

RTL (0d9fc92):

- History. Port B of the history macros is not enabled for a ``HIST_READ`` of the entry that port A writes in the same cycle. The bus node's hit, which already answered such a read from its side register, gates the enable.
- LMS. Each step is shifted by the value of mu held beside its sum, the one that its rounding constant came from.
- Register port. The request level falls when ``reg_clk`` takes the acknowledge. The held command and the clk side's read data have no reset. The acknowledge synchronizer is reset by ``reg_rst_n`` alone, and the ``rst_n`` synchronizer in the ``reg_clk`` domain is gone. After an ``rst_n`` the clk side takes a request level from cycle 32. An abandoned access that completes in the cycle in which a new level is first seen is not acknowledged.
- BIST. The collar's address, data, write and BIST_EN registers have no reset, and BIST_EN falls through a second register, two or three edges after an ``rst_n`` assertion clears the request. The controller waits one cycle more before the hold falls.

Flow:

- The top's partition channels are 39.84 um (83 sites), and ``check-floorplan-top`` holds them to 40 um.
- The partition's core is the outline fixed at RTL freeze. The RTL of 0d9fc92 synthesizes to 16,279 cells against 17,651, and the floorplan script sized the die afresh to 1012.8 x 952.56 um. The first global route then overflowed 189 times (46% usage, 2.16 m of wire, against none, 42.5% and 2.04 m at release 2.2), and the repairs read -0.6 to -1.2 ns. On the frozen outline the global route has no overflow and reads -0.006 ns.
- Incremental global routing left moved pins outside their nets' guides (GRT-0304), and the partition's second setup repair stopped with RSZ-0074. flow/incremental_route.tcl routes every net again and repeats a repair that stops this way. Neither fallback was taken in the released layouts. When taken, its full route writes its congestion report to a file with an unreadable name in the working folder, since the route is given no report file.
- The ECO rounds repair setup without buffer removal. The resizer crashed with signal 11 in an UnbufferMove of the partition's second round.
- The top is placed at a target density of 0.80. At 0.60 the placer spread the LMS engine between the east end and the south band, and the paths from the gap tracker to the drop counter read -1.03 ns at placement and -2.38 ns at global route. Placements of the same database at 0.70, 0.80 and 0.90 read -0.12, -0.10 and -0.13 ns, and a larger timing-driven net weight changed nothing.
- The top's global route stage gives registers still short after repair a later clock, as the partition's does, and detailed routing starts from -0.7 ns of setup at global route.
- The top's last ECO stage (flow/frome_tic/eco_last.tcl) follows the two ECO rounds. It moves a register that lies over 400 um from its clock driver to the nearest ungated clock buffer's net, takes out skew buffers that put a register above 0.8 ns over the earliest partition sink where its setup allows, and gives registers still short a later clock under that cap.

Runs
----

Every run used /work/main, with build/ linked to a cache folder that was empty when the session began. Times are wall clock on 8 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make signoff NUM_CORES=8``
     - 0d9fc92, 3ee844f, cff9633, a24f7fe
     - The partition's global route stopped each time: RSZ-0074 in the second setup repair (twice), then GRT-0232 after the fallback's full route, then 189 overflows and -0.6 to -1.2 ns in the repairs, when we stopped it and found the die sized afresh
   * - ``make signoff NUM_CORES=8``
     - 74cbff0
     - Partition on the frozen outline: global route with no overflow at -0.006 ns; the resizer crashed (signal 11) in the second ECO round
   * - ``make signoff NUM_CORES=8``
     - 20e8b4f
     - Partition to GDS and views, flow's final +0.284 ns setup and +0.018 ns hold; the top's route stage stopped at -2.377 ns at global route
   * - Trial placements of the top's pdn.odb (/tmp scripts, not committed)
     - 20e8b4f
     - Density 0.60, 0.70, 0.80, 0.90: -1.028, -0.121, -0.096, -0.125 ns after placement; 0.60 and 0.80 with a net weight of 5: unchanged
   * - ``make top NUM_CORES=8``
     - bfbe538, 562afc7
     - Route stage stopped at -0.512 and -0.629 ns at global route
   * - ``make top NUM_CORES=8``
     - 4fb6478
     - Top to GDS, flow's final -0.259 ns; sign-off failed on setup (-0.049 ns, ``u_lms.gap[0]`` to ``lms_dropped[0]``) and clock slew (215 ps at ``u_regfile.request_seen``)
   * - ``make top NUM_CORES=8``
     - c4e1cca
     - With the last ECO stage, flow's final +0.018 ns; the own clock-tree check read 1.030 ns of skew across both levels
   * - ``make top NUM_CORES=8``
     - 89dcd35
     - With the skew cap (18 skew buffers taken out, 3 capture clocks delayed), flow's final +0.025 ns and +0.052 ns
   * - ``signoff run -j 6 --record signoff/ftic_phase.toml``
     - f228443, partition of 20e8b4f
     - SIGNOFF PASS, 29 passed
   * - ``signoff run -j 8 --record signoff/frome_tic.toml``
     - 89dcd35
     - SIGNOFF PASS, 30 passed
   * - Own checks (the commands of ``make signoff`` after the sign-offs)
     - 89dcd35
     - all pass but the clock skew across both levels (0.844 ns) and the top's spare check, both listed
   * - ``signoff run -j 6 signoff/ftic_phase.toml --release`` and ``signoff run -j 6 signoff/frome_tic.toml --release``, side by side
     - 04ee3f6, same databases
     - SIGNOFF PASS at both (30 and 31 passed), ``record`` within bounds
   * - ``make handoff``, ``make handoff-bad``
     - 04ee3f6, same databases
     - every view read back (242 s on 3 threads, slacks through the views within 0.0005 ns of the netlist's), every broken view failed (22 s); doc/spares_ftic_phase.csv and doc/spares_frome_tic.csv are the hand-off's spare lists
   * - ``.ci/run`` on a fresh clone with an empty HOME
     - 4fb6478, and 0f1fc75
     - exit 0, 10 min 10 s, and exit 0 in about 10 min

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
     - +0.315 (2.3: +0.185)
     - +0.047 (2.3: +0.046)
     - 39.1
   * - ``frome_tic``
     - SIGNOFF PASS, 30 passed
     - +0.188 (2.3: +0.364)
     - +0.073 (2.3: +0.076)
     - 168.7

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan (``check-floorplan``, ``check-floorplan-top`` and its bad input)
     - PASS; partition utilization 51.5% without the spares; channels 39.84 um; the last partition moved east by one site fails on that channel alone (40.32 um)
   * - Scan shift (``check-scan-shift``)
     - PASS; partition chains 514, 514, 514 and 513; top chains 2,056, 2,056, 2,056, 2,052, 1,008 and 91
   * - Four-state reset (``check-reset-x``)
     - PASS, no control signal unknown after reset
   * - Strict antennas (``check-antenna-strict`` and its bad input)
     - PASS, no ratio over 220 in the top's GDS (9.3 min); the bad input fails on its six unprotected inputs
   * - Flat timing (``flat-timing``)
     - PASS, setup +0.025 ns (``u_lms.step_count[1]`` to ``u_lms.cube_high[16]``) and hold +0.035 ns over func, scan_shift and mbist at both corners, 102,703 of 102,703 drivers annotated
   * - Clock tree (``clock-tree-report``)
     - FAIL on skew: ``clk`` insertion 3.569 ns and skew 0.844 ns at the slow corner (earliest 2.725 ns at a partition 0 history macro, latest 3.569 ns at ``u_lms.cube_high[16]``), 1.615 and 0.419 ns at the fast corner, over 9,276 sinks
   * - Spare cells (``check-spares`` and its bad input)
     - partition PASS (1.96%, 176.5 um at most); top FAIL on share (3.06%) and reach (770.8 um at ``clock_trunk_1``), listed in signoff/pending; the bad input fails on its missing cluster

The skew miss comes from the LMS registers that the global route and ECO stages clock later. With extracted parasitics the last ECO stage took out 18 skew buffers that put registers above its cap (3.374 ns in the top's own view, which reads the partitions through their timing views), and kept those whose setup needed them. In the flat check the path into ``u_lms.cube_high[16]`` has +0.025 ns, against the 0.15 ns that one skew buffer adds. We did not check how far the top's view and the flat check differ at these registers.

Tests of the faults
-------------------

Each test was seen to fail on 5197fdb (the RTL before the mends) and to pass on the mended RTL, in the bench run named.

.. list-table::
   :header-rows: 1

   * - Row
     - Run
     - On 5197fdb
     - Mended
   * - 21
     - ``conflicts``
     - stops at 43,931 ns: "ports A and B meet on address 210 with a write" (partition 0)
     - all 36 reads pass
   * - 22
     - ``lms_limits``
     - 5 of 15 trials fail, e.g. "read of 1000 gave 13aef67f, expected each half from 12c6f589 or 13aef600"
     - 15 trials pass
   * - 23
     - ``resets``
     - "read of 0001 gave 00000002 after an rst_n 0.1 cycles after reg_ack of its write, expected 00000000"
     - 45 trials pass, 27 of them acknowledged before the reset, none repeated
   * - 24
     - ``mbist``
     - "access in the cycle before or after BIST_EN changes" on all 16 macros at 189,994 ns
     - passes
   * - 25
     - ``resets +port_resets``
     - 22 held bits move under ``reg_rst_n``; 3 of 24 trials turn the write of 5ac3e196 to 300d into another access
     - no bit moves, 24 trials pass
   * - 26
     - ``resets +port_resets``
     - 16 read-data bits move under ``rst_n``; 3 of 12 trials acknowledge the read of 300d with 40a05040
     - no bit moves, 12 trials pass

On the mended RTL the top's bench, coverage (97.7% and 96.3%) and mutants (27 of 30, 20 of 20) pass, as do the partition's (100% and 100%, 29 of 30 and 19 of 20), ``check-reset-x`` and ``check-survivors``. The survivors are those already listed (top 7, 26 and 27; partition 2 and 103).

Open
----

- The clock skew across both levels, 0.844 ns at the slow corner against 0.8 ns.
- The top's spare share and reach, as in signoff/pending.
- The register port pair of rows 25 and 26 is a copy beside the design. It does not cover the reset wiring of ``frome_tic``, and it does not emulate the split between the port's state, ``reg_ack`` and its read gate.
- The kit's extra DRC decks were not run on these layouts.
- The fallback of flow/incremental_route.tcl gives its full route no congestion report file, and the router then writes one under an unreadable name in the working folder. The released layouts did not take it.
- Density, fill's timing effect and pin access on the abstract were not checked.
