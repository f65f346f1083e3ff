"""Draw a small PNG of the merged GDS with the kit's layer colours."""
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]
tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, 0)
view.load_layer_props(os.path.join(tech, "sg13g2.lyp"))

# Show the macros and the routing above the cells, not the rails and
# device layers that would cover them.
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (189, 4)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 510)
print(f"layout_picture: {png_file}")
