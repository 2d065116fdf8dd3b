# Placed partition picture

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = ["asap7_tech_1x_201209.lef", "fakeram_256x64.lef"]
lefs += ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")]

# Read the DEF with the macros' and cells' LEF shapes
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [platform + name for name in lefs]
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_obstructions = True
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
for key, value in (("background-color", "#ffffff"), ("text-visible", "false"), ("grid-visible", "false"),
                   ("cell-box-visible", "false"), ("ghost-cells-visible", "false")):
    view.set_config(key, value)
index = view.load_layout(os.environ["IMAGE_DEF"], options, False)
layout = view.cellview(index).layout()

# Show cell pins, macro bodies, partition pins and the outline only
styles = {"M1.PIN": (0x3060c0, 1), "M4.OBS": (0x20a040, 2), "M5.PIN": (0xe02020, 0), "OUTLINE": (0x000000, 1)}
view.clear_layers()
for layer in layout.layer_indexes():
    info = layout.get_info(layer)
    if info.name in styles:
        node = pya.LayerPropertiesNode()
        node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        node.fill_color, node.dither_pattern = styles[info.name]
        node.frame_color = node.fill_color
        node.width = 5 if info.name == "M5.PIN" else 1
        view.insert_layer(view.end_layers(), node)

# Save at 800 pixels across
view.max_hier()
view.zoom_fit()
box = layout.top_cell().bbox()
view.save_image(os.environ["IMAGE_FILE"], 800, int(800 * box.height() / box.width()))
print("image: wrote " + os.environ["IMAGE_FILE"])
