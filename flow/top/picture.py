import os

import klayout.lay as lay

# Only the stop outlines and the top's own wires on M3 to M5 are drawn, each
# in a plain colour, so that the floorplan reads at a small size: hops in a
# row on M4, U-turns and agent pins on M3 and M5.
LAYERS = [("235/0", 0xd8d8d8), ("30/0", 0x9050c0), ("40/0", 0x2e8b57), ("50/0", 0x1f4fbf)]
WIDTH = 1200

view = lay.LayoutView()
view.load_layout(os.environ["INPUT_GDS"], True)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

view.clear_layers()
for source, colour in LAYERS:
    node = lay.LayerPropertiesNode()
    node.source = source + "@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
view.save_image(os.environ["OUTPUT_PNG"], WIDTH, int(WIDTH * box.height() / box.width()))
