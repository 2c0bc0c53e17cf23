"""Picture of the routed layout from the GDS: met1 to met5 in the kit's colours."""

import sys

import klayout.lay as lay

gds, layers, picture = sys.argv[1:4]
metals = {(68, 20), (69, 20), (70, 20), (71, 20), (72, 20)}

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    node.visible = (node.source_layer, node.source_datatype) in metals
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1500, 1000)
