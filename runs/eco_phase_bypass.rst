Per-phase bypass ECO on the release 2.2 top
============================================

Release 2.3 adds a bypass for each phase as a metal-only change of the release 2.2 top. ``CONTROL`` bits 7:4 bypass one phase each, and phase p is bypassed when bit 0 or bit 4+p is set (doc/interface.rst). The partition and its release 2.2 database do not change. The frozen RTL, model and bench stay as they are. eco/phase_bypass.patch changes copies of them in build/eco/phase_bypass, and the change to the layout is flow/frome_tic/metal_eco_change.tcl, run by ``make metal-eco-top`` on build/frome_tic/final.odb.

The figures below come from the release run of runs/release_2.3.rst, whose ECO stage ran at 8f109a9 on the rebuilt release 2.2 base. A trial of the same change file on the project's own build folder gave the same final DEF byte for byte.

RTL change and bench
--------------------

The patch touches three RTL files. The register file holds ``phase_bypass[3:0]``, written with bits 0 and 1 and read back in bits 7:4. The combiner's one bypass register becomes four, ``bypass[p] <= phase_bypass[p] | bypass_enable``, one for each partition pin, so a phase bit acts on the same vector as bit 0. The model keeps bits 7:4 and applies the bypass per phase.

The bench case ``phase_bypass`` runs the whole ``bypass_lms`` sequence first and then the per-phase part: each phase alone, two, all four, bit 0 with phase bits (one write changes both), read-back after every write, a reset with phase bits set, history reads of a bypassed and a corrected phase (bit 48), and 24 reference words with phase 2 bypassed. It is 9,332 cycles with 96 host operations. The ECO's design file runs it in place of ``bypass_lms``, since sign-off allows twelve bench runs and the top has twelve. The ``regs`` case of the copies writes 0xFFFFFF0C to ``CONTROL`` rather than 0xFFFFFFFC, since bits 7:4 are no longer unused.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench
     - Result of ``+test=phase_bypass``
   * - frozen (rtl/)
     - patched
     - ``BENCH FAIL: cycle 4633: lane 0 is fddf, expected fdf8``, at the first per-phase write (``CONTROL`` = 0x12); the ``bypass_lms`` part before it passes
   * - patched
     - patched
     - BENCH PASS, 9,332 cycles

On the patched RTL, ``signoff run signoff/frome_tic.phase_bypass.toml --only design,bench,coverage,mutants`` passed all twelve runs, with coverage of 97.16% of lines and 95.32% of branches and 26 of 30 mutants caught (20 of 20 in control logic). The four survivors are those of release 2.2 (mutants 8, 13, 26 and 28 of the README), and no drawn mutant fell in the new logic. Six hand-made faults of the new logic each failed the case: no reset of ``phase_bypass``, a phase bit lost in the combiner, the bypass registers without bit 0, the read-back without bit 4, phase 1's pin on ``bypass[2]``, and the phase bits one cycle late.

Logic difference
----------------

``make eco-diff`` synthesises the copies with the top's synthesis script and compares the netlist with the frozen one (scripts/eco/logic_diff.py). Both netlists are cut at registers and at block pins and simulated on 8,192 patterns in groups of different one-densities. A register whose cone reads an added register counts as changed too, since random patterns can miss a 16-bit address decode. The result matches eco/phase_bypass.changes, 17 names:

.. list-table::
   :header-rows: 1

   * - Change
     - Registers or pins
     - Cone
   * - added
     - ``phase_bypass[3:0]``
     - ``host_data[7:4]`` (the command's write data), the ``CONTROL`` write decode, itself
   * - added
     - ``bypass[3:0]``
     - ``bypass_enable``, ``phase_bypass[p]``
   * - removed
     - ``bypass``
     - (becomes ``bypass[3]``)
   * - next state
     - ``read_data[7:4]``
     - the read value, now with ``phase_bypass[p]`` on a read of ``CONTROL``
   * - pin
     - ``u_phase0/bypass`` to ``u_phase3/bypass``
     - ``bypass[p]``

The comparison proves nothing. Equivalence is proved by sign-off's ``equiv``. ``make metal-eco-top`` runs the same comparison on the ECO'd netlist against the patched synthesis, with the spare registers named as the change file chose them and scan held off, and finds no change. Against the frozen synthesis, as a bad input, the ECO'd netlist fails it with 8 changes (the bypass register, ``read_data[7:4]`` and the four partition pins).

The change
----------

The change file finds each existing net by its function and stops if one is wrong: the ``CONTROL`` write hold (the net on pin A2 of the gates in front of both ``bypass_enable`` and ``lms_enable``), the read decode of address 1 (the partner of ``bypass_enable`` on one AOI221), the decode state and the write flag of the command. A new register's clock is a leaf net that only buffers join to the ``clk`` port, whose every sink is a register clock pin and which has seven sinks or fewer; no leaf behind a clock gate qualifies. Its reset is a leaf of the buffer tree of the synchronized ``rst_n`` (the output of ``u_reset_sync``'s bypass gate), which also resets ``bypass_enable``, with seven sinks or fewer. ``bypass_enable``'s own reset net already drives eight pins.

Before wiring anything it counts the spares it needs by kind against those free within 1,000 um of the ``CONTROL`` register, and then chooses them step by step, each the closest free spare of its kind to the cells that it joins. Registers follow the gate that drives their D pin, and inverters and buffers the cell that they serve. An XNOR2 with its tied-low input serves as an inverter. The hold and read-select nets each gain a buffer, because their drivers are single-strength gates and the new loads lie up to 450 um away.

.. list-table::
   :header-rows: 1

   * - Kind
     - Needed
     - Free within 1,000 um
   * - ``sg13g2_dfrbpq_1``
     - 7
     - 18
   * - ``sg13g2_mux2_1``
     - 4
     - 9
   * - ``sg13g2_nor2_1``
     - 5
     - 9
   * - ``sg13g2_nand2_1``
     - 1
     - 9
   * - ``sg13g2_a21oi_1``
     - 4
     - 9
   * - ``sg13g2_inv_1`` or ``sg13g2_xnor2_1``
     - 8
     - 18
   * - ``sg13g2_buf_4``
     - 5
     - 9

The present bypass register becomes ``bypass[3]`` behind a new OR. Partition 0 keeps the present buffer ``place4912`` and its net, now fed by ``bypass[0]``. Partitions 1 and 2 each get a spare buffer, and the antenna diode beside each of their pins moves with the pin. ``read_data[4+p]`` takes its old value OR (a read of ``CONTROL`` AND ``phase_bypass[p]``), from an AOI21 and an inverter placed on the way from the D pin's driver to the register, the bit with the least slack first. The read of ``CONTROL`` is the address decode in the decode state without the write flag, a NAND2 and a NOR2.

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
     - Location (um)
     - Clock, reset
   * - ``phase_bypass[0]``, hold mux
     - ``spare_28_flop0``, ``spare_28_mux``
     - 3288, 85
     - ``net5526``, ``net4456``
   * - ``phase_bypass[1]``, hold mux
     - ``spare_29_flop1``, ``spare_29_mux``
     - 3019, 44
     - ``net5623``, ``net4443``
   * - ``phase_bypass[2]``, hold mux
     - ``spare_02_flop0``, ``spare_02_mux``
     - 3808, 59
     - ``net5414``, ``net4487``
   * - ``phase_bypass[3]``, hold mux
     - ``spare_10_flop0``, ``spare_10_mux``
     - 3559, 47
     - ``net5518``, ``net4473``
   * - ``bypass[0]``, OR
     - ``spare_28_flop1``, ``spare_28_nor``, ``spare_28_xnor``
     - 3288, 89
     - ``net5526``, ``net4456``
   * - ``bypass[1]``, OR, pin buffer
     - ``spare_02_flop1``, ``spare_02_nor``, ``spare_02_xnor``, ``spare_01_buf``
     - 3806, 62 (buffer 4240, 81)
     - ``net5414``, ``net4494``
   * - ``bypass[2]``, OR, pin buffer
     - ``spare_04_flop0``, ``spare_04_nor``, ``spare_04_inv``, ``spare_04_buf``
     - 4028, 85
     - ``net5418``, ``net4501``
   * - ``bypass[3]`` OR
     - ``spare_29_nor``, ``spare_10_xnor``
     - 3035, 40 and 3567, 51
     - (the present register)
   * - ``CONTROL`` hold buffer
     - ``spare_10_buf``
     - 3571, 51
     -
   * - decode state buffer, taking the scan input of ``u_mbist.address[6]`` (6.077 ns of setup slack)
     - ``spare_28_buf``
     - 3301, 89
     -
   * - read of ``CONTROL``, its buffer
     - ``spare_10_nand``, ``spare_10_nor``, ``spare_02_buf``
     - 3573, 44 and 3821, 59
     -
   * - read-back of bits 7, 6, 5, 4
     - AOI21 and inverter of clusters 28, 10, 29 and 02
     - 3304, 3571, 3031, 3824
     -

Of 76 touched nets, 42 had wires that were destroyed and routed again, and 34 are new. Sign-off's ``frozen`` counts 94 nets rerouted, since it also counts the tie nets that lost pins. Metal1 to Metal5 and Via1 to Via4 changed. The ten base layers (Activ, GatPoly, Cont, pSD, NWell, the cell boundary and recognition layers, SRAM, TEXT) are equal to release 2.2 (``make metal-eco-layers-top``), and the stage compares every cell's master, location, orientation and status with the start.

Scan chains
-----------

The seven new registers stay out of the scan chains, and this is a missed target (signoff/pending). With a scan mux for each, the change needs eleven muxes, and the four clusters near the register file hold four. Scan muxes built from NOR2, AOI21 and inverters (as the plan of the design review suggests) brought the count within 1,000 um, but each layout tried then had nets several hundred um long into single-strength gates. They broke the antenna ratio on one or two nets after three reroutes, and the register-file paths missed setup by up to 1.4 ns. Without the scan muxes the change routes clean and meets timing. Chain 4 keeps its 990 registers. The change file still builds the scan muxes with ``ECO_SCAN=1``, and the scan shift check follows such a mux (scripts/scan_shift/netlist.tcl), which a trial with chain 4 at 997 registers passed. The next base layers should carry scan registers in the spare clusters.

Routing and antennas
--------------------

The first layouts left nine touched nets over the antenna ratio of 200, up to 1,660 at a register's D pin 950 um from its mux. The south band is full on Metal3, and a long Metal3 run that reaches its driver only through Metal5 charges the gate on its own. The stage therefore steers the rerouted nets off Metal3 (a global-route adjustment of 0.9), and routes a net still over the ratio once more with Metal3 and Metal4 closed to it (0.99). In the released layout no net needed that second route. In an earlier trial one did. A diode would have been a new cell, and ``repair_antennas -jumper_only`` reads the detailed routes on a routed database and inserted no jumper.

The detailed router's third pass works in tiles as large as a net's guides. With long nets among its last violations it ran on one thread for 15 to 20 minutes in several trials, and in the released layout it took under a minute. Runs repeat exactly at a fixed thread count, and the ECO runs at 8 threads as ``make signoff NUM_CORES=8`` does.

Timing
------

Slack at the changed endpoints on the flow's extraction, func mode, worst of the slow and fast corners (reports/metal_eco_timing.txt):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - worst of the top
     - +0.304
     - +0.279
     - +0.055
     - +0.056
   * - ``read_data[4]`` D
     - +1.574
     - +0.527
     - +0.362
     - +0.516
   * - ``read_data[5]`` D
     - +1.486
     - +0.573
     - +0.375
     - +0.538
   * - ``read_data[6]`` D
     - +1.329
     - +0.737
     - +0.338
     - +0.447
   * - ``read_data[7]`` D
     - +0.935
     - +0.662
     - +0.390
     - +0.244
   * - ``bypass[3]`` D
     - +6.239
     - +2.797
     - +0.221
     - +0.742
   * - ``u_phase0/bypass`` to ``u_phase3/bypass``
     - +4.383 to +5.528
     - +4.252 to +5.910
     - +0.279 to +0.708
     - +0.181 to +0.840

The new registers' clock arrivals after the ``clk`` port, as the capture network delay of their worst setup path (reports/metal_eco_clocks.txt), lie between 2.51 and 2.69 ns at the slow corner and between 1.08 and 1.16 ns at the fast corner, within the top registers' range of release 2.2.

The first trials put the read-back gates up to 600 um from the register file and missed setup on ``read_data[4]`` by 1.414 ns. The path ran from a single-strength NOR2 across 0.19 pF to four AOI21s, and the hold mux of ``phase_bypass[3]`` sat 800 um from its register. The read-select and hold buffers and the placement of each register beside its driver came from those paths.

Sign-off and own checks
-----------------------

``signoff run signoff/frome_tic.phase_bypass.toml`` gave SIGNOFF PASS with 31 checks passed, and 32 at the release bars. ``equiv`` proves the netlist equal to the patched RTL's synthesis with ``scan_en`` and ``test_mode`` at 0, ``crossings`` passes with the new registers in the ``clk`` domain, and ``frozen`` finds 0 cells added, removed, resized or moved and 94 nets rerouted, with base layers, ports, pins and outline kept. The first trial sign-off failed ``electrical`` on a fanout of 9 at ``u_regfile.state[2]`` and ``frozen`` on two except names (the antenna diodes, which the check does not count as changed); 8f109a9 fixed both. Setup and hold read +0.364 and +0.076 ns (release 2.2: +0.366 and +0.075 ns). The own checks on the ECO'd top and the rebuild are recorded in runs/release_2.3.rst.

Run times at 8 threads: the ECO stage 224 s, final, extraction and GDS about a minute, the netlist comparison 4 s, and the GDS layer comparison 651 s.

.. image:: frome_tic_eco.png
   :alt: The ECO'd top, the cells that the change rewired framed in blue, all in the south band beside partitions 2 and 3 and at the east end

runs/frome_tic_eco.png (``make image-eco``) shows the top with the cells that the change rewired framed in blue.
