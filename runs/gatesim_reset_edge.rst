Gate-level simulation: reset edge behind the synchroniser
=========================================================

The top's sign-off simulates the final netlist with the partitions modelled by their RTL, from three random starts and from all ones, without cell delays. On the release layout (commit 25857b7) every run with the first random start failed from cycle 19 of ``workload`` (``out_data`` 328a2c9434230fe4 for 30d42c9434180fe4, lanes 1 and 3), except ``test_mode`` and ``mbist_fault``. Starts 2, 3 and all ones passed.

Cause
-----

The partitions' flops are written as ``always_ff @(posedge clk or negedge rst_n)``, and their ``rst_n`` is the top's synchronised reset (net ``n_so6617`` from mux ``_10517_`` after ``u_reset_sync.second``). When both synchroniser flops start at 0, the synchronised reset is low from time 0. The bench's fall of ``rst_n`` at 1 ns then gives the partitions no edge, so a partition flop clears only on a clock edge while reset is low. The coefficient registers behind ``u_kernel_regs.g_half[*].u_active_gate`` get no clock edge when that gate's latch starts closed, and kept their random start in ``u_phase1`` and ``u_phase3``. The MAC then used them from cycle 19.

In silicon the clear is level-sensitive, so every partition flop is held clear while the synchronised reset is low, whatever its clock does. The failure belongs to the simulation, not to the netlist. Verilator draws each start value from the seed and the variable's name, and the flattened top's flop names follow cell numbering, so any new layout draws other starts. Sweeps of the ``workload`` run over seeds 1 to 40 failed on these netlists:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Failing seeds (bench before the fix)
   * - final, 25857b7
     - 1, 9, 15, 17, 30
   * - final, d475ab2
     - 4
   * - synthesis
     - 17, 21, 36

Every failing seed starts both synchroniser flops at 0. The top of d475ab2 passed its record only because sign-off runs seeds 1 to 3.

Fix
---

The bench holds ``test_mode`` high from time 0 to 2 ns (664286d), across the 1 ns fall of ``rst_n`` and ``reg_rst_n``. The synchronisers' bypass then passes the fall to the partitions whatever the start, and each case's own ``test_mode`` is restored before the first clock edge at 3.75 ns. No RTL or flow file changed.

Checked on the release layout with the new bench, each in a run of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - top gatesim (final and synthesis netlists)
     - 23 of 25 items, seed 1 runs fail
     - 24 of 24 runs pass
   * - partition gatesim
     - pass
     - 24 of 24 pass
   * - top bench, coverage
     - pass
     - pass
   * - top mutants
     - 25 of 30 (survivors 8, 13, 15, 26, 28)
     - 25 of 30, same survivors
   * - partition bench, coverage, mutants
     - pass
     - pass

The seed sweeps above were run in scratch copies of the sign-off's simulation folder with a probe of every top flop and partition port; the sweeps were not repeated with the fixed bench beyond seeds 1 to 40 of ``workload`` on the 25857b7 final and synthesis netlists, which all pass.
