# Routed layout picture from a GDS
import pya

# Read the streamed layout
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()

# Give each routing layer its colour and hide the rest
# GDS layers 20 to 70 are M2 to M7, the signal layers of the block.
colours = {20: 0x3d6a99, 30: 0x27ae60, 40: 0xc0392b, 50: 0x8e44ad, 60: 0xd68910, 70: 0x17a589}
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
view.save_image(image, 1600, 840)
print("Saved", image, "from", gds_file)
