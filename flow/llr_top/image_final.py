# Picture of a routed layout from its GDS
# Shows the routing layers M3 to M9 over the die, 800 pixels across, so that
# the partitions, the banks, the keep-out and the power grid can be told apart.
# Arguments (klayout -rd): gds, png.

import pya

# ASAP7 GDS layers (drawing datatype 0), colour and stipple
styles = [
    (30, 0x70a0e0, 8, "M3"),
    (40, 0x60c060, 8, "M4"),
    (50, 0xe0a040, 8, "M5"),
    (60, 0xc060c0, 8, "M6"),
    (70, 0x40b0b0, 8, "M7"),
    (80, 0x808080, 9, "M8"),
    (90, 0x404040, 9, "M9"),
]

view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("text-visible", "false"), ("grid-visible", "false"),
                   ("cell-box-visible", "false"), ("ghost-cells-visible", "false")):
    view.set_config(key, value)
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
view.clear_layers()
found = 0
for number, colour, stipple, name in styles:
    layer = layout.find_layer(number, 0)
    if layer is None:
        continue
    found += 1
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    view.insert_layer(view.end_layers(), node)
if found == 0:
    raise SystemExit("image_final: no routing layer M3 to M9 in " + gds)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().bbox()
view.save_image(png, 800, int(800 * box.height() / box.width()))
print("image_final: wrote %s with %d layers" % (png, found))
