# FROME-TIC

FROME-TIC is the four-phase Volterra interleave corrector of a 533 MS/s converter, in IHP SG13G2 at 133 MHz. Each of four identical hardened partitions (`ftic_phase`) corrects one phase of the composite sample stream with a pruned second- and third-order Volterra kernel over the sample and its predecessor, and the top level (`frome_tic`) adds the shared LMS update engine, the kernel-bank sequencer, March C- memory BIST, the output combiner and a request/acknowledge register port. There are 16 SRAM macros, four in each partition.

![Top level, routed](runs/frome_tic_routed.png)

**The design is not signed off.** The latest closing run is closing5 (runs/closing_runs.rst, "Third closing run"): the partition at commit 8a7760f (its stages up to the routed database taken from an earlier run with the same inputs), the top at commit 256998c, which changed only top files, the full sign-off of each level with `--record`, and the own checks. Both layouts are DRC and LVS clean. The top's sign-off is OPEN with 28 checks passed and only `levels` open, which follows the partition. The partition's sign-off is OPEN with 27 checks passed and only `slack` open: setup misses by 0.059 ns on 3 endpoints, the capture registers of the wrap feedthrough, whose hold padding at the east pin drives a 1 mm wire. Every sign-off miss is in signoff/pending with its figure and cause. Of the own checks, floorplan, scan shift, four-state reset, strict antennas and the clock insertion and skew across both levels (0.713 ns against 0.8 ns) pass. Flat timing across both levels meets hold and misses setup by 0.127 ns on 8 kernel MAC endpoints, two in each partition. It reads the kit's Liberty, which is about 3.6% slower than the one that sign-off reads. A fourth closing run, closing9, ran `make signoff` end to end in a fresh clone of commit dfa4c6f in 85 minutes, with the wrap capture registers placed at the east edge. Its partition missed setup by more (-0.133 ns) and failed two more checks, so that placement was reverted and closing5 stays the reference (runs/closing_runs.rst, "Fourth closing run"). Release 1.0 (commit 25857b7, runs/release_1.0.rst) is still the last hand-off, since the hand-off views were not rebuilt on closing5. The RTL is frozen at commit 2d3ee06 (doc/plan.rst, "RTL freeze").

## Targets

Each figure names the run and commit that made it. runs/runs.rst has every run; runs/closing_runs.rst has the closing runs (d475ab2, 25857b7 and closing5). closing5 is the partition of 8a7760f and the top of 256998c, signed off with `--record`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sample clock | 133 MHz (7.5 ns), setup uncertainty 250 ps, 5% OCV, extracted, slow corner | partition: -0.059 ns on 3 endpoints (wrap feedthrough capture registers), missed; top: +0.282 ns on the partition's views; flat across both levels: -0.127 ns on 8 endpoints (kernel MAC, two in each partition; the flat check reads the kit's Liberty, sign-off the platform's), missed | closing5: full sign-off of each level, flat-timing |
| Hold | fast corner, every mode | partition +0.065 ns; top +0.065 ns; flat +0.046 ns | closing5 |
| Register port clock | 25 MHz, asynchronous | met at both levels | closing5 |
| Scan shift | 25 MHz | met at both levels; every chain shifts end to end in simulation (partition chains 514, 514, 514 and 512 flops; top chains 2,056, 2,056, 2,056, 2,048, 990 and 94) | closing5, check-scan-shift |
| Latency | at most 13 cycles, identical for all phases | 12 cycles, spread 0 | bench `workload`, closing5 sign-off |
| Throughput | one corrected sample per phase per cycle | 4.00 samples per cycle | bench `workload`, closing5 sign-off |
| Clock insertion | at most 5.1 ns at every flop and SRAM, across both levels | 3.639 ns slow, 1.595 ns fast | clock-tree-report (flat, extracted), closing5 |
| Clock skew | at most 0.8 ns across both levels | 0.713 ns slow (top registers 2.93 to 3.39 ns, partitions 2.94 to 3.64 ns), 0.344 ns fast; 1.018 ns at 25857b7 | clock-tree-report, closing5 |
| Clock-pin slew | at most 150 ps at the typical corner | partition 120.7 ps, top 105.1 ps | full sign-off, closing5 |
| Starting utilization | 52% in partitions | 52.5% | check-floorplan on the placed partition, closing5 |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.081%; top 0.94% (VDD) and 0.48% (VSS) at the strap ends | full sign-off, closing5 |
| Power | reported | partition 39.2 mW on the workload; whole block 169.5 mW (four partitions included) | full sign-off, closing5 |
| Cells | about 17,000 per partition, 12,000 at the top | 17,647 and 6,892 after synthesis of the frozen RTL; 24,026 and 11,879 placed | closing5 |
| Die | partition at 52%, top 4:1 | 1012.8 x 967.7 um and 4430.4 x 1107.5 um, as locked | closing5 |
| DRC, LVS | clean, no waiver | clean at both levels | full sign-off, closing5 |
| Antennas across the partition edge | the kit's rules | no ratio over 200 in the top's GDS | check-antenna-strict (own check, standing in for sign-off, which does not see them), closing5 |
| Modes | func, scan_shift, mbist, with full scan and clock gating | constrained and timed in all three; 4 scan chains per partition and 6 at the top | full sign-off, closing5 |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 97.2% and 95.3% | full sign-off, closing5 |
| Mutants | 26 of 30, 14 of 20 in control logic | partition 28 of 30 and 18 of 20; top 27 of 30 and 20 of 20 when survivor 13 is set aside, 26 of 30 when it is not, since the test_mode run pulses the reset between clock edges (four runs of commit 50a5518; 27 of 30 in closing9) | mutants check at 50a5518, closing9 |

Open items are listed in signoff/pending. The command `signoff` judges each level. The flat timing and clock figures come from the project's own script over both levels' final netlists and the flow's extracted parasitics, with every driver annotated. The flow and the flat check read the kit's standard-cell Liberty (revision 0.1.4), and sign-off reads the flow platform's copy (revision 0.1.3), which is about 3.6% faster on the kernel MAC paths at the slow corner. The strict antenna check is the project's own, built from the kit's antenna deck at run time, because sign-off sees a partition only as its abstract.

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
