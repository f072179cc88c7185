# klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES.txt -rd png=OUT.png [-rd width=600]
import pya

colours = {"die": 0x000000, "macro": 0x909090, "cell": 0x3a6fd0, "flop": 0x2aa05a, "pin": 0xd03030}
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colours)}
with open(boxes) as handle:
    for line in handle:
        kind, *values = line.split()
        x1, y1, x2, y2 = (float(value) for value in values)
        if kind == "pin":
            # pins are drawn larger than they are, so that the pin plan shows
            x1, y1, x2, y2 = x1 - 0.4, y1 - 0.4, x2 + 0.4, y2 + 0.4
        shape = pya.DBox(x1, y1, x2, y2)
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.DPath([pya.DPoint(x1, y1), pya.DPoint(x2, y1), pya.DPoint(x2, y2), pya.DPoint(x1, y2), pya.DPoint(x1, y1)], 0.6))
        else:
            top.shapes(layers[kind]).insert(shape)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
pixels = int(globals().get("width", "600"))
box = view.box()
view.save_image(png, pixels, int(pixels * box.height() / box.width()))
