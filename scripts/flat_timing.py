#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
HERE = Path(__file__).resolve().parent
MODES = ("func", "scan_shift", "mbist")
CORNERS = ("slow", "fast")
SESSIONS = 3


class CheckError(Exception):
    pass


def default_database(level):
    final = ROOT / "build" / level / "final.odb"
    return final if final.is_file() else ROOT / "build" / level / "place.odb"


# Writes the level's netlist, records whether its clock trees are built, and
# estimates its parasitics from placement when no SPEF is given.
def prepare(level, database, out, estimate, phase_lib):
    if not Path(database).is_file():
        raise CheckError(f"no database {database}")
    env = {**os.environ, "FLOW_DIR": str(ROOT / "flow"), "NUM_CORES": "1",
           "FLAT_DB": str(database), "FLAT_OUT": str(out / level)}
    if estimate:
        env["FLAT_SDC"] = str(ROOT / f"constraints/{level}.func.sdc")
        if level == "frome_tic" and phase_lib.is_file():
            env["PHASE_LIB"] = str(phase_lib)
    for suffix in (".v", ".clocks", ".spef"):
        (out / f"{level}{suffix}").unlink(missing_ok=True)
    log = out / f"{level}_netlist.log"
    with open(log, "w") as channel:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "flat_netlist.tcl")],
                                stdout=channel, stderr=subprocess.STDOUT, cwd=ROOT, env=env)
    if result.returncode != 0 or not (out / f"{level}.clocks").is_file():
        raise CheckError(f"no netlist of {level} from {database} (see {log})")
    clocks = {}
    for line in (out / f"{level}.clocks").read_text().splitlines():
        port, state, loads = line.split()
        clocks[port] = (state, int(loads))
    return clocks


def session(mode, corner, out, spef, tree, parasitics, clock_report):
    report = out / f"timing_{mode}_{corner}.txt"
    env = {**os.environ, "FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_REPORT": str(report),
           "PHASE_NETLIST": str(out / "ftic_phase.v"), "TOP_NETLIST": str(out / "frome_tic.v"),
           "PHASE_SPEF": spef["ftic_phase"].format(corner=corner),
           "TOP_SPEF": spef["frome_tic"].format(corner=corner),
           "FLAT_CLOCK_TREE": tree, "FLAT_PARASITICS": parasitics}
    report.unlink(missing_ok=True)
    if clock_report:
        env["CLOCK_REPORT"] = str(out / f"clock_tree_{corner}.txt")
        Path(env["CLOCK_REPORT"]).unlink(missing_ok=True)
    with open(out / f"timing_{mode}_{corner}.log", "w") as channel:
        result = subprocess.run(["sta", "-no_init", "-exit", str(HERE / "flat_timing.tcl")],
                                stdout=channel, stderr=subprocess.STDOUT, cwd=ROOT, env=env)
    return report, result.returncode


# A report without its last line, or a session that stopped with an error
# after a PASS, has no verdict.
def verdict(report, returncode):
    if not report.is_file():
        return None, []
    lines = report.read_text().splitlines()
    state = lines[-1] if lines and lines[-1] in ("PASS", "FAIL") else None
    if state == "PASS" and returncode != 0:
        state = None
    return state, lines


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phase-db", default=str(default_database("ftic_phase")))
    parser.add_argument("--top-db", default=str(default_database("frome_tic")))
    parser.add_argument("--phase-spef", help="the partition's parasitics folder, or a SPEF path with {corner}")
    parser.add_argument("--top-spef", help="the top's parasitics folder, or a SPEF path with {corner}")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--clock-tree", action="store_true", help="judge clock insertion and skew instead")
    parser.add_argument("--out", default="build/checks/flat")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    summary = out / ("clock_tree.txt" if args.clock_tree else "flat_timing.txt")
    lines = [f"partition from {args.phase_db}", f"top from {args.top_db}"]
    try:
        # NETLISTS AND PARASITICS
        if bool(args.phase_spef) != bool(args.top_spef):
            raise CheckError("give the SPEF of both levels or of neither")
        estimate = not args.phase_spef
        if estimate:
            spef = {level: str(out / f"{level}.spef") for level in ("ftic_phase", "frome_tic")}
            parasitics = "estimated from placement (estimate_parasitics -placement), no SPEF given"
        else:
            spef = {"ftic_phase": args.phase_spef, "frome_tic": args.top_spef}
            for level, path in spef.items():
                if (ROOT / path).is_dir():
                    spef[level] = str(ROOT / path / "{corner}.spef")
            parasitics = "extracted, from the given SPEF"
            for level, path in spef.items():
                for corner in args.corners:
                    if not (ROOT / path.format(corner=corner)).is_file():
                        raise CheckError(f"no SPEF {path.format(corner=corner)} of {level}")

        # The top's estimate needs the partition's timing view, which the flow
        # writes beside the partition's database.
        phase_lib = Path(args.phase_db).resolve().parent / "ftic_phase_slow.lib"
        levels = (("ftic_phase", args.phase_db), ("frome_tic", args.top_db))
        with ThreadPoolExecutor(len(levels)) as pool:
            prepared = list(pool.map(lambda level: prepare(*level, out, estimate, phase_lib), levels))
        clocks = {}
        for (level, database), found in zip(levels, prepared):
            for port, (state, loads) in found.items():
                clocks[f"{level} {port}"] = state
                lines.append(f"{level} {port}: clock tree {state} ({loads} loads on the port's net)")
        tree = "built" if all(state == "built" for state in clocks.values()) else "ideal"
        lines.append(f"parasitics: {parasitics}")

        # SESSIONS
        # One corner a session, each with its own Liberty and SPEF. The func
        # sessions also measure the clock tree.
        modes = ["func"] if args.clock_tree else args.modes
        jobs = [(mode, corner) for mode in modes for corner in args.corners]
        with ThreadPoolExecutor(SESSIONS) as pool:
            results = list(pool.map(lambda job: session(*job, out, spef, tree, parasitics, job[0] == "func"), jobs))

        # RESULTS
        failed = []
        for (mode, corner), (report, returncode) in zip(jobs, results):
            state, text = verdict(report, returncode)
            if state is None:
                failed.append(f"{mode} {corner}: no verdict (see {out}/timing_{mode}_{corner}.log)")
                continue
            if args.clock_tree:
                clock_state, clock_text = verdict(out / f"clock_tree_{corner}.txt", 0)
                if clock_state is None:
                    failed.append(f"{corner}: no clock tree report (see {out}/timing_{mode}_{corner}.log)")
                    continue
                lines += [line for line in clock_text[:-1] if not line.startswith("failed: ")]
                failed += [f"{corner}: {line[8:]}" for line in clock_text if line.startswith("failed: ")]
            else:
                lines += [f"{mode} {corner} {line}" if line.startswith("annotation: ") else line for line in text
                          if line.startswith("annotation: ") or re.match(rf"{mode} {corner} (setup|hold): ", line)]
                failed += [f"{mode} {corner}: {line[8:]}" for line in text if line.startswith("failed: ")]
        if not args.clock_tree and results:
            lines += [line for line in verdict(*results[0])[1] if line.startswith("clocks:")]
        lines += [f"FAIL {failure}" for failure in failed]
        if failed:
            lines.append(f"FAIL: {plural(len(failed), 'failure')} in {plural(len(jobs), 'session')}")
        else:
            corners = " and ".join(args.corners) + (" corners" if len(args.corners) > 1 else " corner")
            if args.clock_tree:
                lines.append(f"PASS: insertion and skew within their limits at the {corners}")
            else:
                lines.append(f"PASS: setup and hold met in {', '.join(modes)} at the {corners}")
        status = 1 if failed else 0
    except CheckError as error:
        lines.append(f"FAIL: {error}")
        status = 1
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
