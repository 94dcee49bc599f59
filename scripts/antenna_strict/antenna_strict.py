#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

try:
    import klayout.db
    import klayout.rdb
except ImportError:
    klayout = None

HERE = Path(__file__).resolve().parent
DECKS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
LIMIT = 200.0
ALLOWED = 220.0  # cumulative metal ratio that may stand (Ant.b)
THREADS = 2

# The kit's deck counts diffusion anywhere on a net as a diode and then judges
# the net by Ant.e (20000), so a net whose driver only a higher metal joins
# passes. The strict copy judges every net by Ant.b, and diffusion clears only
# the layers from the one at which it is joined.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
    (r"(?m)^ *script_dir = .*$", "script_dir = '{decks}'"),
]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
GAP = 2.0  # um between the gates of one input


class CheckError(Exception):
    pass


def write_deck(out):
    kit_deck = DECKS / "antenna.drc"
    if not kit_deck.is_file():
        raise CheckError(f"no antenna deck in the kit ({kit_deck})")
    text = kit_deck.read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement.replace("{decks}", str(DECKS)), text)
        if count != 1:
            raise CheckError(f"the kit's antenna deck has {count} matches of /{pattern}/ where one was expected")
    deck = out / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def run_deck(deck, gds, top, report, out):
    program = shutil.which("klayout")
    if not program:
        raise CheckError("no klayout on the path")
    if not gds.is_file():
        raise CheckError(f"no GDS {gds}")
    report.unlink(missing_ok=True)
    log = out / "klayout.log"
    command = [program, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={out / 'deck.log'}", "-rd", f"threads={THREADS}"]
    start = time.time()
    with open(log, "w") as channel:
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    text = log.read_text()
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if result.returncode != 0 or errors:
        tail = "\n  ".join((errors or text.splitlines())[-10:])
        raise CheckError(f"klayout stopped with exit code {result.returncode} (see {log}):\n  {tail}")
    if not report.is_file():
        raise CheckError(f"klayout wrote no report {report}")
    return minutes


# The deck reports a net that lies wholly inside a cell (a hardened block) in
# that cell, and the report keeps only one of its placements. The GDS gives
# them all.
def placements(gds, top, cells):
    layout = klayout.db.Layout()
    layout.read(str(gds))
    result = {}
    for name in cells:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"the report names cell {name}, which is not in {gds}")
        paths = [(cell.cell_index(), klayout.db.DCplxTrans())]
        found = []
        while paths:
            index, trans = paths.pop()
            if layout.cell(index).name == top:
                found.append(trans)
                continue
            for parent in layout.cell(index).each_parent_inst():
                instance = parent.child_inst()
                if instance.is_regular_array():
                    raise CheckError(f"cell {name} is placed in an array, which the check does not unfold")
                placed = instance.cplx_trans
                shift = klayout.db.DVector(placed.disp.x * layout.dbu, placed.disp.y * layout.dbu)
                placed = klayout.db.DCplxTrans(placed.mag, placed.angle, placed.is_mirror(), shift)
                paths.append((parent.parent_cell_index(), placed * trans))
        result[name] = found
    return result


def read_report(report, gds, top):
    if klayout is None:
        raise CheckError("no klayout module in Python, which reads the report")
    database = klayout.rdb.ReportDatabase("antenna")
    try:
        database.load(str(report))
    except RuntimeError as error:
        raise CheckError(f"the report {report} can't be read: {error}")
    if database.top_cell_name != top:
        raise CheckError(f"the report is on cell {database.top_cell_name}, not {top}")

    inner = {database.cell_by_id(item.cell_id()).name() for item in database.each_item()} - {top}
    places = placements(gds, top, inner) if inner else {}
    places[top] = [klayout.db.DCplxTrans()]
    markers = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        shapes = []
        values = {}
        for value in item.each_value():
            if value.is_float() and value.tag_id:
                values[database.tag_name(value.tag_id)] = value.float()
            elif value.is_polygon():
                shapes.append(value.polygon().bbox())
            elif value.is_box():
                shapes.append(value.box())
            elif value.is_edge_pair():
                shapes.append(value.edge_pair().bbox())
        if not shapes:
            raise CheckError(f"an item of {rule} in {report} has no shape")
        cell = database.cell_by_id(item.cell_id()).name()
        if not places[cell]:
            raise CheckError(f"cell {cell} of {report} is not placed in {top}")
        for trans in places[cell]:
            for shape in shapes:
                box = trans * shape
                markers.append({"rule": rule, "box": (box.left, box.bottom, box.right, box.top),
                                "values": values})
    return markers


def near(box, other):
    return (box[0] <= other[2] + GAP and box[2] >= other[0] - GAP
            and box[1] <= other[3] + GAP and box[3] >= other[1] - GAP)


# Markers of the same input on every layer above the first one over the limit
# are merged, and so are the gates of one cell input, which carry the same
# ratios.
def violations(markers):
    groups = []
    for marker in sorted(markers, key=lambda marker: marker["box"]):
        signature = tuple(sorted((name, round(value, 6)) for name, value in marker["values"].items()
                                 if not name.startswith("sum_")))
        box = marker["box"]
        for group in groups:
            if group["signature"] == signature and near(box, group["box"]):
                group["box"] = (min(group["box"][0], box[0]), min(group["box"][1], box[1]),
                                max(group["box"][2], box[2]), max(group["box"][3], box[3]))
                group["rules"].add(marker["rule"])
                for name, value in marker["values"].items():
                    group["values"][name] = max(value, group["values"].get(name, value))
                break
        else:
            groups.append({"signature": signature, "box": marker["box"], "rules": {marker["rule"]},
                           "values": dict(marker["values"])})

    result = []
    for group in groups:
        metals = [rule.split("_", 1)[1] for rule in group["rules"] if rule.startswith("Ant.b_")]
        others = sorted(rule for rule in group["rules"] if not rule.startswith("Ant.b_"))
        values = group["values"]
        if metals and not others:
            first = min(metals, key=METALS.index)
            ratio = values.get(SUMS[METALS.index(first)])
            worst = max((values[name] for name in SUMS if name in values), default=None)
            if ratio is None or worst is None:
                raise CheckError(f"a marker of Ant.b_{first} carries no ratio")
            rule = f"Ant.b_{first}"
        else:
            rule = " ".join(others + [f"Ant.b_{metal}" for metal in sorted(metals, key=METALS.index)])
            ratio = worst = None
        left, bottom, right, upper = group["box"]
        result.append({"rule": rule, "ratio": ratio, "worst": worst,
                       "x": (left + right) / 2, "y": (bottom + upper) / 2,
                       "fails": worst is None or worst > ALLOWED})
    return sorted(result, key=lambda violation: (-(violation["worst"] or 1e9), violation["x"], violation["y"]))


# NAMES
# Each violation's gate is named from the level's database, and through a
# hardened block's own database when it lies inside one.
def locate(database, points, out, name, blocks):
    if not shutil.which("openroad"):
        raise CheckError("no openroad on the path, which names the gates")
    if not Path(database).is_file():
        raise CheckError(f"no database {database}")
    listing = out / f"{name}.points"
    listing.write_text("".join(f"{x:.3f} {y:.3f}\n" for x, y in points))
    names = out / f"{name}.names"
    log = out / f"{name}.log"
    with open(log, "w") as channel:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "locate.tcl")],
                                stdout=channel, stderr=subprocess.STDOUT,
                                env={**os.environ, "ANTENNA_DB": str(database), "ANTENNA_POINTS": str(listing),
                                     "ANTENNA_NAMES": str(names), "ANTENNA_BLOCKS": " ".join(blocks)})
    if result.returncode != 0 or not names.is_file():
        raise CheckError(f"openroad could not name the gates (see {log})")
    hits = {}
    for line in names.read_text().splitlines():
        fields = line.split()
        hits.setdefault((fields[0], fields[1]), []).append(fields[2:])
    return [hits.get((f"{x:.3f}", f"{y:.3f}"), [["none"]]) for x, y in points]


def gate_name(hits):
    for hit in hits:
        if hit[0] == "cell" and hit[3] != "-":
            return f"{hit[1]} ({hit[2]}), nearest input {hit[3]} on {hit[4]}"
    for hit in hits:
        if hit[0] == "macro":
            return f"inside macro {hit[1]} ({hit[2]})"
    return "no cell input here"


def name_gates(found, database, block_databases, out):
    points = [(violation["x"], violation["y"]) for violation in found]
    inner = {}
    for violation, hits in zip(found, locate(database, points, out, "level", list(block_databases))):
        violation["name"] = gate_name(hits)
        blocks = [hit for hit in hits if hit[0] == "block"]
        if blocks:
            _, instance, master, x, y = blocks[0]
            violation["name"] = f"in {instance} ({master})"
            inner.setdefault(master, []).append((violation, instance, float(x), float(y)))
    for master, entries in inner.items():
        if master not in block_databases:
            continue
        points = [(x, y) for _, _, x, y in entries]
        for (violation, instance, _, _), hits in zip(entries, locate(block_databases[master], points, out,
                                                                     master, [])):
            violation["name"] = f"in {instance}: {gate_name(hits)}"


def describe(violation):
    place = f"at ({violation['x']:.2f}, {violation['y']:.2f}) um"
    if violation["ratio"] is None:
        return f"  {violation['rule']} {place}{': ' + violation['name'] if 'name' in violation else ''}"
    first = violation["rule"].split("_", 1)[1]
    there = f" ({violation['ratio']:.1f} there)" if violation["ratio"] < violation["worst"] - 0.05 else ""
    name = f": {violation['name']}" if "name" in violation else ""
    return f"  ratio {violation['worst']:.1f}, over {LIMIT:.0f} from {first}{there}, {place}{name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--db", help="the level's database, to name each gate")
    parser.add_argument("--block-db", action="append", default=[], metavar="MASTER=DB",
                        help="a hardened block's database, for gates inside it")
    parser.add_argument("--read", help="judge this report of an earlier run instead of running the deck")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds).resolve()
    lines = [f"strict antenna check of {args.top} in {gds}"]
    try:
        if args.read:
            report = Path(args.read).resolve()
            lines.append(f"report of an earlier run: {report}")
        else:
            deck = write_deck(out)
            report = out / "antenna.lyrdb"
            minutes = run_deck(deck, gds, args.top, report, out)
            lines.append(f"deck {deck.name} made from the kit's antenna.drc, ran {minutes:.1f} minutes on "
                         f"{THREADS} threads")

        found = violations(read_report(report, gds, args.top))
        if args.db and found:
            if any("=" not in entry for entry in args.block_db):
                raise CheckError("--block-db takes MASTER=DB")
            block_databases = dict(entry.split("=", 1) for entry in args.block_db)
            name_gates(found, args.db, block_databases, out)
        failed = [violation for violation in found if violation["fails"]]
        standing = [violation for violation in found if not violation["fails"]]
        if failed:
            lines.append(f"FAIL: {len(failed)} antenna violation{'s' if len(failed) > 1 else ''}")
            lines += [describe(violation) for violation in failed]
        if standing:
            lines.append(f"{len(standing)} input{'s' if len(standing) > 1 else ''} over {LIMIT:.0f} and within "
                         f"{ALLOWED:.0f}, which may stand:")
            lines += [describe(violation) for violation in standing]
        if not failed:
            lines.append(f"PASS: no antenna ratio over {ALLOWED:.0f}")
        status = 1 if failed else 0
    except CheckError as error:
        lines.append(f"FAIL: {error}")
        status = 1
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
