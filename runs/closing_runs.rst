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
