Release 2.0
===========

Release 2.0 is closing11: ``make signoff NUM_CORES=8 SIGNOFF_RECORD=--record`` in a fresh clone of commit 4a6698e, built from an empty build folder in 93 minutes (runs/closing_runs.rst, "Sixth closing run"). Both levels are signed off. The release bars were then run on the same databases with ``signoff run signoff/NAME.toml --release``, which took 5 minutes for each level.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Record run
     - Release run
   * - ``ftic_phase``
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed (``record`` within 2% of runs/signoff.csv)
   * - ``frome_tic``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed (``record`` within 2% of runs/signoff.csv)

``lock`` was not applicable in either run, since the clone stands outside the project's checkout. It is compared in CI. The release runs list no ``[[fault]]``. Sign-off notes that the kit's extra DRC rules were not run, because each level has over 10,000 cells, and that density was not checked. The partition's DRC, LVS and routing are judged at the partition, and the top reads each copy as a black box that passed there.

Main figures
------------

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
   * - Clock-pin slew, typical corner
     - 122.5 ps
     - 115.6 ps
   * - Port skew
     - 0.276 ns
     - 0.185 ns
   * - Static IR drop (worst rail)
     - 0.057%
     - 0.46%
   * - Power on the workload
     - 38.7 mW
     - 168.4 mW (four partitions included)
   * - Standard-cell area
     - 356,267 um2
     - 186,901 um2
   * - Mutants caught
     - 28 of 30
     - 26 of 30

Own checks on the release databases, all in the same run:

- Floorplan: PASS (52.5%). Scan shift: PASS, every chain shifts its recorded length. Four-state reset: PASS.
- Strict antenna check of the top's GDS: PASS. Four inputs read 200.6 (``out_e_out[17]`` in each partition), which may stand, and none is over 220.
- Flat timing across both levels, every driver annotated (105,143): PASS in ``func``, ``scan_shift`` and ``mbist`` at the slow and fast corners. Setup is +0.082 ns and hold +0.047 ns.
- Clock insertion and skew across both levels: PASS. Insertion is 3.683 ns and skew 0.710 ns at the slow corner, and 1.591 and 0.341 ns at the fast one.
- Each check's bad input failed as it must.

What it contains
----------------

- Both levels' GDS (the top with the four partitions merged), DRC and LVS clean in sign-off.
- The hand-off views, made by ``make handoff`` from the release databases and read back once (runs/handoff_views.rst).
- The integration notes, the bus plan, the port budgets and the plan, each as of this commit.

The hand-off views inherit the weaknesses listed in the hand-off record. The partition's and the top's timing views leave out the 5% OCV inside the block, so the chip must add margin or time the block from its netlists and SPEF, which are handed off too. Nothing of the release was checked on silicon or by a chip-level flow.
