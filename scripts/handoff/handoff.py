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
PARTITIONS = ("u_phase0", "u_phase1", "u_phase2", "u_phase3")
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


def stop_on_failure(results):
    for result in results:
        if not result["passed"]:
            raise HandoffError(f"{result['name']} failed (see {result['log']})")


# The top is read flat, each partition copy on the partition's netlist and
# parasitics.
def view_design(out, level, corner):
    env = {"HANDOFF_LEVEL": level, "HANDOFF_CORNER": corner, "HANDOFF_LIBS": " ".join(kit_libs(corner)),
           "HANDOFF_SDC": str(out / level / f"{level}.func.{corner}.sdc"),
           "HANDOFF_SPEF": str(out / level / f"final_{corner}.spef")}
    if level == PHASE:
        env["HANDOFF_NETLISTS"] = str(out / PHASE / "final.v")
    else:
        env["HANDOFF_NETLISTS"] = f"{out / PHASE / 'final.v'} {out / TOP / 'final.v'}"
        env["HANDOFF_PARTITIONS"] = " ".join(PARTITIONS)
        env["HANDOFF_PHASE_SPEF"] = str(out / PHASE / f"final_{corner}.spef")
    return env


# Liberty timing groups of each pin, as (pin, related pin, timing type) with
# the first and last line of the group.
def timing_groups(lines):
    groups = []
    pin = None
    first = None
    for number, line in enumerate(lines):
        found = re.match(r'    pin\("([^"]+)"\) \{$', line)
        if found:
            pin = found.group(1)
        elif line == "      timing() {":
            first = number
        elif line == "      }" and first is not None:
            text = "\n".join(lines[first:number + 1])
            kind = re.search(r"timing_type : (\w+);", text)
            related = re.search(r'related_pin : "([^"]+)";', text)
            groups.append(((pin, related.group(1) if related else "", kind.group(1) if kind else ""), first, number))
            first = None
    return groups


# PORT NET CORRECTION
# A chip session sees each input pin of a view as one lumped load, where the
# netlist's driving cell sees the extracted port net, and the model measured
# its arcs from a pin with no driving cell. Each arc moves by the difference:
# netlist delay to the loads, less the model's, less the delay to the pin
# that the views give under the same driving cell.
def port_delays(path):
    delays = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "wire":
            delays[tuple(words[1:5])] = float(words[5])
    return delays


# Where an input has several loads, each arc takes the load that makes it the
# more pessimistic: the latest difference at max, the earliest at min.
def corrections(record, model, drive):
    netlist, modelled, driven = port_delays(record), port_delays(model), port_delays(drive)
    if not netlist or set(netlist) != set(modelled):
        raise HandoffError(f"port delays differ between {Path(record).name} and {Path(model).name}")
    pin = {}
    for (name, _, edge, min_max), value in driven.items():
        pin[(name, edge, min_max)] = value
    delta = {}
    for (name, _, edge, min_max), value in netlist.items():
        key = (name, edge, min_max)
        if key not in pin:
            raise HandoffError(f"no delay to the pin {name} in {Path(drive).name}")
        difference = value - modelled[(name, _, edge, min_max)] - pin[key]
        pick = max if min_max == "max" else min
        delta[key] = pick(delta[key], difference) if key in delta else difference
    return delta


def shift_values(line, offset):
    found = re.match(r'^(\s*values\(")([^"]*)("\);)$', line)
    if not found:
        raise HandoffError(f"unread table line: {line.strip()}")
    values = ",".join("%.5f" % (float(value) + offset) for value in found.group(2).split(","))
    return found.group(1) + values + found.group(3)


def correct_view(path, view, delta, bounded):
    lines = path.read_text().split("\n")
    clocks = set()
    pin = kind = related = table = None
    corrected = 0
    for number, line in enumerate(lines):
        found = re.match(r'    pin\("([^"]+)"\) \{$', line)
        if found:
            pin, kind, related = found.group(1), None, None
            continue
        if line == "      clock : true;":
            clocks.add(pin)
        found = re.match(r"        timing_type : (\w+);$", line) or re.match(r'        related_pin : "([^"]+)";$', line)
        if found:
            if "timing_type" in line:
                kind = found.group(1)
            else:
                related = found.group(1)
            continue
        found = re.match(r"        (rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
        if found:
            table = found.group(1)
            continue
        if not line.lstrip().startswith("values(") or table is None or kind is None:
            continue
        if table.endswith("transition"):
            continue
        edge = "rise" if table in ("rise_constraint", "cell_rise") else "fall"
        clock_edge = "fall" if kind.endswith("falling") or kind == "falling_edge" else "rise"

        def at(name, port_edge, min_max):
            key = (name, port_edge, min_max)
            if key not in delta:
                raise HandoffError(f"{path.name}: no port net delay of {name} ({port_edge}, {min_max})")
            return delta[key]

        if kind.startswith(("setup_", "recovery_")):
            offset = at(pin, edge, "max") - (0.0 if pin in bounded else at(related, clock_edge, "min"))
        elif kind.startswith(("hold_", "removal_")):
            offset = at(related, clock_edge, "max") - at(pin, edge, "min")
        elif kind in ("rising_edge", "falling_edge"):
            offset = at(related, clock_edge, "max" if view == "late" else "min")
        elif kind.startswith("combinational"):
            pick = max if view == "late" else min
            offset = pick(at(related, port_edge, "max" if view == "late" else "min") for port_edge in ("rise", "fall"))
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            offset = at(pin, edge, kind[:3])
        else:
            raise HandoffError(f"{path.name}: timing type {kind} on {pin} has no correction")
        lines[number] = shift_values(line, offset)
        corrected += 1
    if corrected == 0:
        raise HandoffError(f"{path.name}: no arc corrected")
    text = "\n".join(lines)
    path.write_text(text.replace(" view of the routed", f" view ({corrected} tables corrected for the port nets) of the routed", 1))
    return corrected


# The early session gives the earliest clock-to-output and through delays. Its
# checks and clock tree paths would pair early clocks with early data, so the
# early view takes those groups from the late view, which pairs them right.
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")


def merge_views(late_path, early_path):
    late, early = late_path.read_text().split("\n"), early_path.read_text().split("\n")
    late_groups, early_groups = timing_groups(late), timing_groups(early)
    if [key for key, *_ in late_groups] != [key for key, *_ in early_groups] or not late_groups:
        raise HandoffError(f"{late_path.name} and {early_path.name} have different timing groups")
    merged = []
    position = 0
    taken = 0
    for (key, late_first, late_last), (_, early_first, early_last) in zip(late_groups, early_groups):
        if key[2] not in DELAY_TYPES:
            merged += early[position:early_first] + late[late_first:late_last + 1]
            position = early_last + 1
            taken += 1
    merged += early[position:]
    text = "\n".join(merged).replace("early view of", f"early view ({taken} check and clock tree groups "
                                       "from the late view) of", 1)
    early_path.write_text(text)


def finish_views(folder, work, level, corner, record=None):
    stem = work / f"{level}.{corner}"
    delta = corrections(record or f"{stem}.views", f"{stem}.model_nets", f"{stem}.drive_nets")
    bounded = {words[1] for words in (line.split() for line in Path(f"{stem}.model_nets").read_text().splitlines())
               if words and words[0] == "bounded"}
    late, early = folder / f"{level}_{corner}_late.lib", folder / f"{level}_{corner}_early.lib"
    correct_view(late, "late", delta, bounded)
    correct_view(early, "early", delta, bounded)
    merge_views(late, early)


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
            names.append(f"{PHASE}.lef")
        for name in names:
            shutil.copyfile(source[level] / name, out / level / name)
    fingerprint = {path: digest(path)[:12] for paths in needed.values() for path in paths
                   if path.suffix in (".odb", ".spef")}

    # SESSIONS
    # Constraints of each level, mode and corner, the top's timing views and
    # abstract, and the spare cell lists.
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
                    env["HANDOFF_PHASE_LIB"] = str(phase_dir / f"{PHASE}_{corner}.lib")
                jobs.append((f"resolve {name}", ["openroad", "-no_init", "-exit", str(HERE / "resolve_sdc.tcl")],
                             logs / f"resolve_{name}.log", env, None))
    env = {"HANDOFF_LEVEL": TOP, "HANDOFF_OUT": str(out / TOP), "HANDOFF_DB": str(top_dir / "final.odb"),
           "HANDOFF_PHASE_LEF": str(out / PHASE / f"{PHASE}.lef")}
    jobs.append((f"abstract {TOP}", ["openroad", "-no_init", "-exit", str(HERE / "top_abstract.tcl")],
                 logs / f"abstract_{TOP}.log", env, None))
    for level in (PHASE, TOP):
        jobs.append((f"spare list {level}", ["openroad", "-no_init", "-python", "-exit", str(HERE / "spare_list.py"),
                                             "--db", str(source[level] / "final.odb"),
                                             "--out", str(out / level / f"spares_{level}.csv")],
                     logs / f"spares_{level}.log", None, None))
    results = list(pool.map(lambda job: run(*job), jobs))
    stop_on_failure(results)

    # TIMING VIEWS
    # Late and early views of each level and corner, and the record that the
    # read-back holds them to, from the level's netlist with its parasitics
    # under the hand-off func SDC. The top is timed flat.
    views = []
    for task in ("record", "model"):
        jobs = []
        for level in (PHASE, TOP):
            for corner in CORNERS:
                env = {**view_design(out, level, corner), "HANDOFF_TASK": task, "HANDOFF_WORK": str(work),
                       "HANDOFF_OUT": str(out / level), "HANDOFF_RECORD": str(work / f"{level}.{corner}.views")}
                jobs.append((f"{task} {level} {corner}", ["sta", "-no_init", "-exit", str(HERE / "views.tcl")],
                             logs / f"{task}_{level}_{corner}.log", env, None))
        views += list(pool.map(lambda job: run(*job), jobs))
        stop_on_failure(views)

    # Delays to the pins as the views give them, then the corrected views.
    jobs = []
    for level in (PHASE, TOP):
        test_top(out / level / "final.v", level, work / f"{level}_test.v")
        for corner in CORNERS:
            env = {**view_pair(out / level, level, corner), "HANDOFF_LEVEL": level, "HANDOFF_CORNER": corner,
                   "HANDOFF_LIBS": " ".join(kit_libs(corner)), "HANDOFF_TEST_TOP": str(work / f"{level}_test.v"),
                   "HANDOFF_SDC": str(out / level / f"{level}.func.{corner}.sdc"), "HANDOFF_WORK": str(work)}
            jobs.append((f"drive {level} {corner}", ["sta", "-no_init", "-exit", str(HERE / "drive.tcl")],
                         logs / f"drive_{level}_{corner}.log", env, None))
    drives = list(pool.map(lambda job: run(*job), jobs))
    stop_on_failure(drives)
    for level in (PHASE, TOP):
        for corner in CORNERS:
            finish_views(out / level, work, level, corner)
    results += views + drives
    return notes, results


def view_pair(folder, level, corner):
    return {"HANDOFF_LATE_LIB": str(folder / f"{level}_{corner}_late.lib"),
            "HANDOFF_EARLY_LIB": str(folder / f"{level}_{corner}_early.lib")}


def read_back(out, work, logs, pool, top_dir, phase_dir):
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
            env = {**view_pair(out / level, level, corner), "HANDOFF_DRIVE": str(work / f"{level}.{corner}.drive_nets"),
                   "HANDOFF_LEVEL": level, "HANDOFF_CORNER": corner,
                   "HANDOFF_LEF": str(out / level / f"{level}.lef"), "HANDOFF_TEST_TOP": str(top),
                   "HANDOFF_SDC": str(out / level / f"{level}.func.{corner}.sdc"), "HANDOFF_REPORT": str(report),
                   "HANDOFF_RECORD": str(work / f"{level}.{corner}.views")}
            jobs.append((f"views {level} {corner}", ["openroad", "-no_init", "-exit", str(HERE / "check_views.tcl")],
                         logs / f"views_{level}_{corner}.log", env, report))

    # CONSTRAINTS
    # In a plain OpenSTA without the sign-off command on the path.
    path = os.pathsep.join(entry for entry in os.environ["PATH"].split(os.pathsep) if "/opt/signoff" not in entry)
    for level in (PHASE, TOP):
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}.{mode}.{corner}"
                libs = kit_libs(corner) + ([str(phase_dir / f"{PHASE}_{corner}.lib")] if level == TOP else [])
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
    views = {"HANDOFF_LEVEL": PHASE, "HANDOFF_CORNER": "slow", "HANDOFF_LEF": str(out / PHASE / f"{PHASE}.lef"),
             "HANDOFF_TEST_TOP": str(bad / f"{PHASE}_test.v"), "HANDOFF_SDC": str(out / PHASE / f"{PHASE}.func.slow.sdc"),
             "HANDOFF_RECORD": str(work / f"{PHASE}.slow.views"), "HANDOFF_DRIVE": str(work / f"{PHASE}.slow.drive_nets"),
             **view_pair(out / PHASE, PHASE, "slow")}
    env = {**views, "HANDOFF_LEF": str(bad / f"{PHASE}.lef"), "HANDOFF_REPORT": str(bad / "views_pin.txt")}
    jobs.append(("abstract without a pin", ["openroad", "-no_init", "-exit", str(HERE / "check_views.tcl")],
                 bad / "views_pin.log", env, bad / "views_pin.txt", "ports missing from the abstract: bypass"))

    # The partition's slow views written without the derates.
    plain = bad / "no_derate"
    plain.mkdir(exist_ok=True)
    env = {**view_design(out, PHASE, "slow"), "HANDOFF_TASK": "model", "HANDOFF_WORK": str(plain),
           "HANDOFF_OUT": str(plain), "HANDOFF_NO_DERATE": "1", "HANDOFF_RECORD": str(work / f"{PHASE}.slow.views")}
    written = run("views without the derates", ["sta", "-no_init", "-exit", str(HERE / "views.tcl")],
                  plain / "model.log", env)
    stop_on_failure([written])
    env = {**view_pair(plain, PHASE, "slow"), "HANDOFF_LEVEL": PHASE, "HANDOFF_CORNER": "slow",
           "HANDOFF_LIBS": " ".join(kit_libs("slow")), "HANDOFF_TEST_TOP": str(bad / f"{PHASE}_test.v"),
           "HANDOFF_SDC": str(out / PHASE / f"{PHASE}.func.slow.sdc"), "HANDOFF_WORK": str(plain)}
    stop_on_failure([run("views without the derates", ["sta", "-no_init", "-exit", str(HERE / "drive.tcl")],
                         plain / "drive.log", env)])
    finish_views(plain, plain, PHASE, "slow", record=work / f"{PHASE}.slow.views")
    env = {**views, **view_pair(plain, PHASE, "slow"), "HANDOFF_REPORT": str(bad / "views_no_derate.txt"),
           "HANDOFF_DRIVE": str(plain / f"{PHASE}.slow.drive_nets")}
    jobs.append(("views without the derates", ["openroad", "-no_init", "-exit", str(HERE / "check_views.tcl")],
                 bad / "views_no_derate.log", env, bad / "views_no_derate.txt", "through the views"))

    # The partition's slow views with their min and max clock tree paths
    # swapped.
    swapped = bad / "swapped"
    swapped.mkdir(exist_ok=True)
    for view in ("late", "early"):
        text = (out / PHASE / f"{PHASE}_slow_{view}.lib").read_text()
        if text.count("timing_type : min_clock_tree_path;") == 0:
            raise HandoffError(f"no clock tree path in {PHASE}_slow_{view}.lib")
        text = text.replace("min_clock_tree_path", "MIN_PATH").replace("max_clock_tree_path", "min_clock_tree_path")
        (swapped / f"{PHASE}_slow_{view}.lib").write_text(text.replace("MIN_PATH", "max_clock_tree_path"))
    env = {**views, **view_pair(swapped, PHASE, "slow"), "HANDOFF_REPORT": str(bad / "views_swapped.txt")}
    jobs.append(("clock tree paths swapped", ["openroad", "-no_init", "-exit", str(HERE / "check_views.tcl")],
                 bad / "views_swapped.log", env, bad / "views_swapped.txt", "above max_clock_tree_path"))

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
    env = {"HANDOFF_LEVEL": TOP, "HANDOFF_OUT": str(bad), "HANDOFF_DB": str(top_dir / "final.odb"),
           "HANDOFF_PHASE_LEF": str(bad / "moved" / PHASE / f"{PHASE}.lef")}
    jobs.append(("top on another partition abstract", ["openroad", "-no_init", "-exit", str(HERE / "top_abstract.tcl")],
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
                checked = read_back(out, work, logs, pool, Path(args.top_dir), Path(args.phase_dir))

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
