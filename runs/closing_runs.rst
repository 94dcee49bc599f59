Closing runs
============

Each closing run is ``make signoff`` on 8 threads in a fresh clone with an empty build folder: both levels from RTL to GDS, the full sign-off of each, then the own checks.

First closing run (d475ab2)
---------------------------

The clone of commit d475ab2 ran from 01:33 to 02:50, 77 minutes in all: 32 for the partition to GDS and views, 16 for the top, about 20 for the two sign-offs (the top's DRC took 11 minutes, with ``patience = 4``) and 9 for the own checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ftic_phase
     - frome_tic
   * - Verdict
     - SIGNOFF FAIL: 25 passed, record failed, slack, clocks and electrical open
     - SIGNOFF FAIL: 25 passed, slack, clocks, electrical and record failed, levels open
   * - Setup, slow (ns)
     - -0.086 on 2 endpoints (``wrap_e_in`` to ``neighbours``)
     - +0.003
   * - Hold, fast (ns)
     - +0.036
     - +0.068
   * - Clock-pin slew, typical
     - 220.5 ps on 268 of 2,054 pins
     - 168.7 ps on 56 of 1,084 pins
   * - Fanout
     - 32 and 16 at two register-tree roots of strip regions
     - met
   * - Port skew, slow (ns)
     - 0.156
     - 0.544 (limit 0.5)
   * - Cell area (um2) and utilization
     - 356,613 and 69.5%
     - 173,979
   * - Power (mW) and static IR drop
     - 38.38, 0.081%
     - 165.66 for the whole block, 1.08%
   * - DRC, LVS
     - clean
     - clean

The top's slack and electrical checks failed only because their pending rows had nothing left under them, and the top's mutant check passed in this run, with survivor 13 set aside. The record check failed at both levels, as every main figure moved from the recorded run of d214b47.

The own checks on the same databases:

- Floorplan: PASS (52.5%). Scan shift: PASS, 4 chains in the partition and 6 at the top. Four-state reset: PASS.
- Strict antenna check of the top's GDS: PASS, with 4 inputs at a ratio of 200.6 (one buffer input in each partition), which may stand. The SRAM input buffers removed the BIST address and write-data nets that had read up to 223.5 on the layouts of 7a21119. The drawn bad input failed as it must.
- Flat timing: FAIL, setup -0.284 ns on 31 endpoints at the slow corner in ``func`` and ``mbist``, 27 of them at the top (``ref_valid`` to ``u_lms.aged_arrival``), and one in each partition. Hold met at both corners in every mode (+0.052 ns fast). Every driver was annotated.
- The make target stopped after the flat timing failed, so the clock-tree report and the flat timing's bad input were run by hand on the same databases: skew across both levels 0.993 ns at the slow corner (limit 0.8), with the top's registers spread from 2.38 to 3.38 ns and the partitions' from 2.72 to 3.27 ns; 0.531 ns at the fast corner; insertion 3.377 and 1.587 ns. The bad input failed on the dropped nets as it must. The Makefile now runs the own checks with ``-k`` (78eab5d).

What it decided:

- Every clock pin over the slew limit in the partition sits behind a clock-gate clone of 8 registers, whose ``sg13g2_slgcp_1`` drives them with up to 0.23 ns at the typical corner. Clones now take 4 registers at most.
- The tree builder left the register-tree root of the east and west upper strip regions driving 32 and 16 sinks. Clock buffers over the fanout limit are now split after the tree, before the regions are balanced.
- The top's three trim passes still had 126 buffers to add, which left the top's registers spread over 1.0 ns and 0.54 ns of port skew. The top now trims in six passes.
- The hold delay cells on the wrap registers cost them 0.6 ns at the slow corner for about 0.1 ns at the fast one. Hold leftovers are now mended with the smallest buffer.

Second closing run (25857b7): release 1.0
-----------------------------------------

The clone of commit 25857b7 ran from 02:44, with the changes that the first run decided. The partition took 74 minutes to GDS and views, as its ECO rounds rerouted more nets (1,803, 719 and 655), and the top 27. The bench change of 0e9142a and the pending rows were pulled into the clone after the layout stages, before the record runs; neither is an input of any layout stage. The Makefile of the clone predates the ``-k`` change, so the own checks after a failing one were run by hand on the same databases.

.. list-table::
   :header-rows: 1

   * - Figure
     - ftic_phase
     - frome_tic
   * - Verdict (``make signoff``)
     - SIGNOFF FAIL: 25 passed, record failed, slack, clocks and electrical open
     - SIGNOFF FAIL: 24 passed, gatesim failed, slack and electrical failed on stale pending rows, record failed, mutants and levels open
   * - Verdict (``--record`` run, final pending list)
     - SIGNOFF OPEN: 25 passed, slack, clocks and electrical open
     - SIGNOFF OPEN: 26 passed, mutants, gatesim and levels open
   * - Setup, slow (ns)
     - -0.168 on 4 endpoints
     - +0.148
   * - Hold, fast (ns)
     - +0.043
     - +0.064
   * - Clock-pin slew, typical
     - 159.7 ps on 12 of 2,054 pins
     - met
   * - Fanout, slew and capacitance
     - fanout met, 4 slew overs on the kernel macros' ``A_BIST_WEN`` (0.641 ns, limit 0.595)
     - met
   * - Port skew and clock skew, slow (ns)
     - 0.34 (clock skew)
     - 0.394 and 0.703
   * - Cell area (um2) and utilization
     - 360,008 and 69.9%
     - 182,812
   * - Power (mW) and static IR drop
     - 38.82, 0.079%
     - 168.48 for the whole block, 0.88%
   * - DRC, LVS
     - clean
     - clean (DRC in 16 minutes)

Against the first closing run, the clones of 4 registers took the partition's clock-pin slew from 268 pins at up to 220.5 ps to 12 pins at up to 159.7 ps, the fanout split cleared both tree roots, and the six trim passes took the top's port skew from 0.544 to 0.394 ns and cleared its clock checks. The partition's setup is worse (-0.168 ns against -0.086 ns): the wrap registers still lose setup to their hold mends, and the kernel MAC registers missed again.

The top's gate-level simulation of the final netlist failed in every run. The bench's check of ``out_data`` while ``out_valid`` is low, added in 2731f0a, first failed at the cycle before ``out_valid`` rises, whose vector comes from pipeline registers without reset, so the interface statement was corrected and the check kept to the zero cycles (0e9142a). The rerun then failed at the first valid vector (cycle 19 of ``workload``: ``out_data`` 328a2c9434230fe4 for 30d42c9434180fe4, two 16-bit lanes wrong). The synthesis netlist passes the same runs, the final netlist is proved equal to the RTL by sign-off's ``equiv`` and ``rtl`` checks, and the top of the first closing run, with 442 trim buffers against 912, passed them. A race between clock paths of different depth in a simulation without cell delays was suspected. The cause was found afterwards and is not a race: with some random starts the partitions' synchronised reset starts low and gives their flops no reset edge in the simulation (runs/gatesim_reset_edge.rst). The bench was fixed in 664286d.

The own checks on the same databases:

- Floorplan: PASS (52.5%). Scan shift: PASS, partition chains of 514, 514, 514 and 512 flops and top chains of 2,056, 2,056, 2,056, 2,048, 990 and 94. Four-state reset: PASS.
- Strict antenna check of the top's GDS: PASS, one input at a ratio of 214.2 (a hold cell at the top's east end, on ``out_e_out[7]``), which may stand; 9.7 minutes. The drawn bad input failed as it must.
- Flat timing, every driver annotated: FAIL. Setup -0.348 ns on 59 endpoints at the slow corner in ``func`` and ``mbist`` (12 in each partition, mostly the kernel MAC's ``high_partial`` registers, and 11 at the top); hold -0.024 ns on 4 top output registers (``out_data``) at the fast corner and -0.014 ns on one at the slow corner, in every mode. The partitions' timing views carry no OCV derate, so the top's own sign-off saw neither.
- Clock-tree report: FAIL. Skew across both levels 1.018 ns at the slow corner (limit 0.8), from the top's ``out_data`` registers at 2.571 ns to partition 3's kernel MAC at 3.589 ns; the partitions' registers span 2.98 to 3.59 ns, the top's 2.57 to 3.31 ns. 0.399 ns at the fast corner. Insertion 3.589 and 1.579 ns, within 5.1 ns.
- The flat timing's bad input failed on the dropped nets as it must. The clone's Makefile stopped after the flat timing failed, so the clock-tree report and that bad input were run by hand on the same databases.

Third closing run (6e7845d to 256998c)
--------------------------------------

This session changed the flow at the causes that the second closing run left: SRAM inputs buffered whenever any load on the net is far, clock-gate clones of 3 registers within 50 um, useful skew on extracted parasitics in the partition's first ECO round, delay cells stepped down on setup paths while hold keeps its margin, and top registers held within 0.6 ns of the latest partition register on extracted parasitics (6e7845d). The bench's reset was fixed for the gate-level failure (664286d, runs/gatesim_reset_edge.rst). Three runs followed:

- closing3, a fresh clone of 6e7845d with an empty build folder, from 05:58. The partition's ECO rounds diverged as before (route -0.675 ns, rounds repaired to +0.12, +0.11 and +0.07 ns and extracted at -0.528 and -0.534 ns), each round took 36 minutes with up to four detailed routes for antennas, and the run was stopped in the third round at 08:08 once the cause was found (runs/ftic_phase_eco_convergence.rst).
- closing4, 39c7a85, with the ECO fix. Its build folder took closing3's partition stages up to the routed database, whose inputs are byte for byte the same at both commits, so every stage hash matched. The three ECO rounds took 13 minutes together. A sign-off of the partition's slack, clocks, electrical and LVS alone met setup, clock-pin slew, SRAM slews and LVS, and missed hold by 0.046 ns on ``neighbours[4]``. The top stopped twice, in its global-route repair with GRT-0267 (fixed in 9b3fea2) and in its first ECO round with GRT-0703.
- closing5, the run recorded below. The partition's ECO ran at 8afc40c on closing4's routed database, and was repeated with an identical result at 8a7760f. The top was built at 256998c, whose changes touch only top files and the handling of two resizer errors that the partition never met. The layout stages ran with ``make top`` on 8 threads, and the sign-off of each level ran with ``--record``, by hand, since the record's figures had moved. The own checks ran with the commands of ``make signoff``.

The top needed three changes on the way, each from a stopped run: its global-route repair and its ECO no longer remove rebuffer chains, whose removal joined nets whose global routes no longer met (GRT-0267, then GRT-0703 after the ECO's repair itself had finished), and the ECO handles GRT-0703 in setup repair as it already did RSZ-0074, by repairing again with sizing and pin swaps and saying so.

.. list-table::
   :header-rows: 1

   * - Figure
     - ftic_phase
     - frome_tic
   * - Verdict (``--record`` run)
     - SIGNOFF OPEN: 27 passed, slack open
     - SIGNOFF OPEN: 28 passed, levels open
   * - Setup, slow (ns)
     - -0.059 on 3 endpoints (``wrap_e_in`` to ``neighbours[5]``, ``[2]`` and ``[3]``)
     - +0.282
   * - Hold, fast (ns)
     - +0.065
     - +0.065
   * - Clock-pin slew, typical
     - 120.7 ps, met
     - 105.1 ps, met
   * - Fanout, slew and capacitance
     - met
     - met
   * - Port skew, slow (ns)
     - 0.353
     - 0.138
   * - Cell area (um2) and utilization
     - 363,631 and 70.2%
     - 178,898
   * - Power (mW) and static IR drop
     - 39.19, 0.081%
     - 169.49 for the whole block, 0.94% (VDD), 0.48% (VSS)
   * - Mutants
     - pass
     - 26 of 30, survivor 13 set aside in this run
   * - DRC, LVS
     - clean
     - clean (DRC in 11 minutes)

Timing through the stages, slow corner, ``func`` (the flow's own figures, with the kit's Liberty):

.. list-table::
   :header-rows: 1

   * - Stage
     - ftic_phase (ns)
     - frome_tic (ns)
   * - Placement
     - -0.031
     - -0.064
   * - Clock tree
     - -0.037
     - +0.042
   * - Global route, after repair
     - -0.437
     - -0.011
   * - Route, extracted
     - -0.675
     - -0.546
   * - ECO rounds, start of each, extracted
     - -0.166, -0.211 (after the first and second)
     - +0.041 (after the first)
   * - Final, extracted
     - -0.127
     - +0.104

The partition's three misses are the wrap feedthrough's capture registers. Each path runs from the east pin across the partition to a register at the west edge, and hold repair put a ``sg13g2_dlygate4sd3_1`` at the pin that drives the 1 mm wire: 0.93 ns at the slow corner into 51 fF, followed by a ``sg13g2_buf_4`` with 96 fF. The input's hold budget of -0.7 ns needs the padding, and a delay cell driving the wire costs about 2.5 times as much at the slow corner as it gives at the fast one. In the flat timing, where the neighbouring partition drives the same paths, they meet setup. The kernel MAC's ``high_partial`` registers, the worst endpoints of the release, meet setup at sign-off.

The flow reads 0.1 to 0.2 ns worse setup than sign-off on the same databases, because it uses the kit's standard-cell Liberty (revision 0.1.4) and sign-off the flow platform's (revision 0.1.3), whose cells are about 3.6% faster at the slow corner on the MAC paths. The parasitics agree: on the release databases the flow's SPEF and sign-off's give the same slack in the flow's timing.

The own checks on the same databases:

- Floorplan: PASS (52.5%). Scan shift: PASS, partition chains of 514, 514, 514 and 512 flops and top chains of 2,056, 2,056, 2,056, 2,048, 990 and 94. Four-state reset: PASS.
- Strict antenna check of the top's GDS: PASS, no ratio over 220, 7.6 minutes. The drawn bad input failed as it must.
- Clock-tree report: PASS. Skew across both levels 0.713 ns at the slow corner (limit 0.8; 1.018 ns at 25857b7), the top's registers from 2.926 to 3.387 ns and the partitions' from 2.941 to 3.639 ns; 0.344 ns at the fast corner. Insertion 3.639 and 1.595 ns. The ECO's clock floor added 114 and 9 buffers on the top's leaf nets.
- Flat timing, every driver annotated (106,363): FAIL on setup, -0.127 ns on 8 endpoints at the slow corner in ``func`` and ``mbist``, two in each partition, ``regressor[41]`` to the kernel MAC's ``high_partial[66]`` and ``[60]``. It reads the kit's Liberty, like the flow. Hold is met in every mode at both corners (+0.046 ns), where it missed by 0.024 ns on four ``out_data`` registers at 25857b7. The top has no failing endpoint.
- The flat timing's bad input failed on the dropped nets as it must.

A fourth run, closing6 (a03c910), tried one more fix for the wrap feedthrough: in each ECO round a delay cell on a path under the setup margin whose loads lie over 100 um away got a ``sg13g2_buf_8`` beside it to drive the wire. Replayed on the last round of closing5 it took ``neighbours[5]`` to +0.23 ns of setup with +0.07 ns of hold in the flow's timing. In the full run the rounds relieved 8, 0 and 3 delay cells but added 1, 14 and 9 hold mends, and the sign-off of the partition's slack read -0.103 ns on 3 endpoints (``neighbours[2]``, ``[3]`` and ``[9]``). The path to ``neighbours[2]`` ended with two ``sg13g2_dlygate4sd3_1`` (0.80 and 0.74 ns) and two mend buffers, and kept +0.219 ns of hold at sign-off (+0.188 ns in the flow's timing): pads from an earlier round were left in place after later rounds raised hold. The change was reverted (340848e) and the top of closing6 was stopped. This is the third attempt on these paths in this session, after the hold mends of 8afc40c and the delay-cell step-down of 6e7845d, so the row stays open with closing5's figure. A fix would have to take pads out again once a round leaves more hold than the margin, or move the capture register to the east edge.

Not run in that session: ``make handoff`` on these databases (the hand-off views of release 1.0 stay those of 25857b7), and ``make signoff`` end to end in one fresh clone of the final commit.

Fourth closing run (dfa4c6f)
----------------------------

closing9 was ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` in a fresh clone of dfa4c6f with an empty build folder. It ran end to end in 85 minutes: both levels to GDS and views, the full sign-off of each, then every own check. The commit placed the wrap feedthrough's capture registers at the east edge, the move that the third run had left to try. The ten edge-2 neighbour registers and their slot selects were set down beside the ``wrap_e_in`` pins and held through global placement, so that the wrap path (3.0 ns left of the cycle) no longer crossed the partition and ``smp_w_in`` (5.1 ns) did. A fence around them stopped the placer's buffering on the slot decode (RSZ-2008), so the cells were held in place instead.

The placement did what it was meant to at the early stages. Against closing5, on the same synthesis:

.. list-table::
   :header-rows: 1

   * - Stage
     - closing5 setup (ns)
     - closing9 setup (ns)
   * - placement
     - -0.031
     - +0.033
   * - clock tree
     - -0.037
     - -0.012
   * - global route
     - -0.437
     - +0.028
   * - routed, extracted, start of the first ECO round
     - -0.675
     - -0.822

Every one of the three ECO rounds stopped its setup repair with GRT-0703 and fell back to sizing and pin swaps. The sign-off verdicts:

- ftic_phase: SIGNOFF FAIL, 25 passed. Setup -0.133 ns on 2 endpoints (``neighbours[3]`` is the worst). The path is now short, but three rounds of hold pads add up to 2.4 ns at the slow corner (two ``sg13g2_dlygate4sd3_1``, one ``sg13g2_dlygate4sd1_1`` and three ``sg13g2_buf_4``), and the register is clocked 0.2 ns before the mean arrival that the port budgets count from. Structure failed because three hold buffers (``hold8741``, ``hold9299`` and ``hold9561``) had undriven inputs. A setup repair that GRT-0703 stopped had left them behind, and only sign-off's structure check saw them. Electrical failed on one SRAM input slew (``A_DIN[16]`` of the second kernel macro, 0.619 ns against 0.595). Hold +0.066 ns, clock-pin slew 132.8 ps, port skew 0.273 ns, power 38.72 mW, IR drop 0.069%, DRC and LVS clean.
- frome_tic: SIGNOFF OPEN, 28 passed, only ``levels`` open. Setup +0.157 ns, hold +0.069 ns, port skew 0.361 ns, clock slew 117.2 ps, power 169.19 mW, IR drop 0.87%. Mutants 27 of 30, with no pending row (the bench change of 50a5518).
- Own checks: floorplan, scan shift, four-state reset and strict antennas passed, and each bad input failed as it must. The clock-tree report passed with 0.706 ns of skew across both levels (3.785 ns of insertion) at the slow corner and 0.366 ns at the fast one. Flat timing failed on setup alone: -0.094 ns on 3 top endpoints (``u_lms.phi`` to ``u_lms.high_part``). The kernel MAC endpoints of closing5 met, and hold was met in every mode (+0.038 ns).

This fourth attempt on the wrap paths missed by more than closing5, and it failed two checks that closing5 passed, so it was reverted (c1fafe5). The flow at the head is that of closing5 again. The undriven buffers are now caught in the ECO itself (5a8aac4): every cell that a round adds must have each input on a driven net, or the round stops. The check passed on closing5's final database and failed on a buffer that was added with its output alone connected. Still open: pads that stack up over rounds, and setup repairs that GRT-0703 stops in every round once the partition's routes change. closing9's record of the figures was not taken into runs/signoff.csv, which keeps closing5's, since the flow that made it is no longer the head's.

closing7 tried to remove the rebuffer chains that the ECO rounds build on the kernel MAC path (three ``sg13g2_buf_8`` in series, 0.48 ns, in closing5) before each round's repair. ``remove_buffers`` stopped the first round with GRT-0703. Cutting the chains by hand in the database then stopped it with EST-0104 (inconsistent parasitics state). Neither change was committed.

Fifth closing run: the hold budget at the fast corner (0da75f7)
----------------------------------------------------------------

The four attempts on the wrap feedthrough all worked on the padding. This one went back to the budget that asks for it. The partition's registered inputs carried a ``-min`` of -0.7 ns: 0.1 ns less the whole 0.8 ns skew limit of both levels. Hold is checked at the fast corner, but the skew limit is a slow-corner figure. In closing5's flat clock report the tree's delays at the fast corner were 0.44 of those at the slow one (insertion 1.595 against 3.639 ns, skew 0.344 against 0.713 ns). Against the fast corner's share of the limit, 0.35 ns taken as 0.4 ns, the budget is 0.1 - 0.4 = -0.3 ns. On ``wrap_e_in`` the old budget needed about 0.75 ns of delay at the fast corner, and at the measured ratio of about 3.3 between the corners that took 2.5 ns of the 2.67 ns that the input's setup budget leaves. 0da75f7 sets -0.3 ns on ``wrap_e_in`` and the registered hop inputs, and 0.35 ns on ``wrap_w_out``, which pairs with it. It changes the SDC of all three modes, the budget document and the plan, and it does not change the top's constraints. The top's sign-off still times these hops through the partition's fast view, and flat timing at the fast corner checks the real skew.

closing10 was ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` on 0da75f7, with closing5's partition stages up to the power grid reused (their inputs had not changed). It ran for 87 minutes.

- Hold buffers: 427 at the partition's clock-tree stage against 762 in closing5, and 39 against 53 at global route.
- Partition setup at global route: +0.036 ns against -0.437 ns in closing5 (the flow's timing, kit Liberty).
- ECO rounds: none of the three stopped on GRT-0703 or RSZ-0074. The last one started at +0.222 ns on the extraction. The flow's final timing read +0.238 ns setup and +0.054 ns hold (kit Liberty).
- ftic_phase: SIGNOFF FAIL, 25 passed. Setup was +0.278 ns and hold +0.073 ns, so nothing failed under the wrap row in signoff/pending, and ``slack`` failed only because the row was still there. ``sdc`` failed because the port budgets in the sign-off configuration still said -0.7 ns. ``electrical`` failed on one SRAM input, ``A_DIN[6]`` of the first kernel macro, at 0.616 ns against 0.5952 ns. The driver is an ``sg13g2_o21ai_1`` 94 um away, inside the 100 um reach that gets a buffer. Clock-pin slew was 122.5 ps, power 38.68 mW and IR drop 0.058%. DRC and LVS were clean.
- frome_tic: SIGNOFF OPEN, 28 passed, with only ``levels`` open (it follows the partition). Setup +0.152 ns, hold +0.069 ns, mutants 26 of 30, power 168.44 mW, IR drop 0.46%.
- Own checks: floorplan, scan shift, four-state reset and strict antennas passed, and each bad input failed as it must. The clock-tree report gave skew across both levels of 0.708 ns at the slow corner and 0.325 ns at the fast one, and insertion of 3.689 ns. Flat timing annotated every driver (105,109) and met hold in every mode (+0.047 ns). It missed setup by 0.022 ns on two top endpoints, ``u_lms.gap[0]`` to ``u_arbiter.upd_data[22]``. That path carried three ``sg13g2_dlygate4sd3_1`` (2.0 ns at the slow corner) whose worst hold slack was 1.28 ns. The top's last ECO round had read +0.056 ns there, just above its setup margin of 0.05 ns, so it stepped down no delay cell.

Three changes followed, all in 4a6698e. The port budgets in signoff/ftic_phase.toml now follow the new hold budget. Each ECO round puts a buffer at the pin of any SRAM input whose slew is over the repair's 20% margin: on closing10's final database that took five pins, ``A_DIN[6]`` among them, to 0.07 ns or less. Each round also steps delay cells down on paths under 0.30 ns of setup, through the smallest delay cell to ``sg13g2_buf_1``, while every path through the cell keeps the hold margin. Replayed on the top's last round of closing10 (eco_exp2, 4 threads), that step changed 28 delay cells and took the top's setup from -0.022 to +0.038 ns in the flow's timing, with hold unchanged at +0.047 ns. Both pending rows were removed.

Trial without the incremental router (e1, not committed). The ECO's setup repair had stopped on GRT-0703 or RSZ-0074 in rounds 2 and 3 of closing5 and in every round of closing9. The resizer took its net trees from the global router whenever ``global_route -start_incremental`` was active. Taking the estimate and the SPEF after the start did not change that: replayed on closing5's second round, it still gave RSZ-0075 on the kernel MAC path. With the router started only after the repairs and legalisation, closing5's first round repaired with every move and no error. The new order made the touched nets dirty by taking a pin off and on again. Its detailed route then failed with DRT-0206 after the antenna repair, on net ``_06287_``, whose driver pin was left unconnected. The failure came back with every other cell held in place during the diodes' legalisation, and again when every net whose guides changed lost its wires (none had changed). The cause was not found, and the order was left as it is. In closing10 no round met GRT-0703, so the fallback to sizing and pin swaps did not run, but it is still in the ECO.

Sixth closing run: sign-off of both levels (4a6698e)
----------------------------------------------------

closing11 was ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` in a fresh clone of 4a6698e with an empty build folder. It ran end to end in 93 minutes: the partition's stages took 32 minutes, the top's 20, and the full sign-off of both levels and the own checks took the rest. Nothing was stopped by hand. The DRC group is included, and it took 824 s at the top.

.. code-block:: text

   SIGNOFF PASS ftic_phase: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS frome_tic: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   PASS: setup and hold met in func, scan_shift, mbist at the slow and fast corners
   PASS: insertion and skew within their limits at the slow and fast corners

``lock`` is not applicable in a clone outside the project's checkout. ``record`` wrote the figures to runs/signoff.csv, which this commit carries.

The partition's ECO rounds, on the extraction of the round before (the flow's timing, kit Liberty):

.. list-table::
   :header-rows: 1

   * - Round
     - Setup at start (ns)
     - After repair (ns)
     - Delay cells trimmed
     - SRAM slew buffers
   * - first
     - -0.526
     - +0.080
     - 1
     - 4
   * - second
     - -0.208
     - +0.080
     - 2
     - 1
   * - last
     - +0.226
     - +0.301
     - 0
     - 1

No round at either level met GRT-0703 or RSZ-0074, so every setup repair ran with all its moves. The top's two rounds trimmed 20 and 16 delay cells. The flow's final timing read +0.184 ns of setup and +0.054 ns of hold at the partition, and +0.082 and +0.047 ns at the top.

.. list-table::
   :header-rows: 1

   * - Figure
     - closing5 (reference until now)
     - closing11
   * - Partition setup, sign-off
     - -0.059 ns on 3 endpoints
     - +0.225 ns
   * - Partition hold, sign-off
     - +0.065 ns
     - +0.071 ns
   * - Top setup and hold, sign-off
     - +0.282 and +0.065 ns
     - +0.206 and +0.069 ns
   * - Flat setup and hold
     - -0.127 ns on 8 endpoints, +0.046 ns
     - +0.082 ns, +0.047 ns
   * - Skew across both levels, slow and fast
     - 0.713 and 0.344 ns
     - 0.710 and 0.341 ns
   * - Insertion, slow
     - 3.639 ns
     - 3.683 ns
   * - Partition cell area
     - 363,631 um2
     - 356,267 um2
   * - Hold buffers at the partition's clock-tree stage
     - 762
     - 427
   * - Partition clock-pin slew, typical corner
     - 120.7 ps
     - 122.5 ps
   * - Power, partition and whole block
     - 39.2 and 169.5 mW
     - 38.7 and 168.4 mW

Other figures from sign-off: port skew of 0.276 ns at the partition and 0.185 ns at the top (limit 0.5). IR drop is 0.057% at the partition and 0.46% at the top (VSS). Mutants are 28 of 30 at the partition and 26 of 30 at the top, with survivors 8, 13, 26 and 28. The strict antenna check found four inputs at 200.6, ``out_e_out[17]`` in each partition, which may stand, and none over 220. Each own check's bad input failed as it must.

Seen in the logs and left as they are:

- The partition's last round inserted one SRAM slew buffer and resized five cells, and yet logged "0 nets rerouted". The nets that the repair changed had no wires left by the time the round counted them, so the count reads only nets whose wires it destroyed itself. Sign-off's routing and LVS checks passed on the result.
- The fallback to sizing and pin swaps after GRT-0703 or RSZ-0074 is still in the ECO, although no round of closing10 or closing11 used it. The trial without the incremental router (e1) did not route cleanly, so its cause was not removed.
- The flow and the flat check read the kit's standard-cell Liberty, and sign-off reads the platform's, which is about 3.6% faster. Flat setup (+0.082 ns) is therefore the tighter figure.
