# Floorplan picture from a placed DEF: outline, regions, fences, macros and pin sides
#
# Run with klayout -zz -rd def_file=DEF -rd lefs="LEF ..." -rd image=PNG -r floorplan_picture.py.
# Cells and wires are left out, so that the macros, the regions and the pins stay readable. The
# regions are those of the placement report (south band, west strip, store row, north band, east
# region), the fences are the DEF's REGIONS, and each pin is drawn in the colour of its edge's port group.
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import def_read, lef_sizes, save_picture  # noqa: E402


def fail(message):
    print(f"floorplan_picture: {message}")
    sys.exit(1)


# Read macro sizes from the LEFs, then the die, the rows, the macros, the fences and the pins from the DEF
sizes = lef_sizes(lefs)
text, units, die = def_read(def_file)
rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)
if not rows:
    fail(f"no rows in {def_file}")
core = [min(int(x) for x, _, _, _ in rows), min(int(y) for _, y, _, _ in rows),
        max(int(x) + int(count) * int(step) for x, _, count, step in rows),
        max(int(y) for _, y, _, _ in rows)]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
macros = []
for name, master, x, y, orient in re.findall(
        r"- (\S+) (fake\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components):
    if master not in sizes:
        fail(f"no LEF size of {master}")
    width, height = (round(value * units) for value in sizes[master])
    macros.append((master, int(x), int(y), int(x) + width, int(y) + height))
if not macros:
    fail(f"no macros in {def_file}")
core[3] = max(core[3], max(box[4] for box in macros))
fences = []
if "\nREGIONS" in text:
    block = text[text.index("\nREGIONS"):text.index("END REGIONS")]
    fences = [tuple(int(value) for value in box) for box in
              re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)]
pins = text[text.index("\nPINS"):text.index("END PINS")]
pin_boxes = re.findall(r"- (\S+) .*?\+ LAYER M[45] \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ \w+ \( (-?\d+) (-?\d+) \)",
                       pins, re.S)
if not pin_boxes:
    fail(f"no pins in {def_file}")

# Take the regions of the placement report from the macros
banks = [box for box in macros if box[0] == "fakeram_256x128"]
regfiles = [box for box in macros if box[0] == "fakeregfile_128x64"]
row_west = min(box[1] for box in banks)
row_east = max(box[3] for box in banks)
row_south = min(box[2] for box in banks)
row_north = max(box[4] for box in banks)
lookahead_west = min(box[1] for box in regfiles)
west, south, east, north = core
regions = {
    "SOUTH": (west, south, east, row_south),
    "WEST": (west, row_south, row_west, north),
    "NORTH": (row_west, row_north, lookahead_west, north),
    "EAST": (row_east, row_south, east, north),
}

# Draw every layer as boxes
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("floorplan")
styles = {
    "DIE": (0x000000, 0xffffff, 1),
    "SOUTH": (0xd9c27a, 0xf3e6b3, 0),
    "WEST": (0x8cbf8c, 0xcfe8cf, 0),
    "NORTH": (0x8fb3d9, 0xcfe0f2, 0),
    "EAST": (0xb39ddb, 0xe3dbf3, 0),
    "MACROS": (0x1f3a5f, 0x3d6a99, 0),
    "FENCES": (0xd35400, 0xe67e22, 0),
    "PINS_NORTH": (0xc0392b, 0xc0392b, 0),
    "PINS_SOUTH": (0x117a65, 0x117a65, 0),
    "PINS_EAST": (0x7d3c98, 0x7d3c98, 0),
    "PINS_WEST": (0x2c3e50, 0x2c3e50, 0),
}
layers = {name: layout.layer(pya.LayerInfo(number, 0, name)) for number, name in enumerate(styles)}
top.shapes(layers["DIE"]).insert(pya.Box(*die))
for name, box in regions.items():
    top.shapes(layers[name]).insert(pya.Box(*box))
for _, x0, y0, x1, y1 in macros:
    top.shapes(layers["MACROS"]).insert(pya.Box(x0, y0, x1, y1))
for box in fences:
    top.shapes(layers["FENCES"]).insert(pya.Box(*box))
for name, x0, y0, x1, y1, x, y in pin_boxes:
    if name.startswith("m_axi_"):
        layer = "PINS_NORTH"
    elif re.match(r"fp\d_", name):
        layer = "PINS_SOUTH"
    elif name.startswith("ren_"):
        layer = "PINS_EAST"
    else:
        layer = "PINS_WEST"
    top.shapes(layers[layer]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)).moved(int(x), int(y)).enlarged(400))

# Colour the layers and save the picture
save_picture(layout, styles, image, 960, 500)
print(f"Saved {image}: {len(macros)} macros, {len(fences)} fences, {len(pin_boxes)} pins")
