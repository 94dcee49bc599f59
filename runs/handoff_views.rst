Hand-off views of both levels
=============================

Chip integration receives FROME-TIC as the routed top, ``frome_tic``, with its four copies of the hardened partition ``ftic_phase`` merged into the GDS, together with each level's abstract, timing views, netlist, parasitics and constraints. ``make handoff`` (in handoff.mk) writes them from the final databases of both levels and reads every view back in a plain session. ``make handoff-bad`` runs the same read-backs on broken copies, each of which must fail.

This record covers the hand-off of closing11, the fresh ``make signoff`` of commit 4a6698e in which both levels passed sign-off. We ran both targets from the working tree on the databases in that clone and wrote the output to a folder of our own, so that nothing was written into the clone:

.. code-block:: sh

   make handoff HANDOFF_PHASE_DIR=/var/cache/frome_tic/closing11/build/ftic_phase \
       HANDOFF_TOP_DIR=/var/cache/frome_tic/closing11/build/frome_tic HANDOFF_DIR=build/handoff_closing11
   make handoff-bad HANDOFF_PHASE_DIR=... HANDOFF_TOP_DIR=... HANDOFF_DIR=build/handoff_closing11

The hand-off scripts are unchanged since commit 926f4e3, so they are those of commit 4a6698e. The variables default to build/ftic_phase, build/frome_tic and build/handoff, and ``HANDOFF_THREADS`` (3) sets how many single-threaded sessions run at once. ``make handoff`` took 90 s on 3 threads and ended with "PASS: every view read back". ``make handoff-bad`` took 15 s and ended with "PASS: every broken view failed its read-back". The summary with every figure below is build/handoff_closing11/handoff.txt, with the session logs in build/handoff_closing11/logs.

The same targets ran earlier on a trial layout (the top of commit 7a21119 on the partition of d214b47) and on the release 1.0 closing layout of commit 25857b7. All 26 read-backs passed in both, and the figures of the 25857b7 run are in this record as of commit 52bd1ee.

What is handed off
------------------

Each level has a folder of its own under build/handoff_closing11. GDS, netlist, SPEF and the partition's abstract and timing views are copies of what the flow wrote. The top's abstract and timing views and every SDC are written by the target.

.. list-table::
   :header-rows: 1

   * - View
     - ftic_phase
     - frome_tic
     - Source
   * - final.gds
     - 29.7 MB
     - 47.3 MB
     - copy. The top's GDS has the partition merged
   * - LEVEL.lef
     - 86.6 kB
     - 42.0 kB
     - partition copied, top from ``write_abstract_lef -bloat_occupied_layers``
   * - LEVEL_{slow,typ,fast}.lib
     - 402.7 to 402.8 kB
     - 187.2 kB each
     - partition copied, top from ``write_timing_model``, one corner a session
   * - final.v
     - 3.64 MB
     - 3.18 MB
     - copy
   * - final_{slow,typ,fast}.spef
     - 23.5 MB each
     - 11.5 MB each
     - copy of the flow's extraction
   * - LEVEL.MODE.CORNER.sdc
     - 9 files, 4.5 to 4.7 kB
     - 9 files, 3.8 to 4.5 kB
     - resolved from constraints/, for func, scan_shift and mbist at each corner

Both abstracts are byte for byte those of the 25857b7 run, since the outlines and pins did not move. The timing views are written like the partition's: the func SDC without its driving cells, clocks propagated, the top's SPEF of the corner and the partition's Liberty of the same corner. Before the top's abstract is written, the session checks that the partition abstract held in the top's database matches the handed-off ftic_phase.lef pin for pin (630 pin shapes, equal).

The partition SDC files carry the registered-hop hold budget of commit 0da75f7 ("FROME-TIC partition port budgets", section "Hold"). At the fast corner, for example, the registered inputs (``wrap_e_in``, ``smp_w_in``, ``out_w_in``, ``upd_e_in_*``, ``rsp_w_in_*``) have ``-min 0.337`` after the clock pin, which is -0.3 ns moved by the early arrival of 0.637 ns, and ``wrap_w_out`` has ``-min -0.287``.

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
     - ``u_kernel_regs.g_coefficient[1].shadow_value[3]$_DFF_PN0_``
     - 1.677
     - 1.482
     - 1.580 (2,054 registers)
   * - ftic_phase, clk
     - typ
     - ``active[37]$_DFFE_PN0P_``
     - 1.073
     - 0.939
     - 1.006
   * - ftic_phase, clk
     - fast
     - ``u_bus_node.side_second[36]$_DFF_PN0_``
     - 0.732
     - 0.637
     - 0.685
   * - frome_tic, clk
     - slow
     - ``u_lms.half_low[24]$_DFF_PN0_``
     - 3.124
     - 2.779
     - 2.952 (990 registers, partitions excluded as blocks)
   * - frome_tic, clk
     - typ
     - ``u_regfile.request_last$_DFF_PN0_``
     - 1.998
     - 1.771
     - 1.885
   * - frome_tic, clk
     - fast
     - ``u_kernel_seq.state[0]$_DFFE_PN0P_``
     - 1.379
     - 1.215
     - 1.297
   * - frome_tic, reg_clk
     - slow
     - ``hold_addr[10]$_DFF_PN0_``
     - 1.096
     - 0.959
     - 1.025 (94 registers)
   * - frome_tic, reg_clk
     - typ
     - ``reg_rdata[27]$_DFF_PN0_``
     - 0.679
     - 0.589
     - 0.635
   * - frome_tic, reg_clk
     - fast
     - ``reg_rdata[12]$_DFF_PN0_``
     - 0.443
     - 0.381
     - 0.412

Late and early lie 0.03 to 0.17 ns either side of the mean, so the mean alone would have moved every port slack by that much against sign-off. The means agree with the clock arrivals in the sign-off reports of closing11 within 3 ps. Against the 25857b7 layout the top's ``clk`` reference moved from 2.819 to 2.952 ns at the slow corner and its ``reg_clk`` reference from 1.250 to 1.025 ns, while the partition's stayed within 3 ps. The trial's first version of the script added the arrival to output delays as well, and the read-back caught it at once.

Read-back
---------

Every view was read back once, and all 26 read-backs passed.

- **GDS** (scripts/handoff/check_gds.py, KLayout). Each GDS has its level as its only top cell, an outline equal to the abstract's size (1012.8 x 967.68 um and 4430.4 x 1107.54 um) and no empty cell. In the top the partition cell is placed 4 times, at the DEF's places, and holds the same 234,707 instances and 206,758 shapes on 15 layers as the partition's own GDS (346 cells, and 361 in the top).
- **Abstracts and timing views** (scripts/handoff/check_views.tcl, OpenROAD, at each corner). A test top written from the level's netlist instantiates the level and wires each pin to a port of the same name. It links on the kit's LEFs and Liberty with the handed-off abstract and timing view. The 510 ports of ftic_phase and the 242 of frome_tic are exactly the abstract's signal pins and the timing view's pins. With the level's func SDC of the corner, ``report_checks`` finds paths through the block (8 and 15 in the report).
- **SDC** (scripts/handoff/check_sdc.tcl, OpenSTA ``sta`` with /opt/signoff left off the path). No line may ``source`` a file or call the helper. Each SDC is read on its level's final.v with the SPEF of its corner, the top with the partition's Liberty of the corner. Then the worst setup and hold slack through every port, and of the whole design, must equal what the source SDC gave in the session that resolved it, within 2 ps. All 18 passed with no warning while reading. 1,018 slacks were compared per partition SDC and 479 or 480 per top SDC, and they differed by at most 0.5 ps, the rounding of the delays to 1 ps.

.. list-table::
   :header-rows: 1

   * - Level, modes
     - Worst setup, slow (ns)
     - Worst hold, fast (ns)
     - Drivers without parasitics
   * - ftic_phase, func and mbist
     - +0.184
     - +0.054
     - 65
   * - ftic_phase, scan_shift
     - +1.432
     - +0.054
     - 65
   * - frome_tic, func and mbist
     - +0.083
     - +0.047
     - 139
   * - frome_tic, scan_shift
     - +1.619
     - +0.047
     - 139

Every figure is positive now, where the 25857b7 run read -0.348 ns and -0.030 ns of setup in func. These slacks come from the flow's SPEF. Sign-off extracts afresh and reads +0.225 ns (partition) and +0.206 ns (top, with the partition's timing views) of setup at the slow corner. The drivers without parasitics drive no wire. In the partition they are the 64 clock-tree dummy loads (``clkload*``) and the port ``test_mode``. In the top they are 47 dummy loads and 92 partition outputs that the top leaves open. In the 25857b7 run these 92 were 91 west outputs of ``u_phase0`` (such as ``upd_w_out_data``) and ``rsp_e_out_valid`` of ``u_phase3``, and we did not list them again here.

Warnings
--------

None of the 47 sessions (18 that resolve an SDC, 3 that write the top's views, 2 GDS checks, 6 view read-backs and 18 SDC read-backs) printed a warning or an error, and no SDC warned while it was read. Both levels' timing views still list ``VDD`` and ``VSS`` as plain input pins of no capacitance, since ``write_timing_model`` takes every port of the database. The netlists have no supply ports, so the read-back leaves these two pins out of the comparison.

Weaknesses of the timing views
------------------------------

Both weaknesses of the earlier runs remain on the closing11 layout.

The timing views still time their ports more optimistically than the netlist under the same SDC, by up to 0.231 ns in setup and 0.165 ns in hold (both on the top at the slow corner). The read-back gives these worst slacks through a port:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Worst setup, view / netlist (ns)
     - Worst hold, view / netlist (ns)
   * - ftic_phase, slow
     - 0.302 (``upd_w_out_data[31]``) / 0.184 (``wrap_e_in[5]``)
     - 0.320 (``rsp_e_out_data[9]``) / 0.264 (``scan_in[1]``)
   * - ftic_phase, typ
     - 0.571 / 0.552 (both at ``wrap_e_in[2]``)
     - 0.181 / 0.132
   * - ftic_phase, fast
     - 0.685 / 0.675 (both at ``wrap_e_in[2]``)
     - 0.098 / 0.054 (both at ``scan_in[1]``)
   * - frome_tic, slow
     - 0.704 / 0.473 (both at ``ref_valid``)
     - 0.376 / 0.211 (both at ``reg_wdata[28]``)
   * - frome_tic, typ
     - 1.795 / 1.653
     - 0.192 / 0.106
   * - frome_tic, fast
     - 2.419 / 2.323
     - 0.092 / 0.047

``write_timing_model`` sets the SDC's derates aside while it measures the arcs, so the 5% OCV inside the block is missing from the views. We checked this again on the closing11 netlists in a scratch ``sta`` session, with the handed-off SDC of the slow corner and both derates set to 1.0:

- The partition's netlist reads +0.343 ns of setup (``wrap_e_in[0]``) and +0.352 ns of hold (``scan_in[1]``). The view (0.302 and 0.320 ns) lies between the netlist with and without derates.
- The top's netlist reads +0.721 ns of setup at ``ref_valid``, within 17 ps of the view, so in setup the gap is the derate. In hold it reads +0.273 ns at ``reg_wdata[28]`` against 0.376 ns in the view. About 0.10 ns of the top's hold gap is therefore not the derate, and we have not traced it.

Every netlist slack through a port is positive on this layout, so the views no longer hide a miss. In the 25857b7 run the partition's slow view showed ``wrap_e_in[5]`` at -0.001 ns where the netlist missed by 0.220 ns.

The top's timing views still give ``clk`` a ``min_clock_tree_path`` above its ``max_clock_tree_path``: 2.697 against 1.606 ns at the slow corner and 1.129 against 0.720 ns at the fast one (rising edge). The 25857b7 run had 2.312 against 1.552 ns and 1.058 against 0.695 ns. The minimum is the earliest of the top's own registers and the maximum the latest partition clock pin, each without derates, and neither includes the partitions' own trees. The ``reg_clk`` arcs are in order (0.533 and 0.646 ns, slow), and so is the partition's view (1.311 and 1.788 ns, slow). The flat clock-tree report remains the source for insertion and skew across both levels.

Broken views
------------

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Read-back
   * - the source SDC of the partition, which sources the helper
     - ``failed: line 20 still needs the sign-off helper: source /opt/signoff/sdc.tcl``
   * - the partition's slow func SDC with the ``-max`` delay of ``adc_data*`` 0.1 ns later
     - ``failed: adc_data[0] setup slack 1.062 ns, source SDC 1.162 ns``
   * - the partition's abstract without its pin ``bypass``
     - ``failed: 1 ports missing from the abstract: bypass``
   * - the top's GDS with the partition cell emptied
     - ``failed: ftic_phase has no layout in the top``
   * - the partition's abstract with ``bypass`` moved by 0.48 um, against the top's database
     - ``the top was built on another ftic_phase abstract than ...: 1 pins differ (bypass)``

Open and not checked
--------------------

- The views' port timing misses the block's OCV, as above, and the top's hold gap is not fully explained. Integration must add margin, or time the blocks from their netlists and SPEF, which are handed off too.
- The top's ``clk`` clock-tree arcs are reversed, as above.
- DRC and LVS were not run on the handed-off GDS by this target. The files are byte for byte the GDS files that closing11's sign-off found clean at both levels (the checksums in handoff.txt match the sign-off inputs).
- The top's abstract was read and linked, but no chip-level router has used it for pin access.
