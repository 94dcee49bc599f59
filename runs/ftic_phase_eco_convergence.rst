Partition ECO rounds: why they diverged
======================================

The partition is repaired after detailed routing in three ECO rounds (flow/eco.tcl), each on the extracted parasitics of the round before. Up to commit 6e7845d every round read a repair of a few tens of picoseconds of positive slack, and the next extraction read 0.3 to 0.6 ns worse:

.. list-table::
   :header-rows: 1

   * - Run
     - Round
     - Start, extracted (ns)
     - After repair, as the round reads it (ns)
     - Nets rerouted
     - Round time
   * - 25857b7 (release 1.0)
     - 1, 2, 3
     - -0.311, -0.568, -0.246
     - +0.071, +0.261, +0.068
     - 655, 1,803, 719
     - not kept
   * - 6e7845d (closing3)
     - 1, 2, 3
     - -0.675, -0.528, -0.534
     - +0.122, +0.112, +0.073
     - 1,997, 1,340, 815
     - 36 min, 37 min, stopped
   * - 39c7a85 (closing4)
     - 1, 2, 3
     - -0.675, -0.166, -0.186
     - +0.010, +0.014, +0.021
     - 311, then none
     - 5.4 min, 4.5 min, 3.2 min

The final extraction of 25857b7 read -0.348 ns and that of 39c7a85 -0.210 ns in the flow's own timing (kit Liberty). The first round of 39c7a85 starts from the same routed database as 6e7845d, since no stage before the ECO changed.

Causes
------

One round of the release run (``eco_second`` to ``eco``) was replayed in a scratch copy, and its worst paths were compared net by net and cell by cell with the next extraction.

- The ECO session read only the SPEF, with no parasitics estimate underneath. The resizer then reported EST-0027 and took every net that a repair split or rejoined as a wire load model with no wire: 29 nets after pin swaps at 0 fF against 0.7 to 4.8 fF extracted, 60 nets with part of their network missing (293 fF in all), and every new net at 0 fF. On ``u_kernel_mac.high_partial[66]`` the round read +0.317 ns, of which 0.28 ns went again when the old extraction was put back. The hold cells of the wrap feedthrough were sized with no wire on their outputs and carried 4 to 12, 9 to 19 and 7 to 19 fF once extracted.
- Legalising the new and resized cells moved 266 cells that no repair had touched, by a median of 4.8 um and up to 96 um, and 534 of the 651 rerouted nets were rerouted only for those moves. Their capacitance grew with the move: a median of 1.01 times under 2 um, 1.21 times at 10 to 25 um and 1.52 times beyond 25 um. None of the 33 cells on ``high_partial[66]``'s final path was resized, but six moved by 3.4 to 21 um, and their ten rerouted nets cost the endpoint 0.38 ns.
- Nets whose driver was only resized kept their extracted parasitics (37 of 37). The old comment in flow/eco.tcl said otherwise and was corrected.

Fix
---

- 39c7a85: the ECO session estimates parasitics from placement before it reads the SPEF, so that extracted nets keep their extraction and edited nets get an estimate. Unchanged cells are locked while the new and resized ones are legalised, and unlocked after. In the replay 26 existing cells moved, against 266, and the first round rerouted 311 nets, against 1,997.
- 8afc40c: hold leftovers get up to three mend buffers each, while setup keeps 0.25 ns of room. At 39c7a85 the last round left ``neighbours[4]`` at -0.078 ns of hold with 0.54 ns of setup slack (sign-off read -0.046 ns).
- 8a7760f: the top's ECO leaves the estimate out. With it, setup repair at the top stopped with GRT-0703 in the first round of both top runs (39c7a85 and 1b87e3a), and the fallback repair by sizing stopped with it again. The top of 25857b7, without the estimate, never met GRT-0703.

The remaining gap between a round's repair and the next extraction is about 0.2 ns (+0.010 read, -0.166 extracted in the first round of 39c7a85). It was not measured further. The estimate reads about 0.80 of the extracted slow capacitance on rerouted nets (median over 581 nets), which is one part of it.
