#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PHASE, TOP = "ftic_phase", "frome_tic"
MODES = ("func", "scan_shift", "mbist")
CORNERS = ("slow", "typ", "fast")
KIT_CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"), "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
               "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
SRAMS = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")


class HandoffError(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def kit_libs(corner):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    cells, srams = KIT_CORNERS[corner]
    return [str(kit / f"sg13g2_stdcell/lib/sg13g2_stdcell_{cells}.lib")] + \
        [str(kit / f"sg13g2_sram/lib/{master}_{srams}.lib") for master in SRAMS]


# Every session runs on one thread, so that the pool sets the load.
def run(name, command, log, env=None, report=None):
    session = {**os.environ, "FLOW_DIR": str(ROOT / "flow"), "NUM_CORES": "1", **(env or {})}
    start = time.time()
    with open(log, "w") as channel:
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, cwd=ROOT, env=session)
    lines = Path(report).read_text().splitlines() if report and Path(report).is_file() else []
    passed = result.returncode == 0 and (report is None or (lines and lines[-1] == "PASS"))
    return {"name": name, "passed": passed, "status": result.returncode, "lines": lines, "log": log,
            "seconds": time.time() - start}


# OpenROAD tags its warnings with an ID, OpenSTA only with the file and line
# of the command, which is dropped to group them.
def warnings(log):
    kinds = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        found = re.match(r"\[WARNING (\S+)\]\s*(.*)", line)
        if found:
            kind, text = found.groups()
        elif line.startswith("Warning:"):
            text = re.sub(r"^Warning:\s*(\S+ line \d+, )?", "", line)
            kind = "STA " + re.sub(r"\d+(\.\d+)?", "N", text)[:60]
        else:
            continue
        count, first = kinds.get(kind, (0, text))
        kinds[kind] = (count + 1, first)
    return kinds


# The netlist's module header gives the test top its ports.
def test_top(netlist, level, path):
    text = Path(netlist).read_text()
    header = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % level, text, re.S | re.M)
    if not header:
        raise HandoffError(f"no module {level} in {netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header.group(2), re.M)
    if sorted(name for _, _, name in declarations) != sorted(ports):
        raise HandoffError(f"the port list of {level} in {netlist} does not match its declarations")
    lines = [f"module {level}_test ({', '.join(ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {level} block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return len(ports)


def inputs(phase_dir, top_dir):
    needed = {PHASE: [phase_dir / name for name in ("final.odb", "final.v", "final.gds", f"{PHASE}.lef")] +
              [phase_dir / f"final_{corner}.spef" for corner in CORNERS] +
              [phase_dir / f"{PHASE}_{corner}.lib" for corner in CORNERS],
              TOP: [top_dir / name for name in ("final.odb", "final.v", "final.gds", "final.def")] +
              [top_dir / f"final_{corner}.spef" for corner in CORNERS]}
    missing = [str(path) for paths in needed.values() for path in paths if not path.is_file()]
    if missing:
        raise HandoffError("missing inputs: " + " ".join(missing))
    return needed


def build(args, out, work, logs, pool):
    phase_dir, top_dir = Path(args.phase_dir), Path(args.top_dir)
    source = {PHASE: phase_dir, TOP: top_dir}
    needed = inputs(phase_dir, top_dir)
    notes = [f"{level} from {path}" for level, path in source.items()]
    for folder in (out / PHASE, out / TOP, work, logs):
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)

    # COPIES
    for level in (PHASE, TOP):
        names = ["final.gds", "final.v"] + [f"final_{corner}.spef" for corner in CORNERS]
        if level == PHASE:
            names += [f"{PHASE}.lef"] + [f"{PHASE}_{corner}.lib" for corner in CORNERS]
        for name in names:
            shutil.copyfile(source[level] / name, out / level / name)
    fingerprint = {path: digest(path)[:12] for paths in needed.values() for path in paths
                   if path.suffix in (".odb", ".spef")}

    # SESSIONS
    # Constraints of each level, mode and corner, and the top's timing views
    # and abstract.
    jobs = []
    for level in (PHASE, TOP):
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}.{mode}.{corner}"
                database, spef = source[level] / "final.odb", source[level] / f"final_{corner}.spef"
                env = {"HANDOFF_CORNER": corner,
                       "HANDOFF_SOURCE_SDC": f"constraints/{level}.{mode}.sdc",
                       "HANDOFF_DB": str(database), "HANDOFF_SPEF": str(spef),
                       "HANDOFF_DB_NOTE": f"{database} (sha256 {fingerprint[database]})",
                       "HANDOFF_SPEF_NOTE": f"{spef.name} (sha256 {fingerprint[spef]})",
                       "HANDOFF_OUT": str(out / level / f"{name}.sdc"),
                       "HANDOFF_RECORD": str(work / f"{name}.slack")}
                if level == TOP:
                    env["HANDOFF_PHASE_LIB"] = str(out / PHASE / f"{PHASE}_{corner}.lib")
                jobs.append((f"resolve {name}", ["openroad", "-no_init", "-exit", str(HERE / "resolve_sdc.tcl")],
                             logs / f"resolve_{name}.log", env, None))
    for corner in CORNERS:
        env = {"HANDOFF_LEVEL": TOP, "HANDOFF_CORNER": corner, "HANDOFF_OUT": str(out / TOP),
               "HANDOFF_WORK": str(work), "HANDOFF_DB": str(top_dir / "final.odb"),
               "HANDOFF_SPEF": str(top_dir / f"final_{corner}.spef"),
               "HANDOFF_PHASE_LIB": str(out / PHASE / f"{PHASE}_{corner}.lib"),
               "HANDOFF_SOURCE_SDC": f"constraints/{TOP}.func.sdc"}
        if corner == "slow":
            env["HANDOFF_LEF"] = "1"
            env["HANDOFF_PHASE_LEF"] = str(out / PHASE / f"{PHASE}.lef")
        jobs.append((f"timing view {TOP} {corner}", ["openroad", "-no_init", "-exit", str(HERE / "timing_model.tcl")],
                     logs / f"model_{TOP}_{corner}.log", env, None))
    results = list(pool.map(lambda job: run(*job), jobs))
    for result in results:
        if not result["passed"]:
            raise HandoffError(f"{result['name']} failed (see {result['log']})")
    return notes, results


def read_back(out, work, logs, pool, top_dir):
    jobs = []

    # LAYOUT
    jobs.append((f"gds {PHASE}", ["klayout", "-zz", "-rd", f"gds={out / PHASE / 'final.gds'}", "-rd", f"design={PHASE}",
                                   "-rd", f"lef={out / PHASE / (PHASE + '.lef')}", "-rd", f"report={work / 'gds_ftic_phase.txt'}",
                                   "-r", str(HERE / "check_gds.py")],
                 logs / "gds_ftic_phase.log", None, work / "gds_ftic_phase.txt"))
    jobs.append((f"gds {TOP}", ["klayout", "-zz", "-rd", f"gds={out / TOP / 'final.gds'}", "-rd", f"design={TOP}",
                                 "-rd", f"lef={out / TOP / (TOP + '.lef')}", "-rd", f"report={work / 'gds_frome_tic.txt'}",
                                 "-rd", f"block={PHASE}", "-rd", f"def_file={top_dir / 'final.def'}",
                                 "-rd", f"block_gds={out / PHASE / 'final.gds'}", "-r", str(HERE / "check_gds.py")],
                 logs / "gds_frome_tic.log", None, work / "gds_frome_tic.txt"))

    # ABSTRACTS AND TIMING VIEWS
    for level in (PHASE, TOP):
        top = work / f"{level}_test.v"
        test_top(out / level / "final.v", level, top)
        for corner in CORNERS:
            report = work / f"views_{level}_{corner}.txt"
            env = {"HANDOFF_LEVEL": level, "HANDOFF_CORNER": corner, "HANDOFF_LEF": str(out / level / f"{level}.lef"),
                   "HANDOFF_LIB": str(out / level / f"{level}_{corner}.lib"), "HANDOFF_TEST_TOP": str(top),
                   "HANDOFF_SDC": str(out / level / f"{level}.func.{corner}.sdc"), "HANDOFF_REPORT": str(report),
                   "HANDOFF_RECORD": str(work / f"{level}.func.{corner}.slack")}
            jobs.append((f"views {level} {corner}", ["openroad", "-no_init", "-exit", str(HERE / "check_views.tcl")],
                         logs / f"views_{level}_{corner}.log", env, report))

    # CONSTRAINTS
    # In a plain OpenSTA without the sign-off command on the path.
    path = os.pathsep.join(entry for entry in os.environ["PATH"].split(os.pathsep) if "/opt/signoff" not in entry)
    for level in (PHASE, TOP):
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}.{mode}.{corner}"
                libs = kit_libs(corner) + ([str(out / PHASE / f"{PHASE}_{corner}.lib")] if level == TOP else [])
                report = work / f"sdc_{name}.txt"
                env = {"PATH": path, "HANDOFF_LEVEL": level, "HANDOFF_SDC": str(out / level / f"{name}.sdc"),
                       "HANDOFF_LIBS": " ".join(libs), "HANDOFF_NETLIST": str(out / level / "final.v"),
                       "HANDOFF_SPEF": str(out / level / f"final_{corner}.spef"),
                       "HANDOFF_RECORD": str(work / f"{name}.slack"), "HANDOFF_REPORT": str(report)}
                jobs.append((f"sdc {name}", ["sta", "-no_init", "-exit", str(HERE / "check_sdc.tcl")],
                             logs / f"sdc_{name}.log", env, report))
    return list(pool.map(lambda job: run(*job), jobs))


# BAD INPUTS
# Each read-back must fail on a broken view, and on the item that was broken.
def bad_cases(out, work, pool, top_dir):
    for level in (PHASE, TOP):
        if not (out / level / f"{level}.func.slow.sdc").is_file():
            raise HandoffError(f"no hand-off in {out}: run make handoff first")
    bad = work / "bad"
    bad.mkdir(exist_ok=True)
    jobs = []
    base = {"HANDOFF_LEVEL": PHASE, "HANDOFF_LIBS": " ".join(kit_libs("slow")),
            "HANDOFF_NETLIST": str(out / PHASE / "final.v"), "HANDOFF_SPEF": str(out / PHASE / "final_slow.spef"),
            "HANDOFF_RECORD": str(work / f"{PHASE}.func.slow.slack")}

    # The source SDC, which still sources the sign-off helper.
    env = {**base, "HANDOFF_SDC": str(ROOT / f"constraints/{PHASE}.func.sdc"), "HANDOFF_REPORT": str(bad / "sdc_source.txt")}
    jobs.append(("SDC that sources the helper", ["sta", "-no_init", "-exit", str(HERE / "check_sdc.tcl")],
                 bad / "sdc_source.log", env, bad / "sdc_source.txt", "still needs the sign-off helper"))

    # adc_data arrives 0.1 ns later than the source SDC says.
    text = (out / PHASE / f"{PHASE}.func.slow.sdc").read_text()
    line = re.search(r"^set_input_delay -clock clk -max ([\d.]+) \[get_ports adc_data\*\]$", text, re.M)
    if not line:
        raise HandoffError("no -max input delay of adc_data in the hand-off SDC")
    moved = line.group(0).replace(line.group(1), "%.3f" % (float(line.group(1)) + 0.1))
    (bad / "moved.sdc").write_text(text.replace(line.group(0), moved))
    env = {**base, "HANDOFF_SDC": str(bad / "moved.sdc"), "HANDOFF_REPORT": str(bad / "sdc_moved.txt")}
    jobs.append(("SDC with one delay moved by 0.1 ns", ["sta", "-no_init", "-exit", str(HERE / "check_sdc.tcl")],
                 bad / "sdc_moved.log", env, bad / "sdc_moved.txt", "adc_data[0] setup slack"))

    # The partition's abstract without its pin bypass.
    lef = (out / PHASE / f"{PHASE}.lef").read_text()
    (bad / f"{PHASE}.lef").write_text(re.sub(r"\n  PIN bypass\n.*?\n  END bypass\n", "\n", lef, flags=re.S))
    test_top(out / PHASE / "final.v", PHASE, bad / f"{PHASE}_test.v")
    env = {"HANDOFF_LEVEL": PHASE, "HANDOFF_CORNER": "slow", "HANDOFF_LEF": str(bad / f"{PHASE}.lef"),
           "HANDOFF_LIB": str(out / PHASE / f"{PHASE}_slow.lib"), "HANDOFF_TEST_TOP": str(bad / f"{PHASE}_test.v"),
           "HANDOFF_SDC": str(out / PHASE / f"{PHASE}.func.slow.sdc"), "HANDOFF_REPORT": str(bad / "views_pin.txt"),
           "HANDOFF_RECORD": str(work / f"{PHASE}.func.slow.slack")}
    jobs.append(("abstract without a pin", ["openroad", "-no_init", "-exit", str(HERE / "check_views.tcl")],
                 bad / "views_pin.log", env, bad / "views_pin.txt", "ports missing from the abstract: bypass"))

    # The top's GDS with the partition's cell emptied.
    script = bad / "empty_block.py"
    script.write_text("import pya\nlayout = pya.Layout()\nlayout.read(source)\n"
                      f"layout.cell('{PHASE}').clear()\nlayout.write(target)\n")
    subprocess.run(["klayout", "-zz", "-rd", f"source={out / TOP / 'final.gds'}", "-rd", f"target={bad / 'empty.gds'}",
                    "-r", str(script)], check=True, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    jobs.append(("top GDS with an empty partition", ["klayout", "-zz", "-rd", f"gds={bad / 'empty.gds'}",
                                                     "-rd", f"design={TOP}", "-rd", f"lef={out / TOP / (TOP + '.lef')}",
                                                     "-rd", f"report={bad / 'gds_empty.txt'}", "-rd", f"block={PHASE}",
                                                     "-rd", f"def_file={top_dir / 'final.def'}",
                                                     "-rd", f"block_gds={out / PHASE / 'final.gds'}",
                                                     "-r", str(HERE / "check_gds.py")],
                 bad / "gds_empty.log", None, bad / "gds_empty.txt", f"{PHASE} has no layout in the top"))

    # The partition's abstract with its pin bypass moved by 0.48 um, against
    # the one that the top's database holds.
    moved = re.sub(r"(\n  PIN bypass\n.*?RECT\s+)([\d.]+) 0 ([\d.]+) ",
                   lambda found: "%s%.2f 0 %.2f " % (found.group(1), float(found.group(2)) + 0.48,
                                                    float(found.group(3)) + 0.48), lef, count=1, flags=re.S)
    (bad / "moved" / PHASE).mkdir(parents=True, exist_ok=True)
    (bad / "moved" / PHASE / f"{PHASE}.lef").write_text(moved)
    env = {"HANDOFF_LEVEL": TOP, "HANDOFF_CORNER": "slow", "HANDOFF_OUT": str(bad), "HANDOFF_WORK": str(bad),
           "HANDOFF_DB": str(top_dir / "final.odb"), "HANDOFF_SPEF": str(top_dir / "final_slow.spef"),
           "HANDOFF_PHASE_LIB": str(out / PHASE / f"{PHASE}_slow.lib"), "HANDOFF_SOURCE_SDC": f"constraints/{TOP}.func.sdc",
           "HANDOFF_LEF": "1", "HANDOFF_PHASE_LEF": str(bad / "moved" / PHASE / f"{PHASE}.lef")}
    jobs.append(("top on another partition abstract", ["openroad", "-no_init", "-exit", str(HERE / "timing_model.tcl")],
                 bad / "model_moved.log", env, None, "1 pins differ (bypass)"))

    lines = []
    failed = []
    for job, result in zip(jobs, pool.map(lambda job: run(*job[:5]), jobs)):
        expected = job[5]
        text = result["lines"] or Path(result["log"]).read_text(errors="replace").splitlines()
        hit = [line.strip() for line in text if expected in line]
        if result["passed"] or result["status"] == 0:
            failed.append(job[0])
            lines.append(f"{job[0]}: passed the read-back")
        elif not hit:
            failed.append(job[0])
            lines.append(f"{job[0]}: failed, but not on '{expected}' (see {result['log']})")
        else:
            lines.append(f"{job[0]}: failed as expected ({hit[0]})")
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--phase-dir", default="build/ftic_phase", help="the partition's final views")
    parser.add_argument("--top-dir", default="build/frome_tic", help="the top's final views")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--bad", action="store_true", help="run the read-backs on broken views instead")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    work = out / "readback"
    logs = out / "logs"
    start = time.time()
    lines = []
    status = 0
    summary = out / ("bad_cases.txt" if args.bad else "handoff.txt")
    for level, folder in ((PHASE, args.phase_dir), (TOP, args.top_dir)):
        if out == (ROOT / folder).resolve() or out in (ROOT / folder).resolve().parents:
            print(f"FAIL: the hand-off folder {out} holds the {level} inputs")
            return 1
    try:
        with ThreadPoolExecutor(args.threads) as pool:
            if args.bad:
                lines, failed = bad_cases(out, work, pool, Path(args.top_dir))
                lines.append(f"FAIL: {' '.join(failed)} not caught" if failed else "PASS: every broken view failed its read-back")
                status = 1 if failed else 0
            else:
                notes, built = build(args, out, work, logs, pool)
                lines += notes
                checked = read_back(out, work, logs, pool, Path(args.top_dir))

                # RESULTS
                failed = [result["name"] for result in checked if not result["passed"]]
                for result in checked:
                    state = "PASS" if result["passed"] else "FAIL"
                    lines.append(f"{result['name']}: {state}")
                    lines += [f"  {line}" for line in result["lines"][:-1]]
                for result in built:
                    lines.append(f"{result['name']}: written")
                    lines += [f"  {line[6:]}" for line in Path(result["log"]).read_text().splitlines()
                              if line.startswith("note: ")]
                found = [f"  {result['name']}: {count} x {kind}: {first}" for result in built + checked
                         for kind, (count, first) in sorted(warnings(result["log"]).items())]
                lines.append(f"warnings in {len(built + checked)} session logs: {len(found) or 'none'}")
                lines += found
                lines.append("files:")
                for path in sorted(out.glob("*/*")):
                    if path.parent.name in (PHASE, TOP):
                        lines.append(f"  {path.relative_to(out)} {path.stat().st_size} sha256 {digest(path)[:16]}")
                lines.append(f"time: {time.time() - start:.0f} s on {args.threads} threads")
                lines.append(f"FAIL: {' '.join(failed)}" if failed else "PASS: every view read back")
                status = 1 if failed else 0
    except (HandoffError, subprocess.CalledProcessError) as error:
        lines.append(f"FAIL: {error}")
        status = 1
    out.mkdir(parents=True, exist_ok=True)
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
