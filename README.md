# FROME-TIC

FROME-TIC is the four-phase Volterra interleave corrector of a 533 MS/s converter, in IHP SG13G2 at 133 MHz. Each of four identical hardened partitions (`ftic_phase`) corrects one phase of the composite sample stream with a pruned second- and third-order Volterra kernel over the sample and its predecessor, and the top level (`frome_tic`) adds the shared LMS update engine, the kernel-bank sequencer, March C- memory BIST, the output combiner and a request/acknowledge register port. There are 16 SRAM macros, four in each partition.

![Top level, routed](runs/frome_tic_routed.png)

**Release 2.3: the partition and the top with the per-phase bypass ECO are signed off, and the seven new registers are outside the scan chains.** `CONTROL` bits 7:4 now bypass one phase each. The change is a metal-only ECO of the release 2.2 top built from its spare cells (runs/eco_phase_bypass.rst): no cell added, moved or resized, every base layer equal to release 2.2, and the partition unchanged. The frozen RTL, model and bench stay as they are, and eco/phase_bypass.patch changes copies of them. The release record is runs/release_2.3.rst.

Closed at release 2.3, each with its run:

- The per-phase bypass. The ECO'd top gives SIGNOFF PASS against the release 2.2 database (signoff/frome_tic.phase_bypass.toml): `equiv` proves its netlist equal to the patched RTL's synthesis, `frozen` finds no cell added, moved, resized or removed and 94 nets rerouted, and setup and hold read +0.364 and +0.076 ns (2.2: +0.366 and +0.075 ns). The bench case `phase_bypass` fails on the frozen RTL at its first per-phase write and passes on the patched RTL, and 26 of 30 mutants are caught there (the same four survivors). The change takes 34 spares. Release 2.3 record run: `make signoff NUM_CORES=8 SIGNOFF_RECORD=--record` with the ECO at 8f109a9 and its own checks at 9ce1b1b (70 min on the rebuilt base), then the release bars (SIGNOFF PASS for the partition and the ECO'd top, 30 and 32 passed) and the hand-off (26 read-backs passed).
- The rebuild. `make signoff` rebuilds both levels as release 2.2 (92 min from an empty build folder at 9908516, final DEF and netlists equal to release 2.2), applies the patch and the ECO, and signs off the partition and the ECO'd top with the own checks (runs/release_2.3.rst). The hand-off's top views come from the ECO'd database, and its spare lists name each spare's output net.

Open at release 2.3:

- The seven new registers (`phase_bypass[3:0]` and `bypass[2:0]`) are outside the scan chains, so the top is not fully scanned (signoff/pending). With a scan mux for each, the change needs eleven muxes where the spares near the register file hold four, and every such layout tried kept nets over the antenna ratio or missed setup. The next base layers should carry scan registers in the spare clusters.
- The top's spare clusters still miss both bars of their check, as at release 2.2, and now stand in signoff/pending: 3.28% of the standard-cell area (bar 3%), and 36 clock-tree buffers 201 to 804 um from a spare. After the ECO took 34 spares, the free ones lie 804.5 to 932.5 um from the farthest of those buffers.
- The partition's two new bench runs are an extra bench, which sign-off counts for the mutant check but not at a release (28 of 30 at a release, 29 of 30 otherwise).
- Density was not checked, since it needs the chip's fill, and no timing figure includes fill. No chip-level router has used the top's abstract for pin access.

The RTL is frozen at commit 2d3ee06 (doc/plan.rst, "RTL freeze").

## Targets

Each figure names the run and commit that made it. runs/runs.rst has every run, and runs/closing_runs.rst has the closing runs. The partition and the base of the top are the layouts of release 2.2, rebuilt byte for byte in the release 2.3 record run, so their figures keep the release 2.2 runs that made them. The top's figures are those of the ECO'd top, from the release 2.3 record run (runs/release_2.3.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sample clock | 133 MHz (7.5 ns), setup uncertainty 250 ps, 5% OCV, extracted, slow corner | partition +0.185 ns; ECO'd top +0.364 ns on the partition's views; flat across both levels +0.169 ns (the flat check and the flow read the kit's Liberty, sign-off the platform's) | partition: release 2.2 record run, 45eecb9; top and flat: release 2.3 record run (8f109a9 for the ECO, 9ce1b1b for its own checks) |
| Hold | fast corner, every mode | partition +0.046 ns; ECO'd top +0.076 ns; flat +0.050 ns | partition: release 2.2 record run, 45eecb9; top and flat: release 2.3 record run (8f109a9 for the ECO, 9ce1b1b for its own checks) |
| Register port clock | 25 MHz, asynchronous | met at both levels | release 2.2 record run, 45eecb9 |
| Scan shift | 25 MHz | met at both levels and flat; every chain shifts end to end in simulation (partition chains 514, 514, 514 and 512 flops; top chains 2,056, 2,056, 2,056, 2,048, 990 and 94). The seven registers of the per-phase bypass are in no chain (missed, see above) | release 2.3 record run (8f109a9 for the ECO, 9ce1b1b for its own checks), check-scan-shift |
| Latency | at most 13 cycles, identical for all phases | 12 cycles, spread 0 | bench `workload`, release 2.2 record run, 45eecb9 |
| Throughput | one corrected sample per phase per cycle | 4.00 samples per cycle | bench `workload`, release 2.2 record run, 45eecb9 |
| Clock insertion | at most 5.1 ns at every flop and SRAM, across both levels | 3.354 ns slow, 1.490 ns fast, over 9,261 sinks with the seven new registers | clock-tree-report (flat, extracted), release 2.3 record run (8f109a9 for the ECO, 9ce1b1b for its own checks) |
| Clock skew | at most 0.8 ns across both levels | 0.569 ns slow, 0.274 ns fast | clock-tree-report, release 2.3 record run (8f109a9 for the ECO, 9ce1b1b for its own checks) |
| Clock-pin slew | at most 150 ps at the typical corner | partition 117.0 ps, top 103.2 ps | full sign-off, release 2.2 record run, 45eecb9 |
| Starting utilization | 52% in partitions | 53.0% without the spare cells, 54.2% with them | check-floorplan on the placed partition, release 2.2 databases, 6c4c268 |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.05% (VDD and VSS); ECO'd top 1.34% (VDD, at buffers north of partition 3) | partition: release 2.2 record run, 45eecb9; top: release 2.3 record run (8f109a9 for the ECO, 9ce1b1b for its own checks) |
| Power | reported | partition 39.0 mW on the workload; whole block 167.7 mW after the ECO (four partitions included) | partition: release 2.2 record run, 45eecb9; block: release 2.3 record run (8f109a9 for the ECO, 9ce1b1b for its own checks) |
| Cells | about 17,000 per partition, 12,000 at the top | 17,647 and 6,892 after synthesis of the frozen RTL; 24,535 and 12,295 placed in the final layouts, spares included; 77,372 across both levels | release 2.2 record run, 45eecb9 |
| Die | partition at 52%, top 4:1 | 1012.8 x 967.7 um and 4430.4 x 1107.5 um, as locked | release 2.2 record run, 45eecb9 |
| DRC, LVS | clean, no waiver | clean at both levels, the six extra decks included; density not checked, as it needs the chip's fill | full sign-off, release 2.2 record run, 45eecb9; extra rules: signoff/LEVEL.extra_rules.toml on the release databases, 1958c1f |
| Antennas across the partition edge | the kit's rules | no ratio over 220 in the top's GDS, eight inputs between 200 and 220 (200.7 at most, `history_data[25]` in each partition) | check-antenna-strict (own check, standing in for sign-off, which does not see them), release 2.2 record run, 45eecb9 |
| Modes | func, scan_shift, mbist, with full scan and clock gating | constrained and timed in all three, flat too; 4 scan chains per partition and 6 at the top | full sign-off and flat-timing, release 2.2 record run, 45eecb9 |
| Coverage | 90% of lines and branches | partition 100% and 100%; top on the patched RTL 97.2% and 95.3% | partition: release 2.2 record run, 45eecb9; top: release 2.3 record run (8f109a9 for the ECO, 9ce1b1b for its own checks) |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 29 of 30 and 19 of 20 with its extra bench (28 of 30 and 18 of 20 at a release); top on the patched RTL 26 of 30 and 20 of 20 (the survivors below) | partition: release 2.2 record run, 45eecb9; top: release 2.3 record run (8f109a9 for the ECO, 9ce1b1b for its own checks) |
| Spare cells | about 2% of the standard-cell area (1.5 to 3%), every cell within 200 um of a spare flop and of each logic kind | partition 1.92%, 180.0 um at most; top 3.28%, with 34 spares in use after the ECO and the free ones 804.5 to 932.5 um from the farthest clock-tree buffer (missed, see above) | check-spares, partition: release 2.2 record run, 45eecb9; top: release 2.3 record run (8f109a9 for the ECO, 9ce1b1b for its own checks) |

The open items stand in signoff/pending: the top's spare share and reach, and the seven registers outside the scan chains. The command `signoff` judges each level. The flat timing and clock figures come from the project's own script over both levels' final netlists and the flow's extracted parasitics, with every driver annotated. The flow and the flat check read the kit's standard-cell Liberty (revision 0.1.4), and sign-off reads the flow platform's copy (revision 0.1.3), which is about 3.6% faster on the kernel MAC paths at the slow corner. The strict antenna check is the project's own, built from the kit's antenna deck at run time, because sign-off sees a partition only as its abstract.

## Surviving mutants

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic at each level. Eight survived every run of release 2.1. The partition's own bench (`ftic_phase_tb` in tb/ftic_tb.sv, an extra bench that sign-off counts for the mutant check but not at a release) now catches 5 and 96. The other six change state that no test at the level's ports can see, and each is listed with the run that shows it (runs/mutant_survivors.rst). `python3 tests/survivors/directed.py` applies each mutant to a copy of the RTL, runs the top's cases on both copies, and requires every output to match while the changed state differs. `make -C tests/proofs all` proves that the LMS engine's second waiting place never fills, and fails on its bad input.

| Mutant | Level | What it changes | Answer | Run |
|---|---|---|---|---|
| 2, 103 | ftic_phase | `read_pending_a` of history slice 0 or 1 stuck at 1, so the port A read register reloads A_DOUT at every edge and differs only between a reset and the next BIST read of port A | Survives. Every compare of `read_data_a` follows a read of its own | `python3 tests/survivors/directed.py`: outputs equal in 24 runs, `read_data_a` differs |
| 5 | ftic_phase | `load_pending` not reset, so a reset pulse between edges just after a `SHADOW_LOAD` leaves the load pending and the shadow takes the stale read register | Caught at the partition's ports. The top swaps only after four fresh loads | `ftic_phase_tb` `+test=load_reset` (extra bench, not counted at a release) |
| 96 | ftic_phase | Half 0's memory enable rises in the write-back of a half 1 `KBANK_ADD` and acts on the command then in the bus register, whatever its slot | Caught at the partition's ports. At the top the arbiter's two idle cycles leave only a read of word 0 | `ftic_phase_tb` `+test=add_meet` (extra bench, not counted at a release) |
| 8 | frome_tic | `mbist_check` takes the next step's check bit when a run is stopped in RUN | Survives. The repeated operation gives the same fail bits either way | `python3 tests/survivors/directed.py`: outputs and fail bits equal, `mbist_check` differs |
| 13 | frome_tic | SCE inverted at one history port B read gate, so `read_data_b` of partition 1, slice 1 reloads B_DOUT at every edge | Survives. Responses and compares follow a read of their own. Sign-off sets it aside in some runs | `python3 tests/survivors/directed.py`: outputs equal, `read_data_b` differs |
| 26 | frome_tic | `word_age` loaded in every cycle, not only with `ref_valid` | Survives. The age is used only in the cycle after `ref_valid` | `python3 tests/survivors/directed.py`: outputs equal, `word_age` differs |
| 28 | frome_tic | Bit 8 of `place[1].age + 1` inverted in `aged[1]` | Survives. The second waiting place never fills (design review row 12) | `make -C tests/proofs all`: proof passes, bad input fails |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | The plan (specification, floorplan, clocking, power, RTL freeze), the interface, the bus plan with the pins as built, the partition port budgets and the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact reference model and the generator of the bench's cases |
| `tb/`, `tests/` | Self-checking top-level bench and the partition's own bench, SRAM models, generated stimulus and expected results, bad inputs for the own checks, directed runs and a proof for the surviving mutants |
| `constraints/` | SDC for each level and mode |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage, with a checkpoint after each |
| `scripts/`, `checks.mk`, `handoff.mk`, `metal_eco.mk` | Floorplan and scan target check, scan shift simulation, four-state reset simulation, strict antenna check, spare-cell check, flat timing, clock insertion and skew, bus report, hand-off views and spare lists, the layer RC fit, the metal-only ECO variant |
| `eco/`, `eco.mk` | The per-phase bypass ECO: the patch to the frozen RTL, model and bench, the expected logic difference, and the targets that patch copies, synthesise them, compare the netlists and apply the change to the top's database |
| `signoff/`, `designs/` | Sign-off configuration of each level, its variant with the kit's extra DRC rules, and the pending list |
| `runs/` | Run table, run records, sign-off figures (`signoff.csv`, written by `signoff run --record`) and layout pictures |

## Tools

The project needs the installed EDA tools (Yosys with its built-in slang reader, OpenROAD, Verilator, Icarus Verilog, KLayout, and SymbiYosys with yosys-smtbmc and Z3 for the proof), Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`, and the sign-off command `signoff`, which judges every level. `build/` holds everything that is built and may be a link to a cache folder.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-test, sign-off of design, bench, coverage and mutants on both levels and on the patched RTL of the ECO, the partition flow through placement with the floorplan checks, the early sign-off of both levels, the survivors' directed runs and proof, and the four-state reset check on both RTL versions |
| `make signoff` | Both levels from RTL to GDS, the full sign-off of each, and the own checks (floorplan, scan shift, four-state reset, strict antennas, flat timing, clock insertion and skew, each with its bad input), then the per-phase bypass ECO on the top, its full sign-off and the own checks on the ECO'd top. A closing run adds `SIGNOFF_RECORD=--record` to renew runs/signoff.csv |
| `make handoff` | The hand-off views of both levels from the final databases, each read back once (runs/handoff_views.rst); `make handoff-bad` runs the read-backs on broken views |
| `make -f checks.mk check-spares check-spares-bad` | The own spare-cell check on both final databases (kinds, share, reach, tie-offs), and its bad input |
| `make metal-eco-top` | The per-phase bypass ECO on the top's final database (flow/frome_tic/metal_eco_change.tcl), in build/metal_eco/frome_tic, with its netlist compared with the patched synthesis, its timing and the GDS layer comparison; `signoff run signoff/frome_tic.phase_bypass.toml` signs it off, and `make eco-checks-top` runs the own checks on it |
| `make eco-diff` | Applies eco/phase_bypass.patch to copies in build/eco/phase_bypass, generates the `phase_bypass` case, synthesises the patched RTL and lists the logic difference against the frozen synthesis |
| `make metal-eco-phase` | The metal-only ECO variant on the partition's final database, in build/metal_eco/ftic_phase; `signoff run signoff/ftic_phase.metal_eco.toml` signs it off against the start |
| `make image-spares` | Pictures of both levels with the spare clusters marked |
| `make -f checks.mk check-survivors` | The directed runs and the proof for the surviving mutants, each with its bad input (also in `make ci`) |
| `make signoff-extra-rules` | The full sign-off of each level once more with the kit's extra DRC rules, in folders of its own |
| `make phase`, `make top` | One level to GDS, with the partition's views for the top |
| `make -f checks.mk check-scan-shift check-reset-x` | The own scan shift and four-state reset checks |
| `python3 model/gen_cases.py` | Regenerates the bench's cases |
| `signoff run signoff/ftic_phase.toml` | Full sign-off of the partition (then `signoff/frome_tic.toml` for the top) |
