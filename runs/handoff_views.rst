Hand-off views of both levels
=============================

Chip integration receives FROME-TIC as the routed top, ``frome_tic``, with its four copies of the hardened partition ``ftic_phase`` merged into the GDS, together with each level's abstract, timing views, netlist, parasitics and constraints. ``make handoff`` (in handoff.mk) writes them from the final databases of both levels and reads every view back in a plain session. ``make handoff-bad`` runs the same read-backs on broken copies, each of which must fail.

We ran both targets on the stable copy of the last routed layouts, the top of commit 7a21119 on the partition of commit d214b47, while the flow was rebuilding build/. The scripts were those of commit 926f4e3:

.. code-block:: sh

   make -f handoff.mk handoff HANDOFF_PHASE_DIR=/var/cache/frome_tic/snap_7a21119/ftic_phase \
       HANDOFF_TOP_DIR=/var/cache/frome_tic/snap_7a21119/frome_tic

The variables default to build/ftic_phase and build/frome_tic. ``HANDOFF_DIR`` (build/handoff) sets the output, and ``HANDOFF_THREADS`` (3) sets how many single-threaded sessions run at once. The whole target took 75 to 118 s on 3 threads, 108 s in the run whose figures are given here, and ``handoff-bad`` 14 s. The summary with every figure below is build/handoff/handoff.txt, with the session logs in build/handoff/logs.

What is handed off
------------------

Each level has a folder of its own under build/handoff. GDS, netlist, SPEF and the partition's abstract and timing views are copies of what the flow wrote. The top's abstract and timing views and every SDC are written by the target.

.. list-table::
   :header-rows: 1

   * - View
     - ftic_phase
     - frome_tic
     - Source
   * - final.gds
     - 30.9 MB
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
     - 3.58 MB
     - 3.13 MB
     - copy
   * - final_{slow,typ,fast}.spef
     - 24.9 MB each
     - 10.9 MB each
     - copy of the flow's extraction
   * - LEVEL.MODE.CORNER.sdc
     - 9 files, 4.1 to 4.3 kB
     - 9 files, 3.8 to 4.5 kB
     - resolved from constraints/, for func, scan_shift and mbist at each corner

The top's timing views are written like the partition's: the func SDC without its driving cells, clocks propagated, the top's SPEF of the corner and the partition's Liberty of the same corner. Before the top's abstract is written, the session checks that the partition abstract held in the top's database matches the handed-off ftic_phase.lef pin for pin (630 pin shapes, equal).

Constraints
-----------

Every SDC in constraints/ sources the sign-off helper and takes its port delays from ``at_mean_arrival``, which names the register nearest the mean clock arrival as a ``-reference_pin``. The receiving team has no such helper, so the hand-off SDC carries numbers instead. scripts/handoff/resolve_sdc.tcl reads the source SDC on the final database with the SPEF of one corner, takes the register that the helper chose, and replaces each ``{*}$outside`` by ``-clock`` and a delay moved by that register's clock arrival. A ``-reference_pin`` delay is timed from the late arrival for ``-max`` and from the early one for ``-min``, so the script does the same. The arrival differs by corner, so there is one file per corner, and its comment names the corner, the register, both arrivals, the mean, the source SDC and the database with its checksum. The clocks must be propagated for these numbers, so the file sets that too. The arrivals are the same in all three modes:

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
     - ``regressor[19]$_DFF_PN0_``
     - 2.741
     - 2.439
     - 2.590 (2,054 registers)
   * - ftic_phase, clk
     - typ
     - ``neighbours[9]$_DFF_PN0_``
     - 1.713
     - 1.517
     - 1.615
   * - ftic_phase, clk
     - fast
     - ``current[0]$_DFF_PN0_``
     - 1.127
     - 0.992
     - 1.059
   * - frome_tic, clk
     - slow
     - ``out_valid$_DFFE_PN0P_``
     - 3.112
     - 2.764
     - 2.937 (990 registers, partitions excluded as blocks)
   * - frome_tic, clk
     - typ
     - ``u_lms.aged[20]$_DFFE_PN0N_``
     - 2.008
     - 1.776
     - 1.896
   * - frome_tic, clk
     - fast
     - ``u_lms.aged_arrival[27]$_DFFE_PN0P_``
     - 1.401
     - 1.233
     - 1.317
   * - frome_tic, reg_clk
     - slow
     - ``reg_rdata[17]$_DFF_PN0_``
     - 1.238
     - 1.076
     - 1.167 (94 registers)
   * - frome_tic, reg_clk
     - typ
     - ``reg_rdata[17]$_DFF_PN0_``
     - 0.783
     - 0.674
     - 0.731
   * - frome_tic, reg_clk
     - fast
     - ``reg_rdata[6]$_DFF_PN0_``
     - 0.516
     - 0.440
     - 0.478

Late and early lie 0.04 to 0.18 ns either side of the mean, so the mean alone would have moved every port slack by that much against sign-off. Our first version also added the arrival to output delays. An output delay counts back from the capture clock, so a reference pin makes the capture later, and the numeric output delay must be smaller by the arrival instead. The read-back caught it on the partition at the slow corner:

.. list-table::
   :header-rows: 1

   * - ftic_phase, func, slow
     - Source SDC
     - Arrival added to outputs
     - Arrival taken from outputs
   * - ``-max`` delay on ``scan_out*``
     - 5.25 after the reference register
     - 7.991
     - 2.509
   * - worst setup, ns
     - -0.600
     - -5.424 (``upd_w_out_data[31]``)
     - -0.600
   * - worst output hold, ns
     - 0.427
     - 5.304
     - 0.426

Read-back
---------

Every view was read back once, and all 26 read-backs passed.

- **GDS** (scripts/handoff/check_gds.py, KLayout). Each GDS has its level as its only top cell, an outline equal to the abstract's size (1012.8 x 967.68 um and 4430.4 x 1107.54 um) and no empty cell. In the top the partition cell is placed 4 times, at the DEF's places in orientation N, and holds the same 243,986 instances and 219,513 shapes on 15 layers as the partition's own GDS.
- **Abstracts and timing views** (scripts/handoff/check_views.tcl, OpenROAD, at each corner). A test top written from the level's netlist instantiates the level and wires each pin to a port of the same name. It links on the kit's LEFs and Liberty with the handed-off abstract and timing view. The 510 ports of ftic_phase and the 242 of frome_tic are exactly the abstract's signal pins and the timing view's pins. With the level's func SDC of the corner, ``report_checks`` finds paths through the block (8 and 15 in the report).
- **SDC** (scripts/handoff/check_sdc.tcl, OpenSTA ``sta`` with /opt/signoff left off the path). No line may ``source`` a file or call the helper. Each SDC is read on its level's final.v with the SPEF of its corner, the top with the partition's Liberty of the corner. Then the worst setup and hold slack through every port, and of the whole design, must equal what the source SDC gave in the session that resolved it, within 2 ps. All 18 passed with no warning while reading. 1,018 slacks were compared per partition SDC and 479 or 480 per top SDC, and they differed by at most 0.5 ps, the rounding of the delays to 1 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup, slow (ns)
     - Worst hold, fast (ns)
     - Drivers without parasitics
   * - ftic_phase, func and mbist
     - -0.600
     - -0.070
     - 89
   * - ftic_phase, scan_shift
     - +1.397
     - -0.070
     - 89
   * - frome_tic, func and mbist
     - -0.301
     - +0.050
     - 142
   * - frome_tic, scan_shift
     - +1.823
     - +0.050
     - 142

These come from the flow's SPEF. Sign-off extracts afresh and reads the partition at -0.444 ns setup and -0.038 ns hold. The drivers without parasitics drive no wire. In the partition they are 88 clock-tree dummy loads (``clkload*``) and the port ``test_mode``. In the top they are 50 dummy loads, 91 west outputs of ``u_phase0`` that the top leaves open (such as ``upd_w_out_data``) and ``rsp_e_out_valid`` of ``u_phase3``.

Warnings
--------

None of the 47 sessions (18 that resolve an SDC, 3 that write the top's views, 2 GDS checks, 6 view read-backs and 18 SDC read-backs) printed a warning, and no SDC warned while it was read. The read-backs noted two properties of the views:

- Both levels' timing views list ``VDD`` and ``VSS`` as plain input pins of no capacitance, since ``write_timing_model`` takes every port of the database. The netlists have no supply ports, so the read-back leaves these two pins out of the comparison.
- The timing views time their ports more optimistically than the netlist under the same SDC:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Worst setup, view / netlist (ns)
     - Worst hold, view / netlist (ns)
   * - ftic_phase, slow
     - 0.084 / 0.058
     - 0.320 / 0.376
   * - ftic_phase, typ
     - 0.444 / 0.450
     - 0.226 / 0.183
   * - ftic_phase, fast
     - 0.644 / 0.649
     - 0.037 / -0.071 (both at ``wrap_e_in[6]``)
   * - frome_tic, slow
     - 0.423 / 0.167 (both at ``ref_valid``)
     - 0.394 / 0.223 (both at ``reg_wdata[21]``)
   * - frome_tic, typ
     - 1.636 / 1.473
     - 0.204 / 0.113
   * - frome_tic, fast
     - 2.267 / 2.159
     - 0.099 / 0.050

``write_timing_model`` sets the SDC's derates aside while it measures the arcs, so the 5% OCV inside the block is missing from the views. With the derates at 1.0, the netlist reads +0.022 ns of hold at ``wrap_e_in[6]``, so most of the 0.108 ns gap is that. The partition's fast view therefore hides its wrap-around hold miss.

Broken views
------------

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Read-back
   * - the source SDC of the partition, which sources the helper
     - ``failed: line 20 still needs the sign-off helper: source /opt/signoff/sdc.tcl``
   * - the partition's slow func SDC with the ``-max`` delay of ``adc_data*`` 0.1 ns later
     - ``failed: adc_data[0] setup slack 0.903 ns, source SDC 1.004 ns``
   * - the partition's abstract without its pin ``bypass``
     - ``failed: 1 ports missing from the abstract: bypass``
   * - the top's GDS with the partition cell emptied
     - ``failed: ftic_phase has no layout in the top``
   * - the partition's abstract with ``bypass`` moved by 0.48 um, against the top's database
     - ``the top was built on another ftic_phase abstract than ...: 1 pins differ (bypass)``

Open and not checked
--------------------

- The top's timing views give ``clk`` a ``min_clock_tree_path`` above its ``max_clock_tree_path`` (2.619 against 1.325 ns at the slow corner, 1.149 against 0.593 ns at the fast one). The minimum is the earliest of the top's own registers and the maximum the latest partition clock pin, each without derates, and neither includes the partitions' own trees. The partition's view is in order (1.556 and 2.200 ns). The flat clock-tree report remains the source for insertion and skew across both levels.
- The views' port timing misses the block's OCV, as above. Integration must add margin, or time the blocks from their netlists and SPEF, which are handed off too.
- The target was not run on build/, which the flow was rewriting. The lead reruns it on the closing layout.
- DRC and LVS of the handed-off GDS were not run here. The top's sign-off on this layout stopped in DRC (second full pass record), and the partition's is clean.
- The top's abstract was read and linked, but no chip-level router has used it for pin access.
