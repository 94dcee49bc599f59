import re
import sys
import pya

# Run by klayout -zz with -rd gds, design, lef, report, and for a level with
# hardened blocks also block, def_file and block_gds.
block = globals().get("block", "")
failures = []
notes = ["gds: " + gds]


def microns(box, dbu):
    return (round(box.left * dbu, 3), round(box.bottom * dbu, 3), round(box.right * dbu, 3), round(box.top * dbu, 3))


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
    if not found:
        raise SystemExit("no SIZE of %s in %s" % (macro, path))
    return float(found.group(1)), float(found.group(2))


# TOP CELL
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    failures.append("top cells %s, expected %s alone" % (" ".join(tops), design))
top = layout.cell(design)
if top is None:
    raise SystemExit("no cell %s in %s" % (design, gds))
width, height = lef_size(lef, design)
outline = microns(top.bbox(), layout.dbu)
notes.append("%s: %.3f x %.3f um, %d cells" % (design, outline[2] - outline[0], outline[3] - outline[1], layout.cells()))
if outline != (0.0, 0.0, round(width, 3), round(height, 3)):
    failures.append("outline %s differs from the abstract's SIZE %s BY %s" % (outline, width, height))

# The SRAMs' GDS holds a few empty bit-cell placeholders of its own.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and "_BITKIT_" not in cell.name)
if empty:
    failures.append("cells without layout: " + " ".join(empty[:20]))

# HARDENED BLOCKS
# Every placed copy must carry the block's own layout, at its place in the
# DEF, with the same contents as the block's GDS.
if block:
    dbu_def = None
    placed = {}
    for line in open(def_file):
        if dbu_def is None:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                dbu_def = int(found.group(1))
        found = re.match(r"\s*-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)" % re.escape(block), line)
        if found:
            name, x, y, orient = found.groups()
            placed[(round(int(x) / dbu_def, 3), round(int(y) / dbu_def, 3))] = (name, orient)
    copies = [inst for inst in top.each_inst() if inst.cell.name == block]
    notes.append("%s: %d copies in the DEF, %d in the GDS" % (block, len(placed), len(copies)))
    if not placed:
        failures.append("no %s in %s" % (block, def_file))
    if len(copies) != len(placed):
        failures.append("%d copies of %s in the GDS, %d in the DEF" % (len(copies), block, len(placed)))
    for inst in copies:
        origin = (round(inst.trans.disp.x * layout.dbu, 3), round(inst.trans.disp.y * layout.dbu, 3))
        if origin not in placed:
            failures.append("%s at %s is not placed there in the DEF" % (block, origin))
        elif placed[origin][1] != "N" or inst.trans.rot != 0 or inst.trans.is_mirror():
            failures.append("%s at %s: orientation %s in the DEF, %s in the GDS" % (placed[origin][0], origin, placed[origin][1], inst.trans))

    own = pya.Layout()
    own.read(block_gds)
    reference = own.cell(block)
    merged = layout.cell(block)
    if reference is None:
        failures.append("no cell %s in %s" % (block, block_gds))
    elif merged is not None:
        def contents(cell, layout):
            shapes = {}
            for index in layout.layer_indexes():
                count = cell.shapes(index).size()
                if count:
                    info = layout.get_info(index)
                    shapes["%d/%d" % (info.layer, info.datatype)] = count
            return cell.child_instances(), shapes, microns(cell.bbox(), layout.dbu)
        instances, shapes, box = contents(merged, layout)
        notes.append("%s in the top: %d instances, %d shapes on %d layers, outline %s" % (block, instances, sum(shapes.values()), len(shapes), box))
        if instances == 0 or not shapes:
            failures.append("%s has no layout in the top" % block)
        if (instances, shapes, box) != contents(reference, own):
            failures.append("%s in the top differs from %s" % (block, block_gds))

with open(report, "w") as channel:
    for line in notes + ["failed: " + failure for failure in failures]:
        channel.write(line + "\n")
    channel.write("FAIL\n" if failures else "PASS\n")
sys.exit(1 if failures else 0)
