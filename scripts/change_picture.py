import os

import pya

# Kit layer, datatype and colour of each compared layer
LAYERS = {
    "li1": (67, 20, 0x8c564b),
    "met1": (68, 20, 0x1f77b4),
    "met2": (69, 20, 0xd62728),
    "met3": (70, 20, 0x2ca02c),
    "met4": (71, 20, 0xff7f0e),
    "met5": (72, 20, 0x9467bd),
}

# OPTIONS
# before and after name two streams of one block, png the picture, box the window in um
# (x0,y0,x1,y1) and size the image in pixels. Only the shapes that differ are drawn, over the
# after stream's outline of the window.
names = globals().get("layers", "li1 met1 met2 met3 met4 met5").split()
picture_width, picture_height = (int(value) for value in globals().get("size", "1200x800").split("x"))
window = pya.DBox(*(float(value) for value in box.split(",")))


def flat_region(layout, name):
    layer, datatype, _ = LAYERS[name]
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    area = window.to_itype(layout.dbu)
    iterator = pya.RecursiveShapeIterator(layout, layout.top_cell(), index, area, False)
    return pya.Region(iterator) & pya.Region(area)


first = pya.Layout()
first.read(before)
second = pya.Layout()
second.read(after)

result = pya.Layout()
result.dbu = second.dbu
top = result.create_cell("change")
frame = result.layer(235, 4)
top.shapes(frame).insert(window.to_itype(result.dbu))
for name in names:
    changed = flat_region(first, name) ^ flat_region(second, name)
    layer, datatype, _ = LAYERS[name]
    top.shapes(result.layer(layer, datatype)).insert(changed)
    print(f"{name}: {changed.count()} changed shapes in the window")

changes = os.path.abspath(png) + ".gds"
result.write(changes)
view = pya.LayoutView()
view.load_layout(changes, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
outline = pya.LayerPropertiesNode()
outline.source = "235/4@1"
outline.frame_color = 0x808080
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
for name in names:
    layer, datatype, colour = LAYERS[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
view.save_image(png, picture_width, picture_height)
os.remove(changes)
print(f"picture: {png}")
