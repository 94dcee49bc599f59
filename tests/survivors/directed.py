#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# MUTANTS
# Each is (description, [(file, text, replacement)], state that must differ,
# state that must stay equal). A mutant passes when every output line is equal.
# "bad" must fail.
MUTANTS = {
    "2+103": (
        "ftic_sram_history.sv:71, read_pending_a stuck at 1 (both slices at once)",
        [("ftic_sram_history.sv", "read_pending_a <= bist_enable & bist_select_a & bist_read;",
          "read_pending_a <= 1'b1;")],
        ["history_a"], []),
    "5": (
        "ftic_kernel_bank.sv:71, load_pending never reset",
        [("ftic_kernel_bank.sv", "      load_pending <= 1'b0;\n", ""),
         ("ftic_kernel_bank.sv", "      load_pending <= shadow_load;\n", ""),
         ("ftic_kernel_bank.sv", "  always_ff @(posedge clk) begin\n",
          "  always_ff @(posedge clk) begin\n    load_pending <= shadow_load;\n")],
        ["load_pending"], ["shadow"]),
    "96": (
        "ftic_kernel_bank.sv:142, 'add_half == 0' stuck at 1 in g_half[0].add_enable",
        [("ftic_kernel_bank.sv", "assign add_enable = add_write & (add_half == 1'(h));",
          "assign add_enable = add_write & ((h == 0) ? 1'b1 : (add_half == 1'(h)));")],
        ["kernel_read"], ["shadow"]),
    "8": (
        "ftic_mbist.sv:138, mode stuck at 1 as the RUN stop condition of mbist_check",
        [("ftic_mbist.sv", "        RUN: begin\n          if (!mode) begin\n            state <= STOP;\n",
          "        RUN: begin\n          if (!mode) begin\n            state <= STOP;\n            mbist_check <= read_op;\n")],
        ["mbist_check"], ["collar_fail"]),
    "13": (
        "ftic_clock_gate.sv:9, SCE inverted at every history port B read gate (a superset of 13)",
        [("ftic_sram_history.sv", "  ftic_clock_gate u_read_gate_b (\n    .clk       (clk),\n"
          "    .enable    (read_pending_b),\n    .scan_en   (scan_en),",
          "  ftic_clock_gate u_read_gate_b (\n    .clk       (clk),\n"
          "    .enable    (read_pending_b),\n    .scan_en   (~scan_en),")],
        ["history_b"], []),
    "26": (
        "ftic_lms.sv:108, ref_valid stuck at 1 as the load condition of word_age",
        [("ftic_lms.sv", "        word_age <= {1'b0, lms_delay} + 9'd2;\n      end\n",
          "      end\n      word_age <= {1'b0, lms_delay} + 9'd2;\n")],
        ["word_age"], []),
    "28": (
        "ftic_lms.sv:218, bit 8 of place[1].age + 1 inverted in aged",
        [("ftic_lms.sv", "aged[index].age = place[index].age + 9'd1;",
          "aged[index].age = (place[index].age + 9'd1) ^ ((index == 1) ? 9'h100 : 9'h000);")],
        ["aged_second"], ["second_place"]),
    "bad": (
        "ftic_kernel_bank.sv:79, load_pending stuck at 0 (every shadow load lost)",
        [("ftic_kernel_bank.sv", "      load_pending <= shadow_load;", "      load_pending <= 1'b0;")],
        ["load_pending"], []),
}

STARTS = {"ones": ["+verilator+rand+reset+1"], "zeros": []}


def design():
    return json.loads((ROOT / "designs/frome_tic.json").read_text())


def patched(work, name):
    """A copy of rtl/ with the mutant's changes, in work/name/rtl."""
    folder = work / name / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder)
    for file, text, replacement in (MUTANTS[name][1] if name != "orig" else []):
        path = folder / file
        source = path.read_text()
        if source.count(text) != 1:
            raise SystemExit(f"{name}: the text to change is not found exactly once in {file}")
        path.write_text(source.replace(text, replacement))
    return folder


def build(work, name):
    rtl = patched(work, name)
    files = [rtl / Path(file).name for file in design()["files"]]
    models = sorted((ROOT / "tb/models").glob("*.v"))
    argv = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
            "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
            "--top-module", "ftic_probe_tb", "--Mdir", str(work / name / "obj"), "-j", "2",
            "-o", "probe", "-CFLAGS", "-O1",
            str(HERE / "cells.sv"), *map(str, models), *map(str, files), str(ROOT / "tb/ftic_tb.sv"),
            str(HERE / "probe_tb.sv")]
    done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True)
    (work / name / "build.log").write_text(done.stdout + done.stderr)
    if done.returncode:
        raise SystemExit(f"{name}: the build failed; see {work / name / 'build.log'}")
    return work / name / "obj" / "probe"


def run(program, start, plusargs, log):
    argv = [str(program), "+verilator+seed+1", *STARTS[start], *plusargs.split(), "+period_ns=7.5"]
    done = subprocess.run(argv, cwd=ROOT, capture_output=True, text=True, timeout=600)
    log.write_text(done.stdout + done.stderr)
    return done.stdout


def split(text):
    """(lines of the ports and the bench, {probe: lines})"""
    ports, probes = [], {}
    for line in text.splitlines():
        if line.startswith("PROBE "):
            _, name, rest = line.split(" ", 2)
            probes.setdefault(name, []).append(rest)
        elif not line.startswith("- "):
            ports.append(line)
    return ports, probes


def compare(name, reference, mutated):
    """Problems with one run, or an empty list."""
    problems = []
    ports, probes = split(mutated)
    ports_reference, probes_reference = split(reference)
    if not any(line == "BENCH PASS" for line in ports_reference):
        problems.append("the unchanged design does not pass")
    if ports != ports_reference:
        first = next((a, b) for a, b in zip(ports_reference + [""] * len(ports), ports + [""] * len(ports_reference)) if a != b)
        problems.append(f"outputs differ, first at '{first[0]}' against '{first[1]}'")
    _, _, differ, equal = MUTANTS[name]
    for probe in equal:
        if probes.get(probe) != probes_reference.get(probe):
            problems.append(f"state {probe} differs where it must stay equal")
    return problems, {probe: probes.get(probe) != probes_reference.get(probe) for probe in differ}


def main():
    parser = argparse.ArgumentParser(description="Directed runs of mutants that no test at the ports can see")
    parser.add_argument("mutants", nargs="*", default=[name for name in MUTANTS if name not in ("5", "bad")])
    parser.add_argument("--work", default=os.environ.get("SURVIVOR_WORK", str(ROOT / "build/checks/survivors")))
    parser.add_argument("-j", type=int, default=2)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    unknown = [name for name in arguments.mutants if name not in MUTANTS]
    if unknown:
        raise SystemExit(f"unknown mutants: {', '.join(unknown)}")
    names = ["orig", *arguments.mutants]
    with concurrent.futures.ThreadPoolExecutor(arguments.j) as pool:
        programs = dict(zip(names, pool.map(lambda name: build(work, name), names)))
        runs = [(start, plusargs) for plusargs in design()["bench"]["plusargs"] for start in STARTS]

        def trace(job):
            name, (start, plusargs) = job
            label = re.sub(r"[^\w.=+-]+", "_", f"{start}_{plusargs}")[:80]
            return job, run(programs[name], start, plusargs, work / name / f"{label}.log")

        traces = dict(pool.map(trace, [(name, entry) for name in names for entry in runs]))

    failed = False
    for name in arguments.mutants:
        problems, differed = [], {}
        for entry in runs:
            found, changed = compare(name, traces["orig", entry], traces[name, entry])
            problems += [f"{entry[0]} start, {entry[1]}: {problem}" for problem in found]
            for probe, yes in changed.items():
                differed[probe] = differed.get(probe, False) or yes
        problems += [f"state {probe} never differs" for probe, yes in differed.items() if not yes]
        verdict = "FAIL" if problems else "PASS"
        failed |= bool(problems)
        print(f"{verdict} {name}: {MUTANTS[name][0]}")
        print(f"     {len(runs)} runs, outputs " + ("equal" if not any("outputs" in p for p in problems) else "differ")
              + ", state " + ", ".join(f"{probe} {'differs' if yes else 'equal'}" for probe, yes in differed.items()))
        for problem in problems[:6]:
            print(f"     {problem}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
