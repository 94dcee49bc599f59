Partition clock trunk and regions
=================================

This record covers the partition's clock rework of commit 0278317 and the ECO changes that followed (8199b1b to the closing commit). All runs are ``make phase`` or its clock-tree and global-route stages on 8 threads, from the placement that every run since commit 1a2d0db shares.

What was read first
-------------------

The clock pin sits in the middle of the south edge, under the lower kernel macro. The tree builder roots its H-tree at the centre of the sinks, which lies inside the SRAM column, so the root buffer came out in the kernel channel at (496, 257) um. The ``clk`` net ran from the pin round the kernel macro to it, 1,085 um for 270 um, and the first two branch points sat at the ends of the same channel. Every later branch point fell on a macro and was legalised to the nearest free row, so the wires between them circled the column through the side strips. Placement parasitics see none of this, which is why the trim needed about 900 buffers on the global route and why insertion came out at 2.6 to 2.9 ns there.

The registers ring the column (placed database, 2,074 registers and gates): 625 in the datapath north of it, 489 in the east strip, 228 in the west strip, 348 in the south band, 123 in the two channels and 261 beside the narrower macros.

What changed
------------

- **Trunk from the pin.** A root buffer at the clock pin drives two runs of ``sg13g2_buf_16``, one west and one east along the south band, each turning north up its side strip to the datapath. Buffers stand at most 600 um apart, since a buffer stage costs about 0.13 ns at the slow corner and 600 um of wire about 0.05 ns.
- **Regions and taps.** Every sink belongs to one of ten regions that hold no macro: the south band, the datapath and the lower and upper halves of each strip, each split at the partition's axis, and the two channels. Each region gets a tap buffer at the centre of its sinks, fed from the nearest trunk buffer, and the tree builder serves each region from its tap (``-clk_nets``). The pin stays where the top's trunk meets it, as the trunk reaches the strips along the south band without circling a macro.
- **Tap balance.** The regions' mean arrivals are read on a fresh global route, and buffers go in front of every tap that is early by more than 0.1 ns, then the route is made again, up to three times. The leaf trim runs after that, as before.
- **Clones within one region and 60 um.** The clock-gate clones were split only by count. A clone of the history read gate drove six registers spread along the history channel with 1.01 ns of slew. Clones now keep to one region and to 60 um across (235 clones).
- **SRAM inputs.** Every macro input net whose driver lies over 100 um from the pin gets a buffer outside the pin edge (156 nets), as the read side already had.
- **Top.** The top's clock gates are cloned the same way (67 clones on the 7a21119 placement), so that no gate's tree has a root buffer with 16 sinks.

Judged at the clock-tree stage and on the global route
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - d214b47 (tree builder's H-tree)
     - 0278317 (trunk and regions)
   * - Clock insertion and skew, global route, slow (ns)
     - 2.95 and 0.96 at the first trim pass, 2.80 and 0.70 after it
     - 1.76 and 0.43 (registers 1.52 to 1.79)
   * - Tap delay buffers and trim buffers
     - none and 907
     - 20 and 123
   * - Setup at global route, slow (ns)
     - -0.149 (total -0.387)
     - -0.191 (total -0.284)
   * - Design area at global route (um2, macros included)
     - 690,287
     - 667,725

The first variant of the trunk (buffers 200 um apart, clones split by count only) read 2.85 ns of insertion on the global route, with the late tail on one history clone at 1.01 ns of slew, and trimmed 987 buffers. Wider buffer spacing and clones within 60 um took it to the figures above.

Routed on the new tree (0278317 and 8199b1b)
--------------------------------------------

The partition went on to GDS with the ECO of 8199b1b. Extraction after detailed route read setup -0.267 ns at the slow corner, against -0.566 ns on the old tree, and the slow clock came out at 1.87 ns of insertion and 0.40 ns of skew (SRAM clock pins included), with the registers balanced within 0.3 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - Hold (ns)
   * - route, extracted
     - -0.267
     - -0.033
   * - first ECO round, after repair (estimated)
     - +0.051
     - -0.120
   * - first ECO round, extracted
     - -0.129
     - -0.112
   * - second ECO round, after repair
     - +0.056
     - -0.112
   * - second ECO round, extracted
     - -0.301
     - -0.082
   * - third ECO round, after repair
     - +0.022
     - -0.082
   * - final, extracted
     - -0.483
     - -0.038 (fast)

Why the ECO rounds diverge
--------------------------

Each round read the extracted parasitics, repaired setup to its margin and then found the next extraction 0.18 to 0.50 ns worse. Two causes were found by replaying the last round on the database of its predecessor:

- **A fanout buffer of the smallest size.** The antenna repair of the second round hung six diodes on the net from ``upd_w_out_data[37]`` across the SRAM column to its west-edge output buffer, which took its fanout over 8. The third round's ``repair_design`` split the net with an ``sg13g2_buf_1`` next to the driver, which came to drive 1,200 um of routed wire with 1.43 ns of slew, and the path read -0.483 ns. With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, the resizer took a delay cell as the next smallest buffer (-0.963 ns), so the ECO now bars the delay cells as well until hold repair.
- **Resized nets are estimated.** A net whose driver is resized loses its extracted parasitics, and the resizer estimates it from placement, which reads a wire round the column as a straight one. The kernel MAC paths read +0.02 ns after repair and -0.32 ns extracted. The ECO rounds of the partition now repair setup to a margin of 0.30 ns, and the replay then read -0.21 ns.

The replays also showed that a second hold delay cell in the same round on the wrap feedthrough's capture registers (``neighbours``) costs them their setup (-0.21 ns), so each round still adds one cell at most.

The setup repair on the top
---------------------------

The top's last round of 7a21119 stopped its setup repair with RSZ-0074 and went on without it. The net was ``_00585_``, driven by ``_05689_`` in the south band at the east end. Its load ``hold5591`` has its A pin at y 35.43 to 36.10 um, across the gcell edge at 36.0 um: the global route reaches the pin from the lower gcell, and the resizer looks for it in the upper one. Neither a fresh global route, nor placement as the parasitics source, nor holding the net out of repair took the error away, since the next net (``net4833``, driven by an earlier rebuffer cell) failed in the same way, and the repair without an incremental route crashed. The ECO now runs the setup repair again by sizing and pin swaps alone when RSZ-0074 stops it, and logs the net. On the replayed round this took setup from -0.494 ns to -0.046 ns, where the skipped repair had left -0.146 ns.
