# Placed top picture

import pya

# Choose the kinds of boxes and their colours
# The whole top is the default; scheme=packer draws the packer fence's
# close-up, with the staging slots coloured by beat and the clock cells dark
# over them, scheme=carrier the final partition, and scheme=combiner the
# combiner's part of the east fence with the cells of the functional ECO.
scheme = globals().get("scheme", "top")
if scheme == "top":
    kinds = ["fence", "partition", "bank", "keepout", "cell", "pin", "die"]
    style = {
        "fence": (0x9fd89f, 5),
        "partition": (0x8fb4e0, 0),
        "bank": (0xc9a0dc, 0),
        "keepout": (0xe06060, 2),
        "cell": (0x404040, 0),
        "pin": (0xd08000, 0),
        "die": (0x000000, 1),
    }
    size = (900, 650)
elif scheme == "packer":
    beat_colours = [0xe6194b, 0xf58231, 0xffe119, 0x3cb44b, 0x42d4f4, 0x4363d8, 0x911eb4, 0xf032e6]
    kinds = ["frame", "cell", "write", "clock", "gate"] + ["beat%d" % beat for beat in range(8)]
    style = {"frame": (0x000000, 1), "cell": (0xc8c8c8, 0), "write": (0x808000, 0),
             "clock": (0x000000, 0), "gate": (0x000000, 0)}
    for beat, colour in enumerate(beat_colours):
        style["beat%d" % beat] = (colour, 0)
    size = (700, 580)
elif scheme == "carrier":
    kinds = ["cell", "lane", "memory", "pin", "die"]
    style = {
        "cell": (0xc0c0c0, 0),
        "lane": (0x2a8a4a, 0),
        "memory": (0xc9a0dc, 0),
        "pin": (0xd02020, 0),
        "die": (0x000000, 1),
    }
    size = (870, 620)
elif scheme == "combiner":
    kinds = ["frame", "cell", "combiner", "queue", "clock", "new"]
    style = {
        "frame": (0x000000, 1),
        "cell": (0xd0d0d0, 0),
        "combiner": (0x8fb4e0, 0),
        "queue": (0x9fd89f, 0),
        "clock": (0x404040, 0),
        "new": (0xe02020, 0),
    }
    size = (760, 600)
else:
    raise RuntimeError("image: unknown scheme " + scheme)

# Build a layout from the box list, one layer per kind of object
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("llr_top")
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(kinds)}
with open(boxes) as listing:
    for line in listing:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))
layout.write(gds)

# Draw each kind in its colour
view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    for index, name in enumerate(kinds):
        if properties.source_layer == index + 1:
            colour, pattern = style[name]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()

# Save the picture
view.zoom_fit()
view.save_image(png, size[0], size[1])
print("image: wrote " + png)
