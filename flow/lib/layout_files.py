# Readers of LEF and DEF text for the layout pictures
import re


# Give each macro's size in um from the LEFs, a list of paths separated by spaces
def lef_sizes(lefs):
    sizes = {}
    for lef in lefs.split():
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Give a DEF's text, its database units per um and its die box
def def_read(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return text, units, die


# Save a picture of a layout whose layers are named after the keys of styles
# Each style is (frame colour, fill colour, dither pattern).
def save_picture(layout, styles, image, width, height):
    import pya

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    for layer in view.each_layer():
        name = layer.source.split(" ")[0]
        layer.frame_color, layer.fill_color, layer.dither_pattern = styles[name]
    view.zoom_fit()
    view.save_image(image, width, height)
