import os
import pya

kit_gds = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
TOP = "antenna_bad"
WIRE_LENGTH = 400.0  # um of Metal2, a ratio near 500 on an inv_1 input
MARGIN_LENGTH = 169.0  # um of Metal2, a ratio between 200 and 220
BLOCK_EDGE = 20.0  # um of the wire inside the block

# CELLS
kit = pya.Layout()
kit.read(kit_gds)
layout = pya.Layout()
layout.dbu = kit.dbu
top = layout.create_cell(TOP)
masters = {}
for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
    masters[name] = layout.create_cell(name)
    masters[name].copy_tree(kit.cell(name))

metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)


def place(name, x, y, parent=top):
    child = masters[name] if name in masters else layout.cell(name)
    parent.insert(pya.CellInstArray(child.cell_index(), pya.Trans(pya.Point(round(x / layout.dbu),
                                                                            round(y / layout.dbu)))))


def box(layer, left, bottom, right, top_edge, parent=top):
    parent.shapes(layer).insert(pya.DBox(left, bottom, right, top_edge))


def cut(layer, x, y, parent=top):
    box(layer, x - 0.095, y - 0.095, x + 0.095, y + 0.095, parent)


# Metal2 up from the input pin A of an inv_1 placed at (x, 0)
def input_wire(x, length, parent=top):
    cut(via1, x + 0.4675, 1.685, parent)
    box(metal2, x + 0.3175, 1.535, x + 0.6175, 1.535 + length, parent)


# Metal3 from the top of a wire at x to the output Y of an inv_1 beside it
def driver_on_metal3(x, top_end):
    place("sg13g2_inv_1", x + 5, top_end)
    cut(via2, x + 0.4675, top_end - 0.2)
    box(metal3, x + 0.3175, top_end - 0.35, x + 6.12, top_end - 0.05)
    cut(via2, x + 5.97, top_end - 0.2)
    box(metal2, x + 5.82, top_end - 0.35, x + 6.12, top_end + 2.04)
    cut(via1, x + 5.97, top_end + 1.89)


# OPEN INPUT
# A long Metal2 wire on a gate with no diffusion anywhere on its net.
place("sg13g2_inv_1", 0, 0)
input_wire(0, WIRE_LENGTH)

# DRIVER JOINED ON METAL3
# The driving inverter's output reaches the wire only through Metal3, so the
# kit's deck counts it as a diode for every layer and passes the net.
place("sg13g2_inv_1", 20, 0)
input_wire(20, WIRE_LENGTH)
driver_on_metal3(20, 1.535 + WIRE_LENGTH)

# DIODE ON METAL2
# The same wire with an antennanp diode on it, which passes.
place("sg13g2_inv_1", 40, 0)
input_wire(40, WIRE_LENGTH)
place("sg13g2_antennanp", 43, 0)
box(metal2, 40.3175, 1.535, 43.83, 2.53)
cut(via1, 43.68, 2.38)

# RATIO WITHIN THE MARGIN
# A shorter wire, over the limit of 200 but within the 220 that may stand.
place("sg13g2_inv_1", 60, 0)
input_wire(60, MARGIN_LENGTH)

# HARDENED BLOCK
# A block placed twice. The input at its edge gets its long wire and its
# driver at the top, as a partition input does. The other input has its long
# wire inside the block, and the deck reports it in the block's cell.
block = layout.create_cell("antenna_block")
place("sg13g2_inv_1", 0, 0, block)
input_wire(0, BLOCK_EDGE, block)
place("sg13g2_inv_1", 5, 0, block)
input_wire(5, WIRE_LENGTH, block)
for x in (80, 100):
    place("antenna_block", x, 0)
    box(metal2, x + 0.3175, BLOCK_EDGE, x + 0.6175, 1.535 + WIRE_LENGTH)
    driver_on_metal3(x, 1.535 + WIRE_LENGTH)

layout.write(output)
print("wrote %s: cell %s" % (output, TOP))
