# Placed top picture

import pya

# Build a layout from the box list, one layer per kind of object
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("llr_top")
kinds = ["fence", "partition", "bank", "keepout", "cell", "pin", "die"]
layers = {kind: layout.layer(index + 1, 0, kind) for index, kind in enumerate(kinds)}
with open(boxes) as listing:
    for line in listing:
        kind, x0, y0, x1, y1 = line.split()
        top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))
layout.write(gds)

# Draw the fences hatched under the cells, the macros and keep-out filled
style = {
    "fence": (0x9fd89f, 5),
    "partition": (0x8fb4e0, 0),
    "bank": (0xc9a0dc, 0),
    "keepout": (0xe06060, 2),
    "cell": (0x404040, 0),
    "pin": (0xd08000, 0),
    "die": (0x000000, 1),
}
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

# Save at 900 pixels across
view.zoom_fit()
view.save_image(png, 900, 650)
print("image: wrote " + png)
