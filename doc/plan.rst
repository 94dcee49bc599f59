FROME-TIC plan
==============

FROME-TIC corrects the interleave spurs of a four-phase 533 MS/s converter. Four sub-ADCs deliver one 14-bit word each per 133 MHz cycle, and their track-and-hold distortion differs slightly, which leaves spurs in the composite spectrum. Each phase has a hardened partition, ``ftic_phase``, which forms a pruned Volterra correction of its sample from the sample and its predecessor, and adds it to the sample. The top level, ``frome_tic``, holds the four partitions, a shared LMS engine that adapts the kernels from a slow reference ADC, the kernel-bank sequencer, memory BIST, the output combiner and a register port. The process is IHP SG13G2, timed at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast corner.

Ports, registers and bus formats are in doc/interface.rst. The bus plan is in doc/bus_plan.rst.

Samples and phases
------------------

Composite sample n = 4m+p is the word of sub-ADC p in cycle m. With the memory length of two that trial synthesis chose, the correction of x[n] uses x[n-1], which belongs to phase p-1 of the same cycle, or to phase 3 of the previous cycle for p = 0. Samples therefore travel east from partition to partition, and the word of phase 3 is registered once at the east end and sent back west to phase 0. That register makes it arrive one cycle late, which is exactly the cycle that phase 0 needs.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Definition
   * - x
     - 14, signed
     - Sub-ADC word, one LSB per code
   * - t
     - 10, signed
     - x[13:4], the top 10 bits (truncation toward minus infinity)
   * - square q_i
     - 16, signed
     - (t_i · t_i) >>> 4
   * - adjacent product r_i
     - 16, signed
     - (t_i · t_(i+1)) >>> 4
   * - cube u_i
     - 16, signed
     - (t_i · q_i) >>> 9
   * - coefficient h_k
     - 16, signed
     - Kernel coefficient k
   * - sum s
     - 34, signed
     - Σ h_k · φ_k + 2^17
   * - correction c
     - 16, signed
     - s >>> 18
   * - output y
     - 16, signed
     - sat16(4·x + c), or sat16(4·x) in bypass; two fraction bits below the sample's LSB
   * - reference
     - 16, signed
     - Same format as y

``>>>`` is an arithmetic shift right, so every truncation rounds toward minus infinity, and ``sat16`` clamps to -32768 and 32767. Reading t as a fraction of full scale (t/512), every regressor is a Q1.14 number of magnitude at most 1.0 (16384), and no regressor can overflow: the square reaches 16384 only for t = -512, and the cube lies in -16384 to 16352. A product h·φ lies within ±2^29 and the sum of five within ±2^32, which the 34-bit sum holds. The correction is therefore within ±16384 quarter-LSBs, or ±4096 LSBs of the sample.

For a memory length M the regressor vector holds M squares, M-1 adjacent products and M cubes, so the kernel has 3M-1 coefficients. M is the RTL parameter ``MEMORY_LENGTH``. Trial synthesis set it to 2, because that comes nearest the planned 17,000 cells of a partition (runs/trial_synthesis.rst): 17,042 cells for M = 2 against 24,463 for M = 3, while M = 4 needs 176-bit kernel sets that the bank cannot hold. With M = 2 the vector φ, in coefficient order, is q_0, q_1, r_0, u_0, u_1, where index 0 is x[n] and 1 is x[n-1]. The kernel has five coefficients (80 bits).

Pipeline
--------

The partition is a fixed pipeline with no stall. Edge k is the k-th rising edge after the word is on ``adc_data``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - S0 registers the word; its top 10 bits leave east on ``smp_e_out``
   * - 2
     - x[n] and x[n-1] registered; slot 0 takes x[n-1] from ``wrap_e_in``
   * - 3
     - squares and adjacent products
   * - 4
     - cubes; the second-order terms wait one register
   * - 5
     - partial products h_k·φ_k[7:0] and h_k·φ_k[15:8], reading the active kernel
   * - 6
     - products h_k·φ_k
   * - 7
     - sum s
   * - 8
     - correction, bypass, add and saturation; history write; slot 0 inserts its lane into the output chain
   * - 8+p
     - slot p inserts its lane, after p matching registers
   * - 9 to 11
     - output chain, one register per partition to the east
   * - 12
     - combiner register, ``out_data``

The word on ``adcP_data`` in cycle m appears on lane P of ``out_data`` in cycle m+12, for every phase. The latency is 12 cycles against the bound of 13, and the spread between phases is zero. The kernel is read by the one stage at edge 5, so every product of a vector uses the same kernel, and a vector whose edge 5 follows a swap or an active-kernel write uses the new coefficients. Bypass is sampled at edge 8, and a change of ``CONTROL`` bits 0 and 7:4 applies from the vector whose edge 8 is the third rising edge after the register changes.

The wrap register captures phase 3's ``smp_e_out`` (the truncated word of phase 3) at the east end. Its output crosses partitions 3, 2 and 1 as a feedthrough and reaches the edge-2 register of partition 0 in one cycle. No stage can be added on that path, and the partition budget gives each crossing 1.0 ns.

Cycle 0 is the cycle that ends with the third rising edge of ``clk`` after ``rst_n`` rises, the first edge at which the released registers capture. Vector m is the vector of the words on the sub-ADC pins in cycle m. After ``rst_n`` is released, the wrap register still holds its reset value at the first edge, so vector 0 uses zero for the neighbour of phase 0. ``out_valid`` first rises with vector 1, in cycle 13, and stays high until the next reset. BIST does not stop the sample path or ``out_valid``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Per partition
     - Use
   * - kernel bank, half 0
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 1
     - Coefficients 0 to 2 of 256 kernel sets. Index {range[1:0], band[2:0], temperature bin[2:0]}, chosen by the host
   * - kernel bank, half 1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1
     - Coefficients 3 and 4 of the same sets
   * - history
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - 256-entry ring of 64-bit entries, one per cycle. Port A writes, port B reads

The kernel bank follows the kernel's width: an 80-bit set fills a 48-bit and a 32-bit macro exactly, where the two 64-bit macros planned for M = 3 would leave 48 bits of every set unused. The macros sit behind ``ftic_sram_kernel`` and ``ftic_sram_history``, with A_DLY and B_DLY tied high and the BIST port on the collar. Their clock-to-output is 5.2 to 5.6 ns at the slow corner, so read data is registered at the macro pins with no logic before the register. The history entry layout is in doc/interface.rst. The active and shadow kernels are flip-flops behind clock gates, and the active kernel resets to zero, so the correction is zero until a kernel is loaded.

``rst_n`` is asserted asynchronously, and it may fall just before the edge of a kernel-bank write. If the registers behind the macro pins were reset, their outputs would clear at slightly different times inside the macro's setup and hold window, and the macro could write a mixed word or write to another set. Every register whose output reaches A_ADDR, A_DIN, A_BM, A_WEN or A_REN of a kernel macro therefore has no reset:

* the update bus fields other than ``valid`` in each partition;
* the ``KBANK_ADD`` half, address and steps, and a copy of its write strobe;
* the read-data registers of the kernel macros, from which the ``KBANK_ADD`` write data is formed;
* the BIST collar's address, data and write pins, and BIST_EN.

These pins change only at a rising edge of ``clk``. A_MEN is the only pin that ``rst_n`` turns off, asynchronously, through the reset registers of ``valid`` and of the write strobe. The macro then sees a stable address and data while its enable falls, so an assertion of ``rst_n`` can at worst lose or damage the word being written, never another word. The read and write enables are decoded from the operation alone and are qualified by A_MEN. An assertion also stops a BIST operation at once, through the collar's request register, which drives the BIST port's enables. BIST_EN must not change next to an access, so the collar passes a fall of ``mbist_en`` through a second register, and BIST_EN falls two or three edges after the assertion, with no operation in the cycle before or after. The history macros keep their reset registers, because the LMS engine reads no entry that was written before the last reset (see "LMS update"). A write that meets the assertion of ``rst_n`` can damage one history entry, which is rewritten within 256 cycles.

Update and response bus
-----------------------

The top issues one command per cycle on the update bus at the east end. The bus runs west through one register in every partition, and each partition acts on commands with its slot. Read data returns east on the response bus, one register per partition. Slot p acts 4-p cycles after issue and delays its read data by 2p cycles, so every read returns 11 cycles after issue, in order and without collision. Field layouts and operations are in doc/interface.rst.

The arbiter serves the kernel sequencer, then the LMS engine, then the register port. It keeps an 11-stage record of who issued each read, and routes each response back to its requester.

LMS update
----------

The reference ADC measures one composite sample in every 61. The word for sample n = 4m+p arrives on ``ref_data`` exactly D cycles after x[n] was on ``adcP_data``, with D in ``LMS_DELAY``. Because 61 = 4·15+1, consecutive words land on phases 0, 1, 2 and 3 with gaps of 15, 15, 15 and 16 cycles, and the word after a 16-cycle gap is always phase 0.

When ``CONTROL[1]`` is set, the engine takes each word as follows. Clearing ``CONTROL[1]`` also clears the phase lock, so the first word after adaptation is enabled again is treated like the first word after a reset. Words already taken when the bit is cleared still go on through the steps below.

#. Phase. A gap of 16 cycles since the previous word sets phase 0 and locks the engine. A gap of 15 when locked advances the phase by one, unless the previous phase was 3. Any other gap, and the first word after a reset, unlocks the engine. A word that arrives unlocked is dropped.
#. Sample. The word arriving in cycle a belongs to cycle m = a - D, history address m mod 256, partition p, with D the value of ``LMS_DELAY`` in cycle a. The word is dropped unless a kernel has been loaded since the last reset or BIST run and vector m used it (see below), and every word is dropped while BIST is active.
#. History read. The engine issues ``HIST_READ`` through the arbiter in some cycle t. It drops the word instead if t - m is above 255 or below 5+p, since the entry would then be overwritten, or not yet written, when the read reaches the macro.
#. Entry. The word is dropped if the entry has valid 0 or bypass 1. Adaptation therefore stops during bypass, when the output carries the uncorrected distortion that no kernel change could remove, and the kernels stay as they were.
#. Step. From t0 and t1 of the entry the engine forms φ exactly as the partition did. With e = ref - y (17 bits), the step of coefficient k is sat16((e·φ_k + 2^(mu-1)) >>> mu), or sat16(e·φ_k) for mu = 0, where mu is the value of ``LMS_STEP`` when the step is formed. An update formed across a write of ``LMS_STEP`` can therefore mix the two values.
#. Write-back. The engine sends two ``KBANK_ADD`` commands (halves 0 and 1) to kernel set i of partition p, where i is the entry's kernel index. The partition adds each step with saturation, h_k = sat16(h_k + step_k), to the bank, and also to the active and shadow kernels where their index is i. ``LMS_ACCEPTED`` counts the update.

After a reset the active kernel is zero, and after a BIST run it is still the kernel from before the run, while the bank holds its power-up contents or the zeros of March C-. In neither case does the set that the active index names hold the kernel in use, and an update would add its step to that set and to the active kernel. The engine therefore waits for a kernel to be loaded. The first ``kernel_swap`` after the release of ``rst_n`` or the end of BIST marks it loaded, on the edge at which the partitions take the swap. If ``kernel_swap`` is high in cycle s, vector s-2 is the first to use the new kernel, and a word is taken only if m is s-2 or later. Until that swap every word is dropped. The host must therefore load a set and write ``KERNEL_INDEX`` after every reset and every BIST run, completed or stopped, before adaptation starts. Later swaps do not restart the rule, and a write to the active kernel does not mark it loaded. No swap can take effect before vector 1, so the rule also drops every word whose history entry was written before the release of ``rst_n``, or before the end of BIST.

With no other request on the bus the schedule is fixed, which the reference model follows cycle by cycle. For a word on ``ref_data`` in cycle a, the engine registers it in cycle a+1 and issues ``HIST_READ`` in cycle a+2. The entry reaches the engine in cycle a+13. The engine forms the five steps in the next ten cycles and issues the ``KBANK_ADD`` of half 0 in cycle a+24 and of half 1 in cycle a+25. Partition p reads the bank in cycle a+28-p for half 0 and writes it in cycle a+30-p, so the active kernel holds the new half 0 from cycle a+31-p and the new half 1 from cycle a+32-p. The first vector to use the new half 0 is therefore vector a+27-p. The first half of the pair of an entry that waited for the update stage is issued 11 cycles after the first half of the pair before it. When the engine's history read and its first ``KBANK_ADD`` are ready in the same cycle, the read goes first. When a request of higher priority holds the bus, each issue waits, and the later cycles move with it.

While ``CONTROL[1]`` is clear, reference words are ignored: they are not counted and do not move the phase tracking. The first word after a reset, or after adaptation is enabled, is dropped and counted. Every drop increments ``LMS_DROPPED``. The engine has at most two history reads in flight and one update being formed. A word that would need a third read waits, and an entry that finds the update stage and its one waiting place busy is dropped. While BIST is active, every word, waiting word, returning entry and update not yet issued is dropped and counted once. It completes one update in about 25 cycles, well within the 61 cycles before the same partition's next word, and its throughput is one update per 15 cycles.

Kernel-bank sequencer
---------------------

A write to ``KERNEL_INDEX`` starts a load and swap. The sequencer sends ``SHADOW_LOAD`` to slots 0 to 3 on four consecutive grants, and ``kernel_swap`` is high on the south edge exactly three cycles after slot 3's load is issued, once every shadow holds the new set. The pulse reaches all four partitions through equal registers, so they swap on the same edge and all phases change kernel at one composite sample. The active index then reads back the new value. While the sequencer is busy, ``STATUS[0]`` is set.

The loads are consecutive only while the arbiter runs. A BIST run stops the arbiter between two grants, so it can split a load and swap. We keep the loads that were granted before the run, and their shadows hold their sets as read then. The remaining loads and the swap follow when the arbiter resumes, and take their sets from the bank as BIST left it. The swap copies every shadow unchanged, so the partitions loaded before the run use the old contents of the set and the others use the BIST pattern. A split swap also counts as the first swap after BIST for the LMS engine, which is one more reason why the host must reload the set and write ``KERNEL_INDEX`` again after every BIST run.

Memory BIST
-----------

``ftic_mbist`` runs March C- ({⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)}, "Test and yield", section "March tests") on all 16 macros at once. It covers port A of every macro, and then port B of the history macros. Each partition compares its own read data with the expected pattern and holds a sticky fail bit per macro.

The macros allow no access in the cycle before and the cycle after BIST_EN changes. ``mbist_mode`` is therefore synchronized first. A run starts on a rise of the pin, or on a release of ``rst_n`` while the pin is high. The controller then stops the arbiter, waits 16 cycles for the update bus and any ``KBANK_ADD`` write to drain, and raises ``mbist_hold``, which stops every functional access of the macros. With ``mbist_hold`` raised in cycle h, ``mbist_en`` rises in h+1, the fail bits are cleared in h+2 and the first March C- operation is on the partition pins in h+3. Every collar pin is registered once in the partition, so the macros see BIST_EN change two cycles before their first BIST access. The elements whose direction is free run upward, so March C- takes 2,560 operations on each port. ``mbist_done`` rises with ``mbist_fail`` seven cycles after the last read leaves the controller. When ``mbist_mode`` falls, the operations stop, ``mbist_en`` falls one cycle later, and ``mbist_hold`` falls and the arbiter resumes three cycles after that. At the macros BIST_EN falls two cycles after the last operation and two cycles before the hold. ``mbist_done`` falls as the exit starts, and a fall of ``mbist_mode`` in mid-run takes the same exit. A run stopped that way leaves the macros partly written: an ascending run of addresses holds the pattern of the element that was stopped, and the rest keep what they held. ``STATUS[3]`` is cleared when a run starts, and ``MBIST_FAIL`` and ``STATUS[3]`` are loaded only when a run completes, so a stopped run leaves ``STATUS[3]`` at zero, ``MBIST_FAIL`` with the result of the last completed run, and ``mbist_done`` low. BIST overwrites the kernel bank and the history, so the host reloads the kernel sets afterwards, and the LMS engine drops every reference word until the host has swapped to a set again. This also covers a stopped run, which leaves some history entries from before the run in place.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``, middle of the north edge
     - 7.5 ns
     - Everything except the register port front end
   * - ``reg_clk``
     - ``reg_clk``, south edge
     - 40 ns, asynchronous
     - Register port front end
   * - scan shift
     - both clock ports
     - 40 ns
     - One chain per domain

``rst_n`` and ``reg_rst_n`` each pass a two-stage synchronizer in their own domain. The partitions take the synchronized ``rst_n`` from the top. In ``test_mode`` the synchronizers are bypassed, so the reset pins reach the registers directly. The register port crosses into ``clk`` with a request level and back with an acknowledge level, each through a two-stage synchronizer. The request level falls when ``reg_clk`` takes the acknowledge. The held command and the read data cross as qualified data. Neither has a reset, so a reset of one domain cannot move a word that the other is capturing, and each is loaded only while the other side cannot capture it:

* ``reg_clk`` loads a new command two ``reg_clk`` cycles or more after the request level falls, and ``clk`` captures the command only while its synchronized request is high, at most four ``clk`` cycles after the fall;
* once the acknowledge rises, the read data is loaded again only by the access of a later request level. After an ``rst_n`` the ``clk`` side takes a request level from cycle 32, when ``reg_clk`` has taken any acknowledge that it saw before the reset (within three ``reg_clk`` cycles) and lowered the level, so such an access is neither performed again nor read back mixed.

Each reset clears registers of its own domain alone, and the other domain sees its assertion only through the request or acknowledge synchronizer. ``mbist_mode`` has its own synchronizer.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - 0
     - ``clk`` 7.5 ns, ``reg_clk`` 40 ns
   * - ``scan_shift``
     - 1
     - 1
     - 0
     - both 40 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - ``clk`` 7.5 ns, ``reg_clk`` 40 ns

In ``func`` the top leaves ``mbist_mode`` free rather than holding it at 0, so that the path into its synchronizer is timed in some mode. It reaches nothing but that synchronizer.

Clock gates are ``sg13g2_slgcp_1`` behind ``ftic_clock_gate``, with ``scan_en`` on their test enable. ``test_mode`` reaches the reset bypasses, and ``scan_en`` the clock-gate test enables, through buffers only, so that case analysis in each mode reaches them. The ``mbist`` mode also sets case analysis on the output of the BIST enable register in each partition.

Port budgets
------------

Every port delay, at either level, counts from the mean clock arrival at that level's registers, as the SDCs state through ``at_mean_arrival``. The receiver of ``out_data`` and the sender of the sub-ADC words are clocked by the converter's own tree, whose insertion is close to ours, and the cap on our insertion keeps the two aligned. The insertion delay therefore does not shorten a port path. What a port path needs is that its register lies near the mean arrival, within the 300 ps that sign-off allows. The top's budgets are those of the statement of work. The partition's are derived in doc/budgets.rst.

Floorplan
---------

The die is a 4:1 strip. The four partitions sit along the north edge in phase order from west to east, all R0, with 40 um channels between them. A 20 um band west of partition 0 holds the tie cells of its west inputs, and a band of about 30 um along the north edge holds the sub-ADC port buffers. The south band holds the register port, BIST, the sequencer, the reset synchronizers and the clock trunk. The east end holds the LMS engine, the arbiter, the wrap register and the combiner, next to the east-edge pins.

.. image:: ../runs/frome_tic_placed.png
   :width: 100%

Partition size. The partition is sized for 52% utilization at placement, counted as standard-cell area over the core less the macros and their 10 um halos. Synthesis of the frozen RTL gives 248,300 um2 of cells, and scan replacement adds 29,800 um2. With 10% allowed for placement buffers, the cells need about 589,000 um2 of free core. The four macros with their halos take 373,100 um2. The core is therefore 1003.2 x 960.1 um, and the partition with its margins is 1012.8 x 967.7 um.

Inside the partition the macros form a column 711 um tall, from the south edge up. The kernel pair (256x48 mirrored below, 256x32 above) faces one 80 um pin channel, and the history pair faces another above it, since every macro has its pins on one long edge. The read registers and the BIST collar sit in those channels. Metal2 and Metal4 are closed over the macros, so nets between a channel and the datapath climb in the side strips beside the column, which are at least 140 um wide. The datapath fills the north part, where the sub-ADC word enters and the buses cross from west to east. Pins are placed by edge as in doc/interface.rst, and the west and east pins of each bus share their heights, so every channel wire is straight.

Die outline. The height is the north band, the partition and the south band, 30 + 967.7 + 100 plus margins, or 1107.5 um. A 4:1 strip is then 4430.4 um wide. Of that, the tie band, four partitions and three channels take 4,192 um, which leaves 229 um for the east end. The plan expected the east end to be about four times the south band's height. It is narrower because the partition came out 45 um wider than tall, and four partitions' width enters the strip's length where their height enters its height four times over. The top's 6,900 cells fill only a small part of its own regions.

Clocking
--------

``clk`` enters at the middle of the north edge, at the channel between partitions 1 and 2. The trunk runs down that channel to the south band and is spread from there to each partition's clock pin, in the middle of its south edge, and to the top's own registers. Inside a partition the tree starts at that pin.

.. list-table::
   :header-rows: 1

   * - Budget
     - Top to partition pins
     - Inside a partition
     - Margin
     - Limit
   * - Insertion delay
     - 2.6 ns
     - 2.0 ns
     - 0.5 ns
     - 5.1 ns
   * - Skew
     - 0.35 ns (arrival spread at the partition pins)
     - 0.35 ns
     - 0.1 ns
     - 0.8 ns

The top's own registers are balanced to the arrival at the partitions' registers, so the port budgets of both levels count from nearly the same mean arrival. Registered hops between partitions have their hold padded at the fast corner against the fast corner's share of the 0.8 ns skew limit, 0.4 ns ("FROME-TIC partition port budgets", section "Hold"). ``reg_clk`` has a tree of its own in the south band.

Inside a partition, no clock wire crosses the macro column from south to north, since Metal4 is closed over the SRAMs and Metal5 runs east to west. The tree builder roots its own H-tree at the centre of the sinks, which lies inside the column, so its root buffer landed in the kernel channel and its branches circled the column through the side strips, where placement parasitics do not see them. The flow therefore places the trunk itself (runs/ftic_phase_clock_trunk.rst):

- A root buffer at the clock pin drives a run of buffers west and one east along the south band, each turning north up its side strip to the datapath.
- The registers ring the column, and each belongs to one of ten regions that hold no macro: the south band, the datapath and the lower and upper halves of each strip, each split at the axis, and the two channels. Each region has a tap buffer at the centre of its sinks, fed from the nearest trunk buffer, and the tree builder serves each region from its tap.
- Each clock gate of the RTL serves 32 to 64 registers spread over the partition. The flow clones every gate beside its registers, at most 8 to a clone, within one region and 60 um, so that the clones are sinks of the regions' trees like any cluster.
- The regions' mean arrivals are balanced on a global route by buffers in front of the early taps, and the skew trim then delays early leaves on a global route made afresh after each pass. The SRAMs are clocked early, as their read path wants.

The top trims its own registers and balances them against the partitions' views in the same way, and clones its clock gates as the partition does.

Useful skew stays inside the skew limit. The skew across both levels counts from the earliest sink of either level: a partition's clock pin plus the late arrival at the partition's earliest sink, which its abstract stage writes, or the earliest register of the top. No stage clocks a sink later than that plus 0.65 ns, the limit less 0.15 ns for what a stage cannot see until the next extraction, and a partition's stages delay no register past the latest one that its own tree clocks. Within that window the top moves registers that start its longest LMS paths to earlier clock nets, no earlier than the earliest sink, and gives the registers that end them later clocks. The top's first ECO round balances the partitions' clock pins on extracted parasitics.

Power
-----

The static IR-drop limit of 3% per rail is split evenly, 1.5% inside the partitions and 1.5% in the top, because the two drops add. Partitions build their grid on Metal5 and TopMetal1, with their supply pins on TopMetal1 and Metal5 straps across the macros' Metal4 supply pins. The top carries power on TopMetal2 straps over the whole strip, joined to the partitions' TopMetal1 pins, and its own regions have Metal1 rails with TopMetal1 straps joined to TopMetal2. The chip grid feeds the TopMetal2 straps at the west and east ends of the strip, and IR analysis feeds them there too.

RTL freeze
----------

The RTL was frozen at commit 2d3ee06, after the first full pass of both levels. Synthesis of the frozen RTL gave 17,651 cells in a partition and 6,896 in the top, at memory length 2. The 52% rule gave a partition die of 1012.8 x 967.7 um, and the 4:1 outline a top die of 4430.4 x 1107.5 um. Both outlines stay fixed. A later RTL change needs a reason from a report, a review finding or a failing test, and is recorded in runs/runs.rst. The RTL now in use is that of commit 0d9fc92, which adds the per-phase bypass and mends the faults of design review rows 21 to 26. It synthesizes to 16,279 cells in a partition and 6,969 in the top, which fill the frozen partition outline to 51.5% at placement, spare cells left out.
