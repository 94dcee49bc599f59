import argparse
import fnmatch
import math
import re
import sys
import traceback
from pathlib import Path

import numpy
import odb

ROOT = Path(__file__).resolve().parents[2]
REACH = 200.0
SHARE = (1.5, 3.0)
SPARE = re.compile(r"spare_(\d+)_(\w+)$")
TIE_ROLE = re.compile(r"tie\d+$")
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8
FLOP_MASTERS = "sg13g2_*df*"
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT",
                  "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT")
SUPPLY = ("POWER", "GROUND")


class CheckError(Exception):
    def __init__(self, item, text):
        super().__init__(text)
        self.item = item


def read_settings(level):
    settings = ROOT / "flow" / level / "settings.tcl"
    if not settings.is_file():
        raise CheckError("settings", f"no settings {settings}")
    text = settings.read_text()
    mix = re.search(r"^set spare_mix \{(.*?)\}", text, re.S | re.M)
    count = re.search(r"^set spare_clusters (\d+)", text, re.M)
    if not mix or not count:
        raise CheckError("settings", f"no spare_mix or spare_clusters in {settings.relative_to(ROOT)}")
    words = mix.group(1).split()
    if not words or len(words) % 2:
        raise CheckError("settings", f"spare_mix of {settings.relative_to(ROOT)} is not a list of role and master")
    return dict(zip(words[::2], words[1::2])), int(count.group(1))


def signal_terms(master, direction):
    return [mterm.getName() for mterm in master.getMTerms()
            if mterm.getSigType() not in SUPPLY and mterm.getIoType() == direction]


def centre(inst, dbu):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


# Largest distance from any target to its nearest point, in blocks of rows to
# bound the memory of the distance matrix.
def farthest(targets, points):
    if len(targets) == 0:
        return None, None
    nearest = numpy.empty(len(targets))
    for first in range(0, len(targets), 4096):
        block = targets[first:first + 4096]
        distance = numpy.abs(block[:, None, 0] - points[None, :, 0]) + numpy.abs(block[:, None, 1] - points[None, :, 1])
        nearest[first:first + 4096] = distance.min(axis=1)
    index = int(nearest.argmax())
    return float(nearest[index]), index


def listed(items, limit=8):
    text = ", ".join(items[:limit])
    return text + (f" and {len(items) - limit} more" if len(items) > limit else "")


def check(args, lines, results):
    def result(name, passed, detail):
        results.append((name, passed))
        lines.append(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")

    mix, cluster_count = read_settings(args.level)
    database = Path(args.db)
    if not database.is_file():
        raise CheckError("database", f"no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise CheckError("database", f"no design in {database}")
    if block.getName() != args.level:
        raise CheckError("database", f"{database} holds {block.getName()}, not {args.level}")
    dbu = block.getDbUnitsPerMicron()

    # CELLS
    # Fill, decap and taps are left out. Antenna diodes count in the area but
    # are not judged for reach.
    masters = {}
    spares = {}
    odd_names = []
    targets, target_names = [], []
    diodes = []
    macros = []
    cell_area = diode_area = spare_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name not in masters:
            masters[name] = (master.getType(), bool(signal_terms(master, "OUTPUT")),
                             master.getWidth() * master.getHeight() / dbu / dbu)
        master_type, drives, area = masters[name]
        if master.isBlock():
            macros.append(inst)
            continue
        if master_type in PHYSICAL_TYPES or master.isFiller() or name.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += area
        instance = inst.getName()
        if instance.startswith("spare_"):
            found = SPARE.match(instance)
            if not found:
                odd_names.append(instance)
                continue
            spares[instance] = (inst, int(found.group(1)), found.group(2))
            spare_area += area
        elif master_type == "CORE_ANTENNACELL" or "antenna" in name:
            diode_area += area
            diodes.append(centre(inst, dbu))
        elif drives:
            targets.append(centre(inst, dbu))
            target_names.append(instance)
    if not spares:
        raise CheckError("spares", f"no spare cells in {database}")

    # USED SPARES
    # After a metal-only ECO, a spare whose output drives a net or whose input
    # left its cluster's tie is in use. It then counts as logic, beside the
    # other cells, and the checks below judge the spares left.
    used = {}
    if args.used:
        for instance, (inst, cluster, role) in spares.items():
            if TIE_ROLE.match(role):
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getMTerm().getSigType() in SUPPLY or net is None:
                    continue
                if iterm.getMTerm().getIoType() != "INPUT" or not re.fullmatch(rf"spare_{cluster:02d}_low\d+", net.getName()):
                    used[instance] = inst
                    break
        for instance, inst in used.items():
            targets.append(centre(inst, dbu))
            target_names.append(instance)
        used_counts = {}
        for inst in used.values():
            used_counts[inst.getMaster().getName()] = used_counts.get(inst.getMaster().getName(), 0) + 1
        lines.append(f"{len(used)} spares in use: " + ", ".join(f"{count} {name}" for name, count in sorted(used_counts.items())))
        lines.append("in use: " + ", ".join(sorted(used)))
    lines.append(f"{len(block.getInsts())} instances, {len(targets)} standard cells with a signal output, "
                 f"{len(diodes)} antenna diodes")

    # KINDS
    counts = {}
    for inst, _, _ in spares.values():
        name = inst.getMaster().getName()
        counts[name] = counts.get(name, 0) + 1
    clusters = sorted({cluster for _, cluster, _ in spares.values()})
    lines += ["", f"{'master':<20} {'count':>6}"]
    lines += [f"{name:<20} {count:>6}" for name, count in sorted(counts.items())]
    lines.append(f"{'total':<20} {len(spares):>6} in {len(clusters)} clusters")

    # AREA
    # Utilization is taken over the core less each macro with its halo, as in
    # the floorplan check.
    core = block.getCoreArea()
    keepout = 0.0
    for inst in macros:
        box = inst.getBBox()
        halo = inst.getHalo()
        grow = [halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()] if halo else [0, 0, 0, 0]
        width = min(box.xMax() + grow[2], core.xMax()) - max(box.xMin() - grow[0], core.xMin())
        height = min(box.yMax() + grow[3], core.yMax()) - max(box.yMin() - grow[1], core.yMin())
        keepout += max(width, 0) * max(height, 0) / dbu / dbu
    free = core.dx() * core.dy() / dbu / dbu - keepout
    share = 100.0 * spare_area / cell_area
    used_area = sum(masters[inst.getMaster().getName()][2] for inst in used.values())
    lines += ["",
              f"standard-cell area {cell_area:.1f} um2, fill and decap aside",
              f"antenna diodes {diode_area:.1f} um2 in {len(diodes)} cells, within the standard-cell area",
              f"spare area {spare_area:.1f} um2, {share:.2f}% of the standard-cell area"
              + (f", of which {used_area:.1f} um2 in use and {100.0 * (spare_area - used_area) / cell_area:.2f}% free"
                 if used else ""),
              f"core less macros with their halos {free:.1f} um2",
              f"utilization {100.0 * cell_area / free:.2f}% with the spares, "
              f"{100.0 * (cell_area - spare_area) / free:.2f}% without"]

    # DISTANCES
    points = numpy.array(targets).reshape(-1, 2)
    diode_points = numpy.array(diodes).reshape(-1, 2)
    kinds = {}
    for instance, (inst, _, role) in spares.items():
        name = inst.getMaster().getName()
        if TIE_ROLE.match(role) or instance in used:
            continue
        kind = "flops" if fnmatch.fnmatch(name, FLOP_MASTERS) else name
        kinds.setdefault(kind, []).append(centre(inst, dbu))
    lines += ["", f"largest distance to the nearest {'free ' if used else ''}spare of each kind, centre to centre, "
              f"limit {REACH:.0f} um",
              f"{'kind':<18} {'spares':>6} {'um':>7}  {'farthest cell':<40} {'at (um)':<18} {'diodes (um)':>11}"]
    reaches = []
    for kind in sorted(kinds, key=lambda kind: (kind != "flops", kind)):
        spots = numpy.array(kinds[kind])
        distance, index = farthest(points, spots)
        if distance is None:
            raise CheckError("cells", "no standard cell with a signal output")
        diode_distance, _ = farthest(diode_points, spots)
        name = target_names[index]
        at = "%.1f %.1f" % tuple(points[index])
        lines.append(f"{kind:<18} {len(spots):>6} {distance:>7.1f}  {name:<40} {at:<18} "
                     f"{'-' if diode_distance is None else '%.1f' % diode_distance:>11}")
        reaches.append((kind, distance, name, at))

    # RESULTS
    lines.append("")
    expected = max(cluster_count, clusters[-1] + 1)
    missing = [f"{cluster:02d}" for cluster in range(expected) if cluster not in clusters]
    settings = f"flow/{args.level}/settings.tcl"
    result("clusters", not missing,
           f"{listed(missing)} missing, {len(clusters)} of {expected}" if missing
           else f"{len(clusters)}, numbered 00 to {clusters[-1]:02d}, at least {cluster_count} set in {settings}")

    inputs = sum(len(signal_terms(db.findMaster(master), "INPUT")) for master in mix.values() if db.findMaster(master))
    wanted = {**mix, **{f"tie{index}": TIE_MASTER for index in range(math.ceil(inputs / TIE_FANOUT))}}
    members = {}
    for inst, cluster, role in spares.values():
        members.setdefault(cluster, {})[role] = inst.getMaster().getName()
    lacking = []
    for cluster in clusters:
        have = members[cluster]
        for role, master in wanted.items():
            if role not in have:
                lacking.append(f"spare_{cluster:02d}_{role} ({master}) missing")
            elif have[role] != master:
                lacking.append(f"spare_{cluster:02d}_{role} is {have[role]}, not {master}")
        for role in sorted(set(have) - set(wanted)):
            lacking.append(f"spare_{cluster:02d}_{role} not in the mix")
    result("mix", not lacking and not odd_names,
           f"{listed(lacking + [name + ' not named spare_NN_ROLE' for name in odd_names])}"
           if lacking or odd_names else f"every cluster holds the {len(mix)} cells of {settings} and {len(wanted) - len(mix)} ties")

    result("share", SHARE[0] <= share <= SHARE[1], f"{share:.2f}% of the standard-cell area, limits {SHARE[0]} to {SHARE[1]}%")

    for kind, distance, name, at in reaches:
        result(f"distance/{kind}", distance <= REACH, f"{distance:.1f} um from {name} at {at}, limit {REACH:.0f} um")

    # STRUCTURE
    open_inputs, foreign, driven, flop_pins, ties = [], [], [], [], []
    tie_nets = {}
    for instance, (inst, cluster, role) in sorted(spares.items()):
        if instance in used:
            continue
        flop = fnmatch.fnmatch(inst.getMaster().getName(), FLOP_MASTERS)
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in SUPPLY:
                continue
            net = iterm.getNet()
            pin = f"{instance}/{mterm.getName()}"
            if mterm.getIoType() != "INPUT":
                if not TIE_ROLE.match(role) and net is not None:
                    driven.append(f"{pin} on {net.getName()}")
                continue
            if net is None:
                open_inputs.append(pin)
                if flop and mterm.getName() in ("CLK", "RESET_B"):
                    flop_pins.append(f"{pin} open")
                continue
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            tie = drivers[0].getInst() if len(drivers) == 1 else None
            own = (tie is not None and not net.getBTerms() and tie.getMaster().getName() == TIE_MASTER
                   and re.fullmatch(rf"spare_{cluster:02d}_tie\d+", tie.getName()) is not None)
            if own:
                tie_nets[net.getName()] = net
            else:
                foreign.append(f"{pin} on {net.getName()}")
            if flop and mterm.getName() in ("CLK", "RESET_B") and (not own or net.getSigType() == "CLOCK"):
                flop_pins.append(f"{pin} on {net.getName()}")
    for name, net in sorted(tie_nets.items()):
        cluster = SPARE.match(name).group(1)
        loads = [other.getInst().getName() for other in net.getITerms() if other.isInputSignal()]
        strangers = [load for load in loads if not load.startswith(f"spare_{cluster}_")]
        if len(loads) > TIE_FANOUT or strangers or not net.isDoNotTouch():
            ties.append(f"{name} with {len(loads)} loads" + (f", {listed(strangers, 3)} outside the cluster" if strangers else "")
                        + ("" if net.isDoNotTouch() else ", not dont_touch"))
    flops = sum(1 for instance, (inst, _, _) in spares.items()
                if instance not in used and fnmatch.fnmatch(inst.getMaster().getName(), FLOP_MASTERS))
    result("inputs", not open_inputs and not foreign,
           listed([pin + " open" for pin in open_inputs] + [pin + ", not on a tie of its own cluster" for pin in foreign])
           if open_inputs or foreign else "every spare input on a net driven only by a tie cell of its own cluster")
    result("outputs", not driven, listed(driven) if driven else "every spare output unconnected")
    result("flop_pins", not flop_pins and flops > 0,
           listed(flop_pins) if flop_pins else f"CLK and RESET_B of the {flops} spare flops tied low" if flops
           else "no spare flops")
    result("ties", not ties, listed(ties) if ties
           else f"{len(tie_nets)} tie nets, each dont_touch with at most {TIE_FANOUT} loads in its own cluster")

    loose = [f"{name} {inst.getPlacementStatus()}" for name, (inst, _, _) in sorted(spares.items())
             if inst.getPlacementStatus() != "FIRM"]
    result("placement", not loose, listed(loose) if loose else f"{len(spares)} spares FIRM")
    touchable = [name for name, (inst, _, _) in sorted(spares.items()) if not inst.isDoNotTouch()]
    result("dont_touch", not touchable, f"{listed(touchable)} not dont_touch" if touchable
           else f"{len(spares)} spares dont_touch")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("ftic_phase", "frome_tic"), required=True)
    parser.add_argument("--db", required=True, help="the level's final database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", action="store_true", help="spares taken by a metal-only ECO are counted apart")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "report.txt"
    report.unlink(missing_ok=True)
    lines = [f"spare cells of {args.level} in {args.db}"]
    results = []
    try:
        check(args, lines, results)
    except CheckError as error:
        lines.append(f"FAIL {error.item}: {error}")
        results.append((error.item, False))
    except Exception as error:
        traceback.print_exc()
        lines.append(f"FAIL run: the check stopped on {type(error).__name__}: {error}")
        results.append(("run", False))
    failures = sum(1 for _, passed in results if not passed)
    lines.append(f"SPARE CHECK FAILED ({failures})" if failures else "SPARE CHECK PASSED")
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
