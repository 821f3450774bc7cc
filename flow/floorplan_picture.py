"""Small picture of the placed block: cell density, banks, spare groups, block pins by edge and the M8/M9 grid.

Run under OpenROAD's Python: openroad -python -no_init flow/floorplan_picture.py LAYOUT.def PICTURE.png
with TECH_LEF, CELL_LEFS and MACRO_LEFS set as for the flow. Straps are drawn at their true width,
blended over the cells, so that the density and the grid both stay readable.
"""

import os
import struct
import sys
import zlib

import numpy
import odb

layout_def, picture = sys.argv[1:3]
width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 820

database = odb.dbDatabase.create()
odb.read_lef(database, os.environ["TECH_LEF"])
for lef in (os.environ["CELL_LEFS"] + " " + os.environ["MACRO_LEFS"]).split():
    odb.read_lef(database, lef)
odb.read_def(database.getTech(), layout_def)
block = database.getChip().getBlock()

die = block.getDieArea()
scale = width_px / die.dx()
height_px = int(round(die.dy() * scale))


def pixels(box):
    """Column and row spans of a box, with rows counted from the top edge."""
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = int((die.yMax() - box.yMax()) * scale)
    bottom = max(top + 1, int((die.yMax() - box.yMin()) * scale))
    return slice(max(top, 0), min(bottom, height_px)), slice(max(left, 0), min(right, width_px))


# Cell density per pixel
density = numpy.zeros((height_px, width_px))
banks = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        banks.append(inst.getBBox())
        continue
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    box = inst.getBBox()
    rows, columns = pixels(box)
    cells = max(1, (rows.stop - rows.start) * (columns.stop - columns.start))
    density[rows, columns] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) * scale * scale / cells

# Averaged over about a micron, so that rows read as density rather than stripes
span = max(1, int(round(1.0 * block.getDefUnits() * scale)))
kernel = numpy.ones(2 * span + 1) / (2 * span + 1)
for axis in (0, 1):
    density = numpy.apply_along_axis(lambda line: numpy.convolve(line, kernel, mode="same"), axis, density)
density = numpy.clip(density, 0.0, 1.0)

white = numpy.array([255.0, 255.0, 255.0])
cell_colour = numpy.array([70.0, 110.0, 170.0])
image = white * (1 - density[..., None]) + cell_colour * density[..., None]

# Banks
for box in banks:
    image[pixels(box)] = (60, 60, 60)

# Grid straps, blended; stack pads left out
strap_colours = {"M8": (numpy.array([40.0, 150.0, 60.0]), 0.5), "M9": (numpy.array([200.0, 40.0, 40.0]), 0.2)}
for net in block.getNets():
    if not net.isSpecial():
        continue
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() not in strap_colours:
                continue
            if max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) < 2 * block.getDefUnits():
                continue
            colour, alpha = strap_colours[box.getTechLayer().getName()]
            # A strap narrower than a pixel is blended by the share of the pixel it covers
            narrow = min(box.xMax() - box.xMin(), box.yMax() - box.yMin()) * scale
            alpha = alpha * min(1.0, narrow)
            region = pixels(box)
            image[region] = image[region] * (1 - alpha) + colour * alpha

# Spare groups, a yellow square with a black rim at the centre of each group's cells
groups = {}
for inst in block.getInsts():
    name = inst.getName()
    if name.startswith("spare_"):
        box = inst.getBBox()
        group = "_".join(name.split("_")[:3])
        groups.setdefault(group, []).append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
spare_marker = max(3, width_px // 160)
for places in groups.values():
    x = sum(place[0] for place in places) / len(places) - die.xMin()
    y = sum(place[1] for place in places) / len(places) - die.yMin()
    column = int(x * scale)
    row = int((die.dy() - y) * scale)
    image[max(row - spare_marker, 0):row + spare_marker, max(column - spare_marker, 0):column + spare_marker] = (0, 0, 0)
    image[max(row - spare_marker + 1, 0):row + spare_marker - 1,
          max(column - spare_marker + 1, 0):column + spare_marker - 1] = (250, 210, 0)

# Block pins, marked by edge
edge_colours = {"north": (120, 30, 150), "east": (230, 110, 0), "south": (20, 100, 200), "west": (0, 130, 130)}
marker = max(2, width_px // 200)
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x = (box.xMin() + box.xMax()) / 2 - die.xMin()
            y = (box.yMin() + box.yMax()) / 2 - die.yMin()
            distances = {"north": die.dy() - y, "south": y, "east": die.dx() - x, "west": x}
            edge = min(distances, key=distances.get)
            column = int(x * scale)
            row = int((die.dy() - y) * scale)
            image[max(row - marker, 0):row + marker, max(column - marker, 0):column + marker] = edge_colours[edge]

# Die outline
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)

# PNG, written directly so that no imaging package is needed
raw = b"".join(b"\x00" + row.tobytes() for row in image.round().astype(numpy.uint8))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))
print(f"{picture}: {width_px} x {height_px} pixels, {len(banks)} banks")
