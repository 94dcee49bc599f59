import os
import re
import struct
import zlib
import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
lefs = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
] + [os.path.abspath(lef) for lef in extra_lefs.split()]
routing_layers = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
tiles_across = 60

# Heat colours from light to dark, then red for overflow.
shades = [0xffe08a, 0xffb347, 0xf0742a, 0xc0401a]
overflow_color = 0xe00000

# LOAD
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_inst_names = True
config.inst_property_name = 1
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_lef_pins = False
config.produce_pins = False
config.produce_routing = heat == "wires"

view = pya.LayoutView()
view.load_layout(os.path.abspath(def_file), options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell
dbu = layout.dbu
die = top.bbox()

# MACROS
# Each macro gets a frame and a short label from its instance name.
labels = [
    (r"g_slice\\?\[(\d)\\?\]", "history {}"),
    (r"g_half\\?\[(\d)\\?\]", "kernel {}"),
    (r"u_phase(\d)", "partition {}"),
]
frame_layer = layout.layer(pya.LayerInfo(1001, 0, "macro"))
text_layer = layout.layer(pya.LayerInfo(1002, 0, "label"))
for instance in top.each_inst():
    cell = instance.cell
    if not (cell.name.startswith("RM_IHPSG13_") or cell.name == "ftic_phase"):
        continue
    box = instance.bbox()
    top.shapes(frame_layer).insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2,
                                             pya.Point(box.right, box.bottom), box.p1],
                                            int(die.width() / int(width) * 2)))
    name = str(instance.property(1) or cell.name)
    label = cell.name
    for pattern, text in labels:
        match = re.search(pattern, name)
        if match:
            label = text.format(match.group(1))
    size = min(box.height() / 6, box.width() / len(label) * 1.2)
    top.shapes(text_layer).insert(pya.Text(label, pya.Trans(box.center()), size, 0))

# DENSITY
# Fill cells and macros are emptied first, so that the rows show the real
# cells and a macro shows only its frame. So is the die's own outline. The
# routed picture shows the share of each tile that signal wires cover,
# summed over the routing layers. The congestion map shows the global
# route's usage against capacity in each gcell, the worse of the horizontal
# and vertical layers.
for cell in layout.each_cell():
    if cell.name.startswith(("sg13g2_fill_", "RM_IHPSG13_", "ftic_phase")) and cell.cell_index() != top.cell_index():
        cell.clear()
outline = next(info for info in layout.layer_infos() if info.name == "OUTLINE")
top.shapes(layout.layer(outline)).clear()
heat_layers = [layout.layer(pya.LayerInfo(1010 + level, 0, "heat%d" % level)) for level in range(len(shades) + 1)]
legend = "cells and macros"
if heat not in ("wires", "none"):
    cells = {}
    with open(heat) as report:
        for line in report:
            name, x, y, capacity, usage = line.strip().split(",")
            direction = "h" if name in ("Metal3", "Metal5") else "v"
            entry = cells.setdefault((int(x), int(y)), {"h": [0.0, 0.0], "v": [0.0, 0.0]})
            entry[direction][0] += float(capacity)
            entry[direction][1] += float(usage)
    if not cells:
        raise SystemExit("no gcells in " + heat)
    xs = sorted({x for x, y in cells})
    ys = sorted({y for x, y in cells})
    step_x = xs[1] - xs[0]
    step_y = ys[1] - ys[0]
    for (x, y), entry in cells.items():
        ratios = [usage / capacity if capacity else (2.0 if usage else 0.0) for capacity, usage in entry.values()]
        ratio = max(ratios)
        if ratio < 0.5:
            continue
        level = len(shades) if ratio > 1.0 else min(len(shades) - 1, int((ratio - 0.5) / 0.125))
        box = pya.Box(int(x / (1000 * dbu)), int(y / (1000 * dbu)),
                      int((x + step_x) / (1000 * dbu)), int((y + step_y) / (1000 * dbu)))
        top.shapes(heat_layers[level]).insert(box)
    legend = "gcell usage: 50, 62, 75, 88 % and overflow"
elif heat == "wires":
    tile = die.width() // tiles_across
    columns = die.width() // tile + 1
    rows = die.height() // tile + 1
    cover = [[0.0] * columns for row in range(rows)]
    for layer_info in layout.layer_infos():
        if layer_info.name not in routing_layers:
            continue
        for shape in top.shapes(layout.layer(layer_info)).each():
            box = shape.bbox()
            for row in range(max(0, (box.bottom - die.bottom) // tile), min(rows, (box.top - die.bottom) // tile + 1)):
                for column in range(max(0, (box.left - die.left) // tile), min(columns, (box.right - die.left) // tile + 1)):
                    part = box & pya.Box(die.left + column * tile, die.bottom + row * tile,
                                         die.left + (column + 1) * tile, die.bottom + (row + 1) * tile)
                    if not part.empty():
                        cover[row][column] += part.area()
        top.shapes(layout.layer(layer_info)).clear()
    share = [[value / (tile * tile) for value in line] for line in cover]
    highest = max(max(line) for line in share)
    if highest <= 0:
        raise SystemExit("no signal wires in " + def_file)
    for row in range(rows):
        for column in range(columns):
            level = int(share[row][column] / highest * len(shades))
            if level == 0:
                continue
            box = pya.Box(die.left + column * tile, die.bottom + row * tile,
                          die.left + (column + 1) * tile, die.bottom + (row + 1) * tile) & die
            top.shapes(heat_layers[min(level, len(shades)) - 1]).insert(box)
    legend = "wire cover by tile, in quarters of the densest (%.0f%% of one layer)" % (highest * 100)

# SPARE CELLS
# Spare cells are filled in red over their own outlines. Each cluster gets a
# red frame and its number, the frame grown to at least 16 pixels so that
# every cluster shows at full-die scale.
spare_color = 0xd01010
if globals().get("spares", "0") not in ("", "0"):
    pixel = die.width() / int(width)
    cell_layer = layout.layer(pya.LayerInfo(1003, 0, "spare"))
    frame_layer = layout.layer(pya.LayerInfo(1004, 0, "spare_frame"))
    number_layer = layout.layer(pya.LayerInfo(1005, 0, "spare_number"))
    clusters = {}
    for instance in top.each_inst():
        match = re.match(r"spare_(\d+)_", str(instance.property(1) or ""))
        if match:
            top.shapes(cell_layer).insert(instance.bbox())
            clusters[match.group(1)] = clusters.get(match.group(1), pya.Box()) + instance.bbox()
    if not clusters:
        raise SystemExit("no spare cells in " + def_file)
    for number, box in sorted(clusters.items()):
        grow_x = max(0, int(16 * pixel - box.width()) // 2)
        grow_y = max(0, int(16 * pixel - box.height()) // 2)
        frame = box.enlarged(grow_x, grow_y)
        top.shapes(frame_layer).insert(pya.Path([frame.p1, pya.Point(frame.left, frame.top), frame.p2,
                                                 pya.Point(frame.right, frame.bottom), frame.p1], int(2 * pixel)))
        label_y = frame.top + int(9 * pixel)
        if label_y + 6 * pixel > die.top:
            label_y = frame.bottom - int(9 * pixel)
        label = pya.Text(number, pya.Trans(pya.Point(frame.center().x, label_y)), 12 * pixel, 0)
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(number_layer).insert(label)
    legend += "; %d spare clusters in red, each framed with its number" % len(clusters)

# MARKED CELLS
# The cells that a metal-only ECO rewired, listed one a line in a file, are
# filled in blue and framed, the frame grown to at least 12 pixels.
marked_color = 0x1040d0
marked_file = globals().get("marked", "")
if marked_file:
    pixel = die.width() / int(width)
    names = {line.split()[0].replace("\\", "") for line in open(marked_file) if line.strip()}
    fill_layer = layout.layer(pya.LayerInfo(1006, 0, "marked"))
    mark_layer = layout.layer(pya.LayerInfo(1007, 0, "marked_frame"))
    found = set()
    for instance in top.each_inst():
        name = str(instance.property(1) or "").replace("\\", "")
        if name in names:
            found.add(name)
            box = instance.bbox()
            top.shapes(fill_layer).insert(box)
            frame = box.enlarged(max(0, int(12 * pixel - box.width()) // 2), max(0, int(12 * pixel - box.height()) // 2))
            top.shapes(mark_layer).insert(pya.Path([frame.p1, pya.Point(frame.left, frame.top), frame.p2,
                                                    pya.Point(frame.right, frame.bottom), frame.p1], int(2 * pixel)))
    if found != names:
        raise SystemExit("marked cells missing from %s: %s" % (def_file, ", ".join(sorted(names - found))))
    legend += "; %d cells of the ECO framed in blue" % len(found)

# STYLE
# Cells are filled in light grey, and macro frames and labels come last.
# Wire cover is half-toned, so that the cells show through it.
view.clear_layers()
tone = 2 if heat == "wires" else 0
styles = [("%d/%d@1" % (outline.layer, outline.datatype), 0xd0d0d0, 0xb8b8b8, 0, 0)]
styles += [("%d/0@1" % (1010 + level), color, color, tone, 0) for level, color in enumerate(shades)]
styles += [("%d/0@1" % (1010 + len(shades)), overflow_color, overflow_color, 0, 0)]
styles += [("1003/0@1", spare_color, spare_color, 0, 0), ("1004/0@1", spare_color, spare_color, 0, 1),
           ("1005/0@1", spare_color, spare_color, 1, 0)]
styles += [("1006/0@1", marked_color, marked_color, 0, 0), ("1007/0@1", marked_color, marked_color, 0, 1)]
styles += [("1001/0@1", 0x202020, 0x202020, 0, 1), ("1002/0@1", 0x202020, 0x202020, 1, 0)]
for source, fill, frame, dither, line in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = line
    view.insert_layer(view.end_layers(), node)
view.max_hier_levels = 2
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drop-small-cells", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "0.1")
view.set_config("text-font", "1")
view.zoom_fit()

height = max(1, int(int(width) * die.height() / die.width()))
view.save_image(png_file, int(width), height)

# The image says which script made it, and what the colours mean, in a text
# chunk after the header.
with open(png_file, "rb") as image:
    data = image.read()
text = ("Comment\x00Generated by flow/layout_image.py from %s; %s" % (os.path.basename(def_file), legend)).encode()
chunk = struct.pack(">I", len(text)) + b"tEXt" + text + struct.pack(">I", zlib.crc32(b"tEXt" + text) & 0xFFFFFFFF)
header_end = 8 + 25
with open(png_file, "wb") as image:
    image.write(data[:header_end] + chunk + data[header_end:])
