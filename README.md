# FROME-TIC

FROME-TIC is the four-phase Volterra interleave corrector of a 533 MS/s converter, in IHP SG13G2 at 133 MHz. Each of four identical hardened partitions (`ftic_phase`) corrects one phase of the composite sample stream with a pruned second- and third-order Volterra kernel over the sample and its predecessor, and the top level (`frome_tic`) adds the shared LMS update engine, the kernel-bank sequencer, March C- memory BIST, the output combiner and a request/acknowledge register port. There are 16 SRAM macros, four in each partition.

![Top level, routed](runs/frome_tic_routed.png)

**The design is not signed off.** Release 1.0 is the closing run of commit 25857b7 (runs/closing_runs.rst, runs/release_1.0.rst): both levels from RTL to GDS in a fresh clone with an empty build folder, the full sign-off of each and the own checks. Both layouts are DRC and LVS clean. The partition's sign-off is OPEN (25 passed) on setup (-0.168 ns on 4 endpoints), clock-pin slew (12 of 2,054 pins at up to 160 ps) and 4 SRAM input slews. The top's sign-off is OPEN (26 passed) on the gate-level simulation of its final netlist, whose first valid vector is wrong in every run (cause not found), on its mutant score, which depends on whether one of the check's own proofs finishes in time, and on the partition's misses. Every sign-off miss is in signoff/pending with its figure and cause. Of the own checks, flat timing across both levels misses setup by 0.348 ns and hold by 0.024 ns, and the clock skew across both levels is 1.018 ns against 0.8 ns; floorplan, scan shift, four-state reset and the strict antenna check pass. The RTL is frozen at commit 2d3ee06 (doc/plan.rst, "RTL freeze").

## Targets

Each figure names the run and commit that made it. runs/runs.rst has every run; runs/closing_runs.rst has both closing runs (d475ab2 and 25857b7).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sample clock | 133 MHz (7.5 ns), setup uncertainty 250 ps, 5% OCV, extracted, slow corner | partition: -0.168 ns on 4 endpoints (wrap feedthrough capture registers and two kernel MAC registers); top: +0.148 ns on the partition's views; flat across both levels: -0.348 ns on 59 endpoints (48 in the partitions, mostly the kernel MAC registers, and 11 at the top) | closing run, 25857b7: full sign-off of each level, make flat-timing |
| Hold | fast corner, every mode | partition +0.043 ns; top +0.064 ns; flat -0.024 ns on 4 top output registers (out_data) at the fast corner, missed | same run |
| Register port clock | 25 MHz, asynchronous | met at both levels | same run |
| Scan shift | 25 MHz | met at both levels; every chain shifts end to end in simulation (partition chains 514, 514, 514 and 512 flops; top chains 2,056, 2,056, 2,056, 2,048, 990 and 94) | same run, check-scan-shift |
| Latency | at most 13 cycles, identical for all phases | 12 cycles, spread 0 | bench `workload`, 2d3ee06 |
| Throughput | one corrected sample per phase per cycle | 4.00 samples per cycle | bench `workload`, 2d3ee06 |
| Clock insertion | at most 5.1 ns at every flop and SRAM, across both levels | 3.589 ns slow, 1.579 ns fast | make clock-tree-report (flat, extracted), 25857b7 |
| Clock skew | at most 0.8 ns across both levels | 1.018 ns slow (missed; top registers 2.57 to 3.31 ns, partitions 2.98 to 3.59 ns), 0.399 ns fast | make clock-tree-report, 25857b7 |
| Clock-pin slew | at most 150 ps at the typical corner | top met; partition 159.7 ps on 12 of 2,054 pins (missed; 220.5 ps on 268 pins at d475ab2) | full sign-off, 25857b7 |
| Starting utilization | 52% in partitions | 52.5% | check-floorplan on the placed partition, 25857b7 |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.079%; top 0.88% at the strap ends | full sign-off, 25857b7 |
| Power | reported | partition 38.8 mW on the workload; whole block 168.5 mW (four partitions included) | full sign-off, 25857b7 |
| Cells | about 17,000 per partition, 12,000 at the top | 17,647 and 6,892 after synthesis of the frozen RTL | synth, 25857b7 |
| Die | partition at 52%, top 4:1 | 1012.8 x 967.7 um and 4430.4 x 1107.5 um, as locked | floorplan, 25857b7 |
| DRC, LVS | clean, no waiver | clean at both levels | full sign-off, 25857b7 |
| Antennas across the partition edge | the kit's rules | no ratio over 220; one input at 214.2 (a hold cell at the top, which may stand) | check-antenna-strict (own check, standing in for sign-off, which does not see them), 25857b7 |
| Modes | func, scan_shift, mbist, with full scan and clock gating | constrained and timed in all three; 4 scan chains per partition and 6 at the top | full sign-off, 25857b7 |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 97.2% and 95.3% | CI, 2d3ee06 |

Open items are listed in signoff/pending. The command `signoff` judges each level. The flat timing and clock figures come from the project's own script over both levels' final netlists and the flow's extracted parasitics, with every driver annotated. The strict antenna check is the project's own, built from the kit's antenna deck at run time, because sign-off sees a partition only as its abstract.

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
| `make signoff` | Both levels from RTL to GDS, the full sign-off of each, and the own checks (floorplan, scan shift, four-state reset, strict antennas, flat timing, clock insertion and skew, each with its bad input) |
| `make handoff` | The hand-off views of both levels from the final databases, each read back once (runs/handoff_views.rst) |
| `make phase`, `make top` | One level to GDS, with the partition's views for the top |
| `make -f checks.mk check-scan-shift check-reset-x` | The own scan shift and four-state reset checks |
| `python3 model/gen_cases.py` | Regenerates the bench's cases |
| `signoff run signoff/ftic_phase.toml` | Full sign-off of the partition (then `signoff/frome_tic.toml` for the top) |
