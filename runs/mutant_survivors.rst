Mutant survivors of release 2.1
===============================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic at each level and counts one as caught when a bench run fails or hangs. The partition's design bench is the top's bench, with ``ftic_phase`` standing at ``ftic_tb.dut.u_phase0`` to ``u_phase3``, so every partition mutant is in all four copies and is seen only through the top's ports. In the e2a0a8f record run eight mutants survived: 2, 5, 96 and 103 in the partition and 8, 13, 26 and 28 at the top. We worked out what each one changes, added a test where one can see it, and otherwise showed why none can.

Survivors and answers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 8 10 40 24 18

   * - Mutant
     - Level
     - Change and behaviour
     - Answer
     - Result
   * - 2, 103
     - ftic_phase
     - ftic_sram_history.sv:71, ``read_pending_a`` of history slice 0 (2) or 1 (103) stuck at 1. The port A read register loads the macro's A_DOUT at every edge instead of one edge after a BIST read of port A
     - Directed run
     - Survive. Outputs equal in 24 runs, ``read_data_a`` differs
   * - 5
     - ftic_phase
     - ftic_kernel_bank.sv:71, ``load_pending`` loses its reset. A reset that falls after the edge of a ``SHADOW_LOAD`` and gives the partition no edge leaves the load pending, and the shadow kernel then takes the kernel read register one edge after the release
     - Partition bench, ``+test=load_reset``
     - Caught
   * - 96
     - ftic_phase
     - ftic_kernel_bank.sv:142, ``add_half == 0`` stuck at 1 in ``g_half[0].add_enable``. Half 0's macro is enabled in the write-back cycle of every ``KBANK_ADD``, also of half 1, and acts on the command in the bus register whatever its slot
     - Partition bench, ``+test=add_meet``
     - Caught
   * - 8
     - frome_tic
     - ftic_mbist.sv:138, ``mode`` stuck at 1 in the RUN state's stop condition, in the logic of ``mbist_check`` alone. When ``mbist_mode`` falls in RUN, ``mbist_check`` takes the check bit of the next step instead of holding that of the last operation
     - Directed run
     - Survives. Outputs and the collars' fail bits equal, ``mbist_check`` differs
   * - 13
     - frome_tic
     - ftic_clock_gate.sv:9, SCE inverted at ``u_phase1.u_history.g_slice[1].u_sram.u_read_gate_b``. With ``scan_en`` low the gate is open in every cycle and the port B read register loads B_DOUT at every edge
     - Directed run
     - Survives. Outputs equal, ``read_data_b`` differs
   * - 26
     - frome_tic
     - ftic_lms.sv:108, ``ref_valid`` stuck at 1 as the load condition of ``word_age``, which then loads ``lms_delay + 2`` in every cycle
     - Directed run
     - Survives. Outputs equal, ``word_age`` differs
   * - 28
     - frome_tic
     - ftic_lms.sv:218, bit 8 of ``place[1].age + 1`` inverted in ``aged[1]``
     - Proof that the second waiting place never fills, and a directed run
     - Survives. Proof passes, outputs equal

Mutants 2 and 103
-----------------

A_DOUT of a history macro changes only on a port A read, and port A is read only by BIST. From the edge after each such read the mutant's register holds the same word as the original. The two differ only between a reset and the next port A read, where the original holds zero and the mutant holds the last word read or the macro's start value. The collar compares ``read_data_a`` three cycles after a port A read of its own, so the differing word is never compared. At the partition's own ports it would show only in a compare with ``mbist_en`` low, which the BIST sequence of the plan never gives. Both mutants survive.

Mutant 5
--------

At the top the clock runs while the synchronized reset is asserted in functional mode, and the first edge then clears ``load_pending``, since ``shadow_load`` is low under reset. In test mode a reset pulse between two edges can leave the load pending, but ``kernel_swap`` comes only from the sequencer, after four fresh ``SHADOW_LOAD`` commands that overwrite the shadow and its index. At the partition's ports ``kernel_swap`` is free. ``load_reset`` writes set 0x21, loads it into the shadow, issues a second ``SHADOW_LOAD``, pulses ``rst_n`` for one period with ``clk`` held high just after the edge on which the load acted, raises ``kernel_swap`` and reads the active kernel with ``ACTIVE_READ``. The original returns zero and the mutant returns half 0 of set 0x21.

Mutant 96
---------

At the top the arbiter issues nothing for two cycles after the LMS engine's ``KBANK_ADD`` pair (doc/interface.rst, "Update bus"), so in the half 1 write-back the bus register holds the zero command (``KBANK_READ``, half 0, address 0). Half 0 then reads word 0 into its read register, and every use of that register (a ``KBANK_READ`` response, the next ``KBANK_ADD`` or a ``SHADOW_LOAD``) follows a read of its own. At the partition's ports ``add_meet`` writes set 0x21 of half 0, issues a ``KBANK_ADD`` of half 1 and, two cycles later, a ``KBANK_WRITE`` of half 0 to slot 2, which does not act in this slot. Reading set 0x21 back gives the original word, and the mutant's half 0 returns the word written for slot 2.

Mutant 8
--------

When ``mbist_mode`` falls in RUN, the collar pins keep the last operation for one more cycle, so that operation is repeated in the STOP cycle. If it was a read and the next step is a write, the original compares the repeated read again and the mutant does not. The read returns the same word as the first time, so the sticky fail bits are the same. If it was a write and the next step is a read, the mutant raises ``mbist_check`` with a write on the pins, and the collar compares only reads. The fail bits therefore never differ, which corrects the earlier reading that the mutant sets fail bits that are cleared before they are reported.

Mutant 13
---------

This is the port B case of mutants 2 and 103, for one slice of partition 1. B_DOUT changes only on a port B read, and ``HIST_READ`` responses and port B BIST compares use ``read_data_b`` only after a read of their own. The register differs only between a reset and the next port B read. Sign-off sets this mutant aside by rule in some runs and counts it as a survivor in others, as in our run.

Mutant 26
---------

``word_age`` is read only through ``arrival``. A word is taken, pushed or dropped only in a cycle in which ``word_seen`` is high, which follows a cycle with ``ref_valid`` high, and in that cycle both designs load the same age. In every other cycle ``arrival`` only fills waiting places that are not valid, and a place is used only while it is valid.

Mutant 28
---------

``aged[1]`` is selected only while ``place_valid[1]`` is high, and ``place_valid[1]`` does not depend on it (design review row 12). The proof shows that the second place never fills for any input of the LMS engine, the arbiter and the kernel sequencer, from a reset, so the inverted bit never reaches a register.

Partition bench
---------------

The two runs are in tb/ftic_tb.sv as module ``ftic_phase_tb``, which drives the partition alone with slot 1, and are listed under ``[[extra_bench]]`` in signoff/ftic_phase.common.toml, which signoff/ftic_phase.toml includes. The top's bench keeps its twelve runs, the most that sign-off allows. Sign-off counts an extra bench for the mutant check but not at a release, where the partition's figure stays at 28 of 30. Each run has a 20 us watchdog and takes well under a second.

Directed runs
-------------

tests/survivors/directed.py applies each mutant to a copy of rtl/, builds the top's bench with tests/survivors/probe_tb.sv around it, and runs the twelve cases of designs/frome_tic.json from a start of all ones and from zeros on the mutant and on the unchanged copy. The probe prints the top's outputs at every falling edge of ``clk`` and ``reg_clk``, and the state named for the mutant at every falling edge of ``clk``. A mutant passes when every output line is equal and the named state differs in at least one run. The mutants are changes to the source, so 2 and 103 run together, and 13 inverts SCE at every port B read gate of every partition, which covers 13.

.. code-block:: sh

   python3 tests/survivors/directed.py -j 4
   python3 tests/survivors/directed.py bad -j 4

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outputs in 24 runs
     - State that differs
     - State that stays equal
     - Verdict
   * - 2 and 103
     - equal
     - ``read_data_a`` of the history slices
     -
     - PASS
   * - 96
     - equal
     - ``read_data`` of kernel half 0
     - shadow kernels and indices
     - PASS
   * - 8
     - equal
     - ``mbist_check`` and the collars' ``check``
     - collars' fail bits
     - PASS
   * - 13 (every port B gate)
     - equal
     - ``read_data_b`` of the history slices
     -
     - PASS
   * - 26
     - equal
     - ``word_age``
     -
     - PASS
   * - 28
     - equal
     - ``aged[1].age``
     - ``place_valid[1]``, which stays 0
     - PASS
   * - bad (``load_pending`` stuck at 0)
     - differ, first in ``workload`` at 6023 ns
     - ``load_pending``
     -
     - FAIL, exit 1

``python3 tests/survivors/directed.py 5`` reports FAIL, because no case of the top pulses ``rst_n`` over a pending load and ``load_pending`` never differs. Mutant 5 is answered by ``load_reset`` instead.

Proof of the second waiting place
---------------------------------

tests/proofs/second_place.sby proves ``!u_lms.place_valid[1]`` with ABC's PDR on ``ftic_lms``, ``ftic_arbiter`` and ``ftic_kernel_seq`` connected as in the top. Every other input is free, ``rst_n`` included after a first cycle of reset, which covers every behaviour of the register file, the BIST controller and the partitions. In the proof the clock gates pass the clock unchanged, so every gated register loads in every cycle. Of these only the arbiter's response register reaches the property, and it then loads a free input, which covers every value it can hold. The bad input takes the sequencer's load requests from a free pin, and the proof must then fail.

.. code-block:: sh

   make -C tests/proofs all PROOF_WORK=/var/cache/frome_tic/h1/proofs/make

The ``prove`` task passed in about 100 s and the ``bad`` task failed with a counterexample at step 36, so the target passed.

Sign-off runs
-------------

Both levels ran from /work/main with the final bench. The top ran with two cores beside a first partition run, which gave the same figures. The partition ran again with four cores after its configuration had been split into signoff/ftic_phase.common.toml, and that run is the one given here.

.. code-block:: sh

   signoff run signoff/frome_tic.toml --only bench,mutants --out /var/cache/frome_tic/h1/top -j 2
   signoff run signoff/ftic_phase.toml --only bench,mutants --out /var/cache/frome_tic/h1/phase2 -j 4

.. list-table::
   :header-rows: 1

   * - Level
     - All logic
     - Control logic
     - Design bench alone (binds at a release)
     - Survivors
   * - ftic_phase
     - 96.667%, 29 of 30 caught (1 others proved equivalent, 1 set aside)
     - 95%, 19 of 20 caught (0 others proved equivalent)
     - 93.3% and 90.0%
     - 2, 103
   * - frome_tic
     - 86.667%, 26 of 30 caught (2 others proved equivalent, 1 set aside)
     - 100%, 20 of 20 caught (1 others proved equivalent)
     - same
     - 8, 13, 26, 28

Mutant 5 was caught by ``ftic_phase_tb.test=load_reset`` and 96 by ``ftic_phase_tb.test=add_meet`` on sign-off's own mutated netlist. The bench check passed at both levels (15 of 15 and 16 of 16 items), and the design bench's twelve runs took 2.5 s of processor time in the first partition run and 2.2 s in the top's run. A separate ``--only design,coverage`` run of the partition passed with 100% of lines and branches.

Open
----

- Mutants 2, 103, 8, 13 and 26 survive. Their changes stay inside registers that are reloaded before every use, and no test at the top's ports can see them. The directed runs show this on the existing cases only, not for every input.
- The partition's gain from 28 to 29 of 30 and from 18 to 19 of 20 comes from the extra bench and does not hold at a release.
