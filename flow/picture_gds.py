"""Picture of the routed layout from the GDS, in the kit's layer colours."""

import sys

import klayout.lay as lay

gds, layers, picture = sys.argv[1:4]

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1500, 1000)
