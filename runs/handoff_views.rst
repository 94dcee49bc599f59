Hand-off views of both levels
=============================

Chip integration receives FROME-TIC as the routed top, ``frome_tic``, with its four copies of the hardened partition ``ftic_phase`` merged into the GDS, together with each level's abstract, timing views, netlist, parasitics and constraints. ``make handoff`` (in handoff.mk) writes them from the final databases of both levels and reads every view back in a plain session. ``make handoff-bad`` runs the same read-backs on broken copies, each of which must fail.

The hand-off run is on the closing layout, both levels of commit 25857b7 as the closing run built them in its own clone. We ran both targets from the working tree as soon as the top's GDS was written, while that clone was still in sign-off, and wrote the output to a folder of our own so that nothing was written into the clone:

.. code-block:: sh

   make handoff HANDOFF_PHASE_DIR=/var/cache/frome_tic/closing2/build/ftic_phase \
       HANDOFF_TOP_DIR=/var/cache/frome_tic/closing2/build/frome_tic HANDOFF_DIR=build/handoff_closing
   make handoff-bad HANDOFF_PHASE_DIR=... HANDOFF_TOP_DIR=... HANDOFF_DIR=build/handoff_closing

The hand-off scripts are unchanged since commit 926f4e3, so they are those of the closing commit. The variables default to build/ftic_phase, build/frome_tic and build/handoff, and ``HANDOFF_THREADS`` (3) sets how many single-threaded sessions run at once. ``make handoff`` took 122 s on 3 threads and ``handoff-bad`` 15 s. The summary with every figure below is build/handoff_closing/handoff.txt, with the session logs in build/handoff_closing/logs.

The earlier trial ran the same targets on a saved copy of the top of commit 7a21119 on the partition of commit d214b47, in 75 to 118 s. All 26 read-backs passed there too, with no warning. It found the sign error in the output delays described under "Constraints", and it recorded the two weaknesses of the timing views that are checked again below. Its full figures are in this record as of commit 6807090.

What is handed off
------------------

Each level has a folder of its own under build/handoff_closing. GDS, netlist, SPEF and the partition's abstract and timing views are copies of what the flow wrote. The top's abstract and timing views and every SDC are written by the target.

.. list-table::
   :header-rows: 1

   * - View
     - ftic_phase
     - frome_tic
     - Source
   * - final.gds
     - 30.6 MB
     - 48.0 MB
     - copy. The top's GDS has the partition merged
   * - LEVEL.lef
     - 86.6 kB
     - 42.0 kB
     - partition copied, top from ``write_abstract_lef -bloat_occupied_layers``
   * - LEVEL_{slow,typ,fast}.lib
     - 402.8 kB each
     - 187.2 kB each
     - partition copied, top from ``write_timing_model``, one corner a session
   * - final.v
     - 3.62 MB
     - 3.17 MB
     - copy
   * - final_{slow,typ,fast}.spef
     - 24.3 MB each
     - 11.3 MB each
     - copy of the flow's extraction
   * - LEVEL.MODE.CORNER.sdc
     - 9 files, 4.1 to 4.3 kB
     - 9 files, 3.8 to 4.5 kB
     - resolved from constraints/, for func, scan_shift and mbist at each corner

Both abstracts are byte for byte those of the trial, since the outlines and pins did not move. The timing views are written like the partition's: the func SDC without its driving cells, clocks propagated, the top's SPEF of the corner and the partition's Liberty of the same corner. Before the top's abstract is written, the session checks that the partition abstract held in the top's database matches the handed-off ftic_phase.lef pin for pin (630 pin shapes, equal).

Constraints
-----------

Every SDC in constraints/ sources the sign-off helper and takes its port delays from ``at_mean_arrival``, which names the register nearest the mean clock arrival as a ``-reference_pin``. The receiving team has no such helper, so the hand-off SDC carries numbers instead. scripts/handoff/resolve_sdc.tcl reads the source SDC on the final database with the SPEF of one corner, takes the register that the helper chose, and replaces each ``{*}$outside`` by ``-clock`` and a delay moved by that register's clock arrival. A ``-reference_pin`` delay is timed from the late arrival for ``-max`` and from the early one for ``-min``, so the script does the same. An output delay counts back from the capture clock, so the arrival is taken from it rather than added. The arrival differs by corner, so there is one file per corner, and its comment names the corner, the register, both arrivals, the mean, the source SDC and the database with its checksum. The clocks must be propagated for these numbers, so the file sets that too. The arrivals are the same in all three modes:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Corner
     - Register
     - Late (ns)
     - Early (ns)
     - Mean of the registers (ns)
   * - ftic_phase, clk
     - slow
     - ``bank_kernel[11]$_DFF_P_``
     - 1.678
     - 1.477
     - 1.577 (2,054 registers)
   * - ftic_phase, clk
     - typ
     - ``u_bus_node.delay_data[44]$_DFF_PN0_``
     - 1.070
     - 0.936
     - 1.003
   * - ftic_phase, clk
     - fast
     - ``upd_w_out_data[24]$_DFF_P_``
     - 0.731
     - 0.634
     - 0.683
   * - frome_tic, clk
     - slow
     - ``u_lms.sum[6]$_DFF_PN0_``
     - 2.987
     - 2.652
     - 2.819 (990 registers, partitions excluded as blocks)
   * - frome_tic, clk
     - typ
     - ``u_arbiter.upd_data[46]$_DFF_PN0_``
     - 1.925
     - 1.702
     - 1.813
   * - frome_tic, clk
     - fast
     - ``out_data[6]$_DFF_PN0_``
     - 1.337
     - 1.174
     - 1.256
   * - frome_tic, reg_clk
     - slow
     - ``hold_wdata[10]$_DFF_PN0_``
     - 1.328
     - 1.171
     - 1.250 (94 registers)
   * - frome_tic, reg_clk
     - typ
     - ``reg_rdata[15]$_DFF_PN0_``
     - 0.815
     - 0.713
     - 0.763
   * - frome_tic, reg_clk
     - fast
     - ``hold_addr[7]$_DFF_PN0_``
     - 0.516
     - 0.449
     - 0.484

Late and early lie 0.03 to 0.17 ns either side of the mean, so the mean alone would have moved every port slack by that much against sign-off. The partition's new clock tree reaches its registers about 1.0 ns earlier than on the trial's layout (mean 1.577 against 2.590 ns at the slow corner), so every resolved partition delay moved by that much. The trial's first version of the script added the arrival to output delays as well, and the read-back caught it at once: the partition's worst setup at the slow corner read -5.424 ns at ``upd_w_out_data[31]`` against -0.600 ns from the source SDC.

Read-back
---------

Every view was read back once, and all 26 read-backs passed.

- **GDS** (scripts/handoff/check_gds.py, KLayout). Each GDS has its level as its only top cell, an outline equal to the abstract's size (1012.8 x 967.68 um and 4430.4 x 1107.54 um) and no empty cell. In the top the partition cell is placed 4 times, at the DEF's places in orientation N, and holds the same 241,162 instances and 215,412 shapes on 15 layers as the partition's own GDS (345 cells, and 360 in the top).
- **Abstracts and timing views** (scripts/handoff/check_views.tcl, OpenROAD, at each corner). A test top written from the level's netlist instantiates the level and wires each pin to a port of the same name. It links on the kit's LEFs and Liberty with the handed-off abstract and timing view. The 510 ports of ftic_phase and the 242 of frome_tic are exactly the abstract's signal pins and the timing view's pins. With the level's func SDC of the corner, ``report_checks`` finds paths through the block (8 and 15 in the report).
- **SDC** (scripts/handoff/check_sdc.tcl, OpenSTA ``sta`` with /opt/signoff left off the path). No line may ``source`` a file or call the helper. Each SDC is read on its level's final.v with the SPEF of its corner, the top with the partition's Liberty of the corner. Then the worst setup and hold slack through every port, and of the whole design, must equal what the source SDC gave in the session that resolved it, within 2 ps. All 18 passed with no warning while reading. 1,018 slacks were compared per partition SDC and 479 or 480 per top SDC, and they differed by at most 0.5 ps, the rounding of the delays to 1 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup, slow (ns)
     - Worst hold, fast (ns)
     - Drivers without parasitics
   * - ftic_phase, func and mbist
     - -0.348
     - +0.011
     - 61
   * - ftic_phase, scan_shift
     - +1.799
     - +0.011
     - 61
   * - frome_tic, func and mbist
     - -0.030
     - +0.053
     - 139
   * - frome_tic, scan_shift
     - +1.521
     - +0.053
     - 139

These come from the flow's SPEF, and sign-off extracts afresh. The drivers without parasitics drive no wire. In the partition they are 60 clock-tree dummy loads (``clkload*``) and the port ``test_mode``. In the top they are 47 dummy loads, 91 west outputs of ``u_phase0`` that the top leaves open (such as ``upd_w_out_data``) and ``rsp_e_out_valid`` of ``u_phase3``.

Warnings
--------

None of the 47 sessions (18 that resolve an SDC, 3 that write the top's views, 2 GDS checks, 6 view read-backs and 18 SDC read-backs) printed a warning or an error, and no SDC warned while it was read. Both levels' timing views still list ``VDD`` and ``VSS`` as plain input pins of no capacitance, since ``write_timing_model`` takes every port of the database. The netlists have no supply ports, so the read-back leaves these two pins out of the comparison.

Weaknesses of the timing views
------------------------------

Both weaknesses found in the trial remain on the closing layout.

The timing views still time their ports more optimistically than the netlist under the same SDC, by up to 0.228 ns in setup and 0.107 ns in hold:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Worst setup, view / netlist (ns)
     - Worst hold, view / netlist (ns)
   * - ftic_phase, slow
     - -0.001 / -0.220 (both at ``wrap_e_in[5]``)
     - 0.358 / 0.251 (both at ``scan_in[0]``)
   * - ftic_phase, typ
     - 0.544 / 0.542
     - 0.196 / 0.129
   * - ftic_phase, fast
     - 0.690 / 0.691
     - 0.090 / 0.011 (both at ``wrap_e_in[2]``)
   * - frome_tic, slow
     - 0.357 / 0.129 (both at ``ref_data[15]``)
     - 0.249 / 0.218 (both at ``out_data[50]``)
   * - frome_tic, typ
     - 1.583 / 1.446
     - 0.152 / 0.116
   * - frome_tic, fast
     - 2.235 / 2.140
     - 0.090 / 0.054

``write_timing_model`` sets the SDC's derates aside while it measures the arcs, so the 5% OCV inside the block is missing from the views. With the derates at 1.0 the partition's netlist reads -0.010 ns of setup at ``wrap_e_in[5]`` (slow) and +0.086 ns of hold at ``wrap_e_in[2]`` (fast), within 9 ps and 4 ps of the view, so the gap is the derate. In the trial the fast view hid the partition's hold miss at ``wrap_e_in``. The netlist now meets that hold, but the slow view shows the wrap-around input at -0.001 ns where the netlist misses by 0.220 ns.

The top's timing views still give ``clk`` a ``min_clock_tree_path`` above its ``max_clock_tree_path``: 2.312 against 1.552 ns at the slow corner and 1.058 against 0.695 ns at the fast one (2.619 against 1.325 ns and 1.149 against 0.593 ns in the trial). The minimum is the earliest of the top's own registers and the maximum the latest partition clock pin, each without derates, and neither includes the partitions' own trees. The ``reg_clk`` arcs are in order (0.566 and 0.706 ns, slow), and so is the partition's view (1.245 and 1.752 ns, slow). The flat clock-tree report remains the source for insertion and skew across both levels.

Broken views
------------

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Read-back
   * - the source SDC of the partition, which sources the helper
     - ``failed: line 20 still needs the sign-off helper: source /opt/signoff/sdc.tcl``
   * - the partition's slow func SDC with the ``-max`` delay of ``adc_data*`` 0.1 ns later
     - ``failed: adc_data[0] setup slack 1.002 ns, source SDC 1.103 ns``
   * - the partition's abstract without its pin ``bypass``
     - ``failed: 1 ports missing from the abstract: bypass``
   * - the top's GDS with the partition cell emptied
     - ``failed: ftic_phase has no layout in the top``
   * - the partition's abstract with ``bypass`` moved by 0.48 um, against the top's database
     - ``the top was built on another ftic_phase abstract than ...: 1 pins differ (bypass)``

Open and not checked
--------------------

- The views' port timing misses the block's OCV, as above. Integration must add margin, or time the blocks from their netlists and SPEF, which are handed off too.
- The top's ``clk`` clock-tree arcs are reversed, as above.
- DRC and LVS were not run on the handed-off GDS by this target. The files are copies of the GDS that the closing run's sign-off found clean at both levels.
- The top's abstract was read and linked, but no chip-level router has used it for pin access.
