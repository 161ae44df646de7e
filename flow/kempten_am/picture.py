import os

import pya

# Upper metals only, so that the macros, the straps and the bank block read at die scale.
LAYERS = [
    ("met2", 69, 20, 0x4a90d9),
    ("met3", 70, 20, 0x2ca02c),
    ("met4", 71, 20, 0xff7f0e),
    ("met5", 72, 20, 0x9467bd),
    ("outline", 235, 4, 0x808080),
]

view = pya.LayoutView()
view.load_layout(os.path.abspath(gds), False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for name, layer, datatype, colour in LAYERS:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1800, 1000)
print(f"wrote {out}")
