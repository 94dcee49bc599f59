# FROME-TIC

FROME-TIC is the four-phase Volterra interleave corrector of a 533 MS/s converter, in IHP SG13G2 at 133 MHz. Each of four identical hardened partitions (`ftic_phase`) corrects one phase of the composite sample stream with a pruned second- and third-order Volterra kernel over the sample and its predecessor, and the top level (`frome_tic`) adds the shared LMS update engine, the kernel-bank sequencer, March C- memory BIST, the output combiner and a request/acknowledge register port. There are 16 SRAM macros, four in each partition.

![Top level, routed](runs/frome_tic_routed.png)

**Both levels are signed off at ac7be75 (SIGNOFF PASS, 29 and 30 passed; release bars 30 and 31), and the own checks pass but for the top's spare cells, which stand in signoff/pending.** The flow now gives the same layout at every run, and `make signoff` signs off each level as soon as it is built. The record is runs/repeatable_flow.rst.

Closed at ac7be75, each with its run:

- The flow repeats its layouts. Two builds in separate folders, on different sets of cores, gave the same databases, timing views and abstract, byte for byte, at every stage of both levels, and GDS files that `strmcmp` finds equal. The `make signoff` of the second build read the same sign-off figures. The placement and clock tree stages no longer run `optimize_mirroring`, which flipped clock cells differently from run to run. That command also explains why the partition rebuilt at 4be563e differed from release 2.4.
- `make signoff` signs off each level as soon as it is built, so a failure in the top's flow still leaves the partition's sign-off. It names a level that did not build and fails.
- The top's global route passes its floor on the partition that the flow now makes. A guide holds the LMS drop and accept counters and their fan-in cone next to the east end during global placement, and the path from `u_lms.gap` to `lms_dropped` reads -0.399 ns at global route, where it read -1.518 ns without the guide. On the previous partition layout the same flow read -0.517 ns.

Closed at release 2.5, each with its test or run, and still true on the databases of ac7be75:

- The clock skew across both levels is within 0.8 ns: 0.631 ns at the slow corner and 0.368 ns at the fast corner at ac7be75, 0.655 and 0.363 ns at release 2.5 (`clock-tree-report`, which fails on the release 2.4 databases with 0.844 ns). No stage of either level clocks a register later than the cap that doc/plan.rst ("Clocking") states. The top's last ECO stage moves launch and capture clocks only within that window, and flat setup across both levels is +0.095 ns.
- The plan states when the pair of an LMS entry that waited for the update stage is issued in issue cycles alone. The interface bounds a register access after `rst_n` from the start of cycle 0.

Closed at release 2.4, each with its test or run, and still true:

- A host read of the history entry being written no longer enables the macro's read port in the cycle in which port A writes it (bench `conflicts`).
- Each LMS step is rounded and shifted with one value of mu, also across a write of `LMS_STEP` (bench `lms_limits`).
- A write acknowledged before an `rst_n` is not performed again after the release (bench `resets`).
- `rst_n` during BIST stops the operations at once, and BIST_EN falls two or three edges later with no access next to its change (bench `mbist`).
- Neither domain's reset moves a word that the other domain captures. The held command and the read data have no reset, each reset clears only its own domain's registers, and the crossing reasons in signoff/frome_tic.common.toml state what holds (bench `resets +port_resets`, a copy of the register port pair with the reset reaching the crossing bits at different times).
- The partition channels are 39.84 um, held to 40 um by `make check-floorplan-top`.
- The seven registers of the per-phase bypass are in the scan chains (top chain 4 now 1,008 registers).
- The interface, plan and integration notes state the twelve cases that a verifier had to guess.

Open at ac7be75:

- The top's spare clusters miss both bars of their check (signoff/pending): 3.18% of the standard-cell area (bar 3%), and cells up to 832.3 um from a spare (bar 200 um). The farthest are clock-tree buffers. Off the clock tree, 10 hold delay cells next to the wrap register lie up to 218.9 um from a spare (doc/integration.rst, "Spare cells").
- `make signoff` does not sign off `frome_tic_phase_bypass` or `ftic_phase_metal_eco`. Their rows in runs/signoff.csv are of release 2.3 (f0b2c9d). The bypass patch has been part of the RTL since release 2.4 and no longer applies, and the rehearsal's frozen list names spares of the release 2.2 partition.
- The top closes with little room at global route. The drop counter path read from -0.399 to -0.517 ns there on two partition layouts, against the route stage's floor of -0.7 ns, and without the guide it read -1.518 ns. A change to the partition's layout or the top's placement can take it under the floor again.
- The register port pair test (design review rows 25 and 26) runs on a copy of `ftic_regport` and `ftic_regfile` beside the design. It does not cover the reset wiring inside `frome_tic`, nor the split between the port's state, `reg_ack` and its read gate.
- `reg_ack` can rise within two `reg_clk` cycles of an `rst_n` assertion, for an access performed before it and with its own data (doc/interface.rst, "Resets"). The `reg_clk` side learns of the assertion only through the acknowledge synchronizer, so it cannot hold `reg_ack` back in those two cycles.
- The partition's two extra bench runs count for the mutant check but not at a release (28 of 30 at a release, 29 of 30 otherwise).
- Density was not checked, since it needs the chip's fill, and no timing figure includes fill. No chip-level router has used the top's abstract for pin access.
- The top's last ECO stage estimates each edit on the previous extraction. At release 2.5 its estimates read up to 0.08 ns off the next extraction, which the skew cap's margin of 0.15 ns and the 0.05 ns setup margin of the stage's edits cover. The stage sizes only repair buffers, since a general setup repair there read 0.4 ns better than the extraction that followed.
- The kit's extra DRC decks were not run on the layouts of ac7be75.

The RTL in use is that of commit 0d9fc92 (doc/plan.rst, "RTL freeze"). The scripts, patch and sign-off configuration of the release 2.3 ECO (eco.mk, metal_eco.mk, eco/, flow/*/metal_eco_change.tcl, scripts/eco/, signoff/frome_tic.phase_bypass.toml, signoff/ftic_phase.metal_eco.toml, designs/frome_tic.phase_bypass.json) stay in the tree, outside the build and CI. They run at commit f0b2c9d.

## Targets

Each figure names the run and commit that made it. runs/runs.rst has every run and runs/repeatable_flow.rst the runs of this change. The partition was built from an empty folder by `make signoff NUM_CORES=8 SIGNOFF_RECORD=--record` at e443f09, which signed it off, and ac7be75 changes only the top's flow. The top was built by `make top NUM_CORES=8` at ac7be75 in the same folder, which reran its stages from placement on, and signed off with `signoff run -j 8 --record`. The own checks ran on those databases, with the commands that `make signoff` runs after the sign-offs.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sample clock | 133 MHz (7.5 ns), setup uncertainty 250 ps, 5% OCV, extracted, slow corner | partition +0.315 ns; top +0.222 ns on the partition's views; flat across both levels +0.095 ns (the flat check and the flow read the kit's Liberty, sign-off the platform's) | partition: `make signoff` sign-off record, e443f09; top: sign-off record, ac7be75; flat: own checks on the databases of ac7be75 |
| Hold | fast corner, every mode | partition +0.061 ns; top +0.069 ns; flat +0.050 ns | partition: `make signoff` sign-off record, e443f09; top: sign-off record, ac7be75; flat: own checks on the databases of ac7be75 |
| Register port clock | 25 MHz, asynchronous | met at both levels | partition: `make signoff` sign-off record, e443f09; top: sign-off record, ac7be75 |
| Scan shift | 25 MHz | met at both levels and flat; every chain shifts end to end in simulation (partition chains 514, 514, 514 and 513 flops; top chains 2,056, 2,056, 2,056, 2,052, 1,008 and 91) | check-scan-shift, own checks on the databases of ac7be75 |
| Latency | at most 13 cycles, identical for all phases | 12 cycles, spread 0 | bench `workload`, top: sign-off record, ac7be75 |
| Throughput | one corrected sample per phase per cycle | 4.00 samples per cycle | bench `workload`, top: sign-off record, ac7be75 |
| Clock insertion | at most 5.1 ns at every flop and SRAM, across both levels | 3.443 ns slow, 1.607 ns fast, over 9,276 sinks | clock-tree-report (flat, extracted), own checks on the databases of ac7be75 |
| Clock skew | at most 0.8 ns across both levels | 0.631 ns slow, 0.368 ns fast | clock-tree-report, own checks on the databases of ac7be75 |
| Clock-pin slew | at most 150 ps at the typical corner | partition 126.6 ps, top 110.4 ps | partition: `make signoff` sign-off record, e443f09; top: sign-off record, ac7be75 |
| Starting utilization | 52% in partitions | 51.5% without the spare cells, 52.7% with them, on the outline fixed at RTL freeze | check-floorplan on the placed partition, own checks on the databases of ac7be75 |
| Partition channels | at most 40 um | 39.84 um, all three | check-floorplan-top, own checks on the databases of ac7be75 |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.06%; top 1.28% | partition: `make signoff` sign-off record, e443f09; top: sign-off record, ac7be75 |
| Power | reported | partition 39.2 mW on the workload; whole block 169.1 mW (four partitions included) | partition: `make signoff` sign-off record, e443f09; top: sign-off record, ac7be75 |
| Cells | about 17,000 per partition, 12,000 at the top | 16,275 and 6,965 after synthesis; 23,148 and 12,977 placed in the final layouts, spares included | partition: `make signoff` sign-off record, e443f09; top: sign-off record, ac7be75 |
| Die | partition at 52%, top 4:1 | 1012.8 x 967.68 um and 4430.4 x 1107.5 um, as fixed at RTL freeze | partition: `make signoff` sign-off record, e443f09; top: sign-off record, ac7be75 |
| DRC, LVS | clean, no waiver | clean at both levels; the kit's extra decks were not run on these layouts; density not checked, as it needs the chip's fill | partition: `make signoff` sign-off record, e443f09; top: sign-off record, ac7be75 |
| Antennas across the partition edge | the kit's rules | no ratio over 220 in the top's GDS | check-antenna-strict (own check, standing in for sign-off, which does not see them), own checks on the databases of ac7be75 |
| Modes | func, scan_shift, mbist, with full scan and clock gating | constrained and timed in all three, flat too; 4 scan chains per partition and 6 at the top | partition: `make signoff` sign-off record, e443f09; top: sign-off record, ac7be75; flat-timing, own checks on the databases of ac7be75 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top 97.7% and 96.3% | partition: `make signoff` sign-off record, e443f09; top: sign-off record, ac7be75 |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 29 of 30 and 19 of 20 with its extra bench (28 of 30 and 18 of 20 at a release); top 27 of 30 and 20 of 20 (the survivors below) | partition: `make signoff` sign-off record, e443f09; top: sign-off record, ac7be75 |
| Spare cells | about 2% of the standard-cell area (1.5 to 3%), every cell within 200 um of a spare flop and of each logic kind | partition 1.96%, 176.5 um at most; top 3.18%, cells up to 832.3 um from a spare (missed, see above) | check-spares, own checks on the databases of ac7be75 |

The open items that sign-off could judge stand in signoff/pending: the top's spare share and reach. The command `signoff` judges each level. The flat timing and clock figures come from the project's own script over both levels' final netlists and the flow's extracted parasitics, with every driver annotated. The flow and the flat check read the kit's standard-cell Liberty (revision 0.1.4), and sign-off reads the flow platform's copy (revision 0.1.3), which is faster on the long paths at the slow corner. The top's worst path in the flow and the flat check, from `u_lms.gap[3]` to `u_arbiter.upd_addr[0]`, reads +0.095 ns there, and sign-off's worst setup at the top is +0.222 ns. The strict antenna check is the project's own, built from the kit's antenna deck at run time, because sign-off sees a partition only as its abstract.

## Surviving mutants

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic at each level. Eight survived every run of release 2.1. The partition's own bench (`ftic_phase_tb` in tb/ftic_tb.sv, an extra bench that sign-off counts for the mutant check but not at a release) now catches 5 and 96. The other six change state that no test at the level's ports can see, and each is listed with the run that shows it (runs/mutant_survivors.rst). `python3 tests/survivors/directed.py` applies each mutant to a copy of the RTL, runs the top's cases on both copies, and requires every output to match while the changed state differs. `make -C tests/proofs all` proves that the LMS engine's second waiting place never fills, and fails on its bad input.

| Mutant | Level | What it changes | Answer | Run |
|---|---|---|---|---|
| 2, 103 | ftic_phase | `read_pending_a` of history slice 0 or 1 stuck at 1, so the port A read register reloads A_DOUT at every edge and differs only between a reset and the next BIST read of port A | Survives. Every compare of `read_data_a` follows a read of its own | `python3 tests/survivors/directed.py`: outputs equal in 24 runs, `read_data_a` differs |
| 5 | ftic_phase | `load_pending` not reset, so a reset pulse between edges just after a `SHADOW_LOAD` leaves the load pending and the shadow takes the stale read register | Caught at the partition's ports. The top swaps only after four fresh loads | `ftic_phase_tb` `+test=load_reset` (extra bench, not counted at a release) |
| 96 | ftic_phase | Half 0's memory enable rises in the write-back of a half 1 `KBANK_ADD` and acts on the command then in the bus register, whatever its slot | Caught at the partition's ports. At the top the arbiter's two idle cycles leave only a read of word 0 | `ftic_phase_tb` `+test=add_meet` (extra bench, not counted at a release) |
| 7 (8 before release 2.4) | frome_tic | `mbist_check` takes the next step's check bit when a run is stopped in RUN | Survives. The repeated operation gives the same fail bits either way | `python3 tests/survivors/directed.py`: outputs and fail bits equal, `mbist_check` differs |
| 13 (not drawn at release 2.4) | frome_tic | SCE inverted at one history port B read gate, so `read_data_b` of partition 1, slice 1 reloads B_DOUT at every edge | Survives. Responses and compares follow a read of their own. Sign-off sets it aside in some runs | `python3 tests/survivors/directed.py`: outputs equal, `read_data_b` differs |
| 26 | frome_tic | `word_age` loaded in every cycle, not only with `ref_valid` | Survives. The age is used only in the cycle after `ref_valid` | `python3 tests/survivors/directed.py`: outputs equal, `word_age` differs |
| 27 (28 before release 2.4) | frome_tic | Bit 8 of `place[1].age + 1` inverted in `aged[1]` | Survives. The second waiting place never fills (design review row 12) | `make -C tests/proofs all`: proof passes, bad input fails |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | The plan (specification, floorplan, clocking, power, RTL freeze), the interface, the bus plan with the pins as built, the partition port budgets and the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact reference model and the generator of the bench's cases |
| `tb/`, `tests/` | Self-checking top-level bench and the partition's own bench, SRAM models, generated stimulus and expected results, bad inputs for the own checks, directed runs and a proof for the surviving mutants |
| `constraints/` | SDC for each level and mode |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage, with a checkpoint after each |
| `scripts/`, `checks.mk`, `handoff.mk` | Floorplan checks of both levels and the scan target check, scan shift simulation, four-state reset simulation, strict antenna check, spare-cell check, flat timing, clock insertion and skew, bus report, hand-off views and spare lists, the layer RC fit |
| `eco/`, `eco.mk`, `metal_eco.mk` | The per-phase bypass ECO of release 2.3 and the metal-only ECO variant, outside the build and CI. They run at commit f0b2c9d |
| `signoff/`, `designs/` | Sign-off configuration of each level, its variant with the kit's extra DRC rules, and the pending list |
| `runs/` | Run table, run records, sign-off figures (`signoff.csv`, written by `signoff run --record`) and layout pictures |

## Tools

The project needs the installed EDA tools (Yosys with its built-in slang reader, OpenROAD, Verilator, Icarus Verilog, KLayout, and SymbiYosys with yosys-smtbmc and Z3 for the proof), Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`, and the sign-off command `signoff`, which judges every level. `build/` holds everything that is built and may be a link to a cache folder.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-test, sign-off of design, bench, coverage and mutants on both levels, the partition flow through placement with the floorplan checks, the early sign-off of both levels, the survivors' directed runs and proof, and the four-state reset check |
| `make signoff` | Each level from RTL to GDS and its full sign-off, the partition first, then the own checks once both levels are built (floorplan of both levels, scan shift, four-state reset, strict antennas, flat timing, clock insertion and skew, each with its bad input). A level that does not build is named and fails the target. A closing run adds `SIGNOFF_RECORD=--record` to renew runs/signoff.csv |
| `make handoff` | The hand-off views of both levels from the final databases, each read back once (runs/handoff_views.rst); `make handoff-bad` runs the read-backs on broken views |
| `make -f checks.mk check-spares check-spares-bad` | The own spare-cell check on both final databases (kinds, share, reach, tie-offs), and its bad input |
| `make image-spares` | Pictures of both levels with the spare clusters marked |
| `make -f checks.mk check-survivors` | The directed runs and the proof for the surviving mutants, each with its bad input (also in `make ci`) |
| `make signoff-extra-rules` | The full sign-off of each level once more with the kit's extra DRC rules, in folders of its own |
| `make phase`, `make top` | One level to GDS, with the partition's views for the top |
| `make -f checks.mk check-scan-shift check-reset-x` | The own scan shift and four-state reset checks |
| `python3 model/gen_cases.py` | Regenerates the bench's cases |
| `signoff run signoff/ftic_phase.toml` | Full sign-off of the partition (then `signoff/frome_tic.toml` for the top) |
