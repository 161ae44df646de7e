import os

import pya

GROUP_COLOURS = [0xd62728, 0x1f77b4, 0x2ca02c, 0xff7f0e, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]
LOGIC_COLOUR = 0xb0b0b0
PHYSICAL_COLOUR = 0xe8e8e8

# CELLS BY GROUP
# groups is "name=prefix,prefix name=prefix", matched against instance names. Other cells are
# grey, taps and end caps light grey.
prefixes = []
for entry in groups.split():
    group, patterns = entry.split("=")
    prefixes += [(pattern, group) for pattern in patterns.split(",")]
colours = {group: GROUP_COLOURS[index % len(GROUP_COLOURS)]
           for index, group in enumerate(dict.fromkeys(group for _, group in prefixes))}
colours["other"] = LOGIC_COLOUR
colours["physical"] = PHYSICAL_COLOUR

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {group: layout.layer(index, 0) for index, group in enumerate(colours)}
with open(cell_file) as stream:
    die = [float(value) for value in stream.readline().split()]
    for line in stream:
        name, master, x0, y0, x1, y1 = line.split()
        name = name.replace("\\", "")
        if "tapvpwrvgnd" in master or "decap" in master or "fill" in master:
            group = "physical"
        else:
            group = next((group for pattern, group in prefixes if name.startswith(pattern)), "other")
        top.shapes(layers[group]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
outline = layout.layer(1000, 0)
top.shapes(outline).insert(pya.DBox(0, 0, *die))

# RENDERING
view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for group, layer in list(layers.items()) + [("outline", outline)]:
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = colours.get(group, 0x000000)
    properties.frame_color = colours.get(group, 0x000000)
    properties.dither_pattern = 1 if group == "outline" else 0
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(width))
print("picture:", ", ".join(f"{group} #{colour:06x}" for group, colour in colours.items()))
