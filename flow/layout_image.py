# ============================================================================
# layout_image.py
# Picture of a placed or routed block
# ============================================================================

# Called by make layout-image, with LEFS, DEF and PNG set.
# Cells are drawn as outlines, with the halos and the block pins.
# CONGESTION may name a congestion report of the global router, whose
# overflowing gcells are then drawn in red.

import os
import re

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

# Overflowing gcells. The router writes its report only when some overflow.
report = os.environ.get("CONGESTION", "")
if report and not os.path.exists(report):
    print(f"No congestion report {report}, so no gcell overflows")
elif report:
    cellview = view.active_cellview()
    layout = cellview.layout()
    marker = layout.layer(pya.LayerInfo(1000, 0, "CONGESTION"))
    pattern = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    count = 0
    with open(report) as text:
        for match in pattern.finditer(text.read()):
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            # Grown by 5 um so that a single gcell shows at this scale
            box = pya.DBox(x0 - 5, y0 - 5, x1 + 5, y1 + 5)
            cellview.cell.shapes(marker).insert(box)
            count += 1
    properties = pya.LayerPropertiesNode()
    properties.source = "1000/0@1"
    properties.fill_color = 0xff0000
    properties.frame_color = 0xff0000
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    print(f"{count} overflowing gcells from {report}")

view.zoom_fit()
view.save_image(os.environ["PNG"], 1620, 1080)
