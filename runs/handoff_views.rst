Hand-off views of both levels
=============================

Chip integration receives FROME-TIC as the routed top, ``frome_tic``, with its four copies of the hardened partition ``ftic_phase`` merged into the GDS, together with each level's abstract, timing views, netlist, parasitics and constraints. ``make handoff`` (in handoff.mk) writes them from the final databases of both levels and reads every view back in a plain session. ``make handoff-bad`` runs the same read-backs on broken copies, each of which must fail.

This record covers release 2.1: the hand-off scripts of commit e2a0a8f run on the release databases, which the ``make signoff`` of runs/release_2.1.rst built. The layout is that of release 2.0 (closing11, commit 4a6698e), and every figure of runs/signoff.csv came out the same. We ran the targets with their defaults:

.. code-block:: sh

   make handoff
   make handoff-bad

``make handoff`` took 223 s on 3 threads (``HANDOFF_THREADS``) and ended with "PASS: every view read back". ``make handoff-bad`` took 27 s and ended with "PASS: every broken view failed its read-back". The summary with every figure below is build/handoff/handoff.txt, with the session logs in build/handoff/logs.

What is handed off
------------------

Each level has a folder of its own under build/handoff. GDS, netlist, SPEF and the partition's abstract are copies of what the flow wrote. The timing views, the top's abstract and every SDC are written by the target.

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
   * - LEVEL_{slow,typ,fast}_late.lib
     - 402 kB each
     - 187 kB each
     - late view of each corner, read with ``read_liberty -max``
   * - LEVEL_{slow,typ,fast}_early.lib
     - 402 kB each
     - 187 kB each
     - early view of each corner, read with ``read_liberty -min``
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
     - 9 files, 3.7 to 4.5 kB
     - resolved from constraints/, for func, scan_shift and mbist at each corner

The flow's own single view of each partition corner (build/ftic_phase/ftic_phase_CORNER.lib), which the top's flow and sign-off read, is no longer handed off.

Timing views
------------

Release 2.0 handed off one view per corner from ``write_timing_model``. Those views timed the ports up to 0.231 ns (setup) and 0.165 ns (hold) more optimistically than the netlists, and the top's ``clk`` view gave a ``min_clock_tree_path`` above its ``max_clock_tree_path``. Release 2.1 replaces them with a late and an early view per level and corner, written by scripts/handoff/views.tcl in an ``sta`` session of its own for each level and corner.

- **Netlist.** The partition is read from its netlist and SPEF. The top is read flat, every copy linked to the partition's netlist and annotated with the partition's SPEF by ``read_spef -path``, so that its views count the partitions' paths and clock trees.
- **Derates.** ``write_timing_model`` sets the SDC's derates aside, so they go into the delays instead. The session writes every cell and wire delay to SDF, scales it and annotates it back (scripts/handoff/scale_sdf.py). The late view takes 0.95 on the min delays and 1.05 on the max delays, as the SDC's 5% OCV does. The early view takes 0.95 on both, so that its clock-to-output and through arcs give the earliest arrival. Its checks and clock tree paths would then pair an early clock with early data, so the early view takes those groups from the late view (538 groups in each partition view, 536 of them checks).
- **Timing checks** stay with the Liberty tables. SDF carries one value per check, whatever the slews at its pins. In the first trial this read up to 0.11 ns off the table (the hold check of ``out_e_out[29]``: -0.408 ns from SDF against -0.297 ns at the path's slew), so the scaled SDF leaves every ``TIMINGCHECK`` out.
- **Output loads** are left out of the model's SDC. The delays written to SDF would keep the 20 fF of ``set_load``, and the view's load tables would add it again. In the first trial this made ``upd_w_out_data[54]`` 33 ps too late, and so optimistic in hold.
- **Port nets.** A chip session sees each input pin as one lumped load, while the netlist's driving cell sees the extracted port net with its resistance. On the top's long nets this differed by up to 34 ps (``scan_in[0]``, 0.169 pF) and 16 ps on ``reg_clk`` (0.131 pF). The model keeps the hand-off SDC's driving cells, so that each port net is timed as in the netlist. A third session (scripts/handoff/drive.tcl) reads the views as a chip session does and measures the delay to each pin. Each arc then moves by the netlist's delay to the port's loads, less the model's, less the delay to the pin. Where an input has several loads, each arc takes the one that makes it the more pessimistic.
- **Early loads.** The model gives each input the load of its max analysis. The early view carries the min load of the net instead (0.0169 against 0.0197 pF on the partition's ``clk``), which sets the driving cell's delay on early paths.
- **Unclocked inputs.** An input bounded by ``set_max_delay -ignore_clock_latency`` (``slot`` in the partition, ``rst_n``, ``reg_rst_n`` and ``mbist_mode`` at the top) is timed without the capture clock's latency, which a setup arc from the clock pin would take off. These inputs get setup arcs of the bounded delay from the annotated session. In the first trial ``slot[1]`` read 1.279 ns more slack through the views than in the netlist.

A chip session reads the two views of a corner with ``read_liberty -max LEVEL_CORNER_late.lib`` and ``read_liberty -min LEVEL_CORNER_early.lib``, and must not derate them again:

.. code-block:: tcl

   set_timing_derate -early 1.0 -cell_delay [get_lib_cells {frome_tic_slow_late/frome_tic frome_tic_slow_early/frome_tic}]
   set_timing_derate -late 1.0 -cell_delay [get_lib_cells {frome_tic_slow_late/frome_tic frome_tic_slow_early/frome_tic}]

The views are exact for the hand-off SDC's driving cell, ``sg13g2_buf_2``. A stronger driver at the chip sees less of the port net's resistance, so its port-net correction is smaller than the one in the views.

Constraints
-----------

Every SDC in constraints/ sources the sign-off helper and takes its port delays from ``at_mean_arrival``, which names the register nearest the mean clock arrival as a ``-reference_pin``. The receiving team has no such helper, so the hand-off SDC carries numbers instead. scripts/handoff/resolve_sdc.tcl reads the source SDC on the final database with the SPEF of one corner, takes the register that the helper chose, and replaces each ``{*}$outside`` by ``-clock`` and a delay moved by that register's clock arrival, late for ``-max`` and early for ``-min``. An output delay counts back from the capture clock, so the arrival is taken from it. There is one file per corner, and its comment names the corner, the register, both arrivals, the mean, the source SDC and the database with its checksum. The scripts and the databases are those of release 2.0, so the references are those of runs/release_2.0.rst and the earlier record (for example 2.952 ns for the top's ``clk`` and 1.580 ns for the partition's at the slow corner). The top's SDC is resolved with the flow's partition view, as sign-off reads it.

Read-back
---------

Every view was read back once, and all 26 read-backs passed. None of the 63 sessions printed a warning or an error.

- **GDS** (scripts/handoff/check_gds.py, KLayout). Each GDS has its level as its only top cell, an outline equal to the abstract's size (1012.8 x 967.68 um and 4430.4 x 1107.54 um) and no empty cell. In the top the partition cell is placed 4 times, at the DEF's places, and holds the same 234,707 instances and 206,758 shapes on 15 layers as the partition's own GDS.
- **Abstracts and timing views** (scripts/handoff/check_views.tcl, OpenROAD, at each corner). A test top instantiates the level and wires each pin to a port of the same name. It links on the kit's LEFs and Liberty with the abstract and both views. The 510 ports of ftic_phase and the 242 of frome_tic are exactly the abstract's signal pins and the views' pins. Under the level's func SDC of the corner, with the views' own derate at 1.0, the slack through every port is compared with the netlist's, which the record session takes from the netlist with its SPEF (the top flat) under the same SDC. A port may read at most 5 ps more slack through the views. The clock pin's clock tree paths must lie within 20 ps of the netlist's earliest and latest clock arrival at the registers and SRAMs, with the derates, after the pin. The netlist arrivals count from the port with its driving cell, and the delay to the pin under the same cell is taken off.
- **SDC** (scripts/handoff/check_sdc.tcl, OpenSTA ``sta`` with /opt/signoff left off the path). No line may ``source`` a file or call the helper. Each SDC is read on its level's final.v with the SPEF of its corner, the top with the flow's partition view of the corner. The worst setup and hold slack through every port, and of the whole design, must equal what the source SDC gave in the session that resolved it, within 2 ps. All 18 passed. 1,018 slacks were compared per partition SDC and 479 or 480 per top SDC, and they differed by at most 0.5 ps.

Views against the netlist
-------------------------

The gap is the slack through the views less the slack in the netlist, over every port (1,016 slacks in the partition, 477 at the top). A positive gap is optimism.

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Largest setup gap (ps)
     - Largest hold gap (ps)
     - Release 2.0, setup and hold (ps)
   * - ftic_phase, slow
     - +2.7 (``out_e_out[43]``)
     - +0.8 (``out_e_out[20]``)
     - +118, +56
   * - ftic_phase, typ
     - +2.5 (``upd_w_out_data[37]``)
     - +0.4 (``mbist_fail[0]``)
     - +19, +49
   * - ftic_phase, fast
     - +2.7 (``wrap_e_in[1]``)
     - +0.2 (``mbist_fail[0]``)
     - +10, +44
   * - frome_tic, slow
     - +2.2 (``out_data[3]``)
     - +1.2 (``reg_rdata[5]``)
     - +231, +165
   * - frome_tic, typ
     - +1.6 (``out_data[3]``)
     - +0.6 (``reg_rdata[5]``)
     - +142, +86
   * - frome_tic, fast
     - +1.3 (``out_data[6]``)
     - +0.3 (``scan_out[3]``)
     - +96, +45

The release 2.0 column compares worst slacks only, as that read-back did, so it is a lower bound on its port gaps. The views are also close on the pessimistic side: no port reads more than 6.1 ps less slack through them than in the netlist (the hold of ``wrap_e_in[3]`` in the partition at the slow corner), and at the top no more than 0.1 ps.

Clock tree paths
----------------

Both views of each level give the same clock tree paths, since the early view takes them from the late one. With the derates, after the clock pin:

.. list-table::
   :header-rows: 1

   * - Level, clock
     - Corner
     - min / max clock tree path (ns)
     - Netlist, earliest / latest arrival after the pin (ns)
     - The same after the port (ns)
   * - ftic_phase, clk
     - slow
     - 1.283 / 1.922
     - 1.283 / 1.922
     - 1.321 / 1.971
   * - ftic_phase, clk
     - typ
     - 0.806 / 1.206
     - 0.806 / 1.206
     - 0.832 / 1.239
   * - ftic_phase, clk
     - fast
     - 0.544 / 0.805
     - 0.544 / 0.805
     - 0.561 / 0.828
   * - frome_tic, clk
     - slow
     - 2.603 / 3.630
     - 2.603 / 3.630
     - 2.645 / 3.683
   * - frome_tic, clk
     - typ
     - 1.625 / 2.300
     - 1.625 / 2.300
     - 1.653 / 2.336
   * - frome_tic, clk
     - fast
     - 1.084 / 1.567
     - 1.084 / 1.567
     - 1.102 / 1.591
   * - frome_tic, reg_clk
     - slow
     - 0.642 / 0.820
     - 0.642 / 0.820
     - 0.912 / 1.130
   * - frome_tic, reg_clk
     - typ
     - 0.398 / 0.516
     - 0.398 / 0.516
     - 0.559 / 0.703
   * - frome_tic, reg_clk
     - fast
     - 0.265 / 0.343
     - 0.265 / 0.343
     - 0.362 / 0.457

The arrivals are found with the clock-tree report's own code (scripts/clock_arrivals.tcl) over the same 9,348 sinks of the top (2,066 in the partition), the earliest at min and the latest at max. The latest arrival of ``clk`` at the top after the port, 3.683 ns slow and 1.591 ns fast, equals the insertion of the clock-tree report of the release run. That report's "earliest" is the earliest late arrival (2.974 ns slow), whereas the clock tree paths give the earliest early arrival. The view of ``clk`` now holds the partitions' trees, and its max, 3.630 ns, is the latest partition register (``u_phase3/u_kernel_regs.g_coefficient[4].shadow_value[7]``).

The top's hold gap of release 2.0
---------------------------------

Release 2.0 left about 0.10 ns of the top's hold gap at ``reg_wdata[28]`` unexplained, since it stayed with the derates at 1.0. We wrote the release 2.0 view of the top again with its script (scripts/handoff/timing_model.tcl of commit 3cbc431) on the release databases, and timed the hold path of ``reg_wdata[28]`` (to ``hold_wdata[28]``, clocked by ``reg_clk``) with every derate at 1.0 in three scratch ``sta`` sessions: the netlist under the hand-off SDC, the netlist under the model's SDC, and the test top through the view.

.. list-table::
   :header-rows: 1

   * - Slow corner, derates at 1.0
     - Netlist, hand-off SDC
     - Netlist, model's SDC
     - Release 2.0 view
   * - hold slack
     - 0.273 ns
     -
     - 0.391 ns
   * - slew of ``reg_clk`` at the port
     - 0.421 ns (``sg13g2_buf_2`` on 0.131 pF)
     - 0
     - 0.423 ns (``sg13g2_buf_2`` on the lumped pin)
   * - port to the first clock buffer
     - 0.315 ns
     - 0
     - 0.295 ns
   * - ``clkbuf_0_reg_clk``
     - 0.247 ns
     - 0.142 ns
     - in the arc
   * - clock latency after the port net
     - 0.739 ns
     - 0.623 ns
     - in the arc
   * - data delay after the port net
     - 0.178 ns
     - 0.161 ns
     - in the arc
   * - latency less data plus hold time
     - 0.332 ns
     - 0.234 ns
     - 0.234 ns (the hold arc)

The view's hold arc was 0.098 ns short because the model was written without driving cells. ``reg_clk`` then switched in no time, so ``clkbuf_0_reg_clk`` took 0.142 ns instead of the 0.247 ns that it takes behind the 0.42 ns slew of the driving cell on the 0.13 pF port net. The clock arrived 0.116 ns early in all and the data 0.017 ns early. Most of the remaining 0.020 ns is the port net, whose 0.315 ns to the first buffer the lumped pin gives as 0.295 ns. Release 2.1 keeps the driving cells in the model and corrects the port nets, and ``reg_wdata[28]`` now reads a hold gap of at most 1.2 ps at every corner.

Warnings
--------

No session printed a warning. Both levels' timing views still list ``VDD`` and ``VSS`` as plain input pins of no capacitance, since ``write_timing_model`` takes every port of the database. The netlists have no supply ports, so the read-back leaves these two pins out of the comparison.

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
   * - the partition's slow views written without the derates
     - ``failed: adc_data[0] setup slack 1.318 ns through the views, 1.162 ns in the netlist``
   * - the partition's slow views with min and max clock tree paths swapped
     - ``failed: late view: min_clock_tree_path 1.922 ns above max_clock_tree_path 1.283 ns on clk``
   * - the top's GDS with the partition cell emptied
     - ``failed: ftic_phase has no layout in the top``
   * - the partition's abstract with ``bypass`` moved by 0.48 um, against the top's database
     - ``the top was built on another ftic_phase abstract than ...: 1 pins differ (bypass)``

Open and not checked
--------------------

- The views are held to the netlist under the hand-off SDC's driving cell and 20 fF loads. A chip driver or load far from those shifts the port-net correction, which is up to 34 ps at the top. The views were not compared with the netlist under any other environment.
- Only func is modelled. scan_shift and mbist have their resolved SDC files for timing the netlists, but no views of their own.
- The SPEF is the flow's extraction, without fill. Sign-off extracts afresh and reads +0.225 ns of setup in the partition against +0.184 ns here.
- DRC and LVS were not run on the handed-off GDS by this target. The files are byte for byte the GDS files that the release run's sign-off found clean at both levels.
- The top's abstract was read and linked, but no chip-level router has used it for pin access.
