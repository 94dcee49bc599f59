import os
import xml.etree.ElementTree as tree

import pya

# Each layer is flattened before the XOR, so that it counts as equal only if
# its drawn shapes are, however the two files arrange their cells.
threads = int(os.environ.get("NUM_CORES", "4"))

# LAYER NAMES
# The kit's layer properties name each GDS layer and datatype.
names = {}
properties = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
for entry in tree.parse(properties).getroot().iter("properties"):
    source, name = entry.findtext("source"), entry.findtext("name")
    if source and name:
        names.setdefault(source.split("@")[0].strip(), name)

# Markers on a metal's datatypes (Metal1.res) count with the metal.
routing_prefixes = ("Metal", "Via", "TopMetal", "TopVia")


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


def shapes(layout, top, info):
    index = layout.find_layer(info)
    if index is None:
        return pya.Region(), set()
    region = pya.Region(top.begin_shapes_rec(index))
    texts = set()
    found = top.begin_shapes_rec(index)
    found.shape_flags = pya.Shapes.STexts
    while not found.at_end():
        text = found.shape().text.transformed(found.trans())
        texts.add((text.string, text.x, text.y))
        found.next()
    return region, texts


first_path, second_path = first, second
first, first_top = read(first_path)
second, second_top = read(second_path)
if first.dbu != second.dbu:
    raise SystemExit("database units differ: %g and %g" % (first.dbu, second.dbu))
if first_top.name != second_top.name:
    raise SystemExit("top cells differ: %s and %s" % (first_top.name, second_top.name))

# COMPARISON
keys = {}
for layout in (first, second):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys[(info.layer, info.datatype)] = pya.LayerInfo(info.layer, info.datatype)
rows = []
for key in sorted(keys):
    number = "%d/%d" % key
    name = names.get(number, number)
    kind = "metal" if name.startswith(routing_prefixes) else "base"
    first_region, first_texts = shapes(first, first_top, keys[key])
    second_region, second_texts = shapes(second, second_top, keys[key])
    first_region.threads = threads
    difference = first_region ^ second_region
    texts = len(first_texts ^ second_texts)
    rows.append((name, number, kind, first_region.count(), second_region.count(), difference.count(),
                 difference.area() * first.dbu * first.dbu, texts))

# REPORT
lines = ["%-22s %-8s %-6s %10s %10s %9s %12s %6s  %s" % ("layer", "gds", "kind", "first", "second", "xor", "xor um2",
                                                        "texts", "result")]
for name, number, kind, count_first, count_second, polygons, area, texts in rows:
    result = "differs" if polygons or texts else "equal"
    lines.append("%-22s %-8s %-6s %10d %10d %9d %12.3f %6d  %s" % (name, number, kind, count_first, count_second,
                                                                  polygons, area, texts, result))
changed = [row for row in rows if row[5] or row[7]]
changed_metal = [row[0] for row in changed if row[2] == "metal"]
changed_base = [row[0] for row in changed if row[2] == "base"]
base = [row[0] for row in rows if row[2] == "base"]
lines.append("")
lines.append("first:  " + os.path.abspath(first_path))
lines.append("second: " + os.path.abspath(second_path))
lines.append("metal and via layers that differ: " + (", ".join(changed_metal) or "none"))
if changed_base:
    lines.append("BASE LAYERS DIFFER: " + ", ".join(changed_base))
else:
    lines.append("base layers equal: %d of %d (%s)" % (len(base), len(base), ", ".join(base)))
text = "\n".join(lines) + "\n"
with open(report, "w") as channel:
    channel.write(text)
print(text, end="")
if changed_base:
    raise SystemExit("base layers differ: " + ", ".join(changed_base))
