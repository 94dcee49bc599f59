FROME-TIC bus plan
==================

Every signal between partitions crosses a 40 um channel of the top as a straight wire, because a bus leaves one partition's east edge at the same height at which it enters the next partition's west edge. Top signals never cross a partition. The buses that must reach beyond the neighbour (the wrap-around, the output chain, the update and response buses) therefore pass through every partition in the one master, and the ``slot`` strap decides what each copy does with them.

Layers follow the preferred directions of SG13G2: Metal1, Metal3 and Metal5 horizontal, Metal2 and Metal4 vertical. Partitions route on Metal1 to Metal5, so west and east pins are on Metal3 and Metal5 and north and south pins on Metal2 and Metal4. The top adds TopMetal1 for long vertical runs and keeps TopMetal2 for power.

Buses
-----

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Direction
     - Stages
     - Partition pins
     - Layers
   * - Sample chain, x[n-1]
     - 10
     - east
     - Registered once at the source (S0); the receiver registers it at edge 2
     - ``smp_e_out`` to ``smp_w_in``
     - Metal3 pins, Metal3 channel wire
   * - Wrap-around
     - 10
     - west
     - One register at the east end; a feedthrough in partitions 3, 2 and 1 (1.0 ns each); registered at edge 2 in partition 0
     - ``wrap_e_in`` through to ``wrap_w_out``
     - Metal5 pins and feedthrough, so that it passes over the datapath
   * - Output chain
     - 64
     - east
     - One register in every partition, then the combiner register
     - ``out_w_in`` to ``out_e_out``
     - Metal3 pins
   * - Update bus
     - 81
     - west
     - Top command register, then one register in every partition
     - ``upd_e_in_*`` to ``upd_w_out_*``
     - Metal3 pins
   * - Response bus
     - 65
     - east
     - One register in every partition, then the top's response register
     - ``rsp_w_in_*`` to ``rsp_e_out_*``
     - Metal3 pins
   * - South-edge controls
     - 2 (``kernel_swap``, ``bypass``) and 16 BIST inputs
     - north from the south band
     - Registered in the top, and again at the partition's south pins, so all four partitions see them on one edge
     - ``kernel_swap``, ``bypass``, ``mbist_*``
     - Metal2 and Metal4 pins, Metal3 and Metal5 along the south band
   * - BIST fail bits
     - 4
     - south
     - Sticky registers in the partition, read by the BIST controller
     - ``mbist_fail``
     - Metal2 pins
   * - Scan chains
     - 4
     - south
     - Chain k runs from partition 0 to partition 3 along the south band
     - ``scan_in``, ``scan_out``
     - Metal2 pins

Partition 0 receives nothing from the west. Its west inputs are tied by cells in the 20 um band west of it, and slot 0 takes its neighbour samples from the wrap-around instead. The west outputs of partition 0 (``wrap_w_out``, ``upd_w_out_*``) have no load.

Timing of the long paths
------------------------

The wrap-around path starts at the wrap register in the east end, crosses partitions 3, 2 and 1, and ends at the edge-2 register of partition 0. This is the longest path of the design. It must fit one cycle, and no stage can be added to it, since the register at the east end is what delays the wrap-around by exactly the one cycle that phases 0 and 1 need. The partition budget (doc/budgets.rst) gives each feedthrough 1.0 ns from pin to pin and leaves the rest to the channels and the east end.

The update and response buses have a register in every partition, so each hop is a neighbour-to-neighbour path of one channel. Their latency is fixed by construction: a read issued by the top returns 11 cycles later from every slot.

Pins as built
-------------

The partition's floorplan script places the pins, and ``build/ftic_phase/floorplan.odb`` gives them as below (die 1012.8 x 967.7 um, heights from the die's south edge). West and east pins of one bus share their heights, so every channel wire is straight. Partition 0's west inputs end at its tie cells, and its west outputs are left open.

.. list-table::
   :header-rows: 1

   * - Bus
     - Edge and layer
     - Heights (um)
   * - ``smp_w_in``, ``smp_e_out``
     - west and east, Metal3
     - 938.3 to 956.8
   * - ``wrap_e_in``, ``wrap_w_out``
     - east and west, Metal5, the feedthrough
     - 917.7 to 936.2
   * - ``out_w_in``, ``out_e_out``
     - west and east, Metal3
     - 786.2 to 915.6
   * - ``upd_e_in_*``, ``upd_w_out_*``
     - east and west, Metal3, beside the history macros
     - 383.0 to 772.8
   * - ``rsp_w_in_*``, ``rsp_e_out_*``
     - west and east, Metal3, beside the kernel macros
     - 66.4 to 378.0
   * - ``adc_data``
     - north, Metal2
     - x 480.5 to 532.3
   * - ``clk``, ``rst_n``, ``slot``, ``kernel_swap``, ``bypass``, ``mbist_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, Metal2, 4 um pitch around the middle
     - x 438.2 to 578.4

The south-edge pins are all on Metal2, where the table above allowed Metal2 and Metal4.

As routed
---------

The closing run (commit 25857b7) routed the top on the partition of the same commit. ``scripts/bus_report.tcl`` reads the top's final database and sorts every net that reaches a partition pin by the bus of its first partition pin. The length is the sum of the routed segments, vias excluded. A net of at most 45 um is a straight channel crossing, 40 um of channel and the reach of the two pins.

.. code-block:: sh

   TOP_DB=/var/cache/frome_tic/closing2/build/frome_tic/final.odb openroad -no_init -exit scripts/bus_report.tcl

.. list-table::
   :header-rows: 1

   * - Bus
     - Nets
     - Within 45 um
     - Mean (um)
     - Longest (um)
     - Layers
   * - Sample chain (``smp_``)
     - 50
     - 50
     - 33.2
     - 44.4
     - Metal2, Metal3
   * - Wrap-around (``wrap_``)
     - 50
     - 13
     - 39.9
     - 91.8
     - Metal2 to Metal5
   * - Output chain (``out_``)
     - 320
     - 253
     - 57.9
     - 303.7
     - Metal2 to Metal5
   * - Update bus (``upd_``)
     - 405
     - 266
     - 55.1
     - 819.8
     - Metal2 to Metal5
   * - Response bus (``rsp_``)
     - 325
     - 310
     - 38.2
     - 383.8
     - Metal2 to Metal5
   * - South-edge controls and BIST fail bits
     - 70
     - 6
     - 1,197.4
     - 2,360.8
     - Metal2 to Metal5
   * - Scan chains
     - 20
     - 0
     - 1,117.8
     - 1,281.8
     - Metal2 to Metal5
   * - Sub-ADC words (``adc_data``)
     - 56
     - 56
     - 29.7
     - 34.0
     - Metal2
   * - Clock (``clk``)
     - 4
     - 4
     - 21.7
     - 23.4
     - Metal2, Metal3

The counts of the five buses between partitions also hold partition 0's west ends (tie nets of 5.5 to 13.5 um, and open outputs with no wire) and the nets between partition 3 and the east end. The 690 nets that cross a channel are 41.2 to 54.2 um long, so none makes a detour. 585 of them are within 45 um, and the rest are at most 13 um longer. About two in three crossings of the Metal3 buses add a short Metal2 segment to the Metal3 wire. Every wrap-around crossing leaves Metal5 in the channel, 29 of the 30 for Metal3 or Metal4, and 28 of them are over 45 um.

The long nets are those that do not cross a channel. The south-edge controls and BIST fail bits run along the south band between the top's registers and the partitions' south pins, from 1,074 to 1,815 um for a net that serves two partitions and 2,328 and 2,361 um for ``mbist_addr[6]`` and ``mbist_addr[7]``, which serve three. The scan links between neighbouring partitions follow the south band for 1,046 to 1,079 um, about one partition pitch, and the chain ends reach the south-edge pins over 1,023 to 1,282 um. At the east end, the output chain reaches the combiner over up to 303.7 um (mean 149.7 um), the update bus leaves the arbiter over up to 819.8 um (mean 143.6 um), and the response bus reaches the response register over up to 383.8 um.
