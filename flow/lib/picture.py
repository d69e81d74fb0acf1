# Placement picture from a DEF
import os
import re
import sys
import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_files import def_read, lef_sizes, save_picture  # noqa: E402

# Read cell sizes from the LEFs, then the die, the placed instances and the block pins from the DEF
sizes = lef_sizes(lefs)
text, units, die = def_read(def_file)
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"- \S+ (\S+)(?: \+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", components)
pins = text[text.index("\nPINS"):text.index("END PINS")]
pin_boxes = re.findall(r"\+ LAYER M[45] \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ \w+ \( (-?\d+) (-?\d+) \)", pins)

# Draw the cells, the macros, the die and the pins as boxes
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("placement")
layers = {name: layout.layer(pya.LayerInfo(number, 0, name))
          for number, name in enumerate(["DIE", "CELLS", "MACROS", "PINS"])}
top.shapes(layers["DIE"]).insert(pya.Box(*die))
for master, x, y, orient in placed:
    if master not in sizes:
        continue
    width, height = (round(value * units) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    layer = layers["MACROS"] if master.startswith("fake") else layers["CELLS"]
    top.shapes(layer).insert(pya.Box(int(x), int(y), int(x) + width, int(y) + height))
for x0, y0, x1, y1, x, y in pin_boxes:
    top.shapes(layers["PINS"]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)).moved(int(x), int(y)).enlarged(300))

# Colour the layers and save the picture
styles = {"DIE": (0x000000, 0xffffff, 1), "CELLS": (0x8fb3d9, 0xb7cde3, 0),
          "MACROS": (0x1f3a5f, 0x3d6a99, 0), "PINS": (0xc0392b, 0xc0392b, 0)}
save_picture(layout, styles, image, 1600, 840)
print("Saved", image, "with", len(placed), "instances")
