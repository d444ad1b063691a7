# ============================================================================
# layout_image.py
# Picture of a placed or routed block
# ============================================================================

# Called by make layout-image, with LEFS, DEF and PNG set.
# Cells are drawn as outlines, with the halos and the block pins.

import os

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEFS"].split()
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-color", "#3050a0")
view.min_hier_levels = 0
view.max_hier_levels = 1

# Outline, halos and block pins
shown = ("OUTLINE", "PLACEMENT_BLK", "Metal2.PIN", "Metal3.PIN")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name in shown
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(os.environ["PNG"], 1620, 1080)
