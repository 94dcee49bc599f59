Release 2.2
===========

Release 2.2 is a new layout of both levels from the frozen RTL (2d3ee06). Two flow changes make it new. Each level now carries spare-cell clusters for metal-only changes (flow/spares.tcl), and the flow's wire estimate uses layer RC fitted to this design's extraction (flow/layer_rc.tcl, runs/rc_fit.rst) in place of the flow platform's values. The partition also has a bench of its own for two mutants that the top cannot show, and a metal-only ECO flow was rehearsed on the release partition (runs/metal_eco_rehearsal.rst), outside the release.

Runs
----

The layout was built from committed files in a git worktree of the project (/work/release22) at 45eecb9, with build/ linked to a cache folder that was empty at the start, so that ``lock`` was judged against the locked limits. Later commits (4fbd5de, 6c4c268) changed two own-check scripts only, and the checks that they touch were run again at 6c4c268 on the same databases.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Result
   * - ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record``, from the empty build folder
     - 45eecb9
     - 85 min
     - both levels built, SIGNOFF PASS at both, own checks as below (three failed)
   * - ``make check-floorplan``, ``make -f checks.mk clock-tree-report flat-timing-bad``
     - 6c4c268, same databases
     - 3 min
     - all passed
   * - ``make handoff``, ``make handoff-bad``
     - 45eecb9, same databases
     - 254 s and 30 s on 3 threads
     - all 26 read-backs passed, every broken view failed
   * - ``signoff run signoff/LEVEL.extra_rules.toml --out build/signoff/extra_rules_LEVEL``
     - 1958c1f, same databases
     - 8.1 and 11.6 min (-j 6 each, side by side)
     - SIGNOFF PASS at both levels (30 and 31 passed), DRC clean with the extra rules (449 s and 695 s)
   * - ``signoff run signoff/LEVEL.toml --release --out build/signoff/release_LEVEL``
     - 6c4c268, same databases
     - 5.6 and 6.6 min (-j 6, one after the other)
     - SIGNOFF PASS at both levels (30 and 31 passed), ``record`` 19 of 19 within bounds at both

In the record run the floorplan check judged the partition's starting utilization with the spare cells (54.2%, over its bar of 54%), and the clock-tree report counted the 302 spare registers, whose clock pins are tied low, as unclocked sinks. 4fbd5de judges the utilization on the design's own cells (53.0%) and reports it with the spares beside it, because the locked outline takes the spares on top of the 52% target. 6c4c268 counts tied spare registers apart, while any other sink without a clock still fails. Both checks then passed on the release databases.

Verdicts and slack
------------------

Slack is sign-off's, worst over the three modes, setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (record run)
     - Setup, 2.1 and 2.2 (ns)
     - Hold, 2.1 and 2.2 (ns)
     - Standard-cell area, 2.1 and 2.2 (um2)
     - Power, 2.1 and 2.2 (mW)
   * - ``ftic_phase``
     - SIGNOFF PASS, 29 passed
     - +0.225, +0.185
     - +0.071, +0.046
     - 356,267, 369,069 (7,076 of spares)
     - 38.7, 39.0
   * - ``frome_tic``
     - SIGNOFF PASS, 30 passed, ``levels`` included
     - +0.206, +0.366
     - +0.069, +0.075
     - 186,901, 185,279 (6,075 of spares)
     - 168.4, 167.6

The flat timing across both levels (the project's check, both netlists with the flow's SPEF, 107,038 of 107,038 drivers annotated) reads setup +0.179 ns and hold +0.050 ns, against +0.082 and +0.047 ns in release 2.1. Clock insertion is 3.329 ns at the slow corner and 1.480 ns at the fast one, with skew of 0.544 and 0.264 ns (2.1: 3.683 and 1.591 ns, 0.710 and 0.341 ns). The estimate now reads the clock wires about as the extraction does, so the tree builder balances what the routed tree delivers.

ECO rounds
----------

Each round repairs on the extraction of the round before. The start of each round is the extracted setup before its repairs.

.. list-table::
   :header-rows: 1

   * - Level
     - Global route (ns)
     - Round 1 start
     - Round 2 start
     - Round 3 start
     - Final, flow's report (setup, hold)
   * - ``ftic_phase``, 2.1
     - +0.036
     - -0.526
     - -0.208
     - +0.226
     - +0.184, +0.054
   * - ``ftic_phase``, 2.2
     - -0.068
     - -0.253
     - -0.073
     - +0.192
     - +0.170, +0.018
   * - ``frome_tic``, 2.1
     - -0.228
     - -1.071
     - +0.083
     -
     - +0.082, +0.047
   * - ``frome_tic``, 2.2
     - +0.040
     - +0.279
     - +0.280
     -
     - +0.304, +0.054

The partition's first round starts 0.19 ns below its global route, against 0.56 ns in release 2.1, and the top's first extraction reads better than its global route. Both levels still run the same number of rounds. No round used the GRT-0703 fallback.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan (partition, placed)
     - PASS, 53.0% without the 510 spares, 54.2% with them (6c4c268)
   * - Scan shift
     - PASS, four chains in the partition (514, 514, 514 and 512 flops) and six at the top
   * - Four-state reset
     - PASS, no control signal unknown after reset
   * - Strict antenna, with its bad input
     - PASS, no ratio over 220, eight inputs between 200 and 220 (200.7 at most)
   * - Spare cells, partition
     - PASS, 30 clusters, 1.92% of the area, every cell within 180.0 um of each kind
   * - Spare cells, top
     - FAIL, 31 clusters, 3.28% of the area (bar 3%), and 36 clock-tree buffers 201 to 804 um from a spare (bar 200 um)
   * - Spare cells, bad input (partition without cluster 05)
     - failed on the missing cluster, as it must
   * - Flat timing, with its bad input
     - PASS, setup +0.179 ns, hold +0.050 ns
   * - Clock insertion and skew
     - PASS (6c4c268), as above
   * - Survivors' directed runs and proof (``make ci``)
     - PASS, and both bad inputs failed

The top's spare check is a listed miss. Every top cell that exists at placement, logic and port and repair buffers, lies within 200 um of a spare of each kind. The clock-tree stage then adds buffers far from the logic. The register port's tree runs up the channel between partitions 2 and 3 (x 3179 um, y 180 to 947 um), and the trunk of ``clk`` and its branches to the partitions' clock pins cross the south band and the channels. 36 of these buffers (29 of the register port's tree, 7 of the trunk) lie 201 to 804 um from the nearest spare. In a scratch run of the top's clock-tree stage we added clusters after the tree wherever a cell lay beyond the reach. That took 14 more clusters, 45 in all and 4.96% of the area. The share and the reach cannot both be met at the top with two registers in every cluster, because its 10,370 cells lie in bands around four partitions on a 4.4 mm strip. We kept the clusters that cover the logic, and list both figures.

Hand-off
--------

``make handoff`` wrote the late and early views of both levels from the release databases and read each back. No port reads more than 2.8 ps of slack over the netlist through the views (partition, setup at ``out_e_out[37]``, slow corner), and 2.4 ps at the top (``out_data[17]``). The top's ``clk`` view gives clock tree paths of 2.431 to 3.276 ns after the pin at the slow corner, equal to the flat arrivals. Each level's folder in the hand-off now also holds ``spares_LEVEL.csv``, the list of its spares with master, cluster, location and orientation. ``make handoff-bad`` failed every broken view, as it must.

Figures that changed by more than rounding
------------------------------------------

- The top's static drop on VDD rose from 0.41% to 1.34% (limit 1.5%). The worst point is at (3746, 1074) um, at repair buffers (``wire5341``) in the row just north of partition 3, which its rail feeds from the ends. VSS reads 0.46% as before.
- Partition hold at sign-off fell from +0.071 to +0.046 ns, on the same fast-corner paths. The last ECO round repaired hold to its margin of 0.05 ns on the round's estimate.
- Partition area rose by 12,802 um2, of which 7,076 um2 are spares. The rest is repair on the pessimistic estimate (runs/rc_fit.rst).

Not run
-------

- Density was not checked, since it needs the chip's fill.
