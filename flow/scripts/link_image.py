"""Picture of the routed link from its GDS, routing layers only (make link-image)."""

import re
import sys

import klayout.lay as lay

gds, layer_properties, image = sys.argv[1:4]
size = int(sys.argv[4]) if len(sys.argv) > 4 else 2400

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)

# Routing M2 to M6 drawn solid, one colour a layer; wells, cells, pins, labels and fill hidden
colours = {"M2": 0x3060E0, "M3": 0xD03030, "M4": 0x30A040, "M5": 0xE09020, "M6": 0x8040C0}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    routing = re.search(r"\b(M[2-6]) drawing$", properties.name)
    properties.visible = routing is not None
    if routing:
        properties.dither_pattern = 0
        properties.fill_color = colours[routing.group(1)]
        properties.frame_color = colours[routing.group(1)]
        properties.transparent = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.max_hier()
view.zoom_fit()
view.save_image(image, size, size)
print(f"link image: {image}")
