Strict antenna check on the layouts of 7a21119
==============================================

The top level holds four copies of the hardened partition ``ftic_phase``, and sign-off judges antennas with OpenROAD's ``check_antennas`` on each level's database. At the top it sees each partition only as its abstract, which has no antenna values, so a net that crosses a partition's edge is never judged whole. The top flow therefore puts an ``sg13g2_antennanp`` beside every partition input and beside every gate that a partition output drives (flow/frome_tic/grt.tcl). The kit's KLayout antenna deck does see the whole layout, but it counts any diffusion on a net as a diode, even one that only a higher metal joins, and then judges the net against Ant.e (a ratio of 20,000). A net whose driver is joined late therefore passes.

We added an own check, ``scripts/antenna_strict/antenna_strict.py``, which makes a stricter copy of the kit's deck at run time in its output folder. Every net is judged against Ant.b (a cumulative metal ratio of 200), and diffusion clears only the layers from the one at which it is joined, as 'signoff help closing' (ihp-sg13g2) describes. A gate with a ratio up to 220 may stand, any higher ratio fails, and a check that cannot run or read its report fails too. The check merges the markers of one gate input over all layers and prints, for each, the cumulative ratio at TopMetal2, the first layer over 200 and the place. Given the level's database (and the partition's), OpenROAD names the cell or macro at each place.

Runs
----

Both GDS files are the stable copies of the last routed layouts (the top of commit 7a21119 on the partition of d214b47). Each run used 2 threads.

.. list-table::
   :header-rows: 1

   * - GDS, top cell
     - Kit's deck
     - Strict deck
     - Over 220 (fail)
     - 200 to 220 (stand)
     - Worst ratio
   * - partition, ``ftic_phase``
     - no marker, 6.4 min
     - FAIL, 5.7 and 7.7 min (two runs)
     - 2
     - 4
     - 223.5
   * - top, ``frome_tic``
     - no marker, 10.7 min
     - FAIL, 10.5 min
     - 8
     - 16
     - 223.5

The top's findings are exactly the partition's, once in each of the four partitions. Not one gate on a net that crosses a partition's edge reaches 200, neither behind a partition input nor at a top gate that a partition drives, so the diodes of the top's global-route stage do their work. KLayout reports a net that lies wholly inside the partition in the partition's cell, and the check unfolds it to every placement.

From the top's report::

   FAIL: 8 antenna violations
     ratio 223.5, over 200 from Metal3, at (528.43, 603.51) um: in u_phase0: inside macro u_history.g_slice\[0\].u_sram.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist)
     ratio 223.5, over 200 from Metal3, at (528.43, 780.67) um: in u_phase0: inside macro u_history.g_slice\[1\].u_sram.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist)
   16 inputs over 200 and within 220, which may stand:
     ratio 214.3, over 200 from Metal3, at (528.43, 599.27) um: in u_phase0: inside macro u_history.g_slice\[0\].u_sram.u_macro (RM_IHPSG13_2P_256x32_c2_bm_bist)

The nets
--------

The gates behind a macro pin lie about 50 um inside the macro, so the check does not name the pin. We named the nets by hand from the partition's DEF and ``check_antennas -net NET -verbose`` on its database. All are inside the partition, in partition coordinates.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver, loads
     - Strict deck
     - OpenROAD (Metal3 cumulative)
     - Macro pin's own ratio (LEF)
     - Verdict
   * - ``net10430``
     - ``wire10496`` (buf_8 at 141, 409 um), ``A_BIST_ADDR[5]`` and ``B_BIST_ADDR[5]`` of both history macros
     - 223.5
     - 157.5
     - 65.6
     - fails
   * - ``net10456``
     - ``wire10522`` (buf_8 at 137, 420 um), ``A_BIST_ADDR[4]`` and ``B_BIST_ADDR[4]`` of both history macros
     - 214.3
     - 141.0
     - 72.9
     - stands
   * - ``net10869``
     - ``wire10935``, ``A_DIN[10]`` of kernel macro half 1
     - 207.5
     - 197.3
     - 9.8
     - stands
   * - ``net7843``
     - ``input7870``, ``hold9947/A`` (dlygate4sd3_1)
     - 200.7 (at Metal4)
     - 196.8 (at Metal4)
     - cell's Metal1, 3.9
     - stands

Cause
-----

Both BIST address nets of the history macros run from the west of the partition to the macro pins at x = 502 um. On ``net10430`` the load side (about 80 um of Metal2 between the two macros' pins and 450 um of Metal3 along y = 598 um) is joined to the driver only through a 14 um Metal4 hop near x = 51 um, and ``net10456`` has the same shape with its Metal4 near x = 121 and 152 um. While Metal2 and Metal3 are etched, the load side has no diffusion on it, so its whole Metal2 and Metal3 area counts against the four macro gates.

OpenROAD counts that routed metal exactly as the deck does (Metal3 partial ratio 117.22 in both), but it leaves out the metal inside the macro between each pin and its gate. The SRAM LEFs give it per pin, as ``ANTENNAPARTIALMETALAREA`` and ``ANTENNAMAXAREACAR`` on Metal2 (12.99 um2 and 65.6 for ``B_BIST_ADDR[5]``), while ``check_antennas`` reads a Metal2 partial ratio of 40.31, which is the routed Metal2 alone. The deck reads 105.34 on Metal2, which is those 40.3 plus the macro's own 65. The partition flow's antenna repair (flow/ftic_phase/grt.tcl and the rounds in flow/route.tcl and flow/eco.tcl) therefore saw 157.5 and 141.0 against the limit of 200 and added no diode. The kernel data net and the hold buffer's input differ from OpenROAD by the same kind of internal metal (9.8 in the macro, 3.9 of Metal1 in the cell).

The macros' own ratios reach 82.4 on the dual-port history macro and 70.2 on the kernel macros, so any SRAM input net that OpenROAD reads above about 118 can fail in the layout.

Proposed fix
------------

The fix belongs in the partition flow, where the SRAM pins are routed. We did not change the flow.

- Give the partition's OpenROAD stages a run-time copy of each SRAM LEF in which every input pin's ``ANTENNAGATEAREA`` is scaled by (200 - ``ANTENNAMAXAREACAR``) / 200. OpenROAD's ratio then passes 200 when the routed ratio and the macro's own ratio together do (exactly for one macro pin on a net, closely for several), so ``repair_antennas`` adds a diode where the layout needs one and nowhere else. The copy would be written by flow/common.tcl into the level's build folder in place of the kit's SRAM LEFs in ``sram_lefs``, and the GDS stream would keep the kit's files.
- A blunter alternative is ``repair_antennas ... -ratio_margin 42`` in the partition's global-route stage and route rounds. It covers the worst macro ratio (82.4) but repairs every net above 116, macro or not, which costs diodes and router passes across the whole partition.

Either change takes a new global route and detailed route of the partition, then new views and a new top. The top's own diodes need no change.

Bad input
---------

``tests/cases/own_checks/antenna_strict/make_bad.py`` draws a small layout at run time with KLayout's Python, from the kit's ``sg13g2_inv_1`` and ``sg13g2_antennanp``. Each inverter input gets a 400 um Metal2 wire (ratio 496.7), except where noted.

.. list-table::
   :header-rows: 1

   * - Input (x in um)
     - Kit's deck
     - Strict check
   * - no diffusion on the net (0.72)
     - fails
     - fails
   * - driver joined only on Metal3 (20.72)
     - passes
     - fails
   * - antennanp on the Metal2 wire (40.72)
     - passes
     - passes
   * - 169 um wire, ratio 210.1 (60.72)
     - marker
     - stands
   * - input at the edge of a block placed twice, wire and driver at the top, driver on Metal3 (80.72, 100.72)
     - passes
     - fails
   * - wire wholly inside that block (85.72, 105.72)
     - fails
     - fails

The check failed with 6 violations, exactly the six expected (``tests/cases/own_checks/antenna_strict/expected``). The three inputs that the kit's deck passes are the case this check is for.

Pin datatypes
-------------

The deck reads metal only on datatype 0. In the top's GDS, which holds the partition's cells as well, every pin shape (datatype 2) of every cell, the partition's own pins included, lies on drawn metal of the same layer, so no connection is lost to the pin datatype.

Not checked
-----------

- The strict deck judges the via rules (Ant.d, limit 20) without a diode too. No via marker came up.
- Names come from the nearest input pin of a standard cell, which is right for the one-input cells seen here. Inside a macro the check gives no pin.
- The top's layout is the stable copy of 7a21119, not the one being rebuilt now.
- The targets ``check-antenna-strict`` (the top's GDS) and ``check-antenna-strict-bad`` are not in checks.mk yet, so neither runs in ``make signoff``.
