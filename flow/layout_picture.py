"""Picture of the routed block from its GDS, on the layers given (default: signal metals M2 to M7,
so that the wiring shows through the grid) and at the size given (default 1600 x 1250)."""

import sys

import klayout.lay as lay

gds, layer_properties, picture = sys.argv[1:4]
shown = set(sys.argv[4].split(",")) if len(sys.argv) > 4 else {"20/0", "30/0", "40/0", "50/0", "60/0", "70/0"}
width, height = (int(size) for size in sys.argv[5].split("x")) if len(sys.argv) > 5 else (1600, 1250)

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
view.save_image(picture, width, height)
