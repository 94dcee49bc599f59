FROME-TIC partition port budgets
================================

``ftic_phase`` is hardened once and placed four times, so one set of port delays must serve every slot. We derive it here from the top's budgets and the bus plan. Each delay is the part of the cycle spent outside the partition, counted from the mean clock arrival at the partition's registers. The constraints in constraints/ state the same numbers for each mode.

The setup uncertainty of 0.25 ns leaves 7.25 ns of the 7.5 ns cycle to share between the two sides of a port. An input delay of D leaves the partition 7.25 - D from its pin to the capturing register, and an output delay of D leaves it 7.25 - D from its clock to the pin.

Delay figures
-------------

The first four figures are for the slow corner with the 5% late derate, rounded up, and the last is for the fast corner, rounded down. They come from the kit's Liberty views and the flow's wire RC.

.. list-table::
   :header-rows: 1

   * - Item
     - Delay
     - Basis
   * - Register clock-to-output
     - 0.35 ns
     - sg13g2_dfrbpq_1, 0.29 ns at a light load
   * - Buffered wire
     - 1.0 ns per mm
     - sg13g2_buf_4 every 250 um, 0.22 ns a stage
   * - Channel between partitions
     - 0.05 ns
     - 40 um from the sender's pin buffer to the receiver's pin
   * - North band
     - 0.5 ns
     - the top's port buffer and up to 0.3 mm of wire to the partition's pin
   * - Register clock-to-output, fast corner
     - 0.1 ns
     - the least that a registered hop can launch

Shares
------

We give each kind of path a fixed share on the sending side, and the receiving side takes the rest of the 7.25 ns.

* Registered hop between neighbours. The sender gets 2.0 ns from its clock to its pin, enough for a register anywhere in the partition (0.35 ns and 1.6 mm of wire). With the channel, the input delay is 2.05 ns, and the receiver has 5.2 ns to its register. The output delay of the sender is the channel plus the receiver's 5.2 ns, or 5.25 ns.
* Feedthrough. Each partition gets exactly 1.0 ns from ``wrap_e_in`` to ``wrap_w_out``.
* Wrap register. The top's wrap register must reach the ``wrap_e_in`` pins of partition 3 within 1.0 ns of its clock (0.35 ns and 0.6 mm of wire), so it is placed against partition 3's east edge.
* South-edge controls. ``kernel_swap``, ``bypass`` and the BIST collar inputs leave a register in the top and are registered again at the partition's south pins. The top gets 5.0 ns for its clock-to-output and up to 4.5 mm of south-band wire, and the partition has 2.25 ns to its pin registers.
* Reset. ``rst_n`` leaves the top's reset synchronizer, or in scan shift the bypass behind the ``rst_n`` pin. The top gets 3.5 ns to reach the four south pins, which leaves 3.75 ns for the reset tree inside the partition.
* Test pins. The top's budget at its scan pins is half the period (3.75 ns, or 20 ns in scan shift), and the top gets another 1.5 ns to reach the partition's south pins. Chain k runs from partition to partition along the south band, and the 2.0 ns left to each end inside the partition covers a link of up to 3 mm between two partitions.

Wrap-around
-----------

The longest path starts at the wrap register, crosses partitions 3, 2 and 1, and ends at the edge-2 register of partition 0 (plan, section "Pipeline").

.. list-table::
   :header-rows: 1

   * - Step
     - Delay
     - Arrival
   * - Wrap register to the ``wrap_e_in`` pins of partition 3
     - 1.0 ns
     - 1.0 ns
   * - Feedthroughs in partitions 3, 2 and 1, each with its channel
     - 3 × 1.05 ns
     - 4.15 ns at ``wrap_e_in`` of partition 0
   * - Partition 0 from ``wrap_e_in`` to its edge-2 register
     - 3.1 ns
     - 7.25 ns

The master takes the worst slot, so ``wrap_e_in`` arrives at 4.15 ns as in slot 0. ``wrap_w_out`` takes the output delay that makes the pair add up to 6.25 ns, so the ordinary setup check leaves exactly 1.0 ns between the pins, and the clock latency cancels as on any other port. In slots 1 to 3 the real arrival is earlier and the real load after ``wrap_w_out`` is longer, but the chain of 1.0 ns feedthroughs holds the whole path to the table above.

We do not use a set_max_delay for the feedthrough. OpenSTA counts the input delay, the output delay and the latency of the reference pin into a max-delay path, so the limit would have to be 1.0 ns plus those, about 9.3 ns after the clock tree, against the 7.5 ns that the specification allows for any set_max_delay.

These budgets are for the chosen memory length of 2. A longer memory would add the x[n-2] forward through ``smp_e_out`` and need a budget of its own.

Port budgets
------------

Every delay counts from the mean clock arrival. The ``-max`` column holds in the ``func`` and ``mbist`` modes. In ``scan_shift`` only the ports that meet a top pin change, and those carry the top's 20 ns (half of 40 ns).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - -max (ns)
     - -max in scan_shift (ns)
     - -min (ns)
     - Derivation
   * - ``adc_data``
     - in
     - 3.9
     - 20.5
     - -0.35
     - The top's 3.4 ns plus the north band
   * - ``wrap_e_in``
     - in
     - 4.15
     - 4.15
     - -0.3
     - Wrap path at slot 0
   * - ``smp_w_in``, ``out_w_in``, ``upd_e_in_*``, ``rsp_w_in_*``
     - in
     - 2.05
     - 2.05
     - -0.3
     - Registered hop
   * - ``kernel_swap``, ``bypass``, ``mbist_*`` inputs
     - in
     - 5.0
     - 5.0
     - 0.0
     - South-edge controls, padded by the top
   * - ``rst_n``
     - in
     - 3.5
     - 3.5
     - 0.4
     - Reset from the top's synchronizer or its bypass
   * - ``scan_in``
     - in
     - 5.25
     - 21.5
     - 0.0
     - The top's half period plus 1.5 ns, padded by the top
   * - ``smp_e_out``, ``out_e_out``, ``upd_w_out_*``, ``rsp_e_out_*``
     - out
     - 5.25
     - 5.25
     - 0.0
     - Registered hop, the receiver's share and the channel
   * - ``wrap_w_out``
     - out
     - 2.1
     - 2.1
     - 0.35
     - Pairs with ``wrap_e_in`` to leave the feedthrough 1.0 ns
   * - ``mbist_fail``
     - out
     - 5.25
     - 5.25
     - 0.0
     - Registered output, 2.0 ns inside the partition
   * - ``scan_out``
     - out
     - 5.25
     - 21.5
     - 0.0
     - The top's half period plus 1.5 ns

``test_mode`` and ``scan_en`` are held by case analysis in every mode and carry no delay. ``slot`` has none either (see below).

Hold
----

Registered hops are padded at the fast corner, where hold is checked, against the clock skew that the 0.8 ns limit of the two levels together allows there. The limit is a slow-corner figure, and the tree's delays scale by 0.44 from the slow corner to the fast one (insertion 1.595 against 3.639 ns, skew 0.344 against 0.713 ns, in the flat clock report of closing5), so the fast corner's share is 0.35 ns, taken as 0.4 ns. The receiver pads, so every input that another register launches has a ``-min`` of 0.1 - 0.4 = -0.3 ns, and registered outputs have 0. Up to closing9 the budget counted the whole 0.8 ns at the fast corner (-0.7 ns), and on ``wrap_e_in`` that padding cost more at the slow corner than the input's setup budget left (see the wrap row in signoff/pending at those runs). The top's sign-off times these hops through the partition's fast view, and flat timing at the fast corner checks the real skew. The sub-ADC words have a ``-min`` of 0 at the top's pins, and the partition's clock can land 0.35 ns after the top's mean (the top's arrival spread), which gives -0.35 ns for ``adc_data``.

The south-edge broadcasts, the reset and the scan hops are the exception. The top drives them from the south band over long buffered wires, so it pads them instead, and they change no earlier than the partition's mean clock arrival (``-min`` of 0). One register in the partition could not take both budgets under the first hold budget: 0.7 ns of hold padding at the fast corner costs about 1.9 ns at the slow corner, while a 5.0 ns ``-max`` leaves the partition 1.9 ns before setup. The first CTS run showed it on ``scan_in`` and the BIST controls, where hold repair stopped at -0.42 ns with 0.59 ns of setup slack left. The top's hold repair reads these checks from the partition's timing views.

The reset gets a positive ``-min`` of 0.4 ns. Its tree inside the partition reaches every register, and with a ``-min`` of 0 the hold repair padded the removal checks of the latest registers with delay cells high in that tree, which then broke recovery at the earliest registers by 0.52 ns at the slow corner. The top's reset tree runs from the synchronizer in the south band along the strip, so 0.4 ns at the fast corner costs it nothing, and the partition then needs no removal padding.

The feedthrough has no register of its own, and slot 0, which captures the sample, already pads against the whole skew. ``wrap_w_out`` therefore carries a ``-min`` of 0.35 ns, so that a path of no delay from ``wrap_e_in`` at -0.3 ns meets the hold check with its 0.05 ns uncertainty, and no delay cells are added to the feedthrough.

Modes and exceptions
--------------------

* ``func``. ``test_mode`` and ``scan_en`` are held at 0.
* ``mbist``. As ``func``, with the output of the collar's BIST enable register (``bist_enable``) held at 1. The constraints name its flop by the net that it drives, as synthesis names it.
* ``scan_shift``. ``test_mode`` and ``scan_en`` are held at 1, with the clock at 40 ns.
* ``slot`` is a static strap, tied at the top, but one master cannot hold a different value in each copy by case analysis. It is bounded as an asynchronous input, with a set_max_delay of 7.5 ns without clock latency and no hold check. OpenSTA's check_setup lists it as an input without a delay, and sign-off takes it as timed by the set_max_delay.

Requirements on the top
-----------------------

The partition's budgets hold only if the top meets its side of each path.

.. list-table::
   :header-rows: 1

   * - Path at the top
     - Limit
   * - North band, top pin to ``adc_data``
     - 0.5 ns
   * - Wrap register to ``wrap_e_in`` of partition 3
     - 1.0 ns from its clock
   * - Command register to ``upd_e_in_*`` of partition 3
     - 2.0 ns from its clock
   * - ``smp_e_out``, ``out_e_out`` and ``rsp_e_out_*`` of partition 3 to the wrap, combiner and response registers
     - 5.2 ns after the pin
   * - Last register of ``kernel_swap``, ``bypass`` and the BIST inputs to the south pins
     - 5.0 ns from its clock
   * - ``mbist_fail`` to the BIST controller
     - 5.2 ns after the pin
   * - Reset synchronizer, or the ``rst_n`` pin through its bypass, to the south pins
     - 3.5 ns
   * - Scan pins to partition 0, and partition 3 to the scan pins
     - 1.5 ns

The wrap-around has no margin beyond the uncertainty, and the spread of the top's clock arrival between the wrap register and partition 0 adds to it. Only a flat timing run of both levels shows that spread.
