# Routed layout picture with the ECO's cells marked
import pya

# Read the streamed layout and the ECO's cell list
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
boxes = []
with open(cells_file) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        boxes.append([float(value) for value in fields[2:6]])

# Show the signal layers pale, so that the marks stand out
colours = {20: 0xb7c9dc, 30: 0xb9e3c9, 40: 0xeab9b3, 50: 0xd5bfe0, 60: 0xf0d9b5, 70: 0xb3e0d8}
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
for number, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

# Mark each new cell with a square of 3 um, far larger than the cell, so that it shows at this scale
marks = layout.layer(pya.LayerInfo(1001, 0, "ECO"))
for x_min, y_min, x_max, y_max in boxes:
    x = (x_min + x_max) / 2
    y = (y_min + y_max) / 2
    top.shapes(marks).insert(pya.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
properties = pya.LayerPropertiesNode()
properties.source = "1001/0"
properties.frame_color = 0xd00000
properties.fill_color = 0xd00000
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)

# Outline the die
outline = layout.layer(pya.LayerInfo(1000, 0, "DIE"))
top.shapes(outline).insert(top.bbox())
properties = pya.LayerPropertiesNode()
properties.source = "1000/0"
properties.frame_color = 0x000000
properties.dither_pattern = 1
view.insert_layer(view.end_layers(), properties)

# Save the picture
view.zoom_fit()
view.save_image(image, 960, 504)
print("Saved", image, "from", gds_file, "with", len(boxes), "cells marked")
