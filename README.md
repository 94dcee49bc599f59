# FROME-TIC

FROME-TIC is the four-phase Volterra interleave corrector of a 533 MS/s converter, in IHP SG13G2 at 133 MHz. Each of four identical hardened partitions (`ftic_phase`) corrects one phase of the composite sample stream with a pruned second- and third-order Volterra kernel over the sample and its predecessor, and the top level (`frome_tic`) adds the shared LMS update engine, the kernel-bank sequencer, March C- memory BIST, the output combiner and a request/acknowledge register port. There are 16 SRAM macros, four in each partition.

![Top level, routed](runs/frome_tic_routed.png)

**Release 2.1: both levels are signed off.** The release is the layout of closing11 (flow commit 4a6698e) with the hand-off views of commit e2a0a8f (runs/release_2.1.rst). In this session `make signoff NUM_CORES=8 SIGNOFF_RECORD=--record` ran from an empty build folder in the project's checkout (88 minutes) and again at e2a0a8f on the built stages (33 minutes). Both runs gave SIGNOFF PASS for `ftic_phase` (29 checks passed) and `frome_tic` (30 passed, `lock` and `levels` included), every own check passed, and runs/signoff.csv did not change by a digit. The release bars (`signoff run signoff/NAME.toml --release`) passed at both levels with the record within bounds.

Closed at release 2.1:

- Timing views. Each level has a late and an early view per corner that carry the 5% OCV. Under the hand-off SDC no port reads more than 2.7 ps more slack through them than through the netlists with their SPEF (release 2.0: up to 231 ps). The top's `clk` view gives the earliest and latest clock arrival at every register and SRAM of both levels, 2.603 and 3.630 ns after the pin at the slow corner, equal to the flat arrivals to 1 ps. The read-back checks every port and both clock tree paths, and fails on views written without the derates or with the paths swapped (runs/handoff_views.rst).
- The top's unexplained 0.10 ns hold gap at `reg_wdata[28]`. The release 2.0 model was written without driving cells, so `reg_clk` reached its first clock buffer with no slew, and that buffer was 0.105 ns faster than in the netlist (runs/handoff_views.rst, "The top's hold gap of release 2.0").
- The kit's extra DRC rules. A full sign-off of each level with `extra_rules = true` (`make signoff-extra-rules`) passed, with no marker from the 862 rules: 853 s of DRC in the partition and 769 s at the top. The plain full sign-off runs the same extra decks. A `--release` run leaves them out above 10,000 cells, even with `extra_rules = true`, so the release bars do not judge them.
- Fill and spare cells are stated in doc/integration.rst ("Fill and spare cells"): no fill and no spare cells in either level, and the timing makes no allowance for fill.

Open at release 2.1, each with the run that shows it:

- Density was not checked. Sign-off notes "density was not checked" in every run, since it needs the chip's fill.
- No chip-level router has used the top's abstract for pin access. The hand-off read-back only links it (runs/handoff_views.rst).
- The views hold for the hand-off SDC's `sg13g2_buf_2` driving cell and 20 fF loads, and model func only. Their port-net correction reaches 34 ps at the top (`scan_in[0]`), and a much stronger chip driver would need less of it.
- Surviving mutants in the e2a0a8f record run: 2, 5, 96 and 103 in the partition (93.3% caught, 90% in control logic), and 8, 13, 26 and 28 at the top (86.7%, 100% in control logic). In the first record run of the session mutant 13 was set aside by rule and the top read 90%.
- No timing figure includes fill, and the effect of fill was not measured.

The RTL is frozen at commit 2d3ee06 (doc/plan.rst, "RTL freeze"). The change that closed the partition's wrap feedthrough in release 2.0 was to its hold budget (commit 0da75f7, "FROME-TIC partition port budgets", section "Hold").

## Targets

Each figure names the run and commit that made it. runs/runs.rst has every run, and runs/closing_runs.rst has the closing runs. closing11 is a fresh clone of 4a6698e, built from an empty build folder and signed off with `--record`. The two record runs of release 2.1 (3cbc431 from an empty build folder, and e2a0a8f) rebuilt the same layout and repeated every figure below, runs/signoff.csv included.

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
| DRC, LVS | clean, no waiver | clean at both levels, with the kit's extra rules too (862 rules); density not checked, as it needs the chip's fill | full sign-off, closing11, 4a6698e; extra rules: signoff/LEVEL.extra_rules.toml on the release databases, 000e55e |
| Antennas across the partition edge | the kit's rules | no ratio over 220 in the top's GDS, four inputs between 200 and 220 (200.6, `out_e_out[17]` in each partition) | check-antenna-strict (own check, standing in for sign-off, which does not see them), closing11, 4a6698e |
| Modes | func, scan_shift, mbist, with full scan and clock gating | constrained and timed in all three, flat too; 4 scan chains per partition and 6 at the top | full sign-off and flat-timing, closing11, 4a6698e |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 97.2% and 95.3% | full sign-off, closing11, 4a6698e |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 28 of 30 and 18 of 20; top 26 of 30 and 20 of 20 (survivors 8, 13, 26 and 28; 27 of 30 in runs where survivor 13 is set aside) | full sign-off, closing11, 4a6698e |

Open items would be listed in signoff/pending, which is empty at closing11 and at release 2.1. The command `signoff` judges each level. The flat timing and clock figures come from the project's own script over both levels' final netlists and the flow's extracted parasitics, with every driver annotated. The flow and the flat check read the kit's standard-cell Liberty (revision 0.1.4), and sign-off reads the flow platform's copy (revision 0.1.3), which is about 3.6% faster on the kernel MAC paths at the slow corner. The strict antenna check is the project's own, built from the kit's antenna deck at run time, because sign-off sees a partition only as its abstract.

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
| `signoff/`, `designs/` | Sign-off configuration of each level, its variant with the kit's extra DRC rules, and the pending list |
| `runs/` | Run table, run records, sign-off figures (`signoff.csv`, written by `signoff run --record`) and layout pictures |

## Tools

The project needs the installed EDA tools (Yosys with its built-in slang reader, OpenROAD, Verilator, Icarus Verilog, KLayout), Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`, and the sign-off command `signoff`, which judges every level. `build/` holds everything that is built and may be a link to a cache folder.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-test, sign-off of design, bench, coverage and mutants on both levels, the partition flow through placement with the floorplan checks, and the early sign-off of both levels |
| `make signoff` | Both levels from RTL to GDS, the full sign-off of each, and the own checks (floorplan, scan shift, four-state reset, strict antennas, flat timing, clock insertion and skew, each with its bad input). A closing run adds `SIGNOFF_RECORD=--record` to renew runs/signoff.csv |
| `make handoff` | The hand-off views of both levels from the final databases, each read back once (runs/handoff_views.rst); `make handoff-bad` runs the read-backs on broken views |
| `make signoff-extra-rules` | The full sign-off of each level once more with the kit's extra DRC rules, in folders of its own |
| `make phase`, `make top` | One level to GDS, with the partition's views for the top |
| `make -f checks.mk check-scan-shift check-reset-x` | The own scan shift and four-state reset checks |
| `python3 model/gen_cases.py` | Regenerates the bench's cases |
| `signoff run signoff/ftic_phase.toml` | Full sign-off of the partition (then `signoff/frome_tic.toml` for the top) |
