import pya

# Draws the routed layout from its GDS: the metal stack with the kit's layer numbers, one
# colour a layer, and the cell outlines in grey.
LAYERS = [
    ("prBoundary", 235, 4, 0xd0d0d0),
    ("met1", 68, 20, 0x1f77b4),
    ("met2", 69, 20, 0xd62728),
    ("met3", 70, 20, 0x2ca02c),
    ("met4", 71, 20, 0x9467bd),
]

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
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
size = int(width)
view.save_image(png_file, size, size)
