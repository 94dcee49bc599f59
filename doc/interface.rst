FROME-TIC interface
===================

This note defines what is seen at the ports of ``frome_tic`` and of its partition ``ftic_phase``, the register map, the update and response bus, and the outcome wherever two requests can meet on one address or resource. Number formats and the pipeline are in the plan (doc/plan.rst).

Top-level ports
---------------

Every port is synchronous to ``clk`` unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north, middle
     - Sample clock, 133 MHz
   * - ``adc0_data`` to ``adc3_data``
     - in
     - 14 each
     - north, above partitions 0 to 3
     - Sub-ADC words, two's complement. Word ``adcP_data`` in cycle m is sample x[4m+P]
   * - ``out_data``
     - out
     - 64
     - east
     - Corrected vector. Lane P (bits 16P+15 to 16P) is the corrected sample of phase P
   * - ``out_valid``
     - out
     - 1
     - east
     - High when ``out_data`` holds a valid vector. While it is low, ``out_data`` is zero, apart from the cycle before it rises, in which ``out_data`` carries a vector from pipeline registers that are not reset and has no meaning
   * - ``ref_data``
     - in
     - 16
     - east
     - Reference word, in the format of an output lane
   * - ``ref_valid``
     - in
     - 1
     - east
     - Qualifies ``ref_data`` for one cycle
   * - ``rst_n``
     - in
     - 1
     - south
     - Reset of the ``clk`` domain, low active, asynchronous assertion
   * - ``reg_clk``
     - in
     - 1
     - south
     - Register port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - south
     - Reset of the ``reg_clk`` domain, low active, asynchronous assertion
   * - ``reg_req``
     - in
     - 1
     - south
     - Register request (``reg_clk``)
   * - ``reg_we``
     - in
     - 1
     - south
     - Write when high, read when low (``reg_clk``)
   * - ``reg_addr``
     - in
     - 16
     - south
     - Word address (``reg_clk``)
   * - ``reg_wdata``
     - in
     - 32
     - south
     - Write data (``reg_clk``)
   * - ``reg_ack``
     - out
     - 1
     - south
     - Acknowledge (``reg_clk``)
   * - ``reg_rdata``
     - out
     - 32
     - south
     - Read data, valid while ``reg_ack`` is high (``reg_clk``)
   * - ``test_mode``
     - in
     - 1
     - south
     - Scan test mode, static in every mode
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - south
     - Scan chains, see below
   * - ``mbist_mode``
     - in
     - 1
     - south
     - Memory BIST request, asynchronous
   * - ``mbist_done``
     - out
     - 1
     - south
     - March C- has completed
   * - ``mbist_fail``
     - out
     - 1
     - south
     - Some macro failed March C- (valid with ``mbist_done``)

Scan chains 0 to 3 run from ``scan_in[k]`` through chain k of partitions 0, 1, 2 and 3, in that order, to ``scan_out[k]``. Chain 4 holds the top's own ``clk`` registers and chain 5 its ``reg_clk`` registers. Every chain stays in one clock domain.

Partition ports
---------------

``ftic_phase`` is one master placed four times, all R0. Its slot number comes from the ``slot`` strap, tied at the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``adc_data``
     - in
     - 14
     - north
     - Own sub-ADC word
   * - ``smp_w_in``
     - in
     - 10
     - west
     - Sample x[n-1], truncated, from the partition to the west
   * - ``smp_e_out``
     - out
     - 10
     - east
     - Own registered word, truncated, which is x[n-1] for the next partition
   * - ``wrap_e_in``
     - in
     - 10
     - east
     - Wrap-around sample: phase 3's truncated word of the previous cycle
   * - ``wrap_w_out``
     - out
     - 10
     - west
     - ``wrap_e_in`` fed through with buffers only
   * - ``out_w_in``
     - in
     - 64
     - west
     - Output chain from the west
   * - ``out_e_out``
     - out
     - 64
     - east
     - Output chain to the east, registered, with the own lane inserted
   * - ``upd_e_in_*``
     - in
     - 81
     - east
     - Update bus from the east (fields below)
   * - ``upd_w_out_*``
     - out
     - 81
     - west
     - Update bus to the west, registered
   * - ``rsp_w_in_*``
     - in
     - 65
     - west
     - Response bus from the west
   * - ``rsp_e_out_*``
     - out
     - 65
     - east
     - Response bus to the east, registered
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - south, middle
     - Clock and synchronized reset from the top
   * - ``slot``
     - in
     - 2
     - south
     - Slot strap (0 to 3), static
   * - ``kernel_swap``
     - in
     - 1
     - south
     - Copies the shadow kernel into the active kernel
   * - ``bypass``
     - in
     - 1
     - south
     - Forces the correction to zero
   * - ``mbist_*``
     - in, out
     - 16, 4
     - south
     - BIST collar interface (below)
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - south
     - Scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - south
     - Scan chains 0 to 3

The sample ports carry 10(M-1) bits for a memory length M, which is 10 for the chosen M = 2 (plan, "Number formats"). Only the truncated samples travel, because no partition uses the low four bits of a neighbour's word. The BIST collar pins are ``mbist_hold``, ``mbist_en``, ``mbist_req``, ``mbist_we``, ``mbist_port_b``, ``mbist_addr[7:0]``, ``mbist_data``, ``mbist_check``, ``mbist_clear`` (inputs) and ``mbist_fail[3:0]`` (output). Every collar input is registered once at the partition's south edge, so a BIST command takes effect one cycle after it reaches the pins, in every partition alike. ``kernel_swap`` and ``bypass`` are registered the same way.

Update bus
----------

The top issues at most one command per cycle. A port of the bus is named by its direction and field, as ``upd_e_in_valid``, ``upd_e_in_op[2:0]`` or ``rsp_e_out_data[63:0]``. Each partition registers the bus once (``upd_e_in_*`` to ``upd_w_out_*``) and acts on the registered command when its slot matches.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - A command is present
   * - ``slot``
     - 2
     - Target partition
   * - ``op``
     - 3
     - Operation, below
   * - ``half``
     - 1
     - Kernel half: 0 is coefficients 0 to 2 (kernel macro 0, 48 bits), 1 is coefficients 3 and 4 (kernel macro 1, 32 bits)
   * - ``wmask``
     - 2
     - Write enables of the low (bits 31 to 0) and high (bits 63 to 32) words of ``data``
   * - ``addr``
     - 8
     - Kernel set index or history address
   * - ``data``
     - 64
     - Write data, or four 16-bit steps for ``KBANK_ADD``

.. list-table::
   :header-rows: 1

   * - op
     - Name
     - Action in the addressed partition
     - Response
   * - 0
     - ``KBANK_READ``
     - Reads half ``half`` of kernel set ``addr``
     - 64 bits
   * - 1
     - ``KBANK_WRITE``
     - Writes the words of ``data`` that ``wmask`` enables into half ``half`` of set ``addr``
     - none
   * - 2
     - ``HIST_READ``
     - Reads history entry ``addr``
     - 64 bits
   * - 3
     - ``ACTIVE_READ``
     - Reads half ``half`` of the active kernel
     - 64 bits
   * - 4
     - ``ACTIVE_WRITE``
     - Writes the enabled words of ``data`` into half ``half`` of the active kernel
     - none
   * - 5
     - ``SHADOW_LOAD``
     - Loads kernel set ``addr`` (both halves) into the shadow kernel, and ``addr`` into the shadow index
     - none
   * - 6
     - ``KBANK_ADD``
     - Adds four steps to half ``half`` of set ``addr``, see below
     - none
   * - 7
     - reserved
     - Nothing
     - none

Within a half, coefficient 3·half+i sits in bits 16i+15 to 16i of ``data``. Bits above the half's width (47 for half 0, 31 for half 1) are ignored on a write and read as zero. ``KBANK_ADD`` carries step i in the same bits. The partition reads the bank word, adds each step with saturation to 16 bits and writes the result two cycles after the read. In the cycle of that write it also adds the steps, with saturation, to the active kernel if the active index equals ``addr``, and to the shadow kernel if the shadow index equals ``addr``. The bank, the active kernel and the shadow kernel therefore stay consistent whatever order the sequencer and the LMS engine use.

A read returns on ``rsp_*`` exactly 11 cycles after the top's command register issues it, whatever the slot, so responses leave in the order of issue and never collide. Slot p acts 4-p cycles after issue, has read data registered two cycles later, and holds it for 2p further cycles before it enters the response chain. The response bus has ``valid`` and 64 bits of ``data``.

The LMS engine's two ``KBANK_ADD`` commands are granted on consecutive cycles, ahead of any other request, and BIST never stops the arbiter between the two halves of a pair. The arbiter then issues nothing for two cycles, so no bank command meets the writes that the pair causes.

A command acts on the state held in its acting cycle, and a write takes effect at the end of that cycle. When several changes reach the active kernel on one edge, a swap comes first and takes the shadow as it leaves that edge (a load or step landing then included), then a ``KBANK_ADD`` step, then an ``ACTIVE_WRITE``. While the response bus carries no response its data is don't-care.

History entry
-------------

Each partition writes one 64-bit entry every cycle. The entry of the sample that was on ``adc_data`` in cycle m is written at address m mod 256, eight cycles later. Bits 31 to 0 go to history macro 0 and bits 63 to 32 to macro 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - t0, x[n] truncated to its top 10 bits
   * - 19:10
     - t1, x[n-1] truncated
   * - 35:20
     - y, the corrected output
   * - 39:36
     - x[n] bits 3:0
   * - 47:40
     - Kernel index in use (the active index when the sample's products were formed)
   * - 48
     - Bypass was applied to this sample
   * - 49
     - Valid: the sample belongs to a valid vector
   * - 63:50
     - Zero

As in the plan ("Pipeline"), cycle 0 ends with the third rising edge of ``clk`` after ``rst_n`` rises (the first in ``test_mode``). Entries of vector 0 carry valid 0, and in an entry with valid 0 every field other than valid and bits 63:50 is free. While BIST runs the history is not written.

Register port
-------------

The port uses a four-phase handshake in the ``reg_clk`` domain. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, holding all of them until ``reg_ack`` rises. ``reg_ack`` rises when the access is done, with ``reg_rdata`` valid for a read and zero for a write. The host then lowers ``reg_req``, and ``reg_ack`` falls. The next request may start in the cycle after ``reg_ack`` is seen low.

Addresses are word addresses. Reads of unmapped addresses return 0 and writes to them are ignored, as are writes to read-only registers and register bits. ``reg_rdata`` is stable while ``reg_ack`` is high. An access completes within 90 cycles of ``clk`` from ``reg_req``, or, after an ``rst_n``, from the start of cycle 0 if ``reg_req`` rose before it. A write to a register has taken effect when ``reg_ack`` rises, and a write over the update bus within 16 cycles of ``clk`` after that.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x46544943
     - Identification
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] bypass, [1] LMS enable, [7:4] phase bypass, bit 4+p for phase p
   * - 0x0002
     - ``KERNEL_INDEX``
     - RW
     - 0
     - [7:0] a write starts a load and swap to this kernel set; a read returns the active index
   * - 0x0003
     - ``STATUS``
     - RO, bit 4 W1C
     - 0
     - [0] sequencer busy, [1] BIST active, [2] BIST done, [3] BIST fail, [4] access refused during BIST (sticky)
   * - 0x0004
     - ``LMS_DELAY``
     - RW
     - 32
     - [7:0] D, the reference delay in cycles
   * - 0x0005
     - ``LMS_STEP``
     - RW
     - 16
     - [4:0] mu, the step shift
   * - 0x0006
     - ``LMS_ACCEPTED``
     - RO, cleared by a write
     - 0
     - [15:0] updates written back, saturating
   * - 0x0007
     - ``LMS_DROPPED``
     - RO, cleared by a write
     - 0
     - [15:0] reference words dropped, saturating
   * - 0x0008
     - ``MBIST_FAIL``
     - RO
     - 0
     - [15:0] bit 4p+k fails macro k of partition p (0 and 1 kernel, 2 and 3 history)
   * - 0x1000 to 0x1FFF
     - kernel bank
     - RW
     - none
     - [11:10] slot, [9:2] set index, [1:0] 32-bit word of the set
   * - 0x2000 to 0x27FF
     - history
     - RO
     - none
     - [10:9] slot, [8:1] entry address, [0] 32-bit word of the entry
   * - 0x3000 to 0x300F
     - active kernel
     - RW
     - 0
     - [3:2] slot, [1:0] 32-bit word of the kernel

Register bits that the table does not name read as zero, and writes to them are ignored.

Phase p is bypassed when ``CONTROL`` bit 0 or bit 4+p is set. A bypassed phase puts sat16(4·x) on its lane, sets the bypass bit of its history entries, and so has its reference words dropped and counted by the LMS engine (plan, "LMS update"). The other phases are corrected and adapt as before.

Word w of a kernel is the 32-bit word w[0] of half w[1]. Word 0 holds coefficients 0 and 1 (bits 15 to 0 and 31 to 16), word 1 holds coefficient 2 in bits 15 to 0, word 2 holds coefficients 3 and 4, and word 3 is empty. Bits that no coefficient occupies read as zero, and writes to them are ignored. Bank, history and active kernel accesses travel over the update bus, so they take about 15 cycles of ``clk`` beyond the handshake.

Requests that meet
------------------

The arbiter grants one command per cycle in this order of priority: the kernel sequencer, the LMS engine, the register port. The outcome of any two accesses is that of their order of grant.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - LMS update and a host write to the same kernel set
     - Both take effect in the order of grant. A host write after the ``KBANK_ADD`` pair leaves the host's value. A host write before it gets the step added
   * - LMS update while the sequencer loads or swaps another set
     - The update changes its own set in the bank, and the active or shadow kernel only where their index equals that set
   * - LMS update while the sequencer swaps to the same set
     - The step reaches the bank, the shadow and, after the swap, the active kernel, whichever comes first
   * - Vector that meets a ``kernel_swap`` or an ``ACTIVE_WRITE``
     - A vector uses the kernel held in the cycle of its product stage (plan, "Pipeline"). All four lanes see a swap on the same vector. An ``ACTIVE_WRITE`` changes one partition from one vector on
   * - Host write to ``KERNEL_INDEX`` while the sequencer is busy
     - The new index is held and its load and swap start when the current one ends. A third write replaces the held index
   * - Host read of a history entry in the cycle it is written
     - Returns the entry being written, from a register beside the macro. The macro's read port is not enabled in that cycle
   * - Reference word whose history read would meet the write of the same address, or whose entry has been overwritten
     - Dropped and counted (plan, "LMS update")
   * - Reference word after a reset or a BIST run, before the first swap, or whose sample precedes that swap
     - Dropped and counted (plan, "LMS update")
   * - Host access to the kernel bank, history or active kernel while BIST is active
     - Refused: a write is ignored, a read returns 0, and ``STATUS[4]`` is set
   * - Host write to ``CONTROL`` bypass bits
     - All lanes that the write changes switch on one vector
   * - Host write to ``CONTROL`` that changes bit 0 and phase bypass bits together
     - All lanes that the write changes, through either bit, switch on one vector, the one on which bit 0 alone would act. A lane that stays bypassed through the write keeps its bypass on every vector

Resets
------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a two-stage synchronizer in their own domain. Each must be held low for at least one full cycle of its clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` register with a reset returns to its reset value: the pipeline, the partitions, the LMS engine, the sequencer, BIST and the register file. The registers behind the macro pins and the register port's read data have none (plan, "Memories" and "Clocks, resets and modes"). ``out_valid`` falls at once and rises again in cycle 13 (plan, "Pipeline"). The kernel bank keeps its contents. A bank write due on the first edge after ``rst_n`` is asserted is lost, or, if ``rst_n`` falls within the macro's setup and hold window of that edge, may be done or damage the word being written, and no other word. The history keeps its contents too, apart from entries 249 to 255, which the first seven cycles after the release rewrite with valid 0, as they do every entry before the first valid vector, and one entry that a history write can damage in the same way. The LMS engine takes no reference word until the host swaps to a kernel set again (plan, "LMS update"). A register request waits, without ``reg_ack``, until the ``clk`` domain takes it in cycle 32, and is then performed. An access that was performed before the assertion is either acknowledged with its own read data within two ``reg_clk`` cycles of the assertion, or performed once more after the release, and never both
   * - ``reg_rst_n`` alone
     - The register port front end returns to idle and ``reg_ack`` falls. An access that the ``clk`` side has already started completes there as the host sent it, since the held command has no reset, and its acknowledge is discarded. The sample path is not disturbed
   * - both
     - As each alone

No port accepts a transfer while the logic behind it is in reset. Reference words on cycles in which ``rst_n`` is asserted, or in the two cycles of its synchronizer after release, are ignored and not counted. ``ref_valid`` and the sub-ADC words are ignored while ``rst_n`` is asserted, and ``reg_ack`` never rises while ``reg_rst_n`` is asserted. While ``rst_n`` is asserted it rises only in that case of an access performed before the assertion. A request in the first ``reg_clk`` cycle after ``reg_rst_n`` is released, or in the first ``clk`` cycle after ``rst_n`` is released, is accepted normally. In ``test_mode`` the synchronizers are bypassed, so cycle 0 ends with the first rising edge of ``clk`` after ``rst_n`` rises. ``rst_n`` then resets every ``clk`` register directly, so it may also be pulsed while ``clk`` is held between two rising edges.
