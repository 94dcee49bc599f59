# FROME-TIC

FROME-TIC is the four-phase Volterra interleave corrector of a 533 MS/s converter, in IHP SG13G2 at 133 MHz. Each of four identical hardened partitions (`ftic_phase`) corrects one phase of the composite sample stream with a pruned second- and third-order Volterra kernel over the sample and its predecessor, and the top level (`frome_tic`) adds the shared LMS update engine, the kernel-bank sequencer, March C- memory BIST, the output combiner and a request/acknowledge register port. There are 16 SRAM macros, four in each partition.

![Top level, routed](runs/frome_tic_routed.png)

**Both levels are signed off.** In closing11, `make signoff NUM_CORES=8 SIGNOFF_RECORD=--record` ran end to end in a fresh clone of commit 4a6698e with an empty build folder, in 93 minutes (runs/closing_runs.rst, "Sixth closing run"). It gave SIGNOFF PASS for `ftic_phase` (28 checks passed) and for `frome_tic` (29 checks passed, `levels` included), and every own check passed: floorplan, scan shift, four-state reset, strict antennas, flat timing across both levels in every mode at the slow and fast corners, and clock insertion and skew. signoff/pending is empty. The change that closed the partition's wrap feedthrough was to its hold budget (commit 0da75f7). Registered inputs are now padded against the fast corner's share of the 0.8 ns skew limit ("FROME-TIC partition port budgets", section "Hold"), where before they were padded against the whole slow-corner figure. The hand-off views were rebuilt from closing11 and read back (runs/handoff_views.rst), and release 2.0 is that run (runs/release_2.0.rst). The RTL is frozen at commit 2d3ee06 (doc/plan.rst, "RTL freeze").

## Targets

Each figure names the run and commit that made it. runs/runs.rst has every run, and runs/closing_runs.rst has the closing runs. closing11 is a fresh clone of 4a6698e, built from an empty build folder and signed off with `--record`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sample clock | 133 MHz (7.5 ns), setup uncertainty 250 ps, 5% OCV, extracted, slow corner | partition +0.225 ns; top +0.206 ns on the partition's views; flat across both levels +0.082 ns (the flat check and the flow read the kit's Liberty, sign-off the platform's) | closing11, 4a6698e: full sign-off of each level, flat-timing |
| Hold | fast corner, every mode | partition +0.071 ns; top +0.069 ns; flat +0.047 ns | closing11, 4a6698e |
| Register port clock | 25 MHz, asynchronous | met at both levels | closing11, 4a6698e |
| Scan shift | 25 MHz | met at both levels and flat (+1.619 ns); every chain shifts end to end in simulation (partition chains 514, 514, 514 and 512 flops; top chains 2,056, 2,056, 2,056, 2,048, 990 and 94) | closing11, 4a6698e, check-scan-shift |
| Latency | at most 13 cycles, identical for all phases | 12 cycles, spread 0 | bench `workload`, closing11 sign-off |
| Throughput | one corrected sample per phase per cycle | 4.00 samples per cycle | bench `workload`, closing11 sign-off |
| Clock insertion | at most 5.1 ns at every flop and SRAM, across both levels | 3.683 ns slow, 1.591 ns fast | clock-tree-report (flat, extracted), closing11, 4a6698e |
| Clock skew | at most 0.8 ns across both levels | 0.710 ns slow (top registers 2.97 to 3.55 ns, partitions 3.06 to 3.68 ns), 0.341 ns fast | clock-tree-report, closing11, 4a6698e |
| Clock-pin slew | at most 150 ps at the typical corner | partition 122.5 ps, top 115.6 ps | full sign-off, closing11, 4a6698e |
| Starting utilization | 52% in partitions | 52.5% | check-floorplan on the placed partition, closing11, 4a6698e |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.047% (VDD) and 0.057% (VSS); top 0.41% (VDD) and 0.46% (VSS) at the strap ends | full sign-off, closing11, 4a6698e |
| Power | reported | partition 38.7 mW on the workload; whole block 168.4 mW (four partitions included) | full sign-off, closing11, 4a6698e |
| Cells | about 17,000 per partition, 12,000 at the top | 17,647 and 6,892 after synthesis of the frozen RTL; 23,594 and 12,438 in the final layouts; 77,372 across both levels | closing11, 4a6698e |
| Die | partition at 52%, top 4:1 | 1012.8 x 967.7 um and 4430.4 x 1107.5 um, as locked | closing11, 4a6698e |
| DRC, LVS | clean, no waiver | clean at both levels | full sign-off, closing11, 4a6698e |
| Antennas across the partition edge | the kit's rules | no ratio over 220 in the top's GDS, four inputs between 200 and 220 (200.6, `out_e_out[17]` in each partition) | check-antenna-strict (own check, standing in for sign-off, which does not see them), closing11, 4a6698e |
| Modes | func, scan_shift, mbist, with full scan and clock gating | constrained and timed in all three, flat too; 4 scan chains per partition and 6 at the top | full sign-off and flat-timing, closing11, 4a6698e |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 97.2% and 95.3% | full sign-off, closing11, 4a6698e |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 28 of 30 and 18 of 20; top 26 of 30 and 20 of 20 (survivors 8, 13, 26 and 28; 27 of 30 in runs where survivor 13 is set aside) | full sign-off, closing11, 4a6698e |

Open items would be listed in signoff/pending, which is empty at closing11. The command `signoff` judges each level. The flat timing and clock figures come from the project's own script over both levels' final netlists and the flow's extracted parasitics, with every driver annotated. The flow and the flat check read the kit's standard-cell Liberty (revision 0.1.4), and sign-off reads the flow platform's copy (revision 0.1.3), which is about 3.6% faster on the kernel MAC paths at the slow corner. The strict antenna check is the project's own, built from the kit's antenna deck at run time, because sign-off sees a partition only as its abstract.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | The plan (specification, floorplan, clocking, power, RTL freeze), the interface, the bus plan with the pins as built, the partition port budgets and the design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | Bit-exact reference model and the generator of the bench's cases |
| `tb/`, `tests/cases/` | Self-checking top-level bench, SRAM models, generated stimulus and expected results, bad inputs for the own checks |
| `constraints/` | SDC for each level and mode |
| `flow/`, `Makefile` | Yosys and OpenROAD scripts, one per stage, with a checkpoint after each |
| `scripts/`, `checks.mk`, `handoff.mk` | Floorplan and scan target check, scan shift simulation, four-state reset simulation, strict antenna check, flat timing, clock insertion and skew, bus report, hand-off views |
| `signoff/`, `designs/` | Sign-off configuration of each level and the pending list |
| `runs/` | Run table, run records, sign-off figures (`signoff.csv`, written by `signoff run --record`) and layout pictures |

## Tools

The project needs the installed EDA tools (Yosys with its built-in slang reader, OpenROAD, Verilator, Icarus Verilog, KLayout), Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`, and the sign-off command `signoff`, which judges every level. `build/` holds everything that is built and may be a link to a cache folder.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-test, sign-off of design, bench, coverage and mutants on both levels, the partition flow through placement with the floorplan checks, and the early sign-off of both levels |
| `make signoff` | Both levels from RTL to GDS, the full sign-off of each, and the own checks (floorplan, scan shift, four-state reset, strict antennas, flat timing, clock insertion and skew, each with its bad input). A closing run adds `SIGNOFF_RECORD=--record` to renew runs/signoff.csv |
| `make handoff` | The hand-off views of both levels from the final databases, each read back once (runs/handoff_views.rst) |
| `make phase`, `make top` | One level to GDS, with the partition's views for the top |
| `make -f checks.mk check-scan-shift check-reset-x` | The own scan shift and four-state reset checks |
| `python3 model/gen_cases.py` | Regenerates the bench's cases |
| `signoff run signoff/ftic_phase.toml` | Full sign-off of the partition (then `signoff/frome_tic.toml` for the top) |
