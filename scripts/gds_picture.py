# klayout -zz -r scripts/gds_picture.py -rd gds=IN.gds -rd png=OUT.png [-rd width=1200]
import pya

size = int(globals().get("width", 1200))
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.add_missing_layers()
# the metal layers M2 to M7 alone, since cell and fill layers hide the wiring
for layer in view.each_layer():
    source = layer.source_layer
    layer.visible = source in (20, 30, 40, 50, 60, 70)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
box = view.box()
view.save_image(png, size, int(size * box.height() / box.width()))
