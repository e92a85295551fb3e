import pya

# Colours by kind: fill, frame, dither pattern (0 solid, 1 hollow)
STYLE = {
    "core": (0xffffff, 0x808080, 1),
    "blockage": (0xffc0c0, 0xe06060, 5),
    "tap": (0xd0d0d0, 0xd0d0d0, 0),
    "cell": (0x6aa9e0, 0x6aa9e0, 0),
    "slvt": (0xe07b1f, 0xe07b1f, 0),
    "flop": (0x2f5f8f, 0x2f5f8f, 0),
    "macro": (0x8fbf8f, 0x2f6f2f, 0),
    "pin": (0xc00000, 0xc00000, 0),
    "die": (0xffffff, 0x000000, 1),
}

layout = pya.Layout()
lines = [line.split() for line in open(shapes)]
layout.dbu = 1.0 / float(lines[0][1])
top = layout.create_cell("ptw")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(STYLE)}
for words in lines[1:]:
    kind = words[0]
    x1, y1, x2, y2 = (int(value) for value in words[1:5])
    top.shapes(layers[kind]).insert(pya.Box(x1, y1, x2, y2))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "ptw"
view.clear_layers()
for kind in ["die", "core", "tap", "cell", "flop", "slvt", "blockage", "macro", "pin"]:
    fill, frame, dither = STYLE[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (list(STYLE).index(kind) + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
