FROME-TIC integration notes
===========================

FROME-TIC removes the interleave spurs of the four-phase 533 MS/s converter. It takes the four 14-bit sub-ADC words of every 133 MHz cycle on its north edge and returns the corrected 64-bit vector 12 cycles later on its east edge, where it also takes the words of the slow reference ADC that adapt its kernels. The chip receives it as one hardened block, ``frome_tic``, in IHP SG13G2. Its GDS holds the four copies of the partition ``ftic_phase`` with their 16 SRAM macros. The register port (a 25 MHz request/acknowledge handshake), scan and memory BIST are on the south edge. Ports, registers and bus formats are defined in "FROME-TIC interface", and the design in "FROME-TIC plan".

Unless a row says otherwise, every figure below was measured on the layout of closing11, the fresh ``make signoff`` of commit 4a6698e, and each names its run. Both levels passed sign-off in closing11 (see "Open items").

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Outline
     - 4430.4 x 1107.54 um, origin at the south-west corner
     - final DEF, closing11, 4a6698e
   * - Partitions
     - four ``ftic_phase`` of 1012.8 x 967.68 um, orientation N, lower left corners at x = 24.96, 1078.08, 2131.2 and 3184.32 um, all at y = 103.78 um
     - final DEF, closing11, 4a6698e
   * - Signal pins
     - 242 on the north, east and south edges, none on the west edge
     - final DEF, closing11, 4a6698e

The pins below are read from the final DEF of closing11. The floorplan and pin scripts are unchanged since release 1.0, and no pin has moved. Every signal pin is 0.2 um wide and reaches 0.8 um into the outline. Bits are placed in ascending order from west to east on the north and south edges, and from south to north on the east edge. The south edge holds its pins in alphabetical order. Spans are given between pin centres, and the pitch alternates between the two values because the pins sit on the routing tracks.

.. list-table::
   :header-rows: 1

   * - Pins
     - Dir
     - Count
     - Edge, layer
     - Span (um)
     - Pitch (um)
   * - ``adc0_data[13:0]``
     - in
     - 14
     - north, Metal2
     - x 505.44 to 557.28
     - 3.84, 4.32
   * - ``adc1_data[13:0]``
     - in
     - 14
     - north, Metal2
     - x 1558.56 to 1610.40
     - 3.84, 4.32
   * - ``adc2_data[13:0]``
     - in
     - 14
     - north, Metal2
     - x 2611.68 to 2663.52
     - 3.84, 4.32
   * - ``adc3_data[13:0]``
     - in
     - 14
     - north, Metal2
     - x 3664.80 to 3716.64
     - 3.84, 4.32
   * - ``clk``
     - in
     - 1
     - north, Metal2
     - x 2111.04
     -
   * - ``out_data[63:0]``, ``out_valid``
     - out
     - 65
     - east, Metal3
     - y 17.22 to 865.20
     - 13.02, 13.44
   * - ``ref_data[15:0]``, ``ref_valid``
     - in
     - 17
     - east, Metal3
     - y 878.64 to 1090.32
     - 13.02, 13.44
   * - ``mbist_done``, ``mbist_fail``, ``mbist_mode``
     - out, out, in
     - 3
     - south, Metal2
     - x 1807.20 to 1823.04
     - 7.68, 8.16
   * - ``reg_ack``
     - out
     - 1
     - south, Metal2
     - x 1831.20
     -
   * - ``reg_addr[15:0]``
     - in
     - 16
     - south, Metal2
     - x 1839.36 to 1959.36
     - 7.68, 8.16
   * - ``reg_clk``
     - in
     - 1
     - south, Metal2
     - x 1967.04
     -
   * - ``reg_rdata[31:0]``
     - out
     - 32
     - south, Metal2
     - x 1975.20 to 2223.36
     - 7.68, 8.16
   * - ``reg_req``, ``reg_rst_n``
     - in
     - 2
     - south, Metal2
     - x 2231.04 to 2239.20
     - 8.16
   * - ``reg_wdata[31:0]``
     - in
     - 32
     - south, Metal2
     - x 2247.36 to 2495.04
     - 7.68, 8.16
   * - ``reg_we``, ``rst_n``, ``scan_en``
     - in
     - 3
     - south, Metal2
     - x 2503.20 to 2519.04
     - 7.68, 8.16
   * - ``scan_in[5:0]``
     - in
     - 6
     - south, Metal2
     - x 2527.20 to 2567.04
     - 7.68, 8.16
   * - ``scan_out[5:0]``
     - out
     - 6
     - south, Metal2
     - x 2575.20 to 2615.04
     - 7.68, 8.16
   * - ``test_mode``
     - in
     - 1
     - south, Metal2
     - x 2623.20
     -

Each group of sub-ADC pins lies straight above the ``adc_data`` pins of its partition, with its port buffers in the north band below. Every input pin drives the gate of one cell (two for ``reg_clk``), as read from the final netlist of closing11. Most are ``sg13g2_buf_4``. ``ref_data``, ``reg_we``, 20 of the 32 ``reg_wdata`` bits, 2 of the 16 ``reg_addr`` bits, ``scan_in[4]`` and ``scan_in[5]`` drive hold delay cells (``sg13g2_dlygate4sd3_1``), ``scan_in[0]`` to ``scan_in[3]`` drive ``sg13g2_buf_8``, ``clk`` and ``reg_clk`` drive ``sg13g2_buf_16``, and the smallest gates are the ``sg13g2_buf_1`` behind ``ref_valid`` and ``scan_en``. Every output pin is driven by an ``sg13g2_buf_4``. ``scan_in[0]`` and ``scan_in[1]`` are the only pins with an antenna diode (``sg13g2_antennanp``).

Routing over the block
----------------------

The partitions route their signals on Metal1 to Metal5 and carry their supply straps on TopMetal1. The top routes its own signals on Metal1 to TopMetal1, in the bands and channels around the partitions and never across them, and uses TopMetal2 for its supply straps alone. The block's abstract therefore blocks Metal1 to TopMetal2 over the whole outline. Since TopMetal2 is the kit's top metal, nothing is free above the block. Chip nets must go round it and reach each pin from outside the outline on the pin's own layer.

The abstract carries no antenna figures. The chip's antenna check must therefore judge each net that ends at one of our inputs against the gate that the netlist gives at that pin, with no diode.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, which also feeds the SRAM arrays. Its pins are the TopMetal2 straps, each with a 2 x 10 um pin shape at its west and east end.

.. list-table::
   :header-rows: 1

   * - Straps
     - Width, pitch
     - Nets, positions
     - Extent
   * - TopMetal2, horizontal
     - 10 um, one strap every 40 um with the nets alternating
     - 14 ``VSS`` at y = 43.78 to 1083.78 um, 13 ``VDD`` at y = 83.78 to 1043.78 um (centres)
     - the whole width, over the partitions too
   * - TopMetal2, horizontal
     - 2.5 um
     - ``VDD`` at y = 1098.0 um
     - over the north band, x = 4.8 to 4227.8 um, broken between 2105 and 2107 um
   * - TopMetal1, vertical
     - 4 um at 50.4 um
     - both
     - the top's own regions, joined to TopMetal2
   * - Metal1 rails
     - 0.44 um
     - both
     - the top's own rows
   * - Partition grid
     - TopMetal1 4 um at 50.4 um, Metal5 1.8 um at 25.2 um over the SRAMs
     - both
     - joined to the TopMetal2 straps above

The chip grid must join every TopMetal2 strap at both ends, at the west edge (x = 0) and at the east edge (x = 4430.4 um). No strap can be fed from above, and our IR analysis fed each strap 10 um inside those two edges and nowhere else. A strap fed at one end only raises the drop above the figures below.

The plan ("Power") gives 1.5% of the 3% static drop per rail to each level, which leaves nothing for the chip grid. The share below is therefore what the measured drops leave, and it moves with every new layout.

.. list-table::
   :header-rows: 1

   * - Static drop, workload power
     - ``VDD``
     - ``VSS``
     - Run, commit
   * - Top level, fed at the strap ends
     - 0.413%
     - 0.457%
     - sign-off of the top, closing11, 4a6698e
   * - Partition
     - 0.047%
     - 0.057%
     - sign-off of the partition, closing11, 4a6698e
   * - Left to the chip grid of the 3%
     - 2.54%
     - 2.49%
     - the two rows above
   * - Power of the whole block on the workload
     - 168.4 mW, each partition at the 38.7 mW of its own sign-off
     -
     - sign-off of the top, closing11, 4a6698e

Clock
-----

``clk`` enters on Metal2 in the channel between partitions 1 and 2, and drives an ``sg13g2_buf_16`` 30 um inside the north edge. The trunk runs down that channel to the south band. From there an H of equal buffers and wire reaches the four partitions' clock pins, in the middle of their south edges, and a branch with its own tree reaches the top's registers, which the flow balances against the partitions' registers. ``reg_clk`` has a tree of its own in the south band. The plan ("Clocking") caps the insertion at 5.1 ns and the skew at 0.8 ns, over every register and SRAM clock pin of both levels.

Arrivals are the late arrival of the rising edge after the ``clk`` pin, on the databases of ac7be75, whose partition is the one built at e443f09, extracted with the flow's SPEF of both levels, every driver annotated, with the 5% OCV of the constraints. The first three rows come from the clock-tree report among the own checks. The arrival rows below them come from a flat arrival session on the same netlists and SPEF, which reads the func constraints and uses the clock arrival code of that report (runs/repeatable_flow.rst, "Integration figures"). The SRAM rows count the functional and BIST clock pins of the 16 macros, and the register rows leave out the 302 spare registers, whose clock pins are tied low. The two references come from ``make handoff``, and the port skew comes from sign-off, which extracts afresh.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (ns)
     - Fast (ns)
     - Run, commit
   * - Insertion at the latest sink, both levels
     - 3.443 (``u_lms.low_part[24]``)
     - 1.607 (``u_lms.low_part[24]``)
     - clock-tree report, ac7be75
   * - Skew across both levels
     - 0.631
     - 0.368
     - the same run
   * - Earliest sink (a register of the top)
     - 2.812 (``u_mbist.port_b``)
     - 1.239 (``u_regfile.u_request_sync.first``)
     - the same run
   * - SRAM clock pins (48)
     - 2.875 to 2.974, mean 2.930
     - 1.275 to 1.305, mean 1.290
     - flat arrival session, ac7be75
   * - Registers of the partitions (8,220)
     - 3.068 to 3.337, mean 3.184
     - 1.341 to 1.455, mean 1.398
     - the same session
   * - Registers of the top (1,008)
     - 2.812 to 3.443, mean 3.032
     - 1.239 to 1.607, mean 1.364
     - the same session
   * - Registers that capture ``adc0_data`` to ``adc3_data`` (56)
     - 3.197 to 3.234
     - 1.409 to 1.438
     - the same session
   * - Registers that launch ``out_data`` and ``out_valid`` (65)
     - 2.946 to 3.089
     - 1.330 to 1.410
     - the same session
   * - Registers that capture ``ref_data`` and ``ref_valid`` (35)
     - 2.889 to 3.277
     - 1.298 to 1.531
     - the same session
   * - Reference of the ``clk`` port budgets: the late arrival at the top register that ``at_mean_arrival`` chooses
     - 3.032 (``u_lms.half_high[18]``)
     - 1.363 (``read_data[29]``)
     - ``make handoff``, ac7be75, partitions as their timing views
   * - Reference of the ``reg_clk`` port budgets, chosen in the same way among its 91 registers
     - 1.307 (``u_reg_reset_sync.first``)
     - 0.511 (``reg_rdata[7]``)
     - the same run
   * - Port skew of ``clk``, the farthest port register from its level's mean (limit 0.5)
     - 0.141 in the partition, 0.234 at the top
     - 0.049 and 0.159
     - sign-off of each level (partition at e443f09, top at ac7be75)

The sub-ADC output registers, the receiver of ``out_data`` and the reference ADC are clocked by the converter's own tree. Every port budget of the block counts from the mean clock arrival at the top's own registers of the port's clock, and not from the ``clk`` pin (the constraints use the sign-off helper ``at_mean_arrival``). If the converter's tree delivers the clock to its registers at our reference arrival, measured from the point where the two trees part, each budget below is a plain share of the cycle between two registers, and our insertion does not shorten it. A converter register clocked earlier than our reference gains that difference in setup margin on a sub-ADC word and loses it in hold margin, and for ``out_data`` the reverse holds at the receiver. The chip team should therefore balance the converter's tree to the reference rows of the table at each corner. The insertion cap is what keeps our reference close to a tree of the converter's size.

Note that the sub-ADC words are captured inside the partitions, which the extracted layout clocks later than the reference of the ``clk`` budgets (3.197 to 3.234 ns against 3.032 ns at the slow corner). This adds to the setup margin of those inputs and takes from their hold margin. Their hold check at the top uses the partitions' timing views and is met in the sign-off of the top and in the flat timing of ac7be75. The flat session's mean over the top's registers is within 1 ps of the reference at both corners (3.032 and 1.364 ns against 3.032 and 1.363 ns).

Port budgets
------------

Each entry gives the ``-max`` and ``-min`` delay in ns outside the block, counted from the reference arrival of the port's clock (see "Clock"), as in the constraints of each mode. The hand-off SDC files state the same budgets as numbers after the clock pin for each corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Clock
     - func
     - mbist
     - scan_shift
   * - ``adc0_data`` to ``adc3_data``
     - 56 in
     - ``clk``
     - 3.4 / 0.0
     - 3.4 / 0.0
     - 20.0 / 0.0
   * - ``ref_data``, ``ref_valid``
     - 17 in
     - ``clk``
     - 3.75 / 0.0
     - 3.75 / 0.0
     - 20.0 / 0.0
   * - ``out_data``, ``out_valid``
     - 65 out
     - ``clk``
     - 3.0 / 0.0
     - 3.0 / 0.0
     - 20.0 / 0.0
   * - ``scan_in[4:0]``
     - 5 in
     - ``clk``
     - 3.75 / 0.0
     - 3.75 / 0.0
     - 20.0 / 0.0
   * - ``scan_out[4:0]``, ``mbist_done``, ``mbist_fail``
     - 7 out
     - ``clk``
     - 3.75 / 0.0
     - 3.75 / 0.0
     - 20.0 / 0.0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``scan_in[5]``
     - 51 in
     - ``reg_clk``
     - 20.0 / 0.0
     - 20.0 / 0.0
     - 20.0 / 0.0
   * - ``reg_ack``, ``reg_rdata``, ``scan_out[5]``
     - 34 out
     - ``reg_clk``
     - 20.0 / 0.0
     - 20.0 / 0.0
     - 20.0 / 0.0
   * - ``rst_n``, ``reg_rst_n``
     - 2 in
     - none
     - 7.5 from the pin, hold not checked
     - 7.5 from the pin, hold not checked
     - 7.5 from the pin, hold not checked
   * - ``mbist_mode``
     - 1 in
     - none
     - 7.5 from the pin, hold not checked
     - held at 1
     - held at 0
   * - ``test_mode``, ``scan_en``
     - 2 in
     - none
     - held at 0
     - held at 0
     - held at 1
   * - ``clk``, ``reg_clk`` periods
     - 2 in
     -
     - 7.5 and 40 ns
     - 7.5 and 40 ns
     - 40 and 40 ns

In every mode the setup uncertainty is 0.25 ns and the hold uncertainty 0.05 ns, with a 5% OCV derate on cells and nets. Inputs are driven by an ``sg13g2_buf_2`` and outputs load 20 fF. ``clk`` and ``reg_clk`` are asynchronous, and every path between them ends at a synchronizer or at a register that the handshake qualifies. Those paths are bounded to 7.5 ns without clock latency, with no hold check.

Resets and first access
-----------------------

Both resets are low active, asserted asynchronously and released through a two-stage synchronizer in their own domain. Each must be held low for at least one full cycle of its clock. In ``test_mode`` the synchronizers are bypassed. "FROME-TIC interface" ("Resets") gives the full behaviour.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
     - First access after the release
   * - ``rst_n`` alone
     - Every ``clk`` register returns to its reset value, and ``out_valid`` falls at once. The kernel bank and the history keep their contents, but a bank or history write that meets the assertion can be lost or damage the one word being written. The active kernel is zero, so the output is the uncorrected sample until a kernel is loaded
     - Sub-ADC words are taken from cycle 0, which ends with the third rising edge of ``clk`` after ``rst_n`` rises (the first in ``test_mode``), and ``out_valid`` rises in cycle 13. Reference words are ignored until the synchronizer has released. The ``clk`` side takes register requests from cycle 32. One made during the reset or before cycle 32 waits without ``reg_ack`` and is then performed. The LMS engine adapts only after the host has written ``KERNEL_INDEX``
   * - ``reg_rst_n`` alone
     - The register port front end returns to idle and ``reg_ack`` falls. An access that the ``clk`` side has already started completes there as the host sent it, and its acknowledge is discarded. The sample path is not disturbed
     - A request raised in the first ``reg_clk`` cycle after the release is accepted normally, since the host holds it until ``reg_ack``. If the ``clk`` side is still completing the abandoned access, the new one waits there until it has finished
   * - both
     - As each alone
     - As each alone

Scan
----

The block is fully scanned, with clock gates held open through ``scan_en``. In shift, ``test_mode`` and ``scan_en`` are high, ``mbist_mode`` is low and both clock ports shift at 40 ns. ``test_mode`` also passes ``rst_n`` and ``reg_rst_n`` straight to the registers, so both must stay high through shift and capture unless a reset is wanted. Every chain stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Contents
     - Flops
     - Run, commit
   * - 0, 1, 2
     - ``clk``
     - chain k of partitions 0, 1, 2 and 3 in that order
     - 2,056 each (4 x 514)
     - ``check-scan-shift``, closing11, 4a6698e
   * - 3
     - ``clk``
     - chain 3 of partitions 0 to 3
     - 2,048 (4 x 512)
     - ``check-scan-shift``, closing11, 4a6698e
   * - 4
     - ``clk``
     - the top's own ``clk`` registers
     - 990
     - ``check-scan-shift``, closing11, 4a6698e
   * - 5
     - ``reg_clk``
     - the register port front end
     - 94
     - ``check-scan-shift``, closing11, 4a6698e

A load takes as many shift cycles as the longest chain has flops. Every chain shifted end to end in simulation of the final netlists. The shift timing is met at both levels, with +1.489 ns of setup and +0.071 ns of hold in the partition and +1.646 ns and +0.069 ns at the top (sign-off, closing11, 4a6698e).

Memory BIST
-----------

March C- runs on all 16 macros at once, port A of every macro and then port B of the history macros, with 2,560 operations on each port. The plan ("Memory BIST") gives the sequence.

.. list-table::
   :header-rows: 1

   * - Item
     - Behaviour
   * - Entry
     - ``mbist_mode`` rises and stays high, with ``rst_n`` released and ``test_mode`` and ``scan_en`` low. A release of ``rst_n`` with ``mbist_mode`` high starts a run in the same way. The pin has its own synchronizer
   * - Run time
     - ``mbist_done`` rises on the 5,148th rising edge of ``clk``, counting the first edge that samples ``mbist_mode`` high as the first, about 38.6 us at 7.5 ns (counted from the RTL of ``ftic_mbist`` at 0d9fc92)
   * - Done and fail
     - ``mbist_fail`` is set with ``mbist_done`` if any macro failed, and is valid while ``mbist_done`` is high. ``STATUS[2]``, ``STATUS[3]`` and ``MBIST_FAIL`` (bit 4p+k for macro k of partition p) give the same over the register port
   * - Exit
     - Lowering ``mbist_mode`` clears ``mbist_done``, turns the macros' BIST enable off and then resumes functional access, a few cycles after the synchronizer sees the fall
   * - Stopped run
     - Lowering ``mbist_mode`` during a run takes the same exit. ``MBIST_FAIL`` keeps the result of the last completed run
   * - Reset during a run
     - ``rst_n`` stops the operations at once, and BIST_EN falls two or three edges of ``clk`` later, with no operation in the cycle before or after. The macros are left as by a stopped run
   * - During and after a run
     - The sample path and ``out_valid`` keep running, host accesses to the bank, history and active kernel are refused and set ``STATUS[4]``, and the LMS engine drops every reference word. BIST overwrites the kernel bank and the history, so the host must reload the kernel sets and write ``KERNEL_INDEX`` before adaptation resumes

Hand-off views
--------------

``make handoff`` (handoff.mk) writes the views of both levels from their final databases into build/handoff, and reads each one back in a plain session. ``HANDOFF_PHASE_DIR`` and ``HANDOFF_TOP_DIR`` point it at a saved layout. ``make handoff-bad`` checks that broken copies fail the same read-backs. The run record "Hand-off views of both levels" describes the run of release 2.1 on the layout of closing11, in which all 26 read-backs passed with no warning and every broken copy failed.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
   * - ``final.gds``
     - copied from the flow, with the four partitions merged into the top
   * - ``frome_tic.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the top's final database
   * - ``frome_tic_{slow,typ,fast}_late.lib``, ``frome_tic_{slow,typ,fast}_early.lib``
     - ``write_timing_model``, one corner a session, on the flat netlists of both levels with their SPEF, the derates in every delay
   * - ``final.v``, ``final_{slow,typ,fast}.spef``
     - copied from the flow and its own extraction
   * - ``frome_tic.MODE.CORNER.sdc``
     - the constraints of each mode, with each port delay resolved to a number after the clock pin for that corner and layout, clocks propagated
   * - ``ftic_phase`` views
     - the same set for the partition, for timing the block from its netlists

A chip session reads the two views of a corner as a min/max pair and leaves them underated, because they carry the block's 5% OCV already:

.. code-block:: tcl

   read_liberty -max frome_tic_slow_late.lib
   read_liberty -min frome_tic_slow_early.lib
   set views [get_lib_cells {frome_tic_slow_late/frome_tic frome_tic_slow_early/frome_tic}]
   set_timing_derate -early 1.0 -cell_delay $views
   set_timing_derate -late 1.0 -cell_delay $views

Read so under the hand-off SDC of the corner, no port of either level reads more than 2.7 ps more setup or hold slack through the views than through the netlists with their SPEF, at any of the three corners. The pin ``clk`` of ``frome_tic`` gives as ``min_clock_tree_path`` and ``max_clock_tree_path`` the earliest and latest arrival at every register and SRAM of both levels after the pin, with the derates (2.603 and 3.630 ns slow, 1.084 and 1.567 ns fast), and ``reg_clk`` likewise (0.642 and 0.820 ns slow). The chip adds its own delay to the pin, which under the hand-off SDC's ``sg13g2_buf_2`` is 0.042 to 0.053 ns on ``clk`` at the slow corner.

The views have these limits:

- The port nets are corrected for the hand-off SDC's driving cell, ``sg13g2_buf_2``, and the 20 fF output load. A much stronger chip driver sees less of a long port net's resistance, which the correction (up to 34 ps at the top, on ``scan_in[0]``) does not follow.
- Only func is modelled. The scan_shift and mbist constraints are handed off for timing the netlists.
- Both timing views list ``VDD`` and ``VSS`` as plain input pins.
- The resolved SDC files hold for one layout and corner only.
- The SPEF is the flow's extraction, without fill. Sign-off extracts afresh and reads a different setup slack (+0.225 ns against +0.184 ns in the partition at the slow corner).

Fill and spare cells
--------------------

Neither level carries fill. The last stage of the flow (flow/final.tcl) fills the empty sites of each level's rows with the plain filler cells ``sg13g2_fill_8``, ``sg13g2_fill_4``, ``sg13g2_fill_2`` and ``sg13g2_fill_1`` (``fill_cells`` in both settings files), and with no decap cell, since the kit's decap cells break Metal1 spacing (M1.b). The kit's netlist gives these fillers no transistor, and their LEF holds only the Metal1 supply rails. No stage draws metal, Activ or GatPoly fill, or any shape that marks where fill may not go: flow/stream_gds.py writes the DEF's wires and vias and fills the cells from the kit's GDS and the partition's, and adds nothing else. The GDS of both levels, and the ``final.gds`` of the hand-off, are therefore without fill on every layer.

.. list-table::
   :header-rows: 1

   * - Level
     - Routing layers
     - Power layers
     - Chip fill inside the outline
     - Keep-out
   * - ``ftic_phase``
     - Metal2 to Metal5 (``signal_layers``, and ``top_layer`` in sign-off), Metal1 inside the cells
     - Metal1 rails, TopMetal1 straps 4 um at 50.4 um (the supply pins), Metal5 straps 1.8 um at 25.2 um over the SRAMs
     - allowed on every layer, and needed
     - none defined
   * - ``frome_tic``, its own regions
     - Metal2 to TopMetal1 (``signal_layers``, and ``top_layer`` in sign-off), Metal1 inside the cells
     - Metal1 rails, TopMetal1 straps 4 um at 50.4 um, TopMetal2 straps 10 um wide over the whole outline (the supply pins)
     - allowed on every layer, and needed
     - none defined
   * - SRAM macros, four in each partition
     - the kit's LEF obstructs Metal1 and Metal3 over the whole macro and Metal2 and Metal4 in part, has its pins on Metal2 and Metal4, and holds nothing above Metal4
     - the macros' Metal4 supply pins, under the partition's Metal5 straps
     - Metal5 and above only (see below)
     - none defined

The repository defines no fill keep-out at either level, neither a blockage for fill nor an exclusion layer nor a rule in the constraints. The chip should therefore fill the block's outline as it fills the rest of the die, with the kit's fill rules, which keep fill at their spacing from drawn shapes. It should fill the merged GDS and not the abstract, which blocks Metal1 to TopMetal2 over the whole outline (see "Routing over the block") and so hides every gap. Over the 16 SRAM macros the chip should leave Activ, GatPoly and Metal1 to Metal4 unfilled, since the macros' own layout lies there. Nothing in their LEF stops fill on Metal5 and the two top metals, between the partition's wires and straps. Whether the kit's SRAM GDS carries shapes of its own that exclude fill was not checked.

No timing figure includes fill. flow/extract.tcl extracts each level's final database, which holds the filler cells but no fill, and sign-off extracts afresh from the same database (``files.odb`` in signoff/ftic_phase.toml and signoff/frome_tic.common.toml). The flow's SPEF, which the hand-off copies and the flat timing reads, and every sign-off figure therefore leave out the coupling capacitance of fill. Its effect was not measured. After its fill, the chip must extract the block with the fill inside and around it and time it again. The margin available is the slack at sign-off of release 2.2 (45eecb9): setup +0.185 ns and hold +0.046 ns in the partition, setup +0.366 ns and hold +0.075 ns at the top, and setup +0.179 ns and hold +0.050 ns in the flat timing across both levels.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare cells for metal-only changes. A cluster holds two registers of the kind that synthesis maps the design's registers to (``sg13g2_dfrbpq_1``, with reset), the common gate terms, an inversion, a mux, an exclusive-or, an AND-OR-invert, and a buffer that can strengthen a weak driver. These cover the usual metal fixes, which add a gate term, invert a signal, select between two sources, retime a signal by a register, or rebuffer a long net. The partition's clusters hold a second NAND, NOR and inverter, and an OAI, since its logic is denser.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells in a cluster
     - Tie cells in a cluster
   * - ``ftic_phase``
     - 30
     - ``sg13g2_dfrbpq_1`` x2, ``sg13g2_nand2_1`` x2, ``sg13g2_nor2_1`` x2, ``sg13g2_inv_2`` x2, ``sg13g2_mux2_1``, ``sg13g2_xnor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_4``
     - ``sg13g2_tielo`` x4
   * - ``frome_tic``
     - 30
     - ``sg13g2_dfrbpq_1`` x2, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1``, ``sg13g2_xnor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_buf_4``
     - ``sg13g2_tielo`` x3

Every spare is named ``spare_NN_ROLE`` (cluster ``NN``, role such as ``flop0``, ``nand1`` or ``buf``), and its tie cells ``spare_NN_tieK`` drive the nets ``spare_NN_lowK``, at most eight inputs each. Every input is tied low through the cluster's own tie cells, and every output is left open. A spare register therefore sits in reset with its clock held low, on no clock tree and in no scan chain, and the reset simulation and the scan checks never see it.

The placement stage (flow/spares.tcl, called from flow/LEVEL/place.tcl after the placement repairs) chooses the sites with flow/spare_sites.py. It covers every placed cell that has a signal output within 160 um (partition) or 168 um (top) of a site, and the partition then adds sites where the cells are furthest from one until it has 30, about 2% of its area. The margin to 200 um allows for the binning, the spread of a cluster over two rows and the cells that later stages add. The spares are fixed after legalisation and marked dont_touch, the registers only once the clock tree is built, since the tree builder stops on a dont_touch register. No later stage moves, resizes or removes them, and flow/final.tcl counts them apart from the logic in ``reports/spares.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares (clusters)
     - Share of the standard-cell area
     - Largest distance from a cell to a spare of each kind
   * - ``ftic_phase``
     - 510 (30), 390 without the tie cells
     - 1.96% (7,076 of 361,423 um2)
     - 166.9 to 176.5 um, the registers 172.6 um
   * - ``frome_tic``
     - 372 (31), 279 without the tie cells
     - 3.18% (6,075 of 191,319 um2)
     - 811.1 to 832.3 um, the registers 811.1 um, the farthest cell for every kind being the trunk buffer ``clock_trunk_1`` in the channel between partitions 1 and 2. Leaving out the clock tree (the cells that drive a clock net, and the tree's dummy loads), 10 hold delay cells next to the wrap register in the north-east corner, nine of them on phase 3's ``smp_e_out``, lie 203.6 to 218.9 um from a spare of one kind or more, and every other cell lies within 200 um

These figures come from the own spare check (``make -f checks.mk check-spares``) on the databases of ac7be75, and the figures that leave out the clock tree from a scratch measure on the top's database with the check's distance rule (runs/repeatable_flow.rst, "Integration figures"). The top misses both of the check's bars. Its cells lie in bands round the four partitions on a 4.4 mm strip, so covering them takes more clusters per unit of area than the partition does. The clock trunk, which the next stage builds down the channel between partitions 1 and 2, and the hold delay cells that the later stages add lie beyond the clusters placed with the logic. Clusters added after the tree brought the share to 4.96% in a scratch run of the release 2.2 top. A metal change at one of those cells would use the nearest cluster, with a longer wire.

The hand-off carries the list of spares of each level, with master, cluster, location and orientation (``spares_LEVEL.csv``, written by scripts/handoff/spare_list.py), and doc/spares_ftic_phase.csv and doc/spares_frome_tic.csv hold the same lists for the release. runs/ftic_phase_spares.png and runs/frome_tic_spares.png show the clusters.

A metal-only change reconnects spares near the logic that it changes. The flow's variant (``make metal-eco-phase``, flow/metal_eco.tcl with a change file such as flow/ftic_phase/metal_eco_change.tcl) works on the partition's final database. It takes the used spares' inputs off their tie nets and joins them to the logic, destroys the wires of the touched nets only, routes them incrementally, and then runs the flow's own final, extraction and GDS stages in build/metal_eco/ftic_phase. It fails if a cell has moved or a base layer has changed. A chip-level change follows the same steps on the chip's database. runs/metal_eco_rehearsal.rst records a rehearsal on the release 2.2 partition.

Per-phase bypass
~~~~~~~~~~~~~~~~

``CONTROL`` bit 4+p bypasses phase p (see "FROME-TIC interface"). The top drives each partition's ``bypass`` pin from a register of its own, ``bypass[p] = bypass_enable | phase_bypass[p]``. Release 2.3 added this as a metal-only change on spares, and release 2.4 carries it in the RTL and layout, with the registers in the scan chains and every spare free again.

The fillers cannot stand in for spares. The kit has no gate-array or metal-programmable cell, its filler cells have no transistor, and its decap cells are capacitors between the supplies.

The kit's density rules were not run on either level. Neither signoff/ftic_phase.toml nor signoff/frome_tic.toml sets ``[decks] density``, the sign-off option that checks "the kit's density rules, after fill" (``signoff help decks``), and the release-bar runs on closing11 noted that density was not checked (runs/release_2.0.rst). On a block without fill the rules would judge layers that the chip's fill has still to complete, so density is only meaningful on the chip's GDS after its fill, and it stays a check of the chip.

Open items
----------

Both levels pass sign-off in closing11 (``SIGNOFF PASS ftic_phase: 28 passed`` and ``SIGNOFF PASS frome_tic: 29 passed``), with DRC and LVS clean at both and nothing on the pending list. The own checks of that run passed as well: floorplan, scan shift, four-state reset, strict antenna, flat timing and the clock-tree report. The figures that the release 1.0 notes listed as open now read as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (closing run, 25857b7)
     - closing11 (4a6698e)
     - Source in closing11
   * - Partition setup, slow corner
     - -0.168 ns on 4 endpoints
     - +0.225 ns (``wrap_e_in[5]`` to ``neighbours[5]``)
     - sign-off of the partition
   * - Partition clock-pin slew, typical corner
     - 159.7 ps on 12 pins (limit 150)
     - 122.5 ps, no pin over
     - the same
   * - Partition slew at SRAM inputs, slow corner
     - 4 pins over 0.595 ns, worst 0.641 ns
     - worst 0.463 ns (``A_BIST_DIN[46]`` of a kernel macro), no pin over
     - the same
   * - Top setup and hold, slow and fast corners
     - failed through the partition
     - setup +0.206 ns (slow), hold +0.069 ns (fast)
     - sign-off of the top
   * - Top mutant score
     - 25 of 30 caught (bar 26)
     - 26 of 30 caught (86.7%, bar 85%), 4 survivors
     - the same
   * - Top gate-level simulation of the final netlist
     - ``out_data`` wrong in two lanes
     - passed
     - the same
   * - Flat timing across both levels
     - setup -0.348 ns, hold -0.024 ns
     - setup +0.082 ns (slow, ``lms_step[3]`` to ``u_lms.sum[3]``), hold +0.047 ns (fast, ``reg_wdata[28]``), in func, scan_shift and mbist
     - ``make flat-timing``
   * - Skew across both levels (limit 0.8 ns)
     - 1.018 ns (slow)
     - 0.710 ns (slow), 0.341 ns (fast)
     - clock-tree report

The strict antenna check of the top's GDS, with the partitions in it, passed in closing11 with no ratio over 220. Four inputs stand at 200.6, the ``SCD`` input of ``out_e_out[17]`` in each partition, and the drawn bad input failed as it must. The flat timing and clock-tree report also failed on their bad input (the partition SPEF with dropped nets) as they must.

Release 2.1 repeated every figure of closing11 in two record runs, and ran each level's full sign-off once more with the kit's extra DRC rules (``extra_rules = true``). Both passed, with no marker from the 862 rules (runs/release_2.1.rst).

These weaknesses still hold:

- The timing views follow the netlists under the hand-off SDC's driving cell and loads only (see "Hand-off views").
- The abstract was read and linked, but never used by a chip router for pin access.
- The sign-off of the top does not check the antenna of the partition inputs, since the partition's abstract carries no antenna figures. Only the strict antenna check of the merged GDS covers them.

These were not checked, or rest on an estimate:

- The kit ships every SRAM view at the slow, typical and fast corners, but its fast SRAM view is at -55 C while the cells' is at -40 C, and the fast sessions pair the two.
- Scan capture (``test_mode`` high, ``scan_en`` low) has no mode of its own. Its paths between registers are those of ``func``, and the reset pins with the bypass on are timed in ``scan_shift`` only.
- The IR drop is static, at the power of one workload, with ideal sources at the strap ends. The power leaves out glitch power, since its activity comes from a simulation without cell delays.
- The BIST run time is counted from the RTL, not measured on the layout.
- DRC density was not checked by sign-off at either level.
