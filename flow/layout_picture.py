"""Picture of the routed block from its GDS: signal metals M2 to M7 only, so that the wiring
shows through the grid."""

import sys

import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]
shown = {"20/0", "30/0", "40/0", "50/0", "60/0", "70/0"}

view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    source = properties.source.split("@")[0].strip()
    properties.visible = source in shown
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(picture, 1600, 1250)
