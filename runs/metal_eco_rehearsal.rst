Metal-only ECO rehearsal on the partition
=========================================

The partition ``ftic_phase`` carries 30 spare clusters (flow/spares.tcl), each with two flops, two NAND2, two NOR2, two inverters, a mux, an XNOR, an AOI, an OAI, a buffer and its own tie cells. A metal-only change joins some of them to the logic on the routed database and leaves every cell, the fill and the base layers as they are. We added a flow variant for such a change, tried it on a trial build and rehearsed it on the release 2.2 partition.

The rehearsal is not part of the release. Its databases and GDS lie in build/metal_eco/ftic_phase beside the release, which they leave as it is, and its sign-off record is the row ``ftic_phase_metal_eco`` of runs/signoff.csv, apart from the release's rows.

The flow variant
----------------

``make metal-eco-phase`` (metal_eco.mk) works in build/metal_eco/ftic_phase. The folder ends in the level's name, so that flow/final.tcl, flow/extract.tcl and flow/report_timing.tcl find the partition's settings and run unchanged. The target builds nothing upstream, so build/ftic_phase must already hold final.odb, its SPEF and final.gds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
   * - ``eco``
     - flow/metal_eco.tcl with the change file (``METAL_ECO_CHANGE``, default flow/ftic_phase/metal_eco_change.tcl)
     - eco.odb, reports/metal_eco.txt
   * - ``final``
     - flow/final.tcl
     - final.odb, final.def, final.v
   * - ``final_spef``
     - flow/extract.tcl
     - final_slow.spef, final_typ.spef, final_fast.spef
   * - ``gds``
     - flow/stream_gds.py
     - final.gds
   * - ``eco_timing``, ``timing_final_*``
     - flow/metal_eco_timing.tcl, flow/report_timing.tcl
     - reports/metal_eco_timing.txt, reports/final_MODE_CORNER.rpt
   * - ``gds_layers``
     - flow/gds_layers.py
     - reports/gds_layers.txt

The ECO stage reads the start's final.odb with its slow and fast SPEF and counts the antenna violations that the start already has. It then starts an incremental global route and sources the change file. The change file may only reconnect pins and create nets. Afterwards the stage compares every cell's master, location, orientation and placement status with the start, and stops on any difference. It also stops on a net with two drivers, a loaded net without a driver or an input left open. Only the nets whose pins changed lose their wires, which includes a tie net that gave up pins. The global route is then closed and the detailed router runs.

Antennas are checked, not repaired, because repair_antennas places diodes, which would be a change of the base layers. A new violation, or any violation on a touched net, stops the stage with an error, and the change must then be reconsidered. final.tcl runs filler_placement as in the main flow. Since no cell moved, it places no fill (``DPL-0001 Placed 0 filler instances``).

flow/gds_layers.py compares the start's GDS with the variant's by an XOR of each layer's flattened shapes and by the layer's texts. Layer names come from the kit's sg13g2.lyp. Metal, via, TopMetal and TopVia layers count as metal layers, and all others as base layers. Any base layer that differs fails the stage.

The rehearsal change
--------------------

Two spare inverters of one cluster go in series in front of one load pin, which keeps the function. The change file chooses the pin at run time from the start's extracted parasitics (func SDC, worst of slow and fast):

- Both inverters of the cluster must be free, with their inputs tied and outputs open.
- The pin is an input of a standard cell that is not a spare, within 40 um of the midpoint of the two inverters.
- Its net is a signal net with one driver, not a clock net, not tied, not dont_touch, and not joined to a port. No pin on it is a clock, SCD, SCE, RESET_B, SET_B or GATE pin.
- The setup slack at the pin exceeds 2 ns and the hold slack exceeds 0.3 ns.
- Candidates are taken nearest first, and by pin name among equal distances, so the same database always gives the same choice.

The driver then feeds ``inv0``, which feeds ``inv1`` on the new net ``spare_NN_eco0``. ``inv1`` drives the load pin on ``spare_NN_eco1``.

Sign-off configuration
----------------------

signoff/ftic_phase.toml now holds only [files] and includes signoff/ftic_phase.common.toml, which holds the rest. ftic_phase.extra_rules.toml still includes ftic_phase.toml. The variant's configuration, signoff/ftic_phase.metal_eco.toml, includes the common part and is named ``ftic_phase_metal_eco``. Its [frozen] section starts from build/ftic_phase/final.odb.

With keep set to base_layers, ports, pins and outline alone, a change of spares shows up in no kept item. Each name under except then fails as one that matches no change (``listed: 2 frozen.except names that match no change``, seen on a development copy). We therefore keep netlist and logic as well. netlist names the three cells whose inputs changed, and except allows exactly those. logic proves that the function is unchanged, since an inverter pair drops out of its comparison. The ECO stage prints the except list for its own choice (``sign-off frozen.except:`` in reports/metal_eco.txt), and the configuration must follow it whenever the choice changes.

Commands
--------

On a checkout with ``include metal_eco.mk`` in the Makefile and the level built to GDS::

   make metal-eco-phase NUM_CORES=4
   signoff run signoff/ftic_phase.metal_eco.toml --out OUT -j 4

For the trial, a git worktree /work/h4 with build/ linked to /var/cache/frome_tic/h4/build held the flow files of /work/main. Its build/ftic_phase held copies of trialA's final database, SPEF, GDS and synth.v.

trialA was built while the tie nets still carried their tie cells' names (``spare_NN_tieK``). Its netlist cannot be read by Yosys, because a cell and a wire share each of those names, so sign-off fails its structure check on the database as built::

   ERROR: Cannot add cell `\spare_00_tie0' because a signal with the same name was already created

flow/spares.tcl now names these nets ``spare_NN_lowK``. In the scratch copy, the 120 tie nets were renamed the same way, and final.def, final.v and the SPEF were written again from the renamed database. The GDS is trialA's own, since it holds no net names, and the layer comparison below finds every base layer equal to it.

Results
-------

Every stage and the sign-off runs used 4 threads, except the release's sign-off run (-j 6). The trial ran on a copy of trialA's partition with its tie nets renamed, the rehearsal on the release 2.2 partition (build/ftic_phase of the release worktree at 6c4c268, layout of 45eecb9).

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial (trialA partition)
     - Rehearsal (release 2.2 partition)
   * - Candidates (pin and pair)
     - 8,839
     - 7,372
   * - Load pin chosen
     - ``_28541_/B_N`` (sg13g2_nor2b_1) on ``net7048``
     - ``u_kernel_mac.low_partial[76]$_DFF_PN0_/D`` on ``_00436_``, driven by ``_18926_/Y``
   * - Spares used
     - ``spare_21_inv0``, ``spare_21_inv1``, 2.1 um from the pin
     - ``spare_19_inv0``, ``spare_19_inv1``, 0.4 um from the pin
   * - Nets touched, wires destroyed
     - 4, 2
     - 4 (``_00436_``, ``spare_19_eco0``, ``spare_19_eco1``, ``spare_19_low1``), 2
   * - Routing and antenna violations after the ECO
     - 0, 0
     - 0, 0
   * - Setup slack at the pin, before and after (ns)
     - 5.364, 5.268
     - 2.922, 2.879 (-0.043)
   * - Hold slack at the pin, before and after (ns)
     - 0.411, 0.446
     - 0.541, 0.572 (+0.031)
   * - Worst setup and hold, before and after (ns, flow)
     - 0.225 and 0.048, unchanged
     - 0.170 and 0.020, unchanged
   * - Frozen check
     - 0 cells added, removed, resized or moved, 4 nets rerouted
     - 0 cells added, removed, resized or moved, 8 nets rerouted
   * - Layers that differ
     - Metal1 to Metal3, Via1 and Via2
     - Metal1 to Metal5, Via1 to Via4
   * - Base layers
     - all 10 equal
     - all 10 equal (Activ, GatPoly, Cont, pSD, NWell, DigiBnd, SRAM, TEXT, Recog.diode, prBoundary)
   * - Stage times (s)
     - eco 209, final 2, final_spef 8, gds 7, gds_layers 187
     - eco 273, final 2, final_spef 7, gds 5, eco_timing 12, timing reports 6 to 8 each, gds_layers 170; 8.3 min in all
   * - Sign-off
     - SIGNOFF FAIL, 30 passed, record failed (no row yet), 14.6 min
     - SIGNOFF PASS, 30 passed (``frozen`` 7 of 7, ``record`` written), 10.3 min
   * - Sign-off slack (ns)
     - setup 0.234, hold 0.072
     - setup 0.185, hold 0.046, equal to the release's

On the release partition the router touched 8 nets where the stage destroyed the wires of 2, and its repairs reached up to Metal5, since it moves neighbouring wires to route the changed ones (Metal5 differs by one shape of 1.7 um2, Via4 by two). The Metal1 difference in the trial was 3 polygons of 0.014 um2 in all, at the pins that the router reached again.

Commands on the release::

   make metal-eco-phase NUM_CORES=4
   signoff run -j 6 --record signoff/ftic_phase.metal_eco.toml --out build/signoff/ftic_phase_metal_eco

The sign-off ran with ``--record`` once, so that its figures stand in their own row, and the except list of signoff/ftic_phase.metal_eco.toml names the cells of the release's choice, as the ECO report printed them.
