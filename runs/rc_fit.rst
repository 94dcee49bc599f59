Layer RC against the first extraction
=====================================

FROME-TIC's global-route timing uses the platform's layer RC (``setRC.tcl`` under ``$FLOW_HOME/platforms/ihp-sg13g2``), a fit made on other designs. In the closing runs the partition met setup at global route (+0.036 ns) and read -0.526 ns on the first extraction. The top read -0.228 ns and -1.071 ns. We measured the extracted resistance and capacitance per layer on both levels, generated ``flow/layer_rc.tcl`` from the measurement, and timed the same endpoints with both sets of values.

Every figure below comes from the release 2.1 databases in ``/var/cache/frome_tic/build21`` (layout of commit 34d588f): ``grt.odb``, ``route.odb`` and ``route_{slow,typ,fast}.spef`` at both levels, with the partition's ``ftic_phase_slow.lib`` for the top. OpenROAD 26Q2 was used with 4 threads. Scratch output is in ``/var/cache/frome_tic/h2``.

Method
------

``scripts/rc_fit/measure_wires.py`` walks the dbWire of every signal and clock net in ``route.odb`` for its length per layer and its vias per cut layer, and reads the net's total capacitance (coupling included) and the sum of its resistors from ``route_typ.spef``. The slow and fast files differ from it only in ``*C_UNIT`` (1.12 and 0.88), which the script checks, so all extracted figures below are nominal unless marked slow.

- A net is a sample of a layer when that layer carries at least 90% of its routed length and the net is at least 20 um long. Capacitance is the net's total over its length. Resistance is the net's total, less 20 Ohm per via, over its length.
- The cross-check is a least-squares fit of every net of 5 um or more, with one unknown per layer and per cut layer, each net weighted per micron.

Resistance fits to 0.2% (RMS of the per-micron residual), capacitance to 16.5% at the partition and 22% at the top, where coupling varies from net to net.

Extracted against the estimate
------------------------------

Capacitance is given in fF/um and resistance in Ohm/um. The estimate is ``setRC.tcl`` as it stands. Note that the estimate uses the same value at every corner, while the extraction's slow capacitance is 1.12 times the nominal shown here.

.. list-table:: Partition (ftic_phase), capacitance
   :header-rows: 1

   * - Layer
     - Estimate
     - Extracted median
     - p10 to p90
     - Nets
     - Fit (nets)
     - Median against estimate
   * - Metal2
     - 0.169
     - 0.154
     - 0.120 to 0.182
     - 422
     - 0.144 (20,097)
     - -9%
   * - Metal3
     - 0.183
     - 0.178
     - 0.139 to 0.220
     - 784
     - 0.177 (18,200)
     - -3%
   * - Metal4
     - 0.166
     - 0.169
     - 0.121 to 0.211
     - 110
     - 0.175 (3,110)
     - +2%
   * - Metal5
     - 0.086
     - 0.182
     - 0.130 to 0.239
     - 236
     - 0.192 (1,345)
     - +112%

.. list-table:: Partition (ftic_phase), resistance
   :header-rows: 1

   * - Layer
     - Estimate
     - Extracted median
     - p10 to p90
     - Nets
     - Fit (nets)
     - Median against estimate
   * - Metal2
     - 2.535
     - 0.453
     - 0.442 to 0.468
     - 422
     - 0.450 (20,097)
     - -82%
   * - Metal3
     - 1.543
     - 0.446
     - 0.442 to 0.453
     - 784
     - 0.441 (18,200)
     - -71%
   * - Metal4
     - 0.631
     - 0.442
     - 0.439 to 0.444
     - 110
     - 0.438 (3,110)
     - -30%
   * - Metal5
     - 0.684
     - 0.441
     - 0.440 to 0.443
     - 236
     - 0.440 (1,345)
     - -36%

.. list-table:: Top (frome_tic)
   :header-rows: 1

   * - Layer
     - C extracted median
     - C p10 to p90
     - R extracted median
     - Nets
     - C fit, R fit (nets)
   * - Metal2
     - 0.143
     - 0.093 to 0.180
     - 0.449
     - 281
     - 0.147, 0.449 (9,988)
   * - Metal3
     - 0.090
     - 0.081 to 0.188
     - 0.452
     - 966
     - 0.139, 0.443 (9,419)
   * - Metal4
     - 0.132
     - 0.091 to 0.177
     - 0.442
     - 34
     - 0.159, 0.437 (1,273)
   * - Metal5
     - 0.182
     - 0.101 to 0.241
     - 0.441
     - 161
     - 0.187, 0.441 (520)
   * - TopMetal1
     - none
     -
     - none
     - 0
     - 0.045, 0.003 (27)

- The extraction's wire resistance is the rules file's value for every metal (0.44 Ohm/um on Metal2 to Metal5), not the LEF's 0.515 Ohm/um. The estimate is 1.4 to 5.6 times higher.
- Every via is extracted at the LEF's resistance, which ``flow/extract.tcl`` restores: the fit gives 20.08, 20.02, 20.08 and 20.05 Ohm for Via1 to Via4 over 1,345 to 20,842 nets, against 2 Ohm in the estimate. Vias carry about 82% of the partition's summed net resistance (164,555 vias, 2.17 per pin, against 0.71 MOhm of wire). TopVia1 fits 4.5 Ohm at the top over only 27 nets (LEF 4.0 Ohm).
- No net at either level has routed Metal1 wire (every Metal1 path is a zero-length via landing), so Metal1 cannot be measured. TopMetal1 carries 1,453 um on 27 nets at the top and none alone. TopMetal2 carries no signal.
- The top's Metal3 and Metal4 samples are mostly channel wires with few neighbours. Their median capacitance is about half of the partition's, and their p90 reaches the partition's median.
- The placement estimate (``set_wire_rc``) is 2.07 Ohm/um and 0.173 fF/um for signals and 2.49 Ohm/um and 0.145 fF/um for clocks. The partition's totals over routed length are 2.50 Ohm/um (vias included) and 0.180 fF/um for signals, 3.00 Ohm/um and 0.175 fF/um for clocks.

New values
----------

``scripts/rc_fit/generate_layer_rc.py`` writes ``flow/layer_rc.tcl`` from ``scripts/rc_fit/data/*_layers.csv``. A layer takes the partition's median when the partition has at least 30 one-layer nets, then the top's. The partition is the default source because its routing is dense and it holds the ECO gap, so the top's sparse Metal3 is not used (``--level frome_tic`` gives the top's own set). Capacitance is scaled by 1.12 for slow and 0.88 for fast. Resistance is the same at every corner.

.. list-table:: flow/layer_rc.tcl, nominal (typ)
   :header-rows: 1

   * - Layer
     - R (Ohm/um)
     - C (fF/um)
     - Source
   * - Metal1
     - 0.688
     - 0.114
     - rules file R, LEF C times Metal2's extracted-to-LEF ratio (1.65)
   * - Metal2
     - 0.453
     - 0.154
     - partition median, 422 nets
   * - Metal3
     - 0.446
     - 0.178
     - partition median, 784 nets
   * - Metal4
     - 0.442
     - 0.169
     - partition median, 110 nets
   * - Metal5
     - 0.441
     - 0.182
     - partition median, 236 nets
   * - TopMetal1
     - 0.011
     - 0.111
     - rules file R, LEF C of a lone wire
   * - TopMetal2
     - 0.0055
     - 0.090
     - rules file R, LEF C of a lone wire
   * - Via1 to Via4
     - 20 Ohm
     -
     - LEF, which the fit matches within 0.4%
   * - TopVia1, TopVia2
     - 4.0, 2.2 Ohm
     -
     - LEF
   * - signal, clock
     - 2.50, 3.00
     - 0.180, 0.175
     - partition totals over routed length

Slack at global route against the first extraction
--------------------------------------------------

``scripts/rc_fit/compare_slack.tcl`` lists the 100 worst setup endpoints of ``grt.odb`` (slow corner, func SDC, ``estimate_parasitics -global_routing``, as in ``flow/report_timing.tcl``) and times the same endpoints on ``route.odb`` with ``route_slow.spef`` and on ``grt.odb`` with the slow values of ``flow/layer_rc.tcl`` in place of ``setRC.tcl``. The gap is extracted less estimated slack per endpoint, so a negative gap is an optimistic estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup, grt platform RC (ns)
     - Worst setup, first extraction (ns)
     - Worst setup, grt new RC (ns)
     - Gap median, p10, worst, platform RC (ns)
     - Gap median, p10, worst, new RC (ns)
     - Optimistic endpoints, platform and new RC
   * - ftic_phase
     - +0.036 (TNS 0.000)
     - -0.526 (TNS -9.43)
     - -0.399 (TNS -7.80)
     - +0.021, -0.340, -0.764
     - +0.222, -0.099, -0.232
     - 45, 14
   * - frome_tic
     - -0.228 (TNS -0.83)
     - -1.071 (TNS -34.99)
     - -1.105 (TNS -40.15)
     - -0.176, -0.840, -1.326
     - +0.128, -0.209, -0.233
     - 60, 24

With the new values the worst optimism drops from 0.76 to 0.23 ns at the partition and from 1.33 to 0.23 ns at the top. The estimate is now pessimistic on the median endpoint, by 0.22 ns at the partition and 0.13 ns at the top, for the length reason given below.

Per-endpoint figures are in ``scripts/rc_fit/data/*_endpoints.csv``.

Causes of the gap
-----------------

The gap was split on the path that was worst at global route. Each figure is extracted less estimated, as a median over the 100 endpoints with its range, first with the platform's RC and then with the new values. Launch latency counts only endpoints whose worst start register is the same in both sessions (68 at the partition, 17 at the top).

.. list-table::
   :header-rows: 1

   * - Part (ns)
     - ftic_phase, platform
     - ftic_phase, new
     - frome_tic, platform
     - frome_tic, new
   * - Capture clock latency
     - +0.162 (+0.101 to +0.213)
     - +0.050 (+0.004 to +0.104)
     - -0.262 (-1.010 to -0.122)
     - -0.164 (-0.217 to -0.090)
   * - Launch clock latency
     - +0.240 (+0.132 to +0.240)
     - +0.075 (+0.024 to +0.075)
     - -0.573 (-0.574 to -0.437)
     - -0.173 (-0.218 to -0.058)
   * - Wire delay on the data path
     - +0.015 (-0.004 to +0.104)
     - +0.007 (-0.003 to +0.083)
     - +0.014 (-0.639 to +0.134)
     - +0.006 (-0.216 to +0.064)
   * - Cell delay on the data path
     - -0.119 (-0.527 to +0.580)
     - -0.282 (-0.623 to +0.076)
     - -0.312 (-0.652 to +0.541)
     - -0.402 (-0.747 to -0.039)

- Clock tree. With the platform's RC the partition's clock arrives 0.16 to 0.24 ns later once extracted, and the top's earlier by up to 1.0 ns. The twelve worst top endpoints are ``u_arbiter`` registers whose clock arrives 1.0 ns earlier once extracted. For ``u_arbiter.upd_addr[2]`` the capture latency reads 3.93 ns at global route, 2.92 ns extracted and 3.09 ns with the new values.
- Cell delay on the worst partition endpoints. The worst six (an SRAM address pin of ``u_kernel_bank`` and five clock-gate clones of ``u_kernel_regs``) have 0.48 to 0.58 ns more cell delay once extracted than at global route, and 0.07 to 0.08 ns more than with the new values.
- Length. The global route's lengths are longer than the routed ones, not shorter. In the partition they total 1,971,526 um against 1,590,909 um routed, and a net's routed length is a median 0.67 of its global one (p90 0.94, 15,027 nets of 20 um or more). On the path nets the median is 0.63 (726 nets). The top reads 1,047,845 um against 834,591 um, with a median of 0.63 (8,393 nets). There are no detours to speak of. This is why correct per-micron values leave the estimate pessimistic on most paths: the path nets' estimated slow capacitance is a median 1.32 times the extracted with the new values (1.27 with the platform's), and 1.05 times in sum (0.85).
- Layer assignment. The global route puts more on the lower layers than the router does: Metal2 541 mm against 357 mm routed, Metal3 712 against 545 mm, Metal4 277 against 266 mm, Metal5 442 against 424 mm.
- Pin access at the partition. On reading back ``grt.odb``, ``estimate_parasitics -global_routing`` reports EST-0026 (missing route to pin) until its message limit of 1,000, so at least 1,000 pins are left out of their nets' estimates. The first 1,000 messages name 938 nets, 35 of them on the 100 paths. The top reports none. On the path nets, 64 estimates read under half the extracted capacitance with the platform's RC, and 52 with the new values.
- Vias. Routed nets carry 2.17 vias per pin at the partition and 2.06 at the top, each extracted at 20 Ohm. The global route's via count per net was not read, so the via part of the estimate could not be set against the extraction net by net.

Closing with the new values
---------------------------

Two trial closing runs built both levels with an earlier version of the spare cells of commit 1a431e2, each from an empty build folder, on 34d588f. trialA used the platform's values and trialB flow/layer_rc.tcl. Both used 6 threads. The flow's own reports give the figures below (func, slow corner for setup, fast for hold), with release 2.1 for reference.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (platform RC, no spares)
     - trialA (platform RC)
     - trialB (new RC)
   * - Partition setup at global route (ns)
     - +0.036
     - +0.025
     - -0.419
   * - Partition setup at the start of ECO rounds 1, 2 and 3 (ns)
     - -0.526, -0.208, +0.226
     - -0.798, +0.010, -0.003
     - -0.103, +0.208, +0.107
   * - Partition final setup and hold (ns)
     - +0.184, +0.054
     - +0.224, +0.048
     - +0.109, +0.045
   * - Partition standard-cell area (um2)
     - 356,267
     - 363,589 (spares included)
     - 369,697 (spares included)
   * - Top setup at global route (ns)
     - -0.228
     - +0.045
     - -0.106
   * - Top setup at the start of ECO rounds 1 and 2 (ns)
     - -1.071, +0.083
     - -0.221, +0.007
     - +0.191, +0.298
   * - Top final setup and hold (ns)
     - +0.082, +0.047
     - +0.060, +0.052
     - +0.298, +0.050

With the new values the first extraction comes within 0.32 ns of the global route at the partition and reads better than it at the top, where the platform's values left gaps of 0.82 and 0.27 ns in trialA. The partition's second ECO round starts with 0.2 ns to spare, so its third round only repairs hold. The estimate's pessimism on most paths costs 1.7% of partition area (6,100 um2 of repair) and leaves less setup margin at the end (+0.109 ns against +0.224 ns), while the top ends with more (+0.298 ns against +0.060 ns). Since the first ECO round's start moved from -0.798 to -0.103 ns and every figure still meets its target, we keep the new values.

The release 2.2 record run (45eecb9, runs/release_2.2.rst) used the new values with the final spare placement. The partition's global route read -0.068 ns, and its three ECO rounds started at -0.253, -0.073 and +0.192 ns. The top's global route read +0.040 ns, and its two rounds started at +0.279 and +0.280 ns. Sign-off gave setup +0.185 ns and hold +0.046 ns in the partition and +0.366 and +0.075 ns at the top.

Note that the tie nets of trialA and trialB carried their tie cells' names, which broke SPEF and the sign-off netlist read. The sign-off of both trials was therefore not used, and the release run carries the renamed nets.

Not measured
------------

- The estimate's resistance per net. ``rsz::sum_parasitic_network_resist`` returned 0 for estimated nets, so only the capacitance of the estimate was compared net by net.
- Metal1, TopMetal1 and TopMetal2 capacitance, and the resistance of the three, come from the rules file and the LEF rather than from routed nets.
- The fast and typical corners were not timed. Their capacitance follows the extraction's scaling by construction.
- The number of pins behind EST-0026 beyond the message limit.

Commands
--------

::

   openroad -python -no_splash -exit scripts/rc_fit/measure_wires.py ftic_phase
   openroad -python -no_splash -exit scripts/rc_fit/measure_wires.py frome_tic
   python3 scripts/rc_fit/generate_layer_rc.py
   scripts/rc_fit/run.sh      # all of the above, the three timing sessions per level and the summaries
