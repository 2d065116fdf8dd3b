# Placed top picture

import pya

# Read the DEF with cell outlines, fences, the keep-out and pins
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regions = True
config.region_layer = "FENCES"
config.produce_placement_blockages = True
config.placement_blockage_layer = "KEEPOUT"
config.produce_special_routing = False
config.produce_routing = False
config.produce_via_geometry = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_lef_labels = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()

# Colour the outlines, fences and keep-out, and hide the rest
colours = {"OUTLINE": 0x3070c0, "FENCES": 0x30a050, "KEEPOUT": 0xd03030}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = properties.source_name if properties.source_name else properties.name
    colour = None
    for key, value in colours.items():
        if key in properties.source:
            colour = value
    if colour is None:
        properties.visible = False
    else:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 5 if "OUTLINE" not in properties.source else 1
    view.set_layer_properties(layer, properties)
    layer.next()

# Save at about 900 pixels across, without cell names
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.set_config("cell-box-visible", "true")
view.zoom_fit()
view.save_image(png, 900, 650)
print("image: wrote " + png)
