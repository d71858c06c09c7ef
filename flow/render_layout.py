# Picture of a level's GDS with the routing layers M3 to M7 (doc/images/*_gds.png)
import sys

import klayout.lay as lay

gds, lyp, out = sys.argv[1:4]

# Routing layers only: fill and wells would cover everything
shown = {(40, 0), (50, 0), (60, 0), (70, 0), (30, 0)}
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    it.next()
view.max_hier()
view.zoom_fit()
view.save_image(out, 1400, 380)
